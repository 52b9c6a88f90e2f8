Release 6.1
===========

Release 6.1 is base revision 6.0's RTL, unchanged, in the same two layouts
as release 6.0. It signs off the small-outline derivative ``vpa_small``,
which release 6.0 left one fault short, removes the derivative's unloaded
clock root, and holds the project's macro models to the kit's behavioural
models by a committed check. The released block's layout did not change:
its routed DEF is release 6.0's (md5 ``cf0da9aa``), rebuilt.

Release run
-----------

Run ``release-6.1``: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit ``a507490`` beside the working one, with ``build/`` a link
to an empty folder, four threads a run and nothing else running. It
synthesized the RTL, built both layouts through the GDS and their
hand-offs, ran the three configurations side by side, the memory test's
power on each layout and grade, and both layouts' own checks, in 33
minutes::

    TEST POWER PASS
    own checks, vpa: 19 passed, 0 failed
    own checks, vpa_small: 13 passed, 0 failed
    sign-off, vpa150: SIGNOFF PASS vpa150: 32 passed; not applicable: frozen, levels
    sign-off, vpa: SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels
    sign-off, vpa_small: SIGNOFF PASS vpa_small: 32 passed; not applicable: frozen, levels
    own checks: passed

The routed DEFs are md5 ``cf0da9aa`` (released block, release 6.0's) and
``8eb27682`` (derivative, the working layout of trial ``small-6.1-t1``);
the hand-offs equal ``views/6.0/`` and ``views/6.1/vpa_small/``. The
memory test's power (``make test-power``, sign-off's power and IR checks on
the test bench's power run)::

    test power: vpa150_test: 28.24 mW (macros 15.94, clock 5.07), IR drop 0.067%, over 89111 ns
    test power: vpa_test: 25.87 mW (macros 14.60, clock 4.64), IR drop 0.061%, over 97273 ns
    test power: vpa_small_test: 26.36 mW (macros 14.60, clock 5.25), IR drop 0.050%, over 97273 ns

Release 6.0's record says that ``make test-power`` was not run on the
derivative. That holds for its working run ``testpower-6.0-small``, which
ran sign-off's power and IR checks on the derivative by hand. Its release
run's ``make signoff`` ran ``make test-power`` on every layout and grade,
the derivative included, but the record copied only the verdict: the
rebuild of tag ``v6.0`` (run ``rebuild-6.0``, below) printed
``test power: vpa_small_test: 26.36 mW (macros 14.60, clock 5.26), IR drop
0.057%, over 97273 ns`` and ``TEST POWER PASS``. On the 6.1 layout it reads
26.36 mW and 0.050%.

The derivative's view misses
----------------------------

Release 6.0's run ``release-6.0`` failed ``vpa_small`` in one fault,
because ``make view-check LAYOUT=vpa_small`` failed on its own with ten
misses at the slow corner. The records disagreed on the port:
``tb/pending`` named ``out_data[71]``, the README ``out_data[71]`` at
15.6 ps and the record ``scan_out[5]``. The check's output of that run
names ``scan_out[5]`` (eight arcs, func and shift, up to 15.6 ps) and
``out_data[72]`` (early rise in both modes, 12.3 ps); ``out_data[71]`` is
not among them. The table traces every late and early arc of the two
ports, with the release 6.0 views and the flat timing that ``make
view-check`` wrote in that run, slow corner, in ns:

============  =====  ===========  ======  ==============  ================  ===========
Port          Mode   Arc          Flat    View at 10 fF   View at 10 fF     Pin's own
                                                          and the pin       capacitance
============  =====  ===========  ======  ==============  ================  ===========
scan_out[5]   both   late rise    2.6400  -0.0143         +0.0041           3.89 fF
scan_out[5]   both   late fall    2.6070  -0.0130         +0.0036           3.89 fF
scan_out[5]   both   early rise   2.3200  -0.0155         +0.0011           3.89 fF
scan_out[5]   both   early fall   2.2940  -0.0132         +0.0017           3.89 fF
out_data[72]  both   late rise    2.3600  -0.0107         +0.0047           3.27 fF
out_data[72]  both   late fall    2.3520  -0.0102         +0.0036           3.27 fF
out_data[72]  both   early rise   2.0710  -0.0123         +0.0017           3.27 fF
out_data[72]  both   early fall   2.0650  -0.0104         +0.0022           3.27 fF
============  =====  ===========  ======  ==============  ================  ===========

The view columns give the view's arrival less the flat one. The paths:

- ``scan_out[5]``: ``u_west_port.input_data[38]`` (``sg13g2_sdfrbpq_1``,
  Q 37 to 39 fF, slew 0.21 to 0.26 ns, since Q also drives the west port's
  logic) to ``hold13684`` (``sg13g2_buf_1``, 2.3 fF, 0.04 ns) to the port
  buffer ``output7810`` (``sg13g2_buf_1``), whose net to the pin carries
  13.9 fF with the 10 fF load, slew 0.10 ns. The port buffer stands 25 um
  from the pin.
- ``out_data[72]``: ``u_east_port.v5_out[72]`` (Q 13.9 to 14.8 fF, slew
  0.10 to 0.12 ns) to ``hold13683`` to ``output7777``, 18 um from the pin,
  13.3 fF on the port net.

The view and the flat timing part at the last stage. Over all 468 output
arcs of the derivative's slow functional view, the view's error was linear
in the output pin's capacitance, -4.1 ps (early) and +4.5 ps (late) of
slack for each femtofarad, with at most 1.5 ps left over; the slews and
the hold buffers did not matter beyond that. An output pin's capacitance in
the view is the block's own wire and pin on the port net, and the tables
are indexed by the whole load on the port buffer. A one-instance top of the
6.0 view, timed with 10 fF on ``scan_out[5]`` (``make view-load
LAYOUT=vpa_small VIEW_DIR=views/6.0/vpa_small``, run ``view-load-6.1``),
printed::

    view load: scan_out[5] timed at 0.01389 pF, the set load 0.01000 pF and the pin's capacitance 0.00389 pF

so a timer that reads the view, the chip's included, adds the pin's
capacitance. The view check looked the tables up at the 10 fF alone. The
views were right, and the check was not. The port buffers of these ports
stand 18 to 25 um from their pins because a hold buffer ahead of each was
placed in their spot, which left the port net 3.3 to 3.9 fF of its own,
against 0.8 fF where the buffer stands at the pin.

The fix is in the check, for every layout: ``scripts/check_views.py``
adds each output pin's rise or fall capacitance to the hand-off load. The
tolerance stays 12 ps. With it, on release 6.0's layouts, the derivative's
views read within 6.1 ps (func slow; the rest within 6.1 ps) and the
released block's within 4.3 ps (3.5 ps before). The error left is an offset
of about +2 ps early and -4 ps late, the same for every port.

No other port has the error, because the check now compares every output
of both layouts with its own pin capacitance. The structure itself, read
from the release 6.0 views and their flat paths: the released block has
19 outputs with a hold buffer between the register and the port buffer,
and its largest own capacitance is 1.10 fF (``out_data[38]``); the
derivative has 51 such outputs, and 15 outputs over 1.5 fF, up to
``out_data[79]`` (2.92 fF), ``out_data[72]`` and ``scan_out[5]``. These
stay as they are, since the views carry them.

No layout trial was made for this item, because the layout was not at
fault.

Clock tree
----------

The trunk copy step gave each trunk load in a memory-wall row a copy of its
trunk buffer. In the derivative every load of ``clkbuf_0_clk``
(``sg13g2_buf_16``) lies in a wall row, so the buffer drove nothing. The
step now removes a trunk buffer whose net has no load left. ``make
clock-report`` lists every buffer or inverter of the tree without a load
and fails on one; on release 6.0's derivative it printed::

    MISS clkbuf_0_clk (sg13g2_buf_16) is in the clock tree and drives no load (slow corner)
    MISS clkbuf_0_clk (sg13g2_buf_16) is in the clock tree and drives no load (fast corner)
    FAIL: 2 misses

The released block has no such buffer, and its layout did not change.

Where the derivative's spread comes from, from the tree's own estimate
(extraction rules, as the flow uses them) against the routed wires, slow
corner, on trial ``small-6.1-t1``:

==========================================  ========  ======  =====
Register (branch)                           Estimate  Routed  Later
==========================================  ========  ======  =====
``u_west_port.input_data[38]`` (west port)  1.550     1.742   0.192
``lane_slice[2]...v3_accumulator[27]``      1.573     1.627   0.054
``u_sequencer.u_current.stride[2][1]``      1.537     1.603   0.066
``motion_slice[0]...m2_difference[92]``     1.531     1.592   0.061
==========================================  ========  ======  =====

The west port's four gates hang on a trunk branch from
``clock_row11066`` (at 722, 563 um, in a wall row) to
``clkbuf_2_0__f_clk`` (160, 854 um, in another wall row) and on to the
west column. That net crosses ``u_bank1``, which leaves Metal5 alone and
that full of supply straps, and routed 0.056 ns slower than its estimate,
its driver another 0.037 ns. So the west port's 533 registers come
0.075 ns after the register mean, and they set the late side.

Trials, each the derivative from the tree onwards, judged after routing and
the clock ECO by ``make clock-report`` (slow and fast corner):

==============  =====================================  ==============  =======  ==============================
Trial           Change                                 Spread, ns      Delay    Result
                                                                       buffers
==============  =====================================  ==============  =======  ==============================
release 6.0     (run ``release-6.0``)                  0.144 / 0.127   49       sign-off 0.158 ns
small-6.1-t1    unloaded trunk buffer removed          0.144 / 0.113   55       kept; sign-off 0.164 ns
small-6.1-t2    t1, and the clock ECO gives late       0.412 / 0.262   504      the feed net, rerouted,
                gates a copy of their driver fed from                           came 0.05 ns later; dropped
                its input net
small-6.1-p1    the router's own tree repair on t1's   round undone            skew 325 ps against 239
                routed layout (``-max_skew 0.10``)                              before; dropped
small-6.1-t3    t1, and the four west port gates and   0.211 / 0.190   55       the west port 0.02 ns
                the memory test's far gate copy fed                             earlier, a sequencer gate
                through a buffer of their own at the                            0.16 ns late; dropped
                tree
small-6.1-t4    t1, and the clock ECO hangs late free  0.168 / 0.113   55       the moved sinks came
                registers and spare flops on a free                             0.13 ns late on leaves up to
                leaf nearer the mean within 150 um                              150 um away; dropped
small-6.1-t5    t1, and the wall-row copies placed     0.141 / 0.109   80       the west port balanced, but
                5 um east of the wall on their loads'                           insertion 0.155 ns longer
                row                                                             and 80 buffers; dropped
==============  =====================================  ==============  =======  ==============================

Release 6.1 keeps ``small-6.1-t1``. Its spread is 0.144 ns at the slow
corner and 0.113 ns at the fast corner (aim 0.12 ns, budget 0.15 ns), with
55 clock-ECO delay buffers (47 in release 4.0, 49 in release 6.0, 256 in
release 5.0). The slow corner stays 0.024 ns over the aim; it is a row of
``tb/pending``.

Sign-off's spread figure (``clock_skew_ns``) is the largest less the
smallest arrival over its 4,621 sinks, the 4,577 functional registers and
the 44 spare flops; the macros' ``A_CLK`` and ``A_BIST_CLK`` are not among
them. On ``small-6.1-t1`` (run ``signoff-6.1-small``):

======  ======  =================  ====================================================
Corner  All     Registers alone    Ends
======  ======  =================  ====================================================
slow    0.164   0.145              ``lane_slice[1].u_lane.v2_y[20]`` 1.546 ns,
                                   ``spare_sequencer_00_15`` 1.709 ns (registers up to
                                   1.690 ns)
typ     0.123   0.108              spare flops 1.022 to 1.133 ns
fast    0.113   0.098              spare flops 0.700 to 0.811 ns
======  ======  =================  ====================================================

The figure is the slow corner's, so the spare flops add 0.019 ns to it;
they sit a tree level deeper than the registers around them. Release
6.0's 0.158 ns came from registers alone (``u_sequencer.u_current.stride``
to ``u_east_port.read_pointer[1]``). Sign-off reads each arrival 0.03 to
0.07 ns earlier than the own report on its own extraction. Own report on
the same layout: macros -0.044 to +0.072 ns from the register mean, each
``A_BIST_CLK`` +0.022 to +0.049 ns after its ``A_CLK``, test reads at
least +0.412 ns.

The released block
------------------

The flow's shared steps changed only in the trunk copy step, which removes
nothing in the released block. Rebuilt from the tree onwards in the
working build, and from synthesis in run ``release-6.1``, its routed DEF
is release 6.0's, md5 ``cf0da9aa``, and its views equal ``views/6.0/``
(sign-off's ``rebuilt`` check). Its sign-off figures are therefore release
6.0's, with the bars of base revision 6.0: setup +0.299 ns at 6.66 ns and +0.909 ns at 7.27 ns, hold
+0.121 ns in both modes, SRAM-input hold +0.162 ns, sign-off's spread
0.134 ns (own 0.112/0.129 ns), workload power 55.70 and 51.03 mW, standard
cells 686,832 um2, all again in run ``release-6.1``, with its nineteen own
checks (sixteen of release 6.0 and the three macro model checks).

Macro models against the kit's
------------------------------

``make sram-compare`` (run ``sram-compare-6.1``) drives the project's
models and the kit's behavioural models, read from the kit, with the same
random sequences for all four sizes and compares ``A_DOUT`` every cycle
(verification document, Macro models against the kit). The first runs
found one difference: the project model cast an address with unknown bits
to an integer and wrote and read a real word, where the kit's model writes
nothing and reads X. ``tb/vpa_sram_fault.sv`` now does as the kit's, and
the compare passed::

    sram compare: 8 passed, 0 failed, 6.4 s in the simulator
    SRAM COMPARE PASS

On a core that drops bit 0 of every write, ``make sram-compare-fault``
printed::

    sram compare, damaged core: 2 of 2 runs fail with misses in all four sizes, 1.6 s in the simulator
    SRAM COMPARE FAULT SEEN

``make kit-bench`` (run ``kit-bench-6.1``) ran the design's twelve bench
runs on the kit's models::

    kit bench: 12 passed, 0 failed, 8.1 s in the simulator
    KIT BENCH PASS

The workload took 2,718 cycles a macroblock, and each run counted the same
edges as on the project's models. The three targets run in CI and among the
released block's own checks. The main bench, the flag bench and the memory
test bench pass on the changed models (29 runs).

Release 6.1 against release 6.0
-------------------------------

Figures of run ``release-6.1`` and of release 6.0's run ``release-6.0``:

==============================  ==================  ==================  ==================
Figure                          Released, 6.0 and   ``vpa_small`` 6.0   ``vpa_small`` 6.1
                                6.1 (one layout)
==============================  ==================  ==================  ==================
View check, largest difference  3.5 ps (old         15.6 ps (old        4.8 ps
                                lookup), 4.3 ps     lookup), 6.1 ps
Register spread, own, slow /    0.112 / 0.129 ns    0.144 / 0.127 ns    0.144 / 0.113 ns
fast
Sign-off's spread               0.134 ns            0.158 ns            0.164 ns
Clock-ECO delay buffers         as release 6.0      49                  55
Clock latency (sign-off)        1.743 ns            1.655 ns            1.598 ns
Setup, func, slow corner        +0.299 ns (6.66),   +0.456 ns           +0.394 ns
                                +0.909 ns (7.27)
Setup, shift                    +14.52 ns           +14.40 ns           +14.48 ns
Hold, func and shift, fast      +0.121 ns           +0.119 ns           +0.119 ns
SRAM-input hold, fast           +0.162 ns           +0.151 ns           +0.150 ns
Workload power, typical         55.70 / 51.03 mW    51.36 mW            51.42 mW
Memory test power               28.24 / 25.87 mW    26.36 mW            26.36 mW
Static IR drop                  0.093% / 0.086%     0.094%              0.096%
Standard cell area              686,832 um2         690,639 um2         690,272 um2
Wire length                     3.34 m              3.00 m              3.02 m
==============================  ==================  ==================  ==================

The derivative's wire length of release 6.0 is that of its recorded run
``signoff-6.0-small`` (``runs/signoff.csv`` before release 6.1, 2,996,020
um); release 6.1's is that of ``signoff-6.1-small-rec``.

The derivative's views against release 6.0's (``make port-arcs
LAYOUT=vpa_small PORT_ARCS_REFERENCE=views/6.0/vpa_small``, slow corner,
func, at each table's second point), in ns:

================  ======  =====  ======  ======  ======  =======
Group             Arc     Ports  Margin  Change  Change  Change
                                 7.27    min     median  max
================  ======  =====  ======  ======  ======  =======
in_data           setup   128    1.909   -0.490  +0.014  +0.211
west handshakes   setup   2      2.371   -0.031  +0.007  +0.044
``in_ready``      output  1      2.641   +0.044  +0.044  +0.044
out_data          output  107    2.149   -0.485  -0.020  +0.300
``out_ready``     setup   1      0.702   +0.340  +0.340  +0.340
``out_valid``     output  1      1.720   +0.011  +0.011  +0.011
================  ======  =====  ======  ======  ======  =======

Every group stays within its budget. The tree and everything after it were
built again, so single arcs moved by up to 0.49 ns; ``out_ready``'s input
setup margin fell from 0.99 to 0.70 ns.

Release 6.0 rebuilt
-------------------

Run ``rebuild-6.0``: ``make signoff SIGNOFF_FLAGS=--release`` at tag
``v6.0`` (commit ``33218d0``) in a clean clone beside the working one, with
``build/`` a link to an empty folder, after release 6.1 and against its
lock, nothing else running, 30 minutes::

    TEST POWER PASS
    own checks, vpa: 16 passed, 0 failed
    VIEW CHECK FAIL: 10 misses
    own checks, vpa_small: 12 passed, 1 failed
    sign-off, vpa150: SIGNOFF PASS vpa150: 32 passed; not applicable: frozen, levels
    sign-off, vpa: SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels
    sign-off, vpa_small: SIGNOFF FAIL vpa_small (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

These are release 6.0's verdicts. The routed DEFs are md5 ``cf0da9aa`` and
``caa7779b``, release 6.0's, and the released block's hand-off equals
``views/6.0/``. Its memory test power matched release 6.0's figures
(28.24, 25.87 and 26.36 mW; IR drop 0.067%, 0.061% and 0.057%).

Failed or unchecked
-------------------

- The derivative's spread stays 0.144 ns at the slow corner against the
  aim of 0.12 ns, and sign-off reads 0.164 ns, over the tree's own budget
  of 0.15 ns, 0.019 ns of it from spare flops a level deeper than their
  neighbours (rows ``clock-spread-small`` and ``clock-spread-signoff``).
- The probe of the router's own tree repair and trials ``t2`` to ``t5``
  are not in the flow; their code was dropped.
- The view-load run shows one timer's reading of one view; the chip's
  timer was not run.
- The compare of the macro models samples ``A_DOUT`` once a cycle with the
  kit's timing checks off; fault classes have no counterpart in the kit's
  model (verification document, Macro models against the kit).
- Everything else open in release 6.0 stays open, each a row of
  ``tb/pending``.
