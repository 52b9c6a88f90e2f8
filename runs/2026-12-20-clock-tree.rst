Clock tree, hold margin and placement rule
==========================================

Runs: ``make clock-report`` style reports (the tree walked from ``clk``,
every sink timed one corner a session) on the layout of run ``signoff-5``,
ten clock-tree trials from its placement through global route in a
scratch folder, two of them routed, then the flow of commit ``d8f3175``
through the final layout, timed by sign-off in run ``signoff-6``. Four
threads throughout.

The tree as it was
------------------

Sign-off read 1.81 ns of mean insertion at the slow corner and a register
spread of 0.282 ns, from 1,222 buffers for 4,364 registers, 71 clock gates
and 8 macros. Walked from the port, the tree had 7 to 9 cells between the
pin and a register. The branches were tight (under 0.07 ns within any clock
gate's registers), but the array drifted from west to east::

    register arrival, slow corner, by 300 um of x     0     300    600    900    1200   1500
    placement estimate (what the tree builder saw)   1.845  1.836  1.836  1.836  1.841  1.837
    extracted after routing                          1.855  1.838  1.846  1.822  1.786  1.764

The long wires to the east were priced 15 to 20% above what extraction
later found (``clkbuf_2_2__f_clk`` drove 0.151 pF by the estimate and
0.124 pF extracted), because the flow's estimates took the platform's layer
values while sign-off and the flow's own extraction take the extraction
rules. The builder padded the west branches to match an east that came out
faster. With the rules loaded, the same estimate on the same layout gave
1.833 to 1.760 across the die and a spread of 0.279 ns against 0.255 ns
extracted, so the estimate now foretells the routed tree.

Trials
------

Each trial built the tree from the same placement and was judged by the
register spread at the slow corner, first on the placement estimate and
then on a new global route:

=======================================================  ======  ======  =======  ======  ======
Trial                                                    spread  spread  mean     tree    routed
                                                         tree    global  insert.  levels  spread
                                                         (ns)    (ns)    (ns)             (ns)
=======================================================  ======  ======  =======  ======  ======
platform wire values (as it was)                         0.110   0.401   1.895    8       0.255
extraction rules                                         0.130   0.181   1.722    9
rules, root ``sg13g2_buf_16``                            0.078   0.118   1.829    9       0.132
rules, clock gates moved to their registers' centre      0.114   0.138   1.932    9       0.179
same, with 200 um between buffers and gate copies        0.101   0.109   2.685    20
rules, skew limit 0.05 ns                                0.101   0.149   1.913    11
rules, tree evened out by ``repair_clock_tree``          0.161   0.190   1.737    9
rules, clusters 150 um across                            0.111   0.219   1.858    9
=======================================================  ======  ======  =======  ======  ======

The spreads and the mean insertion are at the slow corner: on the tree's
placement estimate, on a new global route, and extracted after a detailed
route. The routed trials kept the placement of run ``signoff-5``.

Moving each clock gate to the centre of its registers made the routed
spread worse, because the registers of one gate lie up to 960 um apart
(``u_skid_first_gate``) and the gate then sits far from every one of them.
The builder made no gate copies when allowed to. A limit on the distance
between buffers doubled the depth. A lower skew limit and the builder's own
tree repair changed nothing useful, and the repair on the routed tree was
undone by its own judgement. Larger clusters saved 250 buffers and lost
balance. A trim of the leaf buffers after the tree, each sized among
``sg13g2_buf_2``, ``_4`` and ``_8`` to bring its registers nearest the mean
on the estimate, widened the spread of that estimate from 0.103 to
0.125 ns, because every new size changes the load on the buffer above and
moves the sibling leaves. It was left out. The flow keeps the extraction rules for every estimate and the
strongest buffer at the root.

Hold
----

The ECO stage had ended at +38 ps of hold, under its 50 ps aim, and
sign-off read +56 ps at the fast corner. Both were one path::

    Startpoint: u_west_port.write_pointer[4]$_DFFE_PP0P_
    Endpoint: u_cmd.u_macro/A_ADDR[4]
    library hold time  0.743 (slow)  0.302 (fast)
    slack              0.026 (slow)  0.0564 (fast, sign-off)

Hold repair reported its last endpoint at +106 ps and left this one alone:
it does not take paths that end at a macro pin. No buffer limit was
reached, and no cell move or scan path was involved. ``repair_hold`` now
pads every SRAM input that stays under the stage's hold margin with delay
cells. On the new layout no SRAM input fell under the margins of the tree
and global-route stages, the routed design met the ECO margins (setup
+0.803 ns, hold +0.080 ns at the fast corner), and the ECO kept it as it
was. Sign-off reads +63 ps at the fast corner, again at an SRAM input
(``u_bank2`` ``A_DIN[32]``), because its fast corner takes 12% less wire
capacitance than the flow's nominal extraction. The flow's 50 ps aim is
met in the flow's timing (+80 ps) and kept by sign-off (+63 ps), with setup
slack at +0.775 ns instead of +0.423 ns.

Placement
---------

The rows north and south of the memory wall are capped at 20% during global
placement (``runs/2026-12-20-pictures.rst``), which puts lane 0 and motion
unit 0 in the array. Placement slack rose from +0.790 to +0.884 ns.

Before and after
----------------

Sign-off figures of runs ``signoff-5`` and ``signoff-6``; the register
spread is the range of register clock arrivals in sign-off's timing of each
corner:

===========================================  ===========  ===========
Figure                                       signoff-5    signoff-6
===========================================  ===========  ===========
mean insertion, slow corner (ns)             1.812        1.637
largest insertion, slow corner (ns)          1.949        1.709
mean insertion, fast corner (ns)             0.764        0.730
register spread, slow corner (ns)            0.282        0.145
register spread, typical corner (ns)         0.221        0.115
register spread, fast corner (ns)            0.182        0.101
port skew (ns)                               0.130        0.072
clock buffers                                1,222        1,193
cells from port to register                  7 to 9       8
clock power (mW)                             7.91         6.15
setup slack, slow corner (ns)                0.423        0.775
setup slack, typical corner (ns)             1.709        1.671
setup slack, fast corner (ns)                1.815        1.788
hold slack, slow corner (ns)                 0.120        0.281
hold slack, typical corner (ns)              0.079        0.149
hold slack, fast corner (ns)                 0.056        0.063
total power, workload (mW)                   69.9         66.8
cells placed                                 43,957       42,226
===========================================  ===========  ===========

What sets the floor
-------------------

The register spread meets the 0.12 ns aim at the typical and fast corners
and misses it by 25 ps at the slow corner. In sign-off's slow timing the
earliest registers are lane 1's V3 stage (1.565 ns) and the latest are the
west port's ``input_data`` (1.709 ns), whose clock gate's branch runs along
1,000 um of the west edge, and 98% of the registers lie within 0.121 ns.
The flow's own extraction gives 0.128 ns: sign-off's slow corner takes 12%
more wire capacitance, which stretches every difference that wires make.
The tree builder balanced its own estimate to 0.109 ns and expects routing
to add up to 0.09 ns, and neither a lower skew limit nor its repair of the
built or the routed tree narrowed that. What is left is the difference
between the branches that the placement gives: the west port's registers
stand in a column 90 um wide and 1,100 um tall, while lane registers sit in
compact groups, so their leaves carry different lengths of wire.

Two more trials on the placement of run ``signoff-6``, routed and timed by
the flow's extraction, tried to make the wire-heavy branches less sensitive
to wire: a non-default rule (double width and spacing) on every clock net
above the leaves gave 0.140 ns at the slow corner, and clock routing kept
to Metal4 and Metal5 gave 0.158 ns with 0.22 ns more insertion, against
0.128 ns for the flow as committed. Neither was kept.

The depth is set by the fanout limit of 8. 4,443 sinks need four levels
above the leaves, and a clock gate, which reaches 0.13 ns of slew with only
18 fF, needs a buffer of its own before its leaves. With the root and the
leaves that gives the 8 cells that every register now has. Each cell costs at least
0.13 ns at the slow corner, so the insertion cannot fall much below 1.4 ns
with this structure.

During the own checks of run ``signoff-6`` the tree and global-route
stages were redone, because their stored signatures no longer matched; the
cause was not traced. Both came out bit for bit the same (the global-route
database kept its hash), so the detailed route and everything after it were
kept, and the own checks judged the signed-off layout.

Not checked
-----------

The trials were judged by one placement and one seed each. The gate-copy
trial was not routed. The padding of SRAM inputs found nothing to pad on the
new layout, so it has not yet changed a layout. The tree's own skew report counts clock gate pins as
sinks and reads larger than the register spread, so the record gives the
register spread from the sink arrivals.
