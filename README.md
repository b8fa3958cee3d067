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

The design carries three mends of release 1.4's (`runs/mended_build.rst`). The scoreboard
wakes the quads of a chain at one sample one at a time, so one sample takes a quad every 14
cycles and other positions go on, where a chain of 30 quads had taken up to 118 cycles a quad.
No link takes a transfer on the edge that resets the logic behind it. The register files'
setup and hold checks are derated by 10% like their delays, and the SRAM clock branches were
rebuilt so that SRAM input hold closes on the derated checks. The first build of the mends
failed sign-off on the port register skew, because one buffer of the tree stood up to 80 um from
its leaves. The tree stage now moves such a buffer to the middle of its loads (2063f88,
`runs/port_skew_mend.rst`), and the design was built again from the tree on the first build's
placement at 10 threads. `make signoff THREADS=10` on commit 5a7a47b over that build ends in
**SIGNOFF PASS**, 28 checks, with setup +7.8 ps and hold +5.80 ps at every corner of `func`,
`mbist` and `shift` and the port register skew at 17.5 ps. Of the own checks, the starting
utilization (55.40% against 54% within one point) and the clock report (435.6 ps of insertion and
192.8 ps of skew at SS) fail, and both are listed in `signoff/pending`. The hand-off views come
from this build (`doc/integration.rst`). Release 1.4 (commit 696dfe5, `runs/release_1_4.rst`)
is the last release before the mends.

## Targets and results

Figures are the current build's (sign-off run of 5a7a47b, `runs/port_skew_mend.rst`) unless a
row names another run; records are in `runs/`. The register files have a typical view only, with
their delays and their setup and hold checks derated by 10%, so every timing figure that
involves them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | 1 sample per lane per cycle | 1.0000 | sign-off `bench` (`+test=workload`) |
| release-to-write per sample slot | at most 11 cycles | 9 | sign-off `bench` |
| BIST of all 21 macros | at most 40,000 cycles | 2,253, the order port closed from edge *c* to *c* + 2,252 | interface specification, Flush and BIST (the sign-off bench's `bist_cycles` starts its count four edges after the port closes) |
| BIST pass bit per macro | each macro reported | 21 bits read over the ring; planted faults reported | `+test=bist`, `+test=faults` (sign-off `gatesim` runs both on both netlists) |
| lanes | 2 to 6, nearest 50,000 cells | 2 (82,905 cells at 2 lanes, 99,220 at 4, 116,306 at 6, in the lane study) | `runs/synthesis_units.rst` |
| cells | about 50,000, ceiling 100,000 | 87,676 after synthesis (83,310 without buffers and ties; the `size` check passes), 83,622 at the floorplan with the synthesis buffers out; 98,352 standard cells routed, fill, decap and taps aside, 1,055 of them hold buffers | sign-off `size`, `check-utilization`, `make hold-classes` |
| outline | 1.6:1 at 54% | die 231.552 x 144.720 um (33,510 um2), core 224.640 x 140.400 um, 1.6000 both; 55.40% at the floorplan, over the point allowed (release 1.4: 54.66%), 60.87% routed without fill | `check-utilization` (fails) |
| setup at SS, func and mbist | WNS 0 | +7.8 ps (`u_scoreboard.s1_match[62]` into `u_scoreboard.partner_reserved`); outputs +31.4 ps | sign-off `slack` |
| hold at FF, every mode | WNS 0 | +5.80 ps in every mode (`quad_data[180]` into `u_quad_in.entry[0][180]`), with the register files' checks derated; +40.0 ps at SS (bank 4's read data) | sign-off `slack` |
| slew and capacitance | 320 ps at SS | no pin over, worst 319.5 ps; no capacitance miss | sign-off `electrical` |
| placement estimate against the route | within 30 ps | on release 1.1's final netlist the estimate is 6.7 ps harsher than the extraction on average over the 100 worst endpoints (21.8 ps harsher to 34.8 ps kinder); 73.0 ps kinder on the third pass | `make correlate`, `runs/tenth_pass.rst` |
| hold buffers | fewer than 2,000 routed | 1,055 (first mended build: 1,593; release 1.4: 1,061) | `make hold-classes` on the final database |
| clock insertion | at most 350 ps | 435.6 ps at SS, 351.1 at TT, 309.3 at FF | `make clock-report`, extracted parasitics |
| clock skew, flops and SRAM pins | at most 80 ps | 192.8 ps at SS, 166.7 at TT, 154.8 at FF (flops alone 88.8, 82.7 and 80.9 ps) | `make clock-report` |
| clock-pin slew | 60 ps at TT | 48.6 ps, none over; port register skew 17.5, 14.9 and 13.4 ps at SS, TT and FF against 50 (first mended build: 56.2 ps at FF) | sign-off `clocks` |
| static IR drop | 2% | 1.52% on VDD (10.6 mV), 1.50% on VSS (10.5 mV), at the hold macros | sign-off `ir` |
| power | (reported) | 200.5 mW at TT on the sustained workload, 166.0 mW of it in the macros' Liberty and stated figures | sign-off `power` |
| SLVT share | at most 32% | 2.39% of the cells (4.30% of the area) | `check-slvt` |
| collar depth | at most one cell at every SRAM pin | 3,992 data pins, at most one cell, no buffer or inverter | `check-collars` |
| port registers | within about 20 um of their pins | 558, farthest 19.1 um | `check-floorplan` on the final database |
| scan chains | 16, within 2% | 16 chains of 922 to 923 flops (0.11%), 2 lockup latches | `check-chains` |
| scan shift | every chain flushes | all 16 chains, 2,074 bits with no mismatch and no X | `scan-sim` |
| reset, four-state | no control output unknown | none unknown in 400 cycles after a 20 ns reset | `reset-sim` |
| routing | no violation | 0 router violations after 9 iterations; DRC (on the 72 of 360 windows that the command draws) and LVS pass | sign-off `routing`, `drc`, `lvs` |
| coverage | 90% of lines and branches | 100% of lines (1,435) and of branches (550) | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 (survivor 107, argued in `runs/bench.rst`) | sign-off `mutants` |
| netlist against the RTL | proved equal | final netlist proved equal to the synthesised one in full; against the RTL (with `scan_en` at 0) every output, clock, reset and macro input and 14,755 of 14,769 registers' next states proved; the other 14, all in the scoreboard's stage 1 (`s1_found`, `s1_holds`, `s1_new_flag`, `s1_pending` and ten bits of `s1_place`), were undecided by the proof and rest on 64 random runs of 20,000 cycles with no difference (first mended build: 1 undecided, release 1.4: 14) | sign-off `equiv`, `rtl` |
| run time | `make signoff` within 5 hours | not run as one `make signoff`: the first mended build took 1 h 59 min from an empty folder to the routed database (`runs/mended_build.rst`); this build took 1 h 39 min from the tree to the views (detailed routing 1 h 5 min at 37.3 GB), and 30 min for `make signoff` over the build (sign-off run 18 min) | `runs/port_skew_mend.rst` |
| sign-off in all three modes | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off run of 5a7a47b |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Murphi models of the
ordering rules; every unit of the plan in RTL with its 21 macros behind collared wrappers; the
self-checking testbench with its reference model, with coverage and mutants over their bars; per
mode constraints; the flow from synthesis to GDS, with scan stitching, clock tree, repair at SS
and FF, routing, the threshold-flavour ECO, fill and GDS; the hand-off views, read back and
compared by the sign-off; the project's own checks (floorplan, chains, scan shift, collar depth,
reset simulation, utilization, SLVT share, clock insertion and skew), each with a target that
plants a fault and expects it caught. On the current build the sign-off run passes, and so do the hold buffer count,
collar depth, port registers, chains, scan shift, reset simulation, SLVT share and the register
files' derated checks.

Open (`signoff/pending`):

- Starting utilization: 55.40% against 54% within one point, because the mends add 2,154 cells.
  Branch `wake-conflict` (610ca71, not merged) lets the wake use the stage-1 conflict bits in
  place of its own coverage compare, keeps one nearest-blocker search, and derives the pick
  rotations from the last pick's index. It reads 86,196 cells and 54.78% at the floorplan, where
  `check-utilization` passes, and the sign-off bench, `make bench-extra`, the mutants (30 of 30,
  19 of 20) and coverage pass on it. Taken to the second global route at 4 threads it reads
  -48.3 ps, TNS -0.69 ns and hold +10.1 ps, against the first mended build's -51.5 ps, -0.66 ns
  and +4.2 ps. Routed from there at 10 threads as a trial, it ends the ECO stage at +5.4 ps of
  setup and -1.9 ps of hold at FF on two endpoints. It has not been signed off
  (`runs/port_skew_mend.rst`).
- The clock tree: 435.6 ps of insertion at SS against 350, and 192.8 ps of skew with the SRAM
  clock pins (88.8 ps over flops alone) against 80 (release 1.4: 382.8, 147.9 and 68.8 ps). The
  SRAM clock pins come ahead of their flops by design, because no buffer may stand on a collar
  net and SRAM input hold rests on the advance alone. The SRAM branches hang 12 of 21 macros on
  the net that drives the tree's first buffer, which takes every flop about 29 ps later, and
  limiting the branches on a tap net left SRAM groups late on their targets
  (`runs/port_skew_mend.rst`). The tree builder's H-tree puts six or seven levels of buffers above
  the taps (`runs/clock_insertion_study.rst`), and at global route the flops' mean already stood
  at 351 ps in that study, so balancing that tree cannot meet 350 ps. Five changes to it missed
  (`runs/clock_insertion_study.rst`, `runs/tenth_pass.rst`). The plan's own H-tree (commit
  d469f23, on a trial branch that the repository no longer holds) took the latest flop on the
  global route's guides from 402.4 to 372.9 ps, but skew stayed at 134.1 ps and setup at the end
  of global route was 16.5 ps worse; it was not routed.
- The ECO stage that adds cells and routes them again (`ECO=1`) now runs to its end, but on
  release 1.2's routing it left setup at -64.1 ps and hold at -4.9 ps, since it repairs slew and
  hold only. The builds use the default ECO stage, which changes threshold flavours and needs no
  routing.
- The sign-off run's comparison with the RTL passes, but 14 registers of the scoreboard's stage
  1 were undecided by the proof and rest on random cycles (one on the first mended build, 14 on
  release 1.4).
- Hold at FF closes with 5.80 ps to spare, with the register files' checks derated, so any later
  change to the routed design must be checked there first.
- One `make signoff` from an empty build that passes without committing its models has not been
  run with the mends. The current build reran the stages from the tree on a kept build of the
  first mended build, and its views were committed before `make signoff`.
- The flow's stages read the constraints before any wire parasitics, so the port budgets'
  reference register is chosen on pin loads alone, 5.8 ps off the mean on the placement estimate
  at SS on release 1.4 (`runs/release_1_4.rst`). The sign-off run and the timing models read the
  extraction first.
- The bench runs `parked_chain`, `chain_traffic` and `reset_links` run in `make bench-extra`
  only, since the sign-off list is full at twelve and `reset_links` reads the core's internal
  reset, so the sign-off's bench, mutants and coverage do not see them. One chain of
  `parked_chain` (16 quads, one every 14 cycles) also ends the sign-off run `hold`, so the
  mutants see a parked chain's rate, and `reset_links` places one reset in four inside a
  write-back and one inside a fill response (`runs/bench.rst`). The pipeline model checks the
  choice of the nearest blocker only in its three-entry run (`make -C models
  pipeline-three-entries`, about 14 minutes, outside `make model`), where a wait on the lowest
  entry stops on the model's wake check rather than on a deadlock (`models/README.rst`).
- The scoreboard's unit paths reach 858.5 ps against about 750 (`runs/scoreboard_timing.rst`), and
  mutant 107 (`s1_resolving`) survives with an argument in `runs/bench.rst`. A third round of
  timing steps (commit 9fb1c89, made before the mends, on a trial branch that the repository no
  longer holds) brought every unit path to 746.6 ps or less on the same estimate. Taken through
  the tree and both global routes, its slice read -39.9 ps but TNS -1.62 ns, against -48.9 ps and
  -0.16 ns on release 1.4's RTL, because its worst paths crossed from the issue and tag units into
  the scoreboard (`u_issue.schedule_token` to `u_scoreboard.head_stop_ahead`), which the unit
  estimate does not see (`runs/runs.rst`). It was not merged.

## How the design got here

The third pass took the design from RTL through detailed routing to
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
on collar nets that now run unbuffered. None of these trial builds was a release build.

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
buffered all of them, was stopped in global route for that reason.

A seventh pass read two causes on `t10t` (`runs/seventh_pass.rst`). Detailed routing stalls in
one 20 um window at the south mouth of the hold macros' channel, above the tag macro, where the
scoreboard's and hold buffer's cells fill 92% of an 8 um bin with 1,352 signal pins. The same
crowding makes global routing take the H-tree's level-2 net round the tag macro, 27.9 ps later
than estimated, so the quad input, tag and hold buffer flops come up to 36 ps late, which is most
of `t10t`'s -42.9 ps. Of three floorplan trials judged at global route, `t11c` (a 24 um gap
between the hold and tag macros) removed the detour and ended at -19.6 ps (TNS -0.06 ns) and
-13.9 ps of hold. That gap entered the flow (`TAG_GAP`, 24 um). A release run of e916bf1, before
the gap, routed down to one violation at the hold channel's mouth and held it for 20 iterations,
and was stopped at 4 h 45 min; `ROUTE_END_ITER` (40) has bounded detailed routing since.

With the gap, `make signoff` of e9bfc39 routed to no violation in 10 iterations (1 h 7 min) and
ended, sign-off run, hand-off views and own checks included, in 2 h 31 min. Its hand-off views
were committed (3151f92), and the run of that commit is release 1.0 (`runs/release_1_0.rst`).
An eighth pass (`runs/eighth_pass.rst`) found that the flow's move of 5,597 collar cells to their
SRAM pins after global placement had overfilled the hold macros' channel and pushed its logic into
the mouth; global placement now sets them at their pins first and holds them there.

A ninth pass (`runs/ninth_pass.rst`) added the threshold-flavour ECO on the routed database,
which closes the last setup, hold and slew misses without moving a wire, moved the SRAM clock
advance from 30 to 45 ps, and cut the shift-mode hold checks of the ring clock's paths into the
scan flops' D pins, which the kit's Liberty checks only with `SE` low. With these, release 1.1
reached SIGNOFF PASS (`runs/release_1_1.rst`). Release 1.2 takes the synthesis buffers out at the
floorplan, which brings the starting utilization within its target (`runs/release_1_2.rst`).
Release 1.3 is the first built by one `make signoff` from an empty build (`runs/release_1_3.rst`).
Release 1.4 mirrors cells with the flow's own step, which repeats, and its build equals release
1.2's from the clock tree on (`runs/release_1_4.rst`). The mended build carries the scoreboard's narrower wake,
the link readys' early reset and the register files' derated checks, with SRAM clock branches
rebuilt for them, and failed sign-off on the port register skew alone (`runs/mended_build.rst`).
The tree stage now moves a tree buffer that stands far from its loads to their middle, and the
build from the tree with that change passes sign-off (`runs/port_skew_mend.rst`).

RTL freeze: the RTL of commit 489fb31 is frozen. From here on an RTL change needs a reason from
a report, a review row or a failing test. Since the freeze, finding M1 of the review table (a
flush and a BIST start with traffic between them lost dirty lines, seen in the message model and
in `+test=bist`) changed the tag, BIST, ring and quad input units: BIST is refused while the cache
holds a line, and flush and BIST no longer close the quad port. The scoreboard was rebuilt as a
pipeline, for the sign-off setup report's -235.9 ps on its pick path, and merged with its review
runs (merge 049c24d): a fresh review's two alias ordering defects are fixed, and its worst unit
path is 858.5 ps against about 750 (`runs/scoreboard_timing.rst`). After release 1.4 two failing
bench runs changed the RTL (`runs/bench.rst`, Parked chains and resets with busy links). A chain of
parked quads at one sample had woken every quad of the chain on each arrival and retirement, and
took up to 118 cycles a quad while new quads waited. A parked quad now waits on its nearest older
blocker, and an arrival wakes only the quads that wait on it and share no sample with it. The
core reset passes one more flop after its synchronizer, and the synchronizer's output clears the
link readys and `l2_req_valid` one edge before the rest of the core is reset, because a link
could take a transfer on the edge that reset the logic behind it.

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
`make model` only, rumur (Debian's `rumur` package). The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, then the flow through global placement and scan stitching, the floorplan and chain checks and `signoff run --early` |
| `make signoff` | the flow to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, the hand-off views and the project's own checks (hours) |
| `make handoff` | the hand-off views (GDS, netlists, SPEF, SDC, abstract, timing models, pin order, BIST and scan map) from the final database and the last sign-off run, each read back (`doc/integration.rst`) |
| `make handoff-faults` | the read-back on a truncated abstract, timing model and GDS, which must fail |
| `make own-checks` | the project's own checks on the final netlist and database |
| `make eco ECO=1` | the flow to the routed database, then slew and hold repair at SS, TT and FF on its extracted parasitics (`5_3_eco`), and detailed routing of the whole design again on the guides in a session of its own (`5_4_eco_route`; 1 h 21 min and 37.7 GB at 10 threads on release 1.2's routing, a trial) |
| `make clock-report` | insertion delay and skew over every sink of the core clock, at SS, TT and FF (`CLOCK_DB` names the database) |
| `make stamp`, `make restamp` | note every committed file's hash and time after a build; on a new checkout with a kept `build/`, give unchanged files their old times back, so that make redoes only the stages whose inputs changed in content |
| `make correlate` | the placement estimate against the extraction on a routed database at SS: the 100 worst endpoints and the wire ratios net by net |
| `make hold-classes` | the hold buffers of a database (`HOLD_DB`) by the pins that they serve |
| `make clock-nets` | the worst wire delay on every clock buffer net at SS (`CLOCK_NETS_DB`; with `CLOCK_NETS_SPEF` on extracted parasitics, else on the placement estimate) |
| `make clock-levels` | the clock path of the latest and earliest sinks level by level, and the delay per level over all sinks (`LEVELS_DB`, `LEVELS_SPEF`) |
| `make synth-units` | synthesis with the unit hierarchy kept, and a table of cells, flops and area per unit set against the flat netlist |
| `make bench` | the testbench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make place-reports` | synthesis, floorplan, grid and placement, with timing of every mode |
| `make model` | the Murphi models (about 17 minutes on four threads and up to 3 GB, outside CI); `make -C models pipeline-three-entries` adds the pipeline model with three table entries (about 14 minutes, 1.2 GB) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Set `THREADS` to pin the thread count of the OpenROAD steps. At 10 threads, the release builds' count, every stage has repeated exactly since the placement's mirroring step was replaced (`runs/release_1_4.rst`). The timing models are compared with the committed ones by the sign-off run, so a build at another count may fail that comparison.
`ROUTE_END_ITER` (40 by default) bounds detailed routing's iterations, so that a run ends; a
violation left at the end fails the sign-off's routing check (`runs/release_1_0.rst`).
`ECO=0`, the default, runs the threshold-flavour ECO on the routed database (`flow/eco_vt.tcl`,
`5_4_eco_route`): on the parasitics that the sign-off run extracts, the cells of each path below
5 ps of setup slack at SS and the drivers of pins over the slew limit move one flavour faster
(RVT to LVT, LVT to SLVT), and a swap that leaves a cell under 5 ps of hold at FF is taken back.
The kit draws the three flavours of a cell alike but for their implant layers, so the routing
stands. `ECO=1` runs the repair stage that adds cells and routes the design again instead, as a
trial: it runs to its end, but repairs slew and hold only (`runs/release_1_3.rst`).
A dry run (`make -n`) of `signoff` prints its commands and runs none.
