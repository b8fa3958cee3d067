# Keid-ROP color blend slice

`rop_slice` is the color blend slice of a desktop GPU's render output unit. It takes shaded 2x2
quads out of order from the shader export crossbar, puts them back into primitive order per
sample against the rasterizer's order stream, blends them into a 16 KB write-back color tile
cache, and fills and evicts that cache over a 256-bit link to L2. A register ring loads eight
blend state entries and starts memory BIST. The block is built flat in ASAP7 at 1.0 GHz, with
21 SRAM macros, memory BIST on every macro and full scan, by the project's own Yosys and
OpenROAD Tcl flow under make.

![Placed rop_slice](runs/img/placed.png)

Placed slice (commit 98d6b5a, `make picture`): data macros in the north and south rows, the hold
and tag macros in the east strip, the scoreboard in red, banks in blue, lanes in light green,
crossbar in green, slot unit in cyan, other cells in grey.

The design is **not signed off**. The flow ends at placement; placed timing at the slow corner is
within 5 ps of the 1.0 GHz clock, and every check after placement is open (`signoff/pending`).

## Targets and results

Figures name the run that gave them (records in `runs/`). Timing is at SS from placement
estimates, with the typical-only SRAM views derated by 10%, so it is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1 sample per lane per cycle | 1.0000 | `+test=workload`, `signoff --only bench` (7d2ef95 and later) |
| release-to-write per sample slot | at most 11 cycles | 9 | every bench run that measures it |
| BIST of all 21 macros | at most 40,000 cycles | 2,249 | `+test=bist` |
| BIST pass bit per macro | each macro reported | 21 bits read over the ring; planted faults reported | `+test=bist`, `+test=faults` |
| lanes | 2 to 6, nearest 50,000 cells | 2 (63,518 cells; 75,358 at 4 lanes) | `runs/first_synthesis.rst` |
| cells | about 50,000, ceiling 100,000 | 83,127 after the delay-driven map | placement of record, 98d6b5a |
| setup at SS, func and mbist, placed | WNS no worse than -50 ps at placement | -4.7 ps (TNS -7.1 ps) | placement of record, 98d6b5a |
| hold, placed | not negative | +41.1 ps (SS) | placement of record; FF not yet timed |
| outline | 1.6:1 at 54% | 224.640 x 140.400 um, 54.7% | floorplan stage, 98d6b5a |
| bank channel taps | every cell within 30 um of a tap | all 1,036 channel rows tapped, farthest 12.5 um | `make check-floorplan` |
| SLVT share | at most 32% | 0% | synthesis, 98d6b5a |
| coverage | 90% of lines and branches | pass | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | `signoff --only mutants` |
| clock insertion and skew | 350 ps, 80 ps | not built yet | |
| static IR drop | 2% | not analysed yet | |
| scan chains | 16, within 2% | flops are scan flops; chains not stitched yet | |
| sign-off in all three modes | SIGNOFF PASS | not run; `signoff/pending` lists every open check | |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Murphi models of the
ordering rules; every unit of the plan in RTL with its 21 macros behind collared wrappers; the
self-checking testbench with its reference model, passing all twelve runs, with coverage and
mutants over their bars; per-mode constraints; the flow through placement with the macros,
pins, channels, taps and power grid laid out by script; placed timing at SS within the 50 ps
allowed at this stage; the early sign-off checks and the floorplan check on the placed design,
both run by CI.

Open: scan stitching, the clock tree, routing, GDS, the FF corner, IR drop and the full sign-off
run, all of which are the next stages of the flow. Three mutants survive that change nothing at
the ports (`runs/bench.rst`). Two findings of the Murphi models are open in the review table
(M1: BIST after a flush must see no traffic in between; M2: allocation order across sets). Gate
level simulation has not been run.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rop_slice` |
| `tb/` | self-checking testbench, L2 model, link drivers, ring master, SRAM models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `models/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | one SDC per mode: `func`, `mbist`, `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan rules) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the `signoff` command of this machine (sign-off is its verdict alone), Yosys
with `read_slang`, OpenROAD, OpenSTA, Verilator 5, KLayout, Python 3 and, for `make model`
only, rumur. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, then the flow through global placement, the floorplan check and `signoff run --early` |
| `make bench` | the testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make place-reports` | synthesis, floorplan, grid and placement, with timing of every mode |
| `make model` | the Murphi models (about ten minutes, outside CI) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Set `THREADS` to pin the thread count of the OpenROAD steps; runs repeat exactly at a fixed count.
