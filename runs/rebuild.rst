Parked chains, clock tree and rebuild
=====================================

The port skew mend build passed sign-off but left three things open. With three or more chains
of parked quads, new quads at other positions waited at the head for most of the time that the
chains ran. Its clock report read 435.6 ps of insertion and 192.8 ps of skew at SS, against
382.8 and 147.9 ps before the mends. Its starting utilization read 55.40% against 54% within one
point. The scoreboard now decides new quads as they arrive, the clock tree stage keeps the SRAM
branches off the roots' net and splits overloaded tree buffers, and the design was built once
from an empty folder and signed off.

Parked chains
-------------

New quads were held at the head on every edge after one on which a parked quad was due for a
re-decision (``candidates_seen`` in ``new_blocked``). One re-decision runs at a time, about one
every five cycles, so with three or more chains a re-decision was nearly always due and the head
was nearly always held. The bench run ``chain_traffic`` (seed 44, ``make bench-extra``) builds
the case: *m* chains of *k* quads at single samples, the table full, and 16 quads of other
positions offered from *a* + 11. It allows 32 edges for the 16 quads.

===============  ====================  ====================  ==========================
chains x quads   16 other quads,       16 other quads,       cycles a parked quad, each
                 610ca71               782ab6c               chain (both)
===============  ====================  ====================  ==========================
1 x 12           18 edges              18 edges              14.0
4 x 8            152 edges (fails)     25 edges              20.0
8 x 4            128 edges (fails)     26 edges              40.0
===============  ====================  ====================  ==========================

Removing the hold alone lets a stream of new quads starve the parked ones in two ways: a new
quad that resolves an alias or waits for its token refuses the pick, and a new quad that is
still in stage 1 when a re-decision leaves the read stage aborts it. The scoreboard (782ab6c) now
holds new quads only while a pick is in the pick or read stage, and from such a refused or
aborted pick until the next pick (``pick_refused``). An assertion checks that a candidate never
waits 64 cycles without a pick; with assertions on, the longest wait over the sign-off and extra
runs was 12 cycles. The chains' own rates follow from one re-decision every five cycles, and the
specification's Same-sample loop now gives them.

After the mend, ``reset_links`` read the L2 request link busy after the reset in 5 of 48 resets
against its floor of 8, since quads no longer pile up at the head, and mutant 28 (``wait_gone``
stuck at 1, extra re-decisions) survived. The test now places one reset in four inside a
write-back and one inside a fill response (18 resets, seeds 43 to 50 read 15 to 20), and the
sign-off run ``hold`` ends with a chain of 16 parked quads whose spacing of 14 cycles and whose
other quads' 19 edges the mutant breaks (testbench record).

Clock tree
----------

Every trial ran the tree stage on the ``3_place.odb`` of branch ``wake-conflict`` at 4 threads
in a scratch copy. Arrivals are at SS. The first table is on the placement estimate of
``4_0_tree.odb``; worst SRAM hold is the macros' derated input hold check at FF there.

================================  ==========  ===========  =========  ==========  ==========
Tree stage                        Flop mean   Latest flop  Earliest   SRAM hold   Gate delay
                                                           SRAM pin   at FF       buffers
================================  ==========  ===========  =========  ==========  ==========
flow of 2063f88                   370.0       408.5        240.2      +30.3       177
``c1``: SRAM trunk of their own   348.8       388.4        242.4      +17.0       177
``c2``: ``c1``, split over 60 ps  348.2       372.8        243.2      +15.1       253
``c3``: ``c2``, trunk in SLVT     336.8       361.4        245.7      +13.6       254
``c4``: ``c3``, split over 50 ps  336.9       363.6        226.0      +15.3       189
``c5``: ``c3``, SRAM 5 ps margin  336.0       359.6        232.3      +17.9       254
================================  ==========  ===========  =========  ==========  ==========

The SRAM branches had hung 14 of their first repeaters on the net of a BUFx10 that also drives
both roots of the tree. They now hang on ``clock_sram_trunk``, a BUFx16f beside that driver, and
no branch may use a net between the port and the roots (``c1``). The repair's LVT BUFx10 on the
trunk becomes a BUFx16f SLVT (``c3``), which took every flop about 12 ps earlier. With the SRAM
arrivals no longer pushed late by the roots' load, the SRAM input hold margin fell, so each
branch must now come at least 5 ps before its target (``c5``).

The split targets the tail that the port skew mend build showed once routed. There the level-4
buffer ``clkbuf_4_14__f_clk`` drove 15 leaves and 5 gates: 92.3 ps of slew on the estimate and
180.4 ps on the extraction, 58.9 ps of wire delay against 23.9, and its 203 flops came at 420 to
436 ps against 399 ps for the next. The trials above split any buffer over 60 ps of load slew
once. Taken to the second global route, that doubled the load of some level-2 nets, whose slew
then read 327 ps on the global route's estimate (94 ps on the placement's). A build started with
one pass (``f1``) was stopped in detailed routing for that reason. The second table compares
rules for the split on the second global route, with the clock report on its estimate, which
for the flow of 2063f88 read 432.3 ps against 435.6 ps routed and extracted on the mended RTL.

======================================  ===========  ===========  ========  =======  ======
Split rule, second global route          Flops        SRAM pins    Skew      Setup    Hold
======================================  ===========  ===========  ========  =======  ======
none (flow of 2063f88)                  344.1-432.3  243.9-287.0  188.4     -48.3    +10.1
one pass (``c5``)                       319.0-414.1  235.0-264.3  179.1     -50.1    +9.3
one pass, one split to a parent of at   318.1-431.9  231.8-271.8  200.0     -28.9    +8.4
most four loads (``v1``)
three passes, parents split in turn     322.2-400.7  231.7-271.6  169.0     -52.7    +10.1
(``v2``)
no split, trunk and margin (``v3``)     312.4-414.5  235.4-273.6  179.2     -40.5    +10.0
======================================  ===========  ===========  ========  =======  ======

``v2`` entered the flow (0b160e8). Its latest flops sit behind scoreboard entry gates whose
level-4 buffer still reads about 80 ps from its output to its leaves on the global route's
estimate, against about 40 ps on the placement's, so the gate delay buffers chosen on the
placement estimate come late there.

The build of 0b160e8 from an empty folder (``f2``, 10 threads, 1 h 47 min to the views) read
-10.4 ps of setup, -0.03 ns of TNS and +10.1 ps of hold at the second global route, and 405.7
and 173.7 ps on the clock report's global route estimate. Once routed and extracted, its clock
report read 436.4 ps of insertion and 209.6 ps of skew at SS. The third split pass had split
both level-1 buffers. One copy stood between its two loads, 35 um apart, and was reached by
64.1 ps of wire at 193.8 ps of slew, and the root's own net read 47.8 ps::

    jump clkbuf_0_clk                       7 loads out 134.3 wire 47.8 slew 148.5
    jump clkbuf_1_0_0_clk_split             2 loads out 211.9 wire 64.1 slew 193.8
    jump clkbuf_2_1_0_clk                   4 loads out 314.1 wire 20.2 slew 69.4

The fill unit's buffer entries behind it came 118 ps after the bank read data flops that feed
them at FF, and after the ECO stage 171 endpoints still missed hold by up to 17.7 ps. The split
now leaves the root and level-1 buffers whole (8b5c721), and the design was built again from an
empty folder.

Build
-----

The build of 8b5c721 from an empty folder (``make build/flow/6_final.gds handoff-views
THREADS=10``) took 1 h 39 min to the views. Its tree stage split 21 buffers in two passes and
added 342 gate delay buffers, and every SRAM group came 5 to 30 ps before its target. The second
global route read -57.0 ps of setup and -11.2 ns of TNS, nearly all on input paths whose budget
counts from a reference register that the stage chose on unannotated wires, and +9.9 ps of hold.
The router took 56 min at 37.1 GB and left no violation after five iterations. The ECO stage
started at -80.2 ps of setup (278 endpoints) and -1.6 ps of hold at FF, and ended at +10.5 and
+0.1 ps with 1,268 swaps. The views were committed as 09634ea, and ``make signoff THREADS=10`` ran
on a clean checkout of it over the build, with no stage run again.

==========================  ==================  ==================  ==================
Figure                      port skew mend      build ``f2``        this build
                            build               (0b160e8)           (8b5c721)
==========================  ==================  ==================  ==================
starting utilization        55.40% (fails)      54.78%              54.78%
clock insertion, SS         435.6 ps            436.4 ps            402.2 ps
skew with SRAM pins, SS     192.8 ps            209.6 ps            174.4 ps
flop skew, SS               88.8 ps             not read            82.6 ps
clock insertion, TT         351.1 ps            not read            326.6 ps
skew with SRAM pins, TT     166.7 ps            not read            147.4 ps
clock insertion, FF         309.3 ps            not read            289.1 ps
port register skew, SS      17.5 ps             not signed off      26.0 ps
setup, SS                   +7.8 ps             +6.8 ps (ECO)       +10.5 ps
hold, FF, func              +5.80 ps            -17.7 ps (ECO)      +0.1 ps
hold, FF, shift             +5.80 ps            not signed off      -6.3 ps (fails)
hold buffers                1,055               not read            1,032
==========================  ==================  ==================  ==================

The sign-off run ends in SIGNOFF FAIL: 27 checks pass, and ``slack`` fails on one endpoint::

    fail hold/shift/FF: -0.006299 ns (at least 0), scan_in[14] to u_scoreboard.g_entry[21].qx[9]$_DFF_P_/SI; 1 of 32640 endpoints miss, by 0.006299 ns in all

The capture flop sits behind the entry gate of a scoreboard entry, whose branch comes 59 ps after
the port budgets' reference register at FF. The routed ECO stage times ``func`` alone. A
shift-mode session in OpenROAD would not have seen the path either: with ``scan_en`` held at 1,
OpenSTA passes no clock edge through a clock gate, so the flops behind the gates are untimed
unless the gates' own test enables are set to 0 in that session, as ``flow/report.tcl`` does.
Of the project's own checks, only the clock report fails (the starting utilization passes at
54.78%).

What was not done
-----------------

- The shift-mode hold miss is not mended in this build. A stage that puts hold delay cells on the
  failing endpoints of the routed design in shift mode and routes them was started on a copy of
  the build, but had not finished when this record was written.
- Clock insertion at SS and skew at every corner still miss their limits, and neither reaches the
  382.8 and 147.9 ps at SS of the build before the mends.
- The flow's repair stages choose the port budgets' reference register on unannotated wires, so
  their input and output budgets lie up to 42 ps off the sign-off run's; only the ECO stage reads
  the extraction first.
- ``chain_traffic`` was run at LANES = 2 in the bench; LANES = 6 was run only in a scratch copy of
  the testbench on the RTL before the mend.
