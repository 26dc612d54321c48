// Destination and source any, with host rules beneath
rules.push_back(make_rule(32'h0000_0000, 0, 32'h0506_0708, 32, -1, -1, -1, -1, -1, 16'h5678, 21));
rules.push_back(make_rule(32'h0000_0000, 0, 32'h4000_0000, 7, 17, -1, -1, -1, -1, 16'h0007, 22));
rules.push_back(make_rule(32'h0A00_0000, 8, 32'h0000_0000, 0, -1, -1, -1, -1, -1, 16'h1008, 23));
rules.push_back(make_rule(32'h0A14_0000, 16, 32'h8000_0000, 4, -1, -1, -1, -1, -1, 16'h1016, 24));
rules.push_back(make_rule(32'h0A14_1E28, 32, 32'h0506_0708, 32, -1, -1, -1, -1, -1, 16'h1032, 25));
rules.push_back(make_rule(32'h0000_0000, 0, 32'h0000_0000, 0, 1, -1, -1, -1, -1, 16'h0001, 26));
