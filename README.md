# Keid-ROP color blend slice

`rop_slice` is the color blend slice of a desktop GPU's render output unit. It takes shaded 2x2
quads out of order from the shader export crossbar, puts them back into primitive order per
sample against the rasterizer's order stream, blends them into a 16 KB write-back color tile
cache, and fills and evicts that cache over a 256-bit link to L2. A register ring loads eight
blend state entries and starts memory BIST. The block is built flat in ASAP7 at 1.0 GHz, with
21 SRAM macros, memory BIST on every macro and full scan, by the project's own Yosys and
OpenROAD Tcl flow under make.

![Routed rop_slice](runs/img/routed.png)

Routed slice (third pass, `make picture`): data macros in the north and south rows, the hold
and tag macros in the east strip, the scoreboard in red, banks in blue, lanes in light green,
crossbar in green, slot unit in cyan, fill and evict datapath in white. Cells that the flow added
(clock, repair and hold buffers) are grey.

The design is **not signed off**. The third pass took it from RTL through detailed routing to
no violation, GDS and the whole sign-off run (`runs/third_pass.rst`), which ends in SIGNOFF OPEN (not
signed off): 24 checks pass, and setup, slew, clock-pin slew and IR drop miss, each listed in `signoff/pending` with its figure and
cause. Routing, DRC, LVS and the netlist comparison with the RTL pass. The ECO stage was left out
of that run for time (`make signoff ECO=0`). The first and second passes
(`runs/first_full_pass.rst`, `runs/second_pass.rst`) found the causes behind the RTL comparison,
the IR drop at the hold macros and the clock figures.

A fourth pass changed the flow where the third pass's misses had their causes (`runs/fourth_pass.rst`):
wire estimates calibrated on the extraction, port registers and SRAM collar paths placed at their
pins with repair kept off the collar nets, scan chains stitched again by clock leaf, hold repair with
the kit's delay cells, designed trees for `scan_en` and `test_mode`, smaller gated leaves and M5
straps every 2.7 um. It was tried from the third pass's synthesis through placement and the clock
tree: hold repair at the tree stage needed 875 buffers where the third pass took 7,261, and the
grid change took the IR analysis on the third pass's routing to 1.51% and 1.48%. Its tree still
misses insertion at SS, 1,160 SRAM inputs keep a hold miss that no buffer may fix, and setup
repair after the tree did not converge, so it was not routed.


A fifth pass merged the scoreboard change and rebuilt the clock tree (`runs/fifth_pass.rst`). The
tree builder now clocks the clock gates like flops, a gate whose flops come early gets delay
buffers, and each SRAM macro hangs on a branch chosen for its launch flops. Setup repair after the
tree now converges in minutes. Collar nets are kept from buffering from global placement on, and
check-collars passes on the merged scoreboard's placement. A trial with the scoreboard of 53a4782
went from placement to a trial sign-off run: detailed routing took 1 h 7 min (3 h 27 min in the
third pass), the routed design holds 1,117 hold buffers (9,621), setup reads -81.9 ps at SS
(-235.9), IR drop 1.51%, and routing, DRC and LVS pass. Its netlist comparison with the RTL failed,
because synthesis merged the new scoreboard's arrays into wide words and recoded the BIST engine's
state. Synthesis now maps arrays word by word and keeps state encodings, and the comparison passes
on the merged scoreboard's scan netlist. Insertion delay, skew, clock-pin slew, slew at the fill
unit's north port registers and hold at collar scan inputs miss. Main's RTL (049c24d, before the synthesis fix) was routed too (`p8`): 0 violations in 1 h 43 min,
setup -83.4 ps at SS on the scoreboard, hold -30.7 ps at FF on scan inputs, and 90 slew pins, some
on collar nets that now run unbuffered. None of these trial builds is a release build, so the
table keeps the third pass's sign-off figures where a row names no other run.

A sixth pass fixed causes read on `p8`'s reports (`runs/sixth_pass.rst`). The tree stage's
restitching had joined scan inputs straight to kept collar nets, where no hold buffer may enter,
and a chain's end drove its port buffer over one; a scan link that crosses clock leaves, runs over
10 um or ends a chain now gets a buffer of its own (149 of 1,600 links). Collar flops are sized by
their kept net's span, and clock gates are split until each copy's flops span at most 40 um. On
the trial `t10t` (main's synthesis, flow of 9d6376f), the tree's estimate at SS is 378.9 ps of
insertion and 93.6 ps of skew (52.3 ps over flops), against 438.8 and 150.9 ps with the earlier
tree on the same placement; no clock gate's net is over the clock-pin slew limit at the tree; and
global route ends at -42.9 ps (TNS -0.40 ns) with hold at -22.5 ps. A buffer on all 1,600 links
crowded the macros' pins and cost about 100 ps at global route. A release run of 3dac0ff, which
buffered all of them, was stopped in global route for that reason, so no release run has ended.

A seventh pass read two causes on `t10t` (`runs/seventh_pass.rst`). Detailed routing stalls in
one 20 um window at the south mouth of the hold macros' channel, above the tag macro, where the
scoreboard's and hold buffer's cells fill 92% of an 8 um bin with 1,352 signal pins. The same
crowding makes global routing take the H-tree's level-2 net round the tag macro, 27.9 ps later
than estimated, so the quad input, tag and hold buffer flops come up to 36 ps late, which is most
of `t10t`'s -42.9 ps. Of three floorplan trials judged at global route, `t11c` (a 24 um gap
between the hold and tag macros) removed the detour and ended at -19.6 ps (TNS -0.06 ns) and
-13.9 ps of hold. That gap is now in the flow (`TAG_GAP`, 24 um), judged at global route only:
no build of it has been routed.

RTL freeze: the RTL of commit 489fb31 is frozen. From here on an RTL change needs a reason from
a report, a review row or a failing test. Since the freeze, finding M1 of the review table (a
flush and a BIST start with traffic between them lost dirty lines, seen in the message model and
in `+test=bist`) changed the tag, BIST, ring and quad input units: BIST is refused while the cache
holds a line, and flush and BIST no longer close the quad port. The scoreboard was rebuilt as a
pipeline, for the sign-off setup report's -235.9 ps on its pick path, and merged with its review
runs (merge 049c24d): a fresh review's two alias ordering defects are fixed, and its worst unit
path is 858.5 ps against about 750 (`runs/scoreboard_timing.rst`).

## Targets and results

Figures name the run that gave them (records in `runs/`). The register files have a typical
view only, derated by 10%, so every timing figure that involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1 sample per lane per cycle | 1.0000 | `+test=workload`, `signoff --only bench` |
| release-to-write per sample slot | at most 11 cycles | 9 | every bench run that measures it |
| BIST of all 21 macros | at most 40,000 cycles | 2,249 | `+test=bist` |
| BIST pass bit per macro | each macro reported | 21 bits read over the ring; planted faults reported | `+test=bist`, `+test=faults` |
| lanes | 2 to 6, nearest 50,000 cells | 2 (82,905 cells; 99,220 at 4 lanes, 116,306 at 6) | `runs/synthesis_units.rst` |
| cells | about 50,000, ceiling 100,000 | 82,905 after synthesis (the `size` check passes), 45% of them in the scoreboard; 103,824 in the routed design, of which about 9,500 are hold buffers | third pass sign-off run and logs, `make synth-units` |
| outline | 1.6:1 at 54% | die 231.552 x 144.720 um (33,510 um2), core 224.640 x 140.400 um (31,540 um2), 53.92% at the floorplan, 61.39% routed without fill | `check-utilization`, third pass |
| setup at SS, func and mbist | WNS 0 | -235.9 ps at SS, 1,195 endpoints, on the scoreboard's pick path; fifth pass trial: -81.9 ps, 239 endpoints, on a crossbar select net, the scoreboard at -60.0 ps | third pass sign-off run (ECO=0); trial sign-off run of `p6b`, `runs/fifth_pass.rst` |
| placement estimate against the route | (issue: within 30 ps) | 100 worst endpoints 73.0 ps kinder on average after calibration, 163.1 ps before | `make correlate`, `runs/fourth_pass.rst` |
| hold buffers | fewer than 2,000 routed | fifth pass trial 1,117 routed; third pass 9,621 routed | `make hold-classes` on each final database |
| hold at SS and FF | WNS 0 | -2.9 ps at FF on 13 endpoints, -4.2 ps in shift at FF on 16; fifth pass trial -19.7 ps at FF on 126, on collar flops' scan inputs | third pass sign-off run (ECO=0); trial sign-off run of `p6b` |
| clock insertion | at most 350 ps | third pass routed: 362.8 ps at SS, 294.5 at TT, 260.9 at FF; fifth pass trial routed: 388.2 ps at SS, 311.7 at TT, 273.0 at FF | `make clock-report` on the routed database, extracted parasitics |
| clock skew, flops and SRAM pins | at most 80 ps | third pass routed: 89.4 ps at SS, 76.7 at TT, 71.0 at FF; fifth pass trial routed: 134.8, 111.7 and 100.7 ps (96.4 ps at SS over flops alone) | `make clock-report` |
| static IR drop | 2% | fifth pass trial 1.51% (10.6 mV) with M5 straps every 2.7 um; third pass 2.21% on VSS (15.5 mV) | trial sign-off run of `p6b`; third pass sign-off run |
| SLVT share | at most 32% | 2.22% of the cells (4.80% of the area) | `check-slvt`, third pass |
| collar depth | at most one cell at every SRAM pin | passes on the merged scoreboard's placement (0 of 3,992 pins); the third pass's netlist fails 1,829 pins | `check-collars` on `p8b`'s placement, `runs/fifth_pass.rst`; third pass |
| scan chains | 16, within 2% | 16 chains of 878 to 879 flops (0.11%), 2 lockup latches | `check-chains`, third pass |
| scan shift | every chain flushes | all 16 chains, 2,068 bits with no mismatch and no X | `scan-sim`, third pass |
| reset, four-state | no control output unknown | none unknown in 400 cycles after a 20 ns reset | `reset-sim`, third pass |
| routing | no violation | 0 router violations; DRC and LVS pass | third pass sign-off run |
| coverage | 90% of lines and branches | 100% of lines, 99.82% of branches | `make mutants` on 8417290, `runs/bench.rst` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `make mutants` on 8417290, `runs/bench.rst` |
| netlist against the RTL | proved equal | merged scoreboard, synthesis of this pass: equal with `scan_en` at 0 (1 of 47,189 points by 20,000 random cycles); 3,203 registers differed with the earlier synthesis; third pass proved equal | `signoff run --only rtl` on the scan netlists of `p9c` and `p8`; third pass sign-off run |
| sign-off in all three modes | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, electrical, clocks and ir open | third pass sign-off run (ECO=0) |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Murphi models of the
ordering rules; every unit of the plan in RTL with its 21 macros behind collared wrappers; the
self-checking testbench with its reference model, with coverage and mutants over their bars; per
mode constraints; the flow from synthesis to GDS, with scan stitching, clock tree, repair at SS
and FF, routing, a repair stage on the extracted routing, fill and GDS; the project's own checks (floorplan, chains, scan shift, collar
depth, reset simulation, utilization, SLVT share, clock insertion and skew), each with a target
that plants a fault and expects it caught.

Open: everything in `signoff/pending`. On the fifth pass's routed trial, setup misses by 81.9 ps
at SS, on a crossbar select net that placement repair buffered poorly and on the scoreboard's
stage-1 paths (up to 60 ps), which the ECO stage would repair on extracted parasitics, but the
ECO stage's routing does not fit in memory. The port paths of the fill unit and the quad and order
inputs run from the pins into the core and back. The clock tree misses insertion (388.2 ps at SS)
and skew, and the SRAM input hold misses by up to 15.9 ps at FF. The scoreboard's unit paths reach 858.5 ps against about 750. Mutant 107 (`s1_resolving`)
survives with an argument in `runs/bench.rst`. On the sixth pass's trial `t10t`, global route
reads -42.9 ps at SS on the quad input FIFO's read pointer into the scoreboard's stage 1, the
tree's estimate misses insertion (378.9 ps) and skew (93.6 ps), and the H-tree's level-4 nets
carry 137 clock pins over the slew limit on that estimate. On the seventh pass's trial `t11c`
(the tag macro 24 um below the hold macros, now in the flow), global route reads -19.6 ps, TNS
-0.06 ns and -13.9 ps of hold; it has not been routed. No release run has ended. The sixth
pass's was stopped in global route (`runs/sixth_pass.rst`). The seventh pass's, `make signoff
THREADS=10` on a clean clone of e916bf1 (`runs/release_1_0.rst`), routed down to one violation
in 2 h 13 min, kept it through iteration 52 and then spent over an hour in iteration 53; it was
stopped at 4 h 45 min, before its sign-off run, since it could not end within the session. Detailed routing at the hold channel's mouth is what keeps a clean
`make signoff` from ending within a session, and the release (issue 12) waits for that window to
be thinned.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rop_slice` |
| `tb/` | self-checking testbench, L2 model, link drivers, ring master, SRAM models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `models/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: floorplan, chains, scan shift, collars, reset simulation, utilization, SLVT, clocks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `handoff/` | scripts of the hand-off views, and the committed abstract, timing models, pin order and BIST and scan map in `handoff/views` |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the `signoff` command of this machine (sign-off is its verdict alone), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and, for
`make model` only, rumur. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, then the flow through global placement and scan stitching, the floorplan and chain checks and `signoff run --early` |
| `make signoff` | the flow to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, the hand-off views and the project's own checks (hours) |
| `make handoff` | the hand-off views (GDS, netlists, SPEF, SDC, abstract, timing models, pin order, BIST and scan map) from the final database and the last sign-off run, each read back (`doc/integration.rst`) |
| `make handoff-faults` | the read-back on a truncated abstract, timing model and GDS, which must fail |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make eco ECO=1` | the flow to the routed database, then slew and hold repair at SS, TT and FF on its extracted parasitics (`5_3_eco`), and detailed routing of the changes in a session of its own (`5_4_eco_route`, only if a net lost its wiring; not yet run to its end, so the stage is off by default) |
| `make clock-report` | insertion delay and skew over every sink of the core clock, at SS, TT and FF (`CLOCK_DB` names the database) |
| `make stamp`, `make restamp` | note every committed file's hash and time after a build; on a new checkout with a kept `build/`, give unchanged files their old times back, so that make redoes only the stages whose inputs changed in content |
| `make correlate` | the placement estimate against the extraction on a routed database at SS: the 100 worst endpoints and the wire ratios net by net |
| `make hold-classes` | the hold buffers of a database (`HOLD_DB`) by the pins that they serve |
| `make synth-units` | synthesis with the unit hierarchy kept, and a table of cells, flops and area per unit set against the flat netlist |
| `make bench` | the testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make place-reports` | synthesis, floorplan, grid and placement, with timing of every mode |
| `make model` | the Murphi models (about 17 minutes on four threads and up to 3 GB, outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Set `THREADS` to pin the thread count of the OpenROAD steps; runs repeat exactly at a fixed count.
`ROUTE_END_ITER` (40 by default) bounds detailed routing's iterations, so that a run ends; a
violation left at the end fails the sign-off's routing check (`runs/release_1_0.rst`).
`ECO=0`, the default since the ECO stage's routing has not fit in three attempts (`signoff/pending`, row
`eco_route`), takes the routed database to finishing without the ECO stage; `ECO=1` runs the stage.
A dry run (`make -n`) of `signoff` prints its commands and runs none.
