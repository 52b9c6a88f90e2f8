Integration notes
=================

These notes are for the chip team that places ``vpa``. The interface
specification gives the behaviour at the ports. The current release is
7.0: base revision 7.0, release 6.1's function with a smaller netlist, in
the released block's layout at both speed grades and in the small-outline
derivative ``vpa_small``. The sections after it describe the earlier
releases, and the general sections from Hand-off views on hold for all of
them unless they say otherwise.

Release 7.0
-----------

Release 7.0 behaves at the ports exactly as releases 6.0 and 6.1,
including the ``TEST`` packet and the memory test beat, which comes at the
same edge (13,317 cycles after the header) with the same fields. The area
saving of the memory test (fewer copies of its pattern registers, one
register stage less before the compare, six-bit first failing addresses
of the current macros, whose upper bits were always zero) changes nothing
at the ports. Both layouts were synthesized and laid out again, so each
is a new netlist in the same outline.

Both layouts are drop-in replacements: the released block for releases
4.0 to 6.1 (die 1,829.76 x 1,224.72 um) and ``vpa_small`` for releases
5.0 to 6.1 (die 1,646.40 x 1,096.20 um), with the same pins, supply
straps and abstracts (``make abstract-check``: pin order and shapes
equal; only the antenna areas in the LEF moved). Their timing is not a
drop-in. Read the views in ``views/7.0/`` and ``views/7.0/vpa_small/``,
take the new hand-off constraints (the mean clock arrival in
``vpa_func_slow.sdc`` is 1.7729 ns in the released block, 1.6867 ns in
6.0, and 1.6542 ns in ``vpa_small``, 1.5525 ns in 6.1), generate the scan
patterns again from the new ``vpa_scan_chains.txt``, and take a
metal-only change from the new spare reports. ``views/6.0/`` and
``views/6.1/`` stay as released.

The timing views moved as follows at each table's second point (slow
corner, ``func``; ``make port-arcs`` with ``PORT_ARCS_REFERENCE`` set to
the earlier views), in ns, median and range:

==========================  ========================  ========================  ========================
Arc                         Released block vs 6.0     ``vpa_small`` vs 6.1      ``vpa_small`` vs 6.0
                            and 6.1
==========================  ========================  ========================  ========================
``in_data`` setup           -0.145 (-0.447 to         -0.157 (-0.749 to         -0.157 (-0.934 to
                            +0.142)                   +0.274)                   +0.104)
``in_valid``, ``in_last``   -0.169 (-0.208 to         -0.271 (-0.365 to         -0.265 (-0.322 to
setup                       -0.129)                   -0.178)                   -0.208)
``in_ready`` output         +0.377                    -0.060                    -0.017
``out_data`` output         +0.113 (-0.152 to         +0.055 (-0.386 to         +0.031 (-0.483 to
                            +0.620)                   +0.338)                   +0.277)
``out_ready`` setup         -0.117                    -0.152                    +0.187
``out_valid`` output        +0.325                    -0.019                    -0.007
==========================  ========================  ========================  ========================

Every group stays within its budget. The narrowest margins in the views are
``out_ready``'s input setup (0.43 ns at 6.66 ns and 1.04 ns at 7.27 ns on
the released block, 0.75 ns on ``vpa_small``) and ``out_valid``'s
clock-to-output (0.93 and 1.54 ns on the released block, 1.84 ns on ``vpa_small``).
Sign-off (run ``signoff-7.0-ports``) gives 0.43, 1.04 and 0.73 ns for
``out_ready`` and 0.96, 1.57 and 1.76 ns for ``out_valid``. The port-latency
reports, which that run built equal to the committed ones, give 0.38 and
0.84 ns for the released block at 6.66 ns and 0.72 and 1.68 ns for
``vpa_small`` (Port timing, below). The released block's ``out_valid``
margin at 6.66 ns fell from 1.17 ns, because its path from the reset
synchronizer in the west column to the east edge (1,840 um) now arrives 0.33
ns later.

Release 6.1
-----------

Release 6.1 has release 6.0's RTL and behaviour at the ports. The released
block is release 6.0's layout, unchanged: use ``views/6.0/``. The
derivative ``vpa_small`` was laid out again from the clock tree onwards,
because the tree's first root buffer drove nothing and is now removed. Its
views are in ``views/6.1/vpa_small/``; ``views/6.0/vpa_small/`` stays as
released.

The derivative of release 6.1 is a drop-in replacement for release 6.0's
and 5.0's ``vpa_small``: the same die (1,646.40 x 1,096.20 um), pins,
supply straps and abstract (pin order and shapes equal; only the antenna
metal areas of the LEF moved). Its timing is not a drop-in: read the new
views, take the new hand-off constraints (the mean clock arrival in
``vpa_func_slow.sdc`` is 1.5525 ns, 1.6059 ns in 6.0), generate the scan
patterns from ``views/6.1/vpa_small/vpa_scan_chains.txt``, and take a
metal-only change from the new spare report. Against
``views/6.0/vpa_small/`` (``make port-arcs LAYOUT=vpa_small
PORT_ARCS_REFERENCE=views/6.0/vpa_small``, slow corner, func, at each
table's second point), ``in_data`` setup moved by -0.49 to +0.21 ns
(median +0.01 ns), ``out_data`` clock-to-output by -0.49 to +0.30 ns
(median -0.02 ns), ``out_ready`` setup by +0.34 ns and the other
handshakes by under 0.05 ns. Every group stays within its budget; the
narrowest margins are ``out_ready``'s input setup (0.70 ns) and
``out_valid``'s clock-to-output (1.72 ns) at 7.27 ns.

Release 6.0's derivative views were right. Its own view check read
``scan_out[5]`` and ``out_data[72]`` up to 15.6 ps off because it left out
the output pins' own capacitance (View check, below); with it, release
6.0's views agree within 6.1 ps and release 6.1's within 4.8 ps.

Release 6.0: the memory self-test
---------------------------------

Base revision 6.0 adds a self-test of the eight memories, started by a
``TEST`` packet (type 8) on the west stream and reported by one memory test
beat (type 4) on the east stream (interface specification, Memory
self-test). No port is added, and every other packet and beat behaves as in
releases 4.0 and 5.0, at the same edges. Both layouts are new, because the
netlist changed; each keeps its outline, core and pins.

Using the test:

- Send the ``TEST`` header with ``in_last`` high and N = 0 while
  ``test_mode`` and ``scan_en`` are low. A ``TEST`` with N > 0 or without
  ``in_last`` counts as a malformed packet, as a ``START`` would.
- The test takes 13,317 cycles from the header's transfer to the beat in
  ``out_data`` (96.9 us at 137.5 MHz, 88.7 us at 150 MHz). Packets sent
  meanwhile wait in the skid buffer, and ``in_ready`` falls once it is full.
- Bit m of the beat's ``[7:0]`` is 1 when memory m failed, and
  ``[8m+15:8m+8]`` is its first failing address: m = 0 to 3 the window
  banks, 4 and 5 the current halves, 6 the coefficients, 7 the commands.
  The tag is 0.
- Afterwards every word of a memory that passed holds 0xAAAA... (odd bits
  1), so load the commands, coefficients and pixels again before a
  ``START``. A reset during a test stops it without a beat and leaves the
  memories undefined.
- The test draws less power than the workload (Power, below), so it can run
  at power-up or between frames at either grade.

The march, what it finds and what it does not, and the schedule are in the
block specification, section Memory self-test.

The released block is a drop-in replacement for release 4.0: the same die
(1,829.76 x 1,224.72 um), core, pins, supply straps and abstract, and the
same behaviour at the ports but for the ``TEST`` packet. Its views are in
``views/6.0/``. The derivative is a drop-in replacement for release 5.0's
``vpa_small``: the same die (1,646.40 x 1,096.20 um), pins and straps, its
views in ``views/6.0/vpa_small/``. Both layouts were placed and routed
anew, so read the new timing views, generate the scan patterns from the new
chain definitions, and take a metal-only change from the new spare reports.

The timing views moved as follows at each table's second point (slow
corner, ``func``; ``make port-arcs``, the released block against
``views/4.0/`` and the derivative against ``views/5.0/``), in ns:

==========================  ========================  ========================
Arc                         Released block vs 4.0     ``vpa_small`` vs 5.0
==========================  ========================  ========================
``in_data`` setup           -0.059 (-0.427 to         +0.137 (-0.225 to
                            +0.442)                   +0.879)
``in_valid``, ``in_last``   -0.133 (-0.213 to         +0.153 (+0.132 to
setup                       -0.053)                   +0.174)
``in_ready`` output         +0.356                    +0.006
``out_data`` output         -0.144 (-0.581 to         +0.014 (-0.661 to
                            +0.194)                   +0.557)
``out_ready`` setup         -0.065                    +0.028
``out_valid`` output        -0.142                    -0.342
==========================  ========================  ========================

Release 5.0's released block is release 4.0's layout, so the first column
is also the change against release 5.0. Medians are given, with the range
where a group has several ports. Every
group stays within its budget. The narrowest margins are ``out_ready``'s
input setup (0.40 ns at 6.66 ns and 1.01 ns at 7.27 ns on the released
block, 0.99 ns on the derivative) and ``out_valid``'s clock-to-output (1.17
and 1.78 ns, and 1.79 ns), which starts at the reset synchronizer in the
west column. The views agree with the layouts' flat timing within 3.5 ps
(released block) and, on the derivative, within 12 ps except
``scan_out[5]`` and ``out_data[72]``, up to 15.6 ps at the slow corner
(``make view-check``, tolerance 12 ps); release 6.1 found the cause in the
check (Release 6.1).

Power at the typical corner, from sign-off (runs ``signoff-6.0-150``,
``signoff-6.0``, ``signoff-6.0-small`` and ``make test-power``):

==========================  =============  =============  =============
Figure                      Released,      Released,      ``vpa_small``
                            150 MHz        137.5 MHz      137.5 MHz
==========================  =============  =============  =============
workload power              55.70 mW       51.03 mW       51.36 mW
memory test power           28.24 mW       25.87 mW       26.36 mW
static IR drop, workload    0.093%         0.086%         0.094%
static IR drop, test        0.067%         0.061%         0.057%
==========================  =============  =============  =============

Release 4.0 drew 55.31 and 50.67 mW on the workload, release 5.0's
derivative 50.04 mW. The drop assumes the same TopMetal2 crossings as
before (Power, below, and Release 5.0).


Release 5.0: the small outline
------------------------------

``vpa_small`` is release 4.0's RTL and netlist in a smaller slot, for the
cost-reduced chip at 137.5 MHz alone. Its views are in ``views/5.0/``;
release 4.0's views in ``views/4.0/`` are unchanged, and so is its layout.

- The ports behave as in release 4.0: the same beats at the same edges,
  vector latency 5 cycles, motion latency 4 stages.
- The die is 1,646.40 x 1,096.20 um (1,804,784 um2, 80.5% of release
  4.0's), with the core 4.80 um and 3.78 um inside it as before. The shape
  is 1.5:1, long east-west.
- The pins keep their names, order, edges (the input stream, ``clk``,
  ``rst_n``, the test ports and scan on the west, the output stream on the
  east) and layer (Metal3, 0.72 x 0.20 um at the edge). They are spread over
  the core's height, so the west pins stand 7.14 to 7.56 um apart (7.98 to
  8.40 um in release 4.0) and the east pins 7.98 to 8.40 um (9.24 to 9.66
  um). ``make abstract-check
  LAYOUT=vpa_small`` compares the abstract with release 4.0's by name,
  order, edge and layer.

Pin centres of the derivative against release 4.0 (um from the die's lower
left corner; the west pins at x = 0.36, the east pins at x = 1,646.04, and
1,829.40 in release 4.0):

==================  ==========  ===========
Pin                 ``y``       Release 4.0
==================  ==========  ===========
``scan_in[0]``      1,088.64    1,216.74
``in_data[127]``    1,074.36    1,200.78
``in_valid``        569.52      636.72
``clk``             548.10      612.36
``rst_n``           540.96      604.38
``scan_en``         526.68      588.00
``scan_out[7]``     122.64      136.92
``in_data[0]``      7.56        7.98
``out_data[127]``   1,088.22    1,216.32
``out_valid``       552.30      616.98
``out_ready``       543.90      607.74
``out_data[0]``     7.98        8.40
==================  ==========  ===========

The supply pins are TopMetal1 straps as before, 4 um wide at a 75.6 um
pitch: 21 VDD straps at x = 80.4 + 75.6 k um and 22 VSS straps at x =
42.6 + 75.6 k um. Sign-off fed them where the chip's TopMetal2 straps were
assumed to cross, seven rows 150 um apart centred on the die (y = 98.1 +
150 j um); the chip's own TopMetal2 plan for the cost-reduced chip should be
checked against that.

The timing views are new, because every cell was placed again. Against
release 4.0's views, at each table's second point:

======================  =======================================  =======================================
Arc                     Slow corner, median (range)              Fast corner, median (range)
======================  =======================================  =======================================
input setup             -65 ps (-463 at ``in_data[107]`` to      +14 ps (-143 to +162 ps)
                        +262 at ``in_data[117]``)
input hold              +44 ps (-213 to +309 ps)                 -29 ps (-141 to +83 ps)
clock to output         -182 ps (-551 at ``out_data[49]`` to     -104 ps (-246 to +223 ps)
                        +600 at ``out_data[1]``)
clock tree paths        -59 ps (max), -44 ps (min)               -80 ps (max), -30 ps (min)
minimum period          6.860 ns (6.312 ns in release 4.0)       +153 ps
======================  =======================================  =======================================

The shift views move by the same amounts. The minimum period of 6.86 ns
means that the derivative does not meet the 150 MHz grade: its layout was
repaired at 7.27 ns, and the flow's own timing at 6.66 ns misses by up to
0.199 ns (the lanes' V2 stage). The narrowest port margins at 7.27 ns, by
``make port-arcs LAYOUT=vpa_small``, are ``out_ready``'s input setup (1.02
ns) and ``out_data``'s clock-to-output (1.95 ns); ``out_valid``'s
clock-to-output is 3.61 ns (3.50 ns in release 4.0), from the reset
synchronizer in the west column across 1,778 um of the die, 1.44 ns inside
its budget. The hand-off constraints are ``vpa_func_slow.sdc`` and
``vpa_func_fast.sdc`` at 7.27 ns with release 4.0's port delays, and the
shift files; the views agree with the layout's flat timing within 9.8 ps
(``make view-check LAYOUT=vpa_small``, tolerance 12 ps).

Power and IR drop at 137.5 MHz, at the typical corner on the workload (run
``signoff-5.0``; release 4.0's from run ``signoff-4.0``):

===========================  ==============  ==============
Figure                       ``vpa_small``   Release 4.0
===========================  ==============  ==============
Workload power               50.04 mW        50.67 mW
  macros                     23.83 mW        23.82 mW
  clock network              6.84 mW         7.28 mW
  sequential                 10.57 mW        10.58 mW
  combinational              8.80 mW         9.00 mW
Energy of the workload       3,979 nJ        4,030 nJ
Static IR drop, worse rail   0.070% (0.84    0.084% (1.01
                             mV)             mV)
===========================  ==============  ==============

The scan chains (two of 557 flops and six of 556) and the spare cells (56
groups, 884 spares) are placed again, so the chip's scan patterns are the
derivative's own, and a metal-only change starts from its spare report.

Release 4.0
-----------

Release 4.0 is a new layout of release 3.0's RTL that signs off at two
speed grades on the same GDS: 137.5 MHz (7.27 ns) and 150 MHz (6.66 ns).

At 137.5 MHz it is a drop-in for release 3.0:

- The ports behave as in release 3.0: the same beats at the same edges,
  vector latency 5 cycles, motion latency 4 stages. The RTL is release
  3.0's.
- The outline, the pins and their order, the supply straps and the layers
  are release 1.0's, and ``make abstract-check`` finds ``views/4.0/vpa.lef``
  equal to release 1.0's abstract. Only the antenna lines of the pins
  differ from release 3.0's abstract.
- The hand-off constraints keep release 3.0's names and period
  (``vpa_func_slow.sdc`` and ``vpa_func_fast.sdc`` at 7.27 ns, with the
  same port budgets), and are committed in ``views/4.0/`` with the views.
- The timing views are new, because every cell was placed again. At each
  table's second point, the slow functional view moves its input setup
  arcs by a median of -87 ps against release 3.0's (-546 ps at
  ``in_data[115]`` to +313 ps at ``out_ready``), its input hold arcs by
  +51 ps (-233 to +197 ps) and its clock-to-output arcs by +71 ps (-545 ps
  at ``out_data[22]`` to +495 ps at ``out_data[14]``). At the fast corner
  the medians are -39, +28 and +43 ps, and no arc moves by more than 230
  ps.
- The scan chains and the spare cells are placed again, so the chip's scan
  patterns must be generated again, and a metal-only change starts from
  release 4.0's spare report.

For the 150 MHz grade:

- The constraints are ``vpa150_func_slow.sdc`` and ``vpa150_func_fast.sdc``
  in ``views/4.0/``: the 137.5 MHz files with the clock at 6.66 ns. The
  port delays stay at 2.9 ns (west) and 3.6 ns (east) in ns, so the inside
  budgets are 3.54 and 2.84 ns. The shift mode is the same at both grades.
- The Liberty views are the same files for both grades: their arcs do not
  depend on the period. ``make view-check`` compares them with the
  layout's flat timing under the constraints of both grades.
- At 6.66 ns the narrowest port margins at the slow corner, by ``make
  port-arcs``, are ``out_ready``'s input setup (0.38 ns, eight cells over
  332 um to the east FIFO count) and ``out_valid``'s clock-to-output
  (0.97 ns, from the reset synchronizer in the west across 1,881 um of the
  die, because the synchronizer drops ``out_valid`` one cycle ahead of the
  block reset).

Power and IR drop at each clock, at the typical corner on the workload
(run ``signoff-4.0``; release 3.0's from run ``signoff-3.0``):

===========================  ==============  ==============  ==================
Figure                       137.5 MHz       150 MHz         Release 3.0,
                                                              137.5 MHz
===========================  ==============  ==============  ==================
Workload power               50.67 mW        55.31 mW        48.65 mW
  macros                     23.82 mW        26.00 mW        23.83 mW
  clock network              7.28 mW         7.94 mW         5.54 mW
  sequential                 10.58 mW        11.55 mW        10.55 mW
  combinational              9.00 mW         9.82 mW         8.73 mW
Energy of the workload       4,030 nJ        4,030 nJ        3,869 nJ
Static IR drop, worse rail   0.084% (1.01    0.092% (1.11    0.075% (0.90 mV)
                             mV)             mV)
===========================  ==============  ==============  ==================

Both grades stay within release 3.0's power budget of 61.4 mW and the 3%
IR-drop limit. The clock network draws 1.7 mW more than release 3.0's at
the same clock: the tree built for 6.66 ns uses more of the stronger
buffers (420 ``sg13g2_buf_8`` and 132 ``sg13g2_buf_16`` against 159 and 86).


Base revision 3.0 is a new layout of release 2.1's function, with ECO 2
folded into the RTL, built to draw less power. For chip integration it is
a drop-in for release 2.1:

- The ports behave as in release 2.1: the same beats at the same edges,
  vector latency 5 cycles, motion latency 4 stages, the status beat with
  the saturated lanes in bits [69:64]. The locked bench of release 2.1
  passes on it unchanged.
- The outline, the pins and their order, the supply straps and the layers
  are release 1.0's. ``views/3.0/vpa.lef`` differs from release 2.1's
  abstract only in the antenna lines of the pins (the partial metal and cut
  areas of the block's own new wires, and the gate and diffusion areas of
  the new port cells), and ``make abstract-check`` finds it equal to
  release 1.0's.
- The timing views are new, because every cell was placed again, and must
  replace release 2.1's in the chip's timing. Taken at each table's second
  point, the slow functional view moves its input setup arcs by a median of
  +212 ps (from -131 ps at ``out_ready`` to +742 ps at ``in_data[126]``),
  its input hold arcs by -148 ps (-398 to +60 ps) and its clock-to-output
  arcs by +45 ps (-223 ps at ``scan_out[4]`` to +725 ps at ``out_data[9]``).
  At the fast corner the medians are +43, -10 and +9 ps, and no arc moves
  by more than 285 ps. In the shift views the setup arc of ``scan_en`` grows
  by up to 1.6 ns, because setup repair no longer sizes the ``scan_en`` tree
  for the functional mode, which holds it; the shift mode times it at 40 ns.
  Every arc meets the port budgets of the hand-off constraints, as
  sign-off's port timing with the specification's delays shows, and ``make
  view-check`` finds the views within 9.6 ps of the layout's flat timing.
- The workload power is 48.65 mW at the typical corner (release 2.1:
  68.30 mW), of which the macros draw 23.83 mW. The static IR drop is
  0.075% (0.90 mV) on the worse rail.
- The scan chains are new: eight chains of 556 and 557 flops (4,450 with
  the 44 spare flops), stitched by location again, so the chip's scan
  patterns must be generated again. The scan ports are unchanged.
- The spare cells are placed again (56 groups with a delay cell each), so
  a metal-only change to release 3.0 starts from its own spare report, not
  from release 2.1's.

Release 2.1
-----------

Release 2.1 is release 2.0 with functional ECO 2, which puts the saturated
lanes into bits [69:64] of the status beat (interface specification,
Saturated lanes). It was made in the metal layers alone, on the spare
cells of release 2.0, so for chip integration:

- The status beat carries the lanes' flags where release 2.0 sends 0.
  Firmware that reads the status beat can take bit 64+e as lane e's
  saturation in the program's window. Vector and motion beats, the
  latencies and every other port behaviour are unchanged.
- The base layers are release 2.0's: no cell was added, removed, moved or
  resized, and every layer below Metal1 is unchanged, as are TopVia1,
  TopMetal1 and the pins. The nine masks Metal1 to Metal5 and Via1 to Via4
  change (``make mask-report``, run ``signoff-2.1-2``): 134 nets were
  routed anew, with 45 spare cells taken up (38 gates, 1 buffer and 6
  flops).
- The abstract ``views/2.1/vpa.lef`` is ``views/2.0/vpa.lef`` byte for
  byte, and ``make abstract-check`` finds it equal to release 1.0's.
- The timing views are renewed in ``views/2.1/``. All 1,494 arcs of the
  functional views and 1,498 of the shift views are there as in release
  2.0. Most values are unchanged or differ by under 2 ps. The largest
  changes are the clock-to-output of ``out_data[49]`` at the fast corner
  (28.5 ps), of ``out_valid`` (26.3 ps slow, 10.7 ps fast) and the hold
  arc of ``out_ready`` (18.4 ps slow, 7.5 ps fast): ``out_valid`` and
  ``out_ready`` reach the FIFO-or-beat select, whose nets the ECO routed
  anew, and the nets of ``out_data[49]`` run beside new wires. No other
  arc moves by more than 5 ps.
- Scan is unchanged in length and order (five chains of 555 and three of
  554). Six spare flops now hold the flags, so they capture logic: test
  patterns must be generated from the netlist of release 2.1.
- Power on the workload is 68.30 mW (68.29 mW in release 2.0), and the
  static IR drop stays at 0.084%.

The views of release 2.1 are in ``views/2.1/``, written by ``make
eco-views ECO_NAME=eco2`` from the hand-off of the ECO layout
(``build/eco/eco2/handoff/``, which also holds its GDS, netlist and SPEF).
Those of release 2.0 stay in ``views/2.0/`` and are rebuilt from tag
``v2.0``.

Release 2.0
-----------

Release 2.0 is a new implementation of the block with the function of
release 1.1 in its RTL and spare cells in its base layers. For chip
integration:

- The function is that of release 1.1: the status beat carries the
  saturation count in bits [63:48].
- Ports, pin shapes, pin order, the outline and the supply pins are those
  of release 1.0's abstract, so 2.0 takes the same slot. ``make
  abstract-check`` compares the hand-off abstract with ``views/vpa.lef``.
- The timing views are renewed, in ``views/2.0/``, from the routed and
  extracted layout of release 2.0, as is the port-latency report, which
  release 1.0 timed on its placed layout.
- The base layers carry 828 spare cells in 56 groups (block specification,
  Spare cells), so that the next functional change can be made in the metal
  layers alone. The 44 spare flops are in the scan chains: scan has 4,437
  flops in five chains of 555 and three of 554, and test patterns must be
  generated from the netlist of release 2.0.
- Every SRAM input has at least 0.10 ns of hold at the fast corner (0.150
  ns at worst in the own report), and the block's worst hold at sign-off is
  0.112 ns (0.063 ns in release 1.1).
- Sign-off found a port skew of 0.059 ns (0.069 ns in release 1.1), and the
  view check found the views within 8.9 ps of the layout's flat timing.
- Power on the workload is 68.3 mW (66.9 mW), of which the clock takes
  7.0 mW (6.2 mW), and the static IR drop is 0.084% (0.064%).

The views of release 1.0 stay in ``views/`` and those of release 1.1 in
``views/1.1/``, where chip integration finds them. They are rebuilt from
their tags: a clean clone of ``v1.0`` or ``v1.1`` and ``make signoff``
(release 1.1 through ``make views-eco1`` at its tag). The figures below are
those of release 1.0 unless a table says otherwise.

Release 1.1
-----------

Release 1.1 is release 1.0 with functional ECO 1, which puts the saturation
count into bits [63:48] of the status beat (interface specification,
Saturation count). For chip integration the change is small:

- The status beat carries the count where release 1.0 sends 0. Firmware
  that reads the status beat must take bits [63:48] as the count. Vector
  and motion beats, the latencies and every other port behaviour are
  unchanged.
- Ports, pin shapes, pin order, the outline and the supply pins are those
  of release 1.0. The abstract ``views/1.1/vpa.lef`` equals ``views/vpa.lef``
  but for its first line, and no net that reaches a port was touched.
- The timing views of release 1.1 are in ``views/1.1/``. Their port arcs
  change only through the clock tree, which gained new leaves and loads.
  Sign-off found a port skew of 0.069 ns (0.072 ns in release 1.0).
  The view check found the views within 9.2 ps of the ECO layout's
  flat timing.
- Scan now has 4,393 flops, in seven chains of 549 and one of 550. The chain
  order changed where the 29 new flops were spliced in, so test patterns must
  be generated from the netlist of release 1.1.
- Power on the workload is 66.9 mW (66.8 mW) and the static IR drop is
  unchanged at 0.064%.

At tag ``v1.1``, ``make eco1-handoff`` writes the views of release 1.1 into
``build/eco1/handoff/``, and ``make views-eco1`` copies them into
``views/1.1/``.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``.
It reads the final database and GDS of ``make final`` and the report of
``make port-latency``, which it builds first, and changes nothing in the
layout. Every timing view is written in a session that loads one corner
alone, because with both corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top.

==========================  =====================================================  ==============
File                        Content                                                Committed
==========================  =====================================================  ==============
``vpa.gds``                 copy of the final GDS
``vpa.lef``                 abstract: signal pins on Metal3 at the edges of the    ``views/7.0/``
                            table below, ``VDD`` and ``VSS`` on TopMetal1,
                            antenna values on the signal pins, every used layer
                            blocked over the die, nothing on TopMetal2
``vpa_func_slow.lib``,      timing model of the functional mode at the slow        ``views/7.0/``
``vpa_func_fast.lib``       corner (1.08 V, 125 C) and the fast corner (1.32 V,
                            -40 C, SRAMs at -55 C), for both grades
``vpa_shift_slow.lib``,     timing model of scan shift at the same corners         ``views/7.0/``
``vpa_shift_fast.lib``
``vpa.v``                   routed netlist without supply connections and fill
                            cells
``vpa_slow.spef``,          parasitics of the routed wires, extracted with the
``vpa_fast.spef``           kit's rules
``vpa_func_slow.sdc``,      constraints of the functional mode at 7.27 ns (137.5   ``views/7.0/``
``vpa_func_fast.sdc``       MHz) at each corner, which need no sign-off
                            installation
``vpa150_func_slow.sdc``,   the same at 6.66 ns (150 MHz)                          ``views/7.0/``
``vpa150_func_fast.sdc``
``vpa_shift_slow.sdc``,     constraints of scan shift at each corner               ``views/7.0/``
``vpa_shift_fast.sdc``
``port_latency.rpt``        port-latency report                                    ``views/7.0/``
==========================  =====================================================  ==============

``make views`` runs ``make handoff`` and copies the committed files into the
current release's folder, ``views/7.0/``. Each of them begins with a line
that names its generator. Every sign-off run compares them with
``build/handoff/`` (``[[rebuilt]]`` in ``signoff/vpa_block.toml``), so after
any change to the layout you must run ``make views`` and commit the result.
The GDS, netlist and SPEF are not committed.

The kit has a single extraction model, so both SPEF files contain the same
parasitics. They are named by corner to pair them with the Liberty views.
Sign-off times the slow corner with 12% more capacitance than this model and
the fast corner with 12% less, and the views do not.

Timing views
~~~~~~~~~~~~

Each Liberty view holds the block as one cell, ``vpa``, in ns and pF. It is
written from the hand-off SDC of its mode and corner without the
``set_driving_cell`` line, because the model would otherwise count the port
driver into every arc.

================  ==========================================================
Pin               Arcs
================  ==========================================================
inputs            setup and hold against the rising edge of ``clk``
outputs           two clock-to-output arcs from ``clk``; the arc with
                  ``sdf_cond : "1'b1"`` holds the early delays, so a timer
                  that takes the larger arc for setup and the smaller for
                  hold needs no setting
``clk``           pulse width, period, and the insertion delay of the tree
                  as ``min_clock_tree_path`` and ``max_clock_tree_path``
``rst_n``         a setup arc, made from the ``set_max_delay`` bound of the
                  mode; time ``rst_n`` by that bound (2.0 ns functional,
                  20 ns in shift) and not by the arc
================  ==========================================================

The setup and hold constraints contain the mode's 5% derates but not the
clock uncertainty. The clock-to-output delays contain no derate, so your
timing must derate them as those of any cell, with the mode's
``set_timing_derate -cell_delay``.

In the functional views ``scan_en`` and ``test_mode`` are held low and have
no arcs. ``scan_in`` and ``scan_out`` have arcs in both modes, because the
scan data pins of the flops are timed whatever ``scan_en`` is. The shift
views are written with ``scan_en`` free, although the mode holds it high, so
that they carry its setup and hold for the chip's scan timing. ``test_mode``
is held high there and has no arcs. The 22 ``out_data`` bits that the beat
format keeps at zero have no arcs in any view.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The SDC files in ``constraints/`` read the mean clock arrival at the
registers from the sign-off installation (``/opt/signoff/sdc.tcl``). The
hand-off SDC files do not. For each mode and corner, ``make handoff``
measures that mean on the routed layout with the mode's own SDC
(``flow/handoff_arrival.tcl``), and ``scripts/handoff_sdc.py`` writes a copy
of the SDC in which the mean is the number ``clock_arrival``. An input delay
is then the budget plus ``clock_arrival``, an output delay the budget less
it, and the clock is propagated. The first lines of each file say how it was
generated. OpenSTA, started without the installation, read the netlist, the
slow SPEF and ``vpa_func_slow.sdc`` and gave the same port slacks as the
view check's own timing, within 1 ps.

Sign-off counts the budgets from the arrival at one register near the mean,
late for a launch and early for a capture, so its port slacks are smaller by
up to the derate of that register's clock path. On the layout of runs
``signoff-3`` and ``signoff-5``, a layout-tool session with the project's SDC
gave port slacks smaller than those of the hand-off SDC by up to these
amounts:

======  ===========  ==========  ============  ===========
Corner  Input setup  Input hold  Output setup  Output hold
======  ===========  ==========  ============  ===========
slow    0.052 ns     0.155 ns    0.102 ns      0.001 ns
fast    0.036 ns     0.061 ns    0.039 ns      0.014 ns
======  ===========  ==========  ============  ===========

View check
~~~~~~~~~~

Sign-off does not compare a block's Liberty with its layout, so
``make view-check`` does, and ``make signoff`` runs it among the project's
own checks. For each mode and corner, ``flow/view_timing.tcl`` times the
routed layout flat with the hand-off SDC (with ``scan_en`` free in shift, as
the view was written), on wires extracted with the flow's rules, and writes
the worst path of every port at each edge, late and early.
``scripts/check_views.py`` then looks up each Liberty table at the clock and
data slews that the layout has at the ports and, for an output, at the
SDC's 10 fF load plus the output pin's own capacitance, works out the slack
that the view gives under the same budget, and compares it with the
layout's slack. A path without an arc, an arc without a path, a
port missing from the layout, the view or the abstract, and a file or line
that it cannot read are misses. For ``rst_n`` it only checks that both sides
have the bound path and the arc. The clock pin's insertion arcs are not
compared.

An output pin's capacitance in a view is the block's own wire and pin on
the port's net, from the port buffer to the pin, and the clock-to-output
tables are indexed by the whole load on that buffer. A timer that reads a
view adds the pin's capacitance to the load that it sees outside the block,
as the chip will: a one-instance top of the derivative's 6.0 view with 10 fF
on ``scan_out[5]`` was timed at 13.9 fF, which is 10 fF and the pin's
3.9 fF. The check therefore looks the tables up at the same sum. Up to
release 6.0 it took the 10 fF alone, which read each view early by about
4.5 ps for each femtofarad of the pin's own capacitance (slow corner). The
pin's capacitance is about 0.8 fF where the port buffer stands at its pin,
and reached 3.9 fF in the derivative where a hold buffer ahead of the port
buffer pushed it 18 to 25 um away, so those ports missed by up to 15.6 ps.

The abstract must have the die's size, no shape on TopMetal2, the supply
pins on TopMetal1 alone, every signal pin on Metal3 at its edge, and the
antenna data of every signal pin (``ANTENNAGATEAREA`` on an input,
``ANTENNADIFFAREA`` on an output):

=====  ==================================================================
Edge   Pins
=====  ==================================================================
west   ``clk``, ``rst_n``, ``in_valid``, ``in_data[127:0]``, ``in_last``,
       ``in_ready``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
east   ``out_valid``, ``out_data[127:0]``, ``out_ready``
=====  ==================================================================

The tolerance on each slack difference is 12 ps. It was derived from
these sources of difference, measured on the layout of runs ``signoff-3``
and ``signoff-5``:

- The layout's timing report gives four significant digits, so every time
  above 1 ns carries up to 0.5 ps of rounding, and a slack rebuilt from four
  such times up to 2 ps. Inputs timed at table points, with no driver and a
  load of 180 fF, differed by at most 1.4 ps, which is this rounding.
- The check extracts the layout afresh instead of reading the hand-off SPEF.
  Both gave the same port slacks.
- The model itself lost up to 9.6 ps at the slow corner and 4.0 ps at the
  fast corner on clock-to-output at table points with 180 fF, always at
  ``out_data[85]``, whose port was driven by a ``sg13g2_buf_1`` with a
  1.1 ns slew. Other outputs lost up to 6.3 ps.
- With the port driver of the SDC (``sg13g2_buf_4``) the data slews lie
  between 0.019 and 0.038 ns, and 10 fF lies between the first two load
  points. The tables are interpolated linearly there.

The model's largest error, 9.6 ps, plus the 2 ps of rounding gives the
12 ps. A first tolerance of 10 ps, taken from the 6.9 ps seen at the SDC's
own environment on that layout, did not hold on the layout of run
``signoff-6``, where ``out_data[83]`` differed by 9.0 ps on its early
clock-to-output. Any error of a view larger than 12 ps, a quarter of the
hold uncertainty, fails the check. ``make view-check`` gave these results:

=====  ======  =====================  =====================  ===============  ===============
Mode   Corner  Input arcs, setup and  Output arcs, late and  Largest,         Largest,
               hold each              early each             ``signoff-5``    ``signoff-6``
=====  ======  =====================  =====================  ===============  ===============
func   slow    278                    232                    6.9 ps           9.0 ps
func   fast    278                    232                    4.0 ps           3.5 ps
shift  slow    280                    232                    6.9 ps           9.0 ps
shift  fast    280                    232                    4.0 ps           3.5 ps
=====  ======  =====================  =====================  ===============  ===============

The check was seen to fail on damaged views. With one setup arc of
``in_valid`` in the slow functional view moved by 50 ps, it printed
``MISS func slow: in_valid input setup rise: view slack 2.0697 ns, layout
2.1160 ns, difference -0.0463 ns``. With the ``in_valid`` pin of the
abstract moved 20 um off the west edge, it printed ``MISS abstract:
in_valid: shape on Metal3 at (20.0, 636.62) to (20.72, 636.82), expected
Metal3 on the west edge``. With the antenna lines of ``in_valid`` and
``out_data[5]`` taken out of the abstract, it printed ``MISS abstract:
in_valid: input pin without ANTENNAGATEAREA`` and ``MISS abstract:
out_data[5]: output pin without ANTENNADIFFAREA``. The three damages of
``in_valid`` stand in ``signoff/vpa.toml`` as faults
(``tests/faults/damage_view.py``), so every sign-off run repeats them.

Edges and abstract
------------------

Every signal pin is a Metal3 rectangle, 0.2 um wide and 0.72 um deep, that
touches the west or the east edge (table under View check). From north to
south the west edge carries, for chains 0 to 3, ``scan_in[k]`` and
``scan_out[k]`` followed by 16 bits of ``in_data`` from bit 127 down, then
``in_valid``, ``in_last``, ``in_ready``, ``clk``, ``rst_n``, ``test_mode``
and ``scan_en``, then chains 4 to 7 in the same way down to ``in_data[0]``,
at a pitch of about 8.06 um. The east edge carries ``out_data[127:64]``,
``out_valid``, ``out_ready`` and ``out_data[63:0]`` at about 9.36 um. The
abstract gives each position. No signal pin is on the north or south edge,
which only the supply straps reach.

The abstract blocks Metal1 to TopMetal1 over the whole die, so your router
reaches the block only at its pins and crosses it only on TopMetal2. No
further keep-out is needed around the block. Its own wires come close to
the die's edge, so your wires must keep the kit's spacing to the blockage,
as any router does. The nearest shapes of the block lie this far inside each
edge, measured on the GDS of run ``signoff-6`` from the
extent of each layer:

=======================  ========  ========  ========  ========
Layer                    West      East      South     North
=======================  ========  ========  ========  ========
NWell                    4.56 um   4.56 um   3.78 um   3.78 um
Activ, GatPoly           4.80 um   4.80 um   3.63 um   3.63 um
Metal1                   4.80 um   4.80 um   3.56 um   3.56 um
Metal2                   0.86 um   4.22 um   3.64 um   3.64 um
Metal3                   pins      pins      3.68 um   3.68 um
Metal4                   0.38 um   1.82 um   3.64 um   3.64 um
Metal5                   0.34 um   1.78 um   3.47 um   3.47 um
TopMetal1                40.6 um   8.56 um   straps    straps
=======================  ========  ========  ========  ========

Your cells can therefore be placed against the block's edges.

Antennas
~~~~~~~~

Every signal pin of the abstract carries the antenna data that your antenna
check needs at the block's edge. Each of the 143 inputs has
``ANTENNAGATEAREA`` (with ``ANTENNAMODEL OXIDE1``), the gate area of the
cell inputs on its net, and each of the 138 outputs has
``ANTENNADIFFAREA``, the diffusion of the cell that drives it. The layout
tool writes them with the abstract. Inputs also carry the area of the
block's own metal and cuts between the pin and those gates
(``ANTENNAPARTIAL*``) and the ratios that it reaches (``ANTENNAMAX*CAR``),
and outputs the area of their metal.

The inputs carry no ``ANTENNADIFFAREA``, because no diode sits on their
nets, so a wire of yours that ends on an input must meet the kit's ratio
against the gate area given, or be repaired on your side. Sign-off judged
only the nets inside the block (run ``signoff-6``: no net over a rule). A
wire that crosses the edge is judged by your own check, with these values.

Metal fill
~~~~~~~~~~

The block carries no metal fill, and its GDS has no shape on a fill
datatype. The rows hold filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``), which are standard cells. Your chip's fill and density
checks must therefore cover the block's area as well. The block was timed
without fill, so fill that you place inside its outline adds capacitance
that the views and the SPEF do not contain.

Clock and reset
---------------

``clk`` enters at the middle of the west edge, and the block's tree is built
from that pin. The pin drives the tree's root buffer (``sg13g2_buf_16``)
through its wire, and the views give its load as 0.034 pF at the slow corner
and 0.037 pF at the fast corner (hand-off of run ``signoff-6``).

The insertion delay depends on the slew at ``clk``. The table gives the
views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising
edge, no derate) at the slew that the SDC's ``sg13g2_buf_4`` gives into that
load, as the view check's timing found it. A timer that reads the views takes
these arcs. The last two columns are the references of the port budgets
(see Port timing): the mean register arrival that the hand-off SDC holds as
``clock_arrival``, measured with the mode's SDC and its ``sg13g2_buf_4``
driver, and the mean that sign-off measured on its own extraction.

======  ========  =============  =============  ============  =============
Corner  Slew at   View, minimum  View, maximum  Hand-off SDC  Sign-off mean
        ``clk``                                 mean          (run
                                                              ``signoff-6``)
======  ========  =============  =============  ============  =============
slow    0.074 ns  1.417 ns       1.570 ns       1.535 ns      1.637 ns
typ     no view   no view        no view        no view       1.063 ns
fast    0.033 ns  0.622 ns       0.732 ns       0.702 ns      0.730 ns
======  ========  =============  =============  ============  =============

The first four columns come from the hand-off of run ``signoff-6``.

``rst_n`` is synchronized inside the block, so it may change at any time
and needs no timing from the chip beyond its ``set_max_delay`` bound (see
Timing views), but it acts only at clock edges: ``clk`` must run while it
is low (interface specification, Reset). That section also gives the
cycles at which the ports stop and start again. No port accepts a transfer
while the block is in reset, and a reset drops every beat in flight. After
a reset the frame-fetch DMA must restart on a packet boundary and send
again the packets that the interface specification's Reset section names,
each from its header.

Port timing
-----------

========  ========================  ==========================================
Ports     Outside delay             Note
========  ========================  ==========================================
west      2.9 ns, input and output  the frame-fetch DMA abuts the west edge
east      3.6 ns, input and output  the entropy coder sits farther away
========  ========================  ==========================================

Delays count from the mean clock arrival at the registers, which each
hand-off SDC holds as ``clock_arrival`` (1.535 ns at the slow corner and
0.702 ns at the fast corner, in both modes, hand-off of run
``signoff-6``). Each port is driven by a cell no stronger than
``sg13g2_buf_4`` and loaded with 10 fF. ``out_ready`` is used directly by
the east port register, so the entropy coder must meet the 3.6 ns output
budget on it.

The port-latency report times the routed layout flat at the slow corner,
on its extracted wires, and counts the budgets from the clock of the
register nearest the mean arrival, with that register's derated late
arrival for inputs and early arrival for outputs. Sign-off does the same
with a register that it chooses over all three corners, and the views
count from the mean itself. The report's margins therefore read lower:
in release 7.0 by up to 0.12 ns against sign-off's and up to 0.16 ns
against the views' (Release 7.0, above). The report fails when its
register's arrival, midway between early and late, is more than 0.01 ns
from the mean that the hand-off measures on the same layout.

Latency for the entropy coder
-----------------------------

The entropy coder counts cycles. With ``out_ready`` high, a beat reaches
``out_data`` exactly 5 cycles after the issue edge of the command that sent
it, and the program's first command issues 4 cycles after its ``START``
header is transferred into an idle block (interface specification, Issue
slots, gives the edge behind a program, test or load). A beat arrives later
only when ``out_ready`` was low while results were in flight, and then in
order. The port-latency report of the current release
(``views/7.0/port_latency.rpt``, and ``views/7.0/vpa_small/port_latency.rpt``
for ``vpa_small``) gives the measured figures.

Power
-----

The block's supply pins are TopMetal1 straps that run north-south over the
whole height of the die. Metal1 rails join them through via stacks, and
Metal5 straps join the macros' supply pins. Positions count from the die's
south-west corner.

=====  =========  =====  ======  ===================================
Pin    Layer      Width  Straps  Centres (x)
=====  =========  =====  ======  ===================================
VDD    TopMetal1  4 um   24      80.4 um + 75.6 um k, k = 0 to 23
VSS    TopMetal1  4 um   24      42.6 um + 75.6 um k, k = 0 to 23
=====  =========  =====  ======  ===================================

The first VSS strap lies half a pitch (37.8 um) inside the core, whose west
edge is 4.8 um from the die's, and each VDD strap 37.8 um east of a VSS
strap. TopMetal2 is the chip's, and the block draws nothing on it.

The IR-drop analysis assumes that your TopMetal2 straps run east-west at a
pitch of 150 um, centred on the die's height, so that they cross the
block's straps at y = 87.36 um + 150 um j (j = 0 to 7). That gives 192
crossings on each net, 8 rows of 24 straps, and the analysis feeds the grid
at exactly those points (``[power]`` in ``signoff/vpa.toml``). If your
straps are farther apart or elsewhere, the drop below does not hold, and you
must analyse it again with your own crossings.

=====================  ================================================
Figure                 Run ``signoff-6``
=====================  ================================================
workload power         66.8 mW, of which 37.5 mW in the macros and
                       6.2 mW in the clock network
corner and mode        typical (1.20 V, 25 C), ``func`` at 7.27 ns
static IR drop, VDD    0.68 mV (0.057%)
static IR drop, VSS    0.76 mV (0.064%)
=====================  ================================================

The power comes from the testbench's sustained workload run, whose activity
sign-off reads from a simulation without cell delays, so glitch power is
left out. The drop is static, with ideal sources at the crossings, against
the specification's 3% (36 mV). That limit belongs to the block alone, and
your own drop comes on top.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]`` on the west
edge. They shift at 25 MHz (the 40 ns clock of the ``shift`` mode) with
``scan_en`` and ``test_mode`` high and ``rst_n`` held high. Every flop of
the block is on a chain, the memory test's among them. In release 6.0 the
netlist has 4,577 registers; the released block adds 45 spare flops and
``vpa_small`` 44:

===========  ==============  ==============  ==============  ==============
Release      Layout          Flops           578 flops       577 flops
===========  ==============  ==============  ==============  ==============
6.0          released block  4,622           chains 0 to 5   chains 6, 7
6.0          ``vpa_small``   4,621           chains 0 to 4   chains 5 to 7
===========  ==============  ==============  ==============  ==============

Releases 4.0 and 5.0 had 4,450 flops (4,406 registers and 44 spare flops)
in two chains of 557 and six of 556 on both layouts. The lengths are those
of each layout's scan stitch report, whose chains ``make scan-check``
flushes from ``scan_in`` to ``scan_out``. Every layout was placed anew, so
its chains hold the flops in its own order, and its scan patterns are its
own.

``test_mode`` must stay high through a whole test, because it switches the
reset synchronizer's bypass, and with it high ``rst_n`` drives the block
reset directly. In the application you must hold ``scan_en`` and
``test_mode`` low. Of the test modes, the constraints time only the shift,
and no capture patterns or fault coverage figure exist for the block.

``make handoff`` writes the definition of the chains to
``build/handoff/vpa_scan_chains.txt`` (``build/vpa_small/handoff/`` for
``make LAYOUT=vpa_small handoff``). It lists each chain's flops in order
from ``scan_in``, with the scan pins used and the buffers and inverters on
the way, and the port levels for shift and for normal operation. Its
header describes the format, from which you can write the setup of your
pattern generator. The chains are traced net by net on the routed DEF and
held to the stitch report, and the hand-off fails rather than write a
chain that is broken or disagrees with the report. On both layouts every
flop holds its bit in the polarity applied at ``scan_in``, because the
inverters on the way come in pairs. ``views/6.0/vpa_scan_chains.txt`` and
``views/6.0/vpa_small/vpa_scan_chains.txt`` are those of release 6.0;
``views/4.0/`` and ``views/5.0/`` were released without the file.

The memory self-test runs in the application, with ``test_mode`` and
``scan_en`` low (Release 6.0, above). Scan does not reach into the macros:
the capture registers at their pins are on the chains, and the memory test
covers the arrays. A tester starts it like the application does, with a
``TEST`` packet after a reset, and reads the memory test beat 13,317 cycles
after the header's transfer.

Not checked
-----------

These were not checked for the block, and your checks at the chip must
cover them:

- The insides of the eight SRAM macros. DRC and LVS take the four kinds
  as black boxes, because they are the kit's own macros, and do not check
  inside them.
- The density rules. Sign-off's DRC leaves them out (its report notes that
  density was not checked), and the block carries no fill, so its density
  can only be judged with your fill in place.
- The kit's extra DRC rules, which sign-off leaves out of a release of
  over 10,000 cells (run ``release-1.0``).
- Antennas of wires that cross the block's edge, since they exist only in
  the chip's layout (see Antennas).
- Current density in the grid and the wires. Sign-off does not judge it,
  and the flow does not check it.
- The effect of your fill on the block's timing, for the reason given
  under Metal fill.
- The clock pin's insertion arcs, which the view check does not compare
  with the layout.
