#!/usr/bin/env python3
"""Make the header register load the bus in every cycle, as before the crossbars."""
import sys

path = sys.argv[1]
text = open(path).read()
old = """    end else if (accept) begin
      header_type <= hdr_type;"""
new = """    end else begin
      header_type <= hdr_type;"""
if old not in text:
    sys.exit(f"load_every_cycle: the header register of {path} was not found")
open(path, "w").write(text.replace(old, new))
print(f"load_every_cycle: the header register of {path} loads in every cycle")
