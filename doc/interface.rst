=======================
STEWARTIA-PCL interface
=======================

The classifier has one header port, one result port and a pass-through bus, all
synchronous to clk. Lookups and configuration share the header and result
ports. Cycle n is the clock period that ends at rising edge n+1, and a value is
on a port during cycle n when it is sampled at the end of cycle n.

Top ports
=========

Input budgets give the delay outside the block before the port, and output
budgets the delay outside the block after it, measured from the mean clock
arrival at the registers. The minimum delays are 0. All ports are driven by
sg13g2_buf_4, and outputs drive 20 fF. In the scan modes all ports have 8 ns in
and out.

===========  ====  =====  ======================================================
Port         Dir   Width  Budget in func
===========  ====  =====  ======================================================
clk          in    1      7.69 ns period, 20 ns in the scan modes
rst_n        in    1      asynchronous, only into the reset synchronizer
scan_en      in    1      held at 0
test_mode    in    1      held at 0
scan_in      in    12     used in the scan modes only
scan_out     out   12     used in the scan modes only
hdr_valid    in    1      input 3.1 ns
hdr_type     in    2      input 3.1 ns
hdr_tag      in    8      input 3.1 ns
hdr_data     in    320    input 3.1 ns
pt_in        in    264    input 4.2 ns
res_valid    out   1      output 3.5 ns
res_type     out   2      output 3.5 ns
res_tag      out   8      output 3.5 ns
res_action   out   64     output 3.5 ns
pt_out       out   264    output 3.8 ns
===========  ====  =====  ======================================================

scan_in[3:0] and scan_out[3:0] belong to the top's four chains, and engine k
uses bits 4+2k and 5+2k.

Headers
=======

A header is on the port in a cycle in which hdr_valid is 1.

========  ======================  ==================================================
hdr_type  Packet                  Effect
========  ======================  ==================================================
0         lookup                  lookup in all four databases
1         configuration write     writes the addressed register or table word
2         configuration read      returns the addressed register or table word
3         reserved                none, result data 0
========  ======================  ==================================================

A header on the port in cycle P is accepted unless one of the following holds:

- The top is in reset, or in the 4 cycles of hold-off after reset. The header
  is dropped without being counted.
- A header was accepted in cycle P-1, P-2 or P-3. This is a spacing drop, and
  it increments the drop count in the status register, which saturates at
  16'hFFFF.

A dropped header has no result and no other effect, and it does not restart
the spacing. At full rate you send one header every 4 cycles.

Results
=======

Every accepted header produces exactly one result. res_valid is 1 for one
cycle, 49 cycles after the cycle in which the header was on the port, and
results leave in header order. res_type and res_tag repeat the header's type
and tag. While res_valid is 0, res_type, res_tag and res_action are 0.

=====================  ==============================================================
Packet                 res_action
=====================  ==============================================================
lookup                 bits 16k+15 to 16k hold the action of database k, which is the
                       matching rule's action on a hit and the engine's default action
                       otherwise
configuration write    0, except a hit-counter write, which returns the old count
configuration read     the addressed word, zero-extended, or 0 for a reserved address
reserved type 3        0
=====================  ==============================================================

Key composer
============

The header window is hdr_data. Window byte i (0 to 39) is hdr_data[8i+7:8i].
For each database k, 13 byte-select registers pick key bytes 0 to 12 from the
window. Key byte j is 0 when its zero enable is set or its index is 40 or more,
and otherwise the window byte that its index selects. Key byte 0 is the most
significant byte of the key.

=============  ===========  ===================  =================
Key bits       Key bytes    Field                Reset byte select
=============  ===========  ===================  =================
103 to 72      0 to 3       source address       12, 13, 14, 15
71 to 40       4 to 7       destination address  16, 17, 18, 19
39 to 24       8, 9         source port          20, 21
23 to 8        10, 11       destination port     22, 23
7 to 0         12           protocol             9
=============  ===========  ===================  =================

The reset selects take an IPv4 header without options at window byte 0, and
the zero enables reset to 0.

Configuration packets
=====================

A configuration packet uses the header fields below. The other bits of
hdr_data are ignored.

===============  =====================================
hdr_data bits    Field
===============  =====================================
63 to 0          write data
95 to 64         address
===============  =====================================

===============  =========================================
Address bits     Field
===============  =========================================
31 to 28         target
27 to 24         unit
10 to 0          index
===============  =========================================

Address map
-----------

=========  ========  ===============================  ==========================
Target     Unit      Register or table                Index
=========  ========  ===============================  ==========================
0 to 3     0 to 3    engine k, trie bank b (= unit)   7 to 0: word
0 to 3     4         engine k, rule bank              8 to 0: word
0 to 3     5         engine k, range comparator       5 to 0: comparator number
0 to 3     6         engine k, engine control         0
0 to 3     7 to 15   reserved
4          0         byte select                      5 to 4: database,
                                                      3 to 0: key byte (0 to 12)
4          1         hit counter                      10 to 9: database,
                                                      8 to 0: counter number
4          2         status                           0
4          3 to 15   reserved
5 to 15    any       reserved
=========  ========  ===============================  ==========================

Address bits 23 to 11 and the index bits that the table does not name must be
0. A write to a reserved target, unit or index (a byte select above key byte
12, a comparator number of RANGE_COUNT or more) is ignored, and a read returns
0. A configuration packet to a reserved address still takes a packet slot and
returns a result, as does a type 3 header.

Registers
=========

Write data bits above a register's fields are ignored, and reads return them
as 0.

Top registers
-------------

===============  ======  ========================================  ===============
Register         Bits    Field                                     Reset
===============  ======  ========================================  ===============
byte select      5:0     window byte index                         see Key composer
byte select      6       zero enable                               0
hit counter      31:0    hits, saturating at 32'hFFFF_FFFF         not reset
status           15:0    spacing-drop count, saturating            0
status           16      ring error, sticky                        0
===============  ======  ========================================  ===============

A write to a hit counter ignores its data, returns the old count and leaves the
counter at 0. A write to the status register ignores its data and clears both
fields. The hit counters are SRAM and hold no defined value after power-up, so
you clear each one with a write before you rely on it.

Engine registers
----------------

===================  ======  ========================================  ==========
Register             Bits    Field                                     Reset
===================  ======  ========================================  ==========
range comparator     15:0    low bound                                 16'hFFFF
range comparator     31:16   high bound                                16'h0000
range comparator     32      select, 0 source port, 1 destination      0
                             port
engine control       15:0    default action                            0
engine control       16      enable                                    0
===================  ======  ========================================  ==========

A comparator matches when low <= port <= high, so the reset value matches no
port. The source port is key bits 39 to 24 and the destination port key bits 23
to 8. The engine does not check that a comparator's select agrees with the way
a rule uses it. A read of engine control returns {enable, default action}.

A disabled engine returns its default action with hit 0 and reads no table.
Engines are disabled after reset until you set enable.

Trie node word
--------------

The trie banks hold 256 words of 64 bits each. Bits outside the fields are
ignored and should be written as 0. A read returns the whole word as written.

=========  ==========================
Bits       Field
=========  ==========================
27:20      child base
43:28      child bitmap
44         mark
52:45      mark pointer
=========  ==========================

The walk that reads these words is described in the specification (section
Lookup).

Rule word
---------

The rule bank holds 512 words of 64 bits each. Rule i of group g is word
4g+i, and the first matching rule of a group wins. Bits outside the fields are
ignored and should be written as 0. A read returns the whole word as written.

=========  ===================================================
Bits       Field
=========  ===================================================
0          valid
8:1        protocol
9          protocol wildcard
15:10      source range ID (comparator number)
16         source range wildcard
22:17      destination range ID
23         destination range wildcard
39:24      action
48:40      counter number, shared by all copies of the rule
=========  ===================================================

A rule matches when all of these hold:

- valid is 1,
- the protocol wildcard is set or the protocol equals key bits 7 to 0,
- the source range wildcard is set or comparator source range ID matches,
- the destination range wildcard is set or comparator destination range ID
  matches.

A range ID of RANGE_COUNT or more does not match.

Ring
====

The top and the engines pass configuration messages around a ring in the order
top, u_engine0, u_engine1, u_engine2, u_engine3, top. Each engine has one ring
register and forwards each message with the hop count decremented modulo 4.
The engine that receives a write or read with hop 0 executes it.

========  ========  ========================================================
Bits      Field     Value
========  ========  ========================================================
79:78     opcode    0 no-op, 1 write, 2 read
77:76     hop       target engine number, as sent in a write or read
75:73     unit      address bits 26 to 24
72:64     index     address bits 8 to 0
63:0      data      write data
========  ========  ========================================================

Each configuration packet and each type 3 header sends exactly one message. An
engine target with unit 0 to 6 sends a write or read, and all other targets and
units, and a type 3 header, send a no-op. The
top compares the returned message with the one sent, and a missing or different
message sets the ring error bit.

Engine ports
============

All engine inputs go straight into registers, and all engine outputs come
straight from registers. All ports lie on the port edge of the partition. The
budgets are input and output delays outside the partition, measured from the
mean clock arrival at the registers, with a minimum of 0. Each of these ports
has a register on both sides and 7.44 ns between them (the period less the
setup uncertainty). The top's side needs about 1.9 ns (clock to output, up to
2.5 mm of buffered wire and the register offset from the mean) and the
engine's side about 1.0 ns, so the spare 4.5 ns is split evenly. This gives
4.2 ns outside the partition and leaves the engine 3.24 ns. A ring hop between
two engines that both use their full budget then still has 0.96 ns of wire.
The wires are the same in every mode, so the budgets stay the same in the scan
modes.

==============  ====  =====  ==================================
Port            Dir   Width  Budget in func
==============  ====  =====  ==================================
clk             in    1      tap of the block's clock tree
rst_n           in    1      input delay 4.2 ns
scan_en         in    1      held at 0
test_mode       in    1      held at 0
scan_in         in    2      used in the scan modes only
scan_out        out   2      used in the scan modes only
key_valid       in    1      input delay 4.2 ns
key_cfg         in    1      input delay 4.2 ns
key_data        in    104    input delay 4.2 ns
ring_in_valid   in    1      input delay 4.2 ns
ring_in_data    in    80     input delay 4.2 ns
ring_out_valid  out   1      output delay 4.2 ns
ring_out_data   out   80     output delay 4.2 ns
result_valid    out   1      output delay 4.2 ns
result_hit      out   1      output delay 4.2 ns
result_rule     out   9      output delay 4.2 ns
result_data     out   64     output delay 4.2 ns
==============  ====  =====  ==================================

rst_n comes from the top's synchronizer and is synchronous to clk. It is low
for at least 7 cycles (the block's rst_n is low for at least 8, and the
synchronizer may miss the first edge), and the first key and ring message come
no earlier than the 8th cycle after it rises. The engine registers rst_n once,
so from the second rising edge after rst_n falls to the first rising edge after
it rises the key and ring inputs have no effect and the outputs are 0.

key_valid marks each packet slot, and key_cfg marks a slot that belongs to a
configuration packet or a type 3 header. key_data is then 0 and no lookup is
done. The engine result appears 42 cycles after the key was on its ports, for
lookups and configuration slots alike.

=============  ===========================================  ================================
Port           Lookup                                       Configuration slot
=============  ===========================================  ================================
result_valid   1                                            1
result_hit     1 when a rule matched                        0
result_rule    counter number of the matching rule, 0 when  0
               none matched
result_data    bits 15:0 the action, the rest 0             read data if this engine was
                                                            the read's target, else 0
=============  ===========================================  ================================

Ordering
========

Requests can meet on one table word, register or SRAM port. The table gives
the outcome in each case, with headers numbered by the cycle in which they
were on the port. Where the outcome is free, the testbench accepts either.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Trie-bank or rule-bank write, or engine enable write, and a lookup
       whose header came before it
     - The lookup sees the old value.
   * - The same write and a lookup whose header came 8 or more cycles after it
     - The lookup sees the new value.
   * - The same write and a lookup whose header came 4 to 7 cycles after it
     - Free for each read of the word. A walk that reads the word at two
       levels of its bank can see the old value at one and the new at the
       other. Update tables make-before-break and rewrite no word that a walk
       reads at two levels, so that either gives a consistent walk.
   * - Range comparator, default action or byte-select write and any lookup
     - Header order. A lookup sees the value written by all earlier headers
       and by no later one.
   * - Hit-counter read or write and lookup hits on the same counter
     - Header order. The returned count contains the hits of all lookups whose
       header came before the access, and the hits of later lookups are counted
       after it. A write clears the counter without losing a hit.
   * - Back-to-back lookup hits on one counter
     - All hits are counted.
   * - Configuration accesses among themselves
     - Header order. A read returns the value written by the last earlier
       write.
   * - Status read or write and spacing drops of headers from 3 cycles before
       to 3 cycles after the access's header
     - Free. Each of these drops may or may not be in the returned count, and
       may or may not survive the clearing write. Earlier drops are counted
       before the access and later drops after it.
   * - Status read or write and the ring check of a configuration packet whose
       header came 4 to 7 cycles before
     - Free. A read may or may not return an error from that packet, and the
       error may be set after the clearing write.
   * - Status read or write and the ring check of a configuration packet whose
       header came 8 or more cycles before
     - Header order. A read returns an error from that packet, and a write
       clears it.
   * - Any request to a reserved target, unit or index
     - No effect. A read returns 0. The packet still takes a slot.
   
   * - Reset during a configuration write or a counter update
     - A configuration write: the addressed word is lost and must be written
       again. A lookup in flight may or may not have its hit counted. All
       other words keep their contents.

Reset
=====

rst_n is asynchronous at the pin and active low. You must hold it low for at
least 8 cycles. There is one reset, and it resets the whole block.

The top enters reset within four rising edges after rst_n falls. From then
until the reset ends, res_valid is 0 and pt_out is 0. A reset clears the
following to their reset values:

- the pipeline, so no header accepted before the reset produces a result,
- the byte selects, range comparators and engine control registers, so the
  engines are disabled,
- the status register,
- the ring, the sequence counts, the spacing check and the pass-through
  registers.

A reset does not clear the trie banks, the rule banks or the hit counters.
What a reset does to an access in flight is given in section Ordering.

Number the rising edges so that edge 0 is the first one after rst_n rises. If
the rise is within the setup window of edge 0, the block may see it only at
edge 1. A header that is sampled at edge 7 or later (on the port in cycle 6 or
later) is always accepted. A header sampled at edge 6 is accepted when the rise
was seen at edge 0 and dropped when it was seen at edge 1. Earlier headers are
dropped without being counted.

In test_mode the synchronizer and the engines' reset registers are bypassed,
and rst_n acts directly.

Pass-through
============

pt_out during cycle n+2 equals pt_in during cycle n, whenever the top was out
of reset at the ends of cycles n and n+1. The bus crosses two register stages
with no logic between them, the first at the west end of the spine and the
second at the east end. It is independent of the header and result ports.
