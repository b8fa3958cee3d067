Build of the mended design
==========================

This build carries three mends of release 1.4's design. A chain of parked quads at one sample
woke every quad of the chain on each arrival and retirement, and now wakes one quad at a time.
The link readys and ``l2_req_valid`` now clear one edge ahead of the core reset. The register
files' setup and hold checks are now derated by 10% like their delays. The build ends in SIGNOFF
FAIL on the port register skew alone, and the project's own checks also fail the starting
utilization and the clock report, so the block is not signed off. Release 1.4 stays the last
release that passes.

The flow ran from an empty build folder on a clean clone of f3e5742 (``make
build/flow/6_final.gds handoff-views THREADS=10``). Its threshold ECO left one endpoint at
-6.2 ps after its three setup rounds, so the ECO stage was given up to eight rounds (0c92562) and
run again from ``5_2_route.odb`` with its later stages. The views were committed (15d48da), and
``make signoff THREADS=10`` ran on a clean clone of that commit over the same build, after ``make
restamp``, so only the sign-off run, the hand-off and the own checks ran there.

Mends
-----

=========================  ==================================================================
Fault                      Mend
=========================  ==================================================================
chain of parked quads      a parked quad waits on its nearest older blocker, and an arrival
                           wakes only the quads that wait on its token (or whose wait entry is
                           not yet written) and share no sample with it (37d69bc, 588008a)
link transfer in reset     one more core reset flop; the synchronizer's output clears the link
                           readys and ``l2_req_valid`` one edge before the core (8bb4148)
register file checks       ``-cell_check`` derates of 1.10, early and late, in every mode
                           (bd19e5c); the SRAM clock advance is 55 ps, a branch may come 30 ps
                           earlier, and each branch takes the tap and repeater count nearest
                           its target (e776f23)
=========================  ==================================================================

The bench runs ``parked_chain`` and ``reset_links`` fail on 2ef3e9b and pass on this RTL at two
and six lanes (``bench.rst``, Parked chains and resets with busy links). ``check-macro-derate``
fails on 2ef3e9b's constraints with all six checks at the underated 50 ps, and passes in every
mode here with 55 ps. The first wake mend (73bc907) still failed ``parked_chain``, since each
arriving quad of the chain woke the quad parked behind it before its wait entry was written.

SRAM clock advance
------------------

With the check derated, release 1.4's hold at bank 2's ``wdata_in[28]`` (+0.19 ps on the 50 ps
check) would miss by about 4.8 ps. Builds to the tree stage gave the worst SRAM input hold at FF on
the placement estimate, with the derated check.

=======================================  ==============  ==========================  ============
Tree stage                               SRAM groups     Worst SRAM input hold, FF   Read data
                                         off target                                  hold, FF
=======================================  ==============  ==========================  ============
release 1.4's flow (45 ps advance)       9 of 21         -13.0 ps (bank 5 low)
60 ps advance, one repeater each 40 um   12 of 21        +6.6 ps (bank 0 low)        +28.9 ps
55 ps, window 30 ps, repeater choice     0 of 21         +31.0 ps (bank 7 high)      +22.9 ps
this build                               0 of 21         +29.9 ps (bank 2 low)       +30.6 ps
=======================================  ==============  ==========================  ============

With one repeater every 40 um, bank 0's branch could not come early enough from any tap and
ended 24 ps after its target. Fewer and longer hops reach a far macro sooner, and more hops give
a near macro a later arrival than its tap alone.

Stages
------

Wall times from the checkpoints, at 10 threads. The Murphi models, mutants, a two-thread bench
build and CI ran beside parts of the flow.

=====================  ============  ===========================================================
Stage                  Wall time     Note
=====================  ============  ===========================================================
synthesis              1 min 11 s    87,676 cells, 83,310 without buffers and ties, 14,758 flops
floorplan and grid     1 min 13 s
global placement       6 min 43 s
scan and placement     2 min 23 s    39,130 cells mirrored; setup -104.4 ps on the estimate
tree                   4 min 53 s    every SRAM group inside its window
tree repair, shift     4 min 12 s
global route           8 min 46 s
second global route    8 min 1 s     setup -51.5 ps, TNS -0.66 ns, hold +4.2 ps, overflow 0
detailed routing       1 h 21 min    0 violations after 8 iterations (router 1 h 15 min), 37.6 GB
ECO (threshold swaps)  2 min 36 s    second run, 1,242 swaps in four setup rounds
final database, GDS    39 s
views                  6 min 54 s    extraction, three timing models, abstract, test map
sign-off run           about 27 min  SIGNOFF FAIL on ``clocks`` alone
=====================  ============  ===========================================================

The router's violations by iteration were 40,718, 9,209, 8,072, 349, 16, 1, 1 and 0. The ECO
stage read, on its second run::

    eco_vt: before: setup -109.9 ps (243 endpoints below 0, -4760.9 ps in all), hold 2.9 ps (0 endpoints below 0), 50 slew pins
    eco_vt: setup round 3, 2 endpoints below 5.0 ps, 18 cells one flavour faster
    eco_vt: setup round 4, 1 endpoints below 5.0 ps, 8 cells one flavour faster
    eco_vt: 1242 swaps: {R to L} 774 {L to SL} 468
    eco_vt: after: setup 6.1 ps (0 endpoints below 0, 0.0 ps in all), hold 2.9 ps (0 endpoints below 0), 0 slew pins

Sign-off
--------

::

    FAIL  clocks       18 of 24 items passed, 1555 s
    SIGNOFF FAIL rop_slice (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults, record

===============================  ==========================================  ====================
Figure                           This build                                  Release 1.4
===============================  ==========================================  ====================
setup, SS (func, mbist)          +6.1 ps                                     +6.0 ps
hold, FF (every mode)            +2.87 ps (``u_scoreboard.s1_data[104]``     +0.19 ps (bank 2
                                 to ``stage_data[104]``), +23.0 ps at SS     ``wdata_in[28]``)
port register skew, clk          53.9 ps SS, 54.2 ps TT, 56.2 ps FF          28.5 ps
                                 (limit 50), 26, 96 and 119 of 1,276
clock-pin slew, TT               48.7 ps                                     49.8 ps
IR drop                          1.52% (10.6 mV)                             1.52%
power, TT                        200.9 mW (166.1 mW in the macros)           201.8 mW
cell area, placed cells          14,264.7 um2, 98,912                        13,991.3 um2, 96,709
wire length                      984,213 um                                  956,500 um
routing, DRC, LVS                0 violations; DRC and LVS pass              the same
comparison with the RTL          14,768 of 14,769 registers proved           14,690 of 14,704
bench, coverage, mutants         16 of 16; 100% lines and branches;          the same, 99.82% of
                                 30 of 30 and 19 of 20                       branches
===============================  ==========================================  ====================

Every setup and hold check passes at SS, TT and FF in ``func``, ``mbist`` and ``shift``, with
the register files' checks derated, so SRAM input hold and macro setup close on the derated
checks.

The port registers that miss are the L2 request flops on the north edge, behind the fill unit's
split request clock gates: ``u_fill_evict.l2_req_data[62]`` is clocked at 397.9 ps at SS against
a mean of 343.9 ps over the 1,276 port registers. On the tree stage's estimate at SS the
``l2_req_data`` flops average 394.6 ps and the ``l2_req_addr`` flops 404.1 ps, against 369.1 ps
over every flop, where release 1.4's flow had them at the mean (349.8 against 349.5 ps). The
SRAM branch change alone, on another build's placement, moved every flop about 10 ps later and
left those port flops at the mean (373.9 against 372.1 ps). The branch builder now prefers the
earliest taps: 12 of the 21 SRAM branches hang on the root net that drives ``clkbuf_0_clk`` (one
in release 1.4's flow, 14 in the branch change's trial), which delays every flop behind it by
about 10 ps.

The north port registers are late before the SRAM branches are hung. The tree stage, run again
on this build's ``3_place.odb`` with the arrivals printed between its steps (4 threads, scratch
copy), reads at SS on the estimate, before the gate delay rounds::

    diag before_gate_delays: all flops mean 339.5
    diag before_gate_delays: u_fill_evict.u_request_data_gate_clone_6 clk 344.9 flops 381.8 driver clkbuf_leaf_34_clk BUFx16f_ASAP7_75t_SL
    diag before_gate_delays: u_fill_evict.u_request_data_gate_clone_2 clk 350.7 flops 380.6 driver clkbuf_leaf_32_clk BUFx16f_ASAP7_75t_SL
    diag before_gate_delays: u_fill_evict.u_request_data_gate_clone_11 clk 336.9 flops 366.1 driver clkbuf_leaf_35_clk BUFx16f_ASAP7_75t_SL

The tree builder clocks each gate copy like a flop, so the gate's flops come a gate's delay
later, and the step that moves a gate one level up the tree took 4 of 745 gates. These gates'
upper buffer (``clkbuf_4_5__f_clk``) lies 49 to 88 um away, beyond that step's 25 um reach. In
release 1.4's flow the same gates came early and took delay buffers (453 gates changed, against
47 here).

Own checks
----------

==================  =====================================================================
Check               Result
==================  =====================================================================
check-utilization   FAIL: starting utilization 55.40% against 54% within 1 point; final
                    61.05%
check-chains        PASS: 16 chains of 922 to 923 flops, spread 0.11%
scan-sim            PASS: 2,074 bits compared with no mismatch and no X
check-collars       PASS: at most one cell at every SRAM data pin, no buffer or inverter
check-slvt          PASS: 2.50% of the cells (4.37% of the area)
reset-sim           PASS: 400 cycles after release without an unknown control output
check-macro-derate  PASS in ``func``, ``mbist`` and ``shift``: 55 ps against 50 ps underated
read-back           PASS: abstract and timing models, both netlists, GDS
clock-report        FAIL at every corner (table below)
==================  =====================================================================

The mends add 2,154 cells after synthesis, and the starting utilization is 0.74 points over
release 1.4's. The first build's synthesis, before the coverage compare of 588008a, counted
86,860 cells, so that compare (64 entries of 16 bits) takes 816 of them, and the nearest-blocker
choice, the wait entry compare with the arriving token and the wait registers most of the rest.
The stage-1 conflict vector already holds the coverage compare for the quad in stage 2, so the
wake could use it in place of a compare of its own.

======  =========================  ======================  ====================
Corner  Flops (mean), skew         SRAM clock pins         Insertion, skew
======  =========================  ======================  ====================
SS      344.3 to 435.6 ps (372.2)  240.0 to 277.5 ps       435.6 ps, 195.6 ps
        91.3 ps
TT      266.3 to 353.5 ps (291.5)  183.8 to 213.5 ps       353.5 ps, 169.8 ps
        87.2 ps
FF      226.7 to 313.3 ps (250.7)  154.6 to 180.7 ps       313.3 ps, 158.7 ps
        86.7 ps
======  =========================  ======================  ====================

Release 1.4 read 382.8 ps and 147.9 ps at SS, with 68.8 ps over the flops alone.

Open
----

* Port register skew (sign-off ``clocks``): the north edge's L2 request flops come up to 54 ps
  after the mean at SS. The tree stage must be read for the cause and mended, and the design
  built again from the tree.
* Starting utilization 55.40%: branch ``wake-conflict`` (08a7599) lets the wake use the stage-1
  conflict bits in place of its own coverage compare. Its synthesis counts 86,924 cells and its
  floorplan reads 55.1%, still over the point. The sign-off bench and ``make bench-extra`` pass
  on it; its mutants were not run and it was not built further.
* The clock report misses further than release 1.4's, 435.6 ps of insertion at SS.
* No run from an empty build has passed sign-off in one go with these mends.
