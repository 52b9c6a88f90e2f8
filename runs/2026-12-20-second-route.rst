Routed layout for the whole sign-off
====================================

Runs: ``make final``, ``make signoff-timing`` and ``make signoff`` on the
placed design of the commit that sets ``LANES_PER_ROW`` to 3, with the slew
limit and margins that the first routed layout called for. Four threads.

Stages
------

The clock tree is built from ``clk`` at the middle of the west edge, with at
most eight sinks on a leaf for the cells' fanout limit, a 130 ps slew aim and
a 120 ps skew bound. It has 1,222 buffers on eight levels, a latency of 1.54
to 1.69 ns and 147 ps of skew in the tree builder's estimate, and the 71
clock gates are balanced against the free branches. The flow frees
``scan_en`` after the mode is read, so that the shift paths into the scan
inputs get hold repair in the same session as the functional paths.

The first global route left no gcell edge over its real tracks (1,813 edges
over the adjusted capacity, all with free tracks). After repair, the
incremental route left 21 edges with more wires than free tracks, and the
detailed route cleared them in 317 s with no violation. The ECO stage found
three hold misses at the slow corner (+0.012 ns against its 0.05 ns margin)
and added 60 hold buffers, and its incremental route took 2 s.

=========================  ======  ======  =======  ======  ========
Figure (func, flow)        tree    global  detail   ECO     final
=========================  ======  ======  =======  ======  ========
setup, slow (ns)           +0.514  +0.273  +0.425   +0.425  +0.425
hold, slow (ns)            +0.117  +0.183  +0.012   +0.236  +0.236
hold, fast (ns)            +0.100  +0.101  +0.029   +0.103  +0.103
cells (no fill)            42,637  43,372  43,372   43,435  43,435
router violations                          0        0       0
antenna violations                         0        0       0
=========================  ======  ======  =======  ======  ========

Sign-off timing
---------------

``--only slack,electrical`` on the final DEF::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=7.27 setup_slack_ns=0.38237 hold_slack_ns=0.093954

=========  ================  ===============  ==============
Mode       Corner            Setup WNS (ns)   Hold WNS (ns)
=========  ================  ===============  ==============
func       slow_1p08V_125C   +0.382           +0.276
func       typ_1p20V_25C     +1.707           +0.187
func       fast_1p32V_m40C   +1.811           +0.094
shift      slow_1p08V_125C   +14.794          +0.335
shift      typ_1p20V_25C     +16.825          +0.191
shift      fast_1p32V_m40C   +17.985          +0.094
=========  ================  ===============  ==============

No endpoint misses, so the total negative slack is zero in every mode and
corner. Cell area is 647,327 um2 without fill, and with the macros'
594,039 um2 the core of 2.215 mm2 is 56.0% full.

The congestion picture (``2026-12-20-congestion.png``) is the placement's
wire demand (RUDY) drawn by ``flow/congestion_image.tcl``. It is highest at
the east face of the memory wall beside the current-row macros, where the
window and current rows meet the crossbar and alignment.
