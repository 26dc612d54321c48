// Five nested destinations give the host group five rules
rules.push_back(make_rule(32'h0A00_0000, 8, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h0001, 1));
rules.push_back(make_rule(32'h0A01_0000, 16, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h0002, 2));
rules.push_back(make_rule(32'h0A01_0100, 24, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h0003, 3));
rules.push_back(make_rule(32'h0A01_0100, 28, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h0004, 4));
rules.push_back(make_rule(32'h0A01_0101, 32, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h0005, 5));
