# Fulufjallet-VPA

Fulufjallet-VPA (`vpa`) is the motion-estimation and vector SIMD array of a
video-conferencing codec chip, hardened as one flat macro in IHP SG13G2 at
137.5 MHz (7.27 ns). A 128-bit west stream loads pixels, coefficients and a
program into eight SRAM macros; a sequencer with three loop levels and four
address generators drives six 16-bit lanes (multiply-accumulate, rounding,
saturation) and two motion units that score one 16x16 candidate every 8
cycles; results, motion vectors and status leave on a 128-bit east stream.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 3.0 (runs `signoff-3.0` and `release-3.0`), drawn by
`flow/layout_image.tcl` and reduced to 32 colours (`make doc/layout.png`).

**Status: SIGNOFF PASS, release 3.0.** `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit `249e172` (run
`release-3.0`, 19 minutes) gave `SIGNOFF PASS vpa: 32 passed`, the record
included, with the thirteen own checks; its DEF equals that of the working
run `signoff-3.0` and its hand-off the views in `views/3.0/`. Release 3.0
is tagged `v3.0`. Base revision 3.0 is the function of release 2.1
with ECO 2 folded into its RTL, a drop-in for release 2.1 (the same
outline, pins, abstract and port behaviour) that draws 28.8% less power on
the workload: 48.65 mW against 68.30 mW. It reads only the memory words
that an operation uses, clocks the lanes' and motion units' issue
registers only around a valid operation, holds the lanes' operands still
under `SAD` rows, repairs setup with `scan_en` held as the functional mode
holds it, and gives slack back for area at global route. The record is
`runs/2026-12-21-release-3.0.rst`. Releases 1.0 to 2.1 stay buildable from
their tags (below). A functional ECO of a later release goes into
`eco/NAME.patch` with its own configuration, as ECO 2 did at tag `v2.1`.

## Targets and results

Figures from run `signoff-3.0` (the flow of commit `80c70a5`), which run
`release-3.0` (commit `249e172`) repeated with the same layout and the same
sign-off figures: sign-off's and the own checks' of the same run. Release
2.1's are those of run `rebuild-2.1`.

| Target | Specification | Release 3.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Power on the workload, typical corner | at most 61.4 mW (10% under release 2.1) | 48.65 mW (macros 23.83, clock 5.54, sequential 10.55, combinational 8.73) | 68.30 mW (37.46, 6.97, 12.47, 11.40) | sign-off (goal `power_mw`) |
| Setup, slow corner, OCV 5%, 0.22 ns uncertainty | at least +0.20 ns in func | +0.304 ns (func), +14.68 ns (shift) | +0.424 ns, +13.87 ns | sign-off |
| Hold, fast corner, 50 ps uncertainty | at least +0.10 ns, both modes | +0.119 ns (func and shift) | +0.113 ns | sign-off |
| Hold at the SRAM inputs, fast corner | own aim: at least 0.10 ns, both modes | +0.152 ns (func), +1.657 ns (shift) | +0.150 ns | `make sram-hold` |
| Standard cell area | not above release 2.1's | 660,719 um2, 44,757 cells placed | 663,002 um2, 44,719 cells | sign-off |
| Cells | about 31,000; at most 62,000 | 34,227 synthesized (4,406 registers) | 34,059 synthesized | sign-off |
| Macro reads in the workload window | the plan's rules (block specification, Macro enables) | banks 5,696 / 8,960 / 10,048 / 5,696, current 9,792 each, coefficients 256, commands 104 | banks 10,048 each, current 9,792, coefficients 256, commands 10,144 | `make enable-counts` |
| Spare cells | own plan: 2 to 3% of the logic; gates within 300 um, flops within 400 um | 884 in 56 groups of 16 (a delay cell in each, four groups to the east port, one more to the west port); 299 um and 396 um | 828 (783 free after ECO 2) | `make spare-report` |
| Outline | 1.5:1, long east-west; die area at most 2,241,000 um2 | die 1,829.76 x 1,224.72 um; abstract equal to release 1.0's | the same | sign-off, `make abstract-check` |
| Static IR drop, each rail | 3% | 0.075% (0.90 mV) at 48.65 mW | 0.084% (1.01 mV) | sign-off |
| Vector latency | at most 9 cycles, the same for every operation | 5 cycles on every checked beat | the same | bench, `make port-latency` |
| Motion latency | at most 8 cycles | 4 register stages | the same | `make port-latency` |
| Throughput | at most 3,819 cycles a macroblock | 2,718 | the same | bench `workload` |
| Stage balance | every stage at least 55% (4.0 ns), at most the period | 5.43 to 6.70 ns after routing | 5.13 to 6.66 ns | `make stage-balance-final` |
| Broadcast fan-out | at most 32 sinks after routing | at most 21 sinks (`u_sequencer.command[23]`) | the same limit met | `make broadcast-fanout` |
| Clock tree | own budgets: insertion under 2.5 ns, register spread 0.3 ns; aim 0.12 ns | 1.80 ns mean insertion; register spread 0.231 ns slow, 0.188 ns fast (sign-off 0.241 ns); aim missed | 1.68 ns; 0.130 ns | sign-off, `make clock-report` |
| Scan | eight balanced chains, full scan | two chains of 557 flops and six of 556, all flushed (4,450 with 44 spare flops) | five of 555 and three of 554 | `make scan-check` |
| DRC, LVS, antennas | none | 0, clean, 0 | 0, clean, 0 | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 19 of 20 (locked bench and flag bench); changed modules 27 of 30 and 19 of 20 | 100%, 100%; 29 of 30 and 19 of 20 | sign-off |
| Hand-off views | Liberty and LEF match the layout | within 9.6 ps of flat timing (tolerance 12 ps); abstract equal to release 1.0's | within 8.8 ps | `make view-check` |

## Closed and open

Closed: the specification and reference model, the RTL at full size, the
testbench, coverage and mutants, the constraints of both modes, synthesis,
floorplan, power grid, placement, scan, clock tree, routing, timing ECO and
GDS, the whole sign-off run, the hand-off views with their check, and the
integration notes; the spare cells with their plan, review and report
(release 2.0); ECO 2 as a metal-only change (release 2.1). For base
revision 3.0: ECO 2 folded into the RTL, model, bench and cases, which the
lock holds; the power breakdown of release 2.1 by kind, group, unit and
macro, with every macro's and clock gate's enables; the power plan in the
block specification and its review (rows P1 to P12); the RTL changes of the
plan; the macro enable counts of every bench run against the plan's rules
(`make enable-counts`), the lane flags under random back-pressure and the
scan cut case (flag bench), mutants of the changed modules; setup repair
with `scan_en` held, area recovery at global route with the port paths
kept, the timing ECO at 0.35 ns, hold cells kept off the port nets; the
spares placed again with a delay cell kind and weighted to the east port;
the views in `views/3.0/`.

Open and unchecked, all with reasons in the run records:

- The register spread misses the tree's 0.12 ns aim: 0.241 ns at sign-off
  (budget 0.3 ns), wider than release 2.1's 0.130 ns, because the bank
  capture branches arrive late once routed and the clock gate lift finds no
  ancestor net with room. It costs the crossbar stage about 0.3 ns after
  routing, which the timing ECO repairs (`runs/2026-12-21-release-3.0.rst`).
- The timing views differ from release 2.1's by up to about 0.74 ns on
  some arcs (integration notes, Release 3.0), all within the port budgets.
- Four mutants of the changed modules survive, each listed with its cause;
  two change only which registers load, and no test counts the loads of
  the clock-gated registers. `motion_busy` stuck at 0 stays listed with a
  proof that no port can show it. The command memory's read after a flush
  is never exercised by a case in which it matters.
- The lanes' crossbars still follow every row (1.6 mW), a `VOP` reads all
  four banks, and the sequencer and east pipeline stay clocked every cycle
  (block specification, Power, What stays).
- No capture patterns or fault coverage figure exist for the scan chains,
  which are new in release 3.0.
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

`signoff/pending` is empty because nothing fails.

## Earlier releases

Each earlier release is rebuilt from its tag: a clean clone, `git checkout
TAG`, then `make signoff`, with `build/` a link to an empty folder. The
lock now holds release 2.1's bench and cases, so at every earlier tag
sign-off's lock check fails (`signoff lock`: 14 of 22 locked files differ
at `v1.0` and `v1.1`, 12 at `v2.0` and `v2.1`) and the verdict is SIGNOFF
FAIL with every other check as at its release.

- Release 2.1 is commit `b75b55e`, tag `v2.1` (record
  `runs/2026-12-21-release-2.1.rst`): release 2.0 with ECO 2 made in the
  metal layers on its spares, views in `views/2.1/`. `make signoff` at the
  tag (run `rebuild-2.1`) gave SIGNOFF FAIL vpa: 31 passed, failed lock,
  and SIGNOFF FAIL vpa_eco2: 32 passed, failed lock, with its thirteen and
  eleven own checks passing and both DEFs equal to releases 2.0 and 2.1,
  at the start of the work on release 3.0 and again after its release (run
  `rebuild-2.1-end`).
- Release 2.0 is commit `87da748`, tag `v2.0` (record
  `runs/2026-12-21-release-2.0.rst`), views in `views/2.0/`.
- Release 1.1 is commit `7e03147`, tag `v1.1` (records
  `runs/2026-12-21-eco1.rst` and `runs/2026-12-21-release-1.1.rst`), views
  in `views/1.1/`.
- Release 1.0 is commit `4cb9a1a`, tag `v1.0` (record
  `runs/2026-12-20-release-1.0.rst`), views in `views/`.

## RTL freeze

The RTL of release 1.0 was frozen at commit `5d46302`; that of release 2.0
is release 1.0's with the changes of ECO 1, that of release 2.1 is release
2.0's with ECO 2's patch, and that of base revision 3.0 is release 2.1's
with the power plan's changes. The floorplan keeps release 1.0's core (1,820.16 x 1,217.16 um), so the die
stays at 1,829.76 x 1,224.72 um, which the sign-off configuration holds.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench with coverage and mutants (flag bench included), macro enable counts, flow through placement (spares included), damaged-input flow checks, equivalence, early sign-off, floorplan check, utilization, fan-out |
| `make final` | the flow from RTL to the routed GDS, each stage saved under `build/flow/` |
| `make signoff` | `make final` and the hand-off, the sign-off run of `signoff/vpa.toml` and the thirteen own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes and SPEF at both corners, netlist, SDCs without the sign-off installation, port-latency report |
| `make views` | `make handoff`, then the LEF, Liberty views and port-latency report copied into `views/3.0/`, which sign-off compares with each new hand-off |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco` | single stages, redone only when their inputs' content changes |
| `make check-floorplan`, `stage-balance`, `stage-balance-final`, `utilization`, `broadcast-fanout`, `clock-report`, `port-latency`, `scan-check`, `four-state`, `view-check`, `sram-hold`, `spare-report`, `abstract-check`, `equiv`, `early` | the project's own checks |
| `make enable-counts` (`ENABLE_RTL=DIR` for another RTL) | every macro's read and write enables on all twelve bench runs against the rules of the block specification |
| `signoff run signoff/vpa_changed.toml --only lock,design,bench,mutants` | mutants drawn from the modules that base revision 3.0 changed |
| `python3 scripts/power_breakdown.py` | the workload power by kind, group, unit and macro, with macro and clock gate enables, from a sign-off run |
| `make mask-report` with `MASK_NEW=GDS` or `ECO_NAME=NAME` | the mask layers that a metal-only ECO changes against the release GDS; it fails where a layer below Metal1 differs |
| `make eco-tree`, `eco-synth`, `eco-layout`, `eco-final`, `eco-handoff`, `eco-views`, `eco-own-checks`, `eco-paths`, `eco-signoff`, `eco-change-image` with `ECO_NAME=NAME` | a functional ECO on the routed layout, from `eco/NAME.patch`, in the metal layers on the spares (`ECO_LAYERS=metal`, the default) or with new cells (`ECO_LAYERS=all`, then `eco-image`) |
| `make units-image`, `congestion-map` | pictures of the final layout for review: cells coloured by unit, and gcell usage from a new global route; `UNITS_DEF` and `CONGESTION_DB` name another layout |
| `python3 model/gen_cases.py`, `model/gen_flag_cases.py` | regenerate the test cases in `tests/cases/` |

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
| `rtl/` | SystemVerilog, one module per file (base revision 3.0) |
| `tb/` | self-checking testbench (locked), flag bench, macro enable bench, scan and four-state benches |
| `model/` | reference model and test-case generators |
| `tests/cases/` | generated test cases; `tests/faults/`, `tests/flow/` deliberate faults |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, placement and spares, clock tree, routing, ECO and finishing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed release views: `views/3.0/` those of base revision 3.0 (LEF abstract, Liberty of both modes at both corners, port-latency report, by `make views`); `views/2.1/`, `views/2.0/`, `views/1.1/` and `views/` itself those of releases 2.1 to 1.0, rebuilt from their tags |
| `runs/` | run table, records and the sign-off figures |
