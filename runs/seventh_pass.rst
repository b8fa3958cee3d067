Seventh pass: the routing hotspot and the east clock detour, read on ``t10t``
=============================================================================

This pass ran the release (``release_1_0.rst``) and, beside it, read two causes on the sixth
pass's trial ``t10t`` (main's synthesis ``p9c``, flow of 9d6376f, the same figures up to global
route as the release run): where detailed routing stalls, and why the east side's flops come late
at global route. Three floorplan trials from the same synthesis were judged at global route, and a fourth at placement. The
scripts of this record ran outside the repository on scratch copies of the databases; figures are
at SS.

==========  ===============================================================  ==========================
Build       Flow                                                             Reached
==========  ===============================================================  ==========================
``t10t``    flow of 9d6376f (sixth pass)                                     global route, detailed
                                                                             route stopped at 76
``t11``     ``t10t``'s flow with the hold pair's channel at 24 um in place   global route
            of 14, and the tag macro 24 um below the hold macros
``t11b``    the hold pair's channel at 24 um, the tag macro where it was     global route
``t11c``    the hold pair's channel at 14 um, the tag macro 24 um below      global route
``t12``     ``t11c`` with a partial placement blockage below the hold        placement (stopped,
            macros                                                           DPL-0033)
==========  ===============================================================  ==========================

The routing hotspot
-------------------

The router's report after ``t10t``'s 16th iteration lists 76 violations, 71 of them in one 20 um
window (x 180 to 200 um, y 40 to 60 um) and nearly all within x 178 to 183, y 48 to 51:
42 end-of-line keep-out, 12 metal spacing, 9 shorts, 8 end-of-line spacing and 5 cut misses, on
M2 (36), M4 (21), M3 (9) and M6 (5). The fifth pass's ``p8`` stalled in the same window.

The window lies at the south mouth of the channel between the hold macros' facing pins (x 170.2
to 184.2 um from y 55.6 um up) and above the tag macro (top edge at y 41.6 um). A census of the
global-route database in 8 um bins (cell area and signal pins of the standard cells whose origin
lies in the bin) puts the densest bin there: x 176 to 184, y 48 to 56 um, 1,352 signal pins and
92% of the bin's area in cells, against 1,250 pins and 50% in the next bin elsewhere. Its cells
belong to the scoreboard and the hold buffer: the 838 cells that touch x 176 to 188, y 44 to 56
reach 4,343 scoreboard pins and 2,667 hold buffer pins through their nets (AND3, NOR2, AO21 and
inverters of the hold slots' select and data paths). The placement's density target of 0.62 does
not hold there: repair and the collar flops that stand at the macros' pins pack the channel and
its mouth.

The east clock detour
---------------------

Clock arrival at every clock-network input, on the placement estimate and on the global-route
estimate of the same database (``t10t``'s ``5_1_grt.odb``), at SS:

============================  ====================  ====================
Sinks                         placement estimate    global route
============================  ====================  ====================
14,581 flop clock pins        326.6 to 378.9 ps     321.8 to 395.8 ps
scoreboard                    326.6 to 365.6        323.1 to 395.8
quad input                    341.1 to 357.6        341.1 to 394.5
tag                           338.9 to 368.3        345.1 to 395.6
hold buffer                   343.0 to 354.4        343.3 to 390.6
============================  ====================  ====================

The H-tree's level-2 buffer ``clkbuf_2_2_0_clk_regs`` stands at (178.8, 57.5) um, inside the hold
pair's channel. Its net reaches ``clkbuf_3_5_0_clk_regs`` at (199.9, 44.0) um 27.9 ps later on the
global route than on the estimate, and ``clkbuf_3_4_0_clk_regs`` 10.4 ps later. Global routing's
guides for that net run from y 31.9 um, below the tag macro, to y 59.3 um: 54.7 um of M4, 49.6
of M5 and 20.0 of M6 guides for a net of about 54 um half-perimeter. The net leaves the channel's
crowded mouth by going round the tag macro, which blocks M1 to M4. The east quadrant's four
level-5 buffers then come 36 ps late, and with them the quad input, tag, hold buffer and part of
the scoreboard. ``t10t``'s worst setup path at global route, ``u_quad_in.read_pointer[0]`` to
``u_scoreboard.s1_place[12]`` (-42.9 ps), launches at 391.3 ps and captures at 298.6 ps (the capture
clock's early arrival under the 0.95 derate), so the detour alone is most of its miss.

Floorplan trials
----------------

Both start from ``p9c``'s synthesis and run the flow of e916bf1 with a changed floorplan script.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t10t``
     - ``t11``
     - ``t11b``
     - ``t11c``
   * - hold pair's channel, tag gap
     - 14, 14 um
     - 24, 24 um
     - 24, 14 um
     - 14, 24 um
   * - first global route before repair: WNS, TNS, hold
     - -120.5 ps, -6.03 ns, -27.6 ps
     - -115.9 ps, -1.28 ns, -53.5 ps
     - -208.2 ps, -28.80 ns, -66.2 ps
     - -38.6 ps, -0.26 ns, -34.2 ps
   * - after its repair: WNS, hold
     - -6.0 ps, -5.4 ps
     - -43.6 ps (``u_tag.port_address[2]``), -27.0 ps (a bank's ``wdata_in``)
     - -58.9 ps on 241 endpoints (``u_fill_evict.l2_rsp_ready``), -24.9 ps
     - -8.3 ps (``u_tag.port_address[3]``), -5.2 ps (a bank's ``wen_in``)
   * - second global route after repair: WNS, TNS, hold
     - -42.9 ps, -0.40 ns, -22.5 ps
     - -36.4 ps, -0.10 ns, -21.7 ps
     - -123.4 ps, -25.93 ns, -17.8 ps
     - -19.6 ps, -0.06 ns, -13.9 ps
   * - flop clock arrival at global route
     - 321.8 to 395.8 ps (74.0)
     - 320.3 to 391.7 ps (71.4)
     - 323.9 to 426.8 ps (102.9)
     - 327.1 to 398.7 ps (71.6)
   * - ``clkbuf_3_5_0`` input, estimate and global route
     - 242.9, 270.8 ps
     - 243.6, 240.8 ps
     - 242.3, 270.0 ps
     - 241.6, 246.6 ps
   * - densest 8 um bin
     - 1,352 pins, 92%
     - 1,456 pins, 85% (x 176 to 184, y 56 to 64, inside the channel)
     - 1,436 pins, 97% (x 168 to 176, y 56 to 64, inside the channel)
     - 1,299 pins, 96% (x 176 to 184, y 48 to 56, the mouth)

``t11b`` keeps the tag macro 14 um below the hold macros, and the detour is back: the level-2
net reaches both level-3 buffers 27.6 to 27.7 ps later than estimated, and the scoreboard's
latest flops arrive at 426.8 ps. The gap between the hold macros and the tag macro, not the
hold pair's channel, is what the east clock needs. ``t11b``'s setup misses are port paths:
``l2_req_ready`` into ``u_fill_evict.l2_rsp_ready`` (-123.4 ps), whose register is clocked at
289.5 ps against a budget that counts from the registers' mean arrival, and ``quad_valid`` into
the quad input's entries through a hold buffer that the first repair put on the path. The three
builds differ by only a macro move each, and their global-route figures spread from -36.4 to
-123.4 ps, so one global route per floorplan does not rank such changes finely.

``t11c`` widens only the gap between the hold macros and the tag macro. The east clock does not
detour (``clkbuf_3_5_0`` 5.0 ps above its estimate), the first global route reads -38.6 ps and
-0.26 ns before repair against -120.5 ps and -6.03 ns on ``t10t``, that stage took 454 s against
838 s, and the second global route ends at -19.6 ps, -0.06 ns and -13.9 ps of hold, the best of
the four. Its worst path runs from a scoreboard entry flop (clocked at 399.5 ps, behind a gate
with delay buffers) into the tag's address register (308.0 ps). The densest bin is still the
channel's mouth (96%), so the router's hotspot may stay.

In ``t11`` the east clock no longer detours: the quad input's flops arrive at 330.0 to 353.8 ps,
the tag's at 339.9 to 366.1 and the hold buffer's at 340.1 to 360.2 on the global route. The
latest flops are now the scoreboard's gated entry flops behind delay buffers (up to 391.7 ps,
30 to 37 ps above their estimate). The wider channel did not thin the cells out: the placer put
more of the scoreboard's logic into it, and its densest bins (85 to 99%) now lie inside the
channel. Moving the tag macro 10 um south lengthened the tag's address paths (``t11``'s worst
path after the first repair).

A fourth trial, ``t12`` (``t11c``'s floorplan with a partial placement blockage of 50% maximum
density over the gap below the hold macros, x 164 to 190.5 um), was judged at placement. After
global placement and the collar and port register moves, the densest bins of ``t11c`` and ``t12``
are the same: inside the hold pair's channel (x 176 to 184, y 56 to 64 um, 103% and 1,280 and
1,275 pins before legalisation) and beside the tag macro's pins (x 160 to 168, y 24 to 32 um, 98%
and 95%). Both lie where the flow moves collar flops to their macro pins, and the blockage does
not reach them. Detailed placement of ``t12`` stopped with DPL-0033, so a hard partial blockage
does not serve; the crowding has to be met where the collar flops and their logic gather.

No trial was routed in detail, since the release run held the memory that a detailed route
needs. ``t11c``'s gap entered the flow after this record's release run (the floorplan setting
``TAG_GAP``, 24 um), on its global-route figures alone. The next pass's candidates: the H-tree's buffers kept out of macro channels, the scoreboard's gated entry
flops (the latest sinks in every trial, 30 to 44 ps above their estimate at global route), and a
cap on the cell density at the hold channel's mouth. Each is to be judged by the router's
violations in the window above as well as at global route.
