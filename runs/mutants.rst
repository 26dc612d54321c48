Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and runs the bench on each. The engine level uses the top's bench with
u_engine0 as the engine under test, so an engine mutant is seen only through the top's ports.
The bars are 85% for the first draw and 70% for the second.

Results
-------

Each column gives one set of sign-off runs of both levels (``--only lock,design,bench,coverage,mutants``).
The first is the top's run R3 and, for the engine, the mutant runs made while the first cases
were written. The second is the revised RTL with the crossbars. The third is the same RTL and
bench, run again to read each survivor's note. The top's run took
743 s on 4 threads and the engine's 581 s on 2. Mutants that the check proves
equivalent, or sets aside as changing only a RAM's idle pins or the order of its words, are
replaced and not counted.

=========  =======  =====================  =====================  =====================
Level      Draw     Before the revision    Revised RTL            Survivor runs
=========  =======  =====================  =====================  =====================
top        all      26 of 30 (86.7%)       27 of 30 (90.0%)       27 of 30 (90.0%)
top        control  19 of 20 (95.0%)       20 of 20 (100%)        20 of 20 (100%)
engine     all      29 of 30 (96.7%)       30 of 30 (100%)        30 of 30 (100%)
engine     control  not recorded           19 of 20 (95.0%)       19 of 20 (95.0%)
=========  =======  =====================  =====================  =====================

Coverage stays above its bar at both levels: the top reaches 521 of 523 lines (99.6%) and 210 of
211 branches (99.5%), and the engine all 281 lines and 94 branches. The two top lines that no
run reaches set the ring error, which the sign-off bench cannot provoke (see below).

What the sign-off bench can see
-------------------------------

The sign-off's design check refuses a bench that binds a module into the RTL or names a signal
inside ``dut``, at either level:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/pcl_tb_bind.sv:9 bind stewartia_pcl

The checkers of the trie and rule stages, a monitor of every engine's ports and the ring fault
injector are therefore bound by ``tb/pcl_tb_bind.sv``, which only the simulator's bench runs
compile (``make bench-sim``). Those runs also pass ``+ring_faults``, so ``status_window``
corrupts the returning ring message there. In the sign-off runs the same test checks the
status accesses with no error set. Mutants are judged by the sign-off runs alone.

New cases
---------

================================================  ===========================================
Case (run)                                        What it catches
================================================  ===========================================
Reset at a table write (reset_table)              every table unit written after issue delays 0
                                                  and 1, with the engines seeing the reset in
                                                  the cycle of the write (the word must be
                                                  written) or one cycle before. Catches the
                                                  engine's reset multiplexer stuck in test mode
                                                  and a wrong issue delay after an idle gap.
Resets in test mode (isolation)                   a rule write with the reset at its edge while
                                                  test_mode is high, with the pass-through and
                                                  the first accepted header checked, against a
                                                  reset multiplexer stuck in function mode.
Last level of each trie bank (write_late)         in every engine, the node at levels 3, 7, 11
                                                  and 15 written after lookups of the same key
                                                  whose slots are 3 and 5 cycles earlier. Catches
                                                  a bank access taken before the bubble's last
                                                  cycle in the bank.
Last rule of a group (write_late)                 the same for the fourth rule of a group, which
                                                  a lookup 3 slots earlier reads after the
                                                  bubble's first rule cycles.
Window hold (window_hold)                         idle-bus noise and up to three headers dropped
                                                  for spacing between lookups, 48 each with issue
                                                  delay 0 and 1, and configuration writes
                                                  followed by lookups and a read-back.
Status window (status_window)                     status reads and writes 4, 7 and 8 cycles after
                                                  a packet whose ring message returns corrupted.
Engine ports (every simulator run)                result_valid exactly 42 cycles after each slot's
                                                  key and low in reset, the ring forwarded with
                                                  the hop count decremented, configuration slots
                                                  with no hit and no rule number.
================================================  ===========================================

The reference model now applies the issue rule itself, so it knows in which cycle each table
write executes. A write that executes no later than the cycle in which the engines take the
reset must be complete after it. An earlier reset still leaves the word undefined, as the
interface description allows.

The survivor runs added no case, because no legal sequence at the top's ports shows any of
the survivors below.

Survivors
---------

The check prints each top survivor with its number and place:

.. code-block:: text

   note: survivor 13 (all): rtl/pcl_clock_gate.sv:10: u_engine0.u_ranges.g_range[0].u_gate.clk inverted at pin CLK of u_engine0.u_ranges.g_range[32].u_gate.u_cell
   note: survivor 19 (all): rtl/pcl_config_master.sv:82: u_config_master.engine_read stuck at 1
   note: survivor 31 (all): rtl/pcl_hit_counter.sv:36: g_counter[2].u_hit_counter.sram_addr[7] inverted (Yosys's $dff, pin Q, bit 7 of 9)

No legal sequence at the top's ports shows any of them, so no bench case was added for them.
None is proven equivalent either (see Proof attempts below), and all four stay survivors.

* 13, comparator 32 of u_engine0 with its gate clock inverted. The register loads at the
  falling edge inside the cycle in which the write executes (E+8 of the writing bubble),
  half a cycle before the rising edge that ends it. In that cycle the only slot that leaves
  stage 0 is the writing bubble itself, because one slot leaves a trie stage in each cycle. The
  match bits that it carries are never read, since rules match only in lookup slots, and
  comparator reads take the cycle of their own bubble. Every engine input comes from a
  register of the top, so nothing else samples the comparator at that falling edge.
* 19, the configuration master's engine_read stuck at 1. The merge then adds the addressed
  engine's result data to every configuration result. An engine returns data only in a bubble
  whose ring message is a read for it, and only engine reads send one (interface description,
  section Ring). Each engine counts every message and every bubble, and every reset of the top
  reaches the engines one cycle later and clears both counts there, so no reset puts them out
  of step. The
  check's own search still reports a telling sequence at frame 65 (``mutants/proofs/spread19.log``),
  but it keeps no trace: the log holds only the line below, and the miter file is removed
  with the run. Its inputs are all free there, and the equivalence check found no such run
  with them free either (see below). Whether the sequence keeps to the interface is not known.

  .. code-block:: text

     Output 0 of miter "spread" was asserted in frame 65.  Time =    12.20 sec

* 31, bit 7 of bank 2's counter address register inverted. The register also holds its value
  through the inverted bit, so the bit toggles while the bank waits, but the read and the
  write-back of an update are 2 cycles apart and reach the same word. Every access therefore
  goes to word i XOR 128, which only permutes the words of a memory that has no reset and that
  you clear before you read it. The check did not set it aside under its rule for a permuted
  RAM, and its note gives no reason.
* Engine (control draw, survivor 111), the rule stage's result_valid never reset. In the
  first cycles of a reset the engine's result_valid still follows the slot that finishes,
  while result_hit is already low. The top reads result_valid only together with result_hit,
  so none of its ports changes. The engine port monitor of the simulator runs, which requires
  result_valid low in reset, fails on it (see below), as it does on a result_valid that keeps
  its value through a reset (``make engine-monitor-bad``).

Proof attempts
--------------

``make mutant-equiv-NAME`` applies ``tests/mutants/NAME.patch`` to a copy of the RTL,
synthesizes the whole top flat and runs the equivalence check against the unchanged RTL from 8
cycles of reset, with scan_en and test_mode held at 0 and a budget of 900 s
(``tools/README.rst``). Each patch changes exactly what the sign-off check's mutant changes,
and survivors 13 and 31, which sit in one instance, are reached through a parameter.
``counter_address_inverted_ram`` is the same change with the counter macro replaced on both
sides by a register array (``NAME.both.patch``), so that the check compares memory contents
and not pins.

==================================  ========  ======================================  ========
Patch                               Survivor  Verdict                                 Seconds
==================================  ========  ======================================  ========
range_gate_inverted_clock           13        no answer, no relation found            734
engine_read_stuck                   19        no answer, no relation found            726
counter_address_inverted            31        differs at the macro pin A_ADDR[7]      57
counter_address_inverted_ram        31        no answer, wall budget spent            900
result_valid_unreset                111       no answer, no relation found            728
result_valid_unreset, unset free    111       no answer, no relation found            764
==================================  ========  ======================================  ========

The last row adds ``MUTANT_EXTRA_KEYS='"unset_registers: chosen_after_reset"'``, as the check's
verdict suggests, which lets the registers that no reset sets power up alike on both sides.
The jobs ran on 2 threads each.

The runs that end without an answer close with lines like these
(``build/mutant_equiv/NAME/equiv/run.log``):

.. code-block:: text

   diagnosis: registers without partner (no port rests on them): golden _10733_[48], golden _10733_[49], golden _10733_[50], golden _10733_[51] and 216 more
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 734 s; no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold with unset_registers: chosen_after_reset

Each proof needs a relation that the check does not find on its own, such as "the comparator
differs only while its bubble is in stage 0" or "result_valid differs only while result_hit is
low". For survivor 19, three more searches with test_mode, scan_en or both left free (750, 773 and
836 s, run by hand from the same job) found no run in which the designs part either, so the
frame-65 sequence of the sign-off check could not be read back through the equivalence check.
The patched RTL of survivors 13, 19 and 31 passes the simulator's runs config, isolation,
counters and random, as in the sign-off runs. On survivor 111 the simulator's engine port
monitor fails reset_counter (``result_valid 1, expected 0`` in u_engine0 and u_engine1),
which the sign-off bench cannot do without the bind.

A first job for survivor 13 at the engine's own ports, from any start state and without a
reset, reported a difference at the rule bank's address. Its waves change the engine's inputs
at falling edges as well, which the top's registers never do, so that job was not kept.

Bad inputs
----------

Each check that this bench adds is shown failing once on RTL with one fault, as a make target
that passes when the run fails in the expected way. The survivor runs add no bench check. The
proof recipe's failing path is ``mutant-equiv-counter_address_inverted``, which reports the
difference at the macro pin.

=========================  ====================================  ==============================
Target                     Fault                                 Failing run
=========================  ====================================  ==============================
``engine-monitor-bad``     result_valid without its reset        reset_counter, engine ports
``window-hold-bad``        header register loads in every cycle  window_hold, wrong actions
``status-window-bad``      ring error set one cycle late         status_window, read at 8
``write-hold-bad``         trie write data loads at every edge   config, write-data checker
=========================  ====================================  ==============================
