Runs
====

Each row is one run of the flow at full size. Slack is func at the slow corner with 5% OCV and
0.25 ns of setup uncertainty. Placement runs use ideal clocks and estimated wires. Hold is not
timed before the clock tree. The records beside this file give the cause and fix of each run
that decided something.

===  =============  ===================  =========  ========  =========  =========  =======  =============  ========================
Run  Level          Stage reached        WNS (ns)   TNS (ns)  Hold (ns)  Overflow   DRC      Area (um2)     Record
===  =============  ===================  =========  ========  =========  =========  =======  =============  ========================
S1   pcl_engine     synthesis, 48 comp.  +0.04 est  0         --         --         --       330,594 cells  sizing.rst
S2   stewartia_pcl  synthesis            +0.01 est  0         --         --         --       381,669 cells  sizing.rst
P1   pcl_engine     placement            -1.493     -588.7    --         --         --       1,362,626 die  engine_placement.rst
P2   stewartia_pcl  global route         +0.38      0         --         12.6% die  --       6,617,766 die  top_spine_congestion.rst
P3   stewartia_pcl  global route, ports  +0.39      0         --         13.0% die  --       6,617,766 die  top_spine_congestion.rst
P4   pcl_engine     placement            +0.327     0         --         --         --       1,362,626 die  engine_placement.rst
P5   stewartia_pcl  placement            +0.51      0         --         --         --       6,638,004 die  top_spine_congestion.rst
P6   pcl_engine     placement            +0.064     0         --         --         --       1,362,626 die  engine_placement.rst
P7   stewartia_pcl  placement            -0.48      -0.54     --         --         --       6,638,004 die  top_placement.rst
P8   stewartia_pcl  placement, scan      +0.32      0         --         16% die    --       6,638,004 die  top_placement.rst
R1   pcl_engine     GDS, sign-off        +0.661     0         +0.081     --         0        1,362,626 die  engine_routing.rst
R2   stewartia_pcl  GDS, sign-off        -1.202     -30.44    +0.474     15.4% die  583,630  6,638,004 die  top_routing.rst
R3   stewartia_pcl  GDS, sign-off        -2.660     -62.33    +0.473     17.4% die  581,824  6,638,004 die  top_routing.rst
T11  stewartia_pcl  detailed route       +0.132 gr  --        --         8.4% die   875      6,638,004 die  top_spine_replan.rst
R4   pcl_engine     GDS, sign-off PASS   +0.593     0         +0.075     --         0        1,362,626 die  engine_sram_hold.rst
R4   stewartia_pcl  detailed route       --         --        --         8.4% die   875+     6,638,004 die  top_spine_replan.rst
C1   stewartia_pcl  detailed route, CI   -1.294 fl  -20.68    0.000 fl   8.4% die   833      6,638,004 die  top_spine_replan.rst
R5   stewartia_pcl  detailed route       +0.048 gr  --        --         8.3% die   4,009    6,638,004 die  top_spine_replan.rst
R6   stewartia_pcl  detailed route       +0.135 gr  --        --         8.6% die   3,840    6,638,004 die  top_spine_replan.rst
R7   stewartia_pcl  GDS, own checks      -0.837 fl  -27.98    -0.001 fl  8.5% die   3,125    6,638,004 die  top_spine_replan.rst
C2   stewartia_pcl  detailed route, CI   -1.015 fl  -36.84    0.000 fl   8.5% die   1,703    6,638,004 die  top_spine_replan.rst
R8   stewartia_pcl  GDS, own checks      -0.358 fl  -0.547    -0.016 fl  5% die     2,244    6,638,004 die  top_spine_replan.rst
R9   stewartia_pcl  GDS, own checks      -0.536 fl  -2.165    -0.044 fl  5% die     0        6,638,004 die  top_spine_replan.rst
R10  stewartia_pcl  GDS, sign-off        -0.572     -14.61    +0.115     5% die     0        6,638,004 die  top_spine_replan.rst
R11  pcl_engine     GDS, sign-off PASS   +0.593     0         +0.075     --         0        1,362,626 die  top_spine_replan.rst
R11  stewartia_pcl  GDS, sign-off OPEN   -0.506     -11.31    +0.115     5% die     0        6,638,004 die  top_spine_replan.rst
R12  stewartia_pcl  GDS, sign-off PASS   +0.255     0         +0.095     5% die     0        6,638,004 die  top_spine_replan.rst
V1   both           clean build, PASS    +0.255     0         +0.095     5% die     0        6,638,004 die  README.rst
R13  stewartia_pcl  GDS, sign-off PASS   +0.157     0         +0.033     5% die     0        6,638,004 die  top_spine_replan.rst
R14  stewartia_pcl  GDS, sign-off FAIL   +0.114     0         +0.054     5% die     0        6,638,004 die  top_spine_replan.rst
R15  stewartia_pcl  GDS, sign-off PASS   +0.119     0         +0.047     5% die     0        6,638,004 die  top_spine_replan.rst
V2   both           clean build, PASS    +0.119     0         +0.047     5% die     0        6,638,004 die  README.rst
R16  stewartia_pcl  GDS, sign-off PASS   +0.135     0         +0.035     5% die     0        6,638,004 die  top_spine_replan.rst
V3   both           clean build, PASS    +0.135     0         +0.035     5% die     0        6,638,004 die  README.rst
T54  stewartia_pcl  GDS, own checks      -0.172 fl  -0.172    +0.059 fl  5% die     0        6,638,004 die  flat_corners.rst
R17  pcl_engine     GDS, sign-off PASS   +0.593     0         +0.075     --         0        1,362,626 die  flat_corners.rst
R17  stewartia_pcl  GDS, sign-off PASS   +0.138     0         +0.041     4% die     0        6,638,004 die  flat_corners.rst
V4   both           clean build, PASS    +0.138     0         +0.041     4% die     0        6,638,004 die  README.rst
===  =============  ===================  =========  ========  =========  =========  =======  =============  ========================

Runs P2 and P3 rest on a stand-in abstract and timing view of the engine with the planned
outline. P5 uses the abstract and timing views written from P4's placement, and its hold is not
timed before the clock tree (-0.47 ns with ideal clocks). The synthesized cells in P4 and P5 are
16,804 for the engine and 26,635 for the top, 93,851 with four engines, plus 24 SRAMs. P6 and
P7 follow the fixes of the bench faults, with 16,646 engine cells (93,219 in all).

Runs R1, R2 and R3 are the first full pass: both levels laid out to GDS and signed off, in
every mode at the slow and fast corners. R2 was stopped during its DRC run, once R3 had
started with buffers at the partition outputs and the reset pin's crossing listed. Their slack is the sign-off command's, from extracted
parasitics with propagated clocks. The top's detailed route ends after one pass, so its DRC column
counts the router's faults, and its setup and hold are those of a layout with shorts. Short
excerpts of the sign-off logs are in ``signoff_r1_pcl_engine.txt``,
``signoff_r2_stewartia_pcl.txt`` and ``signoff_r3_stewartia_pcl.txt``.

R3's verdict is FAIL on mutants only because the pending list that it read still held the row
for the top's mutants, under which nothing failed any more (26 of 30 caught); the row is gone
since. Its other failures are listed in ``signoff/pending``.

Trial T11 is the last of the trials in ``top_spine_replan.rst``, after the key composer was
shared over two cycles; its slack is the flow's at global route. Run R4 is the first full pass
on that plan. Its engine sign-off says SIGNOFF PASS with every check (excerpt in
``signoff_r4_pcl_engine.txt``). Its top's detailed route fell to 875 faults in its first start
and was stopped in its second (about 1,740 faults, after antenna repair), so no sign-off ran
on it.

Run R5 is trial T12 routed to its end: the router rested at 4,009 faults after two starts,
against T11's 875, so T12 was taken back. Run R6 is trial T18, which rested at 3,840 after its
first start and was stopped, and was taken back as well.

C1 is the CI run of commit ``25bc138`` (T11's flow on 4 threads, with eight detailed-route passes
a start, as CI runs it). Its slack and hold are flat timing on the shorted layout (fl), func at
slow for setup and the worst corner for hold. Its own checks are summed up in
``signoff/pending``. No sign-off ran on it.

Run R7 is T11's flow with TopMetal1 at its own width in the H-tree's rule (commit ``6a8d136``),
laid out to GDS on 8 threads with the full detailed route. The router rested at 3,125 faults.
Its slack and hold are flat timing on the shorted layout, func at slow for setup and at fast
for hold (1 ps short, on a pass-through scan input). Its own checks are summed up in
``signoff/pending``. No sign-off ran on it.

C2 is a CI run of commit ``651ae33``, R7's flow, on 4 threads with eight passes a start, as CI
runs it: the router left 1,703 faults. Its flat skew over register clock pins is 0.639 ns at
slow and the top's hold buffers are 2.325% of its cell area. It gives the figures that a
landing of this flow reproduces, since the flow repeats exactly at a fixed thread count (a
CI run of ``b5bed20`` gave C1's 833 faults and slacks again).

Run R8 is the flow of commit ``1734e01``, trial T22 of ``top_spine_replan.rst``: the top's scan
chains stitched again after global placement, narrower Metal5 straps over the counters and the
top grid's TopMetal1 in pairs. It ran on another machine of the same kind, where R7 built again
from its commit gave its 3,125 faults exactly, and was laid out to GDS on 4 threads with the
full detailed route. The router rested at 2,244 faults. Its slack and hold are flat timing on
the shorted layout, func at slow for setup (on the crossbars' key registers) and the worst
corner for hold (16 ps short at slow on the first register of a top scan chain, fed by a scan
input port). Register skew is 0.514 ns at slow and 0.197 ns at fast, and the top's hold
buffers are 3.076% of its cell area. Its global route's overflow column is the share of the
die that the global router reports, in whole per cent. A CI run from a clean clone of the same
commit (4 threads, eight passes a start) gave the same layout, with 2,244 faults and the same
flat timing. No sign-off ran on it.

Run R9 is the flow of commit ``730081c``, trial T28: TopMetal1 blocked for signal wires over
the counters. Its detailed route is the top's first with no fault (0 after 15 passes, 4
threads); the global route still counts 12,123 tracks over. Flat timing on its extracted
wires misses setup by 0.536 ns on the east crossbar's key registers and hold by 44 ps at
slow on the first register of a top scan chain, fed by a scan input port. Register skew is
0.495 ns at slow and the top's hold buffers are 3.050% of its cell area. A sign-off run was
started on it and stopped during DRC, to make room for the engine's sign-off and the next
layout: every check that had ended passed (lock, design, size, structure, equivalence,
placement, grid, crossings, parasitics, bench, corners, exceptions, clocks, constraints,
power, gate-level simulation, mutants), but for the stale pending rows of the antenna and IR
checks, whose items passed, and LVS, which was open because the engine had not been signed
off on this machine yet. A CI run of the same commit, with the top's detailed route bounded
to eight passes a start, rested at 31 faults, so CI now lets that route run its full course.

Run R10 is the flow of commit ``9fbf24c``, trial T30: R9 with setup and hold repaired on the
extracted routed wires. The router ends with no fault, and flat timing on the flow's
extraction passes in every mode (setup +0.086 ns, hold +0.091 ns). It went through a whole
sign-off run, the top's first since R3 (excerpt in ``signoff_r10_stewartia_pcl.txt``): DRC,
LVS, antenna, routing, grid, IR drop (0.36%), levels and every other check passed but for
slack (setup -0.572 ns at slow on 83 endpoints, and pt_out[13] -0.109 ns), electrical (one
pin over its slew limit, four over their load limit), the stale pending rows of DRC, which
passed, and the record, whose figures were R3's. Its slack and hold columns are sign-off's.

Run R11 is the flow of commit ``04ef39e``, trial T31: the repair on the routed wires also
mends slew and load and aims setup at +0.3 ns. The engine was laid out again from R4's flow on
this machine and gave R4's layout; its whole sign-off run says SIGNOFF PASS (excerpt in
``signoff_r11_pcl_engine.txt``). The top's router ends with no fault; flat timing on the
flow's extraction passes (setup +0.308 ns, hold +0.091 ns); register skew is 0.495 ns at slow
and the top's hold buffers are 3.858% of its cell area. Its whole sign-off run (excerpt in
``signoff_r11_stewartia_pcl.txt``, figures recorded in ``signoff.csv``) says SIGNOFF OPEN:
everything passes but slack, where setup misses by 0.506 ns at slow on 79 endpoints, and
electrical, where one pin is 94 ps over its slew limit, both in the pending list. Sign-off's
slow corner reads the routed wires with about 2.2 times the resistance and 1.12 times the
capacitance of the flow's extraction. A CI run from a clean clone of the same commit laid out
the same top and ended with 30 passed, 3 listed misses and 0 failed.

Run R12 is the flow of commit ``053b0f8``, trial T42: the repair after the detailed route reads
the routed wires as the sign-off corners do and repairs in rounds that resize for setup and
buffer only nets with slow slews, the hold margins are 0.05 ns, and each signal port of the
top is behind a buffer. The top was laid out on 4 threads and gave T42's layout exactly. The
router ends with no fault, after two repair rounds (the repair's own reading +0.17 ns setup,
+0.11 ns hold). Its whole sign-off run says SIGNOFF PASS with 30 checks (excerpt in
``signoff_r12_stewartia_pcl.txt``, figures recorded in ``signoff.csv``): setup +0.255 ns and hold
+0.095 ns over every mode and corner, IR drop 0.35% on VDD and 0.30% on VSS, 110.2 mW at the
typical corner. The engine is R11's, unchanged. Flat timing, now on the top's typical SPEF with
the kit's via resistance, passes (setup +0.359 ns, hold +0.046 ns); register skew is 0.476 ns at
slow and 0.209 ns at fast, the tap spread 10 ps and 2 ps; the top's hold buffers are 2.975% of
its cell area (flat 1.158%); the H-tree check fails on eight items and the spine plan at 118%.
A first layout of this flow (T41's, with the port buffers in front of the ports' nets) was
stopped in its sign-off run when the structure check failed, and is not in the table.

Run V1 is ``make signoff THREADS=4`` from a clean clone of commit ``21b3bcc`` (R12's flow, with
the pending list that R12's sign-off run reads), brought to ``fae64c0`` before its sign-off
steps so that the record check reads R12's figures; the commits between change only
``runs/signoff.csv``. It synthesized, laid out and checked both levels again and gave the same
DEF files as R11's engine and R12's top, the same own-check figures, and SIGNOFF PASS at both
levels, the record check included (the lock check was not applicable there, since that clone
has no locked limits beside it). ``make handoff`` in the same clone, brought to ``5da8560``
(which adds the engine's SPEF for each corner to the hand-off and changes nothing that the
layouts or sign-off read), then wrote all 26 views and passed the abstract pin check; 24 of
them are byte for byte those of R12's hand-off, and the two GDS files differ in their bytes
(they were not compared shape by shape).

Run R13 is the flow of commit ``2e45c1f`` on 4 threads: hold repair mends only the ends under
the margin, the hold cells that the routed paths can spare are taken out after the routed
repair, and the antennas are checked again with each block input's gate area on every layer.
The top's hold cells take 0.796% of its cell area (flat 0.737%), against 2.975% in R12. Only
sign-off's structure, antenna, routing, slack and electrical checks were run on it (all pass,
setup +0.157 ns, hold +0.033 ns); the two layouts before it, from commits ``b06a79f`` and
``7fb186c``, failed the whole run's antenna check on one wire into a partition pin, and the
second run was stopped before DRC. A later whole sign-off run of R13 with ``--record`` said
SIGNOFF PASS with 30 checks (``runs/signoff_r13_stewartia_pcl.txt``, static IR drop 0.37%).

Run R14 is the flow of commit ``e1065cf``: the TopMetal1 power pair is set 1.82 um from the
partitions' edge lines, which puts three of the four trunk nets on TopMetal1 (trial T48), and the
hold recovery keeps a hold cell next to a port. Its whole sign-off run failed the electrical
check on scan_in[2], whose port buffer the placement repair had taken out, and its flat hold
missed by 0.007 ns at the fast corner on header inputs.

Run R15 is the flow of commit ``8847503`` on 4 threads: the step's port buffers are don't-touch,
and the top's register branch is balanced to the engine's mean clock insertion of 1.93 ns
instead of 2.1 ns. Its whole sign-off run with ``--record`` says SIGNOFF PASS with 30 checks
(setup +0.119 ns, hold +0.047 ns, static IR drop 0.30%; ``runs/signoff_r15_stewartia_pcl.txt``).
Flat timing passes (setup +0.165 ns, hold +0.062 ns), the hold cells take 0.921% of the top's
area (flat 0.761%), and six items of the H-tree check fail (R13 ten). A CI run of commit
``7bc6061`` from a clean clone made the same top DEF and ended with 31 passed, 2 listed misses
(the spine plan and the H-tree check) and 0 failed in 33 minutes. The engine's layout is still
R4's, as laid out again by R11.

Run V2 is ``make signoff THREADS=6`` from a clean clone of commit ``61e155e`` (R15's flow and
records). It synthesized, laid out and checked both levels again, gave the same DEF files as
R11's engine and R15's top, byte for byte, the same own-check figures (the spine plan and the
H-tree check failing as listed), and SIGNOFF PASS at both levels with the record check
compared (29 checks for the engine, 30 for the top; the lock check was not applicable, since
that clone has no locked limits beside it). It took 80 minutes, since the router reused the
results of steps whose inputs it had seen.

Run R16 is the flow of commit ``100aab3`` on 4 threads: the H-tree's trunk, branch and stub nets
are held to Metal5 and TopMetal1 before the global and the detailed route. Every trunk net now
runs on TopMetal1, and the H-tree check fails on one branch laid across on TopMetal1 and on seven
nets with stretches at default width (8 failures, R15 6; ``top_spine_replan.rst``, "The H-tree
held to its layers"). Its whole sign-off run with ``--record`` says SIGNOFF PASS with 30 checks
(setup +0.135 ns, hold +0.035 ns, static IR drop 0.30% on VDD and 0.33% on VSS, 110.2 mW;
``runs/signoff_r16_stewartia_pcl.txt``). Flat timing passes (setup +0.217 ns, hold +0.069 ns),
the hold cells take 1.088% of the top's area (flat 0.793%), the clock report gives taps within
3 ps, insertion 3.346 and 1.461 ns, register skew 0.419 and 0.159 ns at slow and fast, with all
24 SRAM advances in their window and the input registers 0.248 ns ahead of the mean at slow,
and scan shift, the four-state check and bench-sim (12 of 12) pass. The spine plan and the
H-tree check fail as listed.

Run V3 is ``make signoff THREADS=6`` from a clean clone of commit ``c76e701`` (R16's flow, with
a comment of the grid corrected), brought to ``a9e3649`` before its sign-off steps so that the
record check reads R16's figures; the commits between change only records and documents. It
gave the same DEF files as R11's engine and R16's top, byte for byte, the same own-check
figures (the spine plan and the H-tree check failing as listed, 8 H-tree failures), and
SIGNOFF PASS at both levels with the record check compared (29 checks for the engine, 30 for
the top; the lock check was not applicable there). It ran from 22:30 to 00:21 on a machine
shared with a CI run. A CI run of ``c76e701`` from a clean clone with an empty home folder, on
the same machine at the same time, laid out the same top DEF and ended with 31 passed, 2
listed misses (the spine plan and the H-tree check) and 0 failed.

Trial T54 is R16's flow with the reset and test pins at the south middle, on the engine's views
from its own extraction. Flat timing, now on each corner's parasitics at both levels, missed
setup by 0.172 ns in both scan modes at slow on the path from rst_n through the top's and
u_engine2's reset trees, which the top alone had met on the engine's view (``flat_corners.rst``).
Its WNS and hold columns are the flat timing's.

Run R17 is the flow of commit ``501faab`` on 4 threads: the reset and test pins at the south
middle, and the engine's timing views written from its corner files. The engine's layout is
R11's; its whole sign-off run says SIGNOFF PASS with 30 checks and R11's figures, the record
check compared (``signoff_r17_pcl_engine.txt``). The top's whole sign-off run with ``--record``
says SIGNOFF PASS with 30 checks (setup +0.138 ns, hold +0.041 ns, static IR drop 0.33% on VDD
and VSS, 109.7 mW; ``signoff_r17_stewartia_pcl.txt``). On each corner's parasitics flat timing
passes (setup +0.118 ns in function and +1.425 ns in the scan modes at slow, hold +0.062 ns at
fast), and the clock report gives taps within 9 and 2 ps, insertion 3.538 and 1.480 ns and
register skew 0.541 and 0.224 ns at slow and fast, with one SRAM advance of 24 outside its window
at slow. The hold cells take 0.803% of the top's area (flat 0.738%). The floorplan checks, scan
shift, the four-state check, bench-sim (12 of 12) and both routed equivalence proofs pass; the
spine plan (113%) and the H-tree check (3 failures) fail as listed.

Run V4 is ``make signoff THREADS=6`` from a clean clone of commit ``0ee1770`` (R17's flow and
records). It gave R11's engine DEF and R17's top DEF byte for byte, the same own-check figures
(flat timing and the clock report passing on each corner's parasitics, the spine plan and the
H-tree check failing as listed, 3 H-tree failures), and SIGNOFF PASS at both levels with the
record check compared (29 checks for the engine, 30 for the top; the lock check was not
applicable there). It took 73 minutes beside a CI run. A CI run of ``1a7d5c2`` (R17's flow)
from a clean clone with an empty home folder, on the same machine at the same time, laid out
the same DEF files and the same engine views and ended with 31 passed, 2 listed misses (the
spine plan and the H-tree check) and 0 failed, in 33 minutes.

A CI run of ``fae64c0`` from a clean clone (4 threads) ended with 30 passed, 3 listed misses
(the spine plan, the hold buffers and the H-tree check) and 0 failed, in about 50 minutes.
