#!/usr/bin/env python3
"""Take the reset off the rule stage's result_valid register."""
import sys

path = sys.argv[1]
text = open(path).read()
old = """    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;"""
new = """    if (!rst_n) begin
      result_hit <= 1'b0;"""
if old not in text:
    sys.exit(f"drop_reset: the reset of result_valid in {path} was not found")
open(path, "w").write(text.replace(old, new))
print(f"drop_reset: result_valid in {path} keeps its value through a reset")
