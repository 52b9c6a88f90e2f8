Release 2.0
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``87da748``, with ``build/`` a link to an empty folder, four threads. The
run synthesized the release 2.0 RTL (release 1.0's with ECO 1 folded in),
built the layout through the GDS with the spare cells, the clock gate lift
and the hold ECO at the fast corner, wrote the hand-off, ran the sign-off
of ``signoff/vpa.toml`` with the release bars and then the thirteen own
checks. It took 19 minutes. Its DEF equals that of the working run
``signoff-2.0-3`` byte for byte (md5 ``c42786d8c142fe8ef90304316c05fff0``), and the hand-off equals
the views committed under ``views/2.0/``.

What changed
------------

Release 2.0 is a new implementation of ``vpa``. The RTL is that of release
1.1. The floorplan keeps release 1.0's core, which the larger netlist would
have grown past the die-area limit (1,832.64 um wide), so the abstract is
release 1.0's (``make abstract-check``). Placement fixes 56 spare groups
after the first global placement (block specification, Spare cells). After
the detailed route, a clock step lifts late gates and delays early leaves
on the routed tree, and a hold step at the fast corner alone pads the SRAM
inputs to 0.15 ns and repairs any other endpoint under 0.05 ns.

How the layout got there
------------------------

Each trial is a row of ``runs/runs.csv``. The spread is the register
arrival spread at the slow corner on the flow's extraction, but for
``signoff-2.0-1``, where it is sign-off's; until ``signoff-2.0-3`` the
flow's extraction took the platform's cut resistance (below). The reach is
the largest distance from a logic cell to a spare gate.

==========================  ==============================================  ========  ===========
Trial                       Change                                          spread    spare reach
==========================  ==============================================  ========  ===========
``trial-2.0-base``          release 1.1 RTL, outline derived, no spares     -         -
``trial-2.0-units``         56 groups by k-means in each unit's main area   0.182 ns  520 um
``trial-2.0-trim``          8 covering groups with flops, leaf trim on the  0.233 ns  262 um
                            tree's estimate
``trial-2.0-cover10``       10 covering groups with flops                   0.254 ns  262 um
``trial-2.0-cover12``       12 covering groups without flops                0.315 ns  298 um
``trial-2.0-channel-c``     channel C kept free of spares                   0.146 ns  298 um
``signoff-2.0-1``           sign-off of that layout                         0.185 ns  298 um
``signoff-2.0-2``           pin snapped, tie nets renamed, gate lift        0.286 ns  284 um
``signoff-2.0-3``           kit's cut resistance, full hold ECO             0.141 ns  284 um
==========================  ==============================================  ========  ===========

Three causes decided it. Spares in channel C sat beside the clock trunk
to the west column and cost the tree its balance, so that channel keeps
none. The covering groups' flops drew the tree out to them, so they carry
none. And the database held the platform's cut resistance, a tenth of the
kit's (2 ohm for a via between Metal1 and Metal5 where the kit's LEF gives
20, and no value for Via3 in the LEF at all), so every extraction of the
flow read resistive clock nets short. Sign-off run ``signoff-2.0-2`` showed
it: hold failed by 0.015 ns on a scan link between bank capture registers
where the flow read +0.063 ns, and one clock net read 1,135 ohm in
sign-off and 486 ohm in the flow::

    FAIL  slack        37 of 39 items passed
          fail hold/func/fast_1p32V_m40C: -0.015123 ns (at least 0),
          bank_capture[1].v1_row_part[40]$_DFF_PP0_/Q to
          bank_capture[0].v1_row_part[38]$_DFF_PP0_/SCD

With the kit's values set after the platform's in every script, the routed
tree read 0.196 ns before the clock step and 0.141 ns after it, sign-off
read 0.128 ns, and hold passed with 0.112 ns.

Sign-off run ``signoff-2.0-1`` also found that the spares' tie nets shared
their ties' names, which a Verilog netlist cannot hold (equivalence, gate
simulation, power and parasitics could not read it), and ``make
abstract-check`` found ``out_data[95]`` one track off release 1.0's
abstract, because the kept core height differed from the derived one in
its last bit. Both are fixed in the flow.

Register spread
---------------

The tree's own aim is 0.12 ns at every corner. It is missed by 8 ps at the
slow corner at sign-off (0.128 ns; 0.141 ns on the flow's extraction) and
by 1 ps at the fast corner on the flow's extraction (0.121 ns); the typical
corner was not measured by the own report. The three attempts:

1. Release 1.0 balanced the tree on wires priced by the extraction rules
   with the strongest buffer at the root (``runs/2026-12-20-clock-tree.rst``):
   0.145 ns at sign-off.
2. Release 1.1 gave ECO 1's new flops leaves of their own and re-clustered
   them after legalization: 0.159 ns.
3. Release 2.0, from the routed tree's worst pairs: the gated branches west
   of the array against the ungated leaves in the east column. A leaf trim
   on the tree's placement estimate helped on one placement (0.146 to
   0.135 ns) and hurt on the next (0.358 ns against 0.436 ns untrimmed),
   because the estimate did not see what routing adds west of the memory
   wall. The step that stands works on the routed and extracted tree
   (``flow/clock_eco.tcl``): it delayed 29 early leaves and lifted no gate
   on this layout, 0.196 to 0.141 ns on the flow's extraction, 0.128 ns at
   sign-off.

What is left lies within the step's 0.08 ns threshold of the mean. A lower
threshold, which would delay more leaves and widen the clock power, was not
tried.

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  lvs          13 of 13 items passed, 545 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  mutants      2 of 2 items passed, 829 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 62 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mb_cycles=2718 synth_cells=34087 die_area_um2=2.2409e+06 core_area_um2=2.2154e+06
      cell_area_um2=6.63e+05 wire_length_um=2.9279e+06 power_mw=68.29 period_ns=7.27
      setup_slack_ns=0.42338 hold_slack_ns=0.11197 timed_endpoints=27357 exceptions=8
      excepted_endpoints=8786 max_delays_ns=22
    SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels

The ``record`` check compared the figures with ``runs/signoff.csv``,
recorded by run ``signoff-2.0-3`` at the same layout. ``signoff/pending``
is empty. The first release run, of commit ``9c32d52`` (``release-2.0-try``),
had the same layout and figures and failed only the faults check: the
SRAM hold fault's command held back a table (``make -o``) that the copy
without the fault did not have, so the report found none. Commit
``87da748`` lets the command build it.

Own checks
----------

All thirteen passed on the release layout::

    check-floorplan        918 passed, 0 failed
    stage-balance          9 passed, 0 failed (placed)
    stage-balance-final    9 passed, 0 failed (routed, 5.13 to 6.66 ns)
    utilization            0.5208 floorplan, 0.5488 placed, 0.5674 routed: PASS
    broadcast-fanout       0 registers over 32 sinks, worst 20: PASS
    clock-report           register spread 0.141 ns slow, 0.121 ns fast: PASS
    port-latency           PASS: 0 misses
    scan-check             8 passed, 0 failed (8 chains, longest 555)
    four-state             FOUR-STATE PASS
    view-check             largest difference 0.0089 ns (func slow): VIEW CHECK PASS
    sram-hold              SRAM HOLD PASS: every SRAM input at least 0.10 ns at the fast corner
    spare-report           SPARE PASS: 56 groups, 828 spares and 268 ties, all tied
    abstract-check         ABSTRACT MATCH: 283 pins, outline 1829.76 x 1224.72
    own checks: 13 passed, 0 failed

Before and after
----------------

=================================  ======================  ======================
Figure                             Release 1.1             Release 2.0
=================================  ======================  ======================
cells, synthesized                 34,087                  34,087
cells, placed (no fill)            42,510                  44,719
spare cells                        none                    828 and 268 ties
setup, func, slow / typ / fast     +0.775 / +1.671 /       +0.423 / +1.700 /
                                   +1.788 ns               +1.809 ns
hold, func, slow / typ / fast      +0.281 / +0.149 /       +0.348 / +0.212 /
                                   +0.063 ns               +0.112 ns
setup, shift, slow / fast          +14.163 / +17.750 ns    +13.866 / +17.605 ns
hold, shift, slow / fast           +0.322 / +0.107 ns      +0.348 / +0.112 ns
hold at the SRAM inputs, fast      +0.063 ns (sign-off)    +0.150 ns (own report),
                                                           over +0.112 (sign-off)
power (workload) / clock power     66.93 / 6.20 mW         68.29 / 6.96 mW
static IR drop                     0.764 mV (0.064%)       1.008 mV (0.084%)
register spread, slow corner       0.159 ns                0.128 ns
router map peak                    130% (release 1.0)      135% on Metal3 at
                                                           x 864, y 598 um
utilization after routing          55.7%                   56.7%
scan chains                        7 x 549, 1 x 550        5 x 555, 3 x 554
=================================  ======================  ======================

The router map is a new global route of the placed cells with the flow's
layer adjustments (``make congestion-map``, picture
``runs/2026-12-21-router-congestion-2.0.png``). Its peak stays at the east
face of the memory wall, where channel C's buses leave the wall, and no
spare sits there. The detailed route ended with no violation. The clock
power rose by 0.76 mW: 44 spare flops on the tree, most on leaves of their
own, and the 29 delay buffers of the clock step.

``.ci/run`` in a clean clone of ``87da748`` with an empty ``HOME`` passed 10
of 10 steps in 345 s.

Not checked
-----------

The density rules are not run by the decks, and the insides of the SRAM
masters are black boxes. No metal-only ECO has been made with the spares,
so their use (review rows S3, S4 and S10) rests on the plan and the spare
report, not on a run. The spare report measures straight-line distances.
The hold step's margin of 0.05 ns for the endpoints other than the SRAM
inputs was chosen, not derived; sign-off read 0.112 ns at the worst one.
