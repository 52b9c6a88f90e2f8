# Fulufjallet-VPA

Fulufjallet-VPA (`vpa`) is the motion-estimation and vector SIMD array of a
video-conferencing codec chip, hardened as one flat macro in IHP SG13G2 at
137.5 MHz (7.27 ns). A 128-bit west stream loads pixels, coefficients and a
program into eight SRAM macros; a sequencer with three loop levels and four
address generators drives six 16-bit lanes (multiply-accumulate, rounding,
saturation) and two motion units that score one 16x16 candidate every 8
cycles; results, motion vectors and status leave on a 128-bit east stream.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 2.0 (run `release-2.0`), drawn
by `flow/layout_image.tcl` and reduced to 32 colours (`make doc/layout.png`).

**Status: SIGNOFF PASS, release 2.0.** `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit `87da748` (run
`release-2.0` in `runs/runs.csv`, 19 minutes) gave `SIGNOFF PASS vpa: 32
passed`, its record check against the figures of run `signoff-2.0-3`
included, and the project's thirteen own checks passed on the same layout.
Release 2.0 is a new implementation of the block with the function of
release 1.1 (the saturation count of the status beat) in its RTL, 828 spare
cells in its base layers for metal-only changes, at least 0.10 ns of hold
at every SRAM input, and release 1.0's outline and pins. The record is
`runs/2026-12-21-release-2.0.rst`. Releases 1.0 and 1.1 stay buildable from
their tags (below).

## Targets and results

Figures from run `release-2.0` (commit `87da748`): sign-off's, and the own
checks' of the same run. Release 1.1's are from run `release-1.1`.

| Target | Specification | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup, slow corner, OCV 5%, 0.22 ns uncertainty | 7.27 ns, slack at least 0 | +0.423 ns (func), +13.87 ns (shift) | +0.775 ns (func), +14.16 ns (shift) | sign-off |
| Hold, every corner, 50 ps uncertainty | slack at least 0 | +0.112 ns (func and shift, fast) | +0.063 ns (func, fast), +0.107 ns (shift, fast) | sign-off |
| Hold at the SRAM inputs, fast corner | own aim: at least 0.10 ns, both modes | +0.150 ns (func); in shift only the SRAM clock pins are timed, +1.72 ns | +0.063 ns | `make sram-hold` |
| Cells | about 31,000; at most 62,000 | 34,087 synthesized, 44,719 placed | 34,087 synthesized, 42,510 placed | sign-off |
| Spare cells | own plan: 2 to 3% of the logic | 828 in 56 groups (784 gates and buffers, 44 flops) and 268 ties; every logic cell within 284 um of every spare gate kind and 376 um of a spare flop | none | `make spare-report` |
| Outline | 1.5:1, long east-west; die area at most 2,241,000 um2 | die 1,829.76 x 1,224.72 um, core 1,820.16 x 1,217.16 um; abstract equal to release 1.0's | the same | sign-off, `make abstract-check` |
| Utilization | 52% at the floorplan | 52.1% at the floorplan, 56.7% after routing | 55.7% after the ECO | `make utilization` |
| Static IR drop, each rail | 3% | 0.084% (1.01 mV) at 68.3 mW | 0.064% at 66.9 mW | sign-off |
| Vector latency | at most 9 cycles, the same for every operation | 5 cycles on every checked beat | the same | bench, `make port-latency` |
| Motion latency | at most 8 cycles | 4 register stages | the same | `make port-latency` |
| Throughput | at most 3,819 cycles a macroblock | 2,718 | the same | bench `workload` |
| Stage balance | every stage at least 55% (4.0 ns), at most the period | 5.13 to 6.66 ns after routing | 5.48 to 6.25 ns | `make stage-balance-final` |
| Broadcast fan-out after routing | at most 32 sinks | 20 at worst | 20 at worst | `make broadcast-fanout` |
| Clock tree | own budgets: insertion under 2.5 ns, register spread 0.3 ns; aim 0.12 ns | 1.68 ns mean insertion; register spread 0.128 ns at the slow corner (0.141 ns on the flow's extraction) | 1.64 ns; 0.159 ns | sign-off, `make clock-report` |
| Router congestion | own report: the peak of the router's map and where | peak 135% (Metal3, 126% by direction) on the router's map, at the east face of the memory wall | 130% (release 1.0) | `make congestion-map` |
| Scan | eight balanced chains, full scan | five chains of 555 flops and three of 554, spare flops included, all flushed | 549 or 550 | `make scan-check` |
| Layers | signals on Metal1 to Metal5; grid on Metal5 and TopMetal1 | no signal above Metal5 | the same | sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | 0, clean, 0 | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 19 of 20 | 100%, 100%; 30 of 30 and 19 of 20 | sign-off |
| Hand-off views | Liberty and LEF match the layout | within 8.9 ps of flat timing (tolerance 12 ps) | within 9.2 ps | `make view-check` |

## Closed and open

Closed: the specification and reference model, the RTL at full size (frozen,
below), the testbench (twelve runs), coverage and mutants, the constraints
of both modes, synthesis, floorplan, power grid, placement, scan, clock
tree, routing, ECO and GDS, the whole sign-off run, the hand-off views with
their check, and the integration notes. For release 2.0: the saturation
count in the base RTL, the spare cells with their plan, review, placement
and report, the kit's cut resistance in every extraction, the clock gate
lift and the hold ECO at the fast corner on the routed layout, the SRAM
hold report, the outline and abstract of release 1.0 kept, the port-latency
report on the routed layout, and the views in `views/2.0/`.

Open and unchecked, all with reasons in the run records:

- The register spread misses the tree's 0.12 ns aim at the slow corner:
  0.128 ns at sign-off (0.145 ns in release 1.0, 0.159 ns in 1.1). This
  release's attempt, designed from the routed tree's worst pairs, lifts
  late clock gates and delays early leaves on the routed layout
  (`flow/clock_eco.tcl`). On this layout it delayed 29 early leaves and
  took the flow's figure from 0.196 to 0.141 ns; what is left lies within
  its 0.08 ns threshold of the mean, and a lower threshold was not tried.
  The three attempts are listed in `runs/2026-12-21-release-2.0.rst`.
- No metal-only ECO has been made on release 2.0. `flow/functional_eco.tcl`
  still adds new cells, mapping a patch onto the spares is not scripted, and
  no check yet proves a change left the base layers as they were (review
  rows S3, S4 and S10).
- The spares hold no delay cell (review row S6). Channel C keeps no spare,
  because spares there cost the clock trunk its balance, so its cells lie up
  to 284 um from a spare gate.
- The spare report measures straight-line distances between cell centres,
  not routed ones, and checks only the spare flops' own scan links.
- The density rules are not run by the decks; the insides of the four SRAM
  masters (eight instances) are black boxes to DRC and LVS.
- 30 compare points of sign-off's RTL check rest on random simulation, not
  a proof, and equivalence is compared with `scan_en` low.
- One control mutant survives (`vpa_motion_unit.sv`, a valid flag without
  its reset), which no port sequence shows; see the verification plan.
- The hand-off SDCs count port budgets from the mean clock arrival, while
  sign-off counts from one register near it (integration notes, Hand-off
  constraints).

`signoff/pending` is empty because nothing fails.

## Release 2.0

Release 2.0 is built by `make` from this tree: the RTL of release 1.1
(frozen, below), spare cells placed after the first global placement
(`flow/spares.tcl`, `flow/spare_plan.py`), and two steps on the routed
layout: a clock gate lift timed at the slow corner alone
(`flow/clock_eco.tcl`) and a hold ECO timed at the fast corner alone
(`flow/macro_hold.tcl`). Every extraction takes the kit's cut resistance,
which the platform's wire values set ten times too low.
The block specification plans the spares and derives the aims;
`doc/design_review.rst` holds the review of that plan (rows S1 to S10);
`doc/integration.rst` says what changed for the chip. Its views are
committed under `views/2.0/` by `make views`. Release 2.0 is commit
`87da748`, tagged `v2.0`.

The functional-ECO machinery stays for the next change: `make eco-tree`,
`eco-synth`, `eco-layout`, `eco-final`, `eco-handoff` and `eco-own-checks`
with `ECO_NAME=NAME` apply `eco/NAME.patch` to a copy, synthesize it, find
the changed cones (`scripts/eco_patch.py`) and patch the routed layout
(`flow/functional_eco.tcl`). Its sign-off configuration follows the pattern
in the block specification, Functional ECOs.

## Releases 1.0 and 1.1

Both are rebuilt from their tags: a clean clone, `git checkout v1.0` or
`v1.1`, then `make signoff`.

- Release 1.0 is commit `4cb9a1a`, tag `v1.0` (record
  `runs/2026-12-20-release-1.0.rst`). At its tag, `make signoff` gives
  SIGNOFF PASS for `vpa`, and its views are in `views/` (LEF, four Liberty
  views, port-latency report), where chip integration finds them.
- Release 1.1 is commit `7e03147`, tag `v1.1` (records
  `runs/2026-12-21-eco1.rst` and `runs/2026-12-21-release-1.1.rst`). At its
  tag, `make signoff` builds release 1.0, patches it with ECO 1 and gives
  SIGNOFF PASS for `vpa` and `vpa_eco1` (run `release-1.1`, 34 minutes);
  its views are in `views/1.1/`.

## RTL freeze

The RTL of release 1.0 was frozen at commit `5d46302`; that of release 2.0
is release 1.0's with the changes of ECO 1, as the locked sources hold it.
The floorplan keeps release 1.0's core (1,820.16 x 1,217.16 um), so the die
stays at 1,829.76 x 1,224.72 um, which the sign-off configuration holds.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench with mutants, flow through placement (spares included), damaged-input flow checks, equivalence, early sign-off, floorplan check, utilization, fan-out |
| `make final` | the flow from RTL to the routed GDS, each stage saved under `build/flow/` |
| `make signoff` | `make final` and the hand-off, the sign-off run of `signoff/vpa.toml`, then the thirteen own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes and SPEF at both corners, netlist, SDCs without the sign-off installation, port-latency report |
| `make views` | `make handoff`, then the LEF, Liberty views and port-latency report copied into `views/2.0/`, which sign-off compares with each new hand-off |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco` | single stages, redone only when their inputs' content changes |
| `make check-floorplan`, `stage-balance`, `stage-balance-final`, `utilization`, `broadcast-fanout`, `clock-report`, `port-latency`, `scan-check`, `four-state`, `view-check`, `sram-hold`, `spare-report`, `abstract-check`, `equiv`, `early` | the project's own checks |
| `make mask-report` with `MASK_NEW=GDS` or `ECO_NAME=NAME` | the mask layers that a metal-only ECO changes against the release GDS; it fails where a layer below Metal1 differs |
| `make eco-tree`, `eco-synth`, `eco-layout`, `eco-final`, `eco-handoff`, `eco-own-checks`, `eco-image` with `ECO_NAME=NAME` | a functional ECO on the routed layout, from `eco/NAME.patch` |
| `make units-image`, `congestion-map` | pictures of the final layout for review: cells coloured by unit, and gcell usage from a new global route; `UNITS_DEF` and `CONGESTION_DB` name another layout |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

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
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, scan and four-state benches |
| `model/` | reference model and test-case generator |
| `tests/cases/` | generated test cases; `tests/faults/`, `tests/flow/` deliberate faults |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, placement and spares, clock tree, routing, ECO and finishing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed release views, generated by `make views`: `views/2.0/` those of release 2.0 (LEF abstract, Liberty of both modes at both corners, port-latency report); `views/` itself those of release 1.0 and `views/1.1/` those of release 1.1, rebuilt from their tags |
| `runs/` | run table, records and the sign-off figures |
