Release 3.0
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``249e172``, with ``build/`` a link to an empty folder, four threads. The
run synthesized the release 3.0 RTL, built the layout through the GDS,
wrote the hand-off, ran the sign-off of ``signoff/vpa.toml`` with the
release bars and then the thirteen own checks. It took 19 minutes and gave
``SIGNOFF PASS vpa: 32 passed``, the record against ``runs/signoff.csv``
included, with the thirteen own checks. Its DEF equals that of the working
run ``signoff-3.0`` (md5 ``e727ea78472c567022ebf2bdd11c85f4``), its
hand-off equals the views committed under ``views/3.0/``, and its figures
are those of ``signoff-3.0`` below. Release 3.0 is tagged ``v3.0`` on
this commit.

What changed
------------

Base revision 3.0 has the function of release 2.1 in its RTL: ECO 2's
patch is folded into ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``, so
the locked bench and cases are main's own. What the ports show is release
2.1's: the locked bench passes all twelve runs with every beat at the same
edge, vector latency 5 cycles, motion latency 4 stages and ``FIGURE
mb_cycles`` 2,718. The power plan (block specification, Power) changes the
RTL in six places:

- A ``SAD`` reads the three window banks that hold its 17 bytes, not all
  four; each bank's capture register loads with its own bank's read.
- A fetch whose address is that of the command memory's last read, which
  only a one-command loop jumping back to itself gives, leaves the read
  out, because the macro's output still holds that command.
- A ``VOP`` with an immediate B leaves the coefficient memory unread.
- The lanes' issue registers load with a valid operation and on the next
  unstalled edge, not on every cycle; so do the motion units' issue
  registers and the search reset pipeline.
- Each lane holds its operand A at zero unless its V1 stage holds a valid
  operation, so that its ALU and multiplier keep still under ``SAD`` rows.

The flow changes in three: setup repair holds ``scan_en`` at 0, as the
functional mode does, and frees it only for hold repair; global route gives
the slack above 0.75 ns back for area, with the port paths kept; and the
timing ECO after routing repairs setup to 0.35 ns. The spare groups keep
release 2.0's plan with a delay cell (``sg13g2_dlygate4sd3_1``) in every
group (review row S6), four groups given to the east port and one to the
west port before the rest are shared out. Hold cells are kept off the nets
between the data ports and their port buffers.

Release 2.1 measured
--------------------

Release 2.1 was rebuilt from its tag (run ``rebuild-2.1``, below) and its
sign-off's power figures and ``power/instances.tsv`` were broken down by
``scripts/power_breakdown.py``, which gives every cell its unit as the
units picture does. Its reports for both releases, with every macro's and
clock gate's enables, are ``runs/2026-12-21-power-2.1.rpt`` and
``runs/2026-12-21-power-3.0.rpt``. The window is 10,938 cycles of the workload run (four
macroblocks); a ``SAD`` issues on 89.5% of them and a ``VOP`` on 2.3%.

=========================================  =========  =========
Unit (total mW; internal, switching)       2.1        3.0
=========================================  =========  =========
West port                                  0.70       0.73
Sequencer                                  1.79       1.82
Macro pins (capture, hold buffers, ties)   4.74       4.35
Crossbar and window alignment              6.38       4.49
Lane row 0 (lanes 0 to 2)                  1.32       0.31
Lane row 1 (lanes 3 to 5)                  1.35       0.30
Motion unit 0                              2.95       3.06
Motion unit 1                              3.30       3.20
Comparator                                 0.43       0.06
East port                                  0.61       0.66
Clock tree and clock gates                 6.97       5.54
Spare cells                                0.27       0.27
Top-level registers, reset and scan        0.03       0.03
SRAM macros                                37.46      23.83
Total                                      68.30      48.65
=========================================  =========  =========

By kind, release 2.1 draws 54.92 mW internal, 13.37 mW switching and
0.010 mW leakage (3.0: 37.81, 10.83, 0.010). By sign-off's groups it draws
6.97 mW in the clock network, 12.47 mW sequential, 11.40 mW combinational
and 37.46 mW in the macros (3.0: 5.54, 10.55, 8.73, 23.83). The crossbar
unit is the cells that see only window rows and byte selects (the lanes'
crossbars and the motion units' alignment); the lane rows are the lanes'
ALUs, multipliers and registers.

By macro instance (mW) and reads in the window, against the reads that the
function uses (the plan's rules, counted by ``make enable-counts`` on the
workload run, which gives the same reads as sign-off's activity):

===========  ====  ======  ====  ======  ====================================
Macro        2.1   Reads   3.0   Reads   Reads used
===========  ====  ======  ====  ======  ====================================
``u_bank0``  6.00  10,048  2.04  5,696   5,696: 256 ``VOP`` and 5,440 ``SAD``
``u_bank1``  6.00  10,048  4.81  8,960   8,960
``u_bank2``  6.00  10,048  6.01  10,048  10,048
``u_bank3``  6.01  10,048  2.04  5,696   5,696
``u_cur0``   4.45  9,792   4.45  9,792   9,792, every ``SAD``
``u_cur1``   4.44  9,792   4.45  9,792   9,792
``u_coef``   0.02  256     0.02  256     256, every ``VOP`` (none immediate)
``u_cmd``    4.54  10,144  0.02  104     104 fetches at a new address
===========  ====  ======  ====  ======  ====================================

The ports are enabled as the function uses them in both releases: the west
input register loads on the 538 cycles of a transfer (4.9% of the window)
and ``out_data`` on the 264 beats (2.4%). The clock gates that were always
enabled in release 2.1 are the lanes' and motion units' issue gates, the
search reset's, the east issue and stage gates and the sequencer's core
gates. In release 3.0 the lanes' issue gates are enabled on 2.4% of the
cycles (a ``VOP`` and the edge after it), the motion units' on 89.6%, and
the search reset pipeline's on 0.2%. The registers that loaded with no use
in release 2.1 were the lanes' issue registers (204 flops, 1.15 mW, on
every cycle, of which 2.3% carry a ``VOP``), the motion units' issue
registers (32 flops, 0.20 mW, 10% of cycles unused) and the search reset
pipeline (56 flops, 0.31 mW, 99.8% unused). The east issue and stage
registers (55 flops) and the sequencer's loop, pc and address generator
registers stay clocked on every unstalled cycle, because they carry every
slot of a program (block specification, Power, What stays).

Plan and review
---------------

The plan (block specification, Power) gives each waste, its fix, saving
and cost, the macro enable rules and what stays. It was written after the
first trial layout (``trial-3.0-1``) and read by a reviewer with the
requirements and the plan alone, before the release layout. The twelve
findings are rows P1 to P12 of ``doc/design_review.rst``. Two were high:
P1, a search reset pipeline costed with one enable (the RTL already had
each stage's valid in its enable; the plan was corrected), and P2, the
zeroed lane row's flag driving 256 sinks, which the first trial's
broadcast report also failed; that fix took area that the layout did not
have, and gave way to each lane gating its own operand (trial
``trial-3.0-5``). The rest corrected the rules' wording, figures and
counts.

RTL and tests
-------------

The locked bench passes all twelve runs on the release 3.0 RTL with the
same beats as release 2.1. ``make enable-counts`` (``tb/vpa_enable_tb.sv``
around the locked bench, ``scripts/enable_counts.py``) counts every
macro's reads and writes on all twelve runs and compares them with the
rules applied to the reference model's operations and fetches; it passes
on release 3.0 and fails every run of release 2.1's RTL (verification
plan, Macro enables), and sign-off plants ``sad_all_banks`` as a fault
that it must catch. The flag bench (``tb/vpa_flags_tb.sv``, an extra
bench) runs the lane flag cases under random back-pressure and the scan
cut case, which catches release 2.1's survivor of the coefficient write
enable; ``motion_busy`` stuck at 0 stays listed with a proof that no port
shows it. Mutants drawn from the changed modules (``signoff/vpa_changed.toml``:
the top, the sequencer and the lane) are in the verification plan with
each survivor's cause.

Flow
----

Setup repair now holds ``scan_en`` at 0 (``repair_setup`` in
``flow/load.tcl``). Each stage's summary gives the cells it resized and the
crossbar stage's setup; ``scripts/stage_timing.tcl`` and
``scripts/stage_resizes.py`` gave this table from the stage databases of
release 2.0 (run ``rebuild-2.1``, the base of release 2.1), of the trial
without area recovery (``trial-3.0-5``) and of release 3.0. Each stage is
compared with the one before it, instance by instance, and timed at the
slow corner with that stage's wires (placement estimates after the tree,
global-route estimates, then extraction), with ``scan_en`` held:

=======  =========================  =========================  =========================
Stage    Release 2.0: resized       ``trial-3.0-5``: resized   Release 3.0: resized
         (smaller), crossbar ns     (smaller), crossbar ns     (smaller), crossbar ns
=======  =========================  =========================  =========================
cts      -, 0.758                   -, 0.976                   -, 0.878
groute   1,096 (701), 0.384         767 (535), 0.816           1,801 (1,308), 0.367
route    0, 0.389                   0, 0.434                   0, 0.115
eco      0, 0.389                   24 (6), 0.434              183 (12), 0.347
final    0, 0.389                   0, 0.434                   0, 0.347
=======  =========================  =========================  =========================

With ``scan_en`` held, global route's setup repair no longer spends the
crossbar stage: it kept 0.816 ns there in the trial, against 0.384 ns in
release 2.0, whose repair chased ``scan_en``'s paths into the clock gates
(the same stage with ``scan_en`` free read 0.384 ns in 2.0 and -1.5 ns in
3.0, where nothing repairs those paths, which the functional mode does
not time). Release 3.0 then gives the slack above 0.5 ns back for area at
global route (``repair_timing -recover_power``, the cells between the
ports and their registers kept), which accounts for most of its 1,801
resized cells. Detailed routing took the crossbar stage from the
global-route estimate down by 0.38 to 0.53 ns in every 3.0 trial, but by
none in release 2.0; the routed clock is the larger part of it (the bank
capture branches arrive 0.1 ns after the register mean and the lanes
early, 0.33 ns of skew on the worst path, which the clock gate lift could
not move for want of an ancestor net with room). The timing ECO now
repairs setup to 0.35 ns on the routed wires, which took the stage from
0.115 to 0.347 ns with 183 cells resized. Sign-off reads 0.304 ns.

Power recovery in the flow: the layout tool's repair can downsize and
remove buffers on paths with slack; its other means are in
``tools/README.rst``. On release 2.1's global-route database it saved
0.1 mW of power (an estimate with the workload's activity) for 0.22 ns of
setup, under the plan's 0.5 mW rule, so it is used for area: release 3.0's
standard cells would otherwise have passed release 2.1's 663,002 um2 (the
trials without it ended at 664,500 to 665,600 um2). Two trials of the
clock tree's buffers are below; the tree's power (5.54 mW) and the spare
flops' leaves stay as they are.

Trials
------

Each trial is a row of ``runs/runs.csv``; the figures are the flow's own
(slow-corner setup on its extraction), with sign-off's where it was run.

=================  ===========================================================
Trial              What it showed, and what followed
=================  ===========================================================
``trial-3.0-1``    Every fix of the first plan, with the lanes' row zeroed by
                   one flag: 47.01 mW, setup +0.472 ns at sign-off, 658,143
                   um2; but the flag drove 256 sinks (broadcast report) and
                   logic cells lay 305 um from a spare gate (60 groups).
``trial-3.0-2``    The same without ``sg13g2_buf_16`` in the clock tree: the
                   tree drew 6.27 against 5.64 mW with 1,400 more cells.
                   Dropped.
``trial-3.0-3``    Eight copies of the flag: 664,738 um2, over release 2.1's.
``trial-3.0-4``    Area recovery above 0.55 ns at global route: 661,302 um2
                   but 0.203 ns after the timing ECO's 0.2 ns margin.
``trial-3.0-5``    Each lane gating its own operand in place of the zeroed
                   row, 56 spare groups with four to the east port: 664,500
                   um2, 0.434 ns; a spare flop 434 um from the west port's
                   north input buffers.
``trial-3.0-6``    One more west port group and area recovery above 0.75 ns:
                   660,057 um2, sign-off setup +0.215 ns; the timing ECO's
                   margin went to 0.35 ns (+0.328 ns in the flow).
``trial-3.0-7``    The port paths kept out of recovery: 659,817 um2, 0.371
                   ns, but the view check failed by 15 ps on outputs driven
                   through hold chains behind their port buffers.
``trial-3.0-8``    62 groups with 14 covering ones in place of the west
                   group: 665,580 um2, a larger clock tree. Dropped.
``trial-3.0-9``    Hold cells kept off the port nets: the view check passed
                   (10.6 ps), but 665,604 um2.
``trial-3.0-10``   Area recovery above 0.5 ns, the timing ECO repairing the
                   routed crossbar stage: 660,719 um2, setup +0.304 ns and
                   hold +0.119 ns at sign-off, 48.65 mW, view check 9.6 ps.
                   This is release 3.0's layout.
=================  ===========================================================

Working run
-----------

``make views`` and then ``make signoff SIGNOFF_FLAGS=--record`` in the
working tree, with the flow of commit ``80c70a5`` (run ``signoff-3.0``),
gave ``SIGNOFF PASS vpa: 31 passed`` with the record written, and the
thirteen own checks passed. Its DEF (md5 ``e727ea78472c567022ebf2bdd11c85f4``)
equals that of ``trial-3.0-10``, its hand-off is committed under
``views/3.0/``, and ``runs/signoff.csv`` holds its figures. The own checks
gave:

=========================  ================================================
Check                      Result
=========================  ================================================
``stage-balance-final``    every stage 5.43 to 6.70 ns (V2 6.70 ns, slack
                           0.347 ns on the flow's extraction)
``sram-hold``              +0.152 ns (func, fast), +1.657 ns (shift, fast)
``clock-report``           insertion 1.795 ns, register spread 0.231 ns
                           slow and 0.188 ns fast, macros within 0.3 ns
``broadcast-fanout``       no register over 32 sinks
``port-latency``           0 misses, 5 cycles and 4 stages
``scan-check``             8 chains (two of 557, six of 556) flushed
``four-state``             pass
``view-check``             within 9.6 ps (slow) and 4.2 ps (fast)
``spare-report``           884 spares and 268 ties, all tied; every logic
                           cell within 299 um of each gate kind and 396 um
                           of a flop
``abstract-check``         equal to release 1.0's (283 pins)
``check-floorplan``        pass
``utilization``            pass
``stage-balance``          pass (placed design)
=========================  ================================================

Before and after
----------------

Sign-off's figures of release 2.1 (run ``rebuild-2.1``) and release 3.0
(run ``signoff-3.0``):

========================================  ========================  ========================
Figure                                    Release 2.1               Release 3.0
========================================  ========================  ========================
Setup, func, slow / typical / fast (ns)   0.424 / 1.700 / 1.809     0.304 / 1.710 / 1.815
Hold, func, slow / typical / fast (ns)    0.348 / 0.212 / 0.113     0.346 / 0.202 / 0.119
Setup, shift, slow / typical / fast (ns)  13.866 / 16.257 / 17.605  14.677 / 16.745 / 17.918
Hold, shift, slow / typical / fast (ns)   0.348 / 0.212 / 0.113     0.346 / 0.202 / 0.119
Register spread (ns)                      0.130                     0.241
Port skew (ns)                            0.039                     0.158
Clock insertion, slow (ns)                1.678                     1.748
Clock slew (ps)                           81.8                      82.6
Cells synthesized                         34,059                    34,227
Cells placed                              44,719                    44,757
Cell area (um2)                           663,002                   660,719
Utilization (%)                           56.7                      56.6
Wire length (um)                          2,943,915                 2,845,246
Vias                                      333,852                   327,263
Power (mW)                                68.30                     48.65
  internal                                54.92                     37.81
  switching                               13.37                     10.83
  leakage                                 0.010                     0.010
  clock network                           6.96                      5.54
  sequential                              12.47                     10.55
  combinational                           11.40                     8.73
  macros                                  37.46                     23.83
Workload energy (nJ)                      5,431                     3,869
Static IR drop (%)                        0.084                     0.075
Static IR drop (mV)                       1.01                      0.90
DRC violations                            0                         0
Mutants (%)                               97                        100
Control mutants (%)                       95                        95
Lines (%)                                 100                       100
Branches (%)                              100                       100
Macroblock cycles                         2,718                     2,718
========================================  ========================  ========================

Release 2.1's mutants were drawn from its east port and top; release
3.0's from every module with the locked bench and the flag bench (the
figures above), and from its changed modules alone in the verification
plan. The register spread is measured by sign-off from one register near
the mean; ``make clock-report`` gives a mean insertion of 1.795 ns and a register spread of 0.231 ns at the slow corner and 0.188 ns at the fast corner.

Earlier releases
----------------

The lock now holds release 2.1's bench and cases, so every earlier tag
fails sign-off's lock check: ``signoff lock`` at ``v1.0`` and ``v1.1``
finds 14 of the 22 locked files changed, at ``v2.0`` and ``v2.1`` 12 (the
bench and the cases that ECO 2 changed). ``make signoff`` at ``v2.1`` in a
clean clone (run ``rebuild-2.1``) gave ``SIGNOFF FAIL vpa: 31 passed;
failed: lock`` and ``SIGNOFF FAIL vpa_eco2: 32 passed; failed: lock``,
every other check passing, with the thirteen and eleven own checks, and
its base and ECO DEFs equal to releases 2.0 and 2.1 (md5 ``c42786d8`` and
``e1a55119``). The same was run once more at the end, after release 3.0
(run ``rebuild-2.1-end``), with the same verdicts, own checks and DEFs.

Not checked, and open
---------------------

- The register spread is 0.241 ns at sign-off against the tree's aim of
  0.12 ns (budget 0.3 ns), wider than release 2.1's 0.130 ns. The bank
  capture gates arrive 0.1 ns late once routed, and the clock gate lift
  found no ancestor net with room; this costs the crossbar stage about
  0.3 ns after routing, which the timing ECO repairs.
- Timing views differ from release 2.1's by up to 0.74 ns (input setup of
  ``in_data[126]``, clock-to-output of ``out_data``), within the port
  budgets; chip integration must take the new views.
- Four mutants of the changed modules survive (verification plan), two of
  which change only which registers load, and no test counts the loads of
  the clock-gated registers. The rule that the command memory reads again
  after a flush is never exercised by a case in which it matters.
- The lanes' crossbars still follow every row (1.6 mW), the sequencer and
  the east pipeline stay clocked on every cycle, and a ``VOP`` reads all
  four banks (block specification, Power, What stays).
- The workload power is the sign-off figure at the typical corner, from a
  run without cell delays, so glitch power is not counted.
- Unchanged from before: density rules not run, SRAM insides black boxes,
  30 compare points of the RTL check on random cycles, equivalence only with
  ``scan_en`` low, no capture patterns, the motion unit's ``m1_valid``
  survivor, hand-off budgets from the mean arrival, straight-line spare
  distances, the hold-mux rule for a spare flop in a gated stage untried.
