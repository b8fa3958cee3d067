Eighth pass: collar cells held at their pins during global placement
=====================================================================

The seventh pass found the routing hotspot at the south mouth of the hold macros' channel and,
on ``t12``, that the densest bins after global placement lie where the flow moves the collar
cells to their SRAM pins: inside the hold channel and beside the tag macro's pins
(``seventh_pass.rst``). This pass reads how many cells those moves put there, changes the
global placement stage so that the placer sees them, and judges the change at global route on
the trial ``t13``. The scripts of this record ran outside the repository on scratch copies of the
databases; figures are at SS.

The cause
---------

The flow keeps every net between an SRAM pin and its functional flop free of buffers, and places
the cells on such a path beside the pin (``flow/global.tcl``). Until this pass, those cells were
moved there after global placement: 5,597 collar cells and flops, stacked at 1.5 um from each
macro's edge. The placer had spread the logic at its density target of 0.62 around where those
cells stood before the move, so the move overfilled the channels, and legalization then pushed
the channel's own cells out into the nearest free rows. A census of ``t11c``'s databases (cells
whose origin lies in the area, standard cells only):

==========================  =========================  =========================  ==========================
Area                        global placement           placement                  second global route
==========================  =========================  =========================  ==========================
hold channel (x 170.2 to    358.6 um2 of 470.4 (76%)   364.4 um2 (77%)            372.3 um2 (79%)
184.2, y 55.6 to 89.2 um)
mouth (x 164 to 190.3,      350.3 um2 of 631.2 (55%)   382.0 um2 (61%)            403.2 um2 (64%)
y 31.6 to 55.6 um)
==========================  =========================  =========================  ==========================

The channel holds the scoreboard's write data flops for the hold macros (``stage_data``, 184)
and the hold macros' read data flops (182); the mouth holds the scoreboard's entry flops
(``g_entry[].sequence_low``, ``qx``, ``qy``, 272 of them) with their compare logic.

The change
----------

Global placement now sets each collar cell in a free site of its row before it runs: at the
target that the flow used before (beside the pin, 1.5 um from the macro, or the middle of several
pins' targets), stepping away from the macro past cells already set, and trying up to four rows
above and below for the nearest free site within 10 um. The cells are held (``FIRM``) while the
placer runs, so their area counts in its density, and are released for legalization afterwards.
The port registers still move after placement. On ``t13`` the 5,597 cells found sites at most
5.4 um (row and column distance) from their targets, with no overlap among them. A first version
held the cells stacked as before, overlapping: the placer's overflow stopped at 0.157 with its
penalty at 1e28, and the run was stopped.

The trial ``t13``
-----------------

``t13`` starts from ``t11c``'s power grid database (``p9c``'s synthesis, the floorplan of main
with the tag macro 24 um below the hold macros) and runs main's flow with the changed global
placement, at four threads, beside the release run's detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t11c``
     - ``t13``
   * - densest 8 um bins after global placement (pins, cell area)
     - x 160 to 168, y 24 to 32 (beside the tag pins): 1,354, 98%; x 176 to 184, y 56 to 64
       (hold channel): 1,280, 103%
     - x 32 to 40, y 88 to 96: 1,284, 50%; no bin over 58%
   * - densest bin by pins after placement
     - x 176 to 184, y 48 to 56 (the mouth): 1,277, 85%
     - x 24 to 32, y 88 to 96: 1,292, 48%
   * - hold channel, mouth at the second global route
     - 79%, 64%
     - 77%, 59%
   * - densest bin by pins at the second global route
     - the mouth: 1,299 pins, 96%
     - x 24 to 32, y 88 to 96: 1,299 pins, 50%; the mouth bin is not among the six densest
       by area (none over 82%)
   * - placement repair: WNS, TNS
     - -115.3 ps, -0.60 ns
     - -104.2 ps, -0.50 ns
   * - tree repair: WNS, TNS, hold
     - -118.7 ps, -0.45 ns, -6.2 ps
     - -85.0 ps, -0.28 ns, -0.4 ps
   * - first global route after its repair: WNS, TNS, hold
     - -38.6 ps, -0.26 ns, -34.2 ps
     - -29.6 ps, -0.15 ns, -37.8 ps
   * - second global route before its repair: WNS, TNS, hold
     - -40.5 ps, -0.43 ns, -29.6 ps
     - -10.0 ps, -0.09 ns, -8.6 ps
   * - second global route after its repair: WNS, TNS, hold
     - -19.6 ps, -0.06 ns, -13.9 ps
     - -10.2 ps, -0.09 ns, -0.9 ps
   * - global route wire length
     - 1,169,226 um
     - 1,155,266 um
   * - cells after placement
     - 98,819
     - 98,580

The hotspot bins of ``t11c`` are gone at every stage, setup and hold at the second global route
are closer to met, and the wire is 1.2% shorter. The global placement (12 min 43 s and 1,067 s
of user time, against 7 min 58 s and 655 s, in 431 iterations against 426) and the tree repair
(11 min 52 s and 1,108 s of user time, against 3 min 26 s and 348 s) took longer. Both trials
ran at four threads beside a release run's detailed routing at ten, so the user times show more
work in both stages; what the extra repair work is has not been read. The change entered the flow
on these figures; detailed routing, where the hotspot stalled, has not yet run on it.

A detailed route of ``t13`` at five threads (cores apart from the release run's) started after
the run of e9bfc39 had routed, and was stopped 46 min in, at 40% of its first iteration, so that
the release run's detailed routing had the memory; none of its figures counts.

Hold in shift after the tree
----------------------------

The run of e9bfc39 misses hold in ``shift`` at FF by 20.4 ps on 117 endpoints, on the ring
station's request data into the D pins of the core port's capture registers (``ring_clk`` to
``clk``). The flow repairs hold in ``shift`` once, at the tree stage (``4_2_cts_shift``: 275
endpoints, 129 buffers, -122.4 ps to -6.2 ps on the placement estimate), and the global route
stages repair hold in the functional constraints only. A trial on ``t13``'s second global route
read ``shift`` at SS and FF on the global route (``shift_grt.tcl``, outside the repository):

=====================================  ===========================================================
Figure                                 ``t13``
=====================================  ===========================================================
``shift`` hold before repair           -18.55 ps (``u_ring_core_port.captured_data[5]/D``), then
                                       bank macros' ``wdata_in`` at -8.5 ps
repair_hold, incremental route         469 endpoints, 148 buffers
``shift`` hold after repair            -8.54 ps, all of it at bank macros' ``wdata_in``
functional setup on a new global       -47.12 ps (TNS -0.19 ns), against -6.00 ps (TNS -0.01 ns)
route, worst of SS, TT, FF                             on the same global route of ``t13``'s own database
functional hold, worst corner          -4.47 ps, against -22.47 ps
=====================================  ===========================================================

So a second ``shift`` repair would close the crossing's D pins but cost the functional mode about
41 ps of setup, on paths not yet read. While ``scan_en`` is 1 every scan flop's multiplexer selects
SI, so the D pins' checks in ``shift`` time paths that the mode does not capture; the functional
mode holds the same crossing to 1 ns (``set_max_delay``), met by 389 ps on the run of e9bfc39,
which carries the tree stage's shift hold buffers (``hold19468`` to ``hold19470`` on
``captured_data[18]``). The candidates for the next pass are a repair that serves the SI pins
alone, or a reasoned exception on the D pins in ``shift``; neither is in the flow.
