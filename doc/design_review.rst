=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, and again after the changes to the tries, the hit counters, the ring and
the reset. Each finding below is a concrete case that fails, worked through the
plan. The table keeps the case, its severity, the fix and the test or run that
covers it. Cycle numbers in the fixes count from the cycle P in which the
header is on the port, as in the specification (section Pipeline).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write to engine 0's root word, then a lookup 4 cycles later. The
       lookup is delayed to the next parity and reads the root before the
       bubble writes it. Moving the write earlier breaks the lookup before it,
       and the serial ring reaches the later engines too late for a write per
       level.
     - high
     - The ordering rule is stated as it stands. A lookup before the write
       sees the old word, one 8 or more cycles after sees the new word, and one
       4 to 7 cycles after may see either. Tables are updated
       make-before-break. Comparator, default-action and byte-select writes
       stay in header order.
     - Bench case: write followed by lookups 4, 5, 6, 7 and 8 cycles later,
       with both issue delays, the model accepting either outcome only inside
       the window.
   * - 2
     - A write to u_engine2's rule bank passes all four engines. They are one
       netlist with no pin that differs, so all four take it or none does.
     - high
     - A hop count in the message, decremented by each engine. The engine that
       sees 0 takes the message.
     - Bench case: the same address written in each engine with different
       data, then read back from all four.
   * - 3
     - Two rule-bank writes to engine 0, 4 cycles apart. The second message
       overwrites the first in the ring register before the first executes.
       Queueing the waiting messages would take about 800 flip-flops.
     - medium
     - The ring node copies each message into the context of its bubble, which
       a configuration slot leaves free. Sequence counts pair messages with
       bubbles.
     - Bench case: back-to-back configuration writes to one bank of one
       engine, then reads of all words.
   * - 4
     - A leaf bitmap with base and popcount gives each leaf bit a separate
       group. A "source any" rule filled 16 groups, and nine such rules needed
       144 of the 128 groups.
     - medium
     - Each node has a mark bit and a mark pointer. The nodes of an expanded
       prefix share one pointer.
     - Bench case: a database of nine "source any" rules with different
       destinations, plus /0, /4, /7 and /32 prefixes in both tries.
   * - 5
     - R1 is 10/8 from 1/8, TCP, action A. R2 is 10/8 from any, any protocol,
       action B. A UDP packet from 1.2.3.4 to 10.1.1.1 ends in the group of
       1/8, which held only R1, and gets the default action instead of B.
     - medium
     - Rules of less specific prefixes are copied into each deeper group in
       both dimensions, in priority order. The reference model builds the
       groups and rejects a group of more than four rules.
     - Bench case: this packet and database. Reference model check that
       rejects an overfull group.
   * - 6
     - The database holds only 10.0.0.0/8. A packet to 192.168.1.1 stops at
       level 0 with nothing marked, yet the schedule reads bank 2 and the rule
       bank at a stale address.
     - medium
     - A found flag travels with the walk. Without a mark no further table is
       read, and the engine returns its default action with hit 0.
     - Bench cases: lookups that miss the destination trie, and lookups that
       hit it but miss the source trie.
   * - 7
     - A counter read in a delayed slot reaches the port late. Read at a fixed
       cycle instead, it collides with a lookup's write-back on the single
       port.
     - medium
     - Lookups update their counter from P+45+d to P+47+d, and configuration
       accesses run at P+45 and P+47 whatever d is. Counters saturate.
     - Bench run: counters read and cleared in mid-traffic, with back-to-back
       hits on one rule.
   * - 8
     - Four 512x32 counters in one row are 1,667 um long, more than the east
       half of the spine. The row crosses the centre, where the clock tree
       arrives, and leaves 497 Metal3 tracks for about 790 nets.
     - medium
     - Each counter sits in front of its engine, two in each half of the
       spine, with its pins toward the engine. The middle and both ends of the
       spine stay free.
     - First top floorplan, global-route congestion report with the track
       count at the busiest cut.
   * - 9
     - A 1,350 x 940 um partition less five SRAMs and their 40 um pin-edge
       halos holds 0.34 mm2 of cells at 62%, against 0.39 mm2 needed.
     - medium
     - Partitions of about 1,390 x 970 um in a block of about 2,805 x 2,340 um.
       Lookup state moves with the lookup in about 14 contexts and is not
       shifted each cycle.
     - First synthesis cell area, and the utilization check at the first
       placement.
   * - 10
     - The kit's slow Liberty gives about 1.05 ns of hold on A_DIN and A_BM
       and about 1.0 ns on A_ADDR, above the planned 0.9 ns. A write-data
       flip-flop is then 0.5 ns short even with the SRAM clock advance, which
       costs about one delay cell per pin, 1.6% of an engine's cell area.
     - medium
     - The budget is 1.1 ns at slow and 0.45 ns at fast. Write data that is
       stable through each write edge may move its hold check by one cycle,
       with a written reason and an assertion. Delay cells are budgeted per
       SRAM pin group.
     - Hold-buffer area check at each level and flat, and the bench assertion
       on stable write data.
   * - 11
     - An SRAM clock 0.3 ns early in u_engine0 and a register 0.27 ns late in
       u_engine2 give 0.57 ns of the 0.6 ns skew limit.
     - medium
     - Skew is measured flat over flip-flops and clock gates. The SRAM clock
       pins form an offset group with a window of 0.3 ns plus or minus 0.1 ns,
       reported beside it.
     - Flat clock report at the slow and fast corners.
   * - 12
     - rst_n falls while a hit-counter write is in flight. The enable and
       address registers clear inside the SRAM's setup and hold window, so the
       word is partly written or written at a mixed address.
     - medium
     - Registers that drive SRAM enables and addresses take the reset
       synchronously. The word of an interrupted write and the hits in flight
       are lost, as the interface description states.
     - Bench case: reset asserted at each phase of a counter update and of a
       table write, then the other words read back.
   * - 13
     - rst_n rises 50 ps before an edge. The synchronizer releases on that
       edge or the next, so the header at the end of the hold-off is accepted
       in one case and dropped in the other.
     - medium
     - One synchronizer in the top, and one retiming register in each engine,
       so the levels leave reset together. The interface description gives the
       first edge at which a header is always accepted and the one edge at
       which acceptance is free.
     - Bench case: resets of minimum length, alone and in mid-traffic, with a
       header at the free edge and at the first accepted edge.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A /30 destination prefix. A level-7 node stands for 28 bits, and its
       children would need a ninth level, so no prefix longer than /28 can be
       matched in either trie.
     - high
     - At levels 7 and 15 a set child bit gives child base plus popcount
       directly as the pointer (a source root or a rule group). It wins over
       the mark of the same node.
     - Bench case: /28, /29, /31 and /32 prefixes under one level-7 node in
       both tries, with lookups that hit each of them.
   * - 15
     - Set pruning copies a rule into several groups. The hit counter was
       addressed by the rule's word address, so the hits of one rule were
       spread over the counters of its copies.
     - medium
     - A 9-bit counter number in the rule word, shared by all copies and
       returned on result_rule, addresses the counter.
     - Bench case: one rule hit through several of its copies, then one
       counter read that returns the total.
   * - 16
     - A write to a top register sends no ring message, but its slot still
       passes the engines as a bubble. The next engine write pairs with the
       wrong bubble.
     - high
     - Each configuration packet sends exactly one ring message, a no-op for
       top and reserved targets. Each engine counts all messages and all
       bubbles.
     - Bench case: top, reserved and engine writes interleaved, then all
       written words read back and the ring error bit checked.
   * - 17
     - Reset assertion reaches the SRAM control registers asynchronously
       and can corrupt a word other than the
       one being written.
     - medium
     - Outside test_mode both assertion and release pass through both
       synchronizer flip-flops as data, with no asynchronous clear, and all
       functional logic uses the synchronizer's output. Each engine registers
       it once more.
     - Bench case: reset asserted in each cycle of a counter update and of a
       table write. Sign-off clock-domain crossing check on the reset paths.
   * - 18
     - A counter is read, hits arrive, and then the counter is cleared. The
       hits between the read and the clear are lost.
     - medium
     - A counter write is a read-and-clear. It reads at P+45, writes 0 at
       P+47 and returns the old count.
     - Bench case: counters cleared in mid-traffic with hits on them in the
       cycles around the access, the returned and later counts adding up to the
       hits sent.

Findings after the first synthesis and placements
=================================================

These cases were found while the specification was checked against its own cycle table and
while both levels were synthesized and placed. They have not yet had a review by people outside
the design, which the later changes to the architecture still need.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A rule-bank write executed in the first of its bubble's rule cycles
       (E+32). A lookup whose slot came 3 cycles earlier reads its rules 2 and
       3 at its E+36 and E+38, after the write, so it sees the new word
       although its header came first.
     - high
     - The bubble's rule-bank access takes the last of its four rule cycles
       (E+38), as the trie banks do. Its read data still reaches the result
       at E+40.
     - Bench run ``+test=write_late``: the last rule of a group is written
       after a lookup of the same rule whose slot is 3 cycles earlier, and
       the lookup must return the old action.
   * - 20
     - At 64 range comparators the engine has 21,261 cells and its partition
       grows to about 1,513 x 970 um at 62% utilization, so the block becomes
       7.15 mm2 at the planned spine, over the limit of 7 mm2.
     - medium
     - 48 comparators. The block is 6.64 mm2 at 1.21:1.
     - Sizing record in runs/ and the floorplan check at placement.
   * - 21
     - The key composer's 52 byte selects (about 19,600 cells, 54% of the
       top) spread over the spine, and with them the buffer trees of the
       header window and the select lines. The spine's horizontal layers are
       asked for more tracks than they have (Metal3 at 134%), and global
       route overflows on about 15% of the die.
     - high
     - Open. Per-database composers, placement regions, a composer built
       from 4:1 multiplexer trees and a denser placement were tried, and none
       brought the demand under the tracks. The remaining fix is to compose
       each key inside its engine from the broadcast header window.
     - Top routing record in runs/, global-route congestion report, the
       top's routing check.
   * - 22
     - Synthesis built the engine's test-mode reset bypass with a consensus
       term that case analysis on test_mode cannot block, so rst_n was timed
       into every reset pin (-1.49 ns at placement).
     - medium
     - The bypass multiplexer is an instance of the kit's mux cell behind a
       wrapper, at both levels.
     - Engine placement timing report (run P4 in runs/).
   * - 23
     - Moving an SRAM's clock pin onto an upper net of the tree loaded that
       net with the long wire to the SRAM, and 13 registers saw a clock slew
       of 781 ps at the typical corner.
     - medium
     - Each SRAM has a clock buffer of its own, which taps the tree at the
       driver of the chosen level and carries the wire. Its size trims the
       lead to the planned 0.3 ns.
     - The clocks check of the engine's sign-off run.
   * - 24
     - Hold repair put about 380 delay cells on the engine SRAMs' write data,
       and hold buffers came to 2.2% of the engine's cell area, over the 2%
       limit. Weak delay cells on long wires also broke the SRAMs' input slew
       limit (up to 2.2 ns).
     - medium
     - The write data is held from a cycle before each write edge to the next
       access, so its hold check moves one cycle earlier, with an assertion
       in each trie and rule stage. A repair step on the extracted routed
       wires fixes the remaining slews. The counters' write data does change
       at some write edges, which a first testbench check showed, so the
       counters keep their hold check.
     - Assertion in the trie and rule stages, shown failing on RTL that
       loads the data at every edge; hold-buffer check.
   * - 25
     - A clock gate's clock pin arrives ahead of its registers by the gate's
       delay and its subtree, so the skew over flip-flops and clock gates is
       0.73 ns at the top and about 1.7 ns inside the engine, against 0.6 ns.
       The flip-flops alone stay within 0.12 ns at the top.
     - medium
     - Open. The tree builder does not balance gate pins against register
       pins. Gated banks placed beside their gates, or gates cloned down to a
       few registers each, would shorten the subtrees.
     - Clock report (own script) at the slow and fast corners.
   * - 26
     - The trie and rule stages' assertions are disabled only while the
       engine's own reset is low. From a random power-up state the engine's
       reset register can read high for the first cycles, before the top's
       synchronized reset reaches it, and the collision check fires on state
       that no reset has set.
     - low
     - The assertions move into checker modules that the testbench binds to
       the trie and rule stages. The bench enables them once its power-up
       reset has been low for 10 cycles, by which time it has reached the
       engines. The sign-off's design check refuses any bind in the bench,
       so the checkers run only in the simulator's bench runs, and the
       sign-off's gate-level runs carry no assertion.
     - The simulator's bench runs (``make bench-sim``), and the write-data
       check shown failing on RTL that loads its data at every edge
       (``make write-hold-bad``).

Review of the revision after the first full pass
================================================

The first full pass left the top unroutable, and the revision that followed
shares each key crossbar between two databases, plans the spine around the
smaller composer, measures skew over flip-flops alone and moves the top's input
registers onto an early clock branch. A reviewer who had no part in the
revision worked cases through it by reading, and the revision carries the
fixes below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The header input register loads the header bus in every cycle. A
       lookup on the port in cycle 100 with d = 0 has two keys composed in
       cycle 101, and the register then loads the idle bus (or a header
       dropped for spacing) at the end of 101. The other two keys are composed
       from that in 102, so both are wrong, and with d = 1 all four are. A
       ring message built from the register one cycle later would be wrong in
       the same way, and the return check would compare it with the same wrong
       copy.
     - high
     - The header register loads only on an accepted header and holds the
       window until the next one. The ring message is still built at P+1 and
       passes one more plain register, so the ring output register loads at
       the end of P+2.
     - Bench run ``+test=window_hold``: idle-bus noise and headers dropped
       for spacing between accepted ones, at both issue delays, and a
       configuration write followed by a lookup.
   * - 28
     - The 331 header inputs and 264 pass-through inputs each need about 0.2
       to 0.3 ns of hold delay at the fast corner. One kit delay cell each is
       595 cells of 14.5 to 16.3 um2, about 8,600 to 9,700 um2. With the shared
       crossbars the top's cell area is about 345,000 um2, where 2% is about
       6,900 um2.
     - medium
     - The input registers stand at their pins on a branch of the top's tree
       that clocks them about 0.25 ns ahead of the mean arrival. This is paid
       from their setup slack of about 4 ns (header) and 2.9 ns
       (pass-through). Delay cells fix what remains, and the group counts in
       the flat skew.
     - ``make check-hold-buffers`` at each level and flat, and
       ``make clock-report``, whose skew set holds the early input group.
   * - 29
     - The west engines' result pins lie at x 522 to 664 um and their key
       pins at 735 to 936 um, the north and south groups at the same x. Two
       416.64 um counters side by side that both cover the result pins leave
       one of them over the whole key span, under the crossbar. A cut there
       crosses about 1,170 nets against 1,370 tracks, and the 906 nets that
       are not the pass-through share about 955 tracks of the band.
     - medium
     - No macro stands under a crossbar. The counters of a half sit on either
       side of its crossbar (for example x 140 to 557 um and 945 to 1,362 um
       in the west half, mirrored in the east), and the spine track check
       fails if a macro stands under a crossbar. The crossbar's cut then
       plans about 64% of its tracks.
     - ``make check-spine-tracks`` before placement, shown failing on a
       counter moved under the west crossbar (``make check-spine-tracks-bad``),
       and a global route without overflow.
   * - 30
     - The ring output register moves to P+2 and the status access stays at
       P+1. A configuration packet in cycle 0 whose message returns corrupted
       sets the ring error at the end of cycle 8. A status write in cycle 7
       clears at the end of cycle 8, where the error wins, and a status read
       in cycle 7 does not yet see the error. The interface allowed this only
       for packets 4 to 6 cycles apart.
     - low
     - The interface description (section Ordering) gives 4 to 7 cycles for
       the status read and the status write. From 8 cycles on, both are in
       header order.
     - Bench run ``+test=status_window``: status read and write 4, 7 and 8
       cycles after a packet whose ring return is corrupted.
   * - 31
     - At the fast corner an SRAM input needs about 0.45 ns of hold, less the
       clock advance, plus the 0.05 ns uncertainty. In run R3 the advance is
       under 0.2 ns at fast for all 24 SRAMs, and flat hold misses by 26 ps at
       the engines' stage-1 address pins. Reporting the advance at fast
       alone, with the engine's layout kept as it was, leaves the miss open.
     - medium
     - SRAM input hold is budgeted at the fast corner, by a minimum clock
       advance there or by delay cells at the SRAM input pins. The engine may
       be laid out and signed off again for it with its RTL unchanged.
     - ``make flat-timing`` at the fast corner in every mode, and the
       engine's sign-off run (``make signoff-pcl_engine``).
