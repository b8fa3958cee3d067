Color blend slice integration notes
===================================

The color blend slice (``rop_slice``) is a hard block of 231.552 x 144.720 um in ASAP7, clocked
at 1.0 GHz from its southwest corner, with 21 SRAM macros, memory BIST and 16 scan chains. The
GPU places 32 copies. This page, with the views that ``make handoff`` builds, is what you need to
place, connect, time and test the slice. How the slice works is in the color blend slice
specification, and what it does at its ports and registers is in the interface specification.

The views come from the current build, the RTL of 669f957 built from an empty folder with the
flow of ec6c548. Its views are committed as 1b58694, and its sign-off run is that of commit
ec6c548, which fails on clock-pin slew at TT. The slice is not signed off. Figures elsewhere on
this page that the README does not restate come from the build of 8b5c721. The Clock section
describes the tree as the flow of this commit builds it, and the README gives the measured clock
figures.

Views
-----

``make handoff`` builds every view into ``build/handoff`` from ``build/flow/6_final.odb`` and
from the output of the last sign-off run (``build/signoff/rop_slice``). ``make signoff`` builds
the small views before the sign-off run, whose ``rebuilt`` check compares them with the copies
committed in ``handoff/views``, and the rest after it. Each view is then read back once: the
abstract, the timing models and both netlists in OpenROAD, with the parasitics and every
constraint file read onto the netlist, and the GDS in KLayout. ``make handoff-faults`` shows the
read-back failing on a truncated abstract, timing model and GDS.

.. list-table::
   :header-rows: 1
   :widths: 30 38 22 10

   * - File
     - Content
     - Made by
     - Size
   * - ``rop_slice.lef``
     - abstract: outline, pins, blockages
     - ``handoff/abstract.tcl``
     - 137 KB
   * - ``rop_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode, one corner each
     - ``handoff/timing_model.tcl``
     - 639 KB each
   * - ``rop_slice_pins.txt``
     - every port with its edge, order, layer and position, and the supply straps
     - ``handoff/pins.tcl``
     - 57 KB
   * - ``rop_slice_test_map.txt``
     - BIST and scan map
     - ``handoff/test_map.py``
     - 860 KB
   * - ``rop_slice.gds``
     - layout with fill and decap cells, register files as empty cells
     - the flow's GDS stage
     - 161 MB
   * - ``rop_slice.v``
     - netlist without taps, fill and decap
     - the flow's finishing stage
     - 13.2 MB
   * - ``rop_slice_physical.v``
     - netlist of every cell, with supply pins
     - ``handoff/netlist.tcl``
     - 23.8 MB
   * - ``spef/rop_slice_SS.spef``, ``_TT``, ``_FF``
     - parasitics that the sign-off run extracted
     - sign-off run
     - 204 MB each
   * - ``sdc/rop_slice_MODE_CORNER.sdc``
     - constraints of ``func``, ``mbist`` and ``shift`` as the sign-off run read them
     - sign-off run
     - 0.4 MB each

The first four are committed in ``handoff/views``, as the current build made them. The others
stay in ``build/handoff`` and are never committed. The small views take about 6 min at ten
threads.

The sign-off run extracts the layout once, with OpenROAD's extractor and the kit's one set of RC
rules, and times SS, TT and FF on that one SPEF, so the three SPEF files are the same. The timing
models' own extraction is made the same way, and ``make handoff`` stops if it differs from the
sign-off run's in anything but the date. The constraint files are in ns and fF, as the sign-off
run wrote them, while the kit's Liberty is in ps. In OpenSTA or OpenROAD, run
``set_cmd_units -time ns -capacitance fF`` before ``read_sdc``. The port budgets in them name a
reference register of the slice, so read them onto the slice's netlist.

Outline and pins
----------------

The die is 231.552 x 144.720 um with its origin at the lower left corner. The core is
224.640 x 140.400 um, 3.456 um in from the west and east edges and 2.16 um from the south and
north edges. Signal pins lie on the die edge, and ``rop_slice_pins.txt`` gives each one's centre.

=========  =====  =====  ==============================  ============================================
Edge       Pins   Layer  Span along the edge             Ports
=========  =====  =====  ==============================  ============================================
east       220    M4     y = 12.156 to 132.540 um        quad and order links
north      539    M5     x = 5.436 to 136.332 um         L2 link
south      70     M5     x = 128.316 to 156.348 um       ring, ``ring_clk``, ``ring_rst_n``, scan
                                                         and test pins
west       2      M4     y = 37.740 and 39.756 um        ``clk``, ``rst_n``
=========  =====  =====  ==============================  ============================================

The abstract blocks M1 to M8 over the whole outline, since the block routes its signals on M1 to
M7 and its supply mesh on M8. You reach each signal pin from outside the die edge on its own
layer. M9 is free above the block except for the supply straps.

Power
-----

The supply pins are the M9 straps of the block's mesh: 11 of VDD and 11 of VSS, 1.6 um wide, over
the full height of the die. The VSS straps are centred at x = 7.456 + 21.6k um and the VDD straps
at x = 9.456 + 21.6k um (k = 0 to 10). Connect them on M9, or from the layer above through V9.

The sign-off run put the slice's power at 200.8 mW at TT on the sustained workload, 166.0 mW of
it in the macros. The static IR drop inside the slice, with ideal supplies on every M9 strap, is
1.52% (10.6 mV) on VDD at the hold macro ``u_hold_buffer.g_macro[2]`` (167.2, 80.9 um) and 1.50%
(10.5 mV) on VSS at ``u_hold_buffer.g_macro[0]`` (167.2, 63.4 um). The specification allows 2%
(14 mV) on each net for the chip and the slice together, so the slice takes 76% of the VDD budget
and 75% of the VSS budget, and leaves 3.4 mV on VDD and 3.5 mV on VSS for the chip's grid. The
register files' power rests on their typical views and the specification's 3 mW and 1 mW per
macro, so both figures are estimates.

Clock
-----

``clk`` enters on the west edge at (0.200, 37.740) um on M4, just above the south row of banks,
and ``rst_n`` beside it at y = 39.756 um. Drive ``clk`` from the chip's spine tap at the slice's
southwest corner. The slice's own tree carries the clock from the pin to every flop and SRAM
clock pin.

The tree starts with a port buffer 4 um from the pin and a trunk of repeaters to two roots near
the middle of the die, one for the registers and one for the clock gates. Each SRAM macro hangs on
a branch of its own, from the free-running tree below the roots or from an SRAM trunk buffer
beside the roots' driver. The branch clocks the macro 60 to 85 ps at SS ahead of the flops that launch
into its inputs, for the macros' input hold, so the SRAM clock pins are the early end of the skew.
The color blend slice specification describes the tree in its Clock tree section.

``make clock-report`` measures insertion delay and skew over every sink, flops and SRAM clock pins
together, on the routed database with extracted parasitics. The README gives the figures of the
current build against the specification's 350 ps and 80 ps, and those are the figures to plan the
chip's clock around. The sign-off run's reference for the port budgets is its own mean clock
arrival over the port registers. Each timing model states in its header the spread of register
clock arrivals, rising edge, for ``clk``. The models leave out the driving cell that the
constraints put on the ``clk`` pin, which the clock report and the sign-off run count, and they
take register clock pins only, so their figures are lower than the clock report's.

``ring_clk`` enters on the south edge at (128.316, 0.200) um on M5. Its port registers see it on
average 126.9 ps after the pin at SS, 94.7 ps at TT and 78.6 ps at FF (sign-off run).

Port budgets
------------

The budgets are the external input and output delays that the sign-off run held the slice to.
They count from the mean clock arrival at the slice's registers, not from the ``clk`` pin, so
they assume that the chip clocks the registers on the other side of each link at that same time.
Balance the chip's tree to the slice's insertion delay, and the budgets apply as given. The
sign-off run holds the port registers of ``clk`` within 50 ps of that mean, and the README gives
the measured figure.

=======  ==============================================  ========  ==================  =========
Edge     Ports                                           Clock     Input and output    Minimum
=======  ==============================================  ========  ==================  =========
east     ``quad_*``, ``order_*``                         ``clk``   550 ps              0 ps
north    ``l2_*``                                        ``clk``   400 ps              0 ps
south    ``ring_in_*``, ``ring_out_*``                   ring      2.0 ns              0 ps
south    ``scan_en``, ``test_mode``, ``scan_in``,        ring      2.0 ns              0 ps
         ``scan_out`` (functional and BIST modes)
any      every port, scan shift (10 ns clocks)           both      2.0 ns              0 ps
=======  ==============================================  ========  ==================  =========

An input may change no earlier than the clock edge (minimum 0 ps) and must reach the pin no later
than the budget after it, so the other side may spend the whole budget on its clock to output and
wire. An output reaches the pin by the budget before the next edge (450 ps after the edge on the
east links, 600 ps on the north link) and holds until the edge at least. Every port is driven by
a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the sign-off run. ``rst_n`` and ``ring_rst_n``
are asynchronous and have no budget. Each is bounded to 1 ns from the pin to its synchronizer.

Timing models
-------------

``rop_slice_SS.lib``, ``rop_slice_TT.lib`` and ``rop_slice_FF.lib`` model the functional mode,
with ``scan_en`` and ``test_mode`` at 0. Each was written by OpenROAD's ``write_timing_model``
in a session of its own with one corner loaded, because with several corners loaded the fast model
gets the slow clock to output. Each rests on the parasitics of the sign-off extraction (the
read-back checks that the SPEF it hands off is the same) and on ``constraints/func.sdc`` read
without a driving cell on ``clk`` and ``ring_clk``, because ``write_timing_model`` counts a clock
port's driving cell into every arc. The clocks are propagated, so every setup, hold and clock to
output arc counts from the clock pin and contains the slice's own insertion delay, which each
model's header states. The header also lists the port budgets above. ``write_timing_model``
lists VDD and VSS as input pins with no arc, so a netlist for timing can leave them open.

The sessions that write the models read the sign-off extraction before the constraints, because the
port budgets count from the register at the mean clock arrival as the constraints are read, and
without wire parasitics that register is chosen on pin loads alone. The order moves only the
budgets' reference, not the arcs. The sessions leave the driving cell off the clock ports, which
moves the register at the mean arrival, so their slacks can differ from the sign-off run's. The register files have a typical view only, with
their delays and their setup and hold checks derated by 10%, so every arc through them is an
estimate. For the BIST and scan shift modes, time the netlist with the SPEF and the SDC of that
mode.

Resets
------

Both resets are asynchronous inputs, active low, each synchronized inside the slice by two flops
of its own clock. Keep both clocks running while a reset is low. The resets may be released in
either order. ``quad_ready``, ``order_ready``, ``l2_rsp_ready`` and ``l2_req_valid`` fall on the
third or fourth ``clk`` edge after ``rst_n`` falls, one edge before the rest of the core is
reset. A transfer on that edge or earlier is dropped by the reset, and no link transfers after
it until the core reset has ended.

==============  ======================================================  ===========
Reset           Minimum low time                                        At nominal
==============  ======================================================  ===========
``rst_n``       4 ``ring_clk`` periods and at least 8 ``clk`` periods   20 ns
``ring_rst_n``  4 ``ring_clk`` periods                                  20 ns
==============  ======================================================  ===========

After ``rst_n`` ends, the slice clears its tag array, and ``order_ready`` rises 64 ``clk``
cycles later and ``quad_ready`` one cycle after that. The L2 end of the link must share
``rst_n``. Ring commands are answered not ready (operation 3) while the core is in reset. After
``ring_rst_n`` rises, keep ``ring_in_valid`` low for four ``ring_clk`` cycles before the first
header. In
functional use ``test_mode`` and ``scan_en`` are 0. The interface specification gives what each
reset alone does.

What the sign-off run covered
-----------------------------

The current build's sign-off run ran every check of the ``signoff`` command on the routed
database. 27 checks passed: setup and hold in ``func``, ``mbist`` and
``shift`` at SS, TT and FF with the register files' checks derated, slew and capacitance,
routing, DRC, LVS, IR drop, power, the clock tree's pin slew and port register skew, the
netlist's equivalence with the synthesised netlist and with the RTL (with ``scan_en`` at 0), the
gate-level bench, crossings, the power grid, placement, the constraints and the hand-off views'
comparison. It ended in SIGNOFF FAIL on one check, the clock tree's pin slew at TT (76.9 ps on 9
pins against 60), which the README lists as open. Hold at FF closes with 2.0 ps to spare in every
mode, and setup at SS with 9.1 ps. The project's own checks add one miss, the clock report (see the
README). The slice is not signed off. The sign-off run does not cover the following, and you must allow for them:

* The register files have no layout in the kit. They are empty cells in the GDS, DRC and LVS
  took them as their LEF pins, and you must merge their layout at the chip.
* Their timing views are typical only, so every timing figure through them is an estimate.
* The DRC deck ran on 72 of the die's 360 windows. ASAP7 has no LVS deck, so LVS traced the metal
  to the cells' pins and extracted no device.
* The timing models are not compared with the layout. No capture mode of scan is timed, and no
  test pattern set comes with the slice.
* The ``rebuilt`` check compares the four committed views with those just built. The current
  build's own views are the committed ones, and no second build of its design has been run, so
  the check has not compared the views of two builds.

Scan test
---------

The slice has 16 scan chains of SDFH flops, from ``scan_in[n]`` to ``scan_out[n]`` on the south
edge, 911 to 912 flops each (14,589 in all). ``rop_slice_test_map.txt`` lists every chain's flops
in shift order by instance name, position 1 next to ``scan_in``, with its lockup latches. The SRAM
macros are not in the chains. BIST covers them, and their capture flops are scanned.

To shift, hold ``test_mode`` at 1, which keeps both synchronized resets inactive, and ``scan_en``
at 1, which selects every flop's scan input and opens every clock gate. Hold ``rst_n`` and
``ring_rst_n`` high. Drive ``clk`` and ``ring_clk`` from the same tester edge at 100 MHz. The
tester may change ``scan_in`` up to 2.0 ns after an edge, and ``scan_out`` is valid from 2.0 ns
before the next edge.

Chain 0 holds 809 flops on ``clk`` and 113 on ``ring_clk``. It passes from ``clk`` flops to
``ring_clk`` flops through ``scan_lockup_0`` and back through ``scan_lockup_1``. Each latch is
transparent while the clock of the flop before it is low, which gives the crossing half a shift
period of hold margin against the difference between the two trees. The other 15 chains hold
``clk`` flops only.

Every flop drives its successor from QN, and no chain has an inverter between flops, so a bit is
inverted at every flop it leaves. In a chain of *L* flops, a value that you apply at the
(*L* - *k* + 1)th of *L* shifts lands in position *k* inverted *k* - 1 times. A value captured at
position *k* reaches ``scan_out`` after *L* - *k* further shifts, inverted *L* - *k* + 1 times.
A chain of odd length therefore delivers at ``scan_out`` the complement of what entered
``scan_in``. Every flop stores the value of its RTL register, so the map's instance names
give the register bits directly. The project's shift simulation flushes all 16 chains of the
current build's netlist, 2,067 bits, with no mismatch and no unknown value.

Register ring
-------------

You reach the slice's registers over the ring on ``ring_clk`` (200 MHz). A packet is three flits
on consecutive cycles with ``ring_in_valid`` high: a header (operation in [15:14], hop count in
[13:8], register address in [7:0]) and two data flits with register bits 15:0 and 31:16. The hop
count is the number of stations that the packet passes before it reaches this slice. The slice answers a packet
with hop count 0 by overwriting its operation with 2 (ok) or 3 (not ready). Retry every packet
answered 3. A read takes two passes: the first fetches the value and is answered 3, and a retry
six or more ``ring_clk`` cycles later is answered 2 with the data.

====================================  ==========================  =========  =========
Command (hop count 0)                 Header                      Data 1     Data 2
====================================  ==========================  =========  =========
write BLEND_CTRL[n]                   0x4000 + n                  bits 15:0  bits 31:16
write BLEND_CONST[n]                  0x4008 + n                  bits 15:0  bits 31:16
start a flush                         0x4010                      0x0002     0x0000
start BIST                            0x4010                      0x0001     0x0000
read STATUS                           0x0011                      any        any
read BIST_RESULT                      0x0012                      any        any
clear the sticky errors               0x4013                      0x0300     0x0000
====================================  ==========================  =========  =========

For a slice further along the ring, add the hop count times 0x100 to the header. Load the eight
blend state entries after reset and change one only while STATUS bit 4 (idle) is set. The
interface specification gives the fields of BLEND_CTRL and their reset value.

Memory BIST
-----------

BIST runs March C- (⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0), ⇕(r0)) on the 16 data
macros in parallel, then the four hold macros, then the tag macro, with all-zero and all-one words.
It closes the order port for 2,253 ``clk`` edges, from edge *c* to *c* + 2,252 in the
interface specification's Flush and BIST table, against the 40,000 cycles allowed.

To test the macros:

1. Write COMMAND with bit 1 (flush) and read STATUS until bit 3 (flush done) is set. BIST leaves
   the cache invalid and discards dirty lines.
2. Send no traffic, and check that STATUS bit 4 (idle) is set.
3. Write COMMAND with bit 0 (start BIST). The start is refused, and STATUS bit 9 set, if the
   slice is not idle, or if the cache is not empty (STATUS bit 5 clear), or if a token accepted
   on the start edge keeps it busy past the eight-cycle quiet period.
4. Read STATUS until bit 1 (done) is set. Bit 0 is busy meanwhile, and ``order_ready`` is low.
5. Read BIST_RESULT. Bit *m* is 1 when macro *m* passed, so 0x001F_FFFF means that all 21 passed.

========  ===============================================  ======================================
Bits      Macros                                           Instances
========  ===============================================  ======================================
0 to 15   data macro 2b (bank b low), 2b+1 (bank b high)   ``g_bank[b].u_bank.u_low.u_macro``,
                                                           ``g_bank[b].u_bank.u_high.u_macro``
16 to 19  hold macros 0 to 3                               ``u_hold_buffer.g_macro[h].u_hold_ram``
                                                           ``.u_macro``
20        tag macro                                        ``u_tag.u_tag_ram.u_macro``
========  ===============================================  ======================================

``rop_slice_test_map.txt`` gives every macro's instance, position, orientation, role and result
bit, and the cycles of each phase. BIST_RESULT is valid once STATUS bit 1 is set, and done is
cleared when the next BIST run begins. A core reset clears BIST_RESULT.
