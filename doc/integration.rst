===============================
STEWARTIA-PCL integration guide
===============================

STEWARTIA-PCL is delivered as one hard block, ``stewartia_pcl``, on IHP SG13G2. It
runs on one clock of 130 MHz and one asynchronous reset, and holds four copies of the
engine partition ``pcl_engine``, 24 SRAMs and its own clock tree. You place it as a
macro, join its supply straps on TopMetal2, and route to its pins on the west, east and
south edges. This guide gives what you need for that. The ports and their behaviour are
described in the interface description, and the timing, clock and supply budgets in the
budgets guide (STEWARTIA-PCL budgets).

The clock figures come from the last layout of the top, run R17, and the engine's from run
R4, whose layout R11 and R17 built again unchanged. R17's top routes with no fault and its
whole sign-off run says SIGNOFF PASS, as does the engine's; both are summed up in the
project's status (STEWARTIA-PCL, section Status). Figures
marked R3 come from the top's first layout, before the spine was planned again, and are kept
where no later sign-off run has replaced them. Take new ones from the make targets named with
each table.

Outline
=======

=========================  ======================================================
Item                       Value
=========================  ======================================================
outline                    2,833.92 x 2,342.34 um, origin at the lower left corner
area                       6.638 mm2, aspect 1.21:1
partitions                 four of 1,404.48 x 970.20 um, two above and two below
                           the spine
spine                      y 970.20 to 1,372.14 um, across the whole width
south channel              x 1,404.48 to 1,429.44 um, between the two south
                           partitions
=========================  ======================================================

Place the block unrotated or mirrored. Its pins follow the kit's preferred directions,
Metal3 and Metal5 across the west and east edges and Metal2 and Metal4 across the south edge,
and a quarter turn would put them against the tracks.

Pins
====

Every signal pin is a rectangle on the die edge, 0.72 um deep and 0.2 um wide (clk is
0.2 x 1.0 um). The west and east pins lie within the spine, 10 um clear of the partition
corners, and the span from y 980.20 to 1,362.14 um is split into three bands of equal
height. Each group stands in bit order with its lowest bit at the south. The north edge has
no pins.

=====  ========================  ===========================================  =====
Side   Band, y (um)              Ports                                        Pins
=====  ========================  ===========================================  =====
west   980.20 to 1,106.51        hdr_data[159:0]                              160
west   1,107.51 to 1,234.83      pt_in[263:0]                                 264
west   1,235.83 to 1,362.14      hdr_data[319:160], hdr_valid,                171
                                 hdr_type[1:0], hdr_tag[7:0]
east   1,107.51 to 1,234.83      pt_out[263:0]                                264
east   1,235.83 to 1,362.14      res_valid, res_type[1:0], res_tag[7:0],      75
                                 res_action[63:0]
south  x 1,416.96                clk, on Metal4                               1
south  x 1,406.88 to 1,413.60    rst_n, scan_en, test_mode, scan_in[11:0],    27
       and 1,422.24 to 1,427.04  scan_out[11:0], on Metal2 and Metal4
=====  ========================  ===========================================  =====

That is 595 pins on the west edge, 339 on the east edge and 28 on the south edge.
The west and east pins are on Metal3 and Metal5. The pin constraints split each bus into
groups, and a group keeps to one layer: hdr_data in four groups of 80 bits (the last one
with hdr_valid, hdr_type and hdr_tag), pt_in and pt_out in two halves of 132 bits each, and
the results in one group. The pass-through runs straight across the spine, with pt_in and
pt_out in the same band and bit order. The clock, reset and test pins stand
at the south edge in the channel between the two south partitions, clk at its middle and the
others on either side of it, two to a place on Metal2 and Metal4, 0.96 um apart.

The exact position and layer of each pin come from the block's abstract. On R17's abstract
``make check-lef-pins`` found all 962 signal pins on the die edge, on their side and layer.

``make check-lef-pins`` reads the abstract and fails if any pin lies off the die edge or
differs in layer or side from the routed layout. It prints the pins by side and layer, and
``make handoff`` runs it on the delivered abstract. ``make check-lef-pins-bad`` shows it
failing on an abstract with a pin 5 um inside the west edge. After the next layout,
``make views-stewartia_pcl`` writes the new abstract.

The engine partition's abstract (``pcl_engine.lef``), delivered for timing and checking
the block level by level, has all its pins on its south edge, which faces the spine in
every copy, with clk at the middle. Its ports are on Metal4 except the ring ports, which
stand at the east end of the edge: ring input bit i on Metal2 and ring output bit i on
Metal4 at the same place, from 1,365.12 um at a pitch of 0.48 um, so that the ring hops
between the partitions meet in the middle of the spine.
``make check-lef-pins`` checks this abstract too.

Supply
======

The block has one supply, VDD and VSS at 1.2 V (1.08 V at the slow corner and 1.32 V at
the fast). Its pins are horizontal TopMetal2 straps that run the whole width of the block.

=====  =========  =======  ==========================  ==========
Net    Layer      Straps   Centres (um)                Width (um)
=====  =========  =======  ==========================  ==========
VSS    TopMetal2  47       y = 10 + 50k, k = 0 to 46   4.0
VDD    TopMetal2  47       y = 35 + 50k, k = 0 to 46   4.0
=====  =========  =======  ==========================  ==========

Join your grid to these straps. The abstract also lists the ends of the Metal1 rails that
touch the west and east edges as VDD and VSS shapes. Do not connect to them. Inside the
block the top's grid joins each partition's TopMetal1 supply pins, and the SRAMs' array
supply joins VDD. The sign-off command estimates 109.7 mW in function at the typical corner
for the bench's workload in run R17, without glitch power.

The block routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for the supply straps.
Its abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the
block leaves no layer free for your wires. Route around it.

Keep-outs
=========

Keep your own cells and wires outside the outline, with the kit's spacing rules to the
shapes that reach past it. In run R3 a TopMetal1 supply strap of the south channel, at
x 1,417.34 um, starts 0.63 um below the south edge, and the abstract's obstruction
reaches the same 0.63 um below the outline (``make check-lef-pins`` notes it). In the GDS
of R3, NWell reaches 0.24 um past the west and east edges. The clk, reset and test
pins lie at the mouth of the 24.96 um channel between the two south partitions, so bring
their wires in from below.

Clock
=====

clk is on Metal4 at x 1,416.96 um on the south edge. A root buffer beside the pin drives
the block's H-tree, which reaches the four partition clk pins (the taps), the top's
register branch and an input branch. The input branch clocks the header and pass-through
input registers 0.25 ns ahead of the register branch, so that their hold at the pins needs
no delay cells. This stays inside the block and leaves the port budgets as they are. The
port budgets count from the mean clock arrival at the block's registers. Where your registers on the other side of a port are clocked at that arrival,
the budgets apply as they stand, and any difference adds to or takes from them. Balance
your tree to the figures below, or take them from the block's Liberty views, which give
its clock tree paths at each corner.

======================================  ===========  ===========
Clock figure (run R17)                  slow         fast
======================================  ===========  ===========
mean arrival at the top's registers     3.350 ns     1.388 ns
(input registers included)
mean arrival at the input registers     3.011 ns     1.262 ns
earliest sink, a clock-gate pin         2.258 ns     0.984 ns
latest sink                             3.538 ns     1.480 ns
tap arrivals                            1.302 to     0.567 to
                                        1.311 ns     0.569 ns
======================================  ===========  ===========

The figures come from ``make clock-report`` and ``make tap-report``, which writes them as a
table with the pins that set them. The typical corner is not timed flat.

Reset
=====

rst_n is asynchronous at the pin and active low, and it resets the whole block. You must
hold it low for at least 8 cycles of clk. The block synchronizes it with two flops, enters
reset within four rising edges after rst_n falls, and holds res_valid and pt_out at 0 until
the reset ends. The wire from the pin to the first synchronizer flop is timed to one period,
and its hold is not checked, so rst_n needs no timing relation to clk at the pin.

Number the rising edges so that edge 0 is the first one after rst_n rises.

=========================  ============================================================
Header sampled at          Outcome
=========================  ============================================================
edge 7 or later            accepted
edge 6                     accepted if the block saw the rise at edge 0, dropped if it
                           saw it at edge 1
edge 5 or earlier          dropped without being counted
=========================  ============================================================

A reset keeps the trie banks, rule banks and hit counters, except a word whose write the
reset interrupts. What a reset clears is listed in the interface description (section
Reset). In test_mode the synchronizer and the engines' reset registers are bypassed and
rst_n acts directly.

Test
====

=============  =========  =======  ================================
Mode           test_mode  scan_en  clk
=============  =========  =======  ================================
func           0          0        functional clock, 7.69 ns
scan_shift     1          1        tester clock on the same pin, 20 ns
scan_capture   1          0        tester clock on the same pin, 20 ns
=============  =========  =======  ================================

Tie test_mode and scan_en to 0 in function. The block buffers scan_en to every scan flop
and clock gate itself. The port budgets of the scan modes are in the budgets guide
(section Top ports).

The block has twelve mux-D scan chains, four in the top and two in each engine. Chain k
runs from scan_in[k] to scan_out[k], and the pins are at the south edge beside clk (see
Pins).

======  ==========  ======
Chain   Level       Flops
======  ==========  ======
0       top         767
1       top         767
2       top         767
3       top         764
4       u_engine0   2,151
5       u_engine0   2,151
6       u_engine1   2,151
7       u_engine1   2,151
8       u_engine2   2,151
9       u_engine2   2,151
10      u_engine3   2,151
11      u_engine3   2,151
======  ==========  ======

The lengths come from the scan stitch logs of R3 and R1, and ``make scan-shift`` shifts
through all twelve chains of the routed netlists. The longest chain sets a load at 2,151
shift cycles, 43.0 us at 20 ns. The top's chains are balanced again at each stitching, so
take their new lengths from the next ``make scan-shift``.

The SRAMs are not in the chains and their BIST pins are tied inactive. Shifting can toggle
the registers that drive the SRAM controls, so you must reload the tables after a scan test.

Antenna protection
==================

The abstract carries the antenna data of every signal pin, the gate area behind it, the
block's own metal on it and the diffusion of any diode or driver. Run your router's antenna
check with these values, and add a diode on your side of any long wire into an input. In
run R3, 180 of the 611 inputs have a diode inside the block, and every output presents the
diffusion of its driver. Some inputs show large cumulative ratios in the R3 abstract, which
come from the unfinished route inside, so read them again from the next abstract.

Inside the block the top places a diode beside each partition input pin and each top-level
gate that a partition drives (1,241 in R3).

Hand-off views
==============

``make handoff`` writes the views of both levels from the routed layouts into
``build/handoff/``, with ``manifest.tsv``, which names each file's view, level, corner or
mode, source file and the make target that builds it, and ``sha256sums.txt``. It needs the
routed layouts of both levels, so run ``make layout`` first. To use another build folder,
give ``BUILD_DIR``, which must hold the layouts under ``pnr/``.

======================================  ==============================================  ==========================
File                                    Contents                                        Built by
======================================  ==============================================  ==========================
stewartia_pcl.gds                       the block, with the four partitions merged      ``layout-stewartia_pcl``
pcl_engine.gds                          the partition alone                             ``layout-pcl_engine``
stewartia_pcl.lef                       the block's abstract                            ``views-stewartia_pcl``
pcl_engine.lef                          the partition's abstract                        ``views-pcl_engine``
stewartia_pcl_CORNER.lib                the block's timing at each corner               ``views-stewartia_pcl``
pcl_engine_CORNER.lib                   the partition's timing at each corner           ``views-pcl_engine``
stewartia_pcl.v, pcl_engine.v           routed netlists, with the top instantiating     ``layout``
                                        pcl_engine four times
stewartia_pcl_CORNER.spef               the block's extracted wires at each corner      ``layout-stewartia_pcl``
pcl_engine_CORNER.spef                  the partition's extracted wires at each corner  ``handoff``
stewartia_pcl.def, pcl_engine.def       routed layouts                                  ``layout``
stewartia_pcl_MODE.sdc                  the block's constraints of each mode            ``handoff``
pcl_engine_MODE.sdc                     the partition's constraints of each mode        ``handoff``
======================================  ==============================================  ==========================

CORNER is slow (1.08 V, 125 C), typ (1.20 V, 25 C) or fast (1.32 V, -40 C, with the SRAMs
at -55 C). MODE is func, scan_shift or scan_capture.

Each Liberty view is written from the extracted routed layout in a session of its own
corner, without port drivers, so that a driver's delay does not enter every arc. The block's
SPEF files read the wires as the sign-off corners do: the via resistance of the kit's
technology LEF (the platform's RC settings give a tenth of it), and the capacitance of the
kit's one extraction model, taken as is at typ, with 12% added at slow (max RC) and 12% taken
off at fast (min RC). The block's Liberty views are written from them. ``make
layout-pcl_engine`` extracts the routed partition in the same way. The partition's Liberty
views are written from those SPEF files, one corner a session, and the top's layout and
sign-off read these views. Flat timing, the clock report and the hand-off read the
partition's SPEF files. The mode constraints are written from the routed layout with the
drivers and loads of the specification, and their port budgets are tied to a register whose
arrival lies nearest the mean at the slow corner.

Open items
==========

These items are open in the sign-off pending list and in the project's status
(STEWARTIA-PCL, section Status). Each figure names its run, and the target gives the next
figure.

==================================  =====================================================  ==============================
Item                                Figure                                                 Next figure from
==================================  =====================================================  ==============================
spine congestion                    9,222 gcell tracks over at global route, 4% of the     ``make check-spine-tracks``,
                                    die over capacity, with no fault at detailed route     ``make layout-stewartia_pcl``
                                    (R17)
spine track plan                    113% of the tracks planned at its busiest cut          ``make check-spine-tracks``
                                    against 80% (R17)
H-tree rule                         every trunk, branch and stub net on its planned        ``make check-htree``
                                    layers; three register and counter branch nets run
                                    stretches at default width (R17)
shapes past the outline             abstract obstruction 0.63 um below the south edge      ``make check-lef-pins``
                                    (R17)
==================================  =====================================================  ==============================

The top routes with no fault from run R9 on. R17's whole sign-off run passes every check,
setup (+0.138 ns) and hold (+0.041 ns) in every mode and corner among them. Both levels' SPEF
files and timing views read the wires as sign-off's corners do.
