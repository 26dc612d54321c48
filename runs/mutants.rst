Mutant survivors
================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and runs the bench on each. The engine level uses the top's bench with
u_engine0 as the engine under test, so an engine mutant is seen only through the top's ports.
The bars are 85% for the first draw and 70% for the second.

Results
-------

The last column gives the sign-off runs of each level (``--only lock,design,bench,coverage,mutants``)
on the revised RTL with the crossbars. The first gives the top's run R3 and, for the engine, the
mutant runs made while the first cases were written. Mutants that the check proves equivalent,
or sets aside as changing only a RAM's idle pins or the order of its words, are replaced and not
counted.

=========  =======  ============================  ============================
Level      Draw     Before the revision           Revised RTL, this bench
=========  =======  ============================  ============================
top        all      26 of 30 (86.7%)              27 of 30 (90.0%)
top        control  19 of 20 (95.0%)              20 of 20 (100%)
engine     all      29 of 30 (96.7%)              30 of 30 (100%)
engine     control  not recorded                  19 of 20 (95.0%)
=========  =======  ============================  ============================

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

Survivors
---------

None of these is proven equivalent. The sign-off check's own proof did not settle any of them,
and no bench case can observe them at the top's ports.

* Top, a range comparator's clock gate with its clock inverted: the register loads at the
  falling edge of its write cycle instead of the rising edge that ends it. No lookup compares
  in the cycle in which a comparator write executes, because slots are at least 3 cycles apart,
  so no port shows the half cycle.
* Top, the configuration master's engine-read flag stuck at 1: the merge then adds the target
  engine's result data to every configuration result, but an engine returns 0 for every
  bubble except its own reads. The equivalence check of the mutated top, synthesized, against
  the original RTL from reset ended without an answer after 14 minutes, and again after 21
  minutes with the registers that no reset sets left free to take any value after the reset.
  A proof would need that property of the engines, carried across the ring and 45 pipeline
  stages, and the check finds no relation between the registers of the two sides that gives it.
  In a later function run on the same RTL and bench (15 of 15 bench runs, mutants 956 s), the
  sign-off check's own search for a telling sequence reported one at frame 65, with every
  input free (scan_en, test_mode and the reset length among them). Its trace was not kept, so
  whether that sequence keeps to the interface is not known. A reading of the RTL found no way
  for an engine to return data outside its own read, but this survivor stays open until the
  trace is read. The bench already has the twelve runs
  that the sign-off command allows, so a test for it must join an existing run's list.
* Top, bit 7 of a hit counter's address register inverted: every access to that counter bank
  goes through the same inversion, so it only permutes the words of an SRAM that has no reset
  and no other port.
* Engine (control draw), the rule stage's result_valid without its reset: in the first cycle of
  a reset the engine's result_valid stays high while result_hit is already low. The top reads
  result_valid only together with result_hit, so none of its ports changes. The engine port
  monitor of the simulator runs catches it (``make engine-monitor-bad``).

Bad inputs
----------

Each check that this bench adds is shown failing once on RTL with one fault, as a make target
that passes when the run fails in the expected way.

=========================  ====================================  ==============================
Target                     Fault                                 Failing run
=========================  ====================================  ==============================
``engine-monitor-bad``     result_valid without its reset        reset_counter, engine ports
``window-hold-bad``        header register loads in every cycle  window_hold, wrong actions
``status-window-bad``      ring error set one cycle late         status_window, read at 8
``write-hold-bad``         trie write data loads at every edge   config, write-data checker
=========================  ====================================  ==============================
