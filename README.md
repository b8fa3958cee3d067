# Keid-ROP color blend slice

`rop_slice` is the color blend slice of a desktop GPU's render output unit. It takes shaded 2x2
quads out of order from the shader export crossbar, puts them back into primitive order per
sample against the rasterizer's order stream, blends them into a 16 KB write-back color tile
cache, and fills and evicts that cache over a 256-bit link to L2. A register ring loads eight
blend state entries and starts memory BIST. The block is built flat in ASAP7 at 1.0 GHz, with
21 SRAM macros, memory BIST on every macro and full scan, by the project's own Yosys and
OpenROAD Tcl flow under make.

![Routed rop_slice](runs/img/routed.png)

Routed slice (07efbbd, `make picture`): data macros in the north and south rows, the hold
and tag macros in the east strip, the scoreboard in red, banks in blue, lanes in light green,
crossbar in green, slot unit in cyan, fill and evict datapath in white. Cells that the flow added
(clock, repair and hold buffers) are grey.

The design is **not signed off**. The first full pass took it from RTL to GDS and through the
whole sign-off run, which ends in SIGNOFF FAIL, and every miss is listed in `signoff/pending`
with its figure and cause (`runs/first_full_pass.rst`). The second pass found the causes of three
of them (the RTL comparison, the IR drop at the hold macros and the project's own clock
figures), changed the flow for each, and reworked the clock tree. Its detailed routing converged
to no violation, but the ECO stage and a sign-off run on it did not fit in the session
(`runs/second_pass.rst`). The third pass strengthened the power grid, moved setup and hold repair
onto global-route parasitics and reached global routing, but not detailed routing
(`runs/third_pass.rst`). The recorded sign-off run is still the first pass's.

RTL freeze: the RTL of commit 489fb31 is frozen. From here on an RTL change needs a reason from
a report, a review row or a failing test.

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
| cells | about 50,000, ceiling 100,000 | 83,127 after synthesis (the `size` check passes); 104,868 in the routed design, of which about 10,700 are hold buffers; second pass 84,153 after synthesis and 13,652 hold buffers after the tree | sign-off run of 07efbbd; second pass logs |
| outline | 1.6:1 at 54% | die 231.552 x 144.720 um (33,510 um2), core 224.640 x 140.400 um (31,540 um2), 54.7% at the floorplan | `check-utilization`, first full pass |
| setup at SS, func and mbist | WNS 0 | -223 ps at SS, 1,147 endpoints | sign-off run of 07efbbd |
| hold at SS and FF | WNS 0 | -42.9 ps at FF, -16.1 ps at TT, -12.7 ps in shift at SS | sign-off run of 07efbbd |
| clock insertion | at most 350 ps | first pass routed: 488.2 ps at SS, 392.8 at TT, 340.3 at FF; second pass routed (SLVT tree): 441.0 ps at SS, 317.0 at FF; third pass, split-gate tree after repair, placement estimates: 324.4 ps at SS, 259.1 at TT, 227.5 at FF | `make clock-report` (the first pass's own figures of 305.2 ps had no wire parasitics) |
| clock skew, flops and SRAM pins | at most 80 ps | first pass routed: 105.4 ps at SS, 94.9 at TT, 94.5 at FF; second pass routed: 118.5 ps at SS, 97.0 at FF; third pass, placement estimates: 63.3 ps at SS, 51.6 at TT, 47.2 at FF | `make clock-report` |
| static IR drop | 2% | 6.93% on VDD, 5.34% on VSS at a hold macro; second pass with M7 straps over the macros: 6.39% on VDD, 7.80% on VSS at the tag macro; that routing with the grid of the third pass (M8 at 5.4 um), rebuilt for analysis only: 1.53% (10.7 mV, VSS, hold macro) | sign-off run of 07efbbd; `signoff run --only ir` on the second pass routing; its analysis script rerun on a rebuilt grid (`runs/third_pass.rst`) |
| SLVT share | at most 32% | 0% | `check-slvt` |
| collar depth | at most one cell at every SRAM pin | at most one logic cell at all 3,992 data pins; repair buffers listed per pin | `check-collars` |
| scan chains | 16, within 2% | 16 chains of 878 to 879 flops (0.11%), 2 lockup latches | `check-chains`, first full pass |
| scan shift | every chain flushes | all 16 chains, 2,068 bits with no mismatch and no X | `scan-sim` |
| reset, four-state | no control output unknown | none unknown in 400 cycles after a 20 ns reset | `reset-sim` |
| routing | no violation | 6,417 router violations after two detailed-routing iterations; second pass: 0 router violations after eight iterations (not yet judged by sign-off) | sign-off run of 07efbbd; second pass routing log |
| coverage | 90% of lines and branches | 98.9% of lines, 98.5% of branches | CI run of 9c81ddb |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | CI run of 9c81ddb |
| netlist against the RTL | proved equal | all 300 outputs differ (flops stored the complement of their registers); with the synthesis of e37c7a7 proved equal on the scan-stitched database | sign-off run of 07efbbd; `signoff run --only rtl` on the second pass's synthesis |
| sign-off in all three modes | SIGNOFF PASS | in SIGNOFF FAIL | sign-off run of 07efbbd |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Murphi models of the
ordering rules; every unit of the plan in RTL with its 21 macros behind collared wrappers; the
self-checking testbench with its reference model, with coverage and mutants over their bars; per
mode constraints; the flow from synthesis to GDS, with scan stitching, clock tree, repair at SS
and FF, routing, a repair stage on the extracted routing, fill and GDS; the project's own checks (floorplan, chains, scan shift, collar
depth, reset simulation, utilization, SLVT share, clock insertion and skew), each with a target
that plants a fault and expects it caught.

Open: everything in `signoff/pending`. The largest items are setup after routing, the clock
insertion delay and skew (the split-gate tree meets both on placement estimates but has not been
routed), and hold buffers on the SRAM inputs. Setup at global route read -192 ps in the second
pass and -243 ps in the third before its repair, on scoreboard pick paths of about 20 stages with
52 ps of adverse clock skew, so closing it needs RTL work on those paths as well as repair on
routed parasitics. An ECO's detailed routing on the full routed design needed over 40 GB of the
machine's 47 (`runs/third_pass.rst`), so hold is now repaired at all corners before detailed
routing. Three mutants survive that change nothing at the ports (`runs/bench.rst`). Two
findings of the Murphi models are open in the review table (M1 and M2).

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
