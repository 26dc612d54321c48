Engine SRAM input hold
======================

Each engine has five SRAMs, one in each trie stage and one in the rule stage, and each takes
its address, enables and write data from registers of its own stage. The SRAMs hold their
inputs longer than a register does, about 0.32 ns at the fast corner and 0.79 ns at the slow
one for the slews here. The write data has its hold check moved one cycle earlier, so the
address and enable pins (A_ADDR, A_MEN, A_WEN, A_REN) are the ones that need hold delay.

In run R3, flat timing missed hold at A_ADDR[7] of the stage-1 SRAM in all four engines, by
26 ps at the slow corner and 6 ps at the fast one, in every mode. The engine's own sign-off in
R1 passed the same pin with 157 ps and 91 ps. This run finds the difference, gives the SRAM
inputs a hold margin of their own in the engine's flow, and lays the engine out again from
the same netlist.

Cause
-----

Both reports time the same path, from ``u_stage1.access_q`` through two gates, a slew buffer
and one hold buffer to ``u_stage1.u_bank.u_macro/A_ADDR[7]``. Its lines at the fast corner
(func mode, times in ns) are:

================================  ======================  ======================
Line                              Engine sign-off, R1     Flat timing, R3
================================  ======================  ======================
Clock at the engine's clk pin     0.014                   0.391 early, 0.442 late
``access_q/CLK``                  0.889                   1.216
Data at ``A_ADDR[7]``             1.361                   1.679
``A_CLK``                         0.917                   1.396
Clock reconvergence pessimism     -0.014                  -0.078
Library hold time                 0.318                   0.317
Slack                             +0.091                  -0.007
================================  ======================  ======================

Both paths run through the same tree inside the engine and part at ``clkbuf_4_0_0_clk``.
The SRAM's branch then passes ten inverters and buffers of size 1 from the tree builder. The
capture side of each report, with ``-format full_clock_expanded``, ends as follows. In the
engine's sign-off::

   1   11.2954    0.0245    0.0731    0.9158 ^ u_stage1.u_bank.u_macro_clock_buffer/X (sg13g2_buf_2)
                  0.0328    0.0009    0.9166 ^ u_stage1.u_bank.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                            0.0500    0.9666   clock uncertainty
                           -0.0143    0.9524   clock reconvergence pessimism
                            0.3184    1.2707   library hold time
                                      0.0906   slack (MET)

In flat timing::

   1    0.0119    0.0255    0.0752    1.3958 ^ u_engine0/u_stage1.u_bank.u_macro_clock_buffer/X (sg13g2_buf_2)
                  0.0340    0.0003    1.3962 ^ u_engine0/u_stage1.u_bank.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
                            0.0500    1.4462   clock uncertainty
                           -0.0781    1.3681   clock reconvergence pessimism
                            0.3169    1.6849   library hold time
                                     -0.0065   slack (VIOLATED)

Each difference between the two runs was then tried on the engine alone, with R1's layout,
one at a time. Slack at A_ADDR[7] in ns:

=====================================  =======================  ======================  ======  ======
Liberty of the standard cells          Parasitics               Clock at the clk pin    Fast    Slow
=====================================  =======================  ======================  ======  ======
Flow platform's copy                   Sign-off extraction      sg13g2_buf_4 driver     +0.091  +0.157
Flow platform's copy                   Flow's SPEF              sg13g2_buf_4 driver     +0.067  +0.131
Kit's own, in libs.ref                 Sign-off extraction      sg13g2_buf_4 driver     +0.014  -0.005
Kit's own, capacitance ranges removed  Sign-off extraction      sg13g2_buf_4 driver     +0.091  +0.157
Kit's own, in libs.ref                 Flow's SPEF              sg13g2_buf_4 driver     -0.007  -0.026
Kit's own, in libs.ref                 Flow's SPEF              Top's H-tree, flat      -0.007  -0.026
=====================================  =======================  ======================  ======  ======

The clock at the partition's pin costs nothing. Its sharper slew, the tap and the derate on
the longer common path cancel against the larger reconvergence credit to the picosecond.

The difference lies in what flat timing reads. The flow and the sign-off read the Liberty
copy in the flow's platform folder (release 0.1.3), where each input pin has one capacitance.
The flat timing script reads the kit's Liberty in ``$PDK_ROOT/ihp-sg13g2/libs.ref`` (release
0.1.4), which gives most input pins a range of capacitance. OpenSTA loads a late path with
the largest value and an early path with the smallest. On the late side of this hold check,
the chain of size-1 cells on the SRAM's branch slows by 77 ps at fast and 162 ps at slow.
Flat timing also reads the flow's one extraction at both corners, where the sign-off scales
its capacitance by 0.88 at fast and 1.12 at slow. That takes another 21 to 26 ps. The other
stage-1 inputs (A_REN, A_MEN, A_ADDR[3]) lose 43 to 69 ps at fast in the same way, and no
SRAM outside stage 1 lost more than 69 ps.

The kit's release is the more careful view, so the engine is now built to pass under both.
Which Liberty flat timing and the sign-off should read is a project decision that this run
leaves open.

Fix
---

The flow repairs the SRAM inputs to a larger hold margin. Once the tree is built, the flow's
constraints (``flow/pcl_engine/flow.sdc``) give the five SRAM clock pins a hold uncertainty of
``SRAM_HOLD_UNCERTAINTY`` = 0.15 ns in place of the clock's 0.05 ns. Repair after the tree and
at global route then leaves those pins 0.2 ns, where every other endpoint gets
``HOLD_SLACK_MARGIN`` = 0.1 ns. The sign-off constraints, the timing views, the setup
uncertainty and the SRAM clock advance are unchanged.

The fast corner decides the margin, because the delay cells that fix it give about 2.7 times
as much at slow. Two things take from the margin there. The library gap is at most 73 ps, and
single SRAM inputs lost 10 to 140 ps from the global-route estimate to the extracted wires in
these runs. Repair at global route left every SRAM input 35 to 145 ps above its target, so
the worst cases did not add up, and the value was set by trial. Of the values tried, 0.15 ns
is the smallest that kept 30 ps in hand, and it kept 100 ps:

=======================================  =========  =========  =========  =========
SRAM clock pin hold uncertainty (ns)     0.05, R1   0.10       0.15       0.20
=======================================  =========  =========  =========  =========
Worst SRAM input, flat library, fast     -0.007     -0.000     +0.100     +0.157
Worst SRAM input, flat library, slow     -0.026     +0.020     +0.283     +0.408
Hold buffers and delay cells             360        360        398        408
Share of the engine's cell area          0.89%      0.89%      0.97%      1.03%
Setup slack, func, slow, own timing      +0.668     +0.579     +0.423     +0.552
=======================================  =========  =========  =========  =========

The SRAM slacks in this table are the engine alone with the kit's Liberty and the flow's SPEF,
which the table above shows to equal flat timing. At 0.10 ns, stage-1 A_REN came out of global
route with 0.21 ns and kept 0.07 ns after routing. The setup slack at slow moves between these
runs with the load of one weak gate, ``_23205_`` (sg13g2_nor2_1), that drives stage 1's
payload registers. It carries 73 fF in R1 and 109 fF at 0.15 ns, where its path is the worst
and still meets by 0.42 ns. The own timing is described under Results.

Set before the tree, the same uncertainty makes the tree builder spend skew on the SRAM
branches. It then built a different tree, 0.41 ns shorter at slow and with 270 ps of skew,
against which the top's tree is no longer balanced. The constraint therefore reads
``::clock_tree_built`` and stays out of floorplan, placement and the tree, and out of the
timing views. With R1's floorplan the tree stays R1's::

   Latency 2180.4 - 2270.5 ps, skew 90.2 ps, largest slew at a register 96.6 ps, wire 106371 um

Ring ports on the channel edge
------------------------------

After these trials the engine's ring ports moved to its channel edge. That changes the
placement and the tree, which reaches the registers about 50 ps earlier on average at fast::

   Latency 2029.1 - 2162.0 ps, skew 132.9 ps, largest slew at a register 80.1 ps, wire 109988 um

This run's layout has the new floorplan and the margin of 0.15 ns. The same floorplan was laid
out without the margin too. The tree is the same in both:

=======================================  ==============  ==============
Channel-edge ring ports                  Without margin  This run
=======================================  ==============  ==============
Worst SRAM input, flat library, fast     +0.050          +0.202
Worst SRAM input, flat library, slow     +0.109          +0.511
Hold buffers and delay cells             391             444
Share of the engine's cell area          0.95%           1.07%
Setup slack, func, slow, own timing      +0.317          +0.445
Router violations                        0               0
=======================================  ==============  ==============

The new floorplan alone keeps 50 ps at stage-0 A_ADDR[6], which is luck of the tree and not
a budget. With the margin no SRAM input has less than 0.2 ns at fast.

Results
-------

Before is R1's engine and R3's flat timing. After is this run's engine, and the layout with
R1's floorplan and the margin, each timed flat with R3's top, whose layout and views are
unchanged:

====================================  ========  ================  ===============
Flat timing, worst hold (ns)          R3        R1 floorplan,     This run
                                                margin 0.15 ns
====================================  ========  ================  ===============
func, slow                            -0.026    +0.111            -0.037
func, fast                            -0.006    +0.007            -0.047
scan_shift and scan_capture, slow     -0.026    +0.111            -0.037
scan_shift and scan_capture, fast     -0.006    +0.007            -0.047
Engine SRAM inputs, slow              -0.026    +0.283            +0.511
Engine SRAM inputs, fast              -0.006    +0.100            +0.202
====================================  ========  ================  ===============

With R1's floorplan every flat hold passes. The worst at fast, +7 ps, lies at engine registers
such as ``u_ranges.g_range[34].stored[27]``, which R3 timed at +0.01 ns as well.

With this run's engine, flat hold misses at the top's input registers
(``u_header_input.header_data``, ``u_pass_through.west_stage``), which R3 timed at 0.00 ns.
Their port budgets count from the mean clock arrival over all registers, most of them in the
engines, and the new floorplan's tree clocks the engine about 50 ps earlier. The layout
without the margin misses there by 39 ps at fast. The top must be laid out again on this
engine's views, with its tree balanced to the new latency, before flat hold can be judged on
it. Flat setup at slow still misses by 0.710 ns in func mode, at the top's ``u_issue.key_data``
registers, as in R3.

The engine's timing, in ns, before by the sign-off command and after by OpenSTA on the flow's
extraction with its capacitance scaled by 0.88 at fast and 1.12 at slow:

==============  ======  =============  ============  =============  ============
Mode            Corner  Setup, R1      Hold, R1      Setup, after   Hold, after
==============  ======  =============  ============  =============  ============
func            slow    +0.661         +0.157        +0.445         +0.275
func            typ     +1.799         +0.108        +1.816         +0.156
func            fast    +2.038         +0.081        +2.063         +0.084
scan_shift      slow    +4.487         +0.157        +4.163         +0.275
scan_shift      typ     +6.766         +0.108        +6.664         +0.156
scan_shift      fast    +8.069         +0.081        +8.062         +0.084
scan_capture    slow    +4.487         +0.157        +4.163         +0.275
scan_capture    typ     +6.766         +0.108        +6.664         +0.156
scan_capture    fast    +8.069         +0.081        +8.062         +0.084
==============  ======  =============  ============  =============  ============

On R1's layout the same timing gave setup within 30 ps of the sign-off's and hold 13 to 31 ps
lower, so the after columns lean to the safe side for hold.

The same timing finds two read-data pins of the stage-2 SRAM, A_DOUT[35] and A_DOUT[39],
over their 64 fF limit by up to 11 fF at slow and typ, and the repair on the routed wires
reports the first of them at nominal too. Each of these nets runs to one buffer, which stands 200 to
330 um from the pin since the ring ports moved, against about 50 um in R1. The layout without
the margin has the same fault at A_DOUT[42] and A_DOUT[36], and the layout with R1's floorplan
has none. The sign-off's electrical check is expected to fail on it.

=====================================  ============  ============
Engine layout                          R1            This run
=====================================  ============  ============
Hold buffers and delay cells           360           444
Their area                             3,843 um2     4,703 um2
Share of cell area (limit under 2%)    0.89%         1.07%
Flat share, top and four engines       1.14%         1.28%
Router violations                      0             0
=====================================  ============  ============

``make layout-pcl_engine`` took 135 s on 4 threads. The flow's steps to the GDS and its final
report took 63 s of it, and the placement report and the three timing views most of the rest.

Not run
-------

The sign-off command reads the engine's layout from ``build/pnr``, so its timing run here
judged R1's layout again (setup +0.661 ns, hold +0.081 ns, as in R1), and the after columns
above are this run's own timing. The engine's whole sign-off, and the top laid out on the new
timing views, were not run. The flat clock report and the flat hold-buffer check with a new
top were not run either, and flat timing reads R3's top with this engine. The capacitance at
the stage-2 read-data pins is not fixed. The flat timing script still reads the kit's Liberty
and one extraction for both corners.
