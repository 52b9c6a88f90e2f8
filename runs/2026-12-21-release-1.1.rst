Release 1.1
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``7e03147``, with ``build/`` a link to an empty folder, four threads. The
run synthesized the frozen RTL and built the release 1.0 layout through the
GDS, applied ``eco/eco1.patch`` to a copy of the tree, synthesized it,
patched the routed release 1.0 layout, wrote both hand-offs, ran the
sign-off of ``signoff/vpa.toml`` and then of ``signoff/vpa_eco1.toml`` with
the release bars, and ran the own checks on both layouts. It took
34 minutes.

The release 1.0 DEF equals that of runs ``signoff-6`` and ``release-1.0``
byte for byte. The ECO DEF equals that of run ``signoff-eco1-2``. Both
hand-offs equal the views committed under ``views/`` and ``views/1.1/``.

Sign-off
--------

Release 1.0::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        39 of 39 items passed, 254 s
    PASS  lvs          13 of 13 items passed, 564 s
    PASS  clocks       10 of 10 items passed, 628 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  drc          3 of 3 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 38 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mb_cycles=2718 synth_cells=33882 die_area_um2=2.2409e+06
      core_area_um2=2.2154e+06 cell_area_um2=6.362e+05 wire_length_um=2.875e+06
      power_mw=66.778 period_ns=7.27 setup_slack_ns=0.77462 hold_slack_ns=0.063421
    SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels

Release 1.1::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         1 of 1 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  slack        39 of 39 items passed, 195 s
    PASS  frozen       6 of 6 items passed, 293 s
    PASS  clocks       10 of 10 items passed, 404 s
    PASS  lvs          13 of 13 items passed, 566 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  drc          3 of 3 items passed, 809 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mb_cycles=2718 synth_cells=34087 die_area_um2=2.2409e+06
      core_area_um2=2.2154e+06 cell_area_um2=6.4043e+05 wire_length_um=2.91e+06
      power_mw=66.93 period_ns=7.27 setup_slack_ns=0.77463 hold_slack_ns=0.063421
    SIGNOFF PASS vpa_eco1: 32 passed; not applicable: levels, faults

Both ``record`` checks compared the figures with ``runs/signoff.csv`` (rows
``vpa`` of run ``signoff-6`` and ``vpa_eco1`` of run ``signoff-eco1-2``) and
found them within their bars. ``signoff/pending`` is empty.

Own checks
----------

All ten own checks passed on the release 1.0 layout (floorplan check of
918 items, placed and routed stage balance, utilization, broadcast fan-out,
clock report, port latency, scan flush, four-state reset, view check) and
all seven on the release 1.1 layout (routed stage balance, broadcast
fan-out, clock report, port latency, scan flush of the eight new chains,
four-state reset of the patched RTL, view check)::

    largest slack difference, view against layout (tolerance 0.012 ns):
      release 1.0: func slow 0.0090, fast 0.0035 ns
      release 1.1: func slow 0.0092, fast 0.0035 ns
    sign-off, release 1.0: SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels
    sign-off, ECO 1: SIGNOFF PASS vpa_eco1: 32 passed; not applicable: levels, faults
    own checks, release 1.0: 10 passed, 0 failed
    own checks, ECO 1: passed

Every stage ran once. The signature fault that redid the clock tree and
global route during the own checks of run ``signoff-6`` is gone.

Before and after
----------------

=============================  ===================  ===================
Figure                         Release 1.0          Release 1.1
=============================  ===================  ===================
cells, synthesized             33,882               34,087
cells, placed (no fill)        42,226               42,510
setup, func, slow / typ / fast +0.775 / +1.671 /    the same
                               +1.788 ns
hold, func, slow / typ / fast  +0.281 / +0.149 /    +0.281 / +0.149 /
                               +0.063 ns            +0.063 ns
setup, shift, slow / fast      +14.163 / +17.750 ns the same
hold, shift, slow / fast       +0.338 / +0.106 ns   +0.322 / +0.107 ns
power (workload)               66.78 mW             66.93 mW
static IR drop                 0.764 mV (0.064%)    0.764 mV (0.064%)
scan chains                    4 x 546, 4 x 545     7 x 549, 1 x 550
=============================  ===================  ===================

``.ci/run`` in another clean clone of the same commit, with an empty
``HOME``, passed 11 of 11 steps in 434 s (ECO 1's patched bench with
mutants took 135 s of it).

Not checked
-----------

The release 1.0 items stand as its record gives them: the density rules,
the kit's extra DRC rules, the insides of the SRAM masters, glitch power,
and 30 compare points of the RTL check that rest on random cycles. The
same holds for release 1.1. ECO 1 adds its own open items, which its record
lists: no spare cells in the base, the larger register spread (0.159 ns),
and the cone finder's reliance on sign-off's equivalence check.
