#!/usr/bin/env python3
"""Set the ring error one cycle after the ring check finds the fault."""
import sys

path = sys.argv[1]
text = open(path).read()
old = """    end else if (ring_fault) begin
      ring_error <= 1'b1;"""
new = """    end else if (ring_fault_late) begin
      ring_error <= 1'b1;"""
declaration = """  logic ring_fault;
"""
late = """  logic ring_fault;
  logic ring_fault_late;

  always_ff @(posedge clk) begin
    ring_fault_late <= ring_fault;
  end
"""
if old not in text or declaration not in text:
    sys.exit(f"set_error_late: the ring error register of {path} was not found")
text = text.replace(old, new).replace(declaration, late, 1)
open(path, "w").write(text)
print(f"set_error_late: {path} sets the ring error one cycle late")
