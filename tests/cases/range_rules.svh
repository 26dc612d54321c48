// Port ranges from any address, at the last comparators
rules.push_back(make_rule(32'h0000_0000, 0, 32'h0000_0000, 0, 6, -1, -1, 80, 80, 16'h0080, 41));
rules.push_back(make_rule(32'h0000_0000, 0, 32'h0000_0000, 0, 6, 0, 1023, -1, -1, 16'h0400, 42));
rules.push_back(make_rule(32'h0000_0000, 0, 32'h0000_0000, 0, -1, -1, -1, 65534, 65535, 16'hFFFF, 43));
rules.push_back(make_rule(32'h0000_0000, 0, 32'h0000_0000, 0, -1, 0, 0, -1, -1, 16'h0F0F, 44));
