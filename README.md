# Fulufjallet-VPA

Fulufjallet-VPA (`vpa`) is the motion-estimation and vector SIMD array of a
video-conferencing codec chip, hardened as one flat macro in IHP SG13G2 at
137.5 MHz (7.27 ns). A 128-bit west stream loads pixels, coefficients and a
program into eight SRAM macros; a sequencer with three loop levels and four
address generators drives six 16-bit lanes (multiply-accumulate, rounding,
saturation) and two motion units that score one 16x16 candidate every 8
cycles; results, motion vectors and status leave on a 128-bit east stream.

![Placed layout](doc/layout.png)

The picture is the placed design of the run in `runs/2026-12-20-trial-synthesis.rst`
(`LANES_PER_ROW` = 3), drawn by `flow/image.tcl` and reduced to 32 colours.

The design is **not signed off**. It is specified, modelled, written and
tested at the RTL level, and placed on its floorplan; clock tree, routing and
the whole sign-off run are open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock (slow corner, OCV 5%, 0.22 ns uncertainty) | 7.27 ns | +0.80 ns setup slack after placement, `func` | placement, `LANES_PER_ROW` = 3 |
| Hold at the fast corner | 0 ns slack | not yet measured | open |
| Cells | about 31,000 (62,000 at most) | 33,991 synthesized | trial synthesis |
| Utilization at the floorplan | 52% | 52.0% | floorplan |
| Outline | 1.5:1, long east-west | core 1,820.6 x 1,217.2 um | floorplan |
| Vector latency | at most 9 cycles, fixed | 5 cycles | bench, every run |
| Motion latency | at most 8 cycles | 4 cycles | plan; comparator stage |
| Throughput | at most 3,819 cycles a macroblock | 2,718 | bench `workload` |
| Stage balance | every stage at least 55% (4.0 ns) | 5.29 to 6.12 ns | placement |
| Static IR drop | 3% per rail | not yet measured | open |
| Broadcast fan-out | at most 32 sinks after routing | not yet measured | open |
| Scan | eight balanced chains | eight chains of 545 or 546 flops | placement |

Figures come from commit `HEAD` of this file's last update; the runs are
described in `runs/`.

## RTL freeze

The RTL is frozen at commit `5d46302`. The outline derived from it is a die
of 1,829.76 x 1,224.72 um (core 1,820.16 x 1,217.16 um) at 52.0%
utilization, and the sign-off configuration holds the die area to that
figure.

## Closed and open

Closed: the interface specification, the reference model, the RTL at full
size, the self-checking testbench (eleven runs, all pass), the constraints
of both modes, synthesis and placement on the designed floorplan.

Open: clock tree, routing and GDS; the whole sign-off run; coverage and
mutants; the scan shift simulation; the four-state run; IR drop, fan-out
and clock-skew reports. Each open item that the sign-off command judges
stands in `signoff/pending`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, case check, bench, mutants, flow through placement, equivalence, early sign-off, floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved under `build/flow/` |
| `make check-floorplan`, `make stage-balance` | the project's own floorplan and stage checks |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, KLayout, Verilator, Python 3, and the
sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review table, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | reference model and test-case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | one SDC per mode |
| `flow/` | floorplan, power grid, placement and later stages |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
