Integration notes
=================

These notes are for the chip team that places ``vpa``. The interface
specification gives the behaviour at the ports.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``.
It reads the final database and GDS of ``make final`` and the report of
``make port-latency``, which it builds first, and changes nothing in the
layout. Every timing view is written in a session that loads one corner
alone, because with both corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top.

=======================  =====================================================  ==============
File                     Content                                                Committed
=======================  =====================================================  ==============
``vpa.gds``              copy of the final GDS
``vpa.lef``              abstract: signal pins on Metal3 at the edges of the    ``views/``
                         table below, ``VDD`` and ``VSS`` on TopMetal1,
                         antenna values on the signal pins, every used layer
                         blocked over the die, nothing on TopMetal2
``vpa_func_slow.lib``,   timing model of the functional mode at the slow        ``views/``
``vpa_func_fast.lib``    corner (1.08 V, 125 C) and the fast corner (1.32 V,
                         -40 C, SRAMs at -55 C)
``vpa_shift_slow.lib``,  timing model of scan shift at the same corners         ``views/``
``vpa_shift_fast.lib``
``vpa.v``                routed netlist without supply connections and fill
                         cells
``vpa_slow.spef``,       parasitics of the routed wires, extracted with the
``vpa_fast.spef``        kit's rules
``vpa_func_slow.sdc``    constraints of each mode at each corner, which need
and three more           no sign-off installation
``port_latency.rpt``     port-latency report                                    ``views/``
=======================  =====================================================  ==============

``make views`` runs ``make handoff`` and copies the committed files into
``views/``. Each of them begins with a line that names its generator. Every
sign-off run compares them with ``build/handoff/`` (``[[rebuilt]]`` in
``signoff/vpa.toml``), so after any change to the layout you must run
``make views`` and commit the result. The GDS, netlist and SPEF are not
committed.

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
data slews that the layout has at the ports and at the SDC's 10 fF load,
works out the slack that the view gives under the same budget, and compares
it with the layout's slack. A path without an arc, an arc without a path, a
port missing from the layout, the view or the abstract, and a file or line
that it cannot read are misses. For ``rst_n`` it only checks that both sides
have the bound path and the arc. The clock pin's insertion arcs are not
compared.

The abstract must have the die's size, no shape on TopMetal2, the supply
pins on TopMetal1 alone, and every signal pin on Metal3 at its edge:

=====  ==================================================================
Edge   Pins
=====  ==================================================================
west   ``clk``, ``rst_n``, ``in_valid``, ``in_data[127:0]``, ``in_last``,
       ``in_ready``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
east   ``out_valid``, ``out_data[127:0]``, ``out_ready``
=====  ==================================================================

The tolerance on each slack difference is 10 ps. It was derived from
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
  ``out_data[85]``, whose port is driven by a ``sg13g2_buf_1`` with a 1.1 ns
  slew. Other outputs lost up to 6.3 ps.
- With the port driver of the SDC (``sg13g2_buf_4``) the clock slew at
  ``clk`` is 0.23 ns, between the table points 0.174 and 0.329 ns, the data
  slews lie between 0.019 and 0.038 ns, and 10 fF lies between the first two
  load points. The tables are interpolated linearly there, and the largest
  difference was 6.9 ps (slow) and 4.0 ps (fast).

The largest difference at the SDC's own environment, 6.9 ps, plus the 2 ps
of rounding stays under 10 ps, as does the model's 9.6 ps at 18 times the
load. Any error of a view larger than 10 ps, a fifth of the hold
uncertainty, fails the check. ``make view-check`` gave these results on
that layout:

=====  ======  =====================  =====================  ==================
Mode   Corner  Input arcs, setup and  Output arcs, late and  Largest difference
               hold each              early each
=====  ======  =====================  =====================  ==================
func   slow    278                    232                    6.9 ps
func   fast    278                    232                    4.0 ps
shift  slow    280                    232                    6.9 ps
shift  fast    280                    232                    4.0 ps
=====  ======  =====================  =====================  ==================

The check was seen to fail on damaged views. With one setup arc of
``in_valid`` in the slow functional view moved by 50 ps, it printed
``MISS func slow: in_valid input setup rise: view slack 2.0697 ns, layout
2.1160 ns, difference -0.0463 ns``. With the ``in_valid`` pin of the
abstract moved 20 um off the west edge, it printed ``MISS abstract:
in_valid: shape on Metal3 at (20.0, 636.62) to (20.72, 636.82), expected
Metal3 on the west edge``. Both damages stand in ``signoff/vpa.toml`` as
faults (``tests/faults/damage_view.py``), so every sign-off run repeats them.

Clock and reset
---------------

``clk`` enters at the middle of the west edge. The block's tree is built
from that pin, and the Liberty views carry its insertion delay. ``rst_n``
is asynchronous and is synchronized inside the block, so it needs no
timing from the chip beyond its maximum delay. After a reset of the block
the frame-fetch DMA must restart on a packet boundary: a packet that was cut
by the reset must be sent again from its header.

Port timing
-----------

========  ========================  ==========================================
Ports     Outside delay             Note
========  ========================  ==========================================
west      2.9 ns, input and output  the frame-fetch DMA abuts the west edge
east      3.6 ns, input and output  the entropy coder sits farther away
========  ========================  ==========================================

Delays count from the mean clock arrival at the port registers. Each port is
driven by a cell no stronger than ``sg13g2_buf_4`` and loaded with 10 fF.
``out_ready`` is used directly by the east port register, so the entropy
coder must meet the 3.6 ns output budget on it.

Latency for the entropy coder
-----------------------------

The entropy coder counts cycles. With ``out_ready`` high, a beat reaches
``out_data`` exactly 5 cycles after the issue edge of the command that sent
it, and the program's first command issues 4 cycles after its ``START``
header is transferred into an idle block. A beat arrives later only when
``out_ready`` was low while results were in flight, and then in order. The
port-latency report (``views/port_latency.rpt``) gives the measured
figures.

Power
-----

The block's supply pins (``VDD``, ``VSS``) are TopMetal1 straps running
north-south. The chip's TopMetal2 straps are assumed to run east-west at a
pitch of 150 um and to feed the block only where they cross its TopMetal1
straps. The IR-drop analysis feeds the grid at those crossings, and the
3% limit belongs to the block alone; the chip must budget its own drop on
top. TopMetal2 is the chip's, and the block draws nothing on it.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the west
edge, shifting at 25 MHz with ``scan_en`` and ``test_mode`` high.
``test_mode`` must stay high through a whole test, because it switches the
reset synchronizer's bypass.
