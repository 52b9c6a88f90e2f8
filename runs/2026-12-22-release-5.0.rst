Release 5.0
===========

Release 5.0 holds two layouts of release 4.0's RTL and netlist: the
released block, whose layout is release 4.0's and does not move, and the
small-outline derivative ``vpa_small`` in a 1.5:1 die of 1,804,784 um2 at
65% starting utilization, for a cost-reduced chip at 137.5 MHz.

Run ``release-5.0``: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit ``f910a86`` beside the working one, with ``build/`` a link
to an empty folder, four threads a run. It synthesized the RTL, built both
layouts through the GDS and their hand-offs, ran the three sign-off
configurations side by side with the release bars, and then the own checks
of each layout. It took 21 minutes and gave::

    own checks, vpa: 16 passed, 0 failed
    own checks, vpa_small: 13 passed, 0 failed
    sign-off, vpa150: SIGNOFF PASS vpa150: 32 passed; not applicable: frozen, levels
    sign-off, vpa: SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels
    sign-off, vpa_small: SIGNOFF PASS vpa_small: 32 passed; not applicable: frozen, levels

The record against ``runs/signoff.csv`` is included in all three. The
released block's DEF has release 4.0's md5 (``e5715bee``) and its hand-off
equals ``views/4.0/`` file for file; the derivative's DEF equals that of
the working runs (``9255ff6b``) and its hand-off equals ``views/5.0/``.
Sign-off's figures are those of runs ``signoff-4.0`` (+0.332 ns at 6.66 ns,
+0.942 ns at 7.27 ns, hold +0.118 ns, 55.31 and 50.67 mW) and
``signoff-5.0`` (below). Release 5.0 is tagged ``v5.0`` on this commit.

At tag ``v4.0``, ``make signoff`` in a clean clone (run ``rebuild-4.0``,
26 minutes) gave ``SIGNOFF FAIL vpa150: 31 passed; failed: lock`` and
``SIGNOFF FAIL vpa: 31 passed; failed: lock``, the lock check finding 1 of
its 35 locked files missing (``signoff/vpa_small.limits.toml``), with the
fourteen own checks of release 4.0 and the DEF unchanged (md5
``e5715bee``).

Run ``signoff-5.0``: ``signoff run signoff/vpa_small.toml -j 4 --record``
on the working tree of commit ``1e30732`` with the views of ``views/5.0/``
(flow of commit ``387b3d8``), on the layout of ``make LAYOUT=vpa_small
final`` (run ``small-final``, DEF md5 ``9255ff6b``, equal to trial
``s13``'s). It took 20 minutes and gave::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       5 of 5 items passed, 21 s
    SIGNOFF PASS vpa_small: 31 passed; not applicable: frozen, levels, record

The record check is not applicable in a run that writes the record; it
wrote the derivative's figures to ``runs/signoff.csv``. The goals, with
sign-off's figures: workload power 50.042 mW (at most 61.4), standard cells
665,272 um2 (at most 673,422), setup +0.428 ns in ``func`` at the slow
corner (at least +0.20), hold +0.116 ns in ``func`` and in ``shift`` at the
fast corner (at least +0.10), die 1,804,784 um2 (the locked limit,
1,806,000), aspect 1.502 (1.485 to 1.515), 2,718 cycles a macroblock.
``make LAYOUT=vpa_small own-checks`` on the same layout (run
``small-own``) passed all thirteen: floorplan, stage balance at placement
and after routing, utilization, broadcast fan-out, clock report, port
latency, scan flush, view check, SRAM-input hold, spare report, abstract
order, supply points.

Release 4.0's layout unchanged
------------------------------

After the script changes of commits ``387b3d8`` and ``7f0038a``, ``make
final`` in the working tree (run ``unchanged-4.0``) rebuilt the released
block from synthesis to GDS with the DEF's md5 ``e5715bee`` (release 4.0's
``e5715beeefaf49f25dfd7c343730c1a4``), and ``make handoff`` gave every
file of ``views/4.0/`` byte for byte. ``make own-checks`` on it passed all
sixteen (release 4.0's fourteen and the two count checks). Every new
setting is off for the released block: ``ARRAY_MACRO_GAP`` 0,
``WEST_COLUMN_DENSITY`` 0, ``CLOCK_DELAY_MACROS`` 0, and
``MAX_UTILIZATION`` is the 0.60 that the utilization check held before.

What changed
------------

- ``designs/vpa_small.json`` is ``design.json`` with ``flow.settings``,
  which replace values of ``flow/settings.tcl``; ``make LAYOUT=vpa_small``
  writes them to a Tcl file that the settings source and the Python checks
  read after the flow's own (``scripts/design_settings.py``). The
  derivative builds in ``build/vpa_small/`` from the released synthesis,
  with its layout steps at 7.27 ns. ``scripts/check_designs.py`` holds the
  design file to ``design.json`` in CI, its layout settings aside.
- The floorplan derives the core from the starting utilization where the
  design file clears the kept size, rounding down to whole rows and sites.
- New settings, off for the released block: ``ARRAY_MACRO_GAP`` (rows
  between the wall and ``u_cmd``/``u_coef``), ``WEST_COLUMN_DENSITY`` (a
  global-placement cap on the west column), ``CLOCK_DELAY_MACROS`` (the
  routed clock ECO also delays early leaves of macro clock pins).
- ``signoff/vpa_small.toml`` with its goals and five faults; the settings
  that every layout shares moved to ``signoff/vpa_common.toml``;
  ``scripts/power_sources.py`` writes the derivative's supply points from
  its straps (``signoff/vpa_small_power.toml``), and gives release 4.0's
  points exactly from its DEF.
- ``make clock-report`` tables the spare flops apart; ``make
  abstract-check LAYOUT=vpa_small`` compares the abstract with release
  4.0's by pin names, order, edges and layers; ``make power-sources-check``
  holds the committed supply points to the layout.
- ``make signoff`` builds and signs off the released block at both grades
  and each derivative, and runs each layout's own checks; CI places the
  derivative and checks it (``ci-derivatives``, 49 s in run ``ci-5.0-1``).

Plan, review and trials
-----------------------

The plan is the block specification's section Small outline, written
before the first layout from release 4.0's routed figures (run
``demand-4.0``, ``scripts/boundary_demand.py``): 1,197 wires cross the
wall's east face (531 on Metal3, 657 on Metal5, 110 of them over the
macros on 1,246 free Metal5 tracks), and the array, which loses a third
of its rows, would need 81.1% if every cell kept its region of release 4.0.
A fresh reviewer with the requirements and the plan gave nine findings,
rows D1 to D9 in ``doc/design_review.rst``. D1 (the strips' east ends
closed by ``u_cmd`` and ``u_coef`` below Metal5) was the one that the
first trial showed.

Each trial ran from the floorplan to global route, and to the GDS where
global routing had no overflow (flow figures at 7.27 ns; the spread is the
routed clock ECO's, all clock sinks, slow corner):

=====  ===========================================  ===========  =======  ========  ======  ======================================
Trial  Change                                       Overflow     Setup    Cells     Spread  Result
                                                    (GR)         (ns)     (um2)     (ns)
=====  ===========================================  ===========  =======  ========  ======  ======================================
s1     the plan: strips 40%, placement 0.70,        3,041        -1.481   673,182   -       tightest over ``u_coef``: the strips'
       macros at the wall                           tracks (GR)  (GR)                       nets leave on Metal5 alone (D1)
s2     strips 20%, placement 0.75                   0            0.254    670,920   -
                                                                 (GR)
s3     s2, ``u_cmd`` and ``u_coef`` 60 um east      0            0.652    668,871   0.185   half of motion unit 1 in the west
                                                                                            column (74.7%), its gate's branch
                                                                                            across the wall
s4     s3 at placement 0.80                         0            0.464    659,288   -       motion unit 1 still in the column
                                                                 (GR)
s5     s4, west column capped at 60%                0            0.479    662,425   0.226   west-port registers in the north
                                                                                            strip; one channel-A clock net feeds
                                                                                            the strip and channel C (2,632 um),
                                                                                            ``u_cur`` clocks 0.24 ns late
s6     s5, every tree buffer copied for each        0            0.351    667,284   0.199   0.747 ns before the ECO, insertion
       wall row of its loads                                                                2.20 ns: dropped
s7     s5, the ECO moves late leaves to nearby      0            -        -         0.402   moved leaves between clock gates, a
       nets                                                                                 functional change: dropped
s8     s7 within each gate's own nets               0            -        -         0.226   no net for the late free leaves:
                                                                                            dropped
s9     s5, each cross-row branch copied into its    0            0.420    670,713   0.584   0.534 ns before the ECO: dropped
       loads' row
s10    s3, west column 70%, placement 0.80          0            0.499    663,894   0.150   own report 0.150 and 0.146 ns, at the
                                                                                            limit
s11    s3, west column 65%, strips 30%,             0            0.411    664,114   0.120   registers 0.109 ns, macros up to
       placement 0.85                                                                       0.214 ns early
s12    s10, channels 50%                            0            0.389    656,568   0.192
s13    s11, early macro leaves delayed              0            0.411    665,272   0.120   the release layout
=====  ===========================================  ===========  =======  ========  ======  ======================================

The code of ``s6`` to ``s9`` is not in the flow. ``s13``'s DEF (md5
``9255ff6b``) is the one that ``make LAYOUT=vpa_small final`` builds from
the committed files (run ``small-final``). Detailed routing of ``s13`` ended
with no violation, and its congestion map (``make congestion-map``, a new
global route of the final cells against the adjusted capacity) has 745
gcells over in their fuller direction, worst 127% on Metal2 at (950, 115)
um beside ``u_coef``'s pins and 124% on Metal3 at channel C's east mouth,
against release 4.0's 308 and 112%.

The derivative against release 4.0
----------------------------------

Sign-off figures at 137.5 MHz (runs ``signoff-5.0`` and ``signoff-4.0``,
``signoff/vpa.toml``), worst slack in ns:

========================  ==============  ==============
Check                     ``vpa_small``   Release 4.0
========================  ==============  ==============
setup, func, slow         +0.428          +0.942
setup, func, typical      +1.684          +1.708
setup, func, fast         +1.802          +1.813
hold, func, slow          +0.371          +0.367
hold, func, typical       +0.218          +0.211
hold, func, fast          +0.116          +0.118
setup, shift, slow        +14.546         +14.454
setup, shift, typical     +16.660         +16.591
setup, shift, fast        +17.890         +17.816
hold, shift, slow         +0.371          +0.369
hold, shift, typical      +0.218          +0.211
hold, shift, fast         +0.116          +0.118
========================  ==============  ==============

The derivative's setup is lower because its layout was repaired at 7.27 ns
where release 4.0's was repaired at 6.66 ns. At 6.66 ns, which is not its
target, the flow's extraction gives -0.199 ns (V2), -0.051 ns (V1) and
-0.047 ns (M2) (``make LAYOUT=vpa_small PERIOD=6.66
stage-balance-final``, run ``small-6.66``).

Each stage's worst path after routing at 7.27 ns (``make
stage-balance-final``; the released block's at 7.27 ns by ``make
stage-balance-137``), in ns of path:

=====  ===========  ===========  ================================================
Stage  vpa_small    Release 4.0  Worst endpoint of ``vpa_small``
=====  ===========  ===========  ================================================
V1     6.491        6.052        ``bank_capture[1].v1_row_part[9]``
V2     6.638        6.091        ``lane_slice[5].u_lane.v2_x[21]``
V3     6.051        5.812        ``lane_slice[4].u_lane.v3_accumulator[12]``
V4     6.254        5.966        ``lane_slice[0].u_lane.v4_value[24]``
V5     5.986        5.596        ``u_east_port.v5_out[22]``
M1     6.410        5.977        ``motion_slice[1].m1_cur[89]``
M2     6.488        6.011        ``motion_slice[0].u_motion.m2_difference[111]``
M3     6.411        5.964        ``motion_slice[1].u_motion.m3_cost[14]``
M4     5.767        5.593        ``u_comparator.m4_best_cost_n[8]``
=====  ===========  ===========  ================================================

Every stage stays between 4.0 ns and the period. ``make LAYOUT=vpa_small
stage-history`` gives each group after each layout stage; the crossbar
stage (V2) falls from +0.792 ns after the tree to +0.541 ns at global
route, +0.516 ns routed and +0.411 ns after the clock and timing ECOs.

Clock (``make clock-report``, routed, registers without the spare flops):

==========================  =====================  =====================
Figure                      ``vpa_small``          Release 4.0
==========================  =====================  =====================
register spread, slow       0.109 ns               0.115 ns
register spread, fast       0.082 ns               0.136 ns
with the spare flops, slow  0.121 ns               0.115 ns
sign-off's spread           0.137 ns               0.152 ns
mean insertion, slow        1.710 ns               1.741 ns
macros from the mean, slow  -0.040 to +0.040 ns    -0.079 to -0.015 ns
spare flops outside         1 (``spare_east_06_15``, 1 (``spare_west_00_15``,
the registers' window       +0.070 ns, slow)       +0.081 ns, fast)
==========================  =====================  =====================

The routed clock ECO put 256 delay buffers in front of early leaves in its
three passes (47 in release 4.0), those of macro clock pins among them, and
lifted no gate, since no ancestor fits the lateness.

Cells, area and wires (sign-off):

==========================  ==============  ==============
Figure                      ``vpa_small``   Release 4.0
==========================  ==============  ==============
cells synthesized           34,461          34,461
cells placed                45,083          45,683
standard cells (um2)        665,272         673,422
utilization at the start    65.0%           52.3%
utilization, final          70.7%           57.2%
wire length (m)             2.714           2.937
  Metal2                    0.498           0.567
  Metal3                    0.890           0.984
  Metal4                    0.665           0.696
  Metal5                    0.662           0.690
vias                        334,227         336,670
wire capacitance, slow      505.4 pF        518.0 pF
congestion map, gcells over 745             308
==========================  ==============  ==============

Power and IR drop at 137.5 MHz on the workload, typical corner:

=====================  ==============  ==============
Figure                 ``vpa_small``   Release 4.0
=====================  ==============  ==============
total                  50.04 mW        50.67 mW
macros                 23.83 mW        23.82 mW
clock network          6.84 mW         7.28 mW
sequential             10.57 mW        10.58 mW
combinational          8.80 mW         9.00 mW
leakage                0.010 mW        0.010 mW
IR drop, worse rail    0.070%          0.084%
=====================  ==============  ==============

Power by unit and macro is in ``runs/2026-12-21-power-5.0.rpt``
(``scripts/power_breakdown.py`` on run ``signoff-5.0``): the crossbar draws
4.34 mW (4.87 in release 4.0), motion unit 1 3.56 mW (3.29), and the clock
tree and gates 6.84 mW (7.28). The drop is lower although sign-off feeds
147 VDD and 154 VSS points (192 each in release 4.0), because the straps
are shorter.

Port arcs
---------

``make port-arcs LAYOUT=vpa_small`` on the hand-off (slow functional
view, each table's second point, budgets from the mean arrival of 1.605 ns;
margins at 7.27 ns; change against release 4.0's view)::

    group            arc     ports     min  median     max  margin 7.27 change min  median     max
    in_data          setup     128  -0.484  -0.319   0.477        2.068     -0.432  -0.077   0.251
    west handshakes  setup       2  -0.337  -0.164   0.009        2.536     -0.178  -0.106  -0.035
    west handshakes  output      1   3.012   3.012   3.012        2.743      0.230   0.230   0.230
    out_data         output    106   2.258   2.359   3.107        1.948     -0.498  -0.172   0.600
    east handshakes  setup       1   0.828   0.828   0.828        1.017      0.006   0.006   0.006
    east handshakes  output      1   3.613   3.613   3.613        1.442      0.112   0.112   0.112

``out_valid``'s clock-to-output (3.613 ns) starts at
``u_reset_sync.sample_second`` in the west column and runs six cells over
1,778 um of Manhattan path to the east edge (release 4.0: 3.50 ns over
1,881 um); the synchronizer drops ``out_valid`` one cycle ahead of the
block reset. It keeps 1.44 ns of its east budget. Read early, on the
global-route database with placement estimates (run ``small-port-groute``,
``make LAYOUT=vpa_small port-latency
PORT_DB=build/vpa_small/flow/groute/vpa.odb``), the same path kept 1.316 ns
of slack, the narrowest of the east outputs (review row D9).

Not run or not met
------------------

- The derivative's supply points assume seven TopMetal2 rows; no run with
  the rows moved by half a pitch was made (review row D8).
- ``views/5.0/`` holds no GDS, netlist or SPEF, which the requirements keep
  out of the repository; ``make handoff LAYOUT=vpa_small`` builds them.
- No mutant draw was made for release 5.0: the RTL is unchanged.
- The derivative misses 6.66 ns, which is not its target.
