Flat timing at each corner, and the test pins at the south middle
=================================================================

Two own checks stood for less than the requirements ask. Flat timing and the clock report read
the same typical SPEF files in every session, slow and fast: the top's ``6_final.spef`` and the
engine's own extraction, whose via resistance is a tenth of the kit's. Sign-off reads the wires
with the technology LEF's via resistance and the extracted capacitance scaled by 1.12 at slow
and 0.88 at fast. And the reset and test pins stood on the east edge below the pass-through,
where the requirements' floorplan puts them at the south middle, and the top floorplan check had
been changed to require the east edge. This record gives the two layouts of the top that
followed, both on 4 threads, with R11's engine layout unchanged.

What changed
------------

* The engine's layout extracts the routed engine as the sign-off corners read the wires, into
  ``6_final.spef`` (typical), ``6_final_slow.spef`` and ``6_final_fast.spef`` of its extract
  folder. Each corner file names its corner in a comment after the C_UNIT line.
* Every flat-timing and clock-report session reads, at both levels, the SPEF of its own corner,
  names each file that it read in its log, and stops on a file that names no corner or another
  one (``tests/cases/flat_typical_spef``: the top's typical file at slow and the engine's own
  extraction at fast both stop their session).
* The reset and test pins stand beside clk in the south channel, on Metal2 and Metal4, and the
  top floorplan check holds them there (``tests/cases/top_floorplan_test_pin_east``: the check
  fails on a layout with scan_en on the east edge). Their wires run up the channel, which no
  ring wire has entered since the engine's ring ports moved to the east end of its spine edge
  (T10 in ``top_spine_replan.rst``). When they moved to the east edge (T7), ring wires still ran
  up the channels.

Trial T54: the pins at the south middle
---------------------------------------

T54 is R16's flow with the pins at the south middle, on the engine's timing views from its own
extraction. Its global route counted 11,512 tracks over (R16 12,129), and the detailed route
closed with no fault. On each corner's parasitics the flat timing passed in function (setup
+0.134 ns at slow, hold +0.059 ns at fast) and missed setup by 0.172 ns on one endpoint in both
scan modes at slow::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_engine2/u_stage0.write_q$_SDFF_PP0_
  11.500 ^ rst_n (in)                       input delay 8.0 ns after the clock's 3.328 ns
  12.975 ^ u_reset_sync.u_reset_mux.u_cell/A1
  17.899 ^ u_engine2/input4659/A            the engine's rst_n pin
  22.473 ^ u_engine2/u_stage0.write_q$_SDFF_PP0_/D
  -0.172   slack (VIOLATED)

In the scan modes test_mode bypasses the synchronizers, and rst_n runs through the top's reset
multiplexer and its buffer tree to the engines and on through each engine's reset tree. The top
alone met this path: it timed the engine through the engine's slow view, which had been written
from the engine's own extraction and so gave the engine's part of the path less delay than the
kit's via resistance and the slow capacitance do. The top's repair therefore stopped short. The
engine's timing views are now written from the same corner files, one corner a session, and the
top's layout and sign-off read them.

The clock report on T54 gave taps within 1 ps at both corners, insertion 3.544 and 1.483 ns and
register skew 0.485 and 0.202 ns at slow and fast. On these parasitics the engine's registers
arrive 2.00 ns after the partition pin on the mean at slow, against the 1.93 ns that the flat
report of run R14 gave on typical parasitics and that the top's register branch is balanced to.

Run R17
-------

R17 is the flow of commit ``501faab``: the pins at the south middle, on the engine's views from
its corner files.

==============================  ==================  ==================  ==================
Figure                          R16                 T54                 R17
==============================  ==================  ==================  ==================
Reset and test pins             east edge           south middle        south middle
Engine views from               own extraction      own extraction      corner files
Global route overflow (tracks)  12,129              11,512              9,222
Die over 100% at global route   5%                  5%                  4%
Router faults                   0                   0                   0
Flat SPEF                       typical             each corner's       each corner's
Flat setup, func slow (ns)      +0.217              +0.134              +0.118
Flat setup, scan slow (ns)      --                  -0.172              +1.425
Flat hold, fast (ns)            +0.069              +0.059              +0.062
Insertion slow/fast (ns)        3.346/1.461         3.544/1.483         3.538/1.480
Register skew slow/fast (ns)    0.419/0.159         0.485/0.202         0.541/0.224
Taps slow/fast (ps)             3/3                 1/1                 9/2
SRAM advances out of window     0 of 24             3 of 24             1 of 24
Hold cells top/flat             1.088%/0.793%       --                  0.803%/0.738%
H-tree check failures           8                   --                  3
Sign-off setup/hold (ns)        +0.135/+0.035       not run             +0.138/+0.041
==============================  ==================  ==================  ==================

R16's flat and clock figures were read on typical parasitics, T54's and R17's on each corner's.
R17's whole sign-off run with ``--record`` says SIGNOFF PASS with 30 checks (static IR drop
0.33% on VDD and on VSS, 109.7 mW; ``signoff_r17_stewartia_pcl.txt``), and the engine's whole
sign-off run on R11's layout says SIGNOFF PASS with 30 checks and R11's figures, the record check
compared (``signoff_r17_pcl_engine.txt``). The rst_n path of T54 keeps +1.425 ns in both scan
modes. The early input registers lead the other registers by 0.316 ns on the mean at slow
(planned 0.25 ns), and the register skew of 0.541 ns at slow is the early input registers'
lead plus the spread of the others. The SRAM advance out of its window at slow is counter 2's
(0.476 ns against 0.2 to 0.4 ns), which the clock report does not judge.

The H-tree check fails on three nets with stretches at default width more than 5 um from their
pins: clk_htree_inputs (1.2 um), clk_htree_memories (48.8 um) and clk_htree_memories_west (18.3
um). Every trunk, branch and stub net runs on its planned layers, clk_htree_west_2 no longer lays
TopMetal1 across, and the global route drops the clock rule of 71 crowded nets (GRT-0273). The
spine track plan counts 113% at x 1,100 um against 80% (R16 118% at x 1,500 um); the plan reads
the pin script, so the pins at the south middle changed it. Floorplan checks, hold buffers, scan
shift, the four-state check, bench-sim (12 of 12) and both equivalence proofs of the routed
netlists pass.
