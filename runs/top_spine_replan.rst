Top spine re-plan
=================

Run R3 left the top unroutable: the spine's horizontal layers overflowed (Metal3 at 136.5% of
its global-route capacity, 134,000 gcell tracks over, 17.4% of the die above 100%) and the
detailed route stopped after one pass with 581,824 faults. The key composer was then shared
over two cycles (19,719 cells at synthesis against 26,635), and the spine was planned again
around the two crossbars. This record gives the trials that decided the plan, in the order
they ran. Each trial is a full-size flow from floorplan to global route, most of them on to
detailed route, on the new netlist, with 4 to 8 threads. Slack is the flow's at global route
(func, slow corner, 5% OCV).

Trials
------

=====  =============================================================  ======  ======  =========  ======  ======  ==========
Trial  Change against the trial before                                Metal3  Metal5  Overflow   Die     Slack   Router
                                                                                      (tracks)   >100%   (ns)    faults
=====  =============================================================  ======  ======  =========  ======  ======  ==========
R3     old composer, counters side by side on the centre line         136.5%  88.6%   134,000    17.4%   --      581,824
T1     shared composer, counters on either side of each crossbar,     101.8%  76.9%   60,611     10.1%   +0.297  --
       input registers at their pins, early input branch
T2     placement density 0.85 to 0.70, Metal3 reserve 0.5 to 0.3      81.9%   77.1%   50,916     9.9%    +0.343  --
T3     density 0.60                                                   86.7%   81.2%   56,022     10.5%   +0.238  --
T4     T2 with each crossbar fenced between its counters              107.0%  93.3%   101,780    15.0%   -0.362  --
T5     T2 with the engine's ring ports on its channel edge            76.3%   72.7%   39,109     8.4%    +0.020  --
T6     T5 with the counters at the spine's edges                      77.1%   70.3%   28,257     7.8%    +0.311  --
T7     T6, test ports to the east edge, ring hops unbuffered          79.1%   72.6%   33,683     8.8%    +0.281  127,117
T8     T7, input registers in 12 columns 36 um apart                  75.3%   69.9%   21,694     7.2%    +0.011  10,755
T9     T8 with TopMetal2 open to signals                              74.9%   69.2%   23,025     7.2%    +0.090  --
T10    T8 with the ring ports at the east end of the spine edge       79.0%   73.8%   29,036     7.5%    +0.108  2,790
T11    T10 on the engine laid out with those ports                    78.3%   72.4%   26,157     8.4%    +0.132  875
T12    T11 with the byte-select clock gates held at their crossbars   78.1%   72.0%   25,487     8.3%    +0.048  4,009
T13    T12 with the band beside the west inner counter kept clear     84.8%   77.8%   47,741     9.4%    -0.782  --
T14    T12 with all four counters at the spine's south edge           80.5%   72.7%   33,642     8.2%    +0.088  --
T15    T12 with all four counters at the spine's north edge           80.3%   75.2%   33,569     8.6%    +0.180  --
T16    T12 with the pass-through in the upper pin band                78.4%   72.1%   26,286     8.3%    +0.152  --
T17    T12 with the byte-select registers held beside their gates     90.9%   81.8%   61,162     10.5%   -0.177  --
T18    T11 with the strip's cells padded by a site at each side       78.4%   72.1%   27,116     8.6%    +0.135  3,840
R7     T11 with TopMetal1 at its own width in the H-tree's rule       78.3%   72.0%   27,312     8%      -0.621  3,125
T19    R7 with the scan chains stitched again after global            72.3%   65.2%   11,037     5%      +0.198  2,756
       placement, by columns
T20    T19 with the chains stitched only after global placement       72.9%   68.0%   19,496     6%      +0.064  --
T21    T19 with 1 um Metal5 counter straps at 37.38 um                71.6%   63.0%   9,486      5%      +0.283  2,297
T22    T21 with TopMetal1 in pairs, one pair in each channel          71.3%   62.9%   9,667      5%      +0.257  2,244
T23    T22 with the byte-select registers held beside the             88.0%   79.1%   60,942     9%      +0.136  --
       multiplexers, x 560 to 940 um
T24    T22 with the router free to lay wires off the tracks           --      --      --         --      --      stopped
T25    T22 with the global route kept to the tracks                   70.7%   64.1%   6,854      6%      +0.151  3,893
T26    T22 with the byte-select registers held in a grid beside       74.3%   68.3%   24,734     6%      +0.005  --
       the multiplexers through global placement
T27    T22 with a tenth of TopMetal1 left over the counters at        71.1%   63.0%   9,964      4%      +0.184  1,884
       global route
T28    T22 with TopMetal1 blocked for signals over the counters       69.7%   63.3%   12,123     5%      +0.237  0
T30    T28 with setup and hold repaired on the extracted routed       69.7%   63.3%   12,123     5%      +0.09   0
       wires, and the changed nets routed again
T31    T30 with slew and load repaired there too, and setup aimed     69.7%   63.3%   12,123     5%      +0.31   0
       at +0.3 ns
T32    T31 with setup aimed at +0.9 ns there, slew and load at        69.7%   63.3%   12,123     5%      +0.35   0
       40% and 30% in hand
T33    T31 with the kit's own extraction rules named for that stage   69.7%   63.3%   12,123     5%      +0.31   0
T34    T31 reading the wires as sign-off's corners do, repair         69.7%   63.3%   12,123     5%      --      831
       with buffering
T35    T34 in rounds that only resize for setup; third round          69.7%   63.3%   12,123     5%      +0.21   0
       buffers nets over 40% of the slew limit, fourth resizes
T36    T35's buffering round first                                    69.7%   63.3%   12,123     5%      --      560
T37    T35's four rounds in one stage                                 69.7%   63.3%   12,123     5%      +0.11   0
T38    T37 with hold repair at 0.05 ns in that stage                  69.7%   63.3%   12,123     5%      +0.10   0
T39    T38 with hold repair at 0.05 ns at the tree and global route   69.7%   63.3%   12,123     5%      +0.11   0
T40    T39 with a buffer on each bare signal port after the stitch    69.6%   63.1%   11,833     5%      --      541
T41    T40 with the rounds ending once setup has its margin, and      69.6%   63.1%   11,833     5%      +0.14   0
       the route going on where a round leaves faults
T42    T41 with the port buffer behind the port's own net             69.7%   63.2%   11,810     5%      +0.17   0
T43    R12 with the early input branch 0.45 ns ahead, not 0.25        69.4%   63.4%   11,704     5%      +0.10   0
T44    R12 with the early input branch 0.6 ns ahead                   69.5%   63.1%   11,732     5%      +0.14   0
T45    R12's route, hold repair mending only the ends under the       69.7%   63.2%   11,810     5%      +0.15   0
       margin, spare hold cells taken out after the repair
T46    R12 from the tree on with T45's hold repair                    69.8%   63.9%   12,993     5%      +0.11   0
T47    T46 with the hold cells in front of block pins kept            69.8%   63.9%   12,993     5%      +0.11   0
R13    T46 with the antennas checked again at block pins after the     69.8%   63.9%   12,993     5%      +0.11   0
       routed repair
=====  =============================================================  ======  ======  =========  ======  ======  ==========

The router rests once a start leaves as many faults as the one before, so the last column is
where it stopped, not a count after a fixed number of passes.

What decided each step
----------------------

Sharing the composer and moving the counters out from under the crossbars took Metal3 from
136.5% to 102%. The global route's congestion picture then showed most of what was left over
the inner counters, where Metal1 to Metal4 are blocked, and at their pin edges. The spine is
not short of area (its cells fill about 45% of it), so a lower density spread the crossbars
away from the counters, and the top's global route keeps less of Metal3 in reserve than the
engine's, because the spine runs short of horizontal tracks rather than of pin access (T2).

Fencing each crossbar between its counters (T4) made things worse: the crossbar packed against
the counters' edges, and the shared window buffers, which belong to neither fence, were left
stretched between them. It was not kept.

A flow analysis of the nets across the worst cut (x 1,000 um) found 243 ring wires there, on
hops from each north partition to its mirror image and between the top and the ring. Putting
the ring ports on the partition edge that faces the channel (T5) removed them from the spine,
and putting the counters at the spine's edges, so that the free band beside each counter is
one band, removed the vertical crossings over the counters (T6). The reset and test ports ran
up the south channel beside the clock trunk and crossed the ring hop there, so they moved to the
east edge, and the partition output buffers no longer pull a ring hop out of the channel (T7).

The first detailed route (T7) stopped with 127,117 faults, half of them at the west end, where
the input registers stood packed at their pins. Twelve columns 36 um apart took that end's
overflow from 5,545 to 274 tracks (T8). TopMetal2 did not help (T9). In T8, 10,478 of the
router's 15,238 faults at its last count lay in the channels: every ring wire to or from the
spine had to run up a 25 um channel, 162 in each against about 114 vertical tracks. With the
ring ports at the east end of the spine edge instead, 81 bit pairs stacked on Metal2 and Metal4
in 38.9 um of the counter-free middle of the spine, no ring wire enters a channel (T10). On
the engine laid out with those ports (T11) the router stopped at 875 faults, and the engine
itself routed with none.

What is left
------------

The global route still ends with about 26,000 gcell tracks of overflow, 8.4% of the die above
100%, most of it around the west crossbar and the inner counters' west ends, where everything
bound for the east half (window, pass-through, the west results and counts, the ring to the
top) passes one band of about 180 um beside the counter. The spine track check plans 117% at
its busiest cut against the 80% limit, while the placed layout counts 80%. The three
well-founded changes that remain open are listed in ``signoff/pending``: more horizontal
capacity beside the inner counters, the window's route to the east crossbar, and the crossbar
cells that spill under the inner counters.

After T11
---------

The router's faults in the CI run of T11's flow (833 after eight passes) lie in one strip, x 850
to 950 um, between the west crossbar and the west inner counter, on every layer from Metal2 to
Metal5. The global route's overflow is spread at one to three tracks a gcell over the band
beside that counter (x 820 to 1,400 um, y 970 to 1,150 um). Counting the route guides across
x 1,100 um, the band's Metal3 carries about 500 wires on its 514 tracks, while Metal5 over the
counter carries 250 of about 350. The east half has no overflow.

The placed layout showed all 364 byte-select registers of both crossbars, with their decode
logic, in that band, between the configuration master and the crossbars. Holding their clock
gates at the crossbars (T12) did not move them, because their decode and the multiplexers
that it drives follow them, and the east crossbar's multiplexers stand there by choice: they
take the 320-bit window from the west and send 104 key bits east, so the placer keeps them
near the window. Holding the registers themselves beside their gates (T17) sent the window
east instead and more than doubled the overflow. Clearing the band of cells (T13) moved the
counter's own registers away from its pins and lost 0.8 ns. Putting every counter on one edge
of the spine (T14, T15), so that the free band does not change sides, and moving the
pass-through to the upper pin band over the counters' Metal5 (T16) changed little or made it
worse. T12, with 2.6% less overflow than T11, went on to a full route as run R5, where the router rested at 4,009 faults, most of them in the same strip: the gated clocks from the held gates now crossed it to the registers in the band. T12 was taken back.

The overflow beside the west inner counter is therefore set by the netlist: the window, the
pass-through, the west results and the east crossbar's keys all cross the one band, and the
die, the partitions and the pin sides are fixed. T18 keeps T11 and pads the cells of the strip
by one site a side at detailed placement, which takes the strip from 67% to 65% of its area
and leaves the global route as it was (27,116 tracks over, 8.6% of the die, slack +0.135 ns).
Run R6 routed it to its end, and the router rested at 3,840 faults after its first start, so
T18 was taken back too. The router's count at the end of a start moves by a factor of four
between layouts whose global routes differ by a few percent (875 for T11, 4,009 for T12, 3,840
for T18, all on 8 threads), so a change is judged by the detailed route, not by the global one.

The flow went back to T11's. Its layout in the CI run of commit ``25bc138`` (run C1, 4 threads,
eight passes a start) ended with 833 router faults. C1's routed H-tree check found the trunk
and the risers of the west and east branches on Metal4, not TopMetal1. A global route of C1's
database showed the cause for the risers: the H-tree's rule doubled TopMetal1 to 3.28 um width
and spacing, and the router gave such wires no room there. With TopMetal1 at its own 1.64 um
in the rule the risers took TopMetal1 in that probe and in run R7, which is T11 with that rule.
The trunk stays on Metal4, because the grid's TopMetal1 straps in the south channel (VDD at x
1,411.1 um, VSS at 1,420.8 um) leave it no track; with them taken out in a probe the trunk was
still partly on Metal4, so that fix is not made. R7's router rested at 3,125 faults.

The trial databases were not kept. The flow at the commit of this record rebuilds the last
trial's layout.

After R7
--------

R7 and the trials from T19 on ran on a new machine of the same kind, where the top's detailed
route takes about ten minutes. R7 was built again there from its commit and gave its figures
exactly (3,125 faults). T19 to T25 ran on 4 threads, R7 on 8; the die column is the share that
the global router itself reports, in whole per cent.

Counting the nets across x = 1,100 um in R7's global route by what they join showed 283 nets
with a scan input among their sinks, and 97 of them crossed only because of it: the chains are
stitched after a first placement without the ports, and global placement then moved many flops
far from their chain neighbours. Stitching the chains again on the placed flops, column by
column, leaves five to nine such links at each of the cuts x = 900, 1,100 and 1,700 um. That
change (T19) took the overflow from 27,312 to 11,037 tracks and the slack from -0.621 to
+0.198 ns, and the router's faults left the strip beside the west crossbar. They now lie on
Metal5 and TopMetal1 over the west inner counter and at its south-west corner, where the
counter leaves only those two layers. Stitching only after global placement (T20), so that no
chain pulls the flops while they are placed, gave more overflow, and was not kept.

Narrower Metal5 straps over the counters (T21: 1 um at 37.38 um, one VDD strap over each
memory's short VDD! pins and four over its VDDARRAY! pins) gave Metal5 10,775 more tracks. The
floorplan of these trials also showed that the VSS of the north partitions, with its TopMetal2
straps, was cut off from the rest of the block's VSS and joined only through its own pins: the
grid's TopMetal1 straps stood at half the pitch apart, so only VDD fell in the channel. T22 runs
them in pairs 9.7 um apart, with one pair in each channel. Both are kept.

The cut at x = 1,150 um in T21's global route carries 1,097 nets: the pass-through (265), the
byte-select registers of the east crossbar (140) and of the west crossbar (115), the east
crossbar's key bits (104, from multiplexers that stand at x 500 to 1,000 um), the west
engines' results to the merge (128) and the counts and header bits to the merge and the
configuration master. The byte-select registers stand at x 1,000 to 1,400 um, between the
configuration master and the multiplexers, so about 250 of their nets cross the band. Holding
them beside the multiplexers (T23, a region meant to let other cells share it, which global
placement treated as a fence) sent the west crossbar's key registers east, to x 1,000 to
1,800 um, and multiplied the overflow by six. Holding them in a grid there through global
placement only (T26) sent those key registers east again and more than doubled the overflow,
much as T17 did. Neither was kept.

The global router reports that it lays upper-layer wires off the tracks where the tracks are
full. Letting the detailed router do the same (T24) made its faults grow to 992,915 in four
passes, and the run was stopped. Keeping the global route to the tracks (T25) lowered its
overflow to 6,854 tracks, but the router rested at 3,893 faults, so neither is kept. In T19 to
T25 the router passed through 1,000 to 1,900 faults in mid-route and rested at 2,200 to 3,900,
and the faults' nets include the H-tree's counter, input and register branches, whose wires
take double width and spacing on Metal5 at the counter's corner.

In the routed R8, 293 nets turn between Metal5 and TopMetal1 over the west inner counter,
each with two TopMetal1 vias whose Metal5 pads cover tracks that the global route does not
count. Leaving the global route a tenth of TopMetal1 over the counters (T27) did not change
that (298 such nets) and the router rested at 1,884 faults, a difference within the spread of
the trials above, so it was not kept either.

Run R8 (``runs/README.rst``) is T22's full layout.

Blocking TopMetal1 for signal wires over the four counters (T28, routing obstructions set
before global routing) makes the wires cross the counters straight on Metal5 and turn beside
them, where Metal4 is free. The global route still counts 12,123 tracks over, 5% of the die,
but the router fell from 8,793 faults after its first pass to 0 in its 15th and rested
there, the first top route with no fault. Run R9 is T28's full layout.

The routed wires then cost the east crossbar's key registers about half a nanosecond against
the global route's estimate: flat timing of R9 misses setup by 0.536 ns and hold by 44 ps on
a scan input. A stage after the detailed route (T29 with a hold margin of 0.05 ns, T30 with
the flow's 0.1 ns) extracts the routed layout, repairs setup and hold on it and routes the
changed nets again. In T30 the flow's own timing went from -0.54 ns setup and +0.02 ns hold
to +0.09 ns and +0.15 ns, and the router ended with no fault again; the slack column gives
T30's after the stage. Run R10 is T30's full layout.

R10 was the first top since R3 to go through a whole sign-off run. DRC, LVS, antenna,
routing, grid, IR drop (0.36%) and every other check passed, but for slack and electrical:
sign-off's slow corner reads the routed wires with about 2.2 times the resistance (from 1.6
to 3.1 times over the nets) and 1.12 times the capacitance of the flow's extraction, so the
crossbars' key registers missed setup by 0.572 ns there while flat timing on the flow's
extraction met it, and four pins were over their load limit and one over its slew limit.
Repairing slew and load in the same stage and aiming setup at +0.3 ns (T31) mended the loads
and took sign-off's setup to -0.506 ns (79 endpoints), with the one slew left. Aiming setup at
+0.9 ns (T32) ended at +0.35 ns by the flow's reading, since the repair found nothing more to
gain on those paths, and naming the kit's own extraction rules for the stage (T33) gave T31's
figures exactly, so neither was kept. The flow at the commit of this paragraph is T31's, and
run R11 is its full layout.


Sign-off's reading of the wires
-------------------------------

Sign-off's extraction of R11 was matched in a session of the flow on R11's layout, with the
func constraints and ideal clocks. Its SPEF read there gives -0.604 ns at slow. The flow's
extraction, written and read back, gives +0.211 ns; with the via resistance of the kit's
technology LEF (20 ohms a cut on Via1 to Via4, where the platform's RC settings give 2) it
gives -0.088 ns, and with the capacitance scaled by 1.12, as sign-off's slow corner scales its
extraction (0.88 at fast), -0.651 ns. Read so, with the flow's constraints and the built
tree, R11's layout gives -0.484 ns against sign-off's -0.509 ns in the same session and
sign-off's own -0.506 ns. The flow's earlier stages were not the cause: the global route's
estimate of R11 moves from +0.238 to +0.193 ns with the kit's vias, since the slow paths are
routed wires two to six times their distance, on cells too weak for such loads (the worst,
from the header type register to a west key register, runs 3,394 um for 1,467 um apart).

The stage after the detailed route now reads the wires so (trials T34 to T41, ``slack`` in
the table is its own reading after the stage, at slow in func). Repairing with buffering, as
before, put in 2,291 buffers, and the router left 831 faults (T34). Repairing by resizing
alone took T35 from -1.25 ns to -0.09 ns in one round and -0.08 ns in a second; buffering in
the setup repair then put in 1,990 buffers and ended at -0.26 ns, and again 2,882 with 2,456
faults. Buffering only the nets whose slew was over 40% of the limit (842 buffers) took it to
+0.06 ns, and a fourth round of resizing to +0.21 ns; at 30% of the limit (1,632 buffers) the
router left 901 faults, and the buffering round first left 560 (T36). T37 ran the four rounds
in one stage (+0.11 ns), and sign-off's slack and electrical checks on T37 read setup +0.161
ns and hold +0.108 ns. Its hold buffers rose to 4.219% of the cell area; with hold repaired
at 0.05 ns in the stage (T38) they took 3.578%, and at the tree and global route as well
(T39) 2.984%, with the same slack.

Sign-off's electrical check on T37 then found two ports that meet logic with no buffer
(hdr_valid and scan_out[3]); R11 had them too, hidden under the pending row of the slew
miss. The scan stitch after global placement joins each chain's last flop to its scan_out
port, which drops the port buffer, and hdr_valid had none. A step after the stitch now puts a
buffer on each bare signal port (9 ports: hdr_valid, scan_in[0] to [3], scan_out[0] to [3]).
With it (T40) the routed top read -0.90 ns, the first round of resizing took it to +0.14 ns,
and the third round's 872 buffers left the router with 541 faults. The rounds now end once
setup has its margin, and a route left with faults goes on for up to two more calls (T41):
T41 met after one round, and sign-off's slack and electrical checks on it pass every item,
setup +0.119 ns and hold +0.115 ns. Its full layout then failed sign-off's structure check:
the step had put each port on a new net in front of its buffer and left the port's old net,
whose name the netlist gives the port, to the buffer's other side, so hdr_valid had two
drivers and scan_in[0] to [3] were unread. The port now keeps its net and the cells move to a
new one behind the buffer (T42). Run R12 is T42's full layout.

Hold buffers after R12
----------------------

R12's tap report shows the early input group leading the other registers by only 0.139 ns on
the mean at slow and 0.070 ns at fast, against the 0.25 ns that the H-tree script asks of the
input branch. Asking 0.45 ns (T43) cut the hold buffers that the tree and global-route stages
put in from 613 and 258 (T39's flow) to 276 and 237, and the routed top ended with 822 hold
cells, 2.349% of its cell area against R12's 2.975%; the repair met setup after four rounds
(+0.10 ns by its own reading). Asking 0.6 ns (T44) gave 2.340% and met after one round
(+0.14 ns). Neither was signed off or kept in this landing, and both stay above 2%. In T43
the header registers and the pass-through's first stage need no hold cells any more, but the
pass-through's second stage, which the earlier first stage now feeds sooner, takes 247 of the
817 named hold cells, the counter memories' write data and address 246, the merge's engine
result registers 108 and the ring's returned data 101.

Where the hold cells came from
------------------------------

Each hold cell of R12's routed top was timed with sign-off's extraction, at the slow and fast
corners, on the worst path through it. For 843 of its 1,077 hold cells (8,608 of 12,264 um2)
that path could lose the cell's delay and still keep 0.07 ns of hold slack: all of those in
front of the pass-through's first stage, the header registers, the merge's engine result
registers and the ring's returned data, half of those at the counter memories' write data,
and a fifth of those at the pass-through's second stage. Two causes put them there:

* The router's hold repair pads every end that meets the margin narrowly, against crosstalk
  and variation, for up to 3% of the cell area where a clock is skewed on purpose (the early
  input branch is). Its log says so in each call, for instance:

  .. code-block:: text

     59 endpoints meet hold too narrowly for coupling and variation. They are padded for up to
     0.6 % of the area (3 % under skew on purpose)

  In R12 the routed repair's first round put in 201 hold cells with one end under 0 and a
  worst slack of -0.003 ns. The sign-off corners read no crosstalk, and the 0.05 ns margin
  already allows for the difference between the flow's and sign-off's readings (0.012 ns on
  T37).
* The tree and global-route stages repair on estimated wires and clock arrivals, and their
  cells stay when the routed layout no longer needs them.

The top's hold repair now mends only the ends under the margin (the router's option for this
is set with the tool settings), and once the routed repair meets, a step takes out each hold
cell whose delay the worst path through it can spare at both corners, keeping the margin and
0.02 ns for the wire that replaces it. A cell on a path that already lost cells of another
chain is charged their delay too. The joined nets are routed again, and a repair round runs
if a limit broke.

===========================  =============  ============  =============  =============
Figure                       R12            T45           T46            T47
===========================  =============  ============  =============  =============
Hold cells at the tree       575            (R12's)       402            402
Hold cells at global route   263            (R12's)       367            367
Routed repair, first round   201            2             1              1
Hold cells taken out         --             618           544            469
Hold cells, routed top       1,093          229           230            305
Share of the top's area      2.975%         0.809%        0.796%         1.016%
Routed repair's own reading  +0.17/+0.11    +0.15/+0.06   +0.11/+0.04    +0.11/+0.07
Sign-off setup/hold (ns)     +0.255/+0.095  not run       +0.157/+0.033  not run
===========================  =============  ============  =============  =============

T45 ran the routed repair alone on R12's unrepaired route. T46 laid out the top from the tree
on; sign-off's slack, electrical and structure checks pass on it. The hold slack that sign-off
reads falls from +0.095 to +0.033 ns, since the cells that kept the rest are gone. The
routed repair's figures are its own reading of setup and hold after its last route. In T45 the
step's first form, which let hold repair run after taking the cells out, put 588 of them back
by padding, and leaving the padding on in the routed rounds kept the top at 2.518%.
A first count took each chain's budget alone, and two chains on one path then used the same
slack twice: one counter write-data pin came out at +0.01 ns against the +0.07 ns foreseen.
The full layout of T46's flow gave T46's DEF exactly, and its whole sign-off run failed one
check, which was then stopped before DRC:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 257 s
           fail nets: 1 nets break an antenna rule: u_config_master.ring_out_data[2] on Metal2
           at u_engine0/ring_in_data[2] (ratio 252.68, at most 200.00)

Keeping the hold cells in front of macro and partition pins (T47, 1.016% of the top's area)
did not change it: the net has no hold cell. The router had run 228 um of Metal2 across the
spine into the partition pin. The partition's abstract states each input's gate area on
Metal3, where the partition's own wire first reaches a gate, so the flow's antenna check takes
the Metal2 as harmless, while sign-off's check counts the gate area on every layer. A step at
the end of the routed repair now gives each block input its gate area on every layer, checks
the antennas and bridges what breaks with metal alone, since sign-off gives the diodes beside
the pins no credit. It found this net and cleared it with one bridge. The hold cells in front
of block pins are taken out again, as in T46. Run R13 is that flow's full layout (commit
``2e45c1f``): 0.796% of the top's area in hold cells, the routed repair's own reading +0.11 ns
setup and +0.04 ns hold.

The H-tree's trunk
------------------

Up to R13 the global router took the trunk (clk_htree_root, trunk_1 and trunk_2, most of
trunk_3) up Metal4 between the two south partitions, whatever the clock layer range says.
On R12's tree it did so with the range at Metal5 to TopMetal1 (as the flow sets it), with
TopMetal1's capacity adjustment at 0 instead of 0.15, with the trunk's double-width rule
taken off, and with the channel's TopMetal1 VDD and VSS wires deleted (four global routes of
the placed tree, each 15 seconds). This record first read that as the router holding clock
nets to their range only as a preference. That reading was wrong: the probe that deleted the
power pair left its vias, whose TopMetal1 pads still filled the channel's middle. Global
routes of R13's placed tree (each about 12 seconds) show the cause:

==============================================================  ===========================
Global route of R13's placed tree                               Trunk (root, 1, 2) on
==============================================================  ===========================
As the flow runs it                                             Metal4
Metal2 and Metal4 capacity taken away in the channel            Metal4
The trunk's nets given Metal5 to TopMetal1 alone                Metal4
Unlimited capacity on every layer                               TopMetal1
The south-east partition moved 21.6 um east                     TopMetal1, beside the pair
Every power wire and via in the channel deleted                 TopMetal1
==============================================================  ===========================

So the router counted no TopMetal1 room in the channel. The pair stood in its middle, 9.7 um
apart (VDD 1,411.1 to 1,413.3 um, VSS 1,420.8 to 1,423.0 um), and the partitions' abstracts
block TopMetal1 up to the channel's edges. Between the two wires the kit's TopMetal1 tracks
(2.28 um pitch) hold one legal track, at 1,417.34 um, for a wire of TopMetal1's own width and
spacing, which the H-tree's rule keeps on that layer; the router, which lays its upper-layer
tracks in step with the straps, counted none. A capacity cut on TopMetal1 at the
channel's edges later left T48's global route the same to the last overflowed track, so the
router does not take such region cuts, and the second line says nothing either way.

Trial T48 sets the pair 1.82 um from each partition's edge line and 16.92 um apart, with the
same pitch over the spine and the counters (in the channels the layout has the pair in their
middle instead; see "The H-tree held to its layers" below). Its global route put root,
trunk_1 and trunk_2 on TopMetal1 and overflowed 11,600 gcell tracks (R13 12,993); the routed
top has the three on TopMetal1 (288 to 290 um each). trunk_3 kept 102 um of Metal4 between
its buffer near the channel's top end and the spine. The global router took it up the gcell
column beside the VDD wire (x 1,404 to 1,411 um), where it counts TopMetal1 room that the
kit's tracks do not have (the one track there, at 1,410.50 um, lies 1.18 um from the VDD wire,
under the 1.64 um spacing), and it had also dropped the net's rule in its congestion rounds;
the detailed router found no track there and went up Metal4 in the next column. Trial T49
put both wires of the pair at the channel's east edge instead: the global route took root,
trunk_1 and trunk_2 back to Metal4 (287 um each) and overflowed 12,760 tracks, so T48's places
stand. Run R15 (below) routes trunk_3 with 200 um of Metal4 on the same path.

The taper failures of the H-tree check come from the same rule dropping. The global router
drops the double-width rule of clk_htree_registers, inputs, memories and west_2, among other
clock nets, where it overflows in the spine beside the west inner counter; the detailed router
then draws those stretches at default width, which the check counts as tapered more than 5 um
from a pin. clk_htree_east_2 and west_2 turn 22 to 29 um on Metal4 near their stub buffers in
R15; why the router leaves Metal5 there was not traced.

===========================  ===========  ===========  ===========
H-tree check (routed)        R13          R14          R15
===========================  ===========  ===========  ===========
Trunk nets on plan           0 of 4       3 of 4       3 of 4
Branch nets off plan         1            3            2
Nets tapered beyond 5 um     5            4            3
Failures                     10           8            6
===========================  ===========  ===========  ===========

Run R14 and the engine's clock insertion
----------------------------------------

Run R14 is the flow of commit ``e1065cf`` (T48's grid, and the hold recovery keeping a hold
cell next to a port). Its whole sign-off run failed one check:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 684 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

The step after global placement buffers every bare port, scan_in[2] among them, and the
placement repair took the four scan input ports' buffers out again; in R13 a hold cell
happened to stand at scan_in[2]. The step's buffers are now don't-touch (commit ``0a19453``).

R14's flat timing also missed hold by 0.007 ns at the fast corner, on header inputs
(hdr_data[89], [9], [8] and nine more), which the top alone read at +0.064 ns. The port
budgets count from the mean clock arrival of the registers that a session sees; flat, that is
mostly the engines' 17,208 registers. The flat clock report gave the engines' registers 1.85
to 2.10 ns after their partition pin, 1.93 ns on the mean, while the H-tree balanced the top's
registers to a tap plus 2.1 ns, the late end of that range. The top's registers came 0.22 ns
after the engines' on the mean, and the input registers, balanced to 0.25 ns less, led the
mean of all registers by 0.009 ns instead of the planned 0.25 ns. Trial T50, R14's placement
with the branch balanced to 1.93 ns (commit ``8847503``), gave flat hold +0.078 ns at fast
and setup +0.126 ns at slow, with the input registers 0.319 ns ahead.

===============================  =============  =============  =============
Figure                           R13            R14            R15
===============================  =============  =============  =============
Global route overflow (tracks)   12,993         11,600         12,129
Hold cells, share of top area    0.796%         1.607%         0.921%
Sign-off setup/hold (ns)         +0.157/+0.033  +0.114/+0.054  see runs
Flat setup/hold (ns)             +0.234/+0.024  +0.149/-0.007  +0.165/+0.062
Input registers ahead of mean    --             0.009 ns       0.250 ns
Insertion slow/fast (ns)         3.523/1.552    3.509/1.547    3.329/1.454
Register skew slow/fast (ns)     0.495/0.219    0.429/0.194    0.421/0.157
SRAM advances in window (slow)   23 of 24       23 of 24       24 of 24
===============================  =============  =============  =============

Run R15 is the flow of commit ``8847503`` with both changes, on 4 threads: the input registers
lead the mean by 0.250 ns at slow (0.100 ns at fast), every counter SRAM's advance falls in
its 0.2 to 0.4 ns window, and the flat and own checks pass but for the spine plan and the
H-tree check. Its whole sign-off run says SIGNOFF PASS with 30 checks (setup +0.119 ns, hold
+0.047 ns, static IR drop 0.30%, ``runs/signoff_r15_stewartia_pcl.txt``), and a CI run of commit
``7bc6061`` from a clean clone laid out the same top DEF, byte for byte, and ended with 31
passed, the two listed misses and 0 failed in 33 minutes.


The H-tree held to its layers (run R16)
---------------------------------------

R15's H-tree check found trunk_3 with 200 um of Metal4 and clk_htree_east_2 and west_2 with
22 to 29 um of Metal4. The last two stand one counter pin band (25 um) below the centre line,
since the placer's band under each inner counter keeps their buffers out, and their nets climb
to the line up Metal4, where the plan puts vertical clock wire on TopMetal1. The clock layer
range of the global route binds neither router fully: R15's guide of east_2 itself runs the
climb on Metal2 and Metal4. The trials below were each judged on the routed H-tree check.

=====================================================================  ===========  ========
Trial (4 threads)                                                      Check fails  Faults
=====================================================================  ===========  ========
T51: the grid's TopMetal1 offset 0.6 um west (46.0 um), so that the    5            0
channel's trunk track at x 1,410.50 um is legal over the spine too
T51's placed tree, global and detailed route with the 15 trunk,        1            0
branch and stub nets held to Metal5 and TopMetal1 (no repair rounds)
R15's placed tree, the same 15 nets held (no repair rounds)            2            0
R15's placed tree, 20 nets held (the register, input and memory        4            0
branches too; no repair rounds)
T52: T51's grid, and the branch buffers on the centre line inside      --           --
the pin bands
R16: the flow with the 15 nets held in both routes                     8            0
T53: R16's global route, every H-tree net routed first                 --           --
=====================================================================  ===========  ========

In T51 the global route took trunk_3 up TopMetal1 in both the channel and the spine, with a
jog on Metal5 at the grid's boundary, but the detailed route ran 102 um of it up Metal4 at
x 1,413.14 um beside that guide, and east_2 and west_2 kept their Metal4 climbs (25 um each);
the grid change was not kept. Holding the nets to a layer range (the router's per-net layer
command, reached through the router hook of ``tools/``) put every trunk, branch and stub net
on its planned layers in each of the three routes of placed trees, with no fault. Holding the
register, input and memory branches too gave more tapered stretches, not fewer, so only the
15 nets are held. T52 was stopped in its detailed route once the held range had been seen to
put the climbs on TopMetal1; the rows under the counters are cut, so its branch buffers stood
one row (3.78 um) below the line, not on it. T53 gave the detailed route the option that routes
the named nets first: its route was the same as R16's pass for pass (9,391, 13,001, 7,242 and
so on), and it was stopped and not kept.

Run R16 is the flow of commit ``100aab3`` (the nets held before the global route and again
before the detailed route) on 4 threads. Its global route is R15's but for the H-tree's guides:
the same 12,129 tracks of overflow and the same congestion report. The repair after the detailed
route took five rounds and two more router calls (36 and then 26 faults left) before the route
closed with no fault. Its whole sign-off run says SIGNOFF PASS with 30 checks (setup +0.135 ns,
hold +0.035 ns, static IR drop 0.30% on VDD and 0.33% on VSS, 110.2 mW;
``runs/signoff_r16_stewartia_pcl.txt``), and the own checks pass but for the spine plan and the
H-tree check.

===========================  ===========  ===========  ===========  ===========
H-tree check (routed)        R13          R14          R15          R16
===========================  ===========  ===========  ===========  ===========
Trunk nets on plan           0 of 4       3 of 4       3 of 4       4 of 4
Branch nets off plan         1            3            2            1
Nets tapered beyond 5 um     5            4            3            7
Failures                     10           8            6            8
===========================  ===========  ===========  ===========  ===========

Every trunk net of R16 runs on TopMetal1 (288 to 292 um each) with its jogs on Metal5, and
east_2 climbs on TopMetal1 (33 um). west_2 is off plan by 22.8 um of TopMetal1 laid across,
inside the held range but not in TopMetal1's direction. The taper failures are trunk_3 (1.2 um),
clk_htree_centre (26.1), west_2 (55.7), inputs (124.1), registers (49.8), memories_west (78.9)
and registers_delay_4 (8.8 um). Their cause is the one of R15's: the global route gives up the
double-width rule of 69 nets in the crowded spine (GRT-0273), the same 69 in R15 and R16, H-tree
nets among them, and the detailed route then draws stretches of those nets at default width
where it finds no room. Which stretches that hits changes from route to route: R16's route
before its repair rounds already failed six items, five of them tapers. The cure is the spine's
open overflow (``signoff/pending``, spine_congestion); no H-tree setting tried here removes it.

The grid's record above is also corrected: the offset and spacing put the TopMetal1 pair 1.82
um from each partition's edge line, where it stands over the spine, but in both channels the
routed layouts (R15, R16) have it in the middle, VDD at x 1,415.06 um and VSS at 1,419.62 um.
The trunk runs at x 1,410.50 um, the legal track west of VDD. Over the spine that track lies
1.18 um from the VDD wire, under TopMetal1's 1.64 um spacing, which is where R15's trunk_3 left
its guide.
