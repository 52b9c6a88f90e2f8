Release 4.0
===========

Run ``release-4.0``: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit ``119d50a``, with ``build/`` a link to an empty folder,
four threads. The run synthesized the RTL, built the layout through the
GDS, wrote the hand-off, ran the sign-off of ``signoff/vpa150.toml`` and
``signoff/vpa.toml`` side by side with the release bars, and then the
fourteen own checks. It took 16 minutes and gave ``SIGNOFF PASS vpa150: 32
passed`` and ``SIGNOFF PASS vpa: 32 passed``, the record against
``runs/signoff.csv`` included in both, with the fourteen own checks. Its
DEF equals that of the working run ``signoff-4.0`` (md5
``e5715beeefaf49f25dfd7c343730c1a4``), its hand-off equals the views and
constraints committed under ``views/4.0/``, and its figures are those of
``signoff-4.0`` below. Release 4.0 is tagged ``v4.0`` on this commit.

Run ``signoff-4.0``: ``make views`` and then ``make signoff
SIGNOFF_FLAGS=--record`` in the working tree on the layout of run ``t6``
(flow of commit ``ceb96cc``), four threads, the two grades one after the
other. It gave ``SIGNOFF PASS vpa150: 31 passed`` at 6.66 ns and ``SIGNOFF
PASS vpa: 31 passed`` at 7.27 ns, both writing their figures to
``runs/signoff.csv``, and the fourteen own checks passed.

What changed
------------

Release 4.0 is release 3.0's RTL, function and ports, on a new layout that
signs off at 150 MHz (6.66 ns) and at 137.5 MHz (7.27 ns). No RTL changed:
the locked bench passes all twelve runs with every beat at the same edge,
vector latency 5 cycles, motion latency 4 stages and ``FIGURE mb_cycles``
2,718. The functional SDC takes its period from ``PERIOD`` (6.66 ns unless
set), so synthesis and the layout work at the faster grade, and
``signoff/vpa150.toml`` and ``signoff/vpa.toml`` sign the same files off at
6.66 and 7.27 ns. The flow changes in four places:

- Detailed routing holds ``scan_en`` at 0, as the functional mode does
  (``flow/route.tcl``, ``flow/eco.tcl``).
- The clock-tree script gives each trunk load inside a row of the memory
  wall its own copy of the trunk buffer (``flow/cts.tcl``), and the routed
  clock ECO delays leaves more than 0.05 ns early (0.08 ns before).
- ``scripts/def_paths.py`` writes the final DEF's routed nets with every
  ``NEW`` path starting on its net's wiring.
- ``make clock-report`` holds the spread and the macros to 0.15 ns and the
  insertion to 2.0 ns, and tables the macros against their registers.

The bench gains ``make gate-counts`` (in CI) and the ``flush_read`` case
(verification plan, Clock gate counts and the flush case). Hand-off writes
the constraints of both grades, and ``make port-arcs`` and ``make
stage-history`` report the port arcs and each stage's setup after each
layout stage.

Release 3.0 at 6.66 ns
----------------------

Run ``measure-3.0`` is ``signoff run signoff/vpa150.toml --only
slack,clocks`` on release 3.0's layout (DEF md5 ``e727ea78``, rebuilt at
commit ``502583c`` from unchanged flow inputs)::

    FAIL  slack        38 of 39 items passed, 123 s
        fail setup/func/slow_1p08V_125C: -0.30563 ns (at least 0),
        bank_capture[3].v1_row_part[16]$_DFF_PP0_/Q to lane_slice[4].u_lane.v2_x[10]$_DFF_PP0_/D;
        164 of 9474 endpoints miss, by 20.67 ns in all

Hold stays +0.119 ns at the fast corner and the register spread 0.241 ns.
The groups, their worst paths split into launch clock, cells, wires and
capture clock, and the read stages against the macros' clock-to-output
are in the block specification (Speed grade, Release 3.0 at 6.66 ns),
from ``scripts/stage_paths.tcl`` and ``scripts/stage_slack.py`` on the
same database. Release 3.0's flow, stage by stage at 6.66 ns (``make
stage-history HISTORY_FLOW=`` the release 3.0 build; worst setup in ns):

=====================  =======  =======  =======  =======  =======
Group                      cts   groute    route      eco    final
=====================  =======  =======  =======  =======  =======
V1                      +0.415   +0.036   -0.115   -0.112   -0.112
V2                      +0.268   -0.243   -0.495   -0.263   -0.263
V3                      +0.535   +0.175   -0.085   -0.085   -0.085
V4                      +0.514   +0.306   +0.024   +0.009   +0.009
V5                      +1.515   +1.171   +1.017   +1.015   +1.015
M1                      +0.458   +0.269   +0.184   +0.189   +0.189
M2                      +0.355   +0.023   -0.331   -0.227   -0.227
M3                      +0.495   +0.081   -0.260   -0.261   -0.261
M4                      +0.739   +0.471   +0.249   +0.247   +0.247
issue and sequencer     +0.491   +0.128   -0.172   -0.180   -0.180
port paths              +0.520   +0.552   +0.549   +0.495   +0.495
macro inputs            +0.781   +0.764   +0.049   +0.117   +0.117
clock gate enables      +1.642   +1.645   +1.441   +1.446   +1.446
reset recovery          +1.045   +0.680   +0.785   +0.791   +0.791
other                   +1.114   +0.617   +0.228   +0.227   +0.227
all                     +0.268   -0.243   -0.495   -0.263   -0.263
failing endpoints            0       24      259      168      168
=====================  =======  =======  =======  =======  =======

Every group lost 0.15 to 0.35 ns in detailed routing, because release
3.0's recovery had left most paths near its margins, and its timing ECO
repaired them to 0.35 ns at 7.27 ns.

Causes of the two losses
------------------------

The routed loss on the crossbar stage was traced net by net with
``scripts/route_loss.tcl`` and ``scripts/route_loss.py`` on release 3.0's
global-route and route databases and release 2.0's. Over the 20 worst
routed paths the mean loss was 0.381 ns: cells +0.300 ns (79%, larger
loads and slower slews), wires +0.056 ns (15%) and clock +0.018 ns (5%).
East of the wall the long bus nets' Metal5 fell from 8,330 um of guide to
5,054 um routed and their Metal3 rose from 2,517 to 5,944 um; there they
extract 13% above the estimate, the short lane nets 20%. The bank 3 bus
bit ``_12614_`` behind an ``inv_2`` had 346 um of Metal5 guide and was
routed all on Metal3, at 130 fF against 98 fF (48 fF of coupling to one
neighbour). The router is timing-driven and ran with ``scan_en`` free, so
1,469 paths into the scan enables at about -1.5 ns, which no mode times,
ranked first. Held at 0 in detailed routing, release 3.0's own global route
routed to +0.574 ns on the crossbar at 7.27 ns instead of +0.115 ns. The
other suspects were measured and cleared: a global route without area
recovery still lost 0.49 ns, router seeds moved release 3.0 by 0.07 to
0.12 ns and release 2.0 by 0.385 to 0.399 ns, and the estimate's 2 ohm vias
(20 ohm extracted) cost about 0.05 ns a path in both releases.

The register spread was traced by branch with ``scripts/clock_branches.tcl``
and ``scripts/clock_branches.py`` on the cts, route and clock databases of
both releases. Release 2.0's tree spread 0.129 ns on placement estimates,
0.196 routed and 0.141 after the clock ECO; release 3.0's 0.172, 0.287 and
0.229. The trunk net ``clknet_1_0__f_clk`` of release 3.0 had two loads in
the wall, joined by a branch over ``u_bank1`` to the west column and back
(3,117 um routed, 1,814 um estimated, 0.128 and 0.135 ns of wire delay
against 0.030 and 0.016). Clock nets whose pins lie in two or more wall
rows grew 1.37 times in routing, all others 1.13 to 1.16 times. The lift
of the clock ECO saw room on every ancestor net (3 or 4 loads), but one
level saves 0.20 to 0.34 ns against a lateness of 0.08 to 0.12 ns.

Trials
------

Each trial is ``make final`` from an empty build folder at four threads
(about three minutes), timed by the flow's extraction in ``make
stage-history`` and, where named, by sign-off's ``--only slack,clocks``.

=====  ========  ===============================  ======================  ======  =====  ============  ========
Run    Commit    Change                           Crossbar, flow: groute  Setup   Hold   Spread, own   Cell
                                                  / route / final (ns)    (ns)    (ns)   / sign-off    area
                                                                                         (ns)          (um2)
=====  ========  ===============================  ======================  ======  =====  ============  ========
t1     502583c   release 3.0's flow at 6.66 ns    0.334 / -0.069 /        +0.217  0.119  0.253 /       672,313
                                                  0.322                                  0.285
t2     687df42   the period by expression         as t1                                                672,313
t3     8f464e1   trunk copy, clock ECO at 0.06    0.230 / -0.232 /        +0.341                       675,057
                                                  0.341                   (flow)         0.132 / -
t4     39e96e5   ``scan_en`` held in detailed     0.230 / 0.206 /         +0.343  0.107  0.125 /       673,868
                 routing                          0.349                                  0.152
t5     39e96e5   clock ECO at 0.05 ns             as t4 / 0.349           +0.332  0.118  0.115 /       673,422
       and lift                                                                          0.152
t6     ceb96cc   the final DEF's paths written    as t5                   +0.332  0.118  as t5         673,422
                 again (release 4.0)
=====  ========  ===============================  ======================  ======  =====  ============  ========

The trunk copy was tried on release 3.0's placement first, in a scratch
copy of the flow: routed spread 0.287 to 0.188 ns, 0.152 ns after the clock
ECO, and 0.132 ns with its threshold at 0.06 ns. Tree-builder settings gave
0.143 to 0.293 ns after the clock ECO (skew limit 0.18 to 0.30 ns, no
routing rule, buffer spacing 300 and 400 um, the last at 0.65 ns more
insertion), copying every clock net that spans two wall rows gave 0.201
ns, and padding early subtrees on the routed tree 0.165 ns for 148
buffers.

Stage by stage
--------------

Release 4.0 (run ``t6``, the release layout), at 6.66 ns on the flow's
extraction; the routed loss of the crossbar stage is gone (V2 +0.149 at
global route, +0.206 routed):

=====================  =======  =======  =======  =======  =======
Group                      cts   groute    route      eco    final
=====================  =======  =======  =======  =======  =======
V1                      +0.403   +0.391   +0.395   +0.394   +0.388
V2                      +0.331   +0.149   +0.206   +0.349   +0.349
V3                      +0.757   +0.719   +0.628   +0.628   +0.628
V4                      +0.634   +0.523   +0.478   +0.475   +0.475
V5                      +1.337   +0.960   +0.945   +0.844   +0.844
M1                      +0.489   +0.451   +0.476   +0.474   +0.464
M2                      +0.553   +0.357   +0.414   +0.429   +0.429
M3                      +0.461   +0.369   +0.476   +0.476   +0.476
M4                      +1.112   +0.940   +0.849   +0.848   +0.848
issue and sequencer     +0.451   +0.456   +0.443   +0.443   +0.444
port paths              +0.531   +0.510   +0.395   +0.356   +0.356
macro inputs            +0.825   +0.777   +0.669   +0.669   +0.676
clock gate enables      +2.193   +2.161   +2.010   +2.010   +2.010
reset recovery          +1.026   +0.560   +0.667   +0.660   +0.660
other                   +0.787   +0.762   +0.756   +0.756   +0.756
all                     +0.331   +0.149   +0.206   +0.349   +0.349
failing endpoints            0        0        0        0        0
=====================  =======  =======  =======  =======  =======

The worst path of each group of release 4.0 at 6.66 ns (ns; CRPR is the
reconvergence credit and setup the capture register's library setup):

=====================  =======  =======  =======  =======  ========  ======  =======
Group                    Slack   Launch    Cells    Wires   Capture    CRPR    Setup
=====================  =======  =======  =======  =======  ========  ======  =======
V1                      +0.388    1.726    5.618    0.031     1.544   0.117    0.339
V2                      +0.349    1.736    5.422    0.115     1.516   0.024    0.357
V3                      +0.628    1.727    5.374    0.017     1.521   0.118    0.334
V4                      +0.475    1.735    5.516    0.023     1.518   0.123    0.333
V5                      +0.844    1.790    5.024    0.038     1.540   0.082    0.366
M1                      +0.464    1.702    5.495    0.001     1.532   0.024    0.335
M2                      +0.429    1.746    5.441    0.055     1.495   0.079    0.343
M3                      +0.476    1.709    5.402    0.057     1.495   0.058    0.348
M4                      +0.848    1.759    5.007    0.019     1.509   0.058    0.375
issue and sequencer     +0.444    1.693    5.604    0.002     1.511   0.119    0.327
port paths              +0.356    1.716    1.402    0.022     0.871   0.000    0.215
macro inputs            +0.676    1.732    4.967    0.118     1.531   0.024    0.500
clock gate enables      +2.010    1.751    3.242    0.049     0.848   0.024    0.261
other                   +0.756    1.695    5.062    0.162     1.507   0.058    0.331
=====================  =======  =======  =======  =======  ========  ======  =======

Plan and review
---------------

The plan is the block specification's section Speed grade: release 3.0 at
6.66 ns, the causes of its two losses, and the changes with the trials'
figures. A reviewer who had no part in it read it with the requirements
alone, after the trials ``t1`` to ``t4``, and reported twelve faults, rows
T1 to T12 of ``doc/design_review.rst``. The two of high severity asked for
measured figures in place of the first version's expected gains, the macro
clock pins among the moved groups (they hang below the same trunk buffers
as their captures, so M1 keeps +0.46 ns), and each macro's read stage at
6.66 ns (+0.39 ns at least, ``make clock-report``). The others tightened
the clock budgets to the grade (insertion 2.0 ns, spread and macro offset
0.15 ns), the clock ECO's threshold to 0.05 ns, named the sign-off
configuration of 6.66 ns and the 4.0 ns stage floor of the common layout,
and added the reconvergence credit and every endpoint group to the path
tables.

Before and after
----------------

Sign-off's figures of release 3.0 (run ``signoff-3.0`` at 7.27 ns, run
``measure-3.0`` at 6.66 ns, slack and clocks only) and release 4.0 (run
``signoff-4.0`` at each grade):

==========================================  ============  ============  ============  ============
Figure                                      3.0 (7.27)    3.0 (6.66)    4.0 (7.27)    4.0 (6.66)  
==========================================  ============  ============  ============  ============
Period (ns)                                 7.27          6.66          7.27          6.66        
Setup, func, slow (ns)                      0.304         -0.306        0.942         0.332       
Setup, func, typical (ns)                   1.710         1.407         1.708         1.320       
Setup, func, fast (ns)                      1.815         1.815         1.813         1.813       
Hold, func, slow (ns)                       0.346         0.346         0.367         0.367       
Hold, func, typical (ns)                    0.202         0.202         0.211         0.211       
Hold, func, fast (ns)                       0.119         0.119         0.118         0.118       
Setup, shift, slow (ns)                     14.677        14.677        14.454        14.454      
Setup, shift, typical (ns)                  16.745        16.745        16.591        16.591      
Setup, shift, fast (ns)                     17.918        17.918        17.816        17.816      
Hold, shift, slow (ns)                      0.346         0.346         0.369         0.369       
Hold, shift, typical (ns)                   0.202         0.202         0.211         0.211       
Hold, shift, fast (ns)                      0.119         0.119         0.118         0.118       
Register spread, sign-off (ns)              0.241         0.241         0.152         0.152       
Port skew (ns)                              0.158         0.158         0.083         0.083       
Clock insertion, slow (ns)                  1.748         1.748         1.677         1.677       
Clock slew (ps)                             82.6          82.6          85.3          85.3        
Cells synthesized                           34,227        -             34,461        34,461      
Cells placed                                44,757        -             45,683        45,683      
Registers                                   4,406         -             4,406         4,406       
Cell area (um2)                             660,719       -             673,422       673,422     
Utilization (%)                             56.6          -             57.2          57.2        
Wire length (um)                            2,845,246     -             2,937,215     2,937,215   
  Metal2                                    541,924       -             566,788       566,788     
  Metal3                                    997,103       -             984,014       984,014     
  Metal4                                    635,002       -             696,119       696,119     
  Metal5                                    671,217       -             690,294       690,294     
Vias                                        327,263       -             336,670       336,670     
Power (mW)                                  48.65         -             50.67         55.31       
  internal                                  37.81         -             39.37         42.98       
  switching                                 10.83         -             11.29         12.33       
  leakage                                   0.010         -             0.010         0.010       
  clock network                             5.54          -             7.28          7.94        
  sequential                                10.55         -             10.58         11.55       
  combinational                             8.73          -             9.00          9.82        
  macros                                    23.83         -             23.82         26.00       
Workload energy (nJ)                        3,869         -             4,030         4,030       
Static IR drop (%)                          0.075         -             0.084         0.092       
Static IR drop (mV)                         0.90          -             1.01          1.11        
DRC violations                              0             -             0             0           
Mutants (%)                                 100           -             100           100         
Control mutants (%)                         95            -             95            95          
Lines (%)                                   100           -             100           100         
Branches (%)                                100           -             100           100         
Macroblock cycles                           2,718         -             2,718         2,718       
==========================================  ============  ============  ============  ============

The workload takes the same 10,938 cycles at both clocks, so its energy is
the same and its power scales with the clock. The register spread above is
sign-off's, from all clock sinks at the slow corner; ``make clock-report``
on the same layout gives a mean insertion of 1.741 ns, a register spread
of 0.115 ns at the slow corner and 0.137 ns at the fast corner, and every
macro clock pin 0.015 to 0.079 ns before the register mean, with no
designed offset. Sign-off's spread sets the spare flop ``spare_west_00_15``
(on a free leaf of the west column) latest and ``lane_slice[3]``'s
``v2_shift[2]`` earliest. The macro table of ``make clock-report`` gives
each macro's read stage at least +0.39 ns and its input setup at least
+0.68 ns at 6.66 ns, and its input hold at least +0.15 ns at the fast
corner.

Power by unit at both clocks is in ``runs/2026-12-21-power-4.0-150.rpt``
and ``runs/2026-12-21-power-4.0-137.rpt`` (``scripts/power_breakdown.py``
on sign-off's power and activity reports). At 137.5 MHz against release
3.0 the macros draw the same (23.82 against 23.83 mW) and the clock network
1.74 mW more (7.28 against 5.54 mW): the tree built for 6.66 ns has 420
``sg13g2_buf_8``, 132 ``sg13g2_buf_16``, 166 ``sg13g2_buf_4`` and 617
``sg13g2_buf_2`` against 159, 86, 78 and 1,002 in release 3.0. That was not
traced further; the workload stays 6.1 mW under its budget at 150 MHz.

Port arcs
---------

``make port-arcs`` on the hand-off of run ``signoff-4.0`` (slow functional
view, each table's second point, budgets from the mean arrival of 1.713 ns
at the slow corner; margins in ns at 6.66 and 7.27 ns, change against
release 3.0's view)::

    group            arc     ports     min  median     max  margin 6.66  margin 7.27 change min  median     max
    in_data          setup     128  -0.360  -0.279   0.562        1.345        1.955     -0.503  -0.091   0.188
    west handshakes  setup       2  -0.302  -0.058   0.187        1.720        2.330     -0.272  -0.169  -0.065
    west handshakes  output      1   2.782   2.782   2.782        2.391        3.001     -0.508  -0.508  -0.508
    out_data         output    106   2.477   2.528   3.039        1.434        2.044     -0.504   0.088   0.495
    east handshakes  setup       1   0.822   0.822   0.822        0.384        0.994      0.183   0.183   0.183
    east handshakes  output      1   3.501   3.501   3.501        0.972        1.582      0.055   0.055   0.055

The widest clock-to-output arc is ``out_valid``'s, 3.501 ns: the reset
synchronizer in the west drops ``out_valid`` one cycle before the block
reset, and its path crosses 1,881 um of the die through seven cells. The
widest ``out_data`` arc (``out_data[14]``, 3.039 ns) is its register's 623
um to the pin. The narrowest margin is ``out_ready``'s setup, 0.38 ns at
6.66 ns, eight cells over 332 um into the east FIFO's count. Release 3.0's
arcs moved by up to 0.74 ns from release 2.1's; release 4.0's move by up to
0.55 ns from release 3.0's, because every cell was placed again.

Own checks
----------

The fourteen own checks of run ``signoff-4.0``, with lines from their
reports:

- ``make clock-report``: slow register spread 0.115 ns, fast 0.137 ns,
  macros within 0.079 ns of the mean; PASS.
- ``make stage-balance-final`` (6.66 ns) and ``stage-balance-137`` (7.27
  ns): every stage 5.59 to 6.09 ns, floors 3.66 and 4.0 ns; PASS.
- ``make sram-hold``: ``func fast worst +0.151 ns at
  u_cur1.u_macro/A_DIN[49]``; ``shift fast worst +1.699 ns``.
- ``make view-check``: largest slack difference 7.6 ps (func slow), 3.3 ps
  (fast), the same under the 150 MHz constraints; ``VIEW CHECK PASS``.
- ``make spare-report``: ``SPARE PASS: 56 groups, 884 spares and 268 ties,
  all tied, largest distance 366.9 um (sdfrbpq_1)``, gates within 282.0 um.
- ``make broadcast-fanout``: ``0 registers over 32 sinks, worst 20``.
- ``make scan-check``: eight chains of 557/557/556/556/556/556/556/556
  flops flushed.
- ``make abstract-check``: ``ABSTRACT MATCH: 283 pins, outline 1829.76 x
  1224.72``.
- ``check-floorplan``, ``stage-balance`` (placed), ``utilization``
  (floorplan 52.3%, routed 57.2%), ``port-latency``, ``four-state``: pass.

``make gate-counts`` and ``make enable-counts`` run in CI: 13 of 13 runs
each.

Failed or unchecked
-------------------

- Run ``signoff-4.0-1`` (the layout of ``t4``) failed sign-off's
  parasitics check at both grades: ``1 of 45512 loaded nets have no or
  partial parasitics (unrouted or open?): _14837_``. The net's routed DEF
  path had two ``NEW`` segments that end on a four-way junction at (1678.56,
  977.34) um; sign-off's DEF reader joins a path's start to the net but not
  its end, so the segment to ``_44805_``'s input came out as a piece of its
  own. LVS and the flow's own extraction from the database read the net
  whole. ``scripts/def_paths.py`` now writes every routed net of the final
  DEF with each path starting on the net's wiring (35,148 of 45,451 nets,
  135,059 segments turned round, the same shapes); the open extraction of
  the rewritten DEF has no net in pieces and its total capacitance moved by
  0.005 pF of 462.5 pF.
- Sign-off's register spread is 0.152 ns against the tree's own budget of
  0.15 ns, which ``make clock-report`` holds (0.115 ns); the two readings of
  the same tree differ by 0.03 ns at its west end.
- No mutant draw was made of release 4.0, whose RTL is release 3.0's.
- The earlier tags were not rebuilt against release 4.0's lock, except
  ``v3.0``: ``make signoff`` at ``v3.0`` in a clean clone (run
  ``rebuild-3.0``) gave ``SIGNOFF FAIL vpa: 31 passed; failed: lock``, the
  lock check finding ``signoff/vpa150.limits.toml`` missing (1 of 31 locked
  files), with the thirteen own checks passing and the DEF unchanged (md5
  ``e727ea78``). The same was run once more at the end, after release 4.0
  (run ``rebuild-3.0-end``), with the same verdict, own checks and DEF.
- The trunk copies and the clock ECO threshold were judged on one
  placement each; the tree builder's topology changes from run to run.
