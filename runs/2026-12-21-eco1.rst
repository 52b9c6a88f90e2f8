Functional ECO 1: saturation count in the status beat
=====================================================

Run ``signoff-eco1-2``: ``signoff run signoff/vpa_eco1.toml --record`` on the
ECO layout that ``make eco1-final`` built at commit ``b643eb8`` from the
routed release 1.0 layout, four threads, 28 minutes. Release 1.1 adds the
saturation count to bits [63:48] of the status beat (interface specification,
Saturation count). The change went the ECO path of the requirements: the
frozen RTL and flow stay as they are, the change is ``eco/eco1.patch``, and
a scripted stage patches the routed release 1.0 database.

The change
----------

Each lane keeps its accumulator saturation in two new registers
(``v3_saturated``, ``v4_saturated``) and finds its output clamp from
``v4_value``, as the result logic already does. The east port ORs the six
lane flags into ``saturation_held`` and adds it to ``saturation_count``
one edge later; a status beat packs the sum. The flag travels on the same
V4-to-V5 path as the lane results, which already cross the array to
``out_data``, so no stage and no latency was added (block specification,
Saturation count). The change was reviewed on a cycle model of the plan
before the patch was written; the review's two text faults and its note
on the 1.0 cases are rows E1 to E3 of the review table.

How the patch is found
----------------------

Synthesis of the patched RTL with the frozen settings gave 34,087 cells
against 33,882 (205 more, 29 of them registers), but it also mapped
unrelated logic differently. A structural comparison of the two netlists
marked 2,654 endpoints as changed and would have copied 27,140 cells.
``scripts/eco_patch.py`` therefore simulates both netlists from the same
4,096 random register states and port values. An endpoint whose function
is unchanged and that no new register reaches is kept. That left 80
changed register inputs (bits 48 to 63 of ``out_data`` and of the four
FIFO entries) and the 29 new registers. Their cones are copied from the new
netlist down to nets that the old netlist also carries (a net counts only
where it takes both values in at least one sixteenth of the states),
which the routed layout then supplies. Where repair had put buffers,
inverter pairs or swapped pins before a load, a load's net stands for the
signal only if it leads back to the driver with even inversion. A first
version took any load's net, and sign-off's equivalence check failed on
``out_data[53]`` and ``[63]``. With the test, equivalence with the new
synthesis passed.

The estimate for the goal follows from these figures: 205 new cells in
synthesis, and 25% more for tree, repair and scan, as release 1.0 grew from
33,882 synthesized to 42,226 placed cells, gives 256. The goal allows
twice that, 512.

The layout stage
----------------

``flow/eco1.tcl`` locks every released cell, takes the fill out, adds the
257 cells, moves the 80 register inputs to their new cones and removes the
56 gates of the old cones, which then drove nothing. It starts each new
cell at the centre of the pins it joins and legalizes. The east column had
no free sites nearby, so eight cells went up to 111 um away. The 29 new flops
become scan flops. Each takes its clock from a leaf of its own clock gate
that is under the fanout limit of 8 and within the cluster diameter. Where
none was free, a copy of the leaf buffer was added on the nearest parent
net with room, so the new flop is as deep in the tree as its neighbours.
Six such leaves were added. Each chain gets room up to the balanced
length, and the nearest pairs of new flop and chain flop are taken first,
so the chains went from four of 546 and four of 545 to seven of 549 and
one of 550 (the longest new scan link is 377 um). The 597 nets whose pins
changed lose their wires. Repair works on the new and touched nets with the
released cells and every other released net held (do-not-touch), and then
the incremental global route and the detailed route redraw them.

Before the first sign-off, the flow's limit report showed a clock leaf
with 18 sinks, because the new east-port flops all took the nearest leaf.
Leaves are now chosen within the fanout limit. The first sign-off of an
ECO layout then failed five checks:

- ``equiv``, on the two outputs named above.
- ``frozen`` placement: a later legalization ran after the released cells
  had been unlocked, which moved ``_31247_`` by 0.48 um. The released cells
  now stay locked until the layout is saved.
- ``parasitics``: 130 nets lacked parasitics because the new flops were
  named with bare brackets and did not match the database's escaped names.
- ``power`` and ``ir``: the patched tree did not yet hold the new cases, so
  the workload's status beats still expected 0.

Two more faults showed in the figures of passing runs. Choosing the
leaves before legalization put the east port's flops on two new leaves
that spanned 150 um and arrived 0.1 ns late. The flow's register spread at
the slow corner rose from 0.128 to 0.175 ns (sign-off 0.211). The leaves
are now chosen from the legalized places and each new leaf buffer sits at
the centre of its sinks (0.133 ns in the flow, 0.163 ns at sign-off). That
layout's repair also added 19 buffers and delay cells on released nets far
from the change, ten of them before SRAM data inputs, because it timed the
whole routed layout on estimated wires. Holding the untouched released nets
removed them, and the spread fell to 0.129 ns in the flow and 0.159 ns at
sign-off.

What changed
------------

=====================  ==========  ==============================================
Change                 Cells       What
=====================  ==========  ==============================================
added                  340         228 gates of the patched cones, 29 scan flops,
                                   6 clock leaf buffers, 75 repair buffers on
                                   touched nets that the new loads took past the
                                   fanout or slew limit, 2 hold buffers
removed                56          23 ``inv_1``, 15 ``o21ai_1``, 9 ``a221oi_1``,
                                   4 ``and2_1``, 2 ``buf_1`` and 3 more of the old
                                   cones of bits 48 to 63
resized                0
moved                  0
fill                   571 cells of release 1.0 taken out under new cells
                       and 569 added in the gaps
rerouted nets          858         wires changed on Metal2 (857 nets) to Metal5
                                   (91), and vias from Metal1 (738); TopMetal1
                                   (grid) and TopMetal2 unchanged; no port net
=====================  ==========  ==============================================

``runs/2026-12-21-eco1-cells.png`` (``make eco1-image``) marks the added and
removed cells on the released layout. They lie in the lane array and the
east column, with a few buffers on the touched clock, reset and scan-enable
nets.

Slack of the new paths, slow corner, from
``make eco1-status-paths`` and the layout stage's reports:

======================================  ================  ===========
Path                                    Placed, global    Routed,
                                        route estimates   extracted
======================================  ================  ===========
lane 3 flag to ``saturation_held``      1.968 ns          2.333 ns
worst of the other five lanes           2.889 ns          3.175 ns
``saturation_count`` to ``out_data``    0.529 ns          1.571 ns
======================================  ================  ===========

Before and after
----------------

Release 1.0 is run ``release-1.0``; release 1.1 is run ``signoff-eco1-2``.

================================  ===============  ===============
Figure                            Release 1.0      Release 1.1
================================  ===============  ===============
cells, synthesized                33,882           34,087
cells, placed (logic, no fill)    42,226           42,510
registers                         4,364            4,393
cell area                         636,198 um2      640,431 um2
utilization                       55.5%            55.7%
wire                              2.875 m          2.910 m
setup, func, slow                 +0.775 ns        +0.775 ns
setup, func, typical              +1.671 ns        +1.671 ns
setup, func, fast                 +1.788 ns        +1.788 ns
hold, func, slow                  +0.281 ns        +0.281 ns
hold, func, typical               +0.149 ns        +0.149 ns
hold, func, fast                  +0.063 ns        +0.063 ns
setup, shift, slow                +14.163 ns       +14.163 ns
hold, shift, slow                 +0.338 ns        +0.322 ns
hold, shift, fast                 +0.106 ns        +0.107 ns
power (workload)                  66.78 mW         66.93 mW
clock power                       6.15 mW          6.20 mW
static IR drop                    0.764 mV         0.764 mV
                                  (0.064%)         (0.064%)
mean clock insertion, slow        1.637 ns         1.640 ns
register spread, slow (sign-off)  0.145 ns         0.159 ns
port skew                         0.072 ns         0.069 ns
scan chains                       4 x 546, 4 x 545 7 x 549, 1 x 550
DRC, LVS, antennas                0, clean, 0      0, clean, 0
================================  ===============  ===============

The worst setup and hold paths of the block are those of release 1.0; the
ECO's paths have more slack.

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  slack        39 of 39 items passed, 205 s
    PASS  frozen       6 of 6 items passed, 229 s
    PASS  lvs          13 of 13 items passed, 672 s
    PASS  ir           2 of 2 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vpa_eco1: 31 passed; not applicable: levels, faults, record

``goals`` holds 340 added cells against the bar of 512 and no moved cell,
with the die area of the locked limits. ``rebuilt`` found ``views/1.1/``
equal to the new hand-off.

The own checks passed on the ECO layout (``make eco1-own-checks``, 7 of 7):
routed stage balance (V5's worst path is now into ``out_data[63]``, 5.48 ns
against the 4.0 ns floor and the period), broadcast fan-out, clock report
(spread 0.129 ns slow and 0.089 ns fast in the flow's extraction), port
latency, scan flush of all eight chains, four-state reset of the patched
RTL, and the view check (largest difference 9.2 ps against 12 ps).

Open and not checked
--------------------

- Release 1.0 has no spare cells, so this was an all-layer ECO: its masks
  change on Metal1 to Metal5 and in the base layers under the 340 new
  cells. Spare cells are open for the next base revision.
- The register spread at the slow corner grew from 0.145 to 0.159 ns at
  sign-off, further above the tree's 0.12 ns aim. Its budget is 0.3 ns.
- Eight new cells of the east port stand up to 111 um from their
  neighbours, because the east column has no free sites near them.
- The cone finder decides by random simulation which endpoints are
  unchanged. Only sign-off's equivalence check with the new synthesis, which
  passed, proves the result.
- The port-latency report of release 1.1 is timed on the routed ECO layout.
  That of release 1.0 is timed on the placed layout, so their slacks are
  not comparable.
