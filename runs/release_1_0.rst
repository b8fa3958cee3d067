Release 1.0
===========

Release 1.0 is commit 3151f92 (branch ``release-1.0``, merged into main), taken by one clean
``make signoff THREADS=10``: the flow from RTL to GDS, the sign-off run with ``--record``, the
hand-off views and the project's own checks. **The block is not signed off**: the sign-off run
ends in SIGNOFF OPEN: 26 checks pass, and ``slack`` (setup at SS, hold
at FF) and ``electrical`` (slew) stay open.

Two runs made it. The run of e9bfc39 was the first ``make signoff`` to end, and it built the
hand-off views. Commit 3151f92 adds only those views (the timing models and the BIST and scan
map; the abstract and the pin order were already equal), the pending rows of that run's figures
and a Makefile fix of the own checks' order, and its run is the release run. Both ran on clean
clones with an empty ``build/``, at ten threads, with the resident memory of every tool process
sampled every 10 s.

The release run of 3151f92
--------------------------

``make signoff THREADS=10`` on a clean clone of 3151f92 started at 23:15:54 and ended at
01:34:56, 2 h 19 min, within the five hours that the run time item allows. Wall times and peak
resident memory per stage (the sampler's 10 s steps bound each figure):

==========================  ===========  ==========  ===========
Stage                       Started      Wall time   Peak memory
==========================  ===========  ==========  ===========
synthesis                   23:16        1 min       0.5 GB
floorplan and grid          23:17        1 min       1.3 GB
global placement            23:18        7 min 32    1.2 GB
scan stitching, placement   23:25        7 min 53    1.2 GB
clock tree                  23:34        4 min 1     2.0 GB
tree repair                 23:38        2 min 31    2.0 GB
shift repair                23:40        51 s        1.9 GB
first global route          23:41        6 min 32    4.0 GB
second global route         23:48        6 min 12    4.0 GB
detailed route              23:54        1 h 3 min   36.2 GB
finishing and GDS           00:58        1 min       0.7 GB
hand-off views (small)      00:59        4 min 2     1.8 GB
sign-off run                01:03        19 min 29   11.6 GB
hand-off views, read-back   01:23        1 min 50    1.1 GB
own checks                  01:25        9 min 45    1.9 GB
==========================  ===========  ==========  ===========

Every figure of the run equals that of the run of e9bfc39 below: the synthesised netlist (same
MD5), the second global route's timing, the router's violations after each iteration (39,255,
9,712, 8,547, 640, 154, 69, 31, 29, 29 and 0), the sign-off run's figures line and every failing
item's figure, and the hand-off views, which the ``rebuilt`` check found equal to the committed
ones. The sign-off run's verdict::

    SIGNOFF OPEN rop_slice (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable because a clean clone has no locked limits beside it; the limits that
the run judged are the committed copy of the lock, and the ``goals`` check (die area, throughput,
release-to-write and BIST cycles) passed. ``record`` wrote its 22 figures to ``runs/signoff.csv``.
The open lines and the own checks are those of the run of e9bfc39 below, with the final floorplan
check now run by the make (every rule met, port registers within 19.1 um). The ``slack`` row of
``signoff/pending`` at 3151f92 also named two ring paths among the failing ones; the sign-off
report lists them met (the ring station into the core port by +388.6 ps), and main's row no longer
names them.

The run of e9bfc39
------------------

``make signoff THREADS=10`` on a clean clone of e9bfc39 started at 20:40:51 and ended at
23:12:15 (2 h 31 min; detailed routing 1 h 7 min, 36.4 GB, the sign-off run 18 min 35 s). Up to
the second global route it gave the figures of the seventh pass's trial ``t11c``, which had the
same synthesis and floorplan: -19.60 ps, TNS -0.06 ns and -13.95 ps of hold (``5_1_grt.log``).
Detailed routing, with the tag macro 24 um below the hold macros, ended with::

    route: 0 violations after detailed routing

Its sign-off run's verdict::

    SIGNOFF FAIL rop_slice (not signed off): 24 passed; failed: clocks, rebuilt; open: slack, electrical; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed timing models and test map came from the third pass;
``clocks`` failed only with ``nothing fails under the pending row rop_slice:clocks: remove the
row``, since clock-pin slew now passes (57.4 ps at TT against 60). Routing (0 violations), DRC,
LVS, the equivalence checks, IR drop (1.52% on VDD, 1.50% on VSS), power (200.2 mW at TT) and
the bench, coverage and mutant checks passed. The open lines, the same in the release run::

    fail setup/func/SS: -0.07024 ns (at least 0), u_scoreboard.g_entry[57].qy[3]$_DFF_P_/QN to u_tag.port_address[3]$_DFF_P_/D; 19 of 32687 endpoints miss, by 0.4815 ns in all
    fail output_setup/func/SS: -0.026541 ns (at least 0), u_fill_evict.l2_req_addr[2]$_DFF_P_/QN to l2_req_addr[2]; 1 of 316 endpoints miss, by 0.02654 ns in all
    fail hold/func/FF: -0.006336 ns (at least 0), g_bank[2].u_bank.write_data[108]$_DFF_P_/QN to g_bank[2].u_bank.u_high.u_macro/wdata_in[44]; 116 of 32664 endpoints miss, by 0.331 ns in all
    fail hold/shift/FF: -0.020357 ns (at least 0), u_ring_station.request_data[11]$_DFFE_PP_/QN to u_ring_core_port.captured_data[11]$_DFFE_PP_/D; 117 of 32896 endpoints miss, by 0.3514 ns in all
    fail slew/func/SS: 30 pins over; worst u_scoreboard.g_entry[32].u_enter_gate_clone_2/ENA 0.3479 ns (at most 0.32), _119737_/B 0.3477 ns (at most 0.32)

(``mbist`` repeats the setup and output lines, and ``mbist`` and ``shift`` the slew line.) The
own checks on its final database, the same in the release run:

==================  =====================================================================
Check               Result
==================  =====================================================================
clock-report        FAIL: SS insertion 404.3 ps, skew 139.6 ps over flops and SRAM clock
                    pins (82.1 ps over flops); TT 329.8 and 122.9 ps; FF 293.6 and 116.8 ps
check-chains        PASS: 16 chains of 918 to 919 flops (0.11%), 2 lockup latches
scan-sim            PASS: 16 chains, 2,074 bits with no mismatch and no X
check-collars       PASS: 3,992 data pins, at most one cell, no buffer or inverter
check-utilization   FAIL: starting utilization 55.54% against 54% +-1 point; aspect and
                    outline pass
check-slvt          PASS: 2.04% of the cells (3.99% of the area)
reset-sim           PASS: no control output unknown in 400 cycles after release
check-floorplan     not run by the make (a failed prerequisite of ``own-checks`` skipped its
                    recipe, fixed in 3151f92); run by hand on the same database: every rule
                    met, 558 port registers within 20 um of their pins (farthest 19.1 um)
==================  =====================================================================

``make hold-classes`` on its final database counts 934 hold buffers (219 on scan inputs, 471
behind input ports, 85 on flop data, 159 between logic cells), against 9,621 in the third pass.

Hand-off views
--------------

``make handoff`` wrote into ``build/handoff``, and read each view back without an error
(OpenROAD for the abstract, the timing models and both netlists with the SPEF and every SDC, KLayout
for the GDS):

=======================================  ================  ================
View                                     Size              Committed
=======================================  ================  ================
``rop_slice.gds``                        162.0 MB          no
``rop_slice.lef``                        137 KB            ``handoff/views``
``rop_slice.v``                          13.1 MB           no
``rop_slice_physical.v``                 23.6 MB           no
``rop_slice_SS.lib``, ``_TT``, ``_FF``   640 KB each       ``handoff/views``
``rop_slice_pins.txt``                   57 KB             ``handoff/views``
``rop_slice_test_map.txt``               860 KB            ``handoff/views``
``sdc/rop_slice_MODE_CORNER.sdc``, nine  0.39 to 0.42 MB   no
``spef/rop_slice_SS.spef``, TT, FF       206 MB each       no
=======================================  ================  ================

Earlier attempts
----------------

A release run of 3dac0ff was stopped in global route (``sixth_pass.rst``). A release run of
e916bf1, with the tag macro 14 um below the hold macros, routed down to one violation (a V4 cut
spacing at the hold channel's mouth, x 182.4 y 50.3 um) after 32 iterations in 2 h 13 min, kept
it through iteration 52, ran over an hour in iteration 53 and was stopped at 4 h 45 min, before
its sign-off run (``seventh_pass.rst``). Its peak memory was 36.8 GB. ``ROUTE_END_ITER`` has
been 40 since, and the tag macro 24 um below the hold macros (``TAG_GAP``).
