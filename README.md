# Fulufjallet-VPA

Fulufjallet-VPA (`vpa`) is the motion-estimation and vector SIMD array of a
video-conferencing codec chip, hardened as one flat macro in IHP SG13G2 at
137.5 MHz (7.27 ns). A 128-bit west stream loads pixels, coefficients and a
program into eight SRAM macros; a sequencer with three loop levels and four
address generators drives six 16-bit lanes (multiply-accumulate, rounding,
saturation) and two motion units that score one 16x16 candidate every 8
cycles; results, motion vectors and status leave on a 128-bit east stream.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.0 (run `signoff-6`), drawn by
`flow/layout_image.tcl` and reduced to 32 colours (`make doc/layout.png`).
Release 1.1 differs from it only in the cells that
`runs/2026-12-21-eco1-cells.png` marks (`make eco1-image`).

**Status: SIGNOFF PASS, release 1.1.** `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit `7e03147` (run
`release-1.1` in `runs/runs.csv`) built release 1.0 from its RTL, patched
its routed layout with functional ECO 1, and gave `SIGNOFF PASS vpa: 32
passed` for release 1.0 and `SIGNOFF PASS vpa_eco1: 32 passed` for release
1.1, both with their records. The project's own checks passed on both
layouts (10 and 7). Release 1.1 is release 1.0 with the saturation count in
the status beat. The ECO is a patch (`eco/eco1.patch`) and a scripted stage
on the routed release 1.0 layout, signed off by `signoff/vpa_eco1.toml`
(`runs/2026-12-21-eco1.rst`, `runs/2026-12-21-release-1.1.rst`). Release 1.0
(commit `4cb9a1a`, tag `v1.0`) stays as it was, and `make` rebuilds its
layout byte for byte.

## Targets and results

Figures from run `release-1.1` (commit `7e03147`), whose layouts equal
those of runs `signoff-6` (release 1.0) and `signoff-eco1-2` (release 1.1),
and from the own checks of the same run.

| Target | Specification | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Setup, slow corner, OCV 5%, 0.22 ns uncertainty | 7.27 ns, slack at least 0 | +0.775 ns (func), +14.16 ns (shift) | the same | sign-off |
| Hold, every corner, 50 ps uncertainty | slack at least 0 | +0.063 ns (func, fast), +0.107 ns (shift, fast) | +0.063, +0.106 ns | sign-off |
| Cells | about 31,000; at most 62,000 | 34,087 synthesized, 42,510 placed | 33,882, 42,226 | sign-off |
| Outline | 1.5:1, long east-west; die area at most 2,241,000 um2 | die 1,829.76 x 1,224.72 um, core 1,820.16 x 1,217.16 um | the same | sign-off |
| Utilization | 52% at the floorplan | 55.7% after the ECO | 52.0%, 55.5% after routing | sign-off, `make utilization` |
| Static IR drop, each rail | 3% | 0.064% (0.76 mV) at 66.9 mW | 0.064% at 66.8 mW | sign-off |
| Vector latency | at most 9 cycles, the same for every operation | 5 cycles on every checked beat | the same | bench, `make port-latency` |
| Motion latency | at most 8 cycles | 4 register stages | the same | `make port-latency` |
| Throughput | at most 3,819 cycles a macroblock | 2,718 | the same | bench `workload` |
| Stage balance | every stage at least 55% (4.0 ns), at most the period | 5.48 to 6.25 ns after routing | 4.72 to 6.25 ns | `make stage-balance-final` |
| Broadcast fan-out after routing | at most 32 sinks | 20 at worst | the same | `make broadcast-fanout` |
| Clock tree | own budgets: insertion under 2.5 ns, register spread 0.3 ns; aim 0.12 ns | 1.64 ns mean insertion; register spread 0.159 ns at the slow corner | 1.64 ns; 0.145 ns | sign-off, `make clock-report` |
| Scan | eight balanced chains, full scan | seven chains of 549 flops and one of 550, all flushed | 545 or 546 | `make scan-check` |
| Layers | signals on Metal1 to Metal5; grid on Metal5 and TopMetal1 | no signal above Metal5 | the same | sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | the same | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 30 of 30 and 19 of 20 | the same | sign-off |
| Hand-off views | Liberty and LEF match the layout | within 9.2 ps of flat timing (tolerance 12 ps) | within 9.0 ps | `make view-check` |
| ECO 1 (own goals) | at most 512 cells added (twice the estimate), no released cell moved | 340 added, 56 removed, 0 moved or resized, 858 nets rerouted | | sign-off `frozen`, `goals` |

## Closed and open

Closed: the specification and reference model, the RTL at full size (frozen,
below), the testbench (twelve runs), coverage and mutants, the constraints
of both modes, synthesis, floorplan, power grid, placement, scan, clock
tree, routing, ECO and GDS, the whole sign-off run, the release bars
(`runs/2026-12-20-release-bars.rst`), the clock-tree redesign and the hold
margin (`runs/2026-12-20-clock-tree.rst`), the hand-off views with their
check, and the integration notes. For release 1.1: the specification of the
saturation count and its review, the patched model, cases and testbench,
the ECO stage on the routed release 1.0 layout, its sign-off and own checks,
and the views in `views/1.1/`.

Open and unchecked, all with reasons in the run records:

- Release 1.0 has no spare cells, so ECO 1 changed every layer from the
  base to Metal5 under its 340 new cells and 858 rerouted nets. Spare cells
  are open for the next base revision.
- The register spread misses the tree's 0.12 ns aim at the slow corner
  (0.145 ns in release 1.0, 0.159 ns in release 1.1, where the new flops'
  leaves added spread); it meets it at the typical and fast corners.
- The ECO's cone finder decides by random simulation which endpoints kept
  their function; only sign-off's equivalence check, which passed, proves
  the patched layout equal to the new synthesis.
- Hold at the fast corner has 63 ps of slack, set by an SRAM data input;
  the flow's padding of SRAM inputs found nothing under its margin on this
  layout, so it has not yet changed a layout.
- The density rules are not run by the decks; the insides of the four SRAM
  masters (eight instances) are black boxes to DRC and LVS.
- 30 of the 15,284 compare points of sign-off's RTL check rest on random
  simulation, not a proof, and equivalence is compared with `scan_en` low.
- One control mutant survives (`vpa_motion_unit.sv`, a valid flag without
  its reset), which no port sequence shows; see the verification record.
  The patched RTL of release 1.1 has the same survivor, and a reset in
  mid-search added for it did not catch it.
- The hand-off SDCs count port budgets from the mean clock arrival, while
  sign-off counts from one register near it, so sign-off's port slacks are
  smaller by up to 0.155 ns (integration notes, Hand-off constraints).

`signoff/pending` is empty because nothing fails.

## Release 1.1

Release 1.1 is release 1.0 with functional ECO 1: the status beat carries
the number of saturating `VOP` commands in bits [63:48] (interface
specification, Saturation count). The frozen RTL, flow and constraints are
unchanged. `eco/eco1.patch` holds the change to the RTL, the model, the
testbench and the cases, which `make eco1-tree` applies to a copy under
`build/eco1/tree`. `make eco1-final` synthesizes that copy with the frozen
settings, finds the changed cones (`scripts/eco_patch.py`), and patches the
routed release 1.0 layout with every released cell held in place
(`flow/eco1.tcl`). Its views are committed under `views/1.1/` by `make
views-eco1`, and `doc/integration.rst` says what changed for the chip.
Release 1.1 is commit `7e03147`, tagged `v1.1`; the records are
`runs/2026-12-21-eco1.rst` and `runs/2026-12-21-release-1.1.rst`.

## Release 1.0

Release 1.0 is commit `4cb9a1a`, tagged `v1.0`; the record is
`runs/2026-12-20-release-1.0.rst`. Its views for chip integration are
committed under `views/`: the LEF abstract, Liberty views of `func` and
`shift` at the slow and fast corners, and the port-latency report.
`make handoff` rebuilds them with the GDS, the netlist, the SPEF of each
corner and one SDC for each mode and corner, and sign-off checks that the
committed views equal the rebuilt ones. `doc/integration.rst` tells the chip
team how to use them. What stays open is listed under Closed and open above.

## RTL freeze

The RTL is frozen at commit `5d46302`. The outline derived from it is a die
of 1,829.76 x 1,224.72 um (core 1,820.16 x 1,217.16 um) at 52.0%
utilization, and the sign-off configuration holds the die area to that
figure.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench with mutants, the same for the patched tree of ECO 1, flow through placement, damaged-input flow checks, equivalence, early sign-off, floorplan check, utilization, fan-out |
| `make final` | the flow from RTL to the routed GDS, each stage saved under `build/flow/` |
| `make signoff` | `make final`, `make eco1-final` and both hand-offs, the sign-off runs of release 1.0 (`signoff/vpa.toml`) and release 1.1 (`signoff/vpa_eco1.toml`), then the ten own checks on release 1.0 and seven on release 1.1 |
| `make eco1-tree`, `eco1-synth`, `eco1`, `eco1-final` | ECO 1: the patched copy, its synthesis, the patch of the routed layout, then the timing ECO, fill and GDS under `build/eco1/` |
| `make eco1-handoff`, `views-eco1`, `eco1-own-checks`, `eco1-status-paths`, `eco1-image` | the release 1.1 hand-off, its committed views, its own checks, the slack of the new paths and the picture of the changed cells |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes and SPEF at both corners, netlist, SDCs without the sign-off installation, port-latency report |
| `make views` | `make handoff`, then the LEF, Liberty views and port-latency report copied into `views/`, which sign-off compares with each new hand-off |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco` | single stages, redone only when their inputs' content changes |
| `make check-floorplan`, `stage-balance`, `stage-balance-final`, `utilization`, `broadcast-fanout`, `clock-report`, `port-latency`, `scan-check`, `four-state`, `view-check`, `equiv`, `early` | the project's own checks |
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
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and finishing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed release views: LEF abstract, Liberty of both modes at both corners, port-latency report (generated by `make views`); `views/1.1/` those of release 1.1 (`make views-eco1`) |
| `eco/` | functional ECO patches and the design file of their sign-off |
| `runs/` | run table, records and the sign-off figures |
