# Fulufjallet-VPA

Fulufjallet-VPA (`vpa`) is the motion-estimation and vector SIMD array of a
video-conferencing codec chip, hardened as one flat macro in IHP SG13G2. A
128-bit west stream loads pixels, coefficients and a program into eight
SRAM macros; a sequencer with three loop levels and four address
generators drives six 16-bit lanes (multiply-accumulate, rounding,
saturation) and two motion units that score one 16x16 candidate every 8
cycles; results, motion vectors and status leave on a 128-bit east stream.

Release 7.0 is base revision 7.0: the function of releases 6.0 and 6.1,
with their memory self-test (a `TEST` packet on the west stream runs a
march through the BIST port of every SRAM macro and one memory test beat
on the east stream reports each macro's pass or fail and first failing
address), in a netlist 12,035 um2 smaller at the floorplan. It comes in two
layouts of the same netlist, both laid out again from synthesis. The
released block keeps release 4.0's outline, core and pins and signs off at
two speed grades, 150 MHz (6.66 ns) and 137.5 MHz (7.27 ns). The
derivative `vpa_small` keeps release 5.0's 1.5:1 die of 80.5% of the area,
for a cost-reduced chip at 137.5 MHz.

![Routed layout of the released block](doc/layout.png)

![Routed layout of the derivative vpa_small](doc/layout-vpa_small.png)

The pictures are the routed layouts of release 7.0 (the released block,
1,829.76 x 1,224.72 um, DEF md5 `9aeb937f`, and `vpa_small`, 1,646.40 x
1,096.20 um, drawn at the same width, DEF md5 `90fa2bcf`), both drawn from
the working layouts that run `release-7.0` rebuilt unchanged, by
`flow/layout_image.tcl`, reduced to 32 colours (`make doc/layout.png`,
`make LAYOUT=vpa_small doc/layout-vpa_small.png`).

**Status: SIGNOFF PASS for the released block at both grades and for the
derivative `vpa_small`, release 7.0.** `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit `77a308b` (run
`release-7.0`, 33 minutes, nothing else running) gave `SIGNOFF PASS vpa150:
32 passed`, `SIGNOFF PASS vpa: 32 passed` and `SIGNOFF PASS vpa_small: 32
passed`, the record included, the memory test's power within budget on
every layout and grade (`make test-power`), and every own check passing
(nineteen for the released block, thirteen for `vpa_small`). The netlist
starts at 52.7% of the released block's core and 65.6% of the
derivative's (53.3% and 66.2% in release 6.1), and the standard cells at
sign-off fell from 686,832 to 680,102 um2 and from 690,272 to 672,368 um2.
The routed DEFs are md5 `9aeb937f` and `90fa2bcf`, and the hand-offs equal
`views/7.0/` and `views/7.0/vpa_small/`. The derivative's register spread
stays over its aim of 0.12 ns (Closed and open, below). The record is
`runs/2026-12-22-release-7.0.rst`; release 7.0 is tagged `v7.0`, and the
earlier releases stay buildable from their tags (below). After the
port-latency report was mended, the same command in a clean clone of
commit `d2afc04` (run `signoff-7.0-ports`, 35 minutes) gave the same three
SIGNOFF PASS verdicts and figures on the same DEFs, with the rebuilt
port-latency reports in `views/7.0/` and `views/7.0/vpa_small/`; its record
is `runs/2026-12-23-port-timing.rst`.

## Targets and results: the released block

Figures from run `release-7.0` (commit `77a308b`, DEF md5 `9aeb937f`), which
run `signoff-7.0-ports` (commit `d2afc04`) gave again, and the port paths
from `signoff-7.0-ports`: its sign-off of `signoff/vpa150.toml` and
`signoff/vpa.toml`, its own checks and `make test-power`, and the working
layout's own checks (run `own-7.0`); release 6.1's from run `release-6.1`
(its layout is release 6.0's), release 4.0's from run `signoff-4.0`.

| Target | Specification | Release 7.0, 150 MHz (6.66 ns) | Release 7.0, 137.5 MHz (7.27 ns) | Release 6.1 | Release 4.0 | Source |
|---|---|---|---|---|---|---|
| Setup, slow corner, OCV 5%, 0.22 ns uncertainty | at least +0.15 ns at 6.66 ns, +0.20 ns at 7.27 ns, in func | +0.308 ns (func), +14.54 ns (shift) | +0.918 ns (func) | +0.299 and +0.909 ns | +0.332 and +0.942 ns | sign-off |
| Hold, fast corner, 50 ps uncertainty | at least +0.10 ns, both modes | +0.118 ns (func and shift) | the same | +0.121 ns | +0.118 ns | sign-off |
| Hold at the SRAM inputs, fast corner | own aim: at least 0.10 ns, both modes, BIST inputs included | +0.152 ns (func), 1,568 timed inputs; `A_BIST_EN` and `A_BIST_CLK` have no hold check in the macros' Liberty | the same | +0.162 ns | +0.151 ns | `make sram-hold` |
| Register spread, each corner | own: at most 0.15 ns, aim 0.12 ns, with the spare flops; macros within 0.15 ns of the mean; each `A_BIST_CLK` within 0.10 ns of its `A_CLK`; insertion under 2.0 ns | 0.122 ns slow, 0.088 ns fast (0.122 and 0.112 ns with the spare flops; sign-off's figure 0.130 ns); 44 clock-ECO delay buffers (246 in 6.0 and 6.1, 47 in 4.0); insertion 1.965 ns | the same | 0.112 and 0.129 ns (sign-off 0.134 ns) | 0.115 and 0.137 ns (sign-off 0.152 ns) | `make clock-report`, sign-off |
| Power on the workload, typical corner | at most 61.4 mW at each grade | 54.67 mW (macros 26.00, clock 7.81, sequential 11.65, combinational 9.20) | 50.08 mW | 55.70 and 51.03 mW | 55.31 and 50.67 mW | sign-off (goal `power_mw`) |
| Power of the memory test | at most 61.4 mW at each grade, IR drop within 3% | 28.24 mW (macros 15.94, clock 5.47) over the 13,317 cycles of one test, IR drop 0.078% | 25.87 mW, IR drop 0.072% | 28.24 and 25.87 mW | - | `make test-power` |
| Standard cell area | at most 693,625 um2 (release 4.0's 673,422 + 3%) | 680,102 um2, 44,844 cells placed | the same | 686,832 um2 | 673,422 um2 | sign-off (goal) |
| Cells | about 31,000; at most 62,000 | 34,538 synthesized (4,549 registers) | the same | 36,008 | 34,461 | sign-off |
| Outline | 1.5:1, long east-west, at 52% starting utilization; die area at most 2,241,000 um2 | release 4.0's die, 1,829.76 x 1,224.72 um, and core; abstract equal to release 1.0's; starting utilization 52.7% | the same | 53.3% | 52.3% | sign-off, `make abstract-check`, `make utilization` |
| Static IR drop, each rail | 3% | 0.073% (0.88 mV) | 0.067% (0.81 mV) | 0.093% and 0.086% | 0.092% and 0.084% | sign-off |
| Vector and motion latency | at most 9 and 8 cycles | 5 cycles, 4 stages | the same | the same | the same | bench, `make port-latency` |
| Throughput | at most 3,819 cycles a macroblock | 2,718 | the same | the same | the same | bench `workload` |
| Stage balance | every stage at least 55% of the period, at most the period | 5.63 to 6.10 ns | the same paths | 5.15 to 6.14 ns | 5.59 to 6.09 ns | `make stage-balance-final`, `stage-balance-137` |
| Broadcast fan-out | at most 32 sinks after routing | at most 23 sinks | the same | 22 | 20 | `make broadcast-fanout` |
| Port paths | 2.9 ns west, 3.6 ns east | narrowest margins `out_ready` setup and `out_valid` clock-to-output: 0.43 and 0.96 ns in sign-off, 0.43 and 0.93 ns in the views, 0.38 and 0.84 ns in the port-latency report | 1.04 and 1.57 ns in sign-off, 1.04 and 1.54 ns in the views | 0.40 and 1.17 ns at 6.66 ns (views) | 0.38 and 0.97 ns at 6.66 ns (views) | sign-off, `make port-arcs`, `make port-latency` |
| Scan | eight balanced chains, full scan | three chains of 575 flops and five of 574, all flushed; definition in `views/7.0/vpa_scan_chains.txt` | the same | 578 and 577 | 557 and 556 | `make scan-check`, `make handoff` |
| Spare cells | own plan: gates within 300 um, flops within 400 um | 916 in 58 groups; flops within 343 um | the same | 900 in 57 groups; 294 um and 400 um | 282 and 367 um | `make spare-report` |
| DRC, LVS, antennas | none | 0, clean, 0 | the same | the same | the same | sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% and 99.7% by the design's bench alone, which binds at a release; mutants 26 of 30 and 18 of 20 (release run); 28 of 30 and 20 of 20 with every bench (run `ci-function-7.0`); coverage judged in CI on every landing, 100% and 100% with every run (run `ci-7.0-coverage`) | the same | 29 of 30 and 20 of 20 | 30 of 30 and 19 of 20 | sign-off |
| Macro and memory test enables, clock gate loads | the plan's rules; the BIST clock gates and enables never switch in a functional run | every run as the rules give, on 13 runs | the same | the same | macro reads and gates | `make enable-counts`, `make gate-counts` |
| Hand-off views | Liberty and LEF match the layout | within 4.2 ps of flat timing, with each output pin's own capacitance in the load (tolerance 12 ps) | the same | 4.3 ps | 7.6 ps | `make view-check` |
| Macro models against the kit's | own: the bench's macro models behave as the kit's behavioural models | 8 random compares over the four sizes, 0 misses, every cycle's `A_DOUT`; a core that drops a written bit fails all four sizes; the design's twelve bench runs pass on the kit's models, 2,718 cycles a macroblock | the same | the same | - | `make sram-compare`, `sram-compare-fault`, `kit-bench` |

## Targets and results: the derivative `vpa_small`

Figures from run `release-7.0` (commit `77a308b`, DEF md5 `90fa2bcf`), which
run `signoff-7.0-ports` gave again, and the port paths from
`signoff-7.0-ports`: its sign-off of `signoff/vpa_small.toml`, the
derivative's own checks and `make test-power` in that run, and the working
layout's own checks; release 6.1's from run `release-6.1` (DEF `8eb27682`),
release 5.0's from run `signoff-5.0`.

| Target | Specification | `vpa_small`, release 7.0 | Release 6.1 | Release 5.0 | Source |
|---|---|---|---|---|---|
| Setup, slow corner | at least +0.20 ns in func | +0.364 ns (func), +14.26 ns (shift) | +0.394 ns | +0.428 ns | sign-off (goal) |
| Hold, fast corner | at least +0.10 ns, both modes | +0.116 ns (func and shift) | +0.119 ns | +0.116 ns | sign-off (goals) |
| Hold at the SRAM inputs, fast corner | own aim: at least 0.10 ns, BIST inputs included | +0.140 ns (func), 1,568 timed inputs | +0.150 ns | +0.156 ns | `make sram-hold` |
| Register spread | as the released block | 0.130 ns slow, 0.147 ns fast, the spare flops inside the registers' window (aim 0.12 ns: open, below); sign-off's figure 0.147 ns; 85 clock-ECO delay buffers in two passes; no tree buffer without a load | 0.144 and 0.113 ns (sign-off 0.164 ns), 55 buffers | 0.109 and 0.082 ns | `make clock-report`, sign-off |
| Die | at most 1,806,000 um2, 1.5:1 within 1%, starting utilization at least 65% | release 5.0's die, 1,804,784 um2, 1,646.40 x 1,096.20 um (1.502); starting utilization 65.6% | the same; 66.2% | 65.0% | sign-off (limit, goal), `make utilization` |
| Standard cell area | at most 693,625 um2 | 672,368 um2, 44,359 cells placed, 71.1% of the core with the macros | 690,272 um2 | 665,272 um2 | sign-off (goal) |
| Power on the workload, typical corner | at most 61.4 mW | 50.93 mW (macros 23.86, clock 6.90, sequential 10.75, combinational 9.42) | 51.42 mW | 50.04 mW | sign-off (goal `power_mw`) |
| Power of the memory test | at most 61.4 mW, IR drop within 3% | 25.83 mW (macros 14.60, clock 4.92), IR drop 0.048% | 26.36 mW, 0.050% | - | `make test-power` |
| Static IR drop, each rail | 3% | 0.082% (0.98 mV), seven assumed TopMetal2 rows | 0.096% | 0.070% | sign-off |
| Scan | eight balanced chains | one chain of 575 flops and seven of 574, all flushed; definition in `views/7.0/vpa_small/vpa_scan_chains.txt` | 578 and 577 | 557 and 556 | `make scan-check` |
| Spare cells | own plan: gates within 300 um, flops within 400 um | 884 in 56 groups; gates within 263 um, flops within 343 um | the same groups | - | `make spare-report` |
| Port paths | 2.9 ns west, 3.6 ns east | narrowest margins `out_ready` setup and `out_valid` clock-to-output: 0.73 and 1.76 ns in sign-off, 0.75 and 1.84 ns in the views, 0.72 and 1.68 ns in the port-latency report | 0.70 and 1.72 ns (views) | not tabled | sign-off, `make port-arcs`, `make port-latency` |
| Hand-off views | Liberty and LEF match the layout | within 6.4 ps of flat timing (tolerance 12 ps); arcs moved against release 6.1's views by -0.75 to +0.34 ns, every port group within budget | 4.8 ps | - | `make view-check`, `make port-arcs` |
| DRC, LVS, antennas | none | 0, clean, 0 | the same | the same | sign-off |
| Coverage, mutants | as the released block | the same RTL | 100%, 100%; 29 of 30 and 20 of 20 | 30 of 30 and 19 of 20 | sign-off |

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
integration notes. For release 6.0: the memory self-test's plan in the
block specification (Memory self-test) and the interface (`TEST` packet,
memory test beat) and its review (rows B1 to B12); the controller and
compares in the RTL, driving the eight macros through their BIST ports,
with a BIST clock gate in each wrapper; its reference model, bench
(`tb/vpa_memory_test_tb.sv`, nine runs) and fault-injecting macro models,
which find every claimed fault class in each macro kind at the model's
address; coverage and both mutant draws; the count rules that hold the
test port and its clock gates shut in functional runs; the test's power
and IR drop on each layout (`make test-power`); both layouts closed again
in their outlines, the released block with `A_BIST_CLK` balanced against
`A_CLK` and test reads checked against the setup bar, the derivative with
clock gates copied to far register groups (49 clock-ECO delay buffers, 256
in release 5.0); spare groups added where logic lies beyond the flop
distance; the scan-chain definition of each layout in the hand-off; the
views in `views/6.0/` and `views/6.0/vpa_small/`. For release 6.1: the
cause of the derivative's view misses, traced arc by arc (the view check
looked the tables up without the output pin's own capacitance, which a
timer that reads the view adds, `make view-load`), and the check fixed for
every layout; the derivative signed off; the unloaded clock root buffer
removed by the clock-tree script, with `make clock-report` failing on any
tree buffer without a load (seen to fail on release 6.0's derivative); the
macro models held to the kit's behavioural models by a committed
differential bench over all four sizes (`make sram-compare`, seen to fail
with `make sram-compare-fault`), and the design's twelve bench runs on the
kit's models (`make kit-bench`), in CI and the released block's own checks;
`make test-power` on the derivative; the views in `views/6.1/vpa_small/`;
release 6.0 rebuilt from its tag with its verdicts and DEFs. For release
7.0: the cell area at the floorplan tabulated by unit and class (`make
area-table`), which names where base revision 6.0's 21,914 um2 went; the
recovery plan in the block specification (Area recovery) and its review
(rows C1 to C7); synthesis at high effort with the best of four draws and
28 fewer memory-test registers, so that the layouts start at 52.7% and
65.6%; both layouts closed again in their outlines; the cause of the
released block's wide tree in 6.0 (a wall-row copy that took two loads of
a single first-level buffer onto a light net) with the copy balanced
against the built tree, and 44 clock-ECO delay buffers on the 7.0 netlist
(246 in 6.0); in `vpa_small` the wall-row copies balanced, early leaves
balanced, the spare keep-out of channel C shortened so that the capture
region's spare group stands there, and two clock-ECO passes; the clock
report failing on the spread of registers and spare flops together; the
views in `views/7.0/` and `views/7.0/vpa_small/`. After release 7.0: the
port-latency report's port timing on the routed layout's extracted wires,
held to the layout's mean clock arrival and failing without the wires
(sign-off fault `port_timing_no_wires`), with the reports in `views/7.0/`
and `views/7.0/vpa_small/` rebuilt; coverage judged in CI; the interface's
statements of the reset's clock edges, the packets to send again after a
reset and the first issue edge behind a program, test or load.

Open and unchecked, all with reasons in the run records:

- The derivative's supply points assume seven rows of the chip's TopMetal2,
  one for each full 150 um of the die's height, centred on it; the
  cost-reduced chip's own TopMetal2 plan was not available, and no run with
  the rows moved by half a pitch was made (review row D8).
- The derivative's register spread is 0.130 ns at the slow corner and
  0.147 ns at the fast one, within the clock report's budget of 0.15 ns
  but over the aim of 0.12 ns. Motion unit 0's current-row gate sits in
  channel C and takes its clock from a leaf in the north-west corner across
  the wall, and no ancestor net lifts it within its lateness; the trials on
  the 7.0 netlist are in the record of release 7.0 (Clock tree).
- The changed-module mutant draw of base revision 7.0 catches 25 of 30
  against the bar of 26; its six survivors are invisible at every port,
  each listed with its cause in the verification document.
- The port-latency reports of releases 4.0 to 6.1 (`views/4.0/` to
  `views/6.1/`) stay as released, and their port timing was made without
  the layout's wires.
- The port-latency report counts from a register that it chooses at the
  slow corner alone, and sign-off from one chosen over three corners, so
  the report's port margins read up to 0.12 ns below sign-off's, and
  `vpa_small`'s `out_valid` margin 0.16 ns below the view's, more than
  that layout's register spread of 0.147 ns.
- `views/7.0/`, `views/7.0/vpa_small/`, `views/6.1/vpa_small/`, `views/6.0/` and `views/5.0/` hold the LEF,
  the Liberty views of both modes at both corners, the SDCs and the
  port-latency report, and those of 6.0 to 7.0 the scan-chain
  definitions; the GDS, netlist and SPEF are
  built by `make handoff` and are not committed, because the requirements
  keep GDS, netlists and SPEF out of the repository.
- The derivative is a 137.5 MHz part, as specified, and was not timed at
  150 MHz in releases 6.0 to 7.0 (release 5.0's missed it by 0.199 ns).
- Four clock-tree experiments on the way (`s6` to `s9`: copies of every
  tree buffer for each memory-wall row, moves of late leaves in the routed
  clock ECO, branch copies into the rows) made the spread worse or moved
  leaves between clock gates and were dropped; their code is not in the
  flow.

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
- Base revision 6.0's draws left survivors (main draw 1 of 30 and 1 of 20,
  changed modules 4 of 30 and 2 of 20), none visible at a port, each listed
  with its cause in the verification document.
- Both layouts' views moved against release 6.1's by up to 0.75 ns on
  single arcs (`out_ready`'s setup margin 0.43 ns at 6.66 ns on the
  released block), within the port budgets, because both were laid out
  again from a new netlist; the scan patterns must be generated from the
  new definitions. The view-load run shows one timer's reading of one
  view, not the chip's.
- In release 6.1, 51 of the derivative's outputs and 19 of the released
  block's had a hold buffer between the port register and the port buffer,
  which moved the port buffer up to 25 um from its pin; the views carry the
  extra pin capacitance, and the count was not taken again for 7.0.
- The macro-model compare samples `A_DOUT` once a cycle with the kit's
  timing checks off, and the fault classes have no counterpart in the
  kit's model.
- Sign-off times the memory test's reads from `A_CLK` alone, because the
  macros' Liberty has no arc from `A_BIST_CLK`; the clock report's
  test-read check stands in. The test's power comes from sign-off's power
  and IR checks alone on the test bench's run, judged by `make test-power`.
- The memory test bench runs no test with `test_mode` or `scan_en` high,
  its macro models do not see the block reset, and their reads of an
  address that reaches no word or two words are modelling choices. The
  march does not cover retention, read-disturb, write-recovery, linked or
  pattern-sensitive faults, coupling between cells of one parity in a
  word, or the macros' functional port.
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
empty folder. The lock holds release 4.0's bench and cases, the
derivative's limits since release 5.0, since release 6.1 release 6.0's
bench and cases as well (the memory test, enable and gate benches and the
`memory_*` and `power` cases), and since release 7.0 release 6.1's macro
models and compare benches, so at the tags before `v5.0` sign-off's lock
check fails and the verdict is not PASS, with every other check as at its
release. Tags `v6.0` and `v6.1` passed their later locks (runs `rebuild-6.0`
and `rebuild-6.1`); `v5.0` was
rebuilt against release 6.0's lock, before 6.0's bench was added, and not
again.

- Release 6.1 is commit `a507490`, tag `v6.1` (record
  `runs/2026-12-22-release-6.1.rst`), views in `views/6.0/` (released
  block) and `views/6.1/vpa_small/`. After release 7.0, `make signoff
  SIGNOFF_FLAGS=--release` at the tag in a clean clone (run `rebuild-6.1`,
  32 minutes) gave release 6.1's verdicts, `SIGNOFF PASS` for `vpa150`,
  `vpa` and `vpa_small` (32 passed each), the memory test's power passing
  on all three, the own checks 19 of 19 and 13 of 13, and release 6.1's
  DEFs (md5 `cf0da9aa` and `8eb27682`).

- Release 6.0 is commit `33218d0`, tag `v6.0` (record
  `runs/2026-12-22-release-6.0.rst`), views in `views/6.0/` and
  `views/6.0/vpa_small/`. After release 6.1, `make signoff
  SIGNOFF_FLAGS=--release` at the tag in a clean clone (run `rebuild-6.0`,
  30 minutes) gave release 6.0's verdicts, `SIGNOFF PASS vpa150: 32
  passed`, `SIGNOFF PASS vpa: 32 passed` and `SIGNOFF FAIL vpa_small: 31
  passed; failed: faults` (its own view check, 10 misses), the memory
  test's power passing on all three, the own checks 16 of 16 and 12 of 13,
  and release 6.0's DEFs (md5 `cf0da9aa` and `caa7779b`).

- Release 5.0 is commit `f910a86`, tag `v5.0` (record
  `runs/2026-12-22-release-5.0.rst`), views in `views/4.0/` (released
  block) and `views/5.0/` (`vpa_small`). After release 6.0, `make
  signoff` at the tag in a clean clone (run `rebuild-5.0`, 33 minutes)
  gave `SIGNOFF PASS vpa150: 32 passed`, `SIGNOFF PASS vpa: 32 passed` and
  `SIGNOFF PASS vpa_small: 32 passed`, the own checks of both layouts
  passing (16 and 13), and release 5.0's DEFs (md5 `e5715bee` and
  `9255ff6b`).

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
the power plan's changes, releases 4.0 and 5.0 have base revision 3.0's
RTL, and base revision 6.0 (releases 6.0 and 6.1) is base revision 3.0's with the
memory self-test. The released block's floorplan keeps release 1.0's core
(1,820.16 x 1,217.16 um), so its die stays at 1,829.76 x 1,224.72 um; the
derivative keeps the core that release 5.0 derived from its netlist at 65%
(1,636.80 x 1,088.64 um).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and design files, case check, bench with coverage and mutants (flag bench included), macro enable counts, clock gate counts, the macro models against the kit's and the design's bench on the kit's models, flow through placement (spares included), damaged-input flow checks, equivalence, early sign-off, floorplan check, utilization, fan-out, and the derivative's placement with its early sign-off, floorplan, utilization and supply-point checks |
| `make final` | the flow from RTL to the routed GDS at 6.66 ns, each stage saved under `build/flow/` |
| `make signoff` | `make final` and the hand-off of the released block and of each derivative, the sign-off runs of `signoff/vpa150.toml` (6.66 ns), `signoff/vpa.toml` (7.27 ns) and `signoff/vpa_small.toml` side by side (one after the other with `SIGNOFF_FLAGS=--record`), the memory test's power (`make test-power`), and the own checks of each layout (nineteen for the released block, thirteen for `vpa_small`) |
| `make test-power` | sign-off's power and IR checks on the memory test bench's power run for each layout and grade (`signoff/vpa150_test.toml`, `vpa_test.toml`, `vpa_small_test.toml`), held to 61.4 mW and 3% |
| `make LAYOUT=vpa_small TARGET` | any flow stage, hand-off, view or own check for the derivative outline, from `designs/vpa_small.json`, in `build/vpa_small/`; `make LAYOUT=vpa_small views` copies its views into `views/7.0/vpa_small/`, `power-sources` writes `signoff/vpa_small_power.toml` from its straps |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty of both modes and SPEF at both corners, netlist, SDCs of both grades without the sign-off installation, port-latency report, scan-chain definition |
| `make views` | `make handoff`, then the LEF, Liberty views, SDCs, port-latency report and scan-chain definition copied into `views/7.0/`, which sign-off compares with each new hand-off |
| `make synth`, `floorplan`, `place`, `cts`, `groute`, `route`, `eco` | single stages, redone only when their inputs' content changes |
| `make check-floorplan`, `stage-balance`, `stage-balance-final`, `stage-balance-137`, `utilization`, `broadcast-fanout`, `clock-report`, `port-latency`, `scan-check`, `four-state`, `view-check`, `sram-hold`, `spare-report`, `abstract-check`, `equiv`, `early` | the project's own checks |
| `make enable-counts`, `gate-counts` (`ENABLE_RTL=DIR`, `GATE_RTL=DIR` for another RTL) | every macro's read and write enables, and every clock gate of the top's enabled edges, on the twelve bench runs and `flush_read` against the rules of the block specification |
| `make stage-history` (`HISTORY_FLOW=DIR` for another build), `port-arcs` (`PORT_ARCS_REFERENCE=DIR` for the views to compare with) | each stage's worst setup after each layout stage; the port arcs by group against the budgets of both grades and an earlier release's views |
| `make sram-compare`, `sram-compare-fault`, `kit-bench` | the bench's macro models against the kit's behavioural models, read from the installed kit, on random sequences for all four sizes; the same compare on a core that drops a written bit, which must fail; the design's twelve bench runs on the kit's models |
| `make view-load` (`VIEW_DIR=DIR`) | the load at which a timer times an output of a view, read from a one-instance top |
| `signoff run signoff/vpa_changed.toml --only lock,design,bench,coverage,mutants` | mutants drawn from the modules that base revision 6.0 changed since release 5.0 |
| `python3 scripts/power_breakdown.py` | the workload power by kind, group, unit and macro, with macro and clock gate enables, from a sign-off run |
| `make mask-report` with `MASK_NEW=GDS` or `ECO_NAME=NAME` | the mask layers that a metal-only ECO changes against the release GDS; it fails where a layer below Metal1 differs |
| `make eco-tree`, `eco-synth`, `eco-layout`, `eco-final`, `eco-handoff`, `eco-views`, `eco-own-checks`, `eco-paths`, `eco-signoff`, `eco-change-image` with `ECO_NAME=NAME` | a functional ECO on the routed layout, from `eco/NAME.patch`, in the metal layers on the spares (`ECO_LAYERS=metal`, the default) or with new cells (`ECO_LAYERS=all`, then `eco-image`) |
| `make units-image`, `congestion-map` | pictures of the final layout for review: cells coloured by unit, and gcell usage from a new global route; `UNITS_DEF` and `CONGESTION_DB` name another layout |
| `python3 model/gen_cases.py`, `model/gen_flag_cases.py`, `model/gen_flush_cases.py`, `model/gen_memory_test_cases.py` | regenerate the test cases in `tests/cases/` |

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
| `rtl/` | SystemVerilog, one module per file (base revision 7.0's) |
| `tb/` | self-checking testbench, flag bench, macro enable and clock gate benches, scan and four-state benches (locked); the memory test bench and the macro models with fault injection; the probes of the memory test's port and gates for the count checks; the differential benches of the macro models against the kit's; the list of open items |
| `model/` | reference model and test-case generators |
| `tests/cases/` | generated test cases; `tests/faults/`, `tests/flow/` deliberate faults |
| `constraints/` | one SDC per mode; the functional one takes the grade's period from `PERIOD` |
| `designs/` | the design file of the 150 MHz grade (`design.json` with the clock at 6.66 ns), that of the derivative outline (`design.json` with its layout settings) and that of the memory test's power run (`design.json` with the memory test bench) |
| `flow/` | floorplan, power grid, placement and spares, clock tree, routing, ECO and finishing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both grades and of the derivative, those of the memory test's power on each, their shared settings, the derivative's supply points, locked limits |
| `views/` | committed release views: `views/7.0/` those of release 7.0's released block (LEF abstract, Liberty of both modes at both corners, SDCs of both grades, port-latency report, scan-chain definition, by `make views`) and `views/7.0/vpa_small/` the derivative's (137.5 MHz constraints only); `views/6.0/` those of releases 6.0 and 6.1's released block, `views/6.1/vpa_small/` and `views/6.0/vpa_small/` the derivative's of releases 6.1 and 6.0; `views/5.0/` and `views/4.0/` those of releases 5.0 and 4.0; `views/3.0/` to `views/1.1/` and `views/` itself those of releases 3.0 to 1.0, rebuilt from their tags |
| `runs/` | run table, records and the sign-off figures |
