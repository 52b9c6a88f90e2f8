Integration notes
=================

These notes are for the chip team that places ``vpa``. The interface
specification gives the behaviour at the ports.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff/``. It reads the final database of ``make final`` and changes
nothing in the layout.

==================================  ==============================================
File                                Content
==================================  ==============================================
``vpa.gds``                         copy of the final GDS
``vpa.lef``                         abstract with the signal pins on Metal3 at the
                                    west and east edges, ``VDD`` and ``VSS`` on
                                    TopMetal1, antenna values on the signal pins
                                    and every used layer blocked over the die
``vpa_slow.lib``, ``vpa_fast.lib``  timing model of the functional mode at the
                                    slow corner (1.08 V, 125 C) and at the fast
                                    corner (1.32 V, -40 C, SRAMs at -55 C)
``vpa.v``                           routed netlist without supply connections and
                                    fill cells
``vpa_slow.spef``,                  parasitics of the routed wires, extracted with
``vpa_fast.spef``                   the kit's rules
``func.sdc``, ``shift.sdc``         constraints of the functional and scan shift
                                    modes
``port_latency.rpt``                port-latency report, copied only when
                                    ``make port-latency`` has written it
==================================  ==============================================

Each Liberty view is written in a session that loads only its own corner,
because with both loaded the fast view takes the slow clock-to-output. The
views are written from the functional SDC without its ``set_driving_cell``
line, so that the port driver is not counted into every arc. ``scan_en`` and
``test_mode`` are held low in that mode and have no checks in the views, and
the 22 ``out_data`` bits that the beat format keeps at zero have no arcs.
Scan shift has no Liberty view, so you must time it from the netlist, the SPEF
and ``shift.sdc``.

The kit has a single extraction model, so both SPEF files contain the same
parasitics. They are named by corner to pair them with the Liberty views. The
SDC files source the sign-off helper (``/opt/signoff/sdc.tcl``) for the mean
clock arrival that the port budgets count from.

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
port-latency report (``build/reports/port_latency.rpt``) gives the measured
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
