Third pass: power grid, repair on global-route parasitics and the ECO's memory
==============================================================================

This pass reran the flow from synthesis with the RTL of 489fb31, the flop mapping of e37c7a7 and
the split-gate tree of 8f8135e, with a new power grid, and changed the global route and ECO
stages from what four experiments on the second pass's databases showed. Over two sessions it
went through global routing, a repair round on the new routes, detailed routing to no violation,
finishing, GDS and the whole sign-off run with the project's own checks. The ECO stage was left
out (``ECO=0``) for time. The stages from the floorplan to global routing ran with
``THREADS=10`` and detailed routing with 13; each experiment names its thread count.

Power grid
----------

The second pass's ``signoff run --only ir`` read 6.39% on VDD and 7.80% on VSS at the tag macro
and 3.4% at the cells. The analysis script that the sign-off run wrote (its sources, cell powers
and layer resistances) was run again on the same routed database with only the grid rebuilt
(``pdngen -ripup``, then the variant), one thread, one net at a time. With the unchanged grid it
gave the sign-off run's figures exactly (44.8 mV on VDD and 54.6 mV on VSS at the tag macro).

======================  ==========================  ===============================
M7 core / M8 pitch      worst cell drop (VDD, VSS)  worst macro drop
======================  ==========================  ===============================
21.6 / 21.6 um, before  24.0 mV, 23.1 mV            54.6 mV VSS, tag macro (7.80%)
10.8 / 10.8 um          10.8 mV, 10.8 mV            15.9 mV VSS, hold macro (2.27%)
5.4 / 5.4 um            8.1 mV, 7.9 mV              10.3 mV VSS, hold macro (1.47%)
21.6 / 5.4 um           9.0 mV, 8.7 mV              10.7 mV VSS, hold macro (1.53%)
======================  ==========================  ===============================

The drop map of the old grid had its peak (24 mV) in the cells between the hold and tag macros,
and 10 to 15 mV along the north and south edges; the bank macros stayed under 14 mV. The tag
macro's M7 straps crossed no M8 strap, and the core's M7 straps met the M8 straps only every
21.6 um. M8 carries no signal, so its straps now stand at 5.4 um (``flow/grid.tcl``), which takes
no routing track; the M7 pitch stays at 21.6 um. The limit is 2% (14 mV). These are figures of
the analysis on the second pass's routing with a rebuilt grid, not of a sign-off run on a design
built with the new grid.

Global route: layer adjustments
-------------------------------

The second pass's detailed routing spent its time on end-of-line and cut-spacing misses on M2 to
M4, while M7 carried 6% of its tracks. Global routing of the second pass's tree stage
(``4_cts.odb``), two threads:

====================  ========  ============  ==========  ==========  =========  ========
M2 / M3 adjustment    overflow  wire          M2 usage    M3 usage    setup SS   hold
====================  ========  ============  ==========  ==========  =========  ========
0.30 / 0.25 (before)  0         1,129,371 um  334,675 um  466,064 um  -192.4 ps  -16.5 ps
0.50 / 0.40           0         1,158,714 um  264,555 um  380,802 um  -211.7 ps  -41.2 ps
====================  ========  ============  ==========  ==========  =========  ========

The new setting (``flow/grt_layers.tcl``) moves 16% of the M2 and M3 wire to M4 to M7 for 2.6%
more wire and 19 ps worse setup on the routed estimates. Whether it shortens detailed routing is
not yet measured.

Setup repair on global-route parasitics
---------------------------------------

On the second pass's global-route database, ``repair_timing -setup -repair_tns 0`` on the routed
estimates (two threads, no incremental routing) took the worst slack from -192.3 ps to -133.2 ps
in 50 moves, -96.4 ps in 150 and -71.6 ps in 323 (about 40 minutes), always on the scoreboard's
``pick_qx`` and ``replay_qx`` registers. The global route stage now repairs slew, then setup for
at most ``GRT_SETUP_MOVES`` (150) moves, then hold at SS, TT and FF with a 10 ps margin, and
legalizes (``5_0_grt``); a stage of its own routes the result again (``5_1_grt``). A second
``global_route`` in the same session did not serve: in this pass's first try, and in a test on
the second pass's database, the timing after it warned of missing routes to the pins of the
moved and new cells' nets (EST-0026) and read -204.7 ps, so the stage was split. The same
database routed in a session of its own gave no such warning (third pass table below).

ECO on the second pass's routing
--------------------------------

``flow/eco.tcl`` ran on the second pass's routed database with SS, TT and FF loaded and the scan
ports' hold on the core clock (``constraints/shift_ports.sdc``), four threads. Extracted timing
before repair: setup -262.2 ps, hold -19.3 ps, TNS -84.5 ns. Repair: 46 buffers and 3 resizes for
58 slew and 3 capacitance misses, 539 hold buffers for 503 endpoints; 588 cells changed and 1,170
nets to route again. Its detailed routing reached 20% of the first iteration after 15 minutes at
36.4 GB, and the kernel's out-of-memory killer stopped it at 41.9 GB (47 GB machine, other runs
holding about 6 GB). From this:

- hold at all three corners, and on the scan ports, is now repaired at the global route stage on
  its parasitics, so that the ECO has little left to change;
- the ECO routes only when its repair changed a cell, and needs the machine to itself;
- the ECO's detailed routing is retried after DRT-1231 with the named cells' nets unrouted.

The scan ports' hold: the flow constraints put ``scan_in`` and ``scan_out`` on the ring clock,
and the ring-to-core hold false path then left their paths into and out of core flops without a
hold check. The first pass's sign-off run missed shift hold there (-12.7 ps at ``scan_in[11]``).
``constraints/shift_ports.sdc`` adds a minimum delay on the core clock, as the shift mode's
constraints have it, for the global route and ECO stages.

Third pass, stage by stage
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 60 20

   * - Stage
     - Result
     - Log
   * - synthesis
     - 82,905 cells, 14,060 flops, 164 clock gates, 21 macros
     - ``1_synth.log``
   * - placement
     - 96,161 cells, 57.1%, setup -3.85 ps, TNS -5.7 ps at SS
     - ``3_place.log``
   * - tree
     - 164 gates ICGx4 SLVT, 25 gates split, 21 SRAM buffers moved up a level; setup -218.6 ps before repair at a split gate's enable (``u_issue.u_slot_gate_clone_1/ENA``)
     - ``4_0_tree.log``
   * - tree repair
     - setup -13.06 ps, TNS -40 ps at SS; hold +8.0 ps after 7,261 hold buffers at SS and FF; 68 minutes
     - ``4_1_cts.log``
   * - shift repair
     - shift hold -99.1 ps to +10.0 ps, 624 hold buffers
     - ``4_2_cts_shift.log``
   * - global route and repair (``5_0_grt``)
     - 0 overflow, 1,113,595 um on 102,521 nets; before repair setup -243.4 ps, hold -29.1 ps at SS, TT and FF; slew repair (125 slew and 3 capacitance misses, 218 buffers); 150 setup moves and the final phase (2,370 resizes, 2,305 of them to a faster flavour): -113.0 ps on the first route's estimates; 1,193 hold buffers for 1,506 endpoints, +10.0 ps on estimates; 32 minutes
     - ``5_0_grt.log``
   * - global route again and repair (``5_1_grt``)
     - routed anew: 0 overflow, 1,136,372 um on 104,023 nets, setup -187.1 ps, TNS -73.8 ns, hold -20.3 ps; slew repair with the test pins freed (100 slew and 3 capacitance misses, 176 buffers, 22 resizes), 460 hold buffers for 374 endpoints, incremental route: setup -187.1 ps, TNS -66.1 ns, hold +8.8 ps, 32 pins over the slew limit (worst 551.6 ps at ``_142549_/A``); 21 minutes
     - ``5_1_grt.log``

Clock on the repaired tree stage (``make clock-report CLOCK_DB=build/flow/4_1_cts.odb``, on
placement estimates; the second pass's routed tree read about 27 ps more at SS than its
estimate):

======  =================  =================  ============================
Corner  Flops              SRAM clock pins    Insertion / skew (all sinks)
======  =================  =================  ============================
SS      276.9 to 324.4 ps  261.2 to 301.9 ps  324.4 ps / 63.3 ps
TT      219.0 to 259.1 ps  207.5 to 245.2 ps  259.1 ps / 51.6 ps
FF      189.1 to 227.5 ps  180.3 to 216.8 ps  227.5 ps / 47.2 ps
======  =================  =================  ============================

Setup on the routed estimates went from -113.0 ps after repair to -187.1 ps once the repaired
and legalized design was routed again, and hold from +10.0 ps to -20.3 ps: the repair saw the
first route's wires, and the 1,193 hold buffers and 2,370 resized cells had none of their own.
The new route also showed 258 lines of slew misses up to 749 ps. Their worst nets were the
inverted ``test_mode`` net (an INVx1 driving ten loads over about 150 um) and the scan enable's
branches to the split clock gates (up to 597 ps). The flow constraints hold ``scan_en`` and
``test_mode`` at 0 by case analysis, and ``repair_design`` passes over nets that it takes for
constants, so no stage had ever buffered them, while the timer still reports their slew. The
``5_1_grt`` stage now repairs slew with the two ports freed from case analysis, then hold, and
routes the changes incrementally in the same session (``global_route -start_incremental`` and
``-end_incremental``). The ECO stage frees them in the same way. After the round, 32 pins remain
over the limit, the worst on the two-pin net ``u_fill_evict.l2_req_data[251]`` (551.6 ps), which
``repair_design`` did not take up; the ECO stage repairs again on extracted parasitics.

Detailed routing
----------------

``5_2_route`` ran with ``THREADS=13`` and ``ROUTE_END_ITER=30`` on the ``5_1_grt`` database and
converged to no violation in eight iterations, in 3 h 27 min at a peak of 39.4 GB. The first two
iterations overlapped a CI run on the same machine.

=========  ==================  ==================  =======
Iteration  Violations, pass 3  Violations, pass 2  Minutes
=========  ==================  ==================  =======
0          34,037              41,523              38.6
1          6,132               8,160               62.4
2          4,680               6,662               50.9
3          138                 255                 30.8
4          7                   19                  5.9
5          2                   6                   5.5
6          2                   6                   3.9
7          0                   0                   8.8
=========  ==================  ==================  =======

The M2 and M3 adjustments of this pass (0.50 and 0.40) cut the violations of every iteration by
a quarter or more, but not the time: the second pass took 3 h 13 min at ten threads. The routed
wire is 949,504 um (M2 127,506, M3 228,236, M4 215,367, M5 199,289, M6 110,371, M7 68,733) with
1,200,580 vias.

The ECO stage was not run in this pass (``make signoff ECO=0``): with the route at 3 h 27 min, its
repair and routing (about an hour) would not have left the sign-off run time within the session.
The routed database went to finishing as it stood.

Setup in the scoreboard
-----------------------

Every path worse than -150 ps at global route ends in the scoreboard. The pick path starts at the
``live``, ``parked`` and ``recheck`` flops, forms the 64-entry candidate vector, runs a rotating
64-way priority pick (two prefix trees and a zero test), gates the read port with that zero test
and then selects the picked entry's 45-bit word through a one-hot AND-OR select whose select lines
need a 45-load buffer tree: about 1,105 ps of data path at SS. The alias path
(``ambiguous`` to ``s1_match``) chooses each result from conditions that each need a 64-wide
reduction of ``s1_match``. A restructured read port (branch ``scoreboard-timing``, commit
df3752a, not merged) takes the request vectors straight from their flops, picks in groups of
eight and gates only the replay side with the zero test. On the scoreboard synthesized alone
with ``flow/synth.tcl`` and timed at SS with a stand-in for repair buffers, the pick path went
from 1,023.5 ps to 931.1 ps, with the same 14 logic cells; the alias path (985.7 to 967.6 ps,
within the synthesis noise) and the stage-1 match and decision paths (about 1,000 to 1,060 ps)
did not change. The bench passed 16 of 16 runs with identical figures, and coverage and mutants
stayed at 98.96% of lines, 98.57% of branches, 27 of 30 and 19 of 20. Since it does not close
the scoreboard's paths and the frozen RTL needs a change with a clear gain, it stays out of this
pass. A same-cycle 64-entry pick seems to need about 930 ps at SS; arbitration over the 32 hold
slots or an early pick from the issue unit's retire signal are the candidates for the next RTL
change.

Sign-off run
------------

``signoff run signoff/rop_slice.toml`` in full on the routed design (``make signoff ECO=0``, its two
halves side by side), recorded in ``runs/signoff.csv``. With the pending list of the first pass
it ended in SIGNOFF FAIL with routing, DRC, LVS and the RTL comparison failed only because their
pending rows named no miss. Those rows were removed (c738a9d) and the run repeated with the same
build and the same figures. It ended in SIGNOFF OPEN (not signed off): 24 checks pass, and
slack, electrical, clocks and ir stay open under their pending rows. The figures:

===========  ==========================================================================
Check        Result
===========  ==========================================================================
routing      0 router violations, 949,504 um of wire (the first pass: 6,417 violations)
drc          no judged marker in the 72 of the die's 360 windows that the deck ran on
lvs          no short or open in the traced metal (the first pass: 430 shorts)
rtl, equiv   every comparison passes, with ``scan_en`` at 0 (the first pass: all 300
             outputs differed)
slack        setup at SS -235.9 ps (1,195 endpoints, TNS -99.9 ns) on the scoreboard's pick
             path; output setup -84.7 ps at ``l2_req_data[251]``; hold at FF -2.9 ps on 13
             endpoints, and -4.2 ps in shift on 16
electrical   112 pins over the 320 ps slew limit at SS, worst ``_142549_/A`` at 608 ps; one
             pin 0.9 fF over its capacitance limit
clocks       clock-pin slew at TT 103.7 ps on 40 of 14,062 pins against 60 ps
ir           VSS 2.21% (15.5 mV) and VDD 1.83% at the SRAM clock buffer of bank 6, at the
             core's north edge (the first pass: 6.93% and 5.34% at a hold macro)
===========  ==========================================================================

The project's own checks on the final netlist and database: chains (16 of 878 to 879 flops,
0.11%), scan shift (2,068 bits with no mismatch and no X), collar depth (at most one cell at every
SRAM pin), utilization (53.92% at the floorplan, 61.39% routed without fill), SLVT share (2.22%
of the cells, 4.80% of the area), the reset simulation and the floorplan rules pass. The clock
report fails at SS: insertion 362.8 ps and skew 89.4 ps over flops and SRAM clock pins, against
350 and 80 (TT 294.5 and 76.7, FF 260.9 and 71.0 pass). The routed tree reads 38 ps more at SS
than its placement estimate.

The slew misses, the capacitance miss and the few hold misses are what the ECO stage repairs on
extracted parasitics; it was not run. The worst slew net, ``u_fill_evict.l2_req_data[251]``, is
a flop's inverted output driving a synthesis buffer 41 um away with an INVx1, and it also gives the
output setup miss. Setup needs the RTL change discussed above.

Not run in this pass
--------------------

The ECO stage (``5_3_eco`` and ``5_4_eco_route``): detailed routing took 3 h 27 min, and the
repair and its routing (about an hour) would not have left the sign-off run within the session.
Its split into two sessions is therefore untried past the unrouted-net count, which was seen to
read 0 on a routed database and 3 after three nets' wiring was taken off.
