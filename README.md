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

The current build ran the stages of commit 2063f88 from the clock tree on, over a placement of the same RTL kept from an earlier build, at 10 threads, and its hand-off views are committed in 4406b48. FIGURE?
`make signoff THREADS=10` on commit 5a7a47b over that build ends in **SIGNOFF PASS**, 28 checks, in `func`, `mbist` and `shift`, and its figures are in the table below. FIGURE?
Of the project's own checks, the starting utilization and the clock report fail, and both are listed in `signoff/pending`. FIGURE?
The block is not signed off (see Closed and open).
The scoreboard RTL and the clock tree stage of this commit differ from that build's, and no build of them has finished, so every line that gives a figure of that build is marked at its end with FIGURE?

The run records in `runs/` give the cause, the fix and the figures of every run that decided
something, and the runs table (`runs/runs.rst`) lists every run with its record.

## Targets and results

Figures are the current build's (sign-off run of 5a7a47b) unless a row names another run. The
register files have a typical view only, with their delays and their setup and hold checks
derated by 10%, so every timing figure that involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1 sample per lane per cycle | 1.0000 | sign-off `bench` (`+test=workload`) | FIGURE?
| release-to-write per sample slot | at most 11 cycles | 9 | sign-off `bench` | FIGURE?
| BIST of all 21 macros | at most 40,000 cycles | 2,253, the order port closed from edge *c* to *c* + 2,252 | interface specification, Flush and BIST (the sign-off bench's `bist_cycles` starts its count four edges after the port closes) |
| BIST pass bit per macro | each macro reported | 21 bits read over the ring; planted faults reported | `+test=bist`, `+test=faults` (sign-off `gatesim` runs both on both netlists) | FIGURE?
| lanes | 2 to 6, nearest 50,000 cells | 2, the allowed count nearest 50,000 cells (specification, Planned size) | `make synth-units` |
| cells | about 50,000, ceiling 100,000 | 87,676 after synthesis (83,310 without buffers and ties; the `size` check passes), 83,622 at the floorplan with the synthesis buffers out; 98,352 standard cells routed, fill, decap and taps aside, 1,055 of them hold buffers | sign-off `size`, `check-utilization`, `make hold-classes` | FIGURE?
| outline | 1.6:1 at 54% | die 231.552 x 144.720 um (33,510 um2), core 224.640 x 140.400 um, 1.6000 both; 55.40% at the floorplan, over the point allowed; 60.87% routed without fill | `check-utilization` (fails) | FIGURE?
| setup at SS, func and mbist | WNS 0 | +7.8 ps (`u_scoreboard.s1_match[62]` into `u_scoreboard.partner_reserved`); outputs +31.4 ps | sign-off `slack` | FIGURE?
| hold at FF, every mode | WNS 0 | +5.80 ps in every mode (`quad_data[180]` into `u_quad_in.entry[0][180]`), with the register files' checks derated; +40.0 ps at SS (bank 4's read data) | sign-off `slack` | FIGURE?
| slew and capacitance | 320 ps at SS | no pin over, worst 319.5 ps; no capacitance miss | sign-off `electrical` | FIGURE?
| placement estimate against the route | within 30 ps | not measured on this build | `make correlate` |
| hold buffers | fewer than 2,000 routed | 1,055 | `make hold-classes` on the final database | FIGURE?
| clock insertion | at most 350 ps | 435.6 ps at SS, 351.1 at TT, 309.3 at FF | `make clock-report`, extracted parasitics | FIGURE?
| clock skew, flops and SRAM pins | at most 80 ps | 192.8 ps at SS, 166.7 at TT, 154.8 at FF (flops alone 88.8, 82.7 and 80.9 ps) | `make clock-report` | FIGURE?
| clock-pin slew | 60 ps at TT | 48.6 ps, none over; port register skew 17.5, 14.9 and 13.4 ps at SS, TT and FF against 50 | sign-off `clocks` | FIGURE?
| static IR drop | 2% | 1.52% on VDD (10.6 mV), 1.50% on VSS (10.5 mV), at the hold macros | sign-off `ir` | FIGURE?
| power | (reported) | 200.5 mW at TT on the sustained workload, 166.0 mW of it in the macros' Liberty and stated figures | sign-off `power` | FIGURE?
| SLVT share | at most 32% | 2.39% of the cells (4.30% of the area) | `check-slvt` | FIGURE?
| collar depth | at most one cell at every SRAM pin | 3,992 data pins, at most one cell, no buffer or inverter | `check-collars` | FIGURE?
| port registers | within about 20 um of their pins | 558, farthest 19.1 um | `check-floorplan` on the final database | FIGURE?
| scan chains | 16, within 2% | 16 chains of 922 to 923 flops (0.11%), 2 lockup latches | `check-chains` | FIGURE?
| scan shift | every chain flushes | all 16 chains, 2,074 bits with no mismatch and no X | `scan-sim` | FIGURE?
| reset, four-state | no control output unknown | none unknown in 400 cycles after a 20 ns reset | `reset-sim` | FIGURE?
| routing | no violation | 0 router violations after 9 iterations; DRC (on the 72 of 360 windows that the command draws) and LVS pass | sign-off `routing`, `drc`, `lvs` | FIGURE?
| coverage | 90% of lines and branches | 100% of lines (1,435) and of branches (550) | sign-off `coverage` | FIGURE?
| mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 (survivor 107, argued in the run record Testbench, coverage and mutants) | sign-off `mutants` | FIGURE?
| netlist against the RTL | proved equal | final netlist proved equal to the synthesised one in full; against the RTL (with `scan_en` at 0) every output, clock, reset and macro input and 14,755 of 14,769 registers' next states proved; the other 14, all in the scoreboard's stage 1 (`s1_found`, `s1_holds`, `s1_new_flag`, `s1_pending` and ten bits of `s1_place`), are undecided by the proof and rest on 64 random runs of 20,000 cycles with no difference | sign-off `equiv`, `rtl` | FIGURE?
| run time | `make signoff` within 5 hours | not measured as one `make signoff`: 1 h 39 min from the clock tree to the views (detailed routing 1 h 5 min at 37.3 GB), and 30 min for `make signoff` over the build (sign-off run 18 min) | runs table | FIGURE?
| sign-off in all three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off run of 5a7a47b | FIGURE?

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Murphi models of the
ordering rules; every unit of the plan in RTL with its 21 macros behind collared wrappers; the
self-checking testbench with its reference model, with coverage and mutants over their bars; per
mode constraints; the flow from synthesis to GDS, with scan stitching, clock tree, repair at SS
and FF, routing, the threshold-flavour ECO, fill and GDS; the hand-off views, read back and
compared by the sign-off; the project's own checks (floorplan, chains, scan shift, collar depth,
reset simulation, utilization, SLVT share, clock insertion and skew), each with a target that
plants a fault and expects it caught.
On the current build the sign-off run passes, and so do the hold buffer count, collar depth, port registers, chains, scan shift, reset simulation, SLVT share and the register files' derated checks. FIGURE?
New quads at positions where nothing is parked are decided as they arrive while parked chains
wait for their re-decisions, and `chain_traffic` (seed 44, `make bench-extra`), which runs
several chains of parked quads with other quads behind them, passes on the RTL of this commit.

The RTL is frozen at commit 489fb31, at which the outline was fixed. An RTL change needs a
reason from a report, a review row or a failing test.

Open (`signoff/pending` holds the first two with their figures):

- Clock insertion and skew miss their limits at every corner but insertion at FF (clock rows above). FIGURE?
  In the current build 12 of the 21 SRAM branches hang on the net that drives the tree's first buffer, which makes every flop about 29 ps later. FIGURE?
  The tree stage of this commit keeps the SRAM branches off the nets from the port to the roots
  (specification, Clock tree). The skew over flops and SRAM clock pins together stays over 80 ps
  by design, because no buffer may stand on a collar net and SRAM input hold rests on the SRAM
  clock advance alone. The tree builder puts six or seven levels of buffers between the roots and
  the leaf buffers. Five changes to the tree stage and an H-tree of the plan's own design have
  missed the limits, and the runs table lists their records.
- Starting utilization misses its point on the current build (outline row above). FIGURE?
  The RTL of this commit, in which the scoreboard's wake takes its coverage overlap from the stage-1 conflict bits and new quads are decided as they arrive, synthesizes to 86,141 cells and reads 54.78% at the floorplan, where `check-utilization` passes, but no build of it has reached sign-off. FIGURE?
- The block is not signed off, because the current build is not one `make signoff` from a clean checkout and an empty build, and its views were committed before the sign-off run. FIGURE?
- The ECO stage that adds cells and routes the design again (`ECO=1`) repairs slew and hold only,
  so the builds use the threshold-flavour ECO (`ECO=0`), which needs no routing.
- The sign-off run's comparison with the RTL passes, but some registers of the scoreboard's stage 1 are undecided by the proof and rest on random cycles (netlist row above). FIGURE?
- Hold at FF closes with a few ps to spare (hold row above), with the register files' checks derated, so any later change to the routed design must be checked there first. FIGURE?
- The flow's stages read the constraints before any wire parasitics, so the port budgets'
  reference register is chosen on pin loads alone and lies off the mean clock arrival. The
  sign-off run and the timing models read the extraction first.
- The bench runs `parked_chain`, `chain_traffic` and `reset_links` run in `make bench-extra`
  only, since the sign-off list is full at twelve and `reset_links` reads the core's internal
  reset, so the sign-off's bench, mutants and coverage do not see them. One chain of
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
| `make clock-levels` | the clock path of the latest and earliest sinks level by level, and the delay per level over all sinks (`LEVELS_DB`, `LEVELS_SPEF`) |
| `make synth-units` | synthesis with the unit hierarchy kept, and a table of cells, flops and area per unit set against the flat netlist |
| `make bench` | the testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make bench-extra` | the testbench runs outside the sign-off list, with the core's internal reset bound in for `reset_links` |
| `make place-reports` | synthesis, floorplan, grid and placement, with timing of every mode |
| `make model` | the Murphi models (about 17 minutes on four threads and up to 3 GB, outside CI); `make -C models pipeline-three-entries` adds the pipeline model with three table entries (about 14 minutes, 1.2 GB) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Set `THREADS` to pin the thread count of the OpenROAD steps. The builds run at 10 threads. The
sign-off run compares the timing models with the committed ones, so a build at another count may
fail that comparison. `ROUTE_END_ITER` (40 by default) bounds detailed routing's iterations, so
that a run ends, and a violation left at the end fails the sign-off's routing check.

`ECO=0`, the default, runs the threshold-flavour ECO on the routed database (`flow/eco_vt.tcl`,
`5_4_eco_route`): on the parasitics that the sign-off run extracts, the cells of each path below
5 ps of setup slack at SS and the drivers of pins over the slew limit move one flavour faster
(RVT to LVT, LVT to SLVT), and a swap that leaves a cell under 5 ps of hold at FF is taken back.
The kit draws the three flavours of a cell alike but for their implant layers, so the routing
stands. `ECO=1` runs the repair stage that adds cells and routes the design again instead.

A dry run (`make -n`) of `signoff` prints its commands and runs none.
