Integration notes
=================

These notes are for the chip team that places ``vpa``. The interface
specification gives the behaviour at the ports.

Hand-off views
--------------

``make handoff`` builds the GDS, the LEF abstract, Liberty views at the slow
and fast corners, the netlist, the SPEF and the SDC of each mode under
``build/handoff/``, together with the port-latency report.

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
