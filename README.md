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

RTL freeze: the RTL of commit 489fb31 is frozen. From here on an RTL change needs a reason from
a report, a review row or a failing test. The scoreboard has been changed since, because the
third pass's sign-off setup report read -235.9 ps at SS on its pick path. It now picks, reads,
compares and decides in separate cycles, which lengthens the same-sample loop from 13 to 14
cycles (`runs/scoreboard_timing.rst`).

## Targets and results

Figures name the run that gave them (records in `runs/`). The register files have a typical
view only, derated by 10%, so every timing figure that involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1 sample per lane per cycle | 1.0000 | `+test=workload`, `signoff --only bench` |
| release-to-write per sample slot | at most 11 cycles | 9 | every bench run that measures it |
| BIST of all 21 macros | at most 40,000 cycles | 2,249 | `+test=bist` |
| BIST pass bit per macro | each macro reported | 21 bits read over the ring; planted faults reported | `+test=bist`, `+test=faults` |
| lanes | 2 to 6, nearest 50,000 cells | 2 (63,518 cells; 75,358 at 4 lanes) | `runs/first_synthesis.rst` |
| cells | about 50,000, ceiling 100,000 | 82,905 after synthesis (the `size` check passes); 103,824 in the routed design, of which about 9,500 are hold buffers | third pass sign-off run and logs |
| outline | 1.6:1 at 54% | die 231.552 x 144.720 um (33,510 um2), core 224.640 x 140.400 um (31,540 um2), 53.92% at the floorplan, 61.39% routed without fill | `check-utilization`, third pass |
| setup at SS, func and mbist | WNS 0 | -235.9 ps at SS, 1,195 endpoints, on the scoreboard's pick path | third pass sign-off run (ECO=0) |
| hold at SS and FF | WNS 0 | -2.9 ps at FF on 13 endpoints, -4.2 ps in shift at FF on 16 | third pass sign-off run (ECO=0) |
| clock insertion | at most 350 ps | third pass routed (split-gate tree): 362.8 ps at SS, 294.5 at TT, 260.9 at FF; first pass routed: 488.2 ps at SS; second pass routed (SLVT tree): 441.0 ps at SS | `make clock-report` on the routed database, extracted parasitics |
| clock skew, flops and SRAM pins | at most 80 ps | third pass routed: 89.4 ps at SS, 76.7 at TT, 71.0 at FF; first pass routed: 105.4 ps at SS; second pass routed: 118.5 ps at SS | `make clock-report` |
| static IR drop | 2% | 2.21% on VSS (15.5 mV) and 1.83% on VDD at the SRAM clock buffer of bank 6; first pass 6.93% on VDD, 5.34% on VSS at a hold macro | third pass sign-off run |
| SLVT share | at most 32% | 2.22% of the cells (4.80% of the area) | `check-slvt`, third pass |
| collar depth | at most one cell at every SRAM pin | at most one logic cell at all 3,992 data pins; repair buffers listed per pin | `check-collars`, third pass |
| scan chains | 16, within 2% | 16 chains of 878 to 879 flops (0.11%), 2 lockup latches | `check-chains`, third pass |
| scan shift | every chain flushes | all 16 chains, 2,068 bits with no mismatch and no X | `scan-sim`, third pass |
| reset, four-state | no control output unknown | none unknown in 400 cycles after a 20 ns reset | `reset-sim`, third pass |
| routing | no violation | 0 router violations; DRC and LVS pass | third pass sign-off run |
| coverage | 90% of lines and branches | 98.9% of lines, 98.5% of branches | CI run of 9c81ddb |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | CI run of 9c81ddb |
| netlist against the RTL | proved equal | proved equal, with `scan_en` at 0 | third pass sign-off run |
| sign-off in all three modes | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, electrical, clocks and ir open | third pass sign-off run (ECO=0) |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Murphi models of the
ordering rules; every unit of the plan in RTL with its 21 macros behind collared wrappers; the
self-checking testbench with its reference model, with coverage and mutants over their bars; per
mode constraints; the flow from synthesis to GDS, with scan stitching, clock tree, repair at SS
and FF, routing, a repair stage on the extracted routing, fill and GDS; the project's own checks (floorplan, chains, scan shift, collar
depth, reset simulation, utilization, SLVT share, clock insertion and skew), each with a target
that plants a fault and expects it caught.

Open: everything in `signoff/pending`. The largest item is setup: -235.9 ps at SS after
routing, on the scoreboard's 64-entry pick and read select (about 1,105 ps of logic), which
repair does not close and an RTL change must shorten (`runs/third_pass.rst` discusses the
candidates). The clock tree misses its targets at SS only (362.8 ps and 89.4 ps routed). The
slew misses and the small hold misses are for the ECO stage, which now routes its changes in a
session of its own and has not yet run to the end. The IR drop peaks at one SRAM clock buffer on
the core's north edge. Hold buffers on the SRAM inputs, three mutants that change nothing at the
ports (`runs/bench.rst`) and two findings of the Murphi models (M1 and M2 in the review table)
are open too.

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
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the `signoff` command of this machine (sign-off is its verdict alone), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and, for
`make model` only, rumur. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, then the flow through global placement and scan stitching, the floorplan and chain checks and `signoff run --early` |
| `make signoff` | the flow to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, and the project's own checks (hours) |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make eco` | the flow to the routed database, then slew and hold repair at SS, TT and FF on its extracted parasitics (`5_3_eco`), and detailed routing of the changes in a session of its own (`5_4_eco_route`, only if a net lost its wiring; about 35 GB) |
| `make clock-report` | insertion delay and skew over every sink of the core clock, at SS, TT and FF (`CLOCK_DB` names the database) |
| `make stamp`, `make restamp` | note every committed file's hash and time after a build; on a new checkout with a kept `build/`, give unchanged files their old times back, so that make redoes only the stages whose inputs changed in content |
| `make bench` | the testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make place-reports` | synthesis, floorplan, grid and placement, with timing of every mode |
| `make model` | the Murphi models (about ten minutes, outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Set `THREADS` to pin the thread count of the OpenROAD steps; runs repeat exactly at a fixed count.
`ECO=0` takes the routed database to finishing without the ECO stage, and a run made so says it.
A dry run (`make -n`) of `signoff` prints its commands and runs none.
