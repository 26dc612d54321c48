// Host and short prefixes, nine rules from any source
rules.push_back(make_rule(32'h0A01_0203, 32, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h0132, 1));
rules.push_back(make_rule(32'hC0A8_0100, 24, 32'h0102_0304, 32, -1, -1, -1, -1, -1, 16'h1832, 2));
rules.push_back(make_rule(32'hC0A8_0100, 24, 32'h1000_0000, 4, -1, -1, -1, -1, -1, 16'h1804, 3));
rules.push_back(make_rule(32'h6440_0000, 10, 32'h4000_0000, 7, -1, -1, -1, -1, -1, 16'h6407, 4));
rules.push_back(make_rule(32'hC612_0000, 15, 32'h0102_0304, 32, -1, -1, -1, -1, -1, 16'h1815, 5));
rules.push_back(make_rule(32'h0A00_0000, 8, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h0A08, 6));
rules.push_back(make_rule(32'h1000_0000, 4, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h1004, 7));
rules.push_back(make_rule(32'h1400_0000, 7, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h1407, 8));
rules.push_back(make_rule(32'hC0A8_0100, 24, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'hC024, 9));
rules.push_back(make_rule(32'hC0A8_0000, 16, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'hC016, 10));
rules.push_back(make_rule(32'hAC10_0000, 12, 32'h0000_0000, 0, 6, -1, -1, -1, -1, 16'hAC12, 11));
rules.push_back(make_rule(32'hCB00_7180, 25, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'hCB25, 12));
rules.push_back(make_rule(32'hC633_6400, 22, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'hC622, 13));
