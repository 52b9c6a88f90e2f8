# Fulufjallet-VPA

Fulufjallet-VPA (`vpa`) is the motion-estimation and vector SIMD array of a
video-conferencing codec chip, hardened as one flat macro in IHP SG13G2. A
128-bit west stream loads pixels, coefficients and a program into eight
SRAM macros; a sequencer with three loop levels and four address
generators drives six 16-bit lanes (multiply-accumulate, rounding,
saturation) and two motion units that score one 16x16 candidate every 8
cycles; results, motion vectors and status leave on a 128-bit east stream.

Release 5.0 holds two layouts of the same RTL and netlist. The released
block (release 4.0's layout, unchanged) signs off at two speed grades,
150 MHz (6.66 ns) and 137.5 MHz (7.27 ns). The derivative `vpa_small`
puts the same block in a 1.5:1 die of 80.5% of the area, at 65% starting
utilization, for a cost-reduced chip at 137.5 MHz.

![Routed layout of the released block](doc/layout.png)

![Routed layout of the derivative vpa_small](doc/layout-vpa_small.png)

The pictures are the routed layouts of run `signoff-4.0` (the released
block, 1,829.76 x 1,224.72 um) and of run `signoff-5.0` (`vpa_small`,
1,646.40 x 1,096.20 um, drawn at the same width), by
`flow/layout_image.tcl`, reduced to 32 colours (`make doc/layout.png`, `make
LAYOUT=vpa_small doc/layout-vpa_small.png`).

**Status: SIGNOFF PASS for the released block at both grades and for the
derivative, release 5.0.** `make signoff SIGNOFF_FLAGS=--release` in a
clean clone of commit `f910a86` (run `release-5.0`, 21 minutes) gave
`SIGNOFF PASS vpa150: 32 passed`, `SIGNOFF PASS vpa: 32 passed` and
`SIGNOFF PASS vpa_small: 32 passed`, the record included, with the own
checks of both layouts (16 and 13); the released block's DEF is release
4.0's (md5 `e5715bee`) and both hand-offs equal `views/4.0/` and
`views/5.0/`. Release 5.0 is tagged `v5.0`. Before it, on the working tree
of commit `1e30732` (the flow of commit `387b3d8`),
`signoff run signoff/vpa_small.toml --record` (run `signoff-5.0`) gave
`SIGNOFF PASS vpa_small: 31 passed`, with the derivative's thirteen own
checks passing, and `make final` rebuilt release 4.0's layout with its DEF
unchanged (md5 `e5715bee`) and its hand-off equal to `views/4.0/` (run
`unchanged-4.0`), with the sixteen own checks of the released block
passing. The record is
`runs/2026-12-22-release-5.0.rst`; releases 1.0 to 4.0 stay buildable from
their tags (below).

## Targets and results: the released block

Figures from run `signoff-4.0` (the flow of commit `ceb96cc`), which run
`release-4.0` (commit `119d50a`) repeated with the same layout, as the
current flow rebuilds it (run `unchanged-4.0`): sign-off's at each grade
and the own checks' of the same run. Release 3.0's are those of run `signoff-3.0`, and at 6.66 ns those of
run `measure-3.0`.

| Target | Specification | Release 4.0, 150 MHz (6.66 ns) | Release 4.0, 137.5 MHz (7.27 ns) | Release 3.0 | Source |
|---|---|---|---|---|---|
| Setup, slow corner, OCV 5%, 0.22 ns uncertainty | at least +0.15 ns at 6.66 ns, +0.20 ns at 7.27 ns, in func | +0.332 ns (func), +14.45 ns (shift) | +0.942 ns (func) | +0.304 ns at 7.27 ns, -0.306 ns at 6.66 ns | sign-off |
| Hold, fast corner, 50 ps uncertainty | at least +0.10 ns, both modes | +0.118 ns (func and shift) | the same | +0.119 ns | sign-off |
| Hold at the SRAM inputs, fast corner | own aim: at least 0.10 ns, both modes | +0.151 ns (func), +1.699 ns (shift) | the same | +0.152 ns | `make sram-hold` |
| Register spread, slow corner | own: at most 0.15 ns at each corner, aim 0.12 ns; macros within 0.15 ns of the mean, insertion under 2.0 ns | 0.115 ns slow, 0.137 ns fast (sign-off's figure 0.152 ns); macros -0.079 to -0.015 ns; mean insertion 1.741 ns; no designed offset | the same | 0.231 ns (sign-off 0.241 ns) | `make clock-report`, sign-off |
| Power on the workload, typical corner | at most 61.4 mW at each grade | 55.31 mW (macros 26.00, clock 7.94, sequential 11.55, combinational 9.82) | 50.67 mW | 48.65 mW | sign-off (goal `power_mw`) |
| Standard cell area | at most 3% over release 3.0's 660,719 um2 (680,541 um2) | 673,422 um2 (+1.9%), 45,683 cells placed | the same | 660,719 um2 | sign-off |
| Cells | about 31,000; at most 62,000 | 34,461 synthesized (4,406 registers) | the same | 34,227 | sign-off |
| Outline | 1.5:1, long east-west; die area at most 2,241,000 um2 | die 1,829.76 x 1,224.72 um; abstract equal to release 1.0's | the same | the same | sign-off, `make abstract-check` |
| Static IR drop, each rail | 3% | 0.092% (1.11 mV) | 0.084% (1.01 mV) | 0.075% | sign-off |
| Vector latency | at most 9 cycles, the same for every operation | 5 cycles on every checked beat | the same | the same | bench, `make port-latency` |
| Motion latency | at most 8 cycles | 4 register stages | the same | the same | `make port-latency` |
| Throughput | at most 3,819 cycles a macroblock | 2,718 | the same | the same | bench `workload` |
| Stage balance | every stage at least 55% of the longer period (4.0 ns), at most the period | 5.59 to 6.09 ns after routing | the same paths | 5.43 to 6.70 ns | `make stage-balance-final`, `stage-balance-137` |
| Broadcast fan-out | at most 32 sinks after routing | at most 20 sinks | the same | 21 | `make broadcast-fanout` |
| Port paths | 2.9 ns west, 3.6 ns east, in ns at both grades | narrowest margins 0.38 ns (`out_ready` setup) and 0.97 ns (`out_valid` clock-to-output) | 0.99 and 1.58 ns | within budgets | sign-off, `make port-arcs` |
| Scan | eight balanced chains, full scan | two chains of 557 flops and six of 556, all flushed | the same | the same | `make scan-check` |
| Spare cells | own plan: gates within 300 um, flops within 400 um | 884 in 56 groups; 282 um and 367 um | the same | 299 um and 396 um | `make spare-report` |
| DRC, LVS, antennas | none | 0, clean, 0 | the same | 0, clean, 0 | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 19 of 20 | the same | the same | sign-off |
| Macro reads and clock gate loads | the plan's rules (block specification, Power) | every gate and macro as the rules give on 13 runs | the same | macro reads only | `make enable-counts`, `make gate-counts` |
| Hand-off views | Liberty and LEF match the layout | within 7.6 ps of flat timing under the constraints of both grades (tolerance 12 ps) | the same | within 9.6 ps | `make view-check` |

## Targets and results: the derivative `vpa_small`

Figures from run `signoff-5.0` (`signoff/vpa_small.toml`, flow of commit
`387b3d8`) and the derivative's own checks on the same layout; release
4.0's at the same clock from run `signoff-4.0` (`signoff/vpa.toml`).

| Target | Specification | `vpa_small`, 137.5 MHz (7.27 ns) | Release 4.0 at 7.27 ns | Source |
|---|---|---|---|---|
| Setup, slow corner, OCV 5%, 0.22 ns uncertainty | at least +0.20 ns in func | +0.428 ns (func), +14.55 ns (shift); at 6.66 ns, not a target: -0.199 ns (flow's extraction, V2) | +0.942 ns | sign-off (goal), `make stage-balance-final` |
| Hold, fast corner, 50 ps uncertainty | at least +0.10 ns, both modes | +0.116 ns (func and shift) | +0.118 ns | sign-off (goals) |
| Hold at the SRAM inputs, fast corner | own aim: at least 0.10 ns, both modes | +0.156 ns (func), +1.671 ns (shift) | +0.151 ns | `make sram-hold` |
| Register spread | own: at most 0.15 ns at each corner, aim 0.12 ns; macros within 0.15 ns of the mean; insertion under 2.0 ns | 0.109 ns slow, 0.082 ns fast (sign-off 0.137 ns); 0.121 ns with the spare flops, which are tabled apart; macros -0.040 to +0.040 ns; mean insertion 1.710 ns | 0.115 and 0.136 ns (sign-off 0.152 ns) | `make clock-report`, sign-off |
| Die | at most 1,806,000 um2, 1.5:1 within 1%, starting utilization at least 65% | 1,804,784 um2, 1,646.40 x 1,096.20 um (1.502), 65.0% | 2,240,944 um2, 52.3% | sign-off (limit, goal), `make utilization` |
| Standard cell area | at most release 4.0's 673,422 um2 | 665,272 um2, 45,083 cells placed, 70.7% of the core with the macros | 673,422 um2, 57.2% | sign-off (goal) |
| Power on the workload, typical corner | at most 61.4 mW | 50.04 mW (macros 23.83, clock 6.84, sequential 10.57, combinational 8.80) | 50.67 mW | sign-off (goal `power_mw`) |
| Static IR drop, each rail | 3% | 0.070% (0.84 mV), seven assumed TopMetal2 rows | 0.084% | sign-off |
| Stage balance | every stage at least 4.0 ns, at most the period, after routing | 5.77 to 6.64 ns | 5.59 to 6.09 ns | `make stage-balance-final` |
| Broadcast fan-out | at most 32 sinks after routing | at most 20 sinks | 20 | `make broadcast-fanout` |
| Port paths | 2.9 ns west, 3.6 ns east | narrowest margins 1.02 ns (`out_ready` setup) and 1.44 ns (`out_valid` clock-to-output, 3.61 ns from the reset synchronizer across 1,778 um) | 0.99 and 1.58 ns | sign-off, `make port-arcs LAYOUT=vpa_small` |
| Abstract | release 4.0's pin names, order, edges and layers | equal; pitch 7.14 to 7.56 um west, 7.98 to 8.40 um east | - | `make abstract-check LAYOUT=vpa_small` |
| Scan | eight balanced chains | two chains of 557 flops and six of 556, all flushed | the same | `make scan-check` |
| Spare cells | own plan: gates within 300 um, flops within 400 um | 884 in 56 groups; 278 um and 339 um | 282 and 367 um | `make spare-report` |
| DRC, LVS, antennas | none | 0, clean, 0 | the same | sign-off |
| Coverage, mutants, counts | as the released block | the same RTL: 100%, 100%; 30 of 30 and 19 of 20 | the same | sign-off, `make enable-counts`, `make gate-counts` |
| Hand-off views | Liberty and LEF match the layout | within 9.8 ps of flat timing (tolerance 12 ps) | 7.6 ps | `make view-check LAYOUT=vpa_small` |
| Wires | - | 2.71 m, 334,227 vias; Metal2 0.50, Metal3 0.89, Metal4 0.66, Metal5 0.66 m | 2.94 m, 336,670 vias | sign-off |

## Closed and open

Closed: the specification and reference model, the RTL at full size, the
testbench, coverage and mutants, the constraints of both modes, synthesis,
floorplan, power grid, placement, scan, clock tree, routing, timing ECO and
GDS, the whole sign-off run, the hand-off views with their check, and the
integration notes; the spare cells with their plan, review and report
(release 2.0); ECO 2 as a metal-only change (release 2.1); the power plan
and its RTL changes (base revision 3.0). For release 4.0: release 3.0's
layout measured at 6.66 ns by group and path; the causes of release 3.0's
two losses, the crossbar stage's in detailed routing and the register
spread; the speed-grade plan in the block specification and its review
(rows T1 to T12); detailed routing with `scan_en` held, the trunk buffer
copied for each memory-wall row, the clock ECO at 0.05 ns; the final DEF's
paths written so that sign-off's DEF reader joins every net; the clock
budgets for 6.66 ns with the macros tabled against their registers (`make
clock-report`); each stage's setup after each layout stage (`make
stage-history`); the port arcs by group at both grades (`make port-arcs`);
the clock gate counts (`make gate-counts`, in CI) and the `flush_read`
case; the hand-off constraints of both grades; the views in `views/4.0/`.
For release 5.0: the derivative's plan in the block specification (Small
outline) from release 4.0's routed demand at the memory wall (run
`demand-4.0`, `scripts/boundary_demand.py`) and its review (rows D1 to D9);
one set of layout scripts driven by `designs/vpa_small.json` (`make
LAYOUT=vpa_small`), with release 4.0's layout unchanged; thirteen trials
(`s1` to `s13`, judged at global route and after routing) that placed
`u_cmd` and `u_coef` 60 um east of the wall, capped the west column at 65%
and the strips at 30% at a placement density of 0.85, and delayed early
macro leaves in the clock ECO; the derivative's sign-off with its goals
and faults, its own checks (clock report with the spare flops apart, port
arcs against release 4.0's views, abstract order against release 4.0's,
supply points held to the layout), its views in `views/5.0/` and its
integration notes.

Open and unchecked, all with reasons in the run records:

- The derivative's supply points assume seven rows of the chip's TopMetal2,
  one for each full 150 um of the die's height, centred on it; the
  cost-reduced chip's own TopMetal2 plan was not available, and no run with
  the rows moved by half a pitch was made (review row D8).
- `views/5.0/` holds the LEF, the Liberty views of both modes at both
  corners, the SDCs and the port-latency report, as `views/4.0/` does; the
  GDS, netlist and SPEF are built by `make handoff LAYOUT=vpa_small` and
  are not committed, because the requirements keep GDS, netlists and SPEF
  out of the repository.
- The derivative misses 150 MHz (the flow's setup at 6.66 ns is -0.199 ns,
  its views' minimum period 6.86 ns); it is a 137.5 MHz part, as specified.
- Four clock-tree experiments on the way (`s6` to `s9`: copies of every
  tree buffer for each memory-wall row, moves of late leaves in the routed
  clock ECO, branch copies into the rows) made the spread worse or moved
  leaves between clock gates and were dropped; their code is not in the
  flow.

- On the released block, sign-off reads the register spread as 0.152 ns,
  over the 0.15 ns of the tree's own budget, where `make clock-report` reads 0.115 ns at the
  slow corner and 0.137 ns at the fast corner. Sign-off's extraction puts
  the spare flop `spare_west_00_15` on a free leaf of the west column
  latest and a lane register earliest; the own report, which holds the
  budget, reads the same tree 0.03 ns narrower.
- The clock network draws 1.7 mW more than release 3.0's at the same clock,
  because the tree built for 6.66 ns uses more of the stronger buffers; the
  workload stays within its power budget at both clocks.
- The final DEF's routed nets are written again by `scripts/def_paths.py`
  (the same shapes), because sign-off's DEF reader left one net of run
  `t5` open in extraction where the layout tool wrote a path that ends on a
  junction. LVS and the flow's own extraction read that net whole.
- The clock ECO's lift of late gates does not act (one tree level is worth
  0.2 to 0.34 ns); the late side is held by the trunk copies.
- The timing views differ from release 3.0's by up to 0.55 ns on some arcs
  (integration notes, Release 4.0), all within the port budgets; the scan
  patterns must be generated again.
- The gate and enable counts compare totals per run, not edges; the gates
  inside the sequencer, address generators, lane and motion stages,
  comparator and east port are not counted. `flush_read` cannot join the
  locked bench's list of twelve runs, so it runs in the flag bench and the
  count checks. The rule for a write to the command memory cannot be seen
  at the ports. `motion_busy` stuck at 0 stays listed with a proof that no
  port can show it.
- Mutants were not drawn again: the RTL is unchanged since base revision
  3.0, whose changed-module draw left survivors 9 and 16 listed with their
  causes (survivors 6 and 98 are caught by `make gate-counts` now).
- What stays from release 3.0's power plan: the lanes' crossbars follow
  every row, a `VOP` reads all four banks, the sequencer and east pipeline
  stay clocked every cycle.
- No capture patterns or fault coverage figure exist for the scan chains.
- The hold-mux rule for a spare flop in a gated stage is untried (review
  row S3); the spare report measures straight-line distances.
- The density rules are not run by the decks; the insides of the four SRAM
  masters (eight instances) are black boxes to DRC and LVS.
- 30 compare points of sign-off's RTL check rest on random simulation, not
  a proof, and equivalence is compared with `scan_en` low.
- One control mutant of release 2.0 survives (`vpa_motion_unit.sv`, a valid
  flag without its reset), which no port sequence shows.
- The hand-off SDCs count port budgets from the mean clock arrival, while
  sign-off counts from one register near it (integration notes, Hand-off
  constraints).

`tb/pending` lists each open item with its cause, a row each. The lock
holds the list as one row, `*`, and the project's copy may narrow it, since
the lock check leaves the list out of its file comparison; `signoff/pending`
no longer exists, because sign-off keeps one list.

## Earlier releases

Each earlier release is rebuilt from its tag: a clean clone beside this
one, `git checkout TAG`, then `make signoff`, with `build/` a link to an
empty folder. The lock now holds release 4.0's bench and cases and the
derivative's limits, so at every earlier tag sign-off's lock check fails
and the verdict is not PASS, with every other check as at its release.

- Release 4.0 is commit `119d50a`, tag `v4.0` (record
  `runs/2026-12-21-release-4.0.rst`), views in `views/4.0/`. Its layout is
  also the released block of release 5.0, rebuilt unchanged by the current
  flow. `make signoff` at the tag in a clean clone (run `rebuild-4.0`) gave
  `SIGNOFF FAIL vpa150: 31 passed; failed: lock` and `SIGNOFF FAIL vpa: 31
  passed; failed: lock`, the lock check finding 1 of its 35 locked files
  missing (`signoff/vpa_small.limits.toml`), with the fourteen own checks
  passing and the DEF unchanged (md5 `e5715bee`).
- Release 3.0 is commit `249e172`, tag `v3.0` (record
  `runs/2026-12-21-release-3.0.rst`), views in `views/3.0/`. `make signoff`
  at the tag in a clean clone (run `rebuild-3.0`) gave `SIGNOFF FAIL vpa:
  31 passed; failed: lock`, the lock check finding 1 of its 31 locked files
  missing (`signoff/vpa150.limits.toml`), with the thirteen own checks
  passing and the DEF unchanged (md5 `e727ea78`), during the work on
  release 4.0 and again after its release (run `rebuild-3.0-end`).
- Release 2.1 is commit `b75b55e`, tag `v2.1` (record
  `runs/2026-12-21-release-2.1.rst`): release 2.0 with ECO 2 made in the
  metal layers on its spares, views in `views/2.1/`.
- Release 2.0 is commit `87da748`, tag `v2.0` (record
  `runs/2026-12-21-release-2.0.rst`), views in `views/2.0/`.
- Release 1.1 is commit `7e03147`, tag `v1.1` (records
  `runs/2026-12-21-eco1.rst` and `runs/2026-12-21-release-1.1.rst`), views
  in `views/1.1/`.
- Release 1.0 is commit `4cb9a1a`, tag `v1.0` (record
  `runs/2026-12-20-release-1.0.rst`), views in `views/`.

Against release 3.0's lock, `make signoff` at `v2.1` failed only the lock
check, with its layouts unchanged (runs `rebuild-2.1` and
`rebuild-2.1-end`); the tags before `v3.0` were not rebuilt against release
4.0's lock, nor those before `v4.0` against release 5.0's.

## RTL freeze

The RTL of release 1.0 was frozen at commit `5d46302`; that of release 2.0
is release 1.0's with the changes of ECO 1, that of release 2.1 is release
2.0's with ECO 2's patch, that of base revision 3.0 is release 2.1's with
the power plan's changes, and releases 4.0 and 5.0 have base revision
3.0's RTL. The released block's floorplan keeps release 1.0's core
(1,820.16 x 1,217.16 um), so its die stays at 1,829.76 x 1,224.72 um; the
derivative's core is derived from the netlist at 65% (1,636.80 x 1,088.64
um).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and design files, case check, bench with coverage and mutants (flag bench included), macro enable counts, clock gate counts, flow through placement (spares included), damaged-input flow checks, equivalence, early sign-off, floorplan check, utilization, fan-out, and the derivative's placement with its early sign-off, floorplan, utilization and supply-point checks |
| `make final` | the flow from RTL to the routed GDS at 6.66 ns, each stage saved under `build/flow/` |
| `make signoff` | `make final` and the hand-off of the released block and of each derivative, the sign-off runs of `signoff/vpa150.toml` (6.66 ns), `signoff/vpa.toml` (7.27 ns) and `signoff/vpa_small.toml` side by side (one after the other with `SIGNOFF_FLAGS=--record`), and the own checks of each layout (sixteen for the released block, thirteen for `vpa_small`) |
| `make LAYOUT=vpa_small TARGET` | any flow stage, hand-off, view or own check for the derivative outline, from `designs/vpa_small.json`, in `build/vpa_small/`; `make LAYOUT=vpa_small views` copies its views into `views/5.0/`, `power-sources` writes `signoff/vpa_small_power.toml` from its straps |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes and SPEF at both corners, netlist, SDCs of both grades without the sign-off installation, port-latency report |
| `make views` | `make handoff`, then the LEF, Liberty views, SDCs and port-latency report copied into `views/4.0/`, which sign-off compares with each new hand-off |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco` | single stages, redone only when their inputs' content changes |
| `make check-floorplan`, `stage-balance`, `stage-balance-final`, `stage-balance-137`, `utilization`, `broadcast-fanout`, `clock-report`, `port-latency`, `scan-check`, `four-state`, `view-check`, `sram-hold`, `spare-report`, `abstract-check`, `equiv`, `early` | the project's own checks |
| `make enable-counts`, `gate-counts` (`ENABLE_RTL=DIR`, `GATE_RTL=DIR` for another RTL) | every macro's read and write enables, and every clock gate of the top's enabled edges, on the twelve bench runs and `flush_read` against the rules of the block specification |
| `make stage-history` (`HISTORY_FLOW=DIR` for another build), `port-arcs` | each stage's worst setup after each layout stage; the port arcs by group against the budgets of both grades |
| `signoff run signoff/vpa_changed.toml --only lock,design,bench,mutants` | mutants drawn from the modules that base revision 3.0 changed |
| `python3 scripts/power_breakdown.py` | the workload power by kind, group, unit and macro, with macro and clock gate enables, from a sign-off run |
| `make mask-report` with `MASK_NEW=GDS` or `ECO_NAME=NAME` | the mask layers that a metal-only ECO changes against the release GDS; it fails where a layer below Metal1 differs |
| `make eco-tree`, `eco-synth`, `eco-layout`, `eco-final`, `eco-handoff`, `eco-views`, `eco-own-checks`, `eco-paths`, `eco-signoff`, `eco-change-image` with `ECO_NAME=NAME` | a functional ECO on the routed layout, from `eco/NAME.patch`, in the metal layers on the spares (`ECO_LAYERS=metal`, the default) or with new cells (`ECO_LAYERS=all`, then `eco-image`) |
| `make units-image`, `congestion-map` | pictures of the final layout for review: cells coloured by unit, and gcell usage from a new global route; `UNITS_DEF` and `CONGESTION_DB` name another layout |
| `python3 model/gen_cases.py`, `model/gen_flag_cases.py`, `model/gen_flush_cases.py` | regenerate the test cases in `tests/cases/` |

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
scripts' platform files in `$FLOW_HOME`, OpenROAD, KLayout, Verilator,
Python 3, ImageMagick for the pictures, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, verification plan |
| `rtl/` | SystemVerilog, one module per file (base revision 3.0's, unchanged in releases 4.0 and 5.0) |
| `tb/` | self-checking testbench, flag bench, macro enable and clock gate benches, scan and four-state benches (locked), and the list of open items |
| `model/` | reference model and test-case generators |
| `tests/cases/` | generated test cases; `tests/faults/`, `tests/flow/` deliberate faults |
| `constraints/` | one SDC per mode; the functional one takes the grade's period from `PERIOD` |
| `designs/` | the design file of the 150 MHz grade (`design.json` with the clock at 6.66 ns) and that of the derivative outline (`design.json` with its layout settings) |
| `flow/` | floorplan, power grid, placement and spares, clock tree, routing, ECO and finishing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both grades and of the derivative, their shared settings, the derivative's supply points, locked limits |
| `views/` | committed release views: `views/5.0/` those of the derivative (the same kinds, 137.5 MHz constraints only), `views/4.0/` those of release 4.0 (LEF abstract, Liberty of both modes at both corners, SDCs of both grades, port-latency report, by `make views`); `views/3.0/` to `views/1.1/` and `views/` itself those of releases 3.0 to 1.0, rebuilt from their tags |
| `runs/` | run table, records and the sign-off figures |
