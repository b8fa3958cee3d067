Release 1.4
===========

Release 1.4 is commit 696dfe5. Its design and constraints are those of release 1.3. The placement
stage mirrors cells with the flow's own step (``flow/mirror.tcl``, 508c86d) in place of
OpenROAD's ``optimize_mirroring``, and the timing models of this build were committed (696dfe5). Between 508c86d and 696dfe5
only the comments of ``flow/mirror.tcl`` changed.

The build is one ``make signoff THREADS=10`` on a clean clone of 508c86d, with ``build`` linked to
an empty folder. It ran every stage to GDS, the hand-off views, the sign-off command, the hand-off
read-back and the project's own checks in 3 h 21 min 13 s. The sign-off run ended in SIGNOFF FAIL
on ``rebuilt`` alone, since the committed models were release 1.3's. The models that this build
wrote are byte-identical to release 1.2's. They were committed as 696dfe5, and the sign-off command
ran again on the same build from a clean clone of 696dfe5, which passed.

Why builds differed
-------------------

Release 1.3's build and release 1.2's, of the same design and flow stages at 10 threads, were byte-identical
up to ``3_2_scan.odb`` and differed from ``3_place.odb`` on. ``optimize_mirroring`` keeps its nets
in a hash table keyed by their memory addresses (``std::unordered_map<dbNet*, NetBox>`` in
OpenROAD's source), walks that table and sorts it by half-perimeter with an unstable sort. Nets of
equal length therefore come in an order that depends on where the process's memory lies, and so do
the candidate cells that the greedy step tries first. Runs of release 1.3's place stage on its own
``3_2_scan.odb`` gave the following.

==========================================  ===========  ===================================
Run                                         Mirrored     ``3_place.odb``
==========================================  ===========  ===================================
release 1.2's build                         38,242       reference
release 1.3's build                         38,241       differs from release 1.2's
repeat, 10 threads                          38,241       differs from release 1.3's
repeat, 1 thread                            38,241       byte-identical to release 1.3's
==========================================  ===========  ===================================

The repeat at 10 threads was overwritten before its cells were listed, so which cells it turned is
not known. The three known differences are single flops turned about their y axis.

The own step takes the nets in the database's order, sorts them by length with Tcl's stable
``lsort``, takes as candidates the cells with a pin on a net box's edge, and keeps a cell mirrored
where the summed half-perimeter of its nets does not grow, as ``optimize_mirroring`` does. On
release 1.3's ``3_2_scan.odb`` it ran twice at 2 threads, and once more in this build at 10
threads, and all three wrote byte-identical databases::

    mirror: 90028 candidates, 38242 cells mirrored, half-perimeter 741738.2 um before, 732196.7 um after (-1.29%)

The stages after it were run again from release 1.3's ``3_place.odb`` at 10 threads, and
``4_0_tree.odb``, ``4_1_cts.odb``, ``4_cts.odb``, ``5_0_grt.odb`` and ``5_1_grt.odb`` came out
byte-identical to release 1.3's.

This build's ``3_place.odb`` differs from release 1.2's by two bank flops' orientation
(``g_bank[3]`` read data bits 47 and 49). The tree stage places those flops again, and from
``4_0_tree.odb`` on this build is byte-identical to release 1.2's build. That holds for every
database through ``6_final.odb``, the final netlist, the ECO's swap list, and the GDS apart from
the date fields of its library and structure records. The router took the same path::

    39,595  8,922  7,124  365  75  6  5  5  0

The timing models, abstract, pin order and test map are byte-identical to release 1.2's committed
views (5c744b3). Two builds in two sessions thus gave the same routed design, so the
tree, repair, global route, detailed route, ECO, final and view stages repeated exactly at
10 threads.

Stages
------

Wall times from the checkpoints' times, at 10 threads. CI and a 4-thread scoreboard trial ran
beside global routing and the first half of detailed routing.

=====================  ============  ===========================================================
Stage                  Wall time     Note
=====================  ============  ===========================================================
synthesis              1 min 48 s    85,522 cells, 81,432 without buffers and ties, 14,694 flops
floorplan and grid     1 min 45 s
global placement       8 min 40 s
scan and placement     3 min 33 s    38,242 cells mirrored
tree                   5 min 18 s
tree repair, shift     5 min 43 s
global route           12 min 35 s   316 hold buffers
second global route    9 min 26 s    setup -48.9 ps, TNS -0.16 ns, hold -2.3 ps, overflow 0
detailed routing       1 h 31 min    0 violations after 9 iterations (router 1 h 26 min), 36.8 GB
ECO (threshold swaps)  4 min 41 s    715 swaps
final database, GDS    41 s
views                  8 min 59 s    extraction, three timing models, abstract, test map
sign-off run           28 min 3 s    SIGNOFF FAIL on ``rebuilt`` alone
hand-off, own checks   18 min 30 s
total                  3 h 21 min
=====================  ============  ===========================================================

The ECO stage read::

    eco_vt: before: setup -112.5 ps (158 endpoints below 0, -3007.3 ps in all), hold -2.5 ps (83 endpoints below 0), 45 slew pins
    eco_vt: 715 swaps: {SL to L} 12 {L to R} 2 {R to L} 458 {L to SL} 243
    eco_vt: after: setup 6.0 ps (0 endpoints below 0, 0.0 ps in all), hold 0.2 ps (0 endpoints below 0), 0 slew pins

Sign-off
--------

The first run, on the clean clone of 508c86d::

    FAIL  rebuilt      3 of 6 items passed, 1 s
    SIGNOFF FAIL rop_slice (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The second run, on the clean clone of 696dfe5 and the same build (``signoff run
signoff/rop_slice.toml -j 10 --record``), took 28 min 29 s::

    PASS  rebuilt      6 of 6 items passed, 1 s
    SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its figures equal the first run's in every entry of ``report.json`` but the bench's simulation
time, and ``--record`` wrote them to ``runs/signoff.csv``. They equal release 1.2's.

===============================  ==========================================  ====================
Figure                           Release 1.4                                 Release 1.3
===============================  ==========================================  ====================
setup, SS (func, mbist)          +6.0 ps                                     +5.8 ps
hold, FF (func, shift)           +0.19 ps                                    +0.015 ps
hold, FF (mbist); SS             +1.8 ps; +35.0 ps at SS (shift)             +1.8 ps; +34.6 ps
slew, capacitance                no pin over, worst 319.1 ps and 20.5 fF     worst 318.2 ps
clock-pin slew, TT               49.8 ps                                     50.3 ps
port register skew               28.5 ps in func                             28.2 ps
IR drop                          1.52% (10.6 mV)                             1.52%, 1.50%
power, TT                        201.8 mW (166.1 mW in the macros)           201.8 mW
cell area, placed cells          13,991.3 um2, 96,709                        the same
wire length                      956,500 um                                  956,485 um
routing, DRC, LVS                0 violations; DRC and LVS pass              the same
===============================  ==========================================  ====================

The comparison with the RTL passes with the same 14 scoreboard stage-1 registers left to 20,000
random cycles.

Own checks
----------

==================  =====================================================================
Check               Result
==================  =====================================================================
check-utilization   PASS: starting utilization 54.66%, final 60.18%
check-chains        PASS: 16 chains of 918 to 919 flops, spread 0.11%
scan-sim            PASS: 2,074 bits compared with no mismatch and no X
check-collars       PASS: at most one cell at every SRAM data pin, no buffer or inverter
check-slvt          PASS: 2.77% of the cells (4.50% of the area)
reset-sim           PASS: 400 cycles after release without an unknown control output
check-floorplan     PASS on the final database: 558 port registers within 20 um (farthest
                    19.1 um)
read-back           PASS: abstract and timing models, both netlists, GDS
hold-classes        1,061 hold buffers (340 on scan inputs, 256 input port to flop)
clock-report        FAIL at every corner (table below)
==================  =====================================================================

======  =========================  ======================  ====================
Corner  Flops (mean), skew         SRAM clock pins         Insertion, skew
======  =========================  ======================  ====================
SS      314.1 to 382.8 ps (345.2)  235.0 to 294.6 ps       382.8 ps, 147.9 ps
        68.8 ps
TT      246.3 to 307.6 ps (272.0)  181.5 to 230.3 ps       307.6 ps, 126.1 ps
        61.3 ps
FF      209.9 to 271.5 ps (235.0)  153.5 to 197.0 ps       271.5 ps, 118.0 ps
        61.7 ps
======  =========================  ======================  ====================

Port budgets in the flow's stages
---------------------------------

The flow's stages read the constraints before they estimate any wire parasitics, so the port
budgets' reference register is chosen on pin loads alone. On this build's ``4_cts.odb`` at SS the
constraints chose ``g_lane[1].u_lane.first_destination[5]`` that way, whose clock arrives at
331.3 ps on the placement estimate. Read after the estimate, they choose
``u_scoreboard.g_entry[6].qx[11]`` at 325.5 ps, so the stages' port budgets are 5.8 ps off the
mean there. The stages are unchanged in this release, so that the build stays comparable with
release 1.2's, and the fix stays open.

Not run
-------

The build ran once from an empty folder, and its first sign-off run failed on the models'
comparison, because the committed ones were release 1.3's. A ``make signoff`` of 696dfe5 from an
empty build, which should now pass in one run, has not been run. Detailed routing was shown to
repeat by this build against release 1.2's, not by two runs of one database in one session.
