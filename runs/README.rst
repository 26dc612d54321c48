Runs
====

Each row is one run of the flow at full size. Slack is func at the slow corner with 5% OCV and
0.25 ns of setup uncertainty. Placement runs use ideal clocks and estimated wires. Hold is not
timed before the clock tree. The records beside this file give the cause and fix of each run
that decided something.

=====  ============  ====================  =========  ==========  ====  ===========  =====  ===============  ===========================
Run    Level         Stage reached         WNS (ns)   TNS (ns)    Hold  Overflow     DRC    Area (um2)       Record
=====  ============  ====================  =========  ==========  ====  ===========  =====  ===============  ===========================
S1     pcl_engine    synthesis, 48 comp.   +0.04 est  0           --    --           --     330,594 cells    sizing.rst
S2     stewartia_pcl synthesis             +0.01 est  0           --    --           --     381,669 cells    sizing.rst
P1     pcl_engine    placement             -1.493     -588.7      --    --           --     1,362,626 die    engine_placement.rst
P2     stewartia_pcl global route          +0.38      0           --    12.6% die    --     6,617,766 die    top_spine_congestion.rst
P3     stewartia_pcl global route, ports   +0.39      0           --    13.0% die    --     6,617,766 die    top_spine_congestion.rst
=====  ============  ====================  =========  ==========  ====  ===========  =====  ===============  ===========================

The top-level rows rest on a stand-in abstract and timing view of the engine with the planned
outline, so their slack and congestion are estimates.
