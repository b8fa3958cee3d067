First full pass: scan, clock tree, routing and sign-off
=======================================================

This pass took the trial netlist (LANES = 2) through every stage of the flow for the first time:
scan stitching, clock tree, hold and setup repair at both corners, global and detailed routing,
fill and GDS, and then the whole sign-off run. The RTL is the one of the placement of record
(489fb31). Every figure below comes from the logs of this pass, run stage by stage with
``THREADS=8`` up to the clock tree and ``THREADS=14`` from global routing on.

Floorplan
---------

The first outline kept 2.16 um of pin margin on every side, so the die was 228.960 x 144.720 um
(aspect 1.5821) around a 1.6:1 core. The utilization script reported it. The east and west
margins are now 3.456 um, on the 48 nm pin grid and the 54 nm sites, and the die is
231.552 x 144.720 um (aspect 1.6000). The core is unchanged at 224.640 x 140.400 um, and the
floorplan starts at 54.7% (``check-utilization``).

Scan
----

``flow/scan.tcl`` orders the 14,060 scan flops along a Hilbert curve over their global
placement, keeps the 115 ring-domain flops together and each synchronizer's two stages next to
each other, and cuts 16 chains.

::

    scan: 13945 core flops and 115 ring flops
    scan: 5 synchronizers kept as pairs
    scan: 16 chains of 878 to 879 flops (spread 0.11%), 2 lockup latches

The kit's scan flops check SI whatever SE holds, so the first placement run with stitched
chains timed ``scan_in`` to the first flop of each chain as a ring-to-core crossing with the
port's 2.0 ns outside budget, and repair chased -1,394 ps on those 16 paths. The scan ports now
have the crossing bound of one core period plus the 2.0 ns outside budget. The sign-off
command's crossing search then found the chains' last flops feeding ``scan_out`` on the ring
clock in the functional modes. Those are listed as scheme ``other``, since nothing reads the scan
outputs outside shift.

Clock tree
----------

The tree builder's own H-tree was used below the clock port, in LVT buffers (BUFx16f at the
upper levels), with its levels balanced across the 164 clock gates. The SRAM clock pins were
taken off ``clk`` before the tree and hung, 4 to a bank, on a BUFx24 driven from the net two
buffers above the bank's capture flops. The clock port got a BUFx12f beside its pin. The
planned trunk with its own double-width repeaters and the 16 placed taps were not built in this
pass. The upper tree levels and the balancing delay buffers get a double-width, double-spacing
rule at global routing (642 nets).

``clock_report.tcl`` on the tree stage, SS, placement parasitics:

::

    clocks: 13946 register sinks, arrival 369.2 to 434.8 ps (mean 407.2), skew 65.5 ps
    clocks: 41 SRAM clock pins, arrival 378.7 to 432.6 ps
    clocks: FAIL at SS, insertion 434.8 ps (limit 350), skew 69.2 ps (limit 80)

The insertion delay misses the 350 ps budget by about 85 ps. The expanded clock paths show why:
the clock gates sit at the fourth level of the tree and each gated branch has two more levels
below its gate, so the builder put four balancing buffers (about 90 ps) ahead of the register
tree, which itself has six levels. The wire from the southwest pin to the root buffer at the
middle of the die costs another 95 ps in one unrepeated segment. The planned trunk repeaters
and fewer, larger gated branches are the fixes for the next pass. The SRAM pins arrive between
21 ps late and 5 ps early against their capture flops (the tag macro 37 ps early), where the
plan asks for about 15 ps early at FF.

Repair after the tree
---------------------

With both corners loaded, setup repair took the worst slack from -125.5 ps to -19.6 ps (TNS
-474 ps) on placement parasitics. The worst path before repair ended on a clock gate's enable
(``u_issue.u_slot_gate/ENA``), since the gates are clocked about 100 ps ahead of the flops.
Hold repair then inserted 10,104 buffers (3.9% of the area) and ended at +4.6 ps. Counting the
pins that the hold buffers drive:

=========================================  =======
Load of the hold buffer                    Buffers
=========================================  =======
another hold buffer (chains)               3,757
other logic, mostly collar cells           3,722
scan input (SI) of a flop                  2,550
SRAM input pin                             1,466
data input (D) of a flop                   222
=========================================  =======

Two causes account for most of them. The SRAM clocks are late rather than early, so every SRAM
input needs delay for its 50 ps hold requirement (design review row R11). In the shift mode, the
kit's flops check D as well as SI while SE is high, and the ring and core trees are timed as one
tester edge, so the ring-to-core data paths of the handshake got chains of up to 15 buffers for
hold that no shift cycle needs. The shift-mode hold repair added 576 buffers more.

Global routing
--------------

Global routing ended with no overflow (M2 49.6%, M3 45.8%, M4 34.1% of the adjusted capacity).
On its parasitics the worst setup slack read -159.5 ps and TNS -55.5 ns, against -19.6 ps on
the placement parasitics, and hold -32.0 ps. The worst path runs from
``u_scoreboard.head_mask[17]`` through three AND5x1 gates with 5 to 14 fF of routed wire
(120 to 160 ps each) to ``u_scoreboard.s1_match[0]``, and its launch clock is 65 ps later than
its capture clock. Timing repair on the routed estimates, with incremental routing, did not
report one iteration in 30 minutes, so it was stopped and this stage repairs slew and capacitance
only.

Detailed routing, fill and GDS
------------------------------

Fill and decap cells of all three threshold flavours went in before routing (114,282 cells;
the first attempt stopped on ``DPL-0050`` with RVT fill alone). The first detailed routing ran
for 40 minutes into its second iteration with 29,278 violations and 38 GB of memory, which
would not have converged within the session, so it was stopped and rerun with
``ROUTE_END_ITER=1`` (two iterations, 63 minutes at 14 threads):

::

    route: 7049 violations after detailed routing
    stage: wrote 5_2_route.odb after 3778 s

The GDS merge reports no orphan cell, with the three register file cells left empty
(``GDS_ALLOW_EMPTY``).

Sign-off run
------------

``signoff run signoff/rop_slice.toml -j 12 --record`` on 07efbbd took 21 minutes and ended in
SIGNOFF FAIL. Fifteen checks (gatesim, equiv, structure, crossings, placement, macros, grid,
antenna, power, corners, parasitics, sdc, constrained, exceptions and record) failed only
because ``signoff/pending`` still named them from before the layout, and pass otherwise. The
list now holds only the open items:

===========  ============================================================================
Check        Result
===========  ============================================================================
slack        setup -223 ps at SS (1,147 endpoints), hold -42.9 ps at FF, -16.1 ps at TT,
             -12.7 ps in shift at SS
routing      6,417 violations
lvs          430 shorts
drc          241 markers on M4, M5 and V4 to V6
electrical   34 pins over the 320 ps slew limit, worst 347 ps
clocks       clock-pin slew at TT 115 ps on 6 pins against 60 ps
ir           6.93% on VDD and 5.34% on VSS against 2%, worst at a hold macro
rtl          300 of 300 outputs differ from the RTL in the random runs, cause not found
===========  ============================================================================

The run's figures are in ``runs/signoff.csv``: power 193.8 mW, clock latency 395 ps, clock
skew 96.5 ps, port skew 28.5 ps, 877,680 um of signal wire and 62.5% utilization.

Own checks
----------

``make own-checks`` on the final netlist and database:

::

    clocks: PASS at SS, insertion 305.2 ps (limit 350), skew 76.7 ps (limit 80)
    clocks: PASS at TT, insertion 223.2 ps (limit 350), skew 57.6 ps (limit 80)
    clocks: PASS at FF, insertion 177.6 ps (limit 350), skew 46.4 ps (limit 80)
    check_chains: PASS 16 chains of 878 to 879 flops, spread 0.11%, every rule holds, 4.6 s
    scan_sim: PASS 16 chains, 2068 bits compared with no mismatch and no X, 1007 shift cycles, 242 s
    check-collars: 21 macros, 3992 data pins, worst depth 1, 19770 buffers and inverters counted per pin, 0 failing pins, 10.0 s
    check-utilization: final utilization 61.98%, 96.73% with fill, decap and tap
    check-slvt: SLVT share 0.00% of standard cells, limit 32% (0.00% by area)
    reset-sim: PASS 400 cycles after release without an unknown control output

The routed clock figures are far below the tree stage's estimate (435 ps), because the
platform's clock wire estimate on M5 overstates the routed wire, but the sign-off run's own
latency and skew figures (395 ps and 96.5 ps) are over the targets. The two measures have not
been reconciled, so the target stays open in ``signoff/pending``. The SRAM clock pins arrive
between 5.8 ps late and 27.9 ps early against their capture flops at SS, and between 2.8 ps late
and 16.7 ps early at FF. The floorplan check first failed on the final database because it
counted fill and decap cells as utilization (96.7%), and now leaves them out (62.5%).

Next pass
---------

- Keep the shift mode's hold repair off the D pins, to drop the ring-to-core buffer chains.
- Hang the SRAM clocks earlier, so that their inputs meet hold without buffers.
- Repair setup on routed parasitics, and shorten the scoreboard's match path.
- Build the planned trunk from the pin to the middle of the die, and join the hold macros'
  straps to the mesh for the IR drop.
- Route to convergence.
