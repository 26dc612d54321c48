First engine placement
======================

The synthesized engine (18,298 cells at 48 range comparators) was placed in its
1,404.48 x 970.20 um outline with the SRAM column at the west edge, the ports on the south
edge, 4,165 flops swapped for scan flops after the floorplan and two chains stitched by
location. The floorplan check passed at 67.6% utilization (62.05% at the start, the rest is
repair buffers). Placement takes about 30 s on 4 threads.

Timing at placement (slow corner, 5% OCV, 0.25 ns setup uncertainty, ideal clock)::

   all paths                 WNS -1.493 ns   TNS -588.7 ns
   without paths from rst_n  WNS -1.013 ns   TNS  -32.3 ns (66 endpoints)

Cause
-----

Three paths failed.

1. ``rst_n`` to every reset pin. Synthesis built the test-mode bypass of the engine's reset as a
   glitch-free multiplexer with a consensus term, ``nand(rst_n, reset_q)``, which case analysis on
   ``test_mode`` does not block. The 4.2 ns input budget of ``rst_n`` plus the reset tree was
   then timed to every reset pin. In function the path cannot switch, but no exception is
   justified while the netlist has it.
2. ``u_stage0.phase`` to ``u_stage1`` payload registers, 19 logic levels. The slot-parity
   register of stage 0 has a large fan-out, and the placer put it about 1 mm from the payload
   registers of stage 1.
3. The rule bank's read data into its pin registers, -0.38 ns, because those 64 registers were
   placed 800 um from the read-data pins.

Fix
---

The third was fixed in the layout: a placement hook moves the rule bank's read-data registers
under their pins, which leaves about 0.1 ns before the planned SRAM clock advance. The first two
are RTL structure and are fixed there (the bypass multiplexer behind a wrapper of the kit's mux
cell, and the stage handover), with their figures in the next record.

Not done in this run: clock tree, hold, IR drop, routing. The node registers of the trie banks
are not under their read-data pins as planned, because the 4-row bands between the facing
macros cannot hold 128 of them. Their address paths met timing with +0.42 ns.

After the RTL fixes
-------------------

The reset bypass now goes through a wrapper of the kit's multiplexer, so case analysis on
``test_mode`` cuts ``rst_n`` from the reset tree, and stage 0 decodes the comparator access one
cycle early into registers. Synthesis gives 16,804 cells and 4,284 registers.

=================================  ===========  ==========
Placement, slow corner, 5% OCV     WNS (ns)     TNS (ns)
=================================  ===========  ==========
First placement (P1)               -1.493       -588.7
After the RTL fixes (P4)           +0.327       0
=================================  ===========  ==========

The worst path is now the rule bank's read (6.774 ns with derate) into its pin register, before
any clock tree or SRAM clock advance. Hold into the SRAM data inputs reads -0.631 ns with ideal
clocks. The floorplan check passes at 66.1% utilization after placement (61.2% at the start with
this netlist).

After the bench faults were fixed (run P6), the engine has 16,646 cells and places with a worst
setup slack of +0.064 ns and TNS 0. The worst path now runs from the engine's reset register into
the rule stage's result register (a synchronous reset through the read-data select that the
rule-bank access now feeds at E+39). The floorplan check passes at 66.0% after placement.
