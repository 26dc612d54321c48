Top-level spine congestion
==========================

The first placement of ``stewartia_pcl`` crowded the spine far beyond its tracks. These runs
took the synthesized top netlist (26,455 cells, 0.40 mm2 of standard cells) to placement and a
trial global route with the 401.94 um spine. The engine views were a stand-in abstract of the
1,400.16 x 970.20 um outline with the planned pin order, so every figure here is an estimate
until the real engine abstract replaces it.

Cause
-----

The spine track script counted 1,520 nets at its busiest cut, against about 790 expected from
the data flow::

   busiest cut at x 1720 um: 1520 nets over 498 Metal3 and 872 Metal5 tracks (111%)

Each net that crosses the cut was traced to the registers that it feeds. Nets of a cell with no
register name belong to the registers in their fan-out.

=================================  ==========  ========
Source of the crossing nets        x 1,720 um  expected
=================================  ==========  ========
Key composer and header window     727         0
Pass-through                       264         264
Merge (engine results, records)    203         about 200
Ring hops                          162         162
Keys to the east engines           111         208
Hit counters                       34          64
Other                              19          a few
=================================  ==========  ========

The pass-through, keys, results and ring are where the plan put them. The excess is the key
composer. Its 52 byte selects are 40:1 multiplexers on the whole 320-bit window, which
synthesis builds from 9,481 a22oi cells and their fan-out buffers. The composer holds 19,600
cells and 216,000 um2, 54% of the top's cell area. At the placement density of 0.60 it needs
about 360,000 um2, while the west half of the spine leaves about 380,000 um2 beside the two
counter memories. The placer therefore spreads it from x 224 to 1,675 um (10th to 90th
percentile), across both west counters and past the middle, and every buffered branch of the
header window crosses the cuts in between. The first pass-through stage also sat at the east
end (median x 2,300 um), and the placer interleaved the header and pass-through ports, with the
two ends of the pass-through in unrelated orders.

Fix
---

The ports are now placed in fixed groups by ``pins.tcl``. The pass-through runs in the band
that the counter memories cover, where only Metal5 is free, in ascending bit order on both
edges (the two ends of each bit lie within 3.4 um in y). The header window sits below and above
it on the west edge in byte order, and the result port sits above it on the east edge. Each
group is kept to one layer, so every bus is split into halves for Metal3 and Metal5.
``congestion.tcl`` now prints the router's overflow table. Note that without a fence the
placer still puts part of the first pass-through stage east of the middle.

Fences by data flow were tried and are not part of the flow. They held the header register and
first pass-through stage at the west end, the engine key registers beside the west engines' key
pins, the configuration master above the south channel, and the merge, result register and
second pass-through stage at the east end, with repair buffers taken into the fence that held
them before legalization. Every variant made the routing worse, because the composer then had
even less room and spread further:

==============================================  ==========  ========  ==========  ========
Run (401.94 um spine)                           Busiest     Overflow  Die over    Peak
                                                cut, nets   (tracks)  capacity
==============================================  ==========  ========  ==========  ========
First placement                                 1,520       117,041   12.6%       574%
Port groups (this fix)                          1,601       102,618   13.0%       595%
Port groups, input and output fences            2,035       199,868   23.3%       631%
Port groups, input, issue and output fences     2,501       278,277   30.4%       523%
Composer fences, untimed placement              2,679       322,491   27.1%       1,183%
==============================================  ==========  ========  ==========  ========

The worst setup slack at placement (slow corner, ideal clocks) was +0.38 ns before and
+0.39 ns after the fix. The fenced runs reached -1.1 to -2.5 ns, and the run with untimed
placement was made without port buffers.

Spine height
------------

The same flow with a taller spine still overflowed:

=============  ==========  ========  ==========  ========  ================  ==============
Spine height   Busiest     Overflow  Die over    Peak      Block             Worst setup
               cut, nets   (tracks)  capacity              (mm2, ratio)      slack
=============  ==========  ========  ==========  ========  ================  ==============
401.94 um      1,601       102,618   13.0%       595%      6.62, 1.21:1      +0.39 ns
450.24 um      1,976       76,492    10.8%       389%      6.75, 1.18:1      +0.37 ns
500.22 um      1,490       59,455    10.3%       190%      6.89, 1.16:1      -0.20 ns
=============  ==========  ========  ==========  ========  ================  ==============

No spine height that keeps the block under 7 mm2 and near 1.2:1 reaches a route without
overflow. A spine of 414 um already brings the block to 1.2:1 with this partition outline, and
the larger engine outline at 64 range comparators leaves less. The spine cannot be cured by
placement or height alone. It needs the composer to be smaller or to keep its own structure
(52 compact byte-select units on one 320-bit window bus, which flat synthesis gives the placer
no names to find), or the west counter memories out of the stretch of spine that the composer
needs.

Composer by database
--------------------

The key composer now stands as four instances, ``u_key_composer0`` to ``u_key_composer3``,
each with the 13 byte selects, byte-select bank and clock gate of one database. Synthesis keeps
them as modules so that their cells carry the instance name. The top grows from 26,494 to
31,143 cells (18%) but only from 702,228 to 719,111 um2 (2.4%), because each module now builds
its own inverted copy of the header window. The new netlist was proven equal to the new RTL,
and the flat netlist of the new RTL equal to the previous RTL, with registers left free.

A trial script placed each composer, with its engine's key registers, in a region in
the half of the spine in front of that engine, grown outward from the middle, and holds the
header input and first pass-through stage at the west end and the merge, result register and
second pass-through stage at the east end. It made the spine far worse, and it was not kept. The placer keeps every other cell out of a region, whatever its type, and placement
repair brings the movable cells to 492,513 um2, about 0.63 of the free spine. Regions at 0.5
left detailed placement 16,248 sites short, so they are sized at 0.6. A cut through a composer
region still crosses about 650 of that composer's own nets (the window and its inverted copy
reach all 13 byte selects), and over the counters the two composers of one half lie side by
side::

   busiest cut at x 680 um: 3892 nets over 498 Metal3 and 866 Metal5 tracks (285%)

The same hierarchical netlist without regions lowered the overflow a little and cost timing,
with the composers placed compactly, x 10th to 90th percentile between 250 and 610 um wide.

=============================================  ==========  ========  ==========  ========  ========
Run (401.94 um spine, engine abstract)         Busiest     Overflow  Die over    Peak      Worst
                                               cut, nets   (tracks)  capacity              setup
=============================================  ==========  ========  ==========  ========  ========
Flat composer                                  1,536       108,629   12.7%       597%      +0.26 ns
Four composers, no regions                     1,527       82,357    12.5%       617%      -0.18 ns
Four composers, regions at 0.6                 3,892       494,641   40.5%       938%      -6.97 ns
=============================================  ==========  ========  ==========  ========  ========

These three runs used the engine's own abstract and timing views with its outline of
1,404.48 x 970.20 um. A first try with the stand-in views and regions at 0.45 gave 3,545 nets,
an overflow of 628,692 tracks and -5.71 ns. The expected count of about 1,000 nets at the
busiest cut leaves out the composers' own wiring, which crosses every cut inside their regions.

Not checked
-----------

The runs before the composer split used stand-in engine views. No run went past global route, and no
detailed routing, clock tree or hold repair was tried. Timing at placement was taken without
OCV derates. The cut counts come from pin spans, not from routed wires.
