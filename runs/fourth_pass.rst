Fourth pass: estimates, hold buffers, port and collar placement, IR drop and the ECO route
==========================================================================================

This record covers the physical changes made after the third pass's sign-off run, each judged on
that pass's databases or on a trial of the changed flow from the third pass's synthesis (RTL of
489fb31, ``THREADS=4``) through placement and the clock tree. The scoreboard's RTL change is
recorded in ``scoreboard_timing.rst``; the flow has not yet run on it.

Placement estimates against the extraction
------------------------------------------

``scripts/correlate.tcl`` times one database at SS in the functional mode twice: with the
extraction that sign-off uses (its SPEF) and with the flow's placement estimate.
``scripts/compare_spef.py`` then compares the two net by net. On the third pass's final
database (the same netlist both times), the extraction held more wire than the estimate:

=======  ======  ==================  ==================  ==================
Nets     Count   C, extracted/est.   R, extracted/est.   Estimate on
=======  ======  ==================  ==================  ==================
signal   37,434  1.269               1.204               platform signal RC
clock    640     1.067               1.481               M5
=======  ======  ==================  ==================  ==================

Only nets whose estimate holds at least 0.5 fF count.

``flow/wire_rc.tcl`` scales the estimate's wire resistance and capacitance by these ratios. Over
the 100 worst setup endpoints of the extraction (``runs/excerpts/correlation_100.csv``):

==============================  ===========  =======================  ==============
Estimate                        Worst slack  Gap to extraction, mean  Range
==============================  ===========  =======================  ==============
extraction (sign-off SPEF)      -235.9 ps
before (platform RC)            -62.6 ps     163.1 ps kinder          117.7 to 238.8
after (``flow/wire_rc.tcl``)    -191.5 ps    73.0 ps kinder           15.4 to 163.9
==============================  ===========  =======================  ==============

The rest of the gap lies on long nets of the scoreboard, whose extracted delay is set by the
resistance along the routed path to a far sink (for example ``place8877``, 117 ps into a
BUFx12f on 19 fF, and OR3x1 cells at about 127 ps behind 30 fF nets). The per-net ratio of total
resistance is below one on those nets, so a single scale factor does not reach them. The estimate
is therefore still about 73 ps kinder than the route on average, not within 30 ps, and the
scoreboard keeps the +150 ps placement margin of its judgement rule.

Hold buffers by path
--------------------

``scripts/hold_classes.tcl`` follows every chain of hold buffers in a database to the pins it
serves. On the third pass's final database (9,621 hold buffers, all BUFx2, in 5,890 chains):

=================================================  ======  =======
Class (sinks behind the chain)                     Chains  Buffers
=================================================  ======  =======
scan input of the next flop on a chain             2,313   3,451
logic whose outputs drive logic                    1,173   2,379
input port through its buffer to logic             478     1,333
SRAM input pin (behind the collar)                 1,164   1,221
flop data pin                                      333     407
logic feeding a flop, scan input or SRAM pin       429     830
=================================================  ======  =======

Three classes were fixed at their cause:

- Scan links. The chains were stitched in placement order before the tree, so neighbours on a
  chain hung on different clock leaves. ``flow/restitch.tcl`` stitches each chain again after
  the tree, run by run between its lockup latches, with the leaves in Hilbert order and the flops
  of a leaf in order. On the third pass's tree the links across leaves went from 8,013 to 1,763,
  and the scan inputs with negative hold slack at FF (placement estimates, before any repair)
  from 770 (-9,449 ps in all) to 107 (-1,147 ps).
- SRAM inputs. The collar paths are placed beside their pins and kept from repair (below), and
  the macros are clocked ahead of their flops (clock tree section).
- Delay per cell. Hold repair now frees the kit's HB delay cells; the resizer's own choice by
  delay per area is then HB4xp67 rather than BUFx2 (``report_buffers``).

Port registers and collar paths
-------------------------------

Every port register is moved to its pin after global placement, into the nearer channel where
abutting macros lie under the pin, and ``check-floorplan`` now fails a port register more than
20 um from its pin. On the third pass's final database it fails 162 of 558 (the
``l2_req_addr`` registers lie up to 147.6 um from their pins); after the move and legalization on
that pass's global placement the farthest lies 18.8 um away.

Each collar cell, with the flops of its pin's functional path, is moved beside its SRAM pin.
``place.tcl`` puts loads off that path (the BIST comparator on read data, other logic on a
flop's output) behind a buffer of their own and marks the path's nets dont_touch, so that no
repair or hold buffer can become a second cell there. On the trial, 5,275 nets were kept and
1,253 of them had other loads moved behind a buffer. ``check-collars`` now counts every cell on
the path, buffers included: on the third pass's netlist it fails 1,829 of 3,992 pins (up to seven
cells, 3,799 of them hold buffers), and a planted buffer is caught.

Static IR drop
--------------

The third pass's drop peaked at 2.21% on VSS at ``clock_sram_bank_6_low`` (75.2, 140.9 um), on
the M1 rail of the channel's top row. The drop fell by 1.3 mV for each 0.3 um east along that
rail, towards the M5 strap at 79.4 um. The strap at 74.0 um lay inside the 1 um halo of the west
macro and was not built, so the channel's western cells, with the SRAM clock buffer, the port
buffers and the L2 port registers, drew their current along the rail for up to 5.1 um. The M5
pitch of 5.4 um left 3.4 to 5.2 um from a channel side to the nearest strap in every bank channel.

The sign-off command's own IR scripts were run again on the third pass's routed database with
only the grid rebuilt (``pdngen -ripup``, then ``flow/grid.tcl``'s grid), one net at a time:

=====================  ==============  ==============  ================================
M5 strap pitch         VDD             VSS             Worst instance
=====================  ==============  ==============  ================================
5.4 um (third pass)    1.83% 12.8 mV   2.21% 15.5 mV   ``clock_sram_bank_6_low``
2.7 um                 1.51% 10.5 mV   1.48% 10.4 mV   hold macros (8.8 mV at the buffer)
=====================  ==============  ==============  ================================

The control row equals the sign-off run's figures. With straps every 2.7 um both nets keep 0.49
points of margin. The vias that the rebuilt grid could not place over the existing signal wires
are missing from these figures, so they read slightly high. The cost is about 3.5% more of the
M5 tracks and twice the M2 to M5 via stacks; its effect on routing is judged at global route.

Trial of the flow through the clock tree
----------------------------------------

The changed flow ran from the third pass's synthesis (82,905 cells) with ``THREADS=4`` to
placement and with 8 threads for the tree, in three builds: ``p4`` (flow of c41848c), ``p4b``
(6719df7 without the split buffers' placement at the driver) and ``p4c`` (``p4b``'s placement,
the tree of the landed flow). Figures are on the calibrated placement estimates, which read
about 70 ps more than the old estimates on the worst paths, so they are not comparable with the
third pass's placed figures.

============================  =====================  =====================  ===================
Stage                         p4                     p4b                    third pass (old RC)
============================  =====================  =====================  ===================
global placement, setup       -863.5 ps              -690.2 ps              not read
placement, setup / TNS        -92.1 ps / -28.4 ns    -107.3 ps / -48.8 ns   -3.85 ps / -5.7 ps
placement, cells / util.      100,193 / 58.4%        100,993 / 58.5%        96,161 / 57.1%
slew misses after placement   8 pins, worst 461 ps   3 pins, worst 487 ps   not read
============================  =====================  =====================  ===================

In ``p4`` the slew misses were the test mode tree's and scan enable tree's top nets (no root
buffer) and a collar flop whose kept net also fed far loads; the root buffers and the split of
other loads fixed both in ``p4b``. Its three misses are on kept nets whose split buffer stood at
the loads; the landed ``place.tcl`` puts that buffer at the driving pin, not yet run.

The worst path at placement is ``u_order_in.order_ready``, whose register now stands at its pin on
the east edge while the credit logic that feeds it stays in the scoreboard. Holding the port
registers and collar cells at their pins through global placement, so that the placer would pull
their logic along, made global placement diverge (GPL-0305, 5,951 cells held at piled-up spots),
so they are moved after it.

The tree stage (``4_0_tree``), clock report on placement estimates:

========================  ========================  ========================
Corner                    p4b (SRAM advance moves)  p4c (one level, landed)
========================  ========================  ========================
SS, insertion / skew      444.6 / 149.0 ps          402.6 / 77.6 ps
SS, flops                 331.8 to 444.6 ps         331.8 to 401.4 ps
SS, SRAM clock pins       295.7 to 436.8 ps         324.9 to 402.6 ps
TT, insertion / skew      349.8 / 119.3 ps          328.6 / 75.2 ps
FF, insertion / skew      304.1 / 107.4 ps          292.2 / 75.5 ps
tree stage wall time      23.5 min                  2.4 min
========================  ========================  ========================

In ``p4b`` each SRAM clock buffer was moved up the tree until its macro stood 28 ps before its
flops at SS, the advance that the plan's SRAM input hold table needs at FF. Twelve of 21 macros
reached 20 to 36 ps, but the north banks found no upper driver within 40 um and stayed 15 to
29 ps after their flops, and macro pins hung straight on upper nets slowed the other sinks of
those nets: the latest flop went from 401.4 to 444.6 ps. ``flow/cts.tcl`` keeps the third pass's
one-level move. Insertion at SS stays over 350 ps on the calibrated estimate; the skew passes at
every corner at the tree stage but without the 15 ps of margin asked for.

Hold repair alone on the tree stage (SS and FF, 10 ps margin, the HB cells freed):

===========================================  ==========  ==========  ===================
Tree stage                                   p4b         p4c         third pass
===========================================  ==========  ==========  ===================
endpoints below the margin before repair      3,227       3,166       not read
hold buffers inserted                         1,011       875         7,261 (with setup)
endpoints below 0 after, at FF                1,156       1,177
of them at SRAM input pins                    1,137       1,160
===========================================  ==========  ==========  ===================

Of ``p4c``'s 875 buffers, 471 serve input ports, 169 scan inputs and 206 the BIST side of the
collars; the rest serve flops and logic. The misses left are on the kept collar nets, which no
buffer may enter, and on 17 scan inputs fed by collar flops' kept nets (worst -49.0 ps). SRAM
input hold therefore needs the macros clocked ahead of their flops by a branch designed for it,
which neither tree has.

Setup repair after the tree (``4_1_cts``, 8 threads) did not converge: on ``p4b`` it was stopped
after 68 minutes at its first progress line (-340.4 ps, TNS -58.9 ns), and on ``p4c`` after 42
minutes (-345.6 ps, TNS -52.6 ns, 1,775 endpoints), both on ``u_issue.u_slot_gate_clone`` enables.
The 417 copies of the split clock gates spread each gate's enable over several clusters, and
their gating checks count from the gate's earlier clock. The third pass, with 131 copies, took 68
minutes in all to -13.06 ps. Whether the 16-sink clusters or the calibrated estimates slow the
repair is not yet known.

ECO stage
---------

On the third pass's routed database, the ECO stage ran in two sessions (``THREADS=4``):

===================  =============  ===========  ===============================================
Stage                Wall           Peak memory  Result
===================  =============  ===========  ===============================================
``5_3_eco``          6 min 18 s     5.5 GB       74 slew and 1 capacitance misses, 59 buffers, 6
                                                 resizes; 96 hold endpoints, 94 hold buffers;
                                                 159 cells changed, 317 nets to route again
``5_4_eco_route``    stopped at     41.0 GB      fill placed again (113,483 cells), then 0
                     54 min                      violations at 20% of the first iteration and
                                                 1,619,140 at 30%, memory rising from 4.2 to 41 GB
===================  =============  ===========  ===============================================

Without the timer the ECO route still grew to 41 GB, as the second pass's did with it, and the
violations appeared only as it reached the regions past 20%. The repair changed 159 cells, so
the likeliest cause is the fill placed again ahead of the routing around cells and wires that
had been routed with other fill. ``flow/eco_route.tcl`` now places the fill after the routing.
That version has not run yet, so the ECO stage is still open.

Not run
-------

Global and detailed routing, finishing and a sign-off run of the changed flow; the shift-mode
hold repair after the new tree; the ECO route with the fill after it; the scoreboard change
(branch ``sb-redesign``) in the slice. The IR figures come from the third pass's routing with a
rebuilt grid, not from a design built with it. ``make correlate`` was run again on the third
pass's build with the landed target (worst estimate -191.1 ps against -235.9 ps extracted, and
total wire ratios of 0.995 on capacitance and 1.037 on resistance over 44,243 signal nets, so the
calibration holds on totals).
