Clock-pin slew and clock tree of the refused-pick build, read by stage
======================================================================

The sign-off run of the refused-pick build failed ``clocks`` on clock-pin slew at TT (76.9 ps on
9 pins against 60), and its clock report read 448.8 ps of insertion and 216.1 ps of skew at SS.
Neither cause had been read; the hold ECO's routing and the flavour ECO were the suspects. The
design was built once more from an empty folder on the flow of 2c0e913 (the RTL of 669f957,
unchanged since) and read at each stage. Both misses are in the routed design before any ECO
stage, so neither ECO stage made them. The build was not mended or signed off in this run.

Build
-----

``make build/flow/6_final.gds handoff-views THREADS=10`` from an empty folder. This machine's
detailed router ran about 2.5 times slower than the one of the build before: synthesis to
placement took 21 min, the tree to the second global route 70 min, and detailed routing 2 h 21 min
(peak 37.4 GB, 0 violations after its iterations). Every figure read before the ECO stages equals
the refused-pick build's: second global route -40.3 ps of setup and -2.38 ns of TNS, and a hold
ECO of 13 delay cells and 12 slew buffers with +1.8 ps of shift-mode hold after it on its
estimate. Since the hold ECO's inputs were equal, its first routing attempt was stopped at its
start, and the access file was given the two scan enable nets on which the refused-pick build's
first two attempts had stopped (DRT-1231), as the flow's third attempt reads them; the next
attempt routed with them.

Clock figures by stage
----------------------

Clock report (``scripts/clock_report.tcl``) at SS on each stage's database: the placement
estimate on the tree, the global route's estimate on the second global route, and the extraction
on the routed database. The last row is the refused-pick build's sign-off database.

================================  ===========  ============  ===========  ===========
Stage                             Flops        SRAM pins     Insertion    Skew
================================  ===========  ============  ===========  ===========
tree, placement estimate          not read     243.2-272.4   367.9        124.6
second global route, estimate     324.7-436.3  237.8-269.8   436.3        198.5
route, extracted                  319.8-448.9  232.6-271.0   448.9        216.3
refused-pick build, final         319.9-448.8  not read      448.8        216.1
================================  ===========  ============  ===========  ===========

At TT the routed database reads 377.3 ps and 191.7 ps, as the refused-pick build's final
database did (377.2 and 191.6 ps). The 81 ps of insertion between the tree's estimate and the
extraction come from the tree's own nets once routed.

``make clock-levels`` on the routed database with its extraction gives the latest path, and the
latest 144 sinks, through four levels of the gate tree, whose nets span up to 145 um and
carry one BUFx16f each, against seven shorter levels for the earliest sinks::

    clkbuf_0_clk                 wire 35.6 ps  slew 40.7 ps  span 119.0 um  7 loads
    clkbuf_1_1_0_clk             wire 57.5 ps  slew 44.2 ps  span 145.0 um  5 loads
    clkbuf_2_2_0_clk_split       wire 18.2 ps  slew 37.3 ps  span  63.5 um  4 loads
    clkbuf_4_11_0_clk            wire 34.9 ps  slew 34.9 ps  span  52.2 um  5 loads
    classes latest   htree 4.00 x 259.8 ps
    classes earliest htree 7.00 x 195.5 ps

``make clock-nets`` on the tree's repaired database (placement estimate) and on the second
global route (its estimate) reads the same nets at 13.6 against 26.7 ps (``clknet_0_clk``), 22.9
against 53.3 ps (``clknet_1_1_0_clk``) and 13.4 against 33.6 ps (``clknet_4_11_0_clk``), and 1,071
clock nets 0.7 ps later on average. The tree stage balances and pads the gated branches on the
placement estimate, which reads the gate tree's long upper nets at less than half their routed
wire delay, so the gated branches below them come late once routed.

Clock-pin slew
--------------

``make clock-slew`` (``scripts/clock_slew.tcl``, TT, extracted) on the routed database, before
either ECO stage::

    76.4 ps  u_scoreboard.g_entry[6].enter_clk_clone_1    ICGx4 SLVT  16 loads  span 36.3 um
    63.9 ps  u_fill_evict.g_buffer[2].entry_clk_clone_18  ICGx4 SLVT   8 loads  span 38.9 um
    9 of 15,389 clock pins over 60 ps at TT

The first net is the one on which sign-off failed, with the same master: the flavour ECO did not
slow its gate. On the tree's placement estimate every clock pin was at most 42.8 ps. In the
routed extraction the two nets hold 16.7 and 17.9 fF of wire, against a median of 4.4 fF over the
170 entry and buffer gate nets of the scoreboard and the fill unit, whose spans are alike, so
their routes run two to four times the usual length for their span. Read from the routed
database, the first net holds 87 um of wire (42.6 um of it on M3, 22.5 on M4, 15.2 on M5) and
the second 96 um over M2 to M7, against 35 um and 11 um for the like clones of entries 5 and 7.
Why the router took them so long (congestion in the scoreboard or pin access) was not read.

Flavour ECO
-----------

The flavour ECO's hold rounds slow the clock driver of a launch flop one flavour at a time. The
flow of 2c0e913 takes such a swap back where it makes the sinks' latest arrival later than the
tree's latest before the stage, their clock-pin slew at TT over 55 ps, or a port register among
them over 40 ps from the mean register arrival at SS. It was written before the reading above,
on the suspicion that those swaps made the misses, which the reading above rules out for this
build.

On this build the stage read +1.9 ps of hold with no endpoint below zero before it, so its hold
rounds had nothing to do and no clock driver changed flavour; the bound acted on nothing. The
stage then swapped 1,816 cells (1,110 RVT to LVT, 706 LVT to SLVT) for +9.6 ps of setup and
+2.0 ps of hold, the same figures as the refused-pick build. The flavour ECO of ed88b70, run on the
same hold-routed database in a scratch folder, read the same: 1,816 swaps, +9.6 and +2.0 ps. The
refused-pick build's clock misses are therefore neither the hold ECO's nor the flavour ECO's. The
bound stays in the flow for builds whose hold rounds do act.

What was not done
-----------------

- Clock-pin slew at TT still misses on this build (9 pins), so it would fail sign-off as the
  refused-pick build did. The two nets' routes were not read, and no stage of the flow mends them.
- The tree stage still balances on the placement estimate; the gate tree's upper nets were not
  repeated or given wider wires, so insertion and skew stay at 448.9 and 216.3 ps at SS.
- No sign-off run was made on this build, and its hand-off views were not committed. The stages
  after the flavour ECO (final database, GDS, views) were still running when this record was
  written.
