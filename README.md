# Fulufjallet-VPA

Fulufjallet-VPA (`vpa`) is the motion-estimation and vector SIMD array of a
video-conferencing codec chip, hardened as one flat macro in IHP SG13G2 at
137.5 MHz (7.27 ns). A 128-bit west stream loads pixels, coefficients and a
program into eight SRAM macros; a sequencer with three loop levels and four
address generators drives six 16-bit lanes (multiply-accumulate, rounding,
saturation) and two motion units that score one 16x16 candidate every 8
cycles; results, motion vectors and status leave on a 128-bit east stream.

![Routed layout](doc/layout.png)

The picture is the routed layout of release 2.1 (run `release-2.1`), drawn
by `flow/layout_image.tcl` and reduced to 32 colours (`make doc/layout.png
DOC_LAYOUT=build/eco/eco2/final/vpa.png`). Release 2.0 differs only in the
wires of 134 nets, which `runs/2026-12-21-eco2-changes.png` shows.

**Status: SIGNOFF PASS, release 2.1.** `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit `b75b55e` (run
`release-2.1` in `runs/runs.csv`, 42 minutes) built release 2.0 and gave
`SIGNOFF PASS vpa: 32 passed` with the thirteen own checks, then made ECO 2
on it in the metal layers and gave `SIGNOFF PASS vpa_eco2: 33 passed`,
each with its record check, with the ECO's eleven own checks. Release 2.1
is release 2.0 with the saturated lanes of the status beat (bits [69:64]),
made on 45 spare cells with no cell added, removed, moved or resized and
nine masks changed (Metal1 to Metal5, Via1 to Via4). The record is
`runs/2026-12-21-release-2.1.rst`. Releases 1.0, 1.1 and 2.0 stay buildable
from their tags (below).

## Targets and results

Figures from run `release-2.1` (commit `b75b55e`): sign-off's of
`vpa_eco2` (release 2.1) and of `vpa` (release 2.0, the base), and the own
checks' of the same run.

| Target | Specification | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Setup, slow corner, OCV 5%, 0.22 ns uncertainty | 7.27 ns, slack at least 0 | +0.424 ns (func), +13.87 ns (shift) | +0.423 ns (func), +13.87 ns (shift) | sign-off |
| Hold, every corner, 50 ps uncertainty | slack at least 0 | +0.113 ns (func and shift, fast) | +0.112 ns | sign-off |
| New paths of ECO 2 | slack at least 0 | lanes to flags +1.89 ns setup, +0.33 ns hold; flags to FIFO and `out_data` +3.19 ns, +0.40 ns | - | `make eco-paths` |
| Hold at the SRAM inputs, fast corner | own aim: at least 0.10 ns, both modes | +0.150 ns (func) | +0.150 ns | `make sram-hold` |
| Cells | about 31,000; at most 62,000 | 34,059 synthesized (patched RTL), 44,719 placed, none added, removed, moved or resized | 34,087 synthesized, 44,719 placed | sign-off |
| Metal-only change | own: no cell changed, layers below Metal1 unchanged | 45 spare cells used, 134 nets rerouted, 9 masks changed (Metal1 to Metal5, Via1 to Via4) | - | sign-off (frozen, goals), `make mask-report` |
| Spare cells | own plan: 2 to 3% of the logic | 783 free; every logic cell within 300 um of each free gate kind but `nand2` (314 um) and `a22oi` (325 um), 376 um of a flop | 828; 284 um and 376 um | `make spare-report` |
| Outline | 1.5:1, long east-west; die area at most 2,241,000 um2 | die 1,829.76 x 1,224.72 um; abstract equal to release 1.0's | the same | sign-off, `make abstract-check` |
| Utilization | 52% at the floorplan | 56.7% after routing | the same | sign-off |
| Static IR drop, each rail | 3% | 0.084% (1.01 mV) at 68.3 mW | the same | sign-off |
| Vector latency | at most 9 cycles, the same for every operation | 5 cycles on every checked beat | the same | bench, `make port-latency` |
| Motion latency | at most 8 cycles | 4 register stages | the same | `make port-latency` |
| Throughput | at most 3,819 cycles a macroblock | 2,718 | the same | bench `workload` |
| Stage balance | every stage at least 55% (4.0 ns), at most the period | 5.13 to 6.66 ns after routing | the same | `make stage-balance-final` |
| Clock tree | own budgets: insertion under 2.5 ns, register spread 0.3 ns; aim 0.12 ns | 1.68 ns mean insertion; register spread 0.130 ns at the slow corner | 1.68 ns; 0.128 ns | sign-off, `make clock-report` |
| Scan | eight balanced chains, full scan | five chains of 555 flops and three of 554, all flushed; six spare flops now hold the lane flags | the same chains | `make scan-check` |
| Layers | signals on Metal1 to Metal5; grid on Metal5 and TopMetal1 | no signal above Metal5 | the same | sign-off |
| DRC, LVS, antennas | none | 0, clean, 0 | 0, clean, 0 | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 19 of 20, drawn from the east port and the top | 100%, 100%; 30 of 30 and 19 of 20 | sign-off |
| Hand-off views | Liberty and LEF match the layout | within 8.8 ps of flat timing (tolerance 12 ps); abstract equal to release 2.0's | within 8.9 ps | `make view-check` |

## Closed and open

Closed: the specification and reference model, the RTL at full size (frozen,
below), the testbench, coverage and mutants, the constraints of both modes,
synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO
and GDS, the whole sign-off run, the hand-off views with their check, and
the integration notes. For release 2.0: the spare cells with their plan,
review and report, the kit's cut resistance in every extraction, the clock
gate lift, the hold ECO at the fast corner, and release 1.0's outline and
abstract. For release 2.1: ECO 2 (the saturated lanes of the status beat)
in its patch with model, cases and bench, its plan and review (rows E1 to
E11), the scripted metal-only ECO on the spares (cones synthesized onto the
spare kinds, nearest free spares with reachable pins, only the changed nets
routed with every other wire held), its sign-off with 0 cells added,
removed, moved or resized, the mask report, the spare report of the used
spares, the timing of the new paths, and the views in `views/2.1/`.

Open and unchecked, all with reasons in the run records:

- Setup at the slow corner fell from +0.775 ns (release 1.1) to +0.423 ns
  (release 2.0) because the global route step's setup repair resized
  cells on paths that met, set off by a flow-only timing of `scan_en`.
  It is a weakness of the flow, not of the layout, and the base was not
  changed; the fix is listed for the next base revision
  (`runs/2026-12-21-release-2.1.rst`).
- The register spread misses the tree's 0.12 ns aim: 0.130 ns at sign-off
  in release 2.1, 0.128 ns in 2.0. The three attempts are listed in
  `runs/2026-12-21-release-2.0.rst`.
- After ECO 2, two spare kinds pass the 300 um aim in the east column
  (`nand2` 314 um, `a22oi` 325 um); the spare report prints them as past
  the aim, since a metal-only change cannot add spares.
- The mutant draw of ECO 2 leaves two survivors in the top module, which
  no configuration can keep out of the draw: a coefficient write enable
  that differs only with `scan_en` high or in a beat that a reset cuts, and
  `motion_busy`, which no port sequence was seen to show. Three other
  survivors got better tests (verification plan, Saturated lanes). The
  flag cases never run under the random back-pressure runs.
- No capture patterns or fault coverage figure exist for the scan chains;
  release 2.1's six spare flops now capture logic.
- The spares hold no delay cell (review row S6), and the hold-mux rule for a
  spare flop in a gated stage is still untried (row S3).
- The spare report measures straight-line distances between cell centres.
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

## Release 2.1

Release 2.1 is release 2.0 with functional ECO 2, made in the metal layers
alone. `make signoff` builds release 2.0 from this tree, signs it off, then
applies `eco/eco2.patch` to a copy (`build/eco/eco2/tree`), synthesizes
it, finds the changed cones (`scripts/eco_patch.py`), synthesizes them onto
the spare kinds, maps them onto the nearest free spares
(`flow/spare_eco.tcl`), routes only the changed nets with every other net
held (`flow/spare_route.tcl`), and signs release 2.1 off with
`signoff/vpa_eco2.toml` and the ECO's own checks. The block specification
gives the method and the ECO 2 plan, `doc/design_review.rst` its review,
`doc/integration.rst` what changed for the chip, and
`runs/2026-12-21-release-2.1.rst` the record. Its views are committed
under `views/2.1/` by `make eco-views ECO_NAME=eco2`. Release 2.1 is
commit `b75b55e`, tagged `v2.1`.

## Release 2.0

Release 2.0 is commit `87da748`, tag `v2.0` (record
`runs/2026-12-21-release-2.0.rst`): the RTL of release 1.1, spare cells
placed after the first global placement, a clock gate lift and a hold ECO
on the routed layout. In this tree `make final` still builds it, as the
base of release 2.1, and its views stay in `views/2.0/`. From its tag, a
clean clone, `git checkout v2.0`, then `make signoff` gives SIGNOFF PASS
for `vpa` alone (run `release-2.0`, 19 minutes). After release 2.1 the tag
was built so again (run `rebuild-v2.0`): SIGNOFF PASS, 32 passed, with the
thirteen own checks and a DEF equal to release 2.0's.

## Releases 1.0 and 1.1

Both are rebuilt from their tags: a clean clone, `git checkout v1.0` or
`v1.1`, then `make signoff`, with `build/` a link to an empty folder.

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
is release 1.0's with the changes of ECO 1, as the locked sources hold it,
and that of release 2.1 is release 2.0's with `eco/eco2.patch`. The floorplan keeps release 1.0's core (1,820.16 x 1,217.16 um), so the die
stays at 1,829.76 x 1,224.72 um, which the sign-off configuration holds.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench with mutants, the same for ECO 2's patched tree with mutants of the changed module, flow through placement (spares included), damaged-input flow checks, equivalence, early sign-off, floorplan check, utilization, fan-out |
| `make final` | the flow from RTL to the routed GDS, each stage saved under `build/flow/` |
| `make signoff` | `make final` and the hand-off, the sign-off run of `signoff/vpa.toml` and the thirteen own checks (release 2.0), then ECO 2 with its hand-off, the sign-off run of `signoff/vpa_eco2.toml`, its eleven own checks and `make eco-paths` (release 2.1) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes and SPEF at both corners, netlist, SDCs without the sign-off installation, port-latency report |
| `make views` | `make handoff`, then the LEF, Liberty views and port-latency report copied into `views/2.0/`, which sign-off compares with each new hand-off |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco` | single stages, redone only when their inputs' content changes |
| `make check-floorplan`, `stage-balance`, `stage-balance-final`, `utilization`, `broadcast-fanout`, `clock-report`, `port-latency`, `scan-check`, `four-state`, `view-check`, `sram-hold`, `spare-report`, `abstract-check`, `equiv`, `early` | the project's own checks |
| `make mask-report` with `MASK_NEW=GDS` or `ECO_NAME=NAME` | the mask layers that a metal-only ECO changes against the release GDS; it fails where a layer below Metal1 differs |
| `make eco-tree`, `eco-synth`, `eco-layout`, `eco-final`, `eco-handoff`, `eco-views`, `eco-own-checks`, `eco-paths`, `eco-signoff`, `eco-change-image` with `ECO_NAME=NAME` | a functional ECO on the routed layout, from `eco/NAME.patch`, in the metal layers on the spares (`ECO_LAYERS=metal`, the default) or with new cells (`ECO_LAYERS=all`, then `eco-image`) |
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
| `rtl/` | SystemVerilog, one module per file (release 2.0; release 2.1's changes are in `eco/eco2.patch`) |
| `eco/` | functional ECO patches and their design files |
| `tb/` | self-checking testbench, scan and four-state benches |
| `model/` | reference model and test-case generator |
| `tests/cases/` | generated test cases; `tests/faults/`, `tests/flow/` deliberate faults |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, placement and spares, clock tree, routing, ECO and finishing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `views/` | committed release views: `views/2.1/` those of release 2.1 (LEF abstract, Liberty of both modes at both corners, port-latency report, by `make eco-views ECO_NAME=eco2`), `views/2.0/` those of release 2.0 (`make views`); `views/` itself those of release 1.0 and `views/1.1/` those of release 1.1, rebuilt from their tags |
| `runs/` | run table, records and the sign-off figures |
