Release 1.3
===========

Release 1.3 is commit 077f737. Its design, constraints and flow are those of release 1.2. Since
then the timing-model sessions read the sign-off extraction before the constraints (8531182), and
the views of this build were committed (077f737).

The build is one ``make signoff THREADS=10`` on a clean clone of 8531182, with ``build`` linked to
an empty folder. It ran every stage to GDS, the hand-off views, the sign-off command, the hand-off
read-back and the project's own checks in 3 h 17 min 41 s. The sign-off run ended in SIGNOFF FAIL
on one check, ``rebuilt``, because the three timing models that the build wrote differ from the
committed ones. The clock report failed as on release 1.2, and every other check passed. The build's
models were committed as 077f737, and the sign-off command ran again on the same build from a clean
clone of 077f737 (``signoff run signoff/rop_slice.toml -j 6 --record``), which passed.

Why the build differs from release 1.2's
----------------------------------------

The databases of both builds are byte-identical up to ``3_2_scan.odb``. In ``3_place.odb`` three
flops face another way, two of them in bank 3's read data and one in the scoreboard:

::

    < g_bank\[3\].u_bank.u_low.read_data\[47\]$_DFF_P_ SDFHx2_ASAP7_75t_R 105462 9990 MX
    > g_bank\[3\].u_bank.u_low.read_data\[47\]$_DFF_P_ SDFHx2_ASAP7_75t_R 105462 9990 R180

The placement stage's ``optimize_mirroring`` flipped 38,241 cells, against 38,242 on release 1.2,
from the same netlist and placement at the same thread count (``[INFO DPL-0020] Mirrored 38241
instances``). All three differences are mirrors about the y axis, which only that step makes in
this stage. Six runs of ``detailed_placement`` and ``optimize_mirroring`` on this build's
``3_2_scan.odb``, three at one thread and three at ten, gave identical orientations, so what made
the two builds differ was not found. From there on, the timing figures of the tree and both global
routes stayed equal to the tenth of a ps, but the detailed router started from 39,620 violations
instead of 39,595 and ended with other routing. The abstract, the pin order and the test map came
out byte-identical, but the timing models differ by a few ps on hundreds of arcs, for example
``l2_rsp_valid``'s setup at FF (126.7 against 129.0 ps). A release therefore needs the models of
its own build committed, as releases 1.1 and 1.2 did, until the flow repeats exactly.

Stages
------

Wall times from the checkpoints' times, at 10 threads, with the scoreboard study of branch
``sb-round3`` (at most 3 threads) beside the build:

=====================  ============  ===========================================================
Stage                  Wall time     Note
=====================  ============  ===========================================================
synthesis              2 min 0 s     85,522 cells, 81,432 without buffers and ties, 14,694 flops
floorplan and grid     1 min 39 s
global placement       8 min 52 s
scan and placement     3 min 32 s    setup -114.8 ps after repair (release 1.2: the same)
tree                   5 min 54 s
tree repair, shift     5 min 50 s    711 hold buffers
global route           11 min 13 s   316 hold buffers
second global route    9 min 4 s     setup -48.9 ps, TNS -0.16 ns, hold -2.3 ps, overflow 0
detailed routing       1 h 26 min    0 violations after 9 iterations, 36.9 GB at most
ECO (threshold swaps)  4 min 14 s    725 swaps
final database, GDS    37 s
views                  9 min 16 s    extraction, three timing models, abstract, test map
sign-off run           about 30 min  SIGNOFF FAIL on ``rebuilt`` alone
hand-off, own checks   19 min 27 s
total                  3 h 17 min
=====================  ============  ===========================================================

The router reported 39,620, 8,879, 7,182, 344, 26, 3, 2, 2 and 0 violations, and took about 9 minutes
longer than on release 1.2. The ECO stage read::

    eco_vt: before: setup -111.4 ps (159 endpoints below 0, -2974.3 ps in all), hold -2.4 ps (55 endpoints below 0), 46 slew pins
    eco_vt: 725 swaps: {SL to L} 11 {L to R} 1 {R to L} 468 {L to SL} 245
    eco_vt: after: setup 5.8 ps (0 endpoints below 0, 0.0 ps in all), hold 0.0 ps (0 endpoints below 0), 0 slew pins

Sign-off
--------

The first run, on the clean clone of 8531182::

    FAIL  rebuilt      3 of 6 items passed, 1 s
          fail handoff/views/rop_slice_FF.lib: 633 entries differ from build/handoff/rop_slice_FF.lib: ...
    SIGNOFF FAIL rop_slice (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The second run, on the clean clone of 077f737 and the same build::

    PASS  rebuilt      6 of 6 items passed, 1 s
    SIGNOFF PASS rop_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

It took 40 min 54 s at ``-j 6``, with the ECO trial's routing beside it from its 22nd minute. Its
figures equal the first run's in every entry of ``report.json`` but the bench's simulation time,
and ``--record`` wrote them to ``runs/signoff.csv``.

===============================  ==========================================  ====================
Figure                           Release 1.3                                 Release 1.2
===============================  ==========================================  ====================
setup, SS (func, mbist)          +5.8 ps, ``u_scoreboard.s1_match[42]`` to   +6.0 ps
                                 ``s1_new_flag``
output setup, SS                 +13.3 ps at ``l2_req_addr[20]``             +12.9 ps
hold, FF (func, shift)           +0.015 ps at bank 0's ``wdata_in[37]``      +0.19 ps
hold, FF (mbist); SS             +1.8 ps; +34.6 ps at SS (shift)             +1.8 ps; +35.0 ps
slew, capacitance                no pin over, worst 318.2 ps and 20.56 fF     worst 319.1 ps
clock-pin slew, TT               50.3 ps                                     49.8 ps
port register skew               28.2 ps in func (at most 50 ps), 29.1 in    28.5 ps
                                 shift
IR drop                          1.52% VDD, 1.50% VSS, at the hold macros    the same
power, TT                        201.8 mW (166.1 mW in the macros)           201.8 mW
cell area, placed cells          13,991.3 um2, 96,709                        the same
wire length                      956,485 um                                  956,500 um
routing, DRC, LVS                0 violations; DRC and LVS pass              the same
===============================  ==========================================  ====================

Hold at FF closes with 0.015 ps to spare, at an SRAM write data input whose only path cell is its
collar gate. The ECO stage stops its hold rounds at zero, so any change to the routed design must be
checked there first.

The comparison with the RTL passes with the same 14 scoreboard stage-1 registers left to random
cycles as on release 1.2.

Own checks
----------

==================  =====================================================================
Check               Result
==================  =====================================================================
check-utilization   PASS: starting utilization 54.66%, final 60.18%
check-chains        PASS: 16 chains of 918 to 919 flops, spread 0.11%
scan-sim            PASS: 2,074 bits compared with no mismatch and no X
check-collars       PASS: 3,992 data pins, at most one cell, no buffer or inverter
check-slvt          PASS: 2.78% of the cells (4.51% of the area)
reset-sim           PASS: 400 cycles after release without an unknown control output
check-floorplan     PASS on the final database: 558 port registers within 20 um (farthest
                    19.1 um)
read-back           PASS: abstract and timing models, both netlists, GDS
clock-report        FAIL at every corner (table below)
==================  =====================================================================

======  =========================  ======================  ====================
Corner  Flops (mean), skew         SRAM clock pins         Insertion, skew
======  =========================  ======================  ====================
SS      314.3 to 381.0 ps (345.2)  235.0 to 294.8 ps       381.0 ps, 146.0 ps
        66.7 ps
TT      246.6 to 307.5 ps (272.2)  181.5 to 230.6 ps       307.5 ps, 126.0 ps
        60.9 ps
FF      210.1 to 271.4 ps (235.1)  153.5 to 197.3 ps       271.4 ps, 117.9 ps
        61.3 ps
======  =========================  ======================  ====================

Release 1.2 read 382.8 ps and 147.9 ps at SS. The tree is the same; only the routing moved it.

Port budgets in the timing-model sessions
-----------------------------------------

The sessions that write the timing models read setup at SS as -7.6 ps on release 1.2, against the
sign-off run's +6.0 ps, at the output ``l2_req_addr[20]``. The constraints name the port budgets'
reference register, the one at the mean clock arrival, while they are read, and the sessions read
them before the extraction. On the wires' pin loads alone the constraints chose
``u_scoreboard.g_entry[63].coverage[10]``, whose clock arrives 20.5 ps before that of
``u_fill_evict.g_buffer[2].entry[120]``, the register they choose once the extraction is read. With
the extraction read first (8531182), the session reads +6.0 ps at SS, equal to the sign-off run,
and +12.9 ps at that output. The models came out byte-identical, because their arcs do not depend
on the budgets. The flow's stages also read the constraints before they estimate any parasitics,
so their port budgets count from a register chosen on pin loads alone. That was found by reading
the scripts and was not measured; the ECO stage, which decides the last swaps, reads the extraction
first.

ECO stage that routes again
---------------------------

The ECO stage that adds and resizes cells (``ECO=1``, ``flow/eco.tcl``) had never run to its end:
its detailed routing on the third pass's database reached 30 to 41.9 GB and 10% of its first
iteration in 36 minutes. It ran again on release 1.2's ``5_2_route.odb`` at 4 threads, in a build
folder of its own, and repaired 35 slew nets with 34 buffers and one resize, and added 3 hold
buffers (38 cells). Its incremental global route was started after those edits, so it never saw
the new nets: 37 of the 98,210 signal nets had no guide in ``5_3_eco.odb``. The stage now starts
it ahead of the edits, and every net then had a guide. The routing stage (``flow/eco_route.tcl``)
now takes the wiring off every signal net, places the fill and routes the whole design on those
guides, as the route stage does. At 10 threads, alone on the machine for most of the run::

    eco route: wiring taken off 98134 nets
    eco route: 0 violations after detailed routing
        Elapsed (wall clock) time (h:mm:ss or m:ss): 1:21:00
        Maximum resident set size (kbytes): 37712228

The router reported 39,473, 9,066, 7,295, 338, 15, 10, 10 and 0 violations. A timing session on
the result, extracted, with ``constraints/func.sdc`` at SS and FF, read setup -64.1 ps, TNS
-3.33 ns, hold -4.9 ps and two pins 0.5 ps over the slew limit. The stage repairs slew and hold
only, and leaves setup to the earlier stages, so it does not close this database, and the
release keeps the threshold-flavour ECO. The hold miss was not traced, and neither ``make
finish`` nor the sign-off command ran on this result.

Not run
-------

The build ran once from an empty folder; its sign-off passed only after its own models were
committed. The timing models of this build were not compared with those of release 1.2 arc by arc
beyond the ``rebuilt`` check's list.
