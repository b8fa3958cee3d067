Runs
====

Every run is at the SS corner with ideal clocks, OCV derates and the locked uncertainties unless
a row says otherwise. Slack is in ps and TNS in ns. Runs that decided something have a record
of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 10 10 10 12 18

   * - Run (commit)
     - Stage reached
     - Setup WNS (func, mbist)
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - first synthesis, 4 lanes (7d2ef95)
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 75,358 cells, 10,635 um2
   * - first synthesis, 2 lanes (7d2ef95)
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 63,518 cells, 9,206 um2
   * - trial, area-driven ABC, 2 lanes (184ac0f with the scoreboard's scan_en joined)
     - placement
     - -1617
     - -2628
     - +36.8
     - not routed
     - not routed
     - 60,335 cells at synthesis
   * - long paths cut in the RTL, area-driven ABC (489fb31, trial)
     - placement
     - -352
     - -151.7
     - not read
     - not routed
     - not routed
     - 63,518 cells at synthesis
   * - CI check, delay-driven ABC (a0cd4ca)
     - global placement
     - -256.3
     - -77.8
     - +17.5
     - not routed
     - not routed
     - 56.9% with taps, estimated parasitics
   * - placement of record, delay-driven ABC (98d6b5a)
     - placement
     - -4.7
     - -0.007
     - +41.1
     - not routed
     - not routed
     - 83,127 cells at synthesis, core 224.640 x 140.400 um, 54.7% at the floorplan

   * - routability-driven global placement (489fb31, 5 threads)
     - placement, global route
     - -0.9
     - -0.0015
     - +41.1
     - 0 (global route)
     - not routed
     - 13,212 um2 of cells placed, 57.7% with taps
   * - timing-driven global placement only (489fb31, 5 threads)
     - placement, global route
     - -0.2
     - -0.0002
     - +41.3
     - 0 (global route)
     - not routed
     - 13,241 um2 of cells placed, 57.8% with taps
   * - CI path with timing-driven global placement only (34fe4a8 flow, 8 threads)
     - placement
     - -0.2
     - -0.0002
     - +41.3
     - not routed
     - not routed
     - 96,457 cells placed, 57.8% with taps

   * - first full pass, placement (9c81ddb flow, 8 threads)
     - placement with scan
     - +0.6
     - 0
     - not read
     - not routed
     - not routed
     - 96,820 cells, 13,284 um2 of cells, 57.9%
   * - first full pass, tree and repair at SS and FF (9c81ddb, 8 threads)
     - clock tree
     - -19.6
     - -0.474
     - +4.6 (SS and FF)
     - not routed
     - not routed
     - 10,104 hold buffers (+3.9% area), 576 more for shift
   * - first full pass, global route (9c81ddb, 14 threads)
     - global route
     - -159.3
     - -55.5
     - -32.0
     - 0
     - not routed
     - 1,057,938 um of wire
   * - first full pass, routed, sign-off run (07efbbd, 14 threads for routing)
     - GDS, sign-off
     - -223
     - -89.7
     - -42.9 (FF)
     - 0 (global route)
     - 6,417 router violations, 241 DRC markers
     - 104,868 cells, 14,558 um2, 62.5%

   * - second pass, placement (1a3de99, 8 threads)
     - placement with scan
     - -4.1
     - -0.006
     - not read
     - not routed
     - not routed
     - 97,468 cells, 13,346 um2 of cells, 56.4%
   * - second pass, SLVT tree and repair at SS and FF (1a3de99, 8 threads)
     - clock tree
     - -25.7
     - -0.042
     - +6.8 (SS and FF)
     - not routed
     - not routed
     - 13,075 hold buffers (+5.0% area), 577 more for shift
   * - second pass, global route (1a3de99, 8 threads)
     - global route
     - -192.3
     - -52.4
     - -16.5
     - 0
     - not routed
     - 1,129,371 um of wire
   * - second pass, detailed routing (1a3de99, 10 threads)
     - detailed route
     - not read
     - 
     - 
     - 0 (global route)
     - 0 router violations after 8 iterations (41,523 after the first)
     - 938,722 um of wire
   * - third pass, placement (d4db981, 10 threads)
     - placement with scan
     - -3.85
     - -0.006
     - not read
     - not routed
     - not routed
     - 96,161 cells, 57.1%
   * - third pass, split-gate tree and repair at SS and FF (d4db981, 10 threads)
     - clock tree
     - -13.06
     - -0.040
     - +8.0 (SS and FF)
     - not routed
     - not routed
     - 7,261 hold buffers, 624 more for shift
   * - third pass, global route, repair and second route (665fbe5 flow, the second route in a session of its own, 10 threads)
     - global route
     - -187.1 (SS, TT and FF loaded)
     - -73.8
     - -20.3
     - 0
     - not routed
     - 1,136,372 um of wire, 258 slew misses
   * - third pass, global route again, slew repair with the test pins freed, hold repair (d6daf6b, 10 threads)
     - global route
     - -187.1 (SS, TT and FF loaded)
     - -66.1
     - +8.8
     - 0
     - not routed
     - 176 slew buffers, 460 hold buffers; 32 pins over the slew limit
   * - third pass, detailed routing (d6daf6b, 13 threads)
     - detailed route
     - not read
     - 
     - 
     - 0 (global route)
     - 0 router violations after 8 iterations (34,037 after the first), 3 h 27 min, 39.4 GB
     - 949,504 um of wire
   * - third pass, sign-off run on the routed design without the ECO stage (ECO=0; pending list of c738a9d)
     - sign-off
     - -235.9 (SS)
     - -99.9
     - -4.2 (shift, FF); -2.9 (func, FF)
     - 
     - routing, DRC, LVS and the RTL comparison pass
     - 112 slew pins at SS, IR 2.21% on VSS, clock slew 103.7 ps at TT; SIGNOFF OPEN (24 checks pass)
   * - second pass's routing, ECO stage (d4db981 flow, 4 threads)
     - ECO, stopped
     - -262.2 (extracted, before repair)
     - -84.5
     - -19.3 (SS, TT, FF and scan ports)
     - 
     - stopped by the out-of-memory killer at 41.9 GB, 20% into the first iteration
     - 539 hold buffers, 46 slew buffers
   * - scoreboard alone, before and after its pipeline change (9c1283d, 5875446)
     - synthesis of the unit
     - worst data path 1,058.8 to 938.6 ps (estimate, no slack against the slice)
     - 
     - 
     - 
     - 
     - 37,541 to 36,169 cells

   * - synthesis by unit, 2 lanes (RTL of 489fb31, 9c1268d flow)
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 91,834 cells by unit, 82,573 without port cells; flat 82,905 cells, 10,990 um2
   * - lane counts 3 to 6, delay-driven ABC (9c1283d)
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 91,546, 99,220, 107,778 and 116,306 cells at 3, 4, 5 and 6 lanes
   * - area-driven and unbuffered ABC scripts, 2 lanes (9c1283d with the ABC script changed)
     - synthesis
     - not timed
     - 
     - 
     - 
     - 
     - 64,729 and 79,065 cells flat, 73,901 by unit with the area-driven script

   * - third pass's routing, ECO repair stage ``5_3_eco`` (610c8cd flow, 4 threads)
     - ECO repair
     - -235.9 (extracted, before repair)
     - -99.2
     - -2.9 (SS, TT, FF and scan ports)
     - 
     - not routed
     - 59 slew buffers, 6 resizes, 94 hold buffers; 6 min 18 s, 5.5 GB
   * - third pass's routing, ECO route ``5_4_eco_route`` with fill first (610c8cd flow, 4 threads, timer out of the session)
     - ECO route, stopped
     - 
     - 
     - 
     - 
     - 1,619,140 router violations at 30% of the first iteration, 41.0 GB after 54 min
     - 317 nets to route
   * - fourth pass trial ``p4``, placement (c41848c flow, 4 threads)
     - placement with scan
     - -92.1 (calibrated estimates)
     - -28.4
     - not read
     - not routed
     - not routed
     - 100,193 cells, 58.4%
   * - fourth pass trial ``p4b``, placement (6719df7 flow before the split buffers' placement, 4 threads)
     - placement with scan
     - -107.3 (calibrated estimates)
     - -48.8
     - not read
     - not routed
     - not routed
     - 100,993 cells, 58.5%
   * - ``p4b`` tree with the SRAM advance moves, hold repair alone (8 threads)
     - clock tree
     - -340.4 (before setup repair, which was stopped after 68 min)
     - -58.9
     - -91.2 after 1,011 hold buffers (1,156 endpoints below 0 at FF, 1,137 at SRAM pins)
     - not routed
     - not routed
     - SS insertion 444.6 ps, skew 149.0 ps
   * - ``p4c``, ``p4b``'s placement with the landed tree, hold repair alone (8 threads)
     - clock tree
     - -345.6 (setup repair stopped after 42 min at its first progress line)
     - -52.6
     - -69.3 after 875 hold buffers (1,177 endpoints below 0 at FF, 1,160 at SRAM pins)
     - not routed
     - not routed
     - SS insertion 402.6 ps, skew 77.6 ps (TT 328.6 / 75.2, FF 292.2 / 75.5)

   * - fifth pass ``p6``, placement (RTL of 53a4782, flow of 1d95bb0, 4 threads)
     - placement with scan
     - -46.6 (calibrated estimates)
     - -0.45
     - not read
     - not routed
     - not routed
     - 96,703 cells, 57.6%; synthesis 82,464 cells
   * - ``p6b``, tree, repair and global route (6 threads)
     - global route
     - -24.1 (-168.2 after the tree, -88.1 after its repair)
     - -0.40
     - -18.8
     - 0
     - not routed
     - 942 hold buffers; repair after the tree 4 min 33 s
   * - ``p6b``, detailed route (10 threads) and trial sign-off run
     - GDS, sign-off
     - -81.9 (extracted)
     - -3.98
     - -19.7 at FF
     - 
     - 0 router violations, DRC and LVS pass
     - route 1 h 6 min 35 s, 36.9 GB; 93,340 cells; IR 1.51%
   * - fifth pass ``p7``, placement to global route (RTL of 8b2c50e, flow of 3a7c967, 4 threads)
     - global route
     - -21.8 (-130.3 at placement, -304.1 after the tree)
     - -0.23
     - -19.6
     - 0
     - not routed
     - 99,876 cells, 59.0% at placement
   * - fifth pass ``p8``, placement to global route (main at 049c24d, 3 threads)
     - global route
     - -34.7 (-95.1 at placement, -113.8 after the tree's repair)
     - -1.13
     - -29.1
     - 0
     - not routed
     - 99,184 cells, 58.9% at placement

   * - ``p8``, detailed route (10 threads)
     - detailed route
     - -83.4 (extracted, subset sign-off run)
     - -4.97
     - -30.7 at FF
     - 
     - 0 router violations after 22 iterations
     - 1 h 43 min 20 s, 39.0 GB

   * - sixth pass ``t10``, placement to global route (synthesis of 113526c, flow of 3dac0ff, 4 threads)
     - global route, first stage
     - -53.3 after its repair (-94.2 at placement, -89.4 after the tree's repair, -203.7 before)
     - -69.14 before repair
     - -23.8
     - 0
     - not routed; the second global-route stage stopped after 1 h 46 min
     - 99,050 cells, 58.8% at placement; first global-route stage 34 min
   * - ``t10t``, tree to global route (``t10``'s placement, flow of 9d6376f, 4 threads)
     - global route
     - -42.9 (-89.4 after the tree's repair)
     - -0.40
     - -22.5
     - 0
     - not routed here
     - 898 + 126 hold buffers after the tree; global route 945 + 729 s
   * - ``t10o``, the same with the tree and restitching of 27c6171
     - global route
     - -41.3
     - -2.10
     - -37.9
     - 0
     - not routed
     - global route 1120 + 751 s
   * - ``t10t``, detailed route (10 threads)
     - detailed route, stopped
     - not extracted
     - 
     - 
     - 
     - 76 router violations after 17 iterations (40,381 after the first)
     - stopped after 1 h 40 min at landing; 38.7 GB
   * - release attempt, ``make signoff THREADS=10`` on a clean clone of 3dac0ff
     - stopped in the second global-route stage
     - equal to ``t10`` up to there
     - 
     - 
     - 
     - 
     - started 09:48, stopped 11:56
   * - ``t11``, floorplan to global route (``p9c``'s synthesis, flow of e916bf1, hold pair's channel and tag gap at 24 um, 4 threads)
     - global route
     - -36.4 (-115.9 before the first repair)
     - -0.10
     - -21.7
     - 0
     - not routed
     - 5_0 918 s, 5_1 579 s; east clock without detour
   * - ``t11b``, the same with the tag gap at 14 um
     - global route
     - -123.4
     - -25.93
     - -17.8
     - 0
     - not routed
     - port paths ``l2_req_ready``, ``quad_valid``; east clock detour back (+27.7 ps)
   * - ``t11c``, the hold pair's channel at 14 um, tag gap at 24 um
     - global route
     - -19.6 (-38.6 before the first repair)
     - -0.06
     - -13.9
     - 0
     - not routed
     - 5_0 454 s; worst a scoreboard entry flop into the tag's address
   * - release attempt, ``make signoff THREADS=10`` on a clean clone of e916bf1
     - detailed route, stopped
     - -42.9 at the second global route (equal to ``t10t``)
     - -0.40
     - -22.5
     - 0
     - 1 router violation from iteration 32 (2 h 13 min) on
     - started 14:55, stopped 19:40 in iteration 53; 36.8 GB
   * - ``t13``, ``t11c`` with the collar cells held at their pins during global placement
     - global route
     - -10.2 (-10.0 before the second repair)
     - -0.09
     - -0.9
     - 0
     - not routed
     - densest bin at the second global route 1,299 pins, 50% (``t11c``: the hold channel's mouth, 96%)
   * - ``make signoff THREADS=10`` on a clean clone of e9bfc39 (tag macro 24 um below the hold macros)
     - sign-off run, hand-off views, own checks (2 h 31 min)
     - -70.2 (extracted, sign-off run); -19.6 at the second global route
     - -0.48
     - -6.3 at FF (func); -20.4 in shift
     - 0
     - 0 router violations after 10 iterations (1 h 7 min); DRC and LVS pass
     - SIGNOFF FAIL: clocks (a pending row with nothing under it) and rebuilt (views of the third pass); 934 hold buffers; 36.4 GB
   * - release 1.0: ``make signoff THREADS=10`` on a clean clone of 3151f92 (e9bfc39 with its hand-off views)
     - sign-off run, hand-off views, own checks (2 h 19 min)
     - -70.2 (extracted, sign-off run)
     - -0.48
     - -6.3 at FF (func); -20.4 in shift
     - 0
     - 0 router violations after 10 iterations (1 h 3 min); DRC and LVS pass
     - SIGNOFF OPEN, 26 checks pass, slack and electrical open; every figure equal to the run of e9bfc39; 36.2 GB
   * - threshold-flavour ECO trial on the release run's ``5_2_route.odb`` (``flow/eco_vt.tcl`` of a8b84db, 4 threads)
     - routed, extracted as sign-off does
     - -70.2 before, +5.9 after
     - -0.51 before, 0 after
     - -6.3 before, -1.2 after (4 SRAM inputs)
     - 0
     - not routed again (flavours share their drawing)
     - 301 swaps; 30 slew pins to none; ``signoff --only slack,electrical,clocks`` on the finished database: hold -1.235 ps on 4 endpoints, setup and slew met, clocks pass
   * - ``make signoff THREADS=10`` on a clean clone, fast-forwarded to a8b84db before each changed stage ran (``ninth_pass.rst``)
     - sign-off run, stopped after 13 min
     - -27.7 before the ECO, -8.1 after (sign-off, input ``l2_rsp_valid``)
     - -0.21 before the ECO
     - -2.0 at FF (13 endpoints)
     - 0
     - 0 router violations after 9 iterations (1 h 0 min, 36.1 GB); GDS lost 12 M2 wires (ECO database written after extraction): ``lvs`` and ``drc`` fail
     - 2 shift hold buffers at the tree stage; 184 swaps; ``electrical`` passes

   * - clock insertion study ``try2``: tree and its repair of c790970 (branch ``clock-insertion``) on the placement of the build of fbdccab (4 threads)
     - tree repair
     - -80.9 after the tree's repair (same build unchanged: -85.0)
     - -0.22
     - +9.4 at FF (same build unchanged: -3.1)
     - 
     - not routed
     - latest flop 366.3 ps at SS on the estimate (unchanged: 383.1), flop skew 65.4 ps (54.1); 677 hold buffers, 1,303 clock cells; tree 379 s, repair 648 s
   * - release 1.1: ``make signoff THREADS=10`` on a clean clone of fbdccab, stopped when the views were built, fast-forwarded to aae6a92 (views and pending rows) and run again in the same build (``release_1_1.rst``)
     - sign-off run and own checks
     - +6.2 (extracted, sign-off run)
     - 0
     - +0.016 at FF (func, shift)
     - 0
     - 0 router violations after 9 iterations (1 h 12 min, 36.5 GB); DRC and LVS pass
     - SIGNOFF PASS, 28 checks pass; own checks: clock report (409.2 ps, skew 153.8 ps at SS) and starting utilization fail; 194 ECO swaps; 1,061 hold buffers
   * - starting utilization trial: synthesis buffers taken out at the floorplan, on release 1.1's synthesis netlist (5 threads, ``utilization.rst``)
     - placement
     - -114.8 (release 1.1's build: -104.2)
     - -1.70
     - not timed
     - 
     - not routed
     - starting utilization 54.66% (55.54%); 98,284 cells, 13,418.5 um2 placed (98,580, 13,456.4 um2)
   * - clock trial ``xb``: double-width rule on 307 clock nets above the leaves, both global route stages from release 1.1's ``4_cts.odb`` (5 threads, ``tenth_pass.rst``)
     - global route
     - -29.0 (release 1.1: -6.1)
     - -0.28
     - -4.4 (release 1.1: -6.1)
     - 0
     - not routed
     - flops 318.2 to 426.2 ps at SS on the guides (release 1.1: 323.2 to 402.4 ps)
   * - clock trial ``xc``: tree stage of c790970 (``try2``) and the ``xb`` rule, from release 1.1's ``3_place.odb`` (5 threads, ``tenth_pass.rst``)
     - global route
     - -48.2
     - -0.48
     - +3.7
     - 0
     - not routed
     - flops 297.2 to 391.8 ps, SRAM clock pins 224.6 to 281.7 ps at SS on the guides
   * - clock trial: the plan's own H-tree (branch ``own-htree``, d469f23, trial ``t10``), tree stage to the second global route from release 1.1's ``3_place.odb`` (4 threads, record ``own_htree.rst`` on that branch)
     - global route
     - -22.6 (release 1.1: -6.1); -98.0 after the tree's repair (-85.0)
     - 
     - +10.2 (release 1.1: -6.1)
     - 0
     - not routed
     - flops 295.7 to 372.9 ps, SRAM clock pins 238.8 to 281.6 ps at SS on the guides (release 1.1: 323.2 to 402.4 and 265.8 to 316.7 ps)
   * - release 1.2: ``make handoff-views THREADS=10`` on a clean clone of 9d8eb6a, fast-forwarded to 5c744b3 (views) and ``make signoff THREADS=10`` in the same build (``release_1_2.rst``)
     - sign-off run and own checks
     - +6.0 (extracted, sign-off run); -48.9 at global route, -112.5 before the ECO
     - 0
     - +0.19 at FF (func, shift)
     - 0
     - 0 router violations after 9 iterations (1 h 17 min, 37.3 GB); DRC and LVS pass
     - SIGNOFF PASS, 28 checks pass; own checks: only the clock report fails (382.8 ps, skew 147.9 ps at SS); starting utilization 54.66%; 715 ECO swaps; 1,061 hold buffers
   * - scoreboard third round, branch ``sb-round3`` (9fb1c89), synthesis to placement (4 threads, scratch build)
     - placement
     - -110.0 (release 1.2's placement: -114.8), scoreboard worst +3.1 (+2.0), 505 scoreboard endpoints below +100 ps (585)
     - -1.29 (-1.70)
     - +33.4
     - 
     - not routed
     - 86,229 cells after synthesis, 15,069 flops (85,522, 14,694)
   * - ECO trial ``ECO=1`` on release 1.2's ``5_2_route.odb``: slew and hold repair (4 threads), then the whole design routed again on its guides (10 threads) (``release_1_3.rst``)
     - detailed route
     - -64.1 (extracted, func); -112.5 before the repair
     - -3.33
     - -4.9 at SS and FF
     - 
     - 0 router violations after 8 iterations (1 h 21 min, 37.7 GB)
     - 38 cells added or resized; two pins 0.5 ps over the slew limit
   * - release 1.3: one ``make signoff THREADS=10`` on a clean clone of 8531182 and an empty build (3 h 17 min), then the sign-off command again on the same build from a clean clone of 077f737 (views) (``release_1_3.rst``)
     - sign-off run and own checks
     - +5.8 (extracted, sign-off run); -48.9 at global route, -111.4 before the ECO
     - 0
     - +0.015 at FF (func, shift)
     - 0
     - 0 router violations after 9 iterations (1 h 26 min, 36.9 GB); DRC and LVS pass
     - first run SIGNOFF FAIL on ``rebuilt`` alone (timing models differ: the placement's mirroring step is not repeatable); second run SIGNOFF PASS, 28 checks pass; own checks: only the clock report fails (381.0 ps, skew 146.0 ps at SS); 725 ECO swaps; 1,061 hold buffers
   * - repeat runs on release 1.3's build (``release_1_4.rst``): the place stage of 8531182 on its ``3_2_scan.odb`` at 10 and 1 threads, the stages from ``3_place.odb`` to ``5_1_grt.odb`` at 10 threads, and the place stage of 508c86d (own mirroring step) at 2 threads twice
     - global route
     - -48.9 at global route, as release 1.3
     - -0.16
     - -2.3
     - 0
     - not routed
     - 8531182's place stage: 38,241 cells mirrored both times, the 10-thread database differs from release 1.3's and the 1-thread one is byte-identical; tree, repair, shift and both global routes byte-identical to release 1.3's; 508c86d's place stage byte-identical in both runs and in the release build at 10 threads (38,242 mirrored)
   * - scoreboard third round, branch ``sb-round3`` (9fb1c89), its placement taken through the tree, repair and both global routes (flow of 9fb1c89, 4 threads, scratch build)
     - global route
     - -39.9 (release 1.3's build: -48.9), ``u_issue.schedule_token[8][0]`` to ``u_scoreboard.head_stop_ahead[1]``; next ``u_scoreboard.live[54]`` to ``u_tag.walk_index[5]``
     - -1.62 (-0.16)
     - -5.8 at ``g_bank[4]`` macro ``wen_in`` (-2.3)
     - 0
     - not routed
     - 1,024 hold buffers at the tree and global route (1,058); the worst paths now cross from the issue and tag units into the scoreboard, which the unit estimate does not see, and TNS is ten times release 1.3's, so the branch is not merged
   * - release 1.4: one ``make signoff THREADS=10`` on a clean clone of 508c86d (own mirroring step) and an empty build (3 h 21 min), then the sign-off command again on the same build from a clean clone of 696dfe5 (views) (``release_1_4.rst``)
     - sign-off run and own checks
     - +6.0 (extracted, sign-off run); -48.9 at global route, -112.5 before the ECO
     - 0
     - +0.19 at FF (func, shift)
     - 0
     - 0 router violations after 9 iterations (1 h 26 min in the router, 36.8 GB); DRC and LVS pass
     - byte-identical to release 1.2's build from ``4_0_tree.odb`` to ``6_final.odb`` and in its four views; first run SIGNOFF FAIL on ``rebuilt`` alone (release 1.3's models were committed); second run SIGNOFF PASS, 28 checks pass; own checks: only the clock report fails (382.8 ps, skew 147.9 ps at SS); 715 ECO swaps; 1,061 hold buffers

   * - derated register file checks with a 60 ps SRAM clock advance on release 1.4's RTL, from synthesis through both global routes (scratch build, 10 threads) (``mended_build.rst``)
     - global route
     - -66.1 at global route (release 1.4: -48.9)
     - -0.84 (-0.16)
     - -7.6
     - 0
     - not routed
     - tree stage: 12 of 21 SRAM groups outside their window, bank 0 up to 24 ps late; worst SRAM input hold +6.6 ps at FF on the estimate with the derated check
   * - release 1.4's flow and constraints to the tree stage (4 threads), SRAM input hold read with the derated check (``mended_build.rst``)
     - tree
     - 
     - 
     - -13.0 at FF on the estimate (bank 5 low), derated check
     - 
     - not routed
     - 9 of 21 SRAM groups outside their window
   * - SRAM branch builder with a repeater count choice, on the 60 ps trial's ``3_place.odb``: 60 ps advance, then 55 ps with a 30 ps window and six rounds (4 threads) (``mended_build.rst``)
     - tree
     - 
     - 
     - +31.0 at FF on the estimate (bank 7 high), derated check
     - 
     - not routed
     - 7, then 0 of 21 SRAM groups outside their window; every flop about 10 ps later, with 14 branches on the register tree's root net
   * - mended build: f3e5742 from an empty folder (10 threads), the ECO stage again with the rounds of 0c92562, ``make signoff THREADS=10`` on a clean clone of 15d48da (views) over the build (``mended_build.rst``)
     - sign-off run and own checks
     - +6.1 (extracted, sign-off run); -51.5 at global route, -109.9 before the ECO (-6.2 after its first run)
     - 0
     - +2.87 at FF (every mode)
     - 0
     - 0 router violations after 8 iterations (1 h 15 min in the router, 37.6 GB); DRC and LVS pass
     - SIGNOFF FAIL on ``clocks`` alone (port register skew 56.2 ps at FF against 50); own checks: starting utilization 55.40% and the clock report (435.6 ps, skew 195.6 ps at SS) fail; 87,676 cells after synthesis; 1,242 ECO swaps; 1,593 hold buffers
   * - tree stage trials on the mended build's ``3_place.odb`` (4 threads, scratch): gate reach from any pin of the upper net (``t3``), with one SRAM branch to a tap net (``t2``), tree buffers moved to the middle of their loads (``t4``), with three SRAM branches to a tap net (``t5``), buffers moved where the farthest load comes over 20 um nearer (``t6``) (``port_skew_mend.rst``)
     - tree
     - 
     - 
     - ``t4`` +27.6, ``t6`` +24.5 at FF on the estimate, SRAM inputs, derated check
     - 
     - not routed
     - L2 request address flops at 423.4, 405.7, 379.3, 370.6 and 373.1 ps at SS against 404.1 ps in the mended build's flow; ``t2`` and ``t5`` left 13 and 3 SRAM groups outside their windows; ``t6`` entered the flow (2063f88)
   * - port skew mend: 2063f88 from the tree on the mended build's kept folder (10 threads), ``make signoff THREADS=10`` on clean clones of 4406b48 (views) and 5a7a47b (pending row out) over the build (``port_skew_mend.rst``)
     - sign-off run and own checks
     - +7.8 (extracted, sign-off run); -25.1 at global route, -66.7 before the ECO
     - 0
     - +5.80 at FF (every mode)
     - 0
     - 0 router violations after 9 iterations (1 h 0 min in the router, 37.3 GB); DRC and LVS pass
     - SIGNOFF PASS, 28 checks (the run of 4406b48 failed only on the port skew's pending row, with nothing left under it); port register skew 17.5 ps at SS; own checks: starting utilization 55.40% and the clock report (435.6 ps, skew 192.8 ps at SS) fail; 918 ECO swaps; 1,055 hold buffers
   * - branch ``wake-conflict`` (610ca71: the wake's overlap from the stage-1 conflict bits, one nearest-blocker search, pick rotations from the last pick's index) from synthesis to the second global route (4 threads), then detailed routing and the ECO stage (10 threads), scratch (``port_skew_mend.rst``)
     - ECO stage
     - +5.4 after the ECO on its extraction; -48.3 at global route (mended build: -51.5), -91.4 before the ECO
     - -0.69 at global route (-0.66)
     - -1.9 at FF after the ECO, 2 endpoints (-5.3 before it, 5 endpoints)
     - 0
     - 0 router violations after 8 iterations (1 h 0 min in the router, 36.9 GB)
     - 86,196 cells after synthesis, 54.78% at the floorplan (``check-utilization`` passes); setup -120.2 after placement, -124.7 after the tree repair; 11 tree buffers moved to the middle of their loads; 1,140 ECO swaps; not signed off
   * - tree stage trials on branch ``wake-conflict``'s ``3_place.odb`` (4 threads, scratch): SRAM branches on a trunk buffer of their own (``c1``), with tree buffers over 60 ps of load slew split once (``c2``), with the trunk in SLVT (``c3``), split over 50 ps (``c4``), with SRAM branches at least 5 ps before their targets (``c5``) (``rebuild.rst``)
     - tree
     - 
     - 
     - +17.0, +15.1, +13.6, +15.3 and +17.9 at FF on the estimate, SRAM inputs, derated check (+30.3 in the flow of 2063f88)
     - 
     - not routed
     - latest flop 388.4, 372.8, 361.4, 363.6 and 359.6 ps at SS on the estimate against 408.5 ps; flop mean 348.8 to 336.0 ps against 370.0 ps
   * - split rules taken to the second global route on the same placement (4 threads, scratch): one pass (``c5``), one split to a parent of at most four loads (``v1``), three passes (``v2``), no split (``v3``) (``rebuild.rst``)
     - second global route
     - -50.1, -28.9, -52.7, -40.5
     - -3.43, -1.16, -1.31, -0.05
     - +9.3, +8.4, +10.1, +10.0
     - 0
     - not routed
     - clock report on the global route's estimate at SS: insertion 414.1, 431.9, 400.7 and 414.5 ps, skew 179.1, 200.0, 169.0 and 179.2 ps, against 432.3 and 188.4 ps in the flow of 2063f88; ``v2`` entered the flow (0b160e8)
   * - build ``f1`` of 193d0da (one split pass) from an empty folder (10 threads), stopped in detailed routing (``rebuild.rst``)
     - second global route
     - -38.0
     - -5.54
     - -4.8
     - 0
     - not routed
     - two level-2 clock nets each took the four copies of their split loads, and their loads read up to 327 ps of slew at SS on the global route's estimate (94 ps on the placement's)
   * - build ``f2`` of 0b160e8 (three split passes) from an empty folder to the views (10 threads, 1 h 47 min), not signed off (``rebuild.rst``)
     - views
     - +6.8 after the ECO on its extraction; -10.4 at the second global route, -70.0 before the ECO
     - -0.03 at the second global route
     - -17.7 at FF after the ECO, 171 endpoints (bank read data into the fill buffer entries)
     - 0
     - 0 router violations (55 min in the router, 36.8 GB)
     - clock report on the extraction at SS: insertion 436.4 ps, skew 209.6 ps, SRAM pins from 226.8 ps; a level-1 split copy reached by 64.1 ps of wire at 193.8 ps of slew; 807 ECO swaps
   * - build of 8b5c721 from an empty folder (10 threads, 1 h 39 min to the views), views committed as 09634ea, ``make signoff THREADS=10`` on a clean checkout of 09634ea over the build (``rebuild.rst``)
     - sign-off run and own checks
     - +10.5 (extracted, sign-off run); -57.0 at the second global route, -80.2 before the ECO
     - -11.2 at the second global route, nearly all on input budgets
     - -6.3 at FF in shift on one endpoint (fails); +0.1 at FF in func and mbist
     - 0
     - 0 router violations after 5 iterations (56 min in the router, 37.1 GB); DRC and LVS pass
     - SIGNOFF FAIL, 27 checks pass, ``slack`` fails; 86,141 cells after synthesis, 54.78% at the floorplan (passes); clock report 402.2 ps and 174.4 ps at SS, 326.6 and 147.4 ps at TT; port register skew 26.0 ps at SS; 1,268 ECO swaps; 1,032 hold buffers
   * - build of 669f957 (the refused-pick mend) from an empty folder to the route (10 threads), then the hold ECO ahead of the flavour swaps as the flow of ec6c548 runs it; ``make signoff THREADS=10`` on a clean checkout of ec6c548 over the build (``refused_pick.rst``)
     - sign-off run and own checks
     - +9.1 (extracted, sign-off run); -40.3 at the second global route, -75.5 before the flavour ECO
     - -2.38 at the second global route
     - +2.0 at FF in every mode
     - 0
     - 0 router violations after 9 iterations (56 min 46 s, 37.1 GB); hold ECO routing stopped twice on DRT-1231 at scan enable pins, third attempt 0 violations after 8 iterations (24 min 36 s, 37.6 GB); DRC and LVS pass
     - SIGNOFF FAIL, 27 checks pass, ``clocks`` fails on clock-pin slew at TT (76.9 ps, 9 pins); clock report 448.8 ps and 216.1 ps at SS; 86,216 cells after synthesis; 13 hold delay cells and 12 slew buffers in the hold ECO; 1,816 flavour swaps; 1,493 hold buffers
   * - rebuild of the RTL of 669f957 on the flow of 2c0e913 from an empty folder (10 threads), read by stage; not signed off (``clock_read.rst``)
     - flavour ECO
     - +9.6 after the flavour ECO on its extraction (1,816 swaps, as the refused-pick build); -40.3 at the second global route
     - -2.38 at the second global route
     - +2.0 at FF after the flavour ECO (no hold round had anything to do); +1.8 in shift after the hold ECO, on its estimate
     - 0
     - 0 router violations (detailed routing 2 h 21 min, 37.4 GB peak, on a machine about 2.5 times slower in the router)
     - clock report 367.9 ps and 124.6 ps at SS on the tree's estimate, 436.3 and 198.5 ps on the second global route's, 448.9 and 216.3 ps routed before any ECO stage (377.3 and 191.7 ps at TT); clock-pin slew 76.4 ps at TT on 9 pins of two gate clone nets routed before any ECO stage

Records: ``clock_read.rst`` (the refused-pick design rebuilt and its clock tree and clock-pin slew read at each stage, before either ECO stage), ``refused_pick.rst`` (the hold of new quads after a refused pick, the routed hold ECO for the shift mode, and the build from an empty folder), ``rebuild.rst`` (new quads decided as they arrive while parked chains wait, the clock tree stage's SRAM trunk and buffer splits, and the build from an empty folder), ``port_skew_mend.rst`` (the tree buffer that stood far from its leaves, the trials at the tree stage and the build from the tree that passes sign-off), ``mended_build.rst`` (the three mends of release 1.4's design, the SRAM clock branches rebuilt for the derated checks, and the build that fails sign-off on the port register skew), ``release_1_4.rst`` (the placement's mirroring step made repeatable, and a build equal to release 1.2's from the tree on), ``release_1_3.rst`` (one ``make signoff`` from an empty build, and why it differs from release 1.2), ``release_1_2.rst`` (the release run of 5c744b3), ``tenth_pass.rst`` (two clock trials judged at global route, the latest flops' causes there, and the correlation on release 1.1), ``utilization.rst`` (synthesis buffers taken out at the floorplan), ``release_1_1.rst`` (the release run of aae6a92), ``clock_insertion_study.rst`` (where the tree's insertion delay accumulates, and three changes to the tree stage), ``ninth_pass.rst`` (the threshold-flavour ECO, the SRAM clock advance, the shift-mode D pins and the build of a8b84db), ``release_1_0.rst`` (the release run), ``eighth_pass.rst`` (collar cells held at their pins during global placement), ``seventh_pass.rst`` (the routing hotspot, the east clock detour and the floorplan trials), ``sixth_pass.rst`` (scan links on kept collar nets, collar flop sizing, clock gate spans, the tree's leaf parents, the stopped release run), ``fifth_pass.rst`` (the merged scoreboard placed, the tree rebuilt, repair and routing of the trial builds), ``fourth_pass.rst`` (estimate calibration, hold buffers by class, port and collar placement, IR drop, ECO stage and the trial through the tree), ``scoreboard_timing.rst`` (the scoreboard change on branches ``sb-redesign`` and ``sb-fix``, its review, the alias fixes and the unit timing), ``third_pass.rst`` (power grid, global-route layer adjustments, setup and hold repair on
global-route parasitics, the ECO's memory, the third pass's routing and sign-off run), ``second_pass.rst`` (clock measure, SLVT and split-gate trees, macro straps, the RTL
comparison, ECO stage), ``first_full_pass.rst`` (scan, clock tree, routing and the first full sign-off run),
``routability.rst`` (global placement setting and CI time), ``channel_taps.rst`` (bank
channel width and taps), ``first_synthesis.rst`` (lane count), ``synthesis_units.rst`` (cells by
unit, planned size and the lane count again), ``placement.rst`` (placed timing and the
synthesis change), ``bench.rst`` (testbench, coverage and mutants).
