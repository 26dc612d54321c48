// Rules of a shorter source prefix copied into a longer one, and port ranges
rules.push_back(make_rule(32'h0A00_0000, 8, 32'h0100_0000, 8, 6, -1, -1, -1, -1, 16'hAAAA, 31));
rules.push_back(make_rule(32'h0A00_0000, 8, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'hBBBB, 32));
rules.push_back(make_rule(32'hAC10_0000, 12, 32'h0000_0000, 0, 6, 1000, 2000, 53, 53, 16'h5353, 33));
rules.push_back(make_rule(32'hAC10_0000, 12, 32'h0000_0000, 0, 17, -1, -1, 5000, 5100, 16'h5000, 34));
rules.push_back(make_rule(32'hAC10_0500, 24, 32'h0100_0000, 8, -1, -1, -1, -1, -1, 16'h1724, 35));
