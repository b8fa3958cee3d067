Port register skew mend
=======================

The mended build (``mended_build.rst``) failed sign-off on the port register skew alone. Its L2
request registers on the north edge were clocked up to 56.2 ps from the mean of the port
registers, against 50 ps. The cause is a buffer of the tree builder's H-tree that stands far
from its loads. The tree stage now moves such buffers to the middle of their loads (2063f88),
and the design was built again from the tree on the mended build's placement. The build passes
sign-off (SIGNOFF PASS, 28 checks), with the port register skew at 17.5 ps at SS. The RTL is the mended
build's, so the starting utilization still misses, and the clock report still misses insertion
and skew.

Cause
-----

Every trial below runs the tree stage on the mended build's ``3_place.odb`` at 4 threads in a
scratch copy. Arrivals are at SS on the placement estimate, read on ``4_0_tree.odb``.

The level-4 buffer ``clkbuf_4_5__f_clk`` of the gate tree stands at (77, 114), beside the north
row's macros, which cover its place in the H-tree. Its ten leaf buffers lie 35 to 83 um away
along the north edge, and their outputs come at 356 to 376 ps, against 320 to 345 ps for the
leaves of the other level-4 buffers::

    span: clkbuf_4_5__f_clk (77,114) out 290.1: BUFx16(50,122 d35 in 324.4 out 355.8) ... BUFx16(18,137 d81 in 341.0 out 375.2) BUFx16(16,137 d83 in 341.2 out 376.2)
    span: clkbuf_4_4__f_clk (80,122) out 296.2: BUFx16(69,106 d28 in 305.0 out 330.4) ... BUFx16(78,139 d18 in 303.3 out 328.5)

The fill unit's request clock gates hang on those leaves, so their flops, the L2 request
registers, come 25 to 35 ps after the mean of every flop. The step that moves a late gate one
level up skips them, since the upper buffer is beyond its 25 um reach.

Trials
------

=====================================  ===============  ===============  ===============  ======
Tree stage                             Request address  Request data     All flops        Latest
                                       flops, mean      flops, mean      mean (max)       sink
                                                        (max)
=====================================  ===============  ===============  ===============  ======
mended build's flow                    404.1            394.6 (408.7)    369.1 (410.7)    384.0
``t3``: gate reach from any pin of     423.4            402.9 (427.1)    369.8 (427.1)    400.6
the upper net, four gates to a net
``t2``: ``t3`` and one SRAM branch to  405.7            385.1 (409.4)    350.1 (409.4)    400.6
a tap net
``t4``: buffers to the middle of       379.3            373.3 (382.7)    374.4 (420.8)    393.3
their loads, over 20 um from it
``t5``: ``t4`` and three SRAM          370.6            364.6 (373.9)    365.7 (412.1)    393.3
branches to a tap net
``t6``: buffers to the middle of       373.1            370.5 (380.9)    372.7 (398.7)    367.0
their loads where the farthest load
comes over 20 um nearer
=====================================  ===============  ===============  ===============  ======

Times are in ps. Latest sink is the latest flop before the SRAM branches are hung.

``t3`` moved 15 gates onto the upper net, 60 um from its buffer. That gave the net 14 loads in
place of 10, and every leaf behind it came about 20 ps later, so the request flops that stayed
on the leaves got later still. Moving the buffer itself (``t4``) brings the north leaves in with
the rest, but moving every buffer that stands over 20 um from the middle of its loads also moved
two-load branch points of the H-tree, and its second gate delay round found 203 gates more
than 12 ps from the free flops' mean (145 in ``t6``, 73 in the mended build's flow). ``t6`` moves only
the buffers whose farthest load comes over 20 um nearer: the north-west and south level-4 gate
buffers, one level-1 buffer, three register tree buffers and two of the ring clock. Its worst
SRAM input hold at FF on the estimate is +24.5 ps (+29.9 ps in the mended build's flow), and
every SRAM group stays inside its window.

The SRAM branches cost every flop about 29 ps, since 12 of the 21 hang on the net that drives the
tree's first buffer (flop mean 339.9 ps before the branches and 369.1 ps after, in the mended
build's flow). Limiting the branches on a tap net takes that back in part, but with one a net
(``t2``) 13 groups ended outside their windows, up to 67 ps late, and with three (``t5``) three
groups, one of them 23.8 ps late, which SRAM input hold cannot afford. That limit is not in the
flow, and the clock report's miss remains.

Build
-----

The mended build's folder was kept, and a clean clone of 2063f88 ran ``make restamp`` and then
``make build/flow/6_final.gds handoff-views THREADS=10``, which ran the stages from the tree on.
The tree stage at 10 threads moved the same eight buffers and gave the same arrivals as ``t6``.

=====================  ============  ===========================================================
Stage                  Wall time     Note
=====================  ============  ===========================================================
tree                   5 min 25 s    every SRAM group inside its window
tree repair, shift     4 min 41 s    setup -129.5 ps (mended build: -97.9 ps), hold +10.0 ps
global route           7 min 57 s
second global route    7 min 2 s     setup -25.1 ps, TNS -0.07 ns, hold +10.2 ps, overflow 0
                                     (mended build: -51.5 ps, -0.66 ns, +4.2 ps)
detailed routing       1 h 5 min     0 violations after 9 iterations (router 1 h 0 min), 37.3 GB
ECO (threshold swaps)  2 min 35 s    918 swaps in one setup round
final database, GDS    33 s
views                  6 min         timing models changed; abstract, pin order, test map as before
=====================  ============  ===========================================================

After the tree repair the worst endpoint was ``u_fill_evict.l2_req_addr[21]``, whose flop is now
clocked 31 ps earlier. The router's violations by iteration were 41,095, 9,256, 7,536, 335, 23,
2, 1, 1 and 0. The ECO stage read::

    eco_vt: before: setup -66.7 ps (160 endpoints below 0, -1997.6 ps in all), hold 6.2 ps (0 endpoints below 0), 61 slew pins
    eco_vt: setup round 1, 210 endpoints below 5.0 ps, 897 cells one flavour faster
    eco_vt: 918 swaps: {R to L} 545 {L to SL} 373
    eco_vt: after: setup 7.8 ps (0 endpoints below 0, 0.0 ps in all), hold 6.2 ps (0 endpoints below 0), 0 slew pins

Sign-off
--------

The views were committed (4406b48), and ``make signoff THREADS=10`` ran on a clean clone of that
commit over the build, after ``make restamp``. It failed on ``clocks`` alone, and only because
the pending row for the port register skew had nothing left to cover::

    pass port_skew/func/SS/clk 0.017519 ns (at most 0.05), u_fill_evict.l2_req_data[62]$_DFF_P_/CLK at 0.3617, mean 0.3442; 0 of 1276 port registers over
    fail pending/port_skew/* nothing fails under the pending row rop_slice:clocks:port_skew/*: remove the row

With the row taken out (5a7a47b), ``make signoff THREADS=10`` ran again on a clean clone over
the same build, in 30 min with its hand-off and own checks (``excerpts/port_skew_mend.txt`` holds
the lines quoted here and more)::

    PASS  clocks       24 of 24 items passed, 1083 s
    SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

===============================  ==========================================  ====================
Figure                           This build                                  Mended build
===============================  ==========================================  ====================
setup, SS (func, mbist)          +7.8 ps (``u_scoreboard.s1_match[62]`` to   +6.1 ps
                                 ``partner_reserved``)
hold, FF (every mode)            +5.80 ps (``quad_data[180]`` to             +2.87 ps
                                 ``u_quad_in.entry[0][180]``), +40.0 at SS
port register skew, clk          17.5 ps SS, 14.9 ps TT, 13.4 ps FF          53.9, 54.2, 56.2 ps
clock-pin slew, TT               48.6 ps                                     48.7 ps
IR drop                          1.52% (10.6 mV)                             1.52%
power, TT                        200.5 mW                                    200.9 mW
cell area                        14,208.6 um2                                14,264.7 um2
wire length                      977,357 um                                  984,213 um
hold buffers                     1,055                                       1,593
routing, DRC, LVS                0 violations; DRC and LVS pass              the same
comparison with the RTL          14,755 of 14,769 registers proved, 14       14,768 of 14,769
                                 undecided in the scoreboard's stage 1
bench, coverage, mutants         16 of 16; 100% lines and branches;          the same
                                 30 of 30 and 19 of 20
===============================  ==========================================  ====================

The RTL comparison passes on both builds. The proof leaves a different set of registers
undecided on each netlist, and those rest on 64 random runs of 20,000 cycles with no difference.

Own checks
----------

==================  =====================================================================
Check               Result
==================  =====================================================================
check-utilization   FAIL: starting utilization 55.40% against 54% within 1 point (the
                    mended build's RTL); final 60.87%
clock-report        FAIL: 435.6 ps and 192.8 ps at SS, 351.1 and 166.7 ps at TT, 309.3 and
                    154.8 ps at FF (flops alone 88.8, 82.7 and 80.9 ps)
check-chains        PASS: 16 chains of 922 to 923 flops, spread 0.11%
scan-sim            PASS: 2,074 bits compared with no mismatch and no X
check-collars       PASS: at most one cell at every SRAM data pin, no buffer or inverter
check-slvt          PASS: 2.39% of the cells (4.30% of the area)
reset-sim           PASS: 400 cycles after release without an unknown control output
check-macro-derate  PASS in ``func``, ``mbist`` and ``shift``
check-floorplan     PASS on the final database: 558 port registers, farthest 19.1 um
read-back           PASS: abstract and timing models, both netlists, GDS
==================  =====================================================================

Utilization
-----------

Branch ``wake-conflict`` (610ca71, not merged) takes the utilization miss on. It lets the wake
use the stage-1 conflict bits in place of its own 64-entry coverage compare, keeps one
nearest-blocker search, builds the wait stage's below mask from 24 registered place bits, and
derives the two pick rotations from the last pick's index in place of two 64-bit registers.

========================================  ============  ============  ====================
RTL                                       Cells after   Cell area at  Starting utilization
                                          synthesis     floorplan
========================================  ============  ============  ====================
mended build (f3e5742)                    87,676        12,481.2 um2  55.40%
wake from the conflict bits (c249a78)     86,924        12,395.2 um2  55.12%
one search, below mask (4590b4c)          86,856        12,376.0 um2  55.06%
pick rotations from the index (17e1329)   86,196        12,285.8 um2  54.78%
========================================  ============  ============  ====================

On the last, the sign-off bench (16 of 16), ``make bench-extra`` (20 of 20, with assertions on),
the mutants (30 of 30 and 19 of 20, survivor 107 as before), coverage (100% of lines and
branches) and ``make model`` pass. Taken from synthesis to the second global route at 4 threads
(scratch), it reads setup -48.3 ps, TNS -0.69 ns, hold +10.1 ps and no overflow, against the
mended build's -51.5 ps, -0.66 ns and +4.2 ps. The tree stage moved 11 buffers there. Routed from
there at 10 threads, it had 0 violations after 8 iterations (router 1 h 0 min, 36.9 GB), and the
ECO stage read::

    eco_vt: before: setup -91.4 ps (261 endpoints below 0, -5466.6 ps in all), hold -5.3 ps (5 endpoints below 0), 27 slew pins
    eco_vt: 1140 swaps: {SL to L} 6 {L to R} 3 {L to SL} 413 {R to L} 718
    eco_vt: after: setup 5.4 ps (0 endpoints below 0, 0.0 ps in all), hold -1.9 ps (2 endpoints below 0), 0 slew pins

Two hold endpoints stay below 0 at FF on the ECO stage's extraction, and they were not read. The
run mixes thread counts and has not been signed off, so the utilization miss stays listed.

Open
----

* Starting utilization: 55.40% on the signed-off RTL. Branch ``wake-conflict`` must be built from
  an empty folder and signed off, and its routed trial's two hold misses at FF (-1.9 ps) read.
* The clock report misses insertion and skew (``signoff/pending``).
* No run from an empty build has passed sign-off in one go with the mends.
