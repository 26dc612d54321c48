=====================
STEWARTIA-PCL budgets
=====================

STEWARTIA-PCL is laid out in two levels. The top level ``stewartia_pcl`` owns the
block's ports, the clock H-tree and the TopMetal2 supply straps, and places the engine
partition ``pcl_engine`` four times around its spine. Each level is laid out and signed
off alone, so the block's timing, clock, supply and size targets are split into a budget
for each level. Flat timing over both levels then shows whether the shares add up.

When you change a budget, change it at both levels and check it again with flat timing.
Each figure below names the run that gave it, as listed in the run table (Runs). Run R1
is the engine's first layout and R4 its signed-off one. R3 is the top's first layout, R10
the first top to route with no fault through a whole sign-off run, and R12 the first to pass it.
The last section names the make target that gives each new figure.

Top ports
=========

A port budget is the delay outside the block, counted from the mean clock arrival at the
block's registers, and you meet it on the chip's side of the port. The minimum delay is
0 ns on every port. Every input is driven by sg13g2_buf_4 and every output drives 20 fF,
in all modes. The clock has 0.25 ns of setup and 0.05 ns of hold uncertainty, and cell and
wire delays are derated by 5% early and late.

In function clk runs at 7.69 ns.

=================  ============================================  =====  =====  =========  =========
Interface          Ports                                         Side   Dir    Max (ns)   Min (ns)
=================  ============================================  =====  =====  =========  =========
header window      hdr_valid, hdr_type, hdr_tag, hdr_data        west   in     3.1        0
pass-through in    pt_in                                         west   in     4.2        0
results            res_valid, res_type, res_tag, res_action      east   out    3.5        0
pass-through out   pt_out                                        east   out    3.8        0
test inputs        scan_in, scan_en, test_mode                   south  in     3.1        0
scan outputs       scan_out                                      south  out    3.5        0
reset              rst_n                                         south  in     7.69       none
=================  ============================================  =====  =====  =========  =========

The test pins take the header and result budgets in function, so that the chain ends
stay timed without an exception. rst_n is asynchronous and reaches only the first flop of
the reset synchronizer. Its wire is bounded to one period with the clock latency ignored,
and its hold is not checked.

In both scan modes the tester drives clk at 20 ns, test_mode is 1, and scan_en is 1 in
shift and 0 in capture. Every input but clk then has 8.0 ns and every output 8.0 ns, with
a minimum of 0 ns.

Engine ports
============

Every engine input goes straight into a register and every engine output comes straight
from one, so each path across the partition edge has a register on both sides. The engine
budgets are derived from that path and are the same in every mode, because the wires do
not change with the mode.

=====================================================  =====  ============  =========  =========
Ports                                                  Dir    Modes         Max (ns)   Min (ns)
=====================================================  =====  ============  =========  =========
key_valid, key_cfg, key_data                           in     all           4.2        0
ring_in_valid, ring_in_data                            in     all           4.2        0
ring_out_valid, ring_out_data                          out    all           4.2        0
result_valid, result_hit, result_rule, result_data     out    all           4.2        0
rst_n                                                  in     func          4.2        0
scan_in, scan_en, test_mode                            in     func          4.6        0
scan_out                                               out    func          5.0        0
rst_n, scan_in, scan_en, test_mode                     in     scan modes    9.5        0
scan_out                                               out    scan modes    9.5        0
=====================================================  =====  ============  =========  =========

The engine sees the same drivers, loads, uncertainty and derate as the top's ports.

Derivation
----------

A key, ring or result path has one clock period less the setup uncertainty between its
two registers, 7.69 - 0.25 = 7.44 ns. The top's side needs about 1.9 ns for the clock to
output, up to 2.5 mm of repeated wire at 0.45 ns/mm, 0.3 ns of register offset from the
mean arrival and the derate. The engine's side needs about 1.0 ns for the port buffer, the
setup of a scan flop, the offset and the derate. The spare 4.5 ns is split evenly.

==============================================  ==========
Share                                           ns
==============================================  ==========
period less setup uncertainty                   7.44
top's side                                      1.9
engine's side                                   1.0
spare, split evenly                             4.5
budget outside, 1.9 + 2.25 rounded up           4.2
left inside the engine, 7.44 - 4.2              3.24
ring hop between two engines, 7.44 - 2 x 3.24   0.96
==============================================  ==========

The 0.96 ns of a ring hop covers about 2 mm of wire between the pins of two engines that
both use their whole budget. rst_n comes from the top's synchronizer register and takes the
same 4.2 ns. The test pins are wired from the top's south pins, which adds up to 1.5 ns to
the top's own budget: 3.1 + 1.5 = 4.6 ns in, 3.5 + 1.5 = 5.0 ns out, and 8.0 + 1.5 = 9.5 ns
in the scan modes.

Flat confirmation
-----------------

``make flat-timing`` times both routed netlists together in every mode at the slow and fast
corners, each session on both levels' SPEF of its own corner as the sign-off corners read the
wires, and reports the paths that cross a partition pin by kind. Run R17 gives the figures
below in function.

=================  ===============  ===============  ==============  ==============
Paths              Setup slow (ns)  Setup fast (ns)  Hold slow (ns)  Hold fast (ns)
=================  ===============  ===============  ==============  ==============
top to engine      +1.650           +3.248           +0.840          +0.234
engine to top      +0.820           +2.867           +0.379          +0.176
engine to engine   +4.317           +6.285           +0.875          +0.305
=================  ===============  ===============  ==============  ==============

In the scan modes every crossing path has at least +1.425 ns of setup at slow, on the path
from rst_n through the top's reset tree into each engine's, and the same hold as in function.
The flat run confirms the budgets for setup and hold in every mode. In run R3, on typical
parasitics and an unfinished route, two crossings missed setup in function.

Clock
=====

clk enters at the south middle of the block. The H-tree takes it to the four partition clk
pins (the taps), each engine builds its own tree from its pin, and the top's registers hang
on a branch from the spine's centre whose delay is balanced to a tap arrival plus the
engine's insertion. Paths between the levels therefore see matched clocks.

======================================  =====================  ==============================
Quantity                                Budget                 Reached
======================================  =====================  ==============================
tap spread over the four clk pins       120 ps                 9 ps slow, 2 ps fast (R17)
tap arrival, clk pin to partition pin   set by the H-tree      1.302 to 1.311 ns slow (R17)
engine insertion, its pin to registers  1.93 ns                2.005 ns mean, slow (R17)
insertion, clk pin to any sink          at most 5.1 ns         3.538 ns slow, 1.480 ns fast (R17)
skew over register clock pins, flat     0.6 ns                 0.541 ns slow, 0.224 ns fast (R17)
SRAM clock advance, a design figure     0.3 ns +/- 0.1 ns      23 of 24 in the window at slow
                                                               (R17), reported only at fast
======================================  =====================  ==============================

The insertion at the partition pin is what the top builds to. The top's register branch
is balanced to a tap plus 1.93 ns (``ENGINE_CLOCK_INSERTION``), the mean arrival of the
engine's registers after its partition pin in the flat clock report of runs R14 and R15 (1.85
to 2.10 ns), which read typical parasitics. On each corner's parasitics the mean is 2.005 ns at
slow (R17), and the top's registers arrive 0.04 ns after the engines' on the mean. Up to R14 the branch was balanced to 2.1 ns, taken from an earlier engine tree of
1.97 to 2.25 ns; the top's registers then came 0.22 ns after the engines' on the mean, and
the input registers led the mean of all registers by 0.009 ns instead of 0.25 ns, which left
flat hold at the header pins 0.007 ns short at the fast corner (R14,
``runs/top_spine_replan.rst``). In R17 they lead by 0.316 ns at slow and 0.164 ns at fast.

The 0.6 ns skew limit is split between the levels.

====================================  ==========  =================================================
Share                                 Budget      Reached, flops and clock gates (R3, slow / fast)
====================================  ==========  =================================================
engine tree, within one partition     0.25 ns     1.103 ns / 0.465 ns
top, taps and register branch         0.35 ns     0.957 ns / 0.387 ns
of which the tap spread               0.12 ns     0.013 ns / 0.011 ns
====================================  ==========  =================================================

The engine's tree builder holds its register skew to 0.25 ns (90 ps at its build in R1).
The reached column counts clock-gate pins, as the first plan did. A gate's own pin is no
skew endpoint, since the clock-gating checks time its enable. Over register clock pins alone
the flat skew on R17 is 0.541 ns slow and 0.224 ns fast (``make clock-report``). It counts the
early input registers, which lead the others by 0.316 ns on the mean at slow by design;
the other registers alone spread by 0.296 ns. Each engine's registers spread by 0.287 ns at
slow in R17. In R7 the flat skew was 0.640 ns at slow, over the limit.
The SRAM clock pins are kept out of the skew set and their advance is reported as a design
figure.

SRAM hold
=========

The SRAMs' input hold is long. Up to a clock slew of 0.35 ns it stays within 1.1 ns at the
slow corner and 0.45 ns at the fast corner, and these two figures are the budget of every
SRAM input. Each SRAM clock pin arrives 0.3 ns ahead of the registers around it, which
takes that much off the hold, and the hold uncertainty of 0.05 ns adds to it. A register
that drives an SRAM input must therefore keep its old value for 0.45 - 0.3 + 0.05 =
0.20 ns after its own clock edge at fast, and 0.85 ns at slow. Hold repair works to a
further margin of 0.1 ns (``HOLD_SLACK_MARGIN``) at both levels.

=======================  ============  ===================  ============================  ==========================
Pin group                Pins          Kit hold, slow/fast  Exception                     Delay cells planned
=======================  ============  ===================  ============================  ==========================
engine A_ADDR            41 an engine  0.92 / 0.38 ns       none                          about 670 um2 (0.2%)
engine A_DIN             320           1.01 / 0.38 ns       checked one cycle earlier     none
engine controls          3 a bank      within the budget    none                          with A_ADDR
counter A_ADDR           9 a counter   0.92 / 0.38 ns       none                          with A_DIN
counter A_DIN            32 a counter  0.87 / 0.33 ns       none                          2,700 um2 (0.6%), all four
A_BM                     tied          as A_DIN             no path                       none
=======================  ============  ===================  ============================  ==========================

The controls are A_MEN, A_WEN and A_REN. An engine bank's write data is loaded a cycle before its write edge and held until the next
access, so its hold check moves one cycle earlier. The engine's constraints state the
reason and the testbench asserts that the data holds across every write edge. The counters'
write data can change at a write edge, so they keep the full check.

In run R3 flat timing finds the only hold misses at the address pins of the stage-1 bank in
each engine, -0.026 ns at slow and -0.006 ns at fast (A_ADDR[7]). The read enable of the
same bank has +0.04 ns and +0.01 ns. No other SRAM pin is among the twenty worst hold
endpoints, so every other SRAM pin group has at least +0.09 ns at slow and +0.01 ns at fast.
The stage-1 bank's clock leads its registers by 0.120 ns at slow and 0.076 ns at fast in
R3, not 0.3 ns, which raises its need at fast to 0.45 - 0.076 + 0.05 = 0.42 ns.

The specification's limit for hold buffers is under 2% of the cell area of each level and
of the flat block. They take 0.723% of the engine's (R4), 0.803% of the top's (3,218.7 um2,
R17) and 0.738% of the flat block's (R17). Release 1.0's top (R12) had 2.975%, most of it the
router's padding of ends that already met the 0.05 ns margin and cells from the tree and
global-route stages that the routed wires did not need (``runs/top_spine_replan.rst``). R13's
hold repair mends only the ends under the margin, and the cells that the routed paths can
spare are taken out after the routed repair, keeping the margin and 0.02 ns, except a cell
next to a port. R17's sign-off hold slack is +0.041 ns.

Static IR drop
==============

The specification allows 3% static drop per rail over the whole hierarchy. The drops of the
two levels add, so each level gets 1.5%. A partition's drop is measured from its TopMetal1
supply pins to its cells. The top's drop is measured from the block's TopMetal2 pins to its
own cells and to the partitions' TopMetal1 pins. Both are static, with ideal supplies at
the pins.

==========  =======  ==================  ==================  =====
Level       Budget   VDD                 VSS                 Run
==========  =======  ==================  ==================  =====
pcl_engine  1.5%     0.033% (0.40 mV)    0.034% (0.41 mV)    R1
top         1.5%     0.329% (3.95 mV)    0.334% (4.01 mV)    R17
==========  =======  ==================  ==================  =====

R3 read 2.268% on the top's VSS, on a layout with shorts and a grid whose north partitions'
VSS joined the rest only through its own pins. From R8 on, the grid's TopMetal1 pair in the
channel joins it; from R14 on the pair is set 1.82 um from the partitions' edge lines (R13 read
0.37%, R15 0.30%).

Cells and area
==============

The cell counts are those that the sign-off command records for each run. Placed counts
leave out filler cells and macros.

====================================  ================================  ==================================  =======
Item                                  Budget                            Reached                             Run
====================================  ================================  ==================================  =======
engine cells                          24,000, ceiling 48,000            16,641 synthesized, 22,217 placed   R1
top cells                             27,000, ceiling 54,000            26,627 synthesized, 34,081 placed   R3
block cells as placed                 about 123,000 and 24 SRAMs        4 x 22,217 + 34,081 = 122,949       R1, R3
                                                                        and 24 SRAMs
engine standard-cell area             none                              431,633 um2                         R1
top standard-cell area                none                              484,550 um2                         R3
partition outline                     1,404.48 x 970.20 um              1,362,626 um2                       R1
partition utilization at the start    62%                               61.2%                               R1
block outline                         under 7 mm2, 1.2:1                6.638 mm2, 1.21:1                   R3
channel between partitions            at most 25 um                     24.96 um                            R3
====================================  ================================  ==================================  =======

The engine stays below its planned cells because the range comparators are held at 48 to
keep the block under 7 mm2. Scan, the clock trees, the antenna diodes and repair take the
block from 4 x 16,641 + 26,627 = 93,191 synthesized cells to 122,949 placed.

Figures of the next run
=======================

The top's clock, hold-buffer and IR-drop figures come from R17, the others from R3. Take the next figures from these targets and update the tables above.

=================================================  ================================
Figures                                            Make target
=================================================  ================================
crossing paths, setup and hold in every mode       ``make flat-timing``
taps, insertion, skew and SRAM clock advance       ``make clock-report``
hold-buffer share of each level and flat           ``make check-hold-buffers``
top's slack, IR drop, cells and area at sign-off   ``make signoff-stewartia_pcl``
engine's figures after its next layout             ``make signoff-pcl_engine``
=================================================  ================================

No target reports the hold-buffer area of each SRAM pin group yet, so that column gives the
plan only.
