===========================
STEWARTIA-PCL specification
===========================

Design
======

STEWARTIA-PCL is the five-tuple packet classifier of the branch-office router
chip. It looks up each packet in four rule databases at once (ingress ACL,
egress ACL, QoS and policy routing) and returns one 16-bit action from each.
It accepts one header every 4 cycles of the 130 MHz clock, which is
32.5 million packets per second and line rate for the chip's two 10GbE ports.
Each answer leaves the block 49 cycles after its header arrived, whatever the
traffic. The block also carries the MAC cluster's 264-bit descriptor bus to the
traffic manager through two register stages.

The block is built on IHP SG13G2 in two levels. The top level composes the
keys, issues them, relays configuration, merges the results and counts hits.
One engine partition, hardened once and placed four times, performs the
lookups. Engine k serves database k.

============  ==============  =============================  =========================================
Level         Module          Instances                      Contents
============  ==============  =============================  =========================================
top           stewartia_pcl   1                              header input, two key crossbars, issue
                                                             stage, configuration master, merge, hit
                                                             counters, pass-through
partition     pcl_engine      u_engine0 to u_engine3         four trie banks, range comparators,
                                                             rule bank, ring node
============  ==============  =============================  =========================================

============  ================
Engine        Database
============  ================
u_engine0     ingress ACL
u_engine1     egress ACL
u_engine2     QoS
u_engine3     policy routing
============  ================

The ports, register formats and the rules that you can observe at the ports
are given in the interface description.

Normal operation
================

You present a header on the header port for one cycle. A lookup header carries
a 40-byte window of the packet, normally starting at the IPv4 header. The key
composer picks 13 bytes out of the window for each database, giving a 104-bit
key of source address, destination address, source port, destination port and
protocol. The byte positions are configuration registers, and their reset
values select the standard five-tuple offsets. The composer uses fixed
offsets and does not read the IPv4 header length. It consists of two
crossbars, each of which composes the keys of two databases in consecutive
cycles (see Key crossbars).

The four keys go to the four engines in the same cycle. Each engine walks its
destination trie with the destination address, walks the source trie that
hangs from the deepest matching destination prefix, reads the group of up to
four rules that the source walk names, and returns the action of the first rule
that matches. A packet that matches no rule gets the engine's default action.
The top aligns the four actions with the header's tag and type, drives the
result port, and increments the hit counter of each rule that matched.

Configuration uses the same header port. A configuration packet takes a packet
slot like a lookup, and its result (an acknowledgement or the read data) comes
back on the result port at the same latency. Headers must be at least 4 cycles
apart. One that comes sooner is dropped and counted.

Pipeline
========

The cycles below are counted from P, the cycle in which a header is on the
port. The issue delay d is 0 or 1 (see Issue rule). S = P+3+d is the slot, the
cycle in which the key is on the engine ports, and E = P+4+d is the cycle in
which the engine's key register holds it. Each step in the table is registered
at the end of the cycle given.

===================  ============================================================
Cycle                Step
===================  ============================================================
P                    header input register, loaded only for an accepted header
P+1                  ring message stage, byte-select and status accesses
P+1+d = S-2          key registers of databases 0 and 1
P+2                  ring output register
P+2+d = S-1          key registers of databases 3 and 2
S = P+3+d            key on the engine ports
E = P+4+d            engine key register, enable sampled
E+2l                 read of trie level l (0 to 15) captured by bank l/4
E+2l+1               node word of level l registered at the read-data pins
E+8                  range match vector
E+32+2i              read of rule i (0 to 3) of the group captured
E+40                 engine result register
E+41 = P+45+d        engine result on the engine ports, merge register
P+46+d               hit-counter read of a lookup captured
P+47+d               hit-counter read data registered
P+48+d               incremented count captured
P+48                 result port register
P+49                 result on the port
===================  ============================================================

Levels 0 to 7 form the destination trie (banks 0 and 1) and levels 8 to 15
the source trie (banks 2 and 3). Each trie level takes 2 cycles. In the first
the bank reads the node word, and the word is registered right at the
read-data pins. In the second the next address is formed from the registered
word (mask, popcount, add) and captured by the bank at the end of the same
cycle. The four rules of a group are read at the same 2-cycle spacing and
checked as they arrive. The range comparison runs at E+8, after the ring has
reached the farthest engine, so that comparator writes take effect at a single
stage. Ports and protocol travel with the lookup until then and the match
vector after it.

The merge registers the engine results at the end of P+45+d and removes d, so
all later stages are at fixed cycles. The 49 cycles are the most that the
forwarding pipeline accepts, so no stage may be added to the path from header
to result.

Issue rule
----------

A lookup reads each trie bank on four alternate cycles, so it holds a bank for
7 cycles and two lookups can share the bank on opposite cycle parities. The
rule bank is used in the same pattern. Headers can arrive on any cycle, so the
issue stage delays a packet by one cycle when it would otherwise share parity
with a recent slot. With S_last the previous slot, d is 1 when P+3-S_last is
even and less than 8, and 0 otherwise. The same slot is given to all four
engines.

Because accepted headers are at least 4 cycles apart, P+3-S_last is at least 3,
and it is 3 only when the previous slot was delayed. Consecutive slots are
therefore 3, 5, 7, or 8 and more cycles apart. A gap of 3 is always followed by
a gap of at least 5, so any two slots that are not neighbours are at least 8
cycles apart. A bank therefore holds at most two lookups at a time, on opposite
parities.

Key crossbars
-------------

Two crossbars in the spine compose the keys. Each has 13 byte selects of 8 bits
from the 40-byte window, and each serves the two engines whose key pins face
each other across the spine. Each database keeps its own 13 byte-select
registers in the crossbar that serves it.

===============  ========================  ========================
Instance         First key, cycle S-2      Second key, cycle S-1
===============  ========================  ========================
u_crossbar_west  database 0 (u_engine0)    database 3 (u_engine3)
u_crossbar_east  database 1 (u_engine1)    database 2 (u_engine2)
===============  ========================  ========================

In each of the two cycles the crossbar applies the byte selects of one database
to the window and loads the result into that database's key register
(key_first_q or key_second_q). The key register drives the engine's key pins
and holds the key through the slot. A configuration slot loads a zero key into
both. The issue stage gives the crossbars the two load strobes and the lookup
flag, and all four keys reach their engines in the same slot.

The header input register loads only on an accepted header and holds the
window until the next one, so both keys of a pair come from the same header
whatever the bus carries in between. A crossbar is busy in cycles S-2 and S-1
of a slot, and slots are at least 3 cycles apart, so two packets never need it
in the same cycle. With d = 1 the second key is composed at P+3, and the next
header cannot be registered before the end of P+4, so the window is still
held.

A byte-select write takes effect at the end of P+1 of its own header. The
compositions of an earlier lookup end by P-1 and those of a later one start at
P+5 at the earliest, so byte-select writes are exactly in header order.

Lookup
======

Tries
-----

Each trie has a stride of 4 bits. A node is one 64-bit word with a 16-bit child
bitmap, an 8-bit child base, a mark bit and an 8-bit mark pointer. Child n of a
node exists when bit n of the bitmap is set, and it is word child_base plus the
number of set bitmap bits below n (modulo 256) of the bank that holds the next
level. The mark says that a prefix ends at the node, and the mark pointer names
what that prefix leads to. The destination nibble of level j is destination
address bits 31-4j down to 28-4j, and the source nibble of level 8+j is taken
from the source address in the same way.

The node fields sit in read-data bits 20 to 52. Bitmap and base lie in bits 20
to 43, which the SRAM places within about 160 um of its address pins in the
middle of the macro, so the next-address logic stays short.

Walk
----

The destination walk starts at word 0 of bank 0 and visits levels 0 to 7.

1. At each node, a set mark loads the node's mark pointer into the walk's
   pointer and sets its found flag. A deeper mark overwrites a shallower one.
2. If the bitmap bit of the level's nibble is set, the walk goes on to the
   child.
3. At the last level of a trie (level 7 or 15) a set child bit does not lead
   to another node. The child address itself becomes the pointer and the
   found flag is set. This pointer wins over the mark of the same node.
4. If the bitmap bit is clear, the walk ends. The remaining levels of that trie
   pass in the schedule without reading their banks.

If the destination walk found a pointer, the source walk starts at bank 2,
word dst_ptr, and visits levels 8 to 15 under the same rules. If the source
walk found a pointer, its low 7 bits name a rule group g, and the rule bank
reads words 4g to 4g+3. The first valid rule that matches gives the action.

A lookup that finds no pointer in the destination trie reads neither the source
trie nor the rule bank, and one that finds none in the source trie does not
read the rule bank. Both return the default action with the hit flag clear, as
does a lookup whose rules all fail. An engine whose enable bit is clear reads
no bank at all and returns its default action.

Prefixes and set pruning
------------------------

A prefix of length p is stored at level ceil(p/4) of its trie. A length that is
not a multiple of 4 is expanded to the next multiple, and the marked nodes of
one expansion can share a mark pointer. A /0 prefix is the mark of the root.
Prefixes of 29 to 32 bits end below level 7 (or 15), where there is no node, so
they are stored as child bits of a level-7 (or level-15) node and take the
child address as their pointer. A /29 to /31 prefix therefore needs 8 to 2
consecutive pointers, each leading to a separate source root or rule group.

Set pruning copies the rules of less specific prefixes into each more specific
group that it covers, in priority order, in both dimensions. A source trie
holds the rules of less specific destination prefixes besides those of its
destination prefix, and a rule group holds the rules of less specific source
prefixes. The walk then does not backtrack. The copies of one rule share its
counter number, so the rule's hits are counted in one counter whichever copy
matched.

A group holds four rules. A database that needs more than four in any group
cannot be loaded, and the reference model rejects it when it builds the
groups. The tables hold 256 nodes per bank and 128 groups.

Range comparators
-----------------

Each engine has RANGE_COUNT comparators, a parameter of pcl_engine that may lie
within 8 to 64. It is 48, the most that keeps the block under 7 mm2 (see Sizes). Each comparator holds
an inclusive low and high bound and selects the source or the destination
port. All are compared at once into a match vector, and a rule refers to
comparators by number. Changing RANGE_COUNT moves rule capacity, not
throughput.

Configuration
=============

Ring
----

The engines are one netlist with no identity pin, so the top reaches them
through a ring that runs from the top through u_engine0, u_engine1, u_engine2
and u_engine3 back to the top. Each engine has one ring register. A message
carries a hop count that the top sets to the target engine's number. Each
engine passes the message on with the hop count decremented (modulo 4), and the
engine that receives it with a count of 0 executes it. The message returns to
the top with its count back at the start value, and the top checks that it
equals the message sent.

Each configuration packet sends exactly one message, also when it addresses
the top, a reserved target or a reserved unit. Those send a no-op. The top
builds the message at P+1 and passes it through one more register, so that it
loads its ring output register at the end of P+2. Engine k drives the message
on its ring output during P+4+k, and the top registers the returned message at
the end of P+7. The return check runs in P+8 and sets the ring error at the end
of that cycle.

Bubbles
-------

The slot of a configuration packet carries no lookup. It passes through all
four engines as a bubble marked by key_cfg, with the context registers of a
lookup left free. Engine k sees the message k-d cycles after the bubble enters
it, which is from 1 cycle before to 3 cycles after. Each engine counts the
messages and the bubbles with 2-bit sequence counts, pairs message n with
bubble n, and copies the message into the bubble's context. The bubble then
carries it to the stage where the access executes. Because each engine counts
all messages and all bubbles, the counts stay in step whichever engine the
packets address.

Where accesses execute
----------------------

Each access executes at a fixed stage of its slot, registered at the end of
the cycle given below. A read's data joins the engine result of the same slot
and returns with the results.

=========================  ========  ==============================
Access                     Level     Cycle
=========================  ========  ==============================
byte select                top       P+1
status                     top       P+1
hit counter, read          top       P+46
hit counter, zero written  top       P+48
engine enable, write       engine    E+4
range comparator           engine    E+8
trie bank b                engine    E+8b+6
rule bank                  engine    E+38
default action, write      engine    E+40
engine control, read       engine    E+3 (enable), E+40 (default)
=========================  ========  ==============================

A trie-bank or rule-bank access takes the last of the bubble's four cycles in
that bank. For a trie bank this is the first cycle at which the message has
surely arrived in all engines. For the rule bank an earlier cycle would let a
lookup whose slot came 3 or 5 cycles before the write read its later rules
after the write. A control read takes the enable bit when its message reaches the
bubble (E+3), because an enable write of a later packet lands at that packet's
E+4 and would otherwise reach the read before its E+40. Lookups interleave in each bank, so a table write cannot fall between
two slots in all cases. The outcome for the lookups around a write is given in
the interface description (section Ordering), which also says how tables
are updated so that a lookup inside the order-free window sees a consistent
walk.

Hit counters
------------

Each database has a 512x32 hit-counter SRAM in the top, addressed by the
counter number of the matching rule. A lookup hit is counted by a
read-modify-write from P+46+d to P+48+d. Slots are at least 3 cycles apart, so
the next read of the same counter comes after the write, and back-to-back hits
on one rule count correctly. A configuration access runs at P+46 and P+48 for
any d. The previous header's write is captured by P+45 at the latest and the
next header's read no earlier than P+50, so the single port cannot collide. A
counter write reads the old count and clears it in the same access, so no hit
is lost between a read and a clear.

Reset and test
==============

Reset
-----

rst_n is asynchronous and active low. It is synchronized once in the top by
pcl_reset_sync, two flip-flops without asynchronous clear. Assertion and
release both pass through the two stages as data, and all functional registers
of the top use the synchronizer's output. Each engine registers that reset once
more at its port and uses the registered copy, so all levels leave reset on
fixed cycles relative to each other and the sequence counts start together.
Registers that drive SRAM enables and addresses take the reset synchronously,
so a reset does not cut a write short inside the SRAM's setup and hold window.
After the top leaves reset it drops headers for 4 more cycles, by which time
all engines are out of reset.

There is one clock and one reset, so a reset always resets the whole block.
The minimum length, what a reset clears and the first header that is accepted
afterwards are given in the interface description (section Reset).

Test modes
----------

===============  =========  =======  ===============================
Mode             test_mode  scan_en  Clock
===============  =========  =======  ===============================
func             0          0        functional clock
scan_shift       1          1        tester clock, same pin
scan_capture     1          0        tester clock, same pin
===============  =========  =======  ===============================

test_mode bypasses the synchronizer and the engines' reset registers, so the
tester drives the reset directly. Scan uses mux-D scan flip-flops
(sg13g2_sdfrbpq_1), swapped in after the floorplan and stitched in placement
order after a first placement. The top's chains are stitched again after global
placement, column by column, so that each crosses an upright cut of the spine
about once. scan_en gets a buffer tree, and each clock gate (pcl_clock_gate
around sg13g2_slgcp_1) takes it on its test enable. Clock gates are used only
for register banks that configuration alone writes (range comparators, byte
selects and control registers).

=========  ===========================  ======================
Chains     scan_in, scan_out bits       Length (estimate)
=========  ===========================  ======================
top        3 to 0                       balanced, set at stitching
u_engine0  5 and 4                      about 1,550 each
u_engine1  7 and 6                      about 1,550 each
u_engine2  9 and 8                      about 1,550 each
u_engine3  11 and 10                    about 1,550 each
=========  ===========================  ======================

The SRAMs are not in the chains, and their BIST pins are tied inactive. Scan shifting can toggle the registers that drive the SRAM controls, so you must reload
the tables after a scan test.

Floorplan
=========

Block
-----

The block is a rectangle 1.2 times as wide as it is tall. Two rows of two
partitions sit above and below a horizontal spine that holds the top logic and
the hit counters. A plain 25 um channel separates the west and east partitions
of each row, which is the chip's die budget for channels. The ring hops between
the partitions meet in the middle of the spine, beside the channels' mouths.

::

    +---------------------------------+--+---------------------------------+
    |  SRAM  |    u_engine0  (R0)     |  |     u_engine1  (MY)    |  SRAM  |
    | column |      ports south   ring|  |ring   ports south      | column |
    +---------------------------------+--+---------------------------------+
    | hdr                  [ ctr3 R0 ]    [ ctr2 MY ]                  res |
    | pt_in            xbar          config          xbar           pt_out |
    | hdr  [ ctr0 MX ]                                    [ctr1 R180] test |
    +---------------------------------+--+---------------------------------+
    | column |      ports north   ring|  |ring   ports north      | column |
    |  SRAM  |    u_engine3  (MX)     |  |     u_engine2  (R180)  |  SRAM  |
    +---------------------------------+--+---------------------------------+
                                       clk

The partition is drawn once with its ports on its south edge, its ring ports at
the east end of that edge, and its SRAM column at its west edge. The placements
below turn each port edge toward the spine, so that the ring ports of all four
copies meet in the counter-free middle of the spine, and put the SRAM columns at
the block's west and east edges, with the logic toward the centre.

============  ===========  ===========
Instance      Position     Orientation
============  ===========  ===========
u_engine0     north-west   R0
u_engine1     north-east   MY
u_engine2     south-east   R180
u_engine3     south-west   MX
============  ===========  ===========

Partition
---------

The five SRAMs of an engine stand in one column at the outer edge and are
never rotated (R0 or MX inside the partition). Each SRAM has its pins on one
long edge, and each pin edge faces a band of logic. Bank 0 (R0) sits above
bank 1 (MX) with a shared band between their pin edges, and bank 2 (R0) above
bank 3 (MX) the same way. The rule bank (R0) faces the band along the port
edge and sits nearest to it. Edges without pins abut. Each bank's node register
is placed under its read-data pins and its address logic under the address
pins. The bands are joined through the logic column beside the stack, which
also holds the range comparators and the ring node near the ports.

The SRAMs block Metal1 to Metal4, and the partition routes no higher than
Metal5, which runs horizontally, so no signal crosses the column vertically.

Spine
-----

The 595 header and pass-through input registers stand at the west end of the
spine in eight columns, 20 um apart from the west edge, each beside its pin.
They are held there through global placement and then released for
legalization. Left to the placer, they would be pulled toward the crossbars and
the second pass-through stage and would lose the early clock branch that pays
for their hold (see Clocking). Each key crossbar stands under the key pins of
its two engines, at x 738 to 936 um in the west half and 1,898 to 2,096 um in
the east, with its key registers under those pins. The configuration master
and the centre of the clock tree sit in the middle, above the channel. The
merge, the result port register and the second pass-through stage sit at the
east end.

The two hit counters of each half stand on either side of its crossbar, with
their pins toward their own engine across the spine. A counter whose pins face
north stands at the spine's south edge, and one whose pins face south stands
at its north edge, 5 um from the partition edge behind it. The free band beside
each counter is therefore a single band, and no route has to cross a memory to
reach it. No memory may stand under a crossbar.

=======  ===========  =========  ===============  ===================
Counter  Orientation  Pins face  Spine edge       x (um)
=======  ===========  =========  ===============  ===================
0        MX           north      south            92.16 to 508.80
3        R0           south      north            945.12 to 1,361.76
2        MY           south      north            1,472.16 to 1,888.80
1        R180         north      south            2,325.12 to 2,741.76
=======  ===========  =========  ===============  ===================

Each counter keeps cells out of a halo of 25 um on its pin edge and 5 um on
its other edges, which leaves room for the vertical tracks along the pin edge.
The spine's cells are placed at a density of 0.70, which spreads the crossbars
rather than packing them against the inner counters.

Pins
----

The ports of the spine keep 10 um clear of the partition corners, and the
span between them, from y 980.20 to 1,362.14 um, is split into three bands of
equal height on each edge.

=====================================  ============================================
Side                                   Ports
=====================================  ============================================
west, lower band                       hdr_data[159:0]
west, middle band                      pt_in
west, upper band                       hdr_data[319:160], hdr_valid, hdr_type,
                                       hdr_tag
east, middle band                      pt_out
east, upper band                       res_valid, res_type, res_tag, res_action
south, middle of the channel           clk, rst_n, scan_en, test_mode, scan_in,
                                       scan_out
partition, port edge                   all engine ports but the ring, clk at the
                                       middle
partition, east end of the port edge   ring_in_valid, ring_in_data,
                                       ring_out_valid, ring_out_data
=====================================  ============================================

The pass-through runs along the middle band in the same bit order on both
edges. A pin group keeps to one layer, so each bus of the spine is split into
halves, one on Metal3 and one on Metal5. The west edge carries 595 pins, the
east edge 339 and the south edge 28. A band of about 127 um offers about
300 tracks per layer, and no group has more than 132 pins, so the pins fit at
every other track. The reset and test ports stand beside clk in the south
channel, on Metal2 and Metal4, kept 1.92 um clear of the partitions. Their wires
run up the channel to the spine, which no ring wire enters.

The engine's ring ports stand at the east end of its south edge, which lies in
the middle of the spine in all four copies. Ring input bit i (Metal2) and ring
output bit i (Metal4) share a place, the valid bits first, from 1,365.12 um at a
pitch of 0.48 um, so the 81 pairs take 38.9 um. The hops between the two north
partitions and between the two south partitions meet across the middle of the
spine, the hop from u_engine1 to u_engine2 runs straight across it, and no ring
wire enters a channel or runs over a counter. On the channel edge, tried first,
every ring wire to or from the spine had to run up a 25 um channel. The top puts
a buffer at each partition output pin except the ring hops from partition to
partition, which stay unbuffered.

Layers
------

=========  ===================  ============================================  ===========
Level      Signals              Power grid                                    Supply pins
=========  ===================  ============================================  ===========
partition  Metal1 to Metal5     Metal1 rails, Metal5 straps that also cross   TopMetal1
                                the SRAMs' Metal4 supply pins, TopMetal1
                                straps
top        Metal1 to TopMetal1  Metal1 rails, Metal5 and TopMetal1 straps in  TopMetal2
                                the spine and channels, TopMetal2 straps
                                over the block joined to the partitions'
                                TopMetal1 pins
=========  ===================  ============================================  ===========

The top keeps TopMetal2 for power. The SRAMs' VDDARRAY supply joins VDD. The
top's TopMetal1 straps run in VDD and VSS pairs 16.92 um apart at a 75.6 um
pitch, with one pair in each channel, each wire 1.82 um from its partition, so
that both supplies of the north and south partitions join the spine's grid and
the middle of the channel stays free for the clock trunk. Over each hit-counter memory,
Metal5 straps 1 um wide at a 37.38 um pitch cross its Metal4 supply pins, one
VDD strap over its short VDD! pins and four over its VDDARRAY! pins.

The upper clock tree of the top, the H-tree's trunk and branches, is held to
Metal5 and TopMetal1 by the router's clock layer range. The trunk and the stubs
to the partition clk pins run upright on TopMetal1 and the branches run along
the spine on Metal5. Every H-tree net, the nets of its delay chains included,
is routed at double width and double spacing on Metal1 to Metal5, and at
TopMetal1's own width and spacing (1.64 um), which is already four times the
doubled Metal5 wire. The routed H-tree is checked against these layers and this
rule (``make check-htree``).

Global routing holds back 0.65 of the Metal2 capacity for pin access at both
levels, and 0.15 of each layer from Metal4 up. It holds back 0.5 of Metal3 in
the engine but only 0.3 in the top, because the spine runs short of horizontal
tracks rather than of pin access.

Over the top's hit-counter memories only Metal5 and TopMetal1 are free, and
TopMetal1 is blocked there for signal wires, so that wires cross a counter
straight on Metal5 and turn beside it. After the detailed route, both levels
repair on the extracted wires and route the changed nets again: the engine
slew and load; the top slew, load, setup and hold. The top's repair reads the
wires as the sign-off corners do, with the kit's via resistance and the
extracted capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one. It works in up to four rounds, which resize cells for setup with 0.1 ns in
hand, buffer only nets whose slew breaks the limit less a margin (20% of the
limit, 60% in the third round), repair hold with 0.05 ns in hand, and end once
setup keeps its margin.

Every signal port of the top but the clock and the test straps meets one
buffer beside its pin. The scan stitch after global placement joins each
chain's ends to its scan ports, and a step after it puts back the buffer of
each port that the stitch left bare.

Sizes
-----

The sizes below come from the first synthesis at the slow corner. The partition
outlines are fixed at RTL freeze.

The SRAM outlines are taken from the kit's LEF views.

===============  ==================  ===========  =====  ===========
Macro            Size (um)           Area (mm2)   Count  Total (mm2)
===============  ==================  ===========  =====  ===========
256x64           784.48 x 118.78     0.0932       16     1.491
512x64           784.48 x 191.34     0.1501       4      0.600
512x32           416.64 x 191.34     0.0797       4      0.319
===============  ==================  ===========  =====  ===========

The engine synthesizes to 18,298 cells at 48 comparators, of which 4,165 are
flip-flops. With scan flip-flops (63.5 um2 in place of 49.0 um2) its cells take
0.391 mm2. The partition area follows from the cells at 62% utilization plus
the SRAMs and their halos. The SRAM column fixes the height and the area fixes
the width.

=====================================================  ============
Partition item                                         Area (mm2)
=====================================================  ============
outline, 1,404.48 x 970.20 um                          1.363
core, 4.80 um in from each edge                        1.334
four 256x64 and one 512x64                             0.523
halos, 40 um on pin edges and 5 um on the others       0.181
left for standard cells                                0.630
cells at the start (62.05%)                            0.391
=====================================================  ============

Each comparator adds about 208 cells. At 64 comparators the engine has 21,261
cells, which is nearer the planned 24,000, but its partition would be about
1,513 um wide and the block about 7.15 mm2, over the limit. RANGE_COUNT is
therefore 48, and the engine stays below its planned cell count. The SRAM
column is 666.46 um tall, so about 304 um of the height remain for the two
shared bands and the port band.

The block is 2 x 1,404.48 + 24.96 = 2,833.92 um wide and 2 x 970.20 + 401.94 =
2,342.34 um tall (6.64 mm2, aspect 1.21), under the 7 mm2 that the chip allows.
The channel is 52 Metal2 tracks and the spine 106 cell rows. The first
synthesis of the top gave 26,635 cells and 0.382 mm2 of standard cells, of
which the key composer, then one crossbar per database, took about 19,600
cells and 0.216 mm2. Two shared crossbars need half of its multiplexers and
remove about 9,800 cells, so the top is planned at about 17,000 cells against
the 27,000 that the requirements estimate. Every function of the top stays,
and no logic is added to make up the difference.

The spine height follows from the counters and the routing. A counter is
191.34 um tall and stands 5 um from one edge of the spine, which leaves a
single band of about 205 um beside it, or about 490 Metal3 tracks, for the
counter logic and the wires along the spine. Metal5 crosses the counters and
offers about 950 tracks over the whole height, less the power straps.

The pass-through, the header window on its way to the east crossbar, the engine
results on their way to the merge and the clock branches run along the spine.
The keys stay under their engines' key pins, and the ring hops run across the
channels and the spine rather than along it. Before placement, the spine track check
(``make check-spine-tracks``) places the ports from the pin constraints, stands
the interface registers at their pins and the rest of the logic along the data
flow, and counts the nets across each 100 um cut of the spine against the free
Metal3 and Metal5 tracks of that cut. It fails if a cut plans more than 80% of
its tracks or if a memory stands under a crossbar. The floorplan remains an
open item until a global route of the top ends without overflow.

Clocking
========

clk is the only clock. The clock tree is an H-tree built by a script of the
project. It starts at a root buffer beside the south-middle clk pin, and its
trunk runs up the channel between the two south partitions on TopMetal1 to the
centre of the spine. Two branches run west and east along the spine on Metal5
to the positions of the partitions' clk pins, and short TopMetal1 stubs run up
and down to the four pins. These four pins are the taps. Equal buffers stand at
mirrored positions, so the taps match by symmetry. The script places them by
query, builds the tap nets, and reports the four arrivals at the slow and fast
corners.

Each partition builds a tree from its clk pin, the same for all four.
The registers of the top hang on a branch from the centre of the spine whose
insertion is balanced to a tap arrival plus the partition's internal insertion,
so paths between the levels see matched clocks. The header and pass-through
input registers hang on a branch of their own, balanced 0.25 ns ahead of the
register branch. Their ports have a minimum input delay of 0 ns from the mean
clock arrival, and the early clock covers their hold at the pins without delay
cells. Their setup gives up the same 0.25 ns.

==========================================  ====================================
Quantity                                    Plan
==========================================  ====================================
insertion, clk pin to any sink              about 3.5 ns
skew set                                    register clock pins, flat over both
                                            levels, including the registers
                                            behind clock gates and the early
                                            input group
early input group                           0.25 ns ahead of the register
                                            branch, within the skew set
tap arrivals                                reported at the slow and fast
                                            corners
SRAM clock pins                             0.3 ns +/- 0.1 ns ahead of the
                                            registers around them at the slow
                                            corner, reported at both corners
==========================================  ====================================

A clock gate's own clock pin is not a skew endpoint. It arrives ahead of its
registers by the gate's delay and its subtree (about 0.9 ns in the engine and
0.6 to 0.9 ns in the top), by design, and the gate's enable is timed by the
clock-gating setup and hold checks. The registers behind a gate count in the
skew set like any other.

The SRAM clock pins are kept out of the skew set and reported as an offset
group, because counting them would spend half the skew limit. Their advance is
a design figure, not a requirement. At the slow corner it gives read-data
setup the time that it needs, and it is planned there at 0.3 ns +/- 0.1 ns.
At the fast corner it is reported only. The requirements that it serves are
setup and hold at the SRAM pins, which are timed flat at every corner. The
advance is made of cell delay and shrinks at the fast corner while the SRAMs'
input hold does not, so hold at the SRAM inputs at the fast corner is met by
delay cells where the advance falls short.

The clock report (``make clock-report``) measures the tap arrivals, the
insertion to each partition clk pin and to the last register of each level,
the skew and the SRAM clock advance, flat over both levels at the slow and fast
corners. It fails on the tap spread, the insertion or the skew, and it flags an
SRAM whose advance lies outside the window at the slow corner without failing.
``make tap-report`` writes these figures for a run as a table.

Clock trees as built
--------------------

The engine's tree comes from the tree builder, with clusters of at most 8
sinks (the kit's fanout limit) and its own skew held to 0.25 ns. Each SRAM gets
a clock buffer of its own, which taps the tree one or two levels above the
registers that take its read data. The buffer's size trims the lead, and it
stands at the tapped net's driver, so the long wire to the SRAM does not load
the tree.

The top's H-tree (``flow/stewartia_pcl/htree.tcl``) is made of equal
sg13g2_buf_16 buffers at mirrored positions: a root buffer by the clk pin,
three trunk buffers up the south channel, a centre buffer, three branch buffers
on each side at most 300 um apart, and four stub buffers to the partition clk
pins. The branches run to the stub buffers beside the partitions' clk pins
(x 702.24 and 2,131.68 um), because no counter stands on the spine's centre
line there. Branch buffers stand in the nearest row clear of the counters and
their halos.

Three branches start beside the centre buffer: the register branch
(clk_htree_registers), the input branch (clk_htree_inputs) and the counter
branch (clk_htree_memories), which feeds a buffer beside each counter's clock
pin through mirrored buffers at the west and east branch ends. A chain of
sg13g2_buf_2 delay buffers ahead of each branch balances the registers to a tap
arrival plus the engine's mean insertion (``ENGINE_CLOCK_INSERTION``, 1.93 ns), the
input registers to 0.25 ns less (``HTREE_INPUT_ADVANCE``), and the counters to
0.3 ns ahead of the registers on their data pins. The nets of the delay chains
take the H-tree's rule like the rest of the tree. The script finds
the input registers by query, as the registers whose D pin a header or
pass-through port reaches through at most three cells (the port buffers and
the hold multiplexer).

The script builds the trees behind the clock gates first and then the register
tree and the input tree below their branches, so that the tree builder balances
the registers behind the gates against the others. It leaves the flow's own
tree-builder call nothing to build.

The flow runs the script as the hook ahead of its tree step. To run it on its
own, place the top (``make place-stewartia_pcl``) and run ``make htree``. It
reads the placed database (``3_place.odb`` with its SDC), the libraries of the
slow and fast corners and the settings of the top's flow configuration
(``ENGINE_CLOCK_INSERTION``, ``HTREE_INPUT_ADVANCE`` and the tree builder's
cluster settings), and writes the database with every tree built to
``4_0_htree.odb`` beside it. Its log ends with the tap, register and memory
arrivals that the tree step reports.

Power
=====

Each partition has a grid with supply pins on TopMetal1, and the top
joins them with TopMetal2 straps over the whole block. The drops of the two
levels add, so the static IR-drop limit per rail is shared equally, 1.5% for each level. A partition's drop is measured from its TopMetal1 supply pins to
its cells, and the top's from the block's TopMetal2 supply to its cells and
to the partitions' TopMetal1 pins.

Timing budgets
==============

SRAM figures
------------

The figures below are read from the kit's Liberty models of the SRAMs. They are
taken at a clock slew of 0.19 ns, an input slew of 0.11 ns and a read-data load
of 10 fF. The slow corner is 1.08 V and 125 C. The fast SRAM model is
characterized at 1.32 V and -55 C, while the standard cells' fast corner is at
-40 C, and the fast corner pairs the two.

=======  ======  ============  ===========  ============  ============  ===========
Macro    Corner  Read (ns)     Hold A_DIN   Hold A_ADDR   Setup A_ADDR  Setup A_MEN
=======  ======  ============  ===========  ============  ============  ===========
256x64   slow    5.24          1.01         0.92          -0.67         0.36
256x64   fast    1.92          0.38         0.38          -0.22         0.17
512x64   slow    6.50          1.01         0.92          -0.67         0.36
512x64   fast    2.39          0.38         0.38          -0.22         0.17
512x32   slow    6.46          0.87         0.92          -0.67         0.36
512x32   fast    2.37          0.33         0.38          -0.22         0.17
=======  ======  ============  ===========  ============  ============  ===========

Hold rises with the clock slew. Up to a clock slew of 0.35 ns with input slews
of 0.1 ns or more it stays within 1.1 ns at slow and 0.45 ns at fast, and these
two figures are the budget. A_BM has the same hold as A_DIN but is tied, so it
has no path to check.

Read paths
----------

Read data goes straight into a register at the read-data pins. The SRAM clock
arrives 0.3 ns early, so a 256x64 bank delivers its word 4.94 ns after the
register's clock at slow. With 5% OCV on the read (0.26 ns), 0.3 ns of
flip-flop setup and 0.25 ns of uncertainty the path needs 5.75 ns, and about
1.9 ns of the 7.69 ns period remain for the wire. The rule bank and the hit
counters read in 6.50 ns, which leaves about 0.6 ns (6.20 ns after the advance,
0.33 ns of OCV, setup and uncertainty). This is why the read-data registers sit
under the pins.

Next-address path
-----------------

The next trie address goes from the registered node word through the bitmap
mask, a popcount of up to 15 bits and an 8-bit add to the bank's address pins
in one cycle. A_ADDR has a negative setup time, but the clock advance takes
0.3 ns from the path. With about 0.5 ns of clock-to-output, the uncertainty and
the worst A_ADDR setup in the Liberty table (-0.07 ns), about 6.7 ns remain for
logic and wire. The enable pins need up to 0.97 ns of setup, which leaves about
5.7 ns for the found flag and the enable logic. Each level waits on the one
before, so no stage of the walk can borrow time.

SRAM input hold
---------------

A register that drives an SRAM input must keep its old value for 1.1 - 0.3 +
0.05 = 0.85 ns after its clock edge at slow, and its clock-to-output gives
about 0.45 ns. Each address and data pin therefore needs about one delay cell
(sg13g2_dlygate4sd3_1, 16.3 um2, about 0.6 ns at slow). An engine has 41
address pins and 320 data pins, and delay cells on all of them would take 5,900
um2, 1.5% of its cells before any port path, against the limit of 2%. Where
write data is held stable through each write edge, the hold check of A_DIN may
move by one cycle, with a written reason in the constraints and an assertion in
the testbench. The 41 address pins then need about 670 um2 (0.2%). The top's
four counters need at most about 2,700 um2 (0.6%) even without the exception.
The remaining delay cells are budgeted per SRAM pin group at the first
placement.

Port budgets
------------

Top port budgets are the specification's targets below. All engine inputs go
straight into registers and all engine outputs come straight from registers.
The engine budgets give the spine wires of the top about 5.5 ns in either
direction and keep a minimum delay on all paths between the levels, where the
key, ring and result paths cross taps of different insertion and hold is the
main risk. The figures are listed with the ports in the interface description.

Targets
=======

These are the targets of the requirements. They are met in func and in both
scan modes, flat across both levels, with extracted parasitics at the slow
corner (1.08 V, 125 C), and for hold at the fast corner too, with 5% OCV.

==========================================  =========================================
Quantity                                    Target
==========================================  =========================================
throughput                                  32.5 Mpps, one packet every 4 cycles
header to result                            fixed, at most 49 cycles
clock period, func                          7.69 ns (130 MHz)
clock period, scan modes                    20 ns (50 MHz)
uncertainty, setup and hold                 0.25 ns and 0.05 ns
input delay, header and pass-through        3.1 ns and 4.2 ns
output delay, result and pass-through       3.5 ns and 3.8 ns
port delays in the scan modes               8 ns in and out
port drivers and loads                      sg13g2_buf_4, 20 fF
pass-through                                exactly 2 cycles, both stages in the spine
clock insertion                             at most 5.1 ns
clock skew                                  at most 0.6 ns
tap arrivals                                within 120 ps at slow and fast
hold buffers                                under 2% of cell area
static IR drop                              at most 3% per rail
block                                       under 7 mm2, 1.2:1, channels at most 25 um
partition utilization                       62% at the start
cells in the block                          about 123,000 and 24 SRAMs as placed
cells per level                             engine 24,000 and top 27,000
                                            estimated (top planned at about
                                            17,000, see Sizes), with ceilings
                                            of 48,000 and 54,000
range comparators per engine                8 to 64, 48 planned
==========================================  =========================================
