Release 1.0
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``4cb9a1a``, with ``build/`` a link to an empty folder, four threads. The
run synthesized the RTL, built the layout through the GDS, wrote the
hand-off, ran sign-off with the release bars and then the ten own checks.
It took 20 minutes.

The routed DEF equals that of run ``signoff-6`` byte for byte, and the
hand-off's LEF, four Liberty views and port-latency report equal the files
committed under ``views/``. The GDS differs only in its header.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        39 of 39 items passed, 289 s
    PASS  clocks       10 of 10 items passed, 404 s
    PASS  lvs          13 of 13 items passed, 612 s
    PASS  ir           2 of 2 items passed, 821 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 39 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mb_cycles=2718 synth_cells=33882 die_area_um2=2.2409e+06
      core_area_um2=2.2154e+06 cell_area_um2=6.362e+05 wire_length_um=2.875e+06
      power_mw=66.778 period_ns=7.27 setup_slack_ns=0.77462 hold_slack_ns=0.063421
    SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels

``record`` compared the run's figures with ``runs/signoff.csv`` of run
``signoff-6`` and found all 16 within their bars. ``rebuilt`` found the
committed views equal to the hand-off that the run built.

Own checks
----------

All ten passed: floorplan check (918 items), placed and routed stage
balance, utilization, broadcast fan-out, clock report, port latency, scan
flush (8 chains), four-state reset and the view check::

    largest slack difference, view against layout (tolerance 0.012 ns):
      func  slow  0.0090 ns
      func  fast  0.0035 ns
      shift slow  0.0090 ns
      shift fast  0.0035 ns
    VIEW CHECK PASS: 0 misses
    sign-off: SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels
    10 passed, 0 failed

``.ci/run`` in another clean clone of the same commit, with an empty
``HOME``, passed 10 of 10 steps in 288 s.

Not checked
-----------

As sign-off's notes say: the kit's extra DRC rules, left out of a release of
over 10,000 cells; the density rules; the insides of the four SRAM masters;
glitch power; 30 of 15,284 RTL compare points, which rest on 20,000 random
cycles; equivalence with ``scan_en`` high; the ``shift`` mode's search for
crossings. One control mutant survives (``m1_valid`` of motion unit 1,
never reset). The register spread misses the tree's 0.12 ns aim at the
slow corner (0.145 ns), as the clock-tree record explains.
