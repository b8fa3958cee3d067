# Keid-ROP color blend slice

`rop_slice` is the color blend slice of a desktop GPU's render output unit. It takes shaded 2x2
quads out of order from the shader export crossbar, puts them back into primitive order per
sample against the rasterizer's order stream, blends them into a 16 KB write-back color tile
cache, and fills and evicts that cache over a 256-bit link to L2. A register ring loads eight
blend state entries and starts memory BIST. The block is built flat in ASAP7 at 1.0 GHz, with
21 SRAM macros, memory BIST on every macro and full scan, by the project's own Yosys and
OpenROAD Tcl flow under make.

![Routed rop_slice](runs/img/routed.png)

Routed slice of the current build (`make picture` on its final database): data macros in the
north and south rows, the hold and tag macros in the east, the scoreboard in red, banks in blue,
lanes in light green, crossbar in green, slot unit in cyan, fill and evict datapath in white.
Cells that the flow added (clock, repair and hold buffers) are grey.

## Current build

The current build is the RTL of 669f957 (the refused-pick mend) built from an empty folder at
10 threads through detailed routing (1 h 34 min, detailed routing 56 min 46 s at 37.1 GB), then
the routed hold ECO and the flavour ECO as the flow of ec6c548 runs them (about 65 min of stage
time, of which the hold ECO's three routing attempts took 9, 15 and 29 min). Its hand-off views
are committed in 1b58694. `make signoff THREADS=10` on a clean checkout of ec6c548 over that build
ends in **SIGNOFF FAIL**: 27 checks pass, among them `slack` in `func`, `mbist` and `shift` at
every corner, and `clocks` fails on clock-pin slew at TT, 76.9 ps against 60 on 9 of 14,591 pins
(`u_scoreboard.g_entry[6].qx[5]` behind an entry gate clone). Of the project's own checks, the
clock report fails (pending), and the others pass. The block is not signed off.

The same design was built again from an empty folder on the flow of 2c0e913 and read at each
stage (run record Clock-pin slew and clock tree of the refused-pick build, read by stage). Up to
the hold ECO it equals the current build, and its routed database, before either ECO stage,
already reads both misses: 76.4 ps of clock-pin slew at TT on the same entry gate clone's net, and
448.9 ps of insertion and 216.3 ps of skew at SS. Neither ECO stage makes them. That build was not
signed off, and its views are not the committed ones.

The run records in `runs/` give the cause, the fix and the figures of every run that decided
something, and the runs table (`runs/runs.rst`) lists every run with its record.

## Targets and results

Figures are the current build's (sign-off run of ec6c548) unless a row names another run. Rows that this build's run did not measure again keep the figures of the build of 8b5c721 and say so. The
register files have a typical view only, with their delays and their setup and hold checks
derated by 10%, so every timing figure that involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1 sample per lane per cycle | 1.0000 | sign-off `bench` (`+test=workload`) |
| release-to-write per sample slot | at most 11 cycles | 9 | sign-off `bench` |
| BIST of all 21 macros | at most 40,000 cycles | 2,253, the order port closed from edge *c* to *c* + 2,252 | interface specification, Flush and BIST (the sign-off bench's `bist_cycles` starts its count four edges after the port closes) |
| BIST pass bit per macro | each macro reported | 21 bits read over the ring; planted faults reported | `+test=bist`, `+test=faults` (sign-off `gatesim` runs both on both netlists) |
| lanes | 2 to 6, nearest 50,000 cells | 2, the allowed count nearest 50,000 cells (specification, Planned size) | `make synth-units` |
| cells | about 50,000, ceiling 100,000 | 86,195 after synthesis (81,970 logic cells; the `size` check passes); 97,760 standard cells placed and routed | sign-off `size`, `placement` |
| outline | 1.6:1 at 54% | die 231.552 x 144.720 um, core 224.640 x 140.400 um, 1.6000 both; 54.75% at the floorplan; 60.95% routed without fill | `check-utilization`, sign-off `placement` |
| setup at SS, func and mbist | WNS 0 | +9.1 ps | sign-off `slack` |
| hold at FF, every mode | WNS 0 | +2.0 ps in `func`, `mbist` and `shift`, with the register files' checks derated; +36.1 ps at SS | sign-off `slack` |
| slew and capacitance | 320 ps at SS | no pin over, worst 317 ps; no capacitance miss (build of 8b5c721; this build's check passed, figure not copied) | sign-off `electrical` |
| placement estimate against the route | within 30 ps | not measured on this build | `make correlate` |
| hold buffers | fewer than 2,000 routed | 1,493, and 13 delay cells of the hold ECO | `make hold-classes` on the final database |
| clock insertion | at most 350 ps | 448.8 ps at SS, 377.2 at TT, 342.1 at FF | `make clock-report`, extracted parasitics (fails) |
| clock skew, flops and SRAM pins | at most 80 ps | 216.1 ps at SS, 191.6 at TT, 181.4 at FF (flops alone 129.0 ps at SS, 319.9 to 448.8 ps) | `make clock-report` (fails) |
| clock-pin slew | 60 ps at TT | **76.9 ps**, 9 of 14,591 pins over, on two gate clone nets routed with 16.7 and 17.9 fF of wire against a median of 4.4 fF (rebuild of 2c0e913, `make clock-slew` on its routed database); port register skew 46.8 ps against 50 | sign-off `clocks` (fails) |
| static IR drop | 2% | 1.51% (10.6 mV) | sign-off `ir` |
| power | (reported) | 200.3 mW at TT on the sustained workload, 166.1 mW of it in the macros' Liberty and stated figures | sign-off `power` |
| SLVT share | at most 32% | 2.82% of the cells (4.65% of the area) | `check-slvt` |
| collar depth | at most one cell at every SRAM pin | 3,992 data pins, at most one cell, no buffer or inverter (build of 8b5c721; this build's check passed, figure not copied) | `check-collars` |
| port registers | within about 20 um of their pins | 558, farthest 19.8 um (build of 8b5c721; this build's check passed, figure not copied) | `check-floorplan` on the final database |
| scan chains | 16, within 2% | 16 chains of 911 to 912 flops (0.11%), 2 lockup latches (build of 8b5c721; this build's check passed, figure not copied) | `check-chains` |
| scan shift | every chain flushes | all 16 chains, 2,067 bits with no mismatch and no X (build of 8b5c721; this build's check passed, figure not copied) | `scan-sim` |
| reset, four-state | no control output unknown | none unknown in 400 cycles after a 20 ns reset (build of 8b5c721; this build's check passed, figure not copied) | `reset-sim` |
| routing | no violation | 0 router violations after 9 iterations, and 0 after the hold ECO's third attempt; DRC (on 72 of 360 windows) and LVS pass | sign-off `routing`, `drc`, `lvs` |
| coverage | 90% of lines and branches | 100% of lines (1,453) and of branches (558) | `signoff run --only` coverage (`make ci-verify`) with the testbench of the flush command sweep (run record Testbench, coverage and mutants) |
| mutants | 85% of all, 70% of control | 100% of all, 95% of control (survivor 107, argued in the run record Testbench, coverage and mutants) | sign-off `mutants` |
| netlist against the RTL | proved equal | final netlist proved equal to the synthesised one in full; against the RTL (with `scan_en` at 0) all but 1 of 46,876 compare points proved, the other (`u_scoreboard.s1_found`) resting on 20,000 random cycles with no difference (build of 8b5c721; this build's check passed, figure not copied) | sign-off `equiv`, `rtl` |
| run time | `make signoff` within 5 hours | 1 h 39 min from an empty folder to the views (detailed routing 56 min at 37.1 GB), and 35 min for `make signoff` over the build (sign-off run 17 min) (build of 8b5c721; this build's check passed, figure not copied) | runs table |
| sign-off in all three modes | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `clocks` fails on clock-pin slew at TT | sign-off run of ec6c548 |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Murphi models of the
ordering rules; every unit of the plan in RTL with its 21 macros behind collared wrappers; the
self-checking testbench with its reference model, with coverage and mutants over their bars; per
mode constraints; the flow from synthesis to GDS, with scan stitching, clock tree, repair at SS
and FF, routing, the threshold-flavour ECO, fill and GDS; the hand-off views, read back and
compared by the sign-off; the project's own checks (floorplan, chains, scan shift, collar depth,
reset simulation, utilization, SLVT share, clock insertion and skew), each with a target that
plants a fault and expects it caught.
On the current build every sign-off check but `clocks` passes, and so do the starting utilization, hold buffer count, collar depth, port registers, chains, scan shift, reset simulation, SLVT share and the register files' derated checks.
New quads at positions where nothing is parked are decided as they arrive while parked chains
wait for their re-decisions, and `chain_traffic` (seed 44, `make bench-extra`), which runs
several chains of parked quads with other quads behind them, passes on the RTL of this commit.

The RTL is frozen at commit 489fb31, at which the outline was fixed. An RTL change needs a
reason from a report, a review row or a failing test.

Open (`signoff/pending` holds the first two with their figures):

- Clock-pin slew at TT is 76.9 ps on 9 of 14,591 pins, against 60 (clock-pin slew row). The
  rebuild of 2c0e913 reads it on the routed database before either ECO stage, on two gate clone
  nets of the scoreboard and the fill unit whose routes hold about four times the median wire
  of gate nets of like span. Why the router took them so long was not read, and no stage of the
  flow mends such a net.
- Clock insertion and skew miss their limits at SS, and skew at TT and FF (clock rows above). The
  skew over flops and SRAM clock pins together stays over 80 ps by design, because no buffer may
  stand on a collar net and SRAM input hold rests on the SRAM clock advance alone. The tree stage
  keeps the SRAM branches on a trunk buffer of their own and splits tree buffers over 60 ps of
  load slew (specification, Clock tree). It balances and pads the gated branches on the
  placement estimate, which reads the gate tree's upper nets (spans up to 145 um, one BUFx16f
  each) at less than half their routed wire delay, so the sinks below them come late once
  routed: 367.9 ps of insertion on the tree's estimate, 448.9 ps routed (rebuild of 2c0e913). Five changes to the tree stage, an H-tree of the plan's own design and
  the trials of the run record Parked chains, clock tree and rebuild have missed the limits.
- The ECO stage that adds cells and routes the design again (`ECO=1`) repairs slew and hold only,
  so the builds use the threshold-flavour ECO (`ECO=0`), which needs no routing.
- The sign-off run's comparison with the RTL passes, but one register of the scoreboard's stage 1
  is undecided by the proof and rests on random cycles (netlist row above).
- Hold at FF closes with 2.0 ps to spare in every mode (hold row above), with the register
  files' checks derated, so any later change to the routed design must be checked there first.
- The hold ECO's detailed routing stops on DRT-1231 at scan enable pins that it finds without an
  access point, far from every new cell, and each such stop costs an attempt of about 9 to 15 min.
  Its third attempt on this build routed with 0 violations.
- The flow's stages read the constraints before any wire parasitics, so the port budgets'
  reference register is chosen on pin loads alone and lies off the mean clock arrival. The
  sign-off run and the timing models read the extraction first.
- The bench runs `parked_chain`, `chain_traffic`, `reset_links` and `refused_pick` run in
  `make bench-extra` only, since the sign-off list is full at twelve and `reset_links` and
  `refused_pick` read the slice's internal signals, so the sign-off's bench, mutants and coverage
  do not see them. One chain of
  `parked_chain` (16 quads, one every 14 cycles) also ends the sign-off run `hold`, so the
  mutants see a parked chain's rate, and `reset_links` places one reset in four inside a
  write-back and one inside a fill response (run record Testbench, coverage and mutants). The
  pipeline model checks the choice of the nearest blocker only in its three-entry run
  (`make -C models pipeline-three-entries`, about 14 minutes, outside `make model`), where a
  wait on the lowest entry stops on the model's wake check rather than on a deadlock (Ordering
  models, Pipeline model).
- The scoreboard's worst unit path is estimated at 858.5 ps against about 750 (run record
  Scoreboard timing). Mutant 107 (`s1_resolving`) survives, with an argument in the run record
  Testbench, coverage and mutants.
## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `rop_slice` |
| `tb/` | self-checking testbench, L2 model, link drivers, ring master, SRAM models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | test inputs that the reference model writes for the testbench |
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
`make model` only, rumur (Debian's `rumur` package). The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, then the flow through global placement and scan stitching, the floorplan and chain checks and `signoff run --early` |
| `make signoff` | the flow to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, the hand-off views and the project's own checks (hours) |
| `make handoff` | the hand-off views (GDS, netlists, SPEF, SDC, abstract, timing models, pin order, BIST and scan map) from the final database and the last sign-off run, each read back (integration notes, Views) |
| `make handoff-faults` | the read-back on a truncated abstract, timing model and GDS, which must fail |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make eco ECO=1` | the flow to the routed database, then slew and hold repair at SS, TT and FF on its extracted parasitics (`5_3_eco`), and detailed routing of the whole design again on the guides in a session of its own (`5_4_eco_route`) |
| `make clock-report` | insertion delay and skew over every sink of the core clock, at SS, TT and FF (`CLOCK_DB` names the database) |
| `make stamp`, `make restamp` | note every committed file's hash and time after a build; on a new checkout with a kept `build/`, give unchanged files their old times back, so that make redoes only the stages whose inputs changed in content |
| `make correlate` | the placement estimate against the extraction on a routed database at SS: the 100 worst endpoints and the wire ratios net by net |
| `make hold-classes` | the hold buffers of a database (`HOLD_DB`) by the pins that they serve |
| `make clock-nets` | the worst wire delay on every clock buffer net at SS (`CLOCK_NETS_DB`; with `CLOCK_NETS_SPEF` on extracted parasitics, else on the placement estimate) |
| `make clock-slew` | clock-pin slew at one corner (`SLEW_CORNER`, TT by default) by clock net, worst first, with each net's driver, loads and span (`SLEW_DB`; extracted when routed, else the placement estimate, or `SLEW_SPEF`) |
| `make clock-levels` | the clock path of the latest and earliest sinks level by level, and the delay per level over all sinks (`LEVELS_DB`, `LEVELS_SPEF`) |
| `make synth-units` | synthesis with the unit hierarchy kept, and a table of cells, flops and area per unit set against the flat netlist |
| `make bench` | the testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make bench-extra` | the testbench runs outside the sign-off list, with the core's internal reset bound in for `reset_links` and the release and retire ports for `refused_pick` |
| `make place-reports` | synthesis, floorplan, grid and placement, with timing of every mode |
| `make model` | the Murphi models (about 17 minutes on four threads and up to 3 GB, outside CI); `make -C models pipeline-three-entries` adds the pipeline model with three table entries (about 14 minutes, 1.2 GB) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Set `THREADS` to pin the thread count of the OpenROAD steps. The builds run at 10 threads. The
sign-off run compares the timing models with the committed ones, so a build at another count may
fail that comparison. `ROUTE_END_ITER` (40 by default) bounds detailed routing's iterations, so
that a run ends, and a violation left at the end fails the sign-off's routing check.

`ECO=0`, the default, first runs the hold ECO on the routed database (`flow/eco_hold.tcl`,
`5_3_eco_hold` and `5_3_hold_route`). On the parasitics that the sign-off run extracts, it puts a
delay cell on each scan input, and on each data input whose path starts at a port, that is below
5 ps of hold in `shift` at FF, with the clock gates' test enables at 0 so that the flops behind
them are timed. It also buffers each net over the slew limit at SS (`flow/eco_slew.tcl`). Each
new cell goes into the nearest gap in the fill, and the changed nets and those of the cells
around them are routed again. A pin that the router finds without an access point (DRT-1231) has
its net's wiring taken off and routed again, and on the current build that made the router route
the whole design once more. Then the threshold-flavour ECO runs (`flow/eco_vt.tcl`,
`5_4_eco_route`): on the parasitics that the sign-off run extracts, it first moves the clock
driver of each launch flop of a hold miss one flavour slower, unless that breaks hold or setup at
the flops it clocks, makes their latest clock arrival later than the tree's latest, takes their
clock-pin slew at TT over 55 ps, or takes a port register among them over 40 ps from the mean
register arrival; then the cells of each path below
5 ps of setup slack at SS and the drivers of pins over the slew limit move one flavour faster
(RVT to LVT, LVT to SLVT), and a swap that leaves a cell under 5 ps of hold at FF is taken back.
The kit draws the three flavours of a cell alike but for their implant layers, so the routing
stands. `ECO=1` runs the repair stage that adds cells and routes the design again instead.

A dry run (`make -n`) of `signoff` prints its commands and runs none.
