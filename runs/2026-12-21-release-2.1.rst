Release 2.1
===========

Run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
``b75b55e``, with ``build/`` a link to an empty folder, four threads.
The run built release 2.0 from its RTL as before, signed it off with the
thirteen own checks, then made ECO 2 on its routed layout in the metal
layers, wrote the hand-off of release 2.1 and signed it off with
``signoff/vpa_eco2.toml`` and the ECO's own checks. It took 42
minutes and gave ``SIGNOFF PASS vpa: 32 passed`` with the thirteen own
checks, then ``SIGNOFF PASS vpa_eco2: 33 passed``, the record against
``runs/signoff.csv`` included, with the ECO's eleven own checks. Its base
DEF equals release 2.0's (md5 ``c42786d8c142fe8ef90304316c05fff0``), its
ECO DEF equals that of the working run ``signoff-2.1-2`` (md5
``e1a55119f4b33d671fa7bdc2d76a429f``), and its hand-off equals the views
committed under ``views/2.1/``. The view check found the views of
release 2.1 within 8.8 ps of the layout's flat timing.

What changed
------------

Release 2.1 is release 2.0 with functional ECO 2: the status beat reports
in bits [69:64] which lanes saturated in the window of its saturation
count (interface specification, Saturated lanes). The change was made on
the routed release 2.0 database without adding, removing, moving or
resizing a cell. It took 45 of the 828 spare cells (38 gates, a buffer and
6 flops), moved 30 register inputs (the 24 FIFO entry bits and 6
``out_data`` bits of [69:64]) and routed 134 nets anew in Metal1 to
Metal5, with every other wire held. The RTL, model, bench and cases of
the change are ``eco/eco2.patch``; ``rtl/`` and the rest of main stay
those of release 2.0, which the lock holds.

How the ECO was made
--------------------

The mapping and routing scripts were first tried on the release 2.0
database (the first four trials below) before the plan was written; the
plan (block specification, ECO 2 plan) was then written from what they
showed and read by a reviewer with the requirements alone, before the
release layout was made. Its eleven findings are rows E1 to E11 of
``doc/design_review.rst``, and the mapping changed by them (row E7). The steps are
scripted (block specification, Functional ECOs) and take under a minute
from the patched synthesis to the GDS. The trials, each a row of
``runs/runs.csv``:

========================  ===================================================
Trial                     What it showed, and the fix
========================  ===================================================
``eco2-route-1``          The router stopped (DRT-0073) on a spare inverter
                          whose output pin lay under a released clock wire
                          on Metal2: with every other net held, no Via1
                          fitted. The mapping now leaves out spares whose
                          pins the held wires cover (76 for outputs alone).
``eco2-route-2``          41,985 router markers, nearly all off the 5 nm
                          grid, on held wires: a patch of odd size had been
                          held 1 nm larger, since special wires need an even
                          width. Held one grid step larger, 481 markers are
                          left, all between held shapes, which stand for
                          the released wires only in that session; the
                          changed nets have none.
``eco2-equiv-1``          Sign-off's equivalence failed on 25 registers
                          (bits 64, 65, 67 to 69 of the FIFO entries and
                          ``out_data``). The cone took the status decode
                          from the layout instance that kept the synthesized
                          name, but repair had rebuilt the logic behind it,
                          and random states with every register uniform had
                          also made unequal nets look equal. The cone finder
                          now draws a quarter of the states near each bus's
                          value and half of them sparse or dense, and checks
                          every layout net it stops at by simulating the
                          routed netlist too.
``eco2-access``           The reviewer (row E7) asked for pin access on
                          every used pin. Checking lifted inputs and a
                          flop's ``D`` and ``RESET_B`` as well, ignoring
                          only a pin's own tie wire, left out 122 spares.
``signoff-2.1-1``         SIGNOFF FAIL, 31 passed: the mask fault's command
                          needed the damaged file in the copy without the
                          fault, and ``runs/signoff.csv`` had no row for
                          ``vpa_eco2``. Own checks 10 of 11:
                          ``make abstract-check`` found VDD and VSS moved in
                          the abstract's pin order, because the final
                          database had been read back from DEF. The wires
                          now go into the patched database by database
                          commands.
``signoff-2.1-2``         SIGNOFF PASS ``vpa_eco2``, 32 passed, with
                          ``--record`` (record not compared) and both faults;
                          own checks 11 of 11, the abstract equal to release
                          1.0's and ``views/2.1/vpa.lef`` equal to
                          ``views/2.0/vpa.lef``.
``release-2.1-first``     The release run of ``f63bf26``: SIGNOFF PASS for
                          ``vpa`` (32) and ``vpa_eco2`` (33), own checks 13
                          and 11. Three mutant survivors of its draw then
                          got better tests in the ECO 2 bench (verification
                          plan, Saturated lanes), so the release was run
                          again.
``release-2.1-second``    The release run of ``adf1fb0``: SIGNOFF PASS
                          ``vpa``, then SIGNOFF FAIL ``vpa_eco2`` (32
                          passed) on ``rebuilt`` alone. The committed
                          port-latency report of 2.1 counted 5,207 beats
                          that kept their spacing and the hand-off 5,210:
                          the three held-search programs emit three more.
                          Both layouts equalled the earlier ones; the report
                          was rebuilt into ``views/2.1/`` (``b75b55e``).
========================  ===================================================

Spares used
-----------

The cones of the patched synthesis, stopped at layout nets of either
polarity, held 31 gates (a221oi, a22oi, o21ai and nand gates among them);
synthesis onto the spare kinds gave 38 gates. The mapping took the
nearest free spare to the centre of what each cell connects to (median
110 um, at most 260 um), in eleven groups of the east column:

====================  =====================================================
Group                 Spares used
====================  =====================================================
east 01               2 nand2, nand3, o21ai, a22oi
east 02               inv, 2 nand2, nand3, o21ai, a22oi, buf_2, flop
comparator 00         nand2, o21ai
comparator 01         inv, 2 nand2, o21ai, a22oi, flop
lane 1 group 02       inv, nand2, o21ai, flop
lane 3 group 02       2 inv, 2 nand2, a22oi, flop
lane 3 group 03       nand2
lane 4 group 00       nand2, a22oi, flop
lane 4 group 01       2 inv, 2 nand2, a22oi, flop
lane 5 group 01       nand2
lane 5 group 02       2 nand2, o21ai
====================  =====================================================

``runs/2026-12-21-eco2-changes.png`` (``make eco-change-image
ECO_NAME=eco2``, run ``signoff-2.1-2``) draws the used spares, the moved
register inputs and the wires of the changed nets over the release 2.0
layout, with the east column enlarged.

Each of the six flops takes its reset from a block reset net with room
(4 to 8 pins after the ECO). One net of the FIFO-or-beat select was at 8
loads, so the spare ``buf_2`` of east 02 went ahead of its nearest load.
``make spare-report`` on release 2.1 lists the 45 with their nets, finds
them all connected and the other 783 tied, and measures the distance to
the free spares: two kinds now pass the aim of 300 um, ``nand2`` (314 um,
19 logic cells beyond 300 um) and ``a22oi`` (325 um, 47 cells), both in the
east column, where the next ECO has fewer of them.

Masks
-----

``make mask-report`` compared the release 2.1 GDS with release 2.0's,
layer by layer under the top cell (run ``release-2.1``)::

    layer                GDS     ECO        old      new  added  removed   XOR um2   result
    Metal1.drawing       8/0     metal  3239651  3239671    115       95     0.000  changed
    Metal2.drawing       10/0    metal  1705215  1705453    958      720   452.131  changed
    Via1.drawing         19/0    metal  1269800  1269820    115       95     4.241  changed
    Via2.drawing         29/0    metal   702625   702723    354      256    21.065  changed
    Metal3.drawing       30/0    metal   786117   786664   1128      581  1313.002  changed
    Via3.drawing         49/0    metal   385111   385274    224       61    10.004  changed
    Metal4.drawing       50/0    metal   142770   143121    502      151  2775.448  changed
    Via4.drawing         66/0    metal   186145   186171     42       16     2.094  changed
    Metal5.drawing       67/0    metal    55053    55096     67       24   285.184  changed
    MASKS PASS: 33 layers compared, 9 metal layers changed, every layer outside the metal stack is the same

Nine masks change. Metal1 and Via1 change where a used spare pin gains
or loses its access via (the Metal1 added is the via's landing on the
pin, so the XOR area of Metal1 is nil). Metal2 to Metal5 and Via2 to Via4
carry the 134 rerouted nets, 21.6 mm of wire, most of it on Metal4 (11.5
mm), which runs north-south along the east column. Activ, GatPoly, Cont,
the implants and wells, TopVia1, TopMetal1 and the texts and pins are
unchanged.

New paths
---------

``make eco-paths`` times the paths that the ECO made, each mode and corner
in a session of its own on the flow's extraction (run ``release-2.1``):

=====  ======  ==============================  =========  ========
Mode   Corner  Paths                           Setup, ns  Hold, ns
=====  ======  ==============================  =========  ========
func   slow    lanes to the flags              1.892      0.893
func   slow    flags to out_data and the FIFO  3.195      1.120
func   slow    any path into the moved inputs  1.161      0.868
func   fast    lanes to the flags              4.973      0.333
func   fast    flags to out_data and the FIFO  5.507      0.400
func   fast    any path into the moved inputs  4.655      0.312
shift  slow    lanes to the flags              34.622     0.893
shift  fast    any path into the moved inputs  37.385     0.312
=====  ======  ==============================  =========  ========

Before and after
----------------

Sign-off's figures of release 2.0 (run ``release-2.0``) and release 2.1
(run ``release-2.1``):

===========================================  ==============  ==============
Figure                                       Release 2.0     Release 2.1
===========================================  ==============  ==============
Setup, func, slow / typical / fast           0.423 / 1.700 /  0.424 / 1.700 /
                                             1.809 ns        1.809 ns
Hold, func, slow / typical / fast            0.348 / 0.212 /  0.348 / 0.212 /
                                             0.112 ns        0.113 ns
Setup, shift, slow / typical / fast          13.866 / 16.257  13.866 / 16.257
                                             / 17.605 ns     / 17.605 ns
Hold, shift, slow / typical / fast           0.348 / 0.212 /  0.348 / 0.212 /
                                             0.112 ns        0.113 ns
Register spread (clock skew)                 0.128 ns        0.130 ns
Port skew                                    0.059 ns        0.039 ns
Cells placed, cell area                      44,719,         44,719,
                                             663,002 um2     663,002 um2
Wire length, vias                            2,927,856 um,   2,943,915 um,
                                             333,545         333,852
Power on the workload, clock                 68.29, 6.96 mW  68.30, 6.96 mW
Static IR drop                               0.084%          0.084%
Cells added, removed, moved, resized         -               0, 0, 0, 0
Nets rerouted                                -               134
DRC, LVS, antennas                           0, clean, 0     0, clean, 0
Mutants (all, control)                       30 of 30,       29 of 30,
                                             19 of 20        19 of 20
===========================================  ==============  ==============

The mutants of release 2.1 are drawn from the east port and the top
(verification plan, Saturated lanes), so they are not the same draw as
release 2.0's.

Setup from release 1.1 to 2.0
-----------------------------

The review of release 2.0 asked why setup at the slow corner fell from
+0.775 ns (release 1.1) to +0.423 ns. Sign-off's own database, SPEF and
SDC of both releases were timed again with OpenSTA and gave its slacks to
the last digit. The worst functional paths of 2.0 are the crossbar stage,
from the bank capture registers into the lanes' ``v2_x``::

    signoff-full/timing/func/slow_1p08V_125C/sta.tsv (release 2.0, then release 1.1)
    slack max setup 0 0.423381 lane_slice[0].u_lane.v2_x[17]$_DFF_PP0_/D bank_capture[2].v1_row_part[6]$_DFF_PP0_/Q
    slack max setup 0 0.774632 bank_capture[1].v1_row_part[19]$_DFF_PP0_/D u_bank1.u_macro/A_DOUT[19]

The ten worst reach their endpoints with 0.42 to 0.49 ns, against 0.97 to
1.20 ns for the same endpoints in 1.1. Their data paths are 0.55 to 0.69
ns longer. The clock is not the cause (launch and capture both move by
0.03 to 0.09 ns, the skew by under 0.05 ns, and none of the leaves that
the clock step delayed is on them), nor is any spare, hold cell or
extraction difference: no spare or ``dlygate4sd*`` cell lies on them, and
sign-off extracts both releases with the kit's cut resistance.

The loss comes from the global route step's setup repair. In the flow's
own data-only view, the crossbar stage kept 1.017 ns after the clock tree
and 0.633 ns after global route in release 2.0, against 0.986 ns in 1.0.
The repair resized 1,816 cells (781 down) in 2.0 and 351 (192 down) in 1.0,
most of them on paths that met, and four cells of the worst path were
downsized there and stayed so. Putting the 701 downsized cells back to
their sizes after the clock tree, in sign-off's session with the same
SPEF, raised the worst slack from 0.423 to 0.612 ns, so that step alone
costs 0.19 of the 0.35 ns. It started because the flow's functional
session times ``scan_en`` into the clock gates' ``SCE`` once the tree is
built (it frees ``scan_en`` so that the shift paths get hold repair), and
that path, which sign-off never times in this mode, read 0.165 ns after
global route in 2.0, inside the repair's 0.15 ns margin; in 1.0 the flow's
worst path there read 0.467 ns.

This is a weakness of the flow, present since release 1.0, which the
layout of 2.0 set off. It is not a defect of the released layout: every
path meets sign-off with 0.42 ns or more, and the flow aims at 0.15 to
0.2 ns. The base is therefore not changed in this release, which would
also have moved the start of ECO 2. For the next base revision, the setup
repairs should keep ``scan_en`` held at 0 and free it for hold repair
only, or run the global route repair on failing paths alone; neither was
run. Not separated: why the ``scan_en`` path read 0.165 ns in 2.0
against 0.467 ns in 1.0, and the other 0.16 ns of the loss (the clock tree
step, the buffers added at global route, the new synthesis); only the
slow corner in the functional mode was examined.

Not checked, or open
--------------------

- The first mutant draw of the ECO's configuration caught 26 of 30 and 19
  of 20 in control logic. Three survivors got better tests (a check of
  ``out_data`` while ``out_valid`` is low, and held-search programs); two in
  the top are listed in the verification plan without a test.
- Capture patterns and a fault coverage figure for release 2.1 do not
  exist in this project; the six spare flops now capture logic (row E5).
- Two spare kinds pass the 300 um aim after the ECO (above).
- Density rules are not run, and the SRAM insides are black boxes to DRC
  and LVS, as in release 2.0.
- The flag cases run with ``out_ready`` high or paused, never under the
  random back-pressure runs (verification plan, Saturated lanes).
