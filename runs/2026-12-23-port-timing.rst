Port timing on the routed wires and coverage in CI
==================================================

After release 7.0 two own checks measured less than they claimed. The
port-latency report timed the routed block without its wires, and CI ran
the bench and the mutant draw but not coverage. The RTL, the constraints
and both layouts of release 7.0 stay as they are. What changed is the
port-latency report, its check and the views that hold it, and the CI
step. Every run below used four threads a run.

The port-latency report
-----------------------

``flow/port_timing.tcl`` ran ``extract_parasitics`` without ``-for_timing``
and did not write and read back the SPEF, so the timer never took the
extraction. It also read the mode before the extraction, so the SDC's
``at_mean_arrival`` chose its reference register with no wires. Every port
path and the clock tree were therefore timed with no wire at all. The
script had not changed since it first timed the routed layout, so the
reports of releases 4.0 to 6.1 have the same flaw. They stay as released.
No other script of ``flow/`` or ``scripts/`` times after an extraction that
it does not hand over: each one extracts with ``-for_timing`` or writes and
reads back the SPEF. ``flow/handoff_corner.tcl`` only writes the SPEF that
the hand-off's sessions read.

The check came first (commit ``ef14d0a``). ``make port-latency`` now
measures the layout's mean register arrival at the slow corner with the
hand-off's own scripts, each in a session of its own: the extraction is
written by ``flow/handoff_corner.tcl`` and read back by
``flow/handoff_arrival.tcl``. ``scripts/port_latency.py`` fails when the
reference register's arrival, midway between early and late as the mean
is taken, lies more than 0.01 ns from that mean. The layouts were rebuilt
from committed files in the working tree (DEF md5 ``9aeb937f`` and
``90fa2bcf``, release 7.0's). On the script as it was, the check failed
on both (run ``port-latency-before``)::

    released block: budgets count from the clock of u_east_port.v5_out[25]$_DFF_PP0_/CLK, late 1.394 ns, early 1.216 ns
    mean register arrival on the written extraction 1.773 ns, reference midway 1.305 ns, difference -0.467 ns (tolerance 0.010 ns)
    MISS the reference clock arrives at 1.305 ns midway between early and late, the layout's mean register arrival is 1.773 ns: the port timing is not on the layout's wires
    vpa_small: ... reference midway 1.054 ns, mean 1.654 ns, difference -0.600 ns: MISS

The mend (commit ``69608ff``) extracts with ``-for_timing`` and reads the
mode after the extraction (run ``port-latency-after``)::

    released block: budgets count from the clock of u_sequencer.command[22]$_DFF_PP0_/CLK, late 1.893 ns, early 1.653 ns
    mean register arrival on the written extraction 1.773 ns, reference midway 1.773 ns, difference +0.000 ns (tolerance 0.010 ns)
    PASS: 0 misses
    vpa_small: motion_slice[1].u_motion.m2_difference[47]$_DFF_PP0_/CLK, late 1.760 ns, early 1.548 ns,
    mean 1.654 ns, midway 1.654 ns: PASS

A first trial of the check held the reference register's late arrival to
the mean. On the mended script it failed by +0.120 ns, because the mean is
taken midway between the derated early and late arrivals. The check now
compares like with like, and that trial's figures are not kept.

The fault ``port_timing_no_wires`` of ``signoff/vpa_block.toml`` puts the
old script back. Each sign-off run of the released block then sees the
check fail. In run ``signoff-7.0-ports-a`` (commit ``6f30d9b``) the fault
itself failed in ``vpa`` and ``vpa150``. Sign-off's copy held no bench run
logs, so ``make port-latency`` stopped at "no run logs in
build/ci/bench/bench" before it timed anything. The fault now removes the
bench run and runs it again (commit ``d2afc04``). ``signoff run
signoff/vpa.toml --only faults`` in that clone then passed 12 of 12 in
112 s, and the fault's report ended in the miss above.

Port figures
------------

The cycle figures are as before: vector 5 cycles, motion 4, 1,952 beats
exactly at their edge. Narrowest port margins in ns, slow corner, from
``views/7.0/port_latency.rpt`` and ``views/7.0/vpa_small/port_latency.rpt``
before and after the mend, sign-off's ``sta.tsv`` of run
``signoff-7.0-ports`` and ``make port-arcs`` on the hand-off:

=========================  ==============  ==============  ==============  ==============
Port, layout, period       Report before   Report after    Sign-off        Views
=========================  ==============  ==============  ==============  ==============
``out_ready``, released,   1.009           0.379           0.428           0.427
6.66 ns
``out_valid``, released,   1.929           0.836           0.955           0.928
6.66 ns
``out_ready``,             1.474           0.720           0.728           0.752
``vpa_small``, 7.27 ns
``out_valid``,             2.509           1.682           1.762           1.841
``vpa_small``, 7.27 ns
=========================  ==============  ==============  ==============  ==============

The report counts its budgets from the register nearest the mean at the
slow corner, with that register's derated late arrival for inputs and its
early arrival for outputs. Sign-off counts from a register that it chooses
over three corners (``u_west_port.skid_second_data[90]`` in the released
block, ``m1_sinit[8]`` in ``vpa_small``), and the views count from the
mean itself. The report is within 0.12 ns of sign-off on every row. It is
within 0.16 ns of the views, which is more than ``vpa_small``'s register
spread of 0.147 ns on its ``out_valid`` row. That row is listed in
``tb/pending`` as ``port-latency-reference``.

Coverage in CI
--------------

The ``ci-function`` step now runs ``--only
lock,design,bench,coverage,mutants``, so coverage is measured and judged
on every landing (commit ``a6315f6``). Sign-off judges all runs together
there, and the design's own bench alone binds at a release. Run
``ci-7.0-coverage``: ``.ci/run`` in a clean clone of commit ``68a702d``
with an empty HOME, started beside the first release-mode sign-off trial
(stopped after 11 minutes, before its checks ended, so that the fault
could be added), passed 16 of 16 steps in 662 s. Its ``ci-function`` step
took 192 s::

    PASS  coverage     3 of 3 items passed, 55 s
    lines 100 % (at least 90), 885 of 885 covered
    branches 100 % (at least 90), 305 of 305 covered
    note: lines: 99.7% by the design's own bench alone, which is what binds at a release
    note: branches: 99.7% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 191 s (28 of 30, 20 of 20)

Run ``ci-7.0-ports``: ``.ci/run`` in a clean clone of commit ``daaaec2``,
the record and documents of this change, with an empty HOME and nothing
else running, passed 16 of 16 steps in 713 s.

Sign-off
--------

Run ``signoff-7.0-ports``: ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit ``d2afc04`` beside the working one, with ``build/`` a
link to an empty folder and nothing else running. It synthesized the RTL,
built both layouts through the GDS and their hand-offs, and ran the three
configurations side by side, the memory test's power and both layouts' own
checks. It took 35 minutes::

    test power: vpa150_test: 28.24 mW (macros 15.94, clock 5.47), IR drop 0.078%, over 89111 ns
    test power: vpa_test: 25.87 mW (macros 14.60, clock 5.01), IR drop 0.072%, over 97273 ns
    test power: vpa_small_test: 25.83 mW (macros 14.60, clock 4.92), IR drop 0.048%, over 97273 ns
    TEST POWER PASS
    own checks, vpa: 19 passed, 0 failed
    own checks, vpa_small: 13 passed, 0 failed
    sign-off, vpa150: SIGNOFF PASS vpa150: 32 passed; not applicable: frozen, levels
    sign-off, vpa: SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels
    sign-off, vpa_small: SIGNOFF PASS vpa_small: 32 passed; not applicable: frozen, levels
    own checks: passed

The faults check passed 12 of 12 in ``vpa`` and ``vpa150``,
``port_timing_no_wires`` included. The routed DEFs are md5 ``9aeb937f`` and
``90fa2bcf``, those of release 7.0, and every figure of the three runs
equals run ``release-7.0``'s: setup +0.308, +0.918 and +0.364 ns, hold
+0.118, +0.118 and +0.117 ns, power 54.67, 50.08 and 50.93 mW, cell area
680,100 and 672,370 um2. The hand-offs equal ``views/7.0/`` and
``views/7.0/vpa_small/`` with the rebuilt port-latency reports, so the
views of release 7.0 are renewed in that one file each. Tag ``v7.0`` stays
on commit ``77a308b``.

The first run at commit ``6f30d9b`` (run ``signoff-7.0-ports-a``, 33
minutes) passed the same figures and own checks. It failed only the
faults check of ``vpa`` and ``vpa150`` (31 of 32 passed), on the fault
above.

Documents
---------

The interface specification now states the reset's clock edges, which
packets the DMA sends again after a reset, the issue edge behind a
program, test or load, the N = 0 load without ``in_last``, the label after
reset and what a memory test leaves alone. The integration notes point to
those statements. They name the current release's port-latency reports
and give sign-off's, the views' and the reports' port margins.
