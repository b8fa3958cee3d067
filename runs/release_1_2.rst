Release 1.2
===========

Release 1.2 is commit 5c744b3. It differs from release 1.1 in one flow change: the floorplan stage
takes out the buffers that synthesis put in before the outline is measured, as the stock flow does
ahead of timing-driven placement (``utilization.rst``). The RTL, the constraints and every other
stage are those of release 1.1.

The build ran on a clean clone of 9d8eb6a with ``build`` linked to an empty folder, by
``make handoff-views THREADS=10``, which builds every stage to the final database and the
committed views. The views were committed as 5c744b3, the clone was fast-forwarded to it, and
``make signoff THREADS=10`` ran in the same build: it built the GDS, ran the sign-off command, the
hand-off views and the project's own checks. The commits between 9d8eb6a and 5c744b3 change no
input of a stage (records, the join script of ``make correlate`` and the views). A single run of
5c744b3 from an empty build was not made.

Stages
------

Wall times from the checkpoints' times at 10 threads, with a clock-tree study running beside the
build at 4 threads from the tree stage on:

=====================  ===========  ===========================================================
Stage                  Wall time    Note
=====================  ===========  ===========================================================
synthesis              1 min 47 s   85,522 cells, 81,432 without buffers and ties, 14,694 flops
floorplan and grid     1 min 44 s   3,778 synthesis buffers removed, 310 kept at the ports
global placement       8 min 10 s   release 1.1: 16 min 21 s
scan and placement     3 min 29 s   98,284 cells, 13,418.5 um2, setup -114.8 ps after repair
tree                   5 min 59 s
tree repair, shift     5 min 27 s   714 hold buffers; setup -124.2 ps, hold -8.0 ps after it
global route           11 min 15 s  316 hold buffers
second global route    8 min 45 s   setup -48.9 ps, TNS -0.16 ns, hold -2.3 ps, overflow 0
detailed routing       1 h 17 min   0 violations after 9 iterations, 37.3 GB at most
ECO (threshold swaps)  2 min 55 s   715 swaps
final database, views  5 min 23 s
total to the views     2 h 12 min
GDS                    25 s         built by ``make signoff``
sign-off run           23 min 4 s   SIGNOFF PASS
=====================  ===========  ===========================================================

The router reported 39,595, 8,922, 7,124, 365, 75, 6, 5, 5 and 0 violations (release 1.1: 38,914
in its first iteration). Detailed routing took 5 minutes longer than release 1.1's, with the study
beside it.

The routed design read worse before the ECO stage than release 1.1's had, and the stage closed it
with more swaps::

    eco_vt: before: setup -112.5 ps (158 endpoints below 0, -3007.3 ps in all), hold -2.5 ps (83 endpoints below 0), 45 slew pins
    eco_vt: 715 swaps: {SL to L} 12 {L to R} 2 {R to L} 458 {L to SL} 243
    eco_vt: after: setup 6.0 ps (0 endpoints below 0, 0.0 ps in all), hold 0.2 ps (0 endpoints below 0), 0 slew pins

Release 1.1 read -27.7 ps before its 194 swaps. At the second global route the worst path ran from
``u_scoreboard.s1_match[52]`` into ``u_scoreboard.reduced_plain_single``: the SDFHx2 output drove
27.6 fF at 237 ps of slew, and an INVx2 behind it took 219 ps into 28.5 fF. The repair at global
route works on the worst endpoint alone, within 150 moves, and the placement that no longer holds
the synthesis buffers left more such nets to it. The swaps brought SLVT from 2.50% to 2.77% of
the cells.

Sign-off
--------

``SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults,
record``. The figures that ``--record`` wrote are in ``runs/signoff.csv``.

The comparison with the RTL (``rtl``) passes, but rests on random cycles at more points than
before. Its note reads ``not a full proof: 14 of 47189 compare points rest on 20000 random cycles
(u_scoreboard.s1_found, u_scoreboard.s1_holds, u_scoreboard.s1_new_flag and 11 more)``: the
proof left the next states of ``s1_found``, ``s1_holds``, ``s1_new_flag``, ``s1_pending`` and ten
bits of ``s1_place`` undecided, and 64 random runs of 20,000 cycles found no difference. Release
1.1 left ``s1_found`` alone undecided. Why the solver left more points undecided on this build
was not traced. The comparison with the synthesised netlist (``equiv``) proved every point.

===============================  ==========================================  ====================
Figure                           Release 1.2                                 Release 1.1
===============================  ==========================================  ====================
setup, SS (func, mbist)          +6.0 ps, ``u_scoreboard.s1_match[42]`` to   +6.2 ps
                                 ``s1_new_flag``
output setup, SS                 +12.9 ps at ``l2_req_addr[20]``             +41.4 ps
hold, FF (func, shift)           +0.19 ps at bank 2's ``wdata_in[28]``       +0.016 ps
hold, FF (mbist); SS             +1.8 ps; +35.0 ps at SS (shift)             +0.3 ps; +39.1 ps
slew, capacitance                no pin over, worst 319.1 ps and 20.5 fF     worst 319.5 ps
clock-pin slew, TT               49.8 ps                                     42.0 ps
port register skew               28.5 ps (at most 50 ps)                     22.2 ps
IR drop                          1.52% VDD, 1.50% VSS, at the hold macros    1.52%, 1.50%
power, TT                        201.8 mW (166.1 mW in the macros)           201.9 mW
cell area, placed cells          13,991.3 um2, 96,709                        14,054.6 um2
wire length                      956,500 um                                  962,869 um
routing, DRC, LVS                0 violations; DRC on 72 of 360 windows      the same
===============================  ==========================================  ====================

Own checks
----------

Every own check passes except the clock report:

==================  =====================================================================
Check               Result
==================  =====================================================================
check-utilization   PASS: starting utilization 54.66% (release 1.1: 55.54%, failed),
                    final 60.18%
check-chains        PASS: 16 chains of 918 to 919 flops, spread 0.11%, 2 lockup latches
scan-sim            PASS: 2,074 bits compared with no mismatch and no X
check-collars       PASS: at most one cell at every SRAM pin, no buffer or inverter
check-slvt          PASS: 2.77% of the cells (4.50% of the area)
reset-sim           PASS: 400 cycles after release without an unknown control output
check-floorplan     PASS on the final database: 558 port registers within 20 um (farthest
                    19.1 um)
clock-report        FAIL at every corner (table below)
==================  =====================================================================

``make clock-report`` on the final database, extracted:

======  =========================  ======================  ====================  =====================
Corner  Flops (mean), skew         SRAM clock pins         Insertion, skew       Release 1.1
======  =========================  ======================  ====================  =====================
SS      314.1 to 382.8 ps (345.2)  235.0 to 294.6 ps       382.8 ps, 147.9 ps    409.2 ps, 153.8 ps
        68.8 ps
TT      246.3 to 307.6 ps (272.0)  181.5 to 230.3 ps       307.6 ps, 126.1 ps    336.8 ps, 138.3 ps
        61.3 ps
FF      209.9 to 271.5 ps (235.0)  153.5 to 197.0 ps       271.5 ps, 118.0 ps    302.1 ps, 133.3 ps
        61.7 ps
======  =========================  ======================  ====================  =====================

The tree stage is that of release 1.1, on a different placement. The latest flop came 26.4 ps
earlier at SS and the flops spread 24 ps less, but the SRAM clock pins came earlier still: their
advance on the flops that capture their read data is 47.2 to 115.9 ps at SS (release 1.1: 50.2
to 97.9 ps). Insertion meets 350 ps at TT and FF and misses at SS, and the skew over flops and
SRAM pins misses at every corner. ``make hold-classes`` counts 1,061 hold buffers (340 on scan
inputs, 476 behind input ports, 79 on flop data, 166 behind other logic).

Not run
-------

A single run of 5c744b3 from an empty build, and the clock-levels and clock-nets reports on this
build.
