Release 7.0
===========

Release 7.0 is base revision 7.0: release 6.1's function with the memory
test's area taken back out of the netlist, in both layouts, laid out again
from synthesis in their kept outlines, cores and pins. Synthesis runs at
high effort and keeps the best of four draws (A1), and the memory test
controller loses 28 registers that copied others or held constant bits
(A2 to A5; block specification, Area recovery). The netlist starts at
52.7% in the released block and 65.6% in ``vpa_small``, so the row
``utilization`` of ``tb/pending`` is closed.

Release run
-----------

Run ``release-7.0``: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit ``77a308b`` beside the working one, with ``build/`` a link
to an empty folder, four threads a run and nothing else running. It
synthesized the RTL, built both layouts through the GDS and their
hand-offs, ran the three configurations side by side, the memory test's
power on each layout and grade, and both layouts' own checks, in 33
minutes::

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

The routed DEFs are md5 ``9aeb937f`` (released block) and ``90fa2bcf``
(derivative), and the hand-offs equal ``views/7.0/`` and
``views/7.0/vpa_small/``. Release 7.0 is tagged ``v7.0``.

An earlier release run at commit ``0bd6d71`` (run ``release-7.0-try1``)
failed sign-off's record check on all three configurations, because
``runs/signoff.csv`` still held 6.1's synthesized cells, wire length and
excepted endpoints, and the derivative's fault check, because the clean run
of its spare-report fault failed: ``make spare-report`` itself failed on
that layout (Clock tree, below). Its memory test power and the released
block's own checks passed as above. The figures were renewed by recorded runs
of the moved checks (run ``record-7.0``) after the derivative's fix.

Where the area went
-------------------

``make area-table`` against release 4.0's floorplan DEF (tag ``v4.0``
built in a clean clone; run ``area-6.1``), in um2 at the floorplan:

====================  ==========  ==========  ==========
Unit                  4.0         6.1         Difference
====================  ==========  ==========  ==========
memory test           1           18,948      +18,947
east port             51,015      52,294      +1,280
lanes                 281,161     282,561     +1,400
motion units          102,901     102,104     -797
west port             47,674      48,239      +565
sequencer             49,327      49,621      +294
memory wrappers       2,359       2,526       +167
comparator            6,086       6,112       +26
top level             23,683      23,716      +33
total                 564,208     586,122     +21,914
====================  ==========  ==========  ==========

By class: scan flops +10,859 (171 flops: 162 in the memory test, 5 in
the east port, 4 in the west port), buffers and inverters +6,160, other
logic +4,618, clock gates +278, tie cells 0. Inside the memory test,
10,288 um2 are flops (``first_address`` alone 64 of them), 6,045 logic
and 2,585 buffers and inverters. The plan's estimate of 12,400 um2 was its
18,000 um2 less 5,600 um2 of tie cells that only the placement step makes,
so the 9,514 um2 over the plan split into that subtraction (5,600), the
test over its estimate (948), the ports' request and beat logic (1,845)
and the rest of the design (1,123), the draw of the flat synthesis.

The plan (specification, Area recovery) and its review (design review,
Area recovery, rows C1 to C7) came before the RTL change. Synthesis of
the two RTLs at each effort (rows ``synth-*`` of ``runs/runs.csv``), with
the macros' 594,039 um2:

==============================  ==============  ===================
Synthesis                       Area (um2)      Estimate's slack
==============================  ==============  ===================
6.1 RTL, default effort         1,113,511       +0.010 ns
6.1 RTL, high effort, one draw  1,106,402       +0.02 ns
6.1 RTL, high effort, four      1,103,506       +0.03 ns
6.1 RTL, highest effort         1,103,159       +0.002 ns
7.0 RTL, default effort         1,108,169       +0.05 ns
7.0 RTL, high effort, four      1,101,893       +0.005 ns
==============================  ==============  ===================

The kept draw is effort 3, seed 3. Release 6.1 against 7.0 at the
floorplan (run ``area-7.0``):

====================  ==========  ==========  ==========
Unit                  6.1         7.0         Difference
====================  ==========  ==========  ==========
lanes                 282,561     274,936     -7,625
memory test           18,948      16,984      -1,964
motion units          102,104     100,475     -1,629
east port             52,294      51,892      -403
sequencer             49,621      49,336      -285
west port             48,239      48,120      -118
others                32,355      32,345      -10
total                 586,122     574,087     -12,035
====================  ==========  ==========  ==========

By class: buffers and inverters -7,216, other logic -3,041, scan flops
-1,778 (28 flops), clock gates and tie cells 0. The memory test's 28
flops are ``captured_address`` (8), ``captured_even`` and ``captured_odd``,
``operation_even`` and ``operation_odd``, bits 7 and 6 of the current
macros' first failing addresses (4) and 12 data and mask copies (20 for
32). In the routed layout each channel's four copies drive the 32 BIST
pins of each of its two macros and nothing else (read from the routed DEF
of the first layout trial). Utilization and area:

==============================  ==================  ==================
Figure                          Released block      ``vpa_small``
==============================  ==================  ==================
starting utilization, 6.1       53.3%               66.2%
starting utilization, 7.0       52.7% (at most      65.6% (at most
                                52.8%)              65.8%)
standard cells at sign-off,     686,832 um2         690,272 um2
6.1
standard cells, 7.0             680,102 um2         672,368 um2
==============================  ==================  ==================

The standard cells fall by 6,730 um2 in the released block, more than half
of the floorplan's 12,035 um2: the layout's repair put 4,190 um2 of the
buffers back (buffers and inverters -3,028 um2 at sign-off against -7,216
at the floorplan), because it buffers the nets by their placed lengths
whatever synthesis gave it, and resizing took back 1,018 um2 of the other
logic. In ``vpa_small`` they fall by 17,904 um2, more than at the
floorplan, because its 6.1 layout carried more hold and repair buffers
(-11,993 um2 of buffers and inverters at sign-off), while 13 more gate
copies add 401 um2.

Verification
------------

The locked benches and cases pass unchanged on the 7.0 RTL, the memory
test bench's nine runs with ``FIGURE test_cycles 13317`` (run
``ci-function-7.0``), and the main mutant draw catches 28 of 30 and 20 of
20. Equivalence of the placed netlist to the RTL: ``make equiv``
EQUIVALENT, and sign-off's equivalence and RTL checks pass on the kept
draw with the same 30 of 15,847 compare points on random cycles as in 6.1
(run ``so-rtl-7.0``). The changed-module draw (``signoff/vpa_changed.toml``,
now the top and the controller) catches 25 of 30 against the bar of 26;
its six survivors are invisible at every port, each listed in the
verification document (row ``mutants-7.0``).

Clock tree
----------

Why the released block's tree widened in 6.0: on the 6.1 netlist the tree
builder put one ``sg13g2_buf_16`` at the first level, driving a 2,052 um
star with six loads, two in wall row 2. The wall-row copy step moved those
two onto a short, light net, and their 761 registers (the memory test,
the motion units' current-row gates and M2 gate, bank captures 2 and 3)
came 0.11 to 0.13 ns early, while release 4.0's three first-level buffers
had shifted every register alike. Routed before the clock ECO, against
release 4.0's tree, in ns from the register mean:

==============================  ========  ========
Group                           4.0       6.1
==============================  ========  ========
``motion_slice[1]`` current     +0.031    -0.160
``motion_slice[1]`` M2          -0.025    -0.154
``motion_slice[0]`` current     +0.013    -0.112
``bank_capture[3]`` / ``[2]``   +0.027 /  -0.099 /
                                +0.013    -0.083
==============================  ========  ========

149 leaves came more than 0.05 ns early (4.0: 41). The fix in the tree
(``CTS_COPY_BALANCE``) gives each copy the buffer size, alone or behind a
delay buffer, that keeps the builder's arrivals best; with the early-leaf
balance (``CTS_LEAF_BALANCE``) it took the 6.1 netlist's routed clock ECO
from 246 to 65 delay buffers (trials ``clk-r4`` and ``clk-r5``, 0.184 ns
before the ECO, 0.136/0.129 ns after, +111 um2). Trials on the 6.1
netlist, released block, spreads slow / fast in ns:

=======  ==================================  ======  ======  =============  ======  =================
Trial    Change                              Global  Routed  After the ECO  Delays  Result
                                             route
=======  ==================================  ======  ======  =============  ======  =================
6.1      as released                         0.302   0.326   0.112 / 0.129  246     reference
clk-r1   copy sized to its own registers     0.262   0.253   0.141 / 0.154  170     fails fast
clk-r2   r1 with gate splits at 200 um       -       0.271   0.244 / 0.164  248     dropped
clk-r3   no wall-row copies                  -       0.295   0.227 / 0.227  141     dropped
clk-r5   copy balance and leaf balance       0.154   0.190   0.136 / 0.129  65      the fix
clk-r6   r5 and spare flops on their         0.164   0.153   0.123 / 0.131  31      +5,570 um2, 43
         nearest register's net                                                     spares gated;
                                                                                    dropped
=======  ==================================  ======  ======  =============  ======  =================

On the 7.0 netlist no load of the released block's trunk lies in a wall
row, so no copy is made: the tree as built routes to 0.158 ns and the
routed clock ECO needs 44 delay buffers (246 in 6.0 and 6.1, 47 in 4.0).
The leaf balance made it worse there, so the released block uses neither
step. Trials on the 7.0 netlist (rows ``layout-7.0-*``):

=======  ==================================  ======  =============  ======  =========================
Trial    Change                              Routed  After the ECO  Delays  Result
=======  ==================================  ======  =============  ======  =========================
r0       release 6.1's flow                  0.158   0.122 / 0.088  44      insertion 2.005 ns at
                                                                            ``u_cur1``'s BIST clock
r1       copy and leaf balance               0.301   0.176          27      dropped
r2       macros delayed by the routed ECO    0.288   0.248          48      dropped
         alone
r3       late macros' tree delays taken out  0.158   0.153          44      registers moved; dropped
r4       late macros' BIST gates hung above  0.158   0.122 / 0.088  44      kept: insertion 1.965 ns
         the tree delay
s0       ``vpa_small``, release 6.1's flow   0.315   0.204 / 0.140  354     an unloaded leaf buffer
s1       copy and leaf balance               0.235   0.159 / 0.155  67      unloaded leaf buffer
s2       copy balance alone                  0.262   0.200          206     dropped
s3       s1, unloaded buffer removed         0.235   0.159 / 0.155  67      kept, over 0.15 ns
s4       late gate lifted through a delay    0.235   0.216          -       dropped
s5       late gate hung on a nearby branch   0.235   0.482          -       dropped
s6       wall-row copies one level deeper    0.313   0.288          -       dropped
s7       s3 with the spare keep-out of       0.205   0.153 / 0.143  -       spare report passes; the
         channel C ended at x = 450 um                                      ECO's third pass moved
                                                                            0.130 to 0.149 ns
s8       s7 with two clock ECO passes        0.205   0.130 / 0.147  -       kept
=======  ==================================  ======  =============  ======  =========================

In ``vpa_small`` trials s1 to s6 were set by motion unit 0's current-row
gate, which sits in channel C and takes its clock from a leaf in the
north-west corner across the wall: it came 0.08 ns after the mean, and
every ancestor net with room would lift it by more than twice that. Trial
s3 also failed ``make spare-report``: the whole of channel C was kept
clear of spares, so the capture region's group stood 173 um west of its
planned place and 249 cells of the current-row capture lay up to 488 um
from every spare flop. Ending the keep-out at x = 450 um (s7) let the
group stand in the channel and placed the block anew, and its routed tree
came to 0.130 ns after two clock-ECO passes; a third pass moved it to
0.149 ns, so the derivative takes two (s8). The spread is 0.130 ns at the
slow corner and 0.147 ns at the fast corner, within the budget of
0.15 ns and over the aim of 0.12 ns (row ``clock-spread-small``).

The spare flops stay on the ungated tree (specification, Clock tree on
the new netlist). On the released block they lie inside the registers'
window at the slow corner; with them the spread is 0.122 ns slow and
0.112 ns fast. On ``vpa_small`` they lie inside it at both corners.

Release 7.0 against release 6.1
-------------------------------

Figures of run ``release-7.0`` (sign-off; spreads from ``make
clock-report`` on the working layouts, congestion from ``make
congestion-map``) and of release 6.1's run ``release-6.1``:

==============================  ==================  ==================  ==================  ==================
Figure                          Released, 6.1       Released, 7.0       ``vpa_small`` 6.1   ``vpa_small`` 7.0
==============================  ==================  ==================  ==================  ==================
Starting utilization            53.3%               52.7%               66.2%               65.6%
Final utilization (cells and    57.8%               57.5%               72.1%               71.1%
macros)
Setup, func, slow corner        +0.299 ns (6.66),   +0.308 ns (6.66),   +0.394 ns           +0.364 ns
                                +0.909 ns (7.27)    +0.918 ns (7.27)
Setup, shift                    +14.52 ns           +14.54 ns           +14.48 ns           +14.26 ns
Hold, func and shift, fast      +0.121 ns           +0.118 ns           +0.119 ns           +0.117 ns
SRAM-input hold, fast           +0.162 ns           +0.152 ns           +0.150 ns           +0.140 ns
Register spread, own, slow /    0.112 / 0.129 ns    0.122 / 0.088 ns    0.144 / 0.113 ns    0.130 / 0.147 ns
fast
Sign-off's spread               0.134 ns            0.130 ns            0.164 ns            0.147 ns
Routed spread before the ECO    0.326 ns            0.158 ns            -                   0.205 ns
Clock-ECO delay buffers         246                 44                  55                  85
Clock latency (sign-off)        1.743 ns            1.813 ns            1.598 ns            1.709 ns
Workload power, typical         55.70 / 51.03 mW    54.67 / 50.08 mW    51.42 mW            50.93 mW
Memory test power               28.24 / 25.87 mW    28.24 / 25.87 mW    26.36 mW            25.83 mW
Static IR drop                  0.093% / 0.086%     0.073% / 0.067%     0.096%              0.082%
Standard cell area              686,832 um2         680,102 um2         690,272 um2         672,368 um2
Wire length                     3.34 m              3.06 m              3.02 m              3.07 m
Gcells over capacity            1,103               821                 2,419               1,138
==============================  ==================  ==================  ==================  ==================

The memory test's power did not move, since the controller makes the same
operations; its clock share rose by 0.4 mW at 150 MHz with the new tree.
The 6.1 column's gcell counts are of the working rebuild of release 6.1's
layouts (DEFs ``cf0da9aa`` and ``8eb27682``).

Release 6.1 rebuilt
-------------------

Run ``rebuild-6.1``: ``make signoff SIGNOFF_FLAGS=--release`` at tag
``v6.1`` (commit ``a507490``) in a clean clone beside the working one, with
``build/`` a link to an empty folder, after release 7.0 and against its
lock, with CI (run ``ci-7.0``, 16 of 16 steps in 783 s) running beside it,
32 minutes::

    test power: vpa150_test: 28.24 mW (macros 15.94, clock 5.07), IR drop 0.067%, over 89111 ns
    test power: vpa_test: 25.87 mW (macros 14.60, clock 4.64), IR drop 0.061%, over 97273 ns
    test power: vpa_small_test: 26.36 mW (macros 14.60, clock 5.25), IR drop 0.050%, over 97273 ns
    TEST POWER PASS
    own checks, vpa: 19 passed, 0 failed
    own checks, vpa_small: 13 passed, 0 failed
    SIGNOFF PASS vpa150: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS vpa: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS vpa_small: 32 passed; not applicable: frozen, levels

These are release 6.1's verdicts, and the routed DEFs are md5
``cf0da9aa`` and ``8eb27682``, release 6.1's.

Failed or unchecked
-------------------

- ``vpa_small``'s register spread is 0.130 / 0.147 ns (slow / fast),
  over the aim of 0.12 ns (row ``clock-spread-small``). Sign-off reads
  0.130 ns on the released block and 0.147 ns on ``vpa_small``, both
  within 0.15 ns, so row ``clock-spread-signoff`` is closed.
- The changed-module mutant draw misses its bar by one (row
  ``mutants-7.0``).
- The lockstep bench and the proof of the two controllers ran in work
  folders that are not kept.
- Trials s4 to s6 and the spare join of ``clk-r6`` are not in the flow;
  their code was dropped.
- Everything else open in release 6.1 stays open, each a row of
  ``tb/pending``.
