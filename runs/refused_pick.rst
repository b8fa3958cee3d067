Refused pick, shift-mode hold and rebuild
=========================================

The rebuild of the parked-chain mends failed sign-off on one hold endpoint in ``shift`` at FF,
and the scoreboard could stop taking quads for good after a refused pick whose only candidate was
then released. The scoreboard now ends the hold of new quads once no candidate is left, the flow
has a routed hold ECO for the shift mode, and the design was built once more from an empty folder.
That build's sign-off run ended in SIGNOFF FAIL on clock-pin slew at TT (Build and sign-off
below); the run record Clock-pin slew and the flavour ECO's clock drivers gives the rebuild that
followed.

Refused pick
------------

A quad parked as its blocker's quad reached stage 2 was woken twice: by the arrival, before its
wait entry was written (``arrival_pending``), and on the next edge by the wait write, which found
the blocker already retired (``wake_gone``). The second wake came on the edge on which the quad
was picked, and a wake wins over the pick's clear, so its recheck bit stayed set through its own
re-decision. A new quad that waited in stage 2 for its token in that cycle refused the pick
(``pick_refused``). The re-decision then released the quad, no candidate was left, and
``pick_refused`` cleared only on a pick, which needs a candidate. New quads were held at the head
for good.

The hold now also ends on the edge after no candidate is left (``cec7f75``), since no pick can
come. An assertion checks that a quad at the head never waits 72 cycles while stage 1 is free and
no alias pair or spare slot holds it, the bound of a candidate's wait for a pick (64 cycles, also
asserted) with its pick and read. The bench run ``refused_pick`` (seed 45, ``make bench-extra``)
plays the case of the report and two variants of it (testbench record, Refused pick beside new
quads):

======================  ======================  ======================
Case                    2782fee                 cec7f75
======================  ======================  ======================
T3 *a* - 1, Q3 *a* + 2  3 of 16, then stopped   16 in 20 edges
T3 *a*, Q3 *a* + 2      3 of 16, then stopped   16 in 20 edges
T3 *a*, Q3 *a* + 3      3 of 16, then stopped   16 in 20 edges
======================  ======================  ======================

With the mend all 22 runs of ``make bench-extra`` pass at two lanes, ``chain_traffic`` keeps 18,
25 and 26 edges and 14.0, 20.0 and 40.0 cycles a parked quad, and the sign-off's bench (16 of 16),
coverage and mutants (30 of 30, 19 of 20, survivor 107) pass (``signoff run --only`` on
``cec7f75``, 4 threads). The second wake of a quad on its own pick edge is left as it is: it costs
at most one extra re-decision, which finds the quad released or parks it again.

Shift-mode hold ECO
-------------------

The flow's repair stages time the shift mode on placement and global-route estimates only, and
the routed ECO stage swaps flavours for ``func`` alone. A stage after the flavour swaps now times
the routed design in ``shift`` at FF on its extraction (``flow/eco_hold.tcl``), with the clock
gates' test enables set to 0 in the session, since OpenSTA passes no edge through a gate whose
test enable is held at 1. It puts a delay cell on each scan input, and on each data input whose
path starts at a port, that is below 3 ps of hold, and steps the cell up to the margin. Data
inputs from other flops are listed and left, since the session does not time functional setup.
The same stage buffers each net that the flavour swaps leave over the slew limit at SS, listed
with its far loads by ``flow/eco_slew.tcl``. Only the changed nets, and the nets of the cells
beside the new ones, are routed again (``5_6_hold_route``).

The first versions of the stage failed on this build in four ways, each mended before the next
run:

- After the flavour swaps, detailed routing of the seven hold cells stopped on DRT-1231 at the
  scan enable pin of ``u_xbar.g_read[1].destination[3]``, a flop far from every new cell whose
  neighbourhood was unchanged. Placing the fill anew only around the new cells, and moving the
  stage ahead of the swaps, did not change that, so the pin is not an effect of either.
- With fixed windows of fill taken out around each new cell, the legalizer found no site for the
  slew buffer beside a port register at the core's top edge (DPL-0036), since such windows held
  gaps of a few sites only. Each new cell now moves onto the nearest gap in the fill that is wide
  enough for it (0.3 to 6.8 um here), and only that gap's fill is taken out.
- A retry in the session that stopped, after taking the wiring off the pin's net, kept the first
  router's state: its first iteration left 30,181 violations and it ended with 1,112 after 40
  iterations. Each attempt now runs in a session of its own.
- A scratch trial on the build of 8b5c721 showed that the router's first iteration covers the
  whole die even for a few open nets (20% in 4 min 46 s at 27 GB). The stage routes only when a
  net is open.

In the build, the stage read -6.0 ps of hold in ``shift`` at FF on 7 endpoints before it, and
placed 13 delay cells and 12 slew buffers (after: +1.8 ps on its estimate of the new nets). The
first two routing attempts stopped on DRT-1231 at the scan enable pins of two scan enable tree
nets (``scan_enable_tree_0_184_net``, ``scan_enable_tree_0_607_net``), and the third routed with
those two nets' wiring taken off.

Build and sign-off
------------------

The RTL of 669f957 was built from an empty folder to the route at 10 threads (1 h 34 min). The
second global route read -40.3 ps of setup and -2.38 ns of TNS, and the router left 0 violations
after 9 iterations (56 min 46 s, 37.1 GB). The hold ECO, mended as above, then ran once from the
route on the flow of ec6c548. The flavour ECO read -75.5 ps of setup before it and +9.6 ps after
1,816 swaps, with +2.0 ps of hold at FF. The views were committed as 1b58694, and
``make signoff THREADS=10`` ran on a clean checkout of ec6c548 over the build with no stage run
again. A first sign-off run, stopped once its ``slack`` check had read, failed only on the stale
pending row of the shift-mode hold, which was then taken out.

==========================  ==================  ==================
Figure                      build of 8b5c721    this build
==========================  ==================  ==================
cells after synthesis       86,141              86,195
starting utilization        54.78%              54.75%
setup, SS                   +10.5 ps            +9.1 ps
hold, FF, func and mbist    +0.1 ps             +2.0 ps
hold, FF, shift             -6.3 ps (fails)     +2.0 ps
clock-pin slew, TT          38.0 ps             76.9 ps (fails)
port register skew          26.0 ps             46.8 ps
clock insertion, SS         402.2 ps            448.8 ps
skew with SRAM pins, SS     174.4 ps            216.1 ps
hold buffers                1,032               1,493
==========================  ==================  ==================

The sign-off run ends in SIGNOFF FAIL: 27 checks pass, and ``clocks`` fails::

    fail slew/func/TT: 76.901 ps (at most 60), u_scoreboard.g_entry[6].qx[5]$_DFF_P_/CLK; 9 of 14591 pins over

The net is the output of an entry gate clone (``u_scoreboard.g_entry[6].u_enter_gate_clone_1``,
17 loads). It is a clock net, so the hold ECO did not take its wiring off, but the third routing
attempt worked over the whole die. Whether the tree of this placement or that routing made the
slew was not read.

What was not done
-----------------

- The clock-pin slew miss is not mended, and its cause is not read.
- Clock insertion and skew are worse than on the build of 8b5c721, whose figures stay the best.
- The README rows marked as the build of 8b5c721 were not copied from this build's own checks,
  which passed.
- ``refused_pick`` was run at LANES = 6 only in scratch copies.
