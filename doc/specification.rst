Fulufjallet-VPA block specification
===================================

Fulufjallet-VPA (``vpa``) is the motion-estimation and vector SIMD array of
the video-conferencing codec chip. It is one flat hard macro in IHP SG13G2,
closed at 150 MHz (6.66 ns) at the slow corner (1.08 V, 125 C) and signed
off at 137.5 MHz (7.27 ns) too, the chip's two speed grades. It encodes
VGA at 30 frames per second, which is 36,000 macroblocks a second, so a
macroblock may take at most 137.5 MHz / 36,000 = 3,819 cycles at the
slower grade.

What is visible at the ports, and what the reference model computes, is in
the interface specification. This document gives the structure, the
floorplan, the clocking and the budgets behind it. It describes release
6.0: base revision 6.0's RTL, which adds a memory self-test to base
revision 3.0's function (Memory self-test), in the released layout at both
speed grades (Speed grade) and in the derivative outline (Small outline).
Releases 4.0 and 5.0 were those layouts of base revision 3.0's RTL. Base
revision 3.0 has the function of release 2.1 (the saturation count
of release 1.1 and the saturated lanes of the status beat, which release
2.1 added by functional ECO 2 in the metal layers alone) in its RTL, and
draws less power: it reads only the memory words that an operation uses
and clocks only the registers that load a value that is used. Its layout
carries spare cells for changes in the metal layers.

Data flow
---------

Data enters on the west edge and leaves on the east edge.

1. The west port registers the stream, keeps a two-entry skid buffer and
   decodes packets. It writes pixels, coefficients and commands into the
   memories while the block is idle, and starts programs.
2. The sequencer fetches one 48-bit command a cycle from the command memory,
   runs three loop levels and four address generators (window W, current C,
   coefficient K, tag T), and issues one operation a cycle.
3. A vector operation reads one 256-bit window row (the same row address in
   the four banks) and one coefficient word. Each lane selects its operand
   bytes, computes, accumulates, rounds and saturates.
4. A ``SAD`` operation reads a window row and a current row. Motion unit 0
   aligns the 16 pixels at column dx and unit 1 those at dx + 1, both sum
   16 absolute differences and accumulate 16 rows. One candidate pair ends
   every 16 cycles, so one candidate ends every 8 cycles.
5. The comparator keeps the lowest cost, with ties going to the first
   candidate in raster order.
6. The east port packs lane results, motion vectors and status into 128-bit
   beats, with a four-beat FIFO behind its output register.

Units
-----

===================  ========================================================
Module               Function
===================  ========================================================
``vpa``              top: capture registers, broadcast copies, wiring
``vpa_west_port``    input register, skid buffer, packet decoder, error
                     count, configuration, write steering
``vpa_sequencer``    command fetch, loop levels, address generators, issue
``vpa_lane``         operand select, ALU, 16 x 16 multiplier, accumulator,
                     rounding, saturation (six copies)
``vpa_motion_unit``  alignment, absolute differences, adder tree, row
                     accumulation (two copies)
``vpa_comparator``   running minimum, candidate count, search origin
``vpa_east_port``    result packing, ``out_data`` register, FIFO, stall
``vpa_reset_sync``   reset synchronizer and test bypass
``vpa_clock_gate``   wrapper of ``sg13g2_slgcp_1``
``vpa_sram_*``       wrappers of the SRAM macros
===================  ========================================================

Memories
--------

=============  ===================================  ==================  ===========
Instance       Macro                                Size (um)           Contents
=============  ===================================  ==================  ===========
``u_bank0-3``  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78     window rows
``u_cur0-1``   ``RM_IHPSG13_1P_64x64_c2_bm_bist``   784.48 x 64.36      current rows
``u_coef``     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  416.64 x 118.78     coefficients
``u_cmd``      ``RM_IHPSG13_1P_256x48_c2_bm_bist``  596.48 x 118.78     commands
=============  ===================================  ==================  ===========

The macros cover 594,000 um2. Their clock-to-output is 5.15 to 5.45 ns at
the slow corner, so every read is captured in a register at the macro's
pins with no logic in between. The read stage is then about 5.45 + 0.8 =
6.3 ns, inside the 7.27 ns period less 0.22 ns of uncertainty and 5% OCV.
Their address, data and enable inputs need up to 1.4 ns of hold at the slow
corner and 0.65 ns at the fast corner, so hold buffers sit in the channels
beside the pins. ``A_DLY`` is tied high as the datasheet asks, and the BIST
inputs are held inactive.

Pipelines
---------

Stage registers are named by pipeline and stage (``v1_`` to ``v4_``,
``out_data`` for V5, and ``m1_`` to ``m4_``) so that the balance report can
group endpoints. Every stage must carry a worst path of at least 55% of the
period (4.0 ns) and at most the period. A scan flop costs about 0.8 ns of
clock-to-output and setup, so a stage needs 3.2 ns of logic and wire.

Vector pipeline (n is the issue edge, at which the banks sample the row
address):

=====  =====  ===========================================================
Stage  Edge   Work
=====  =====  ===========================================================
V1     n+1    macro access, capture at the pins
V2     n+2    transport to the array, operand select and extension, ALU,
              Booth partial products, first compressor levels
V3     n+3    rest of the multiplier, accumulate, 32-bit saturation
V4     n+4    33-bit rounding add and arithmetic shift
V5     n+5    saturation to s16 or u8, transport east, packing,
              ``out_data``
=====  =====  ===========================================================

Motion pipeline (n is the issue edge of a candidate's last row):

=====  =====  ===========================================================
Stage  Edge   Work
=====  =====  ===========================================================
M1     n+1    macro access, capture of window and current rows
M2     n+2    transport, alignment for dx and dx + 1, 16 absolute
              differences
M3     n+3    adder tree, 16-row accumulation
M4     n+4    running-minimum update, unit 0 before unit 1
=====  =====  ===========================================================

The requirements allow 9 and 8 cycles. The pipelines are as short as the
logic allows, because a longer one would put stages below the 55% floor.
``MVOUT`` and ``END`` pass through the vector stages, so every beat has the
same latency. The accumulator (V3), the row accumulation (M3) and the
running minimum (M4) are one-cycle loops, so they read only local
registers.

Saturation count
~~~~~~~~~~~~~~~~

The saturation count of the status beat was added to release 1.1 by
functional ECO 1 and is part of the base RTL from release 2.0. Each lane
finds its two kinds of saturation where release 1.0 already formed them and
carries them with the operation:

=====  =====  ===========================================================
Stage  Edge   Work
=====  =====  ===========================================================
V3     n+3    sum outside the signed 32-bit range, kept in
              ``v3_saturated``
V4     n+4    carried in ``v4_saturated``
V5     n+5    output clamp found from ``v4_value`` and ORed with
              ``v4_saturated``, qualified by ``v4_valid`` and the lane's
              stall copy, ORed over the six lanes in the east port and
              held in ``saturation_held``
V6     n+6    added to ``saturation_count``, which stops at 0xFFFF
=====  =====  ===========================================================

The lane's flag is the same V4 register to V5 path as its result, which
already crosses the array to ``out_data``, so the count adds no stage and no
latency. The flag is taken while the lane's stall copy is low, which is the
one cycle in which the operation leaves V4, so a stalled ``VOP`` counts
once. A status beat at V4 packs ``saturation_count`` plus
``saturation_held``, stopped at 0xFFFF, into ``[63:48]``. The ``VOP`` in the
slot before an ``END`` is one stage ahead of it, so its flag is in
``saturation_held`` when the ``END`` is packed. When the status beat enters
V5 the count is cleared, because ``saturation_held`` is already in the beat.
Both registers are clocked on every edge, like ``out_data``, and are not
frozen by the stall, so a held flag is added once.

Release 2.1 adds the saturated lanes (ECO 2). The same lane flags, as
they leave V4, are ORed into ``saturation_lanes``, one bit a lane, at the
edge that also loads ``saturation_held``:

==========================  =================================================
Edge                        ``saturation_lanes``
==========================  =================================================
reset                       0
status beat enters V5       the lanes' flags of that edge alone (0, because
                            the status beat is at V4)
any other edge              ``saturation_lanes`` ORed with the lanes' flags
==========================  =================================================

A status beat at V4 packs ``saturation_lanes`` into ``[69:64]``. Since the
flags are set one edge before the count takes ``saturation_held``, the
beat of an ``END`` in the slot right after a saturating ``VOP`` already
holds that ``VOP``'s lanes, as it holds its count through
``saturation_held``. The register is clocked on every edge and ignores the
count's stop at 0xFFFF. In the RTL of ECO 2 it is six flops of the east
port; in the layout of release 2.1 it is six spare flops, as the ECO 2 plan
below gives.

Stall and broadcast
-------------------

The stall is raised, through registers, while the east FIFO is not empty.
It freezes the sequencer and the stages V1 to V4 and M1 to M4 through their
clock gates. The sequencer issues no memory read while it is raised, so the
macros' outputs hold until V1 and M1 capture them. ``out_data`` and the FIFO
move on ``out_ready`` alone. The stall reacts within two cycles, and at most
one more result can reach V5 in that time, so four FIFO entries leave a
margin of one.

The issued operation, the stall and the current row fan out to six lanes
and two motion units. Each lane and unit takes them from its own registers,
and no register that feeds more than one lane or unit drives more than 32
sinks. Synthesis keeps these copies.

Floorplan
---------

The outline is a 1.5:1 rectangle, long east-west, sized so that the
synthesized cell area plus the macro area is 52% of the core. With the
planned 475,000 um2 of cells the core is about 2.06 mm2, or 1,756 x 1,171 um.
The flow computes the outline from the netlist that it places.

==============  ===========  ==================================================
Region          x (um)       Contents
==============  ===========  ==================================================
west column     0 to 90      west port, reset synchronizer, scan ports
memory wall     90 to 890    from north: ``u_bank0`` / channel A / ``u_bank1``,
                             ``u_cur0`` / channel C / ``u_cur1``, ``u_bank2`` /
                             channel B / ``u_bank3``, about 884 um tall
array           890 to W-90  lanes, motion units, comparator; ``u_cmd`` on the
                             north edge with the sequencer below it; ``u_coef``
                             on the south edge
east column     W-90 to W    east port, FIFO, ``out_data``
==============  ===========  ==================================================

Every macro has its pins on one long edge and blocks Metal1 to Metal4, so the
macros stand in pairs whose pin edges face an 80 um channel. A 10 um halo on
each pin edge leaves 60 um of rows in the channel for the capture registers,
the hold buffers, the write drivers and the clock gates of both macros.
Back-to-back pairs are 20 um apart, and that gap is blocked. The wall is
4 x 118.78 + 2 x 64.36 + 3 x 80 + 2 x 20 = 884 um tall. The buses leave a
channel eastward on Metal3 in the channel and on Metal5 over the macros,
between the supply straps. The stream pins are on Metal3 along the west and
east edges, ``clk`` is at the middle of the west edge, and no signal pin is on
the north or south edge.

Clocking and reset
------------------

``clk`` is the only clock: 6.66 ns or 7.27 ns in ``func`` (the two speed
grades) and 40 ns in ``shift``. The
uncertainty is 0.22 ns for setup and 0.05 ns for hold, with 5% OCV on cells
and nets. Clock gates (``sg13g2_slgcp_1``) serve each pipeline stage of each
lane and motion unit and each register group with an enable, and
``scan_en`` is their test enable.

The tree is built from the pin at the middle of the west edge and has
4,622 registers (45 of them spare), 81 clock gates and 16 macro clock pins
(``A_CLK`` and ``A_BIST_CLK`` of each macro) as sinks in base revision 6.0
(release 4.0: 4,450, 72 and 8). Its sizes
follow from the cells' limits at the slow corner:

- Every cell may drive 8 pins, so a leaf buffer serves at most 8 registers.
  With 4,530 sinks that fixes four levels of buffers above the leaves.
- A leaf ``sg13g2_buf_2`` with 8 register pins (22 fF) reaches the 0.13 ns
  slew aim with about 14 fF of wire, some 80 um, so clusters are at most
  80 um across, and a cluster with more wire takes a stronger leaf.
- A clock gate reaches the same slew with only 18 fF, so every gate drives
  one buffer, which feeds its leaves. A gated register therefore sits two
  cells deeper than the top of the tree's gate level.
- The root is the strongest buffer, ``sg13g2_buf_16``, because its wires
  cross the memory wall to the array.

The tree is balanced on wires priced by the extraction rules. The
platform's layer values price long clock wires 15 to 20% above extraction,
and a tree balanced on them arrived 0.15 ns early in the east once routed.
The tree aims at a register spread of 0.12 ns at every corner.

Once routed, the gated branches west of the array (the west port's input
and skid registers, the bank capture registers in the channels, the
sequencer) arrive up to 0.1 ns after the register mean at the slow corner,
and the leaves of the ungated root in the east column up to 0.1 ns before
it, though the builder's placement estimate has them within 0.05 ns,
because the registers west of the array run along the west column and the
channels, where the clock routes detour. The flow therefore ends the clock work on the
routed layout, timed at the slow corner alone: each clock gate whose
registers arrive more than 0.05 ns after the mean moves up the tree to the
ancestor net that is earlier by about its lateness (never by more than 0.03
ns beyond it) and still has room for a ninth load, and each leaf buffer
whose registers arrive more than 0.05 ns before the mean gets an
``sg13g2_buf_2`` in front of its input. Only the changed clock nets are
routed again, and the step runs three passes. One level up the tree saves
0.2 to 0.34 ns, so the lift seldom finds a level that fits, and since
release 4.0 the late side is kept in range by the trunk copies of the
clock-tree script (Speed grade).

Extraction reads each cut's resistance from the database, where the
platform's wire values put 2 ohm for a via between Metal1 and Metal5 and
0.4 and 0.22 ohm for the top vias, a tenth of the kit's technology LEF (20,
4 and 2.2 ohm), whose ``Via3`` value is moreover commented out. Every
layout script therefore sets the kit's values once the platform's are in
(``CUT_RESISTANCE``). Without them the flow read a clock net into the bank
capture registers at 486 ohm where sign-off read 1,135 ohm, the clock up to
0.1 ns early at some SRAM clock pins, and up to 0.09 ns more hold slack at
the SRAM inputs and 0.08 ns more on a scan link than sign-off.

The tree is held to three budgets of its own, which ``make clock-report``
checks on the routed design. Insertion delay stays under 2.0 ns at the slow
corner, so that the 5% OCV derate costs at most 0.1 ns on each side of a
path. The register arrivals spread by at most 0.15 ns at each corner (aim
0.12 ns). Every macro clock pin lies within 0.15 ns of the register mean,
because at 6.66 ns the read stage has only 0.26 to 0.63 ns of margin and the
macros' inputs need up to 1.4 ns of hold. Release 3.0 had 2.5, 0.3 and 0.3
ns, set for 7.27 ns.

``rst_n`` is sampled by a two-flop synchronizer and one more register, so the
block reset asserts and releases on clock edges. The synchronizer's output
drops ``in_ready``, ``out_valid`` and the memory enables one cycle before the
rest of the block enters reset. With ``test_mode`` high, ``rst_n`` drives the
block reset directly.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM masters are black boxes whose hold figures come only from their
Liberty views, so the block keeps an own aim of at least 0.10 ns of hold
slack at every SRAM input pin at the fast corner, in both modes, on the
routed and extracted layout. ``make sram-hold`` measures it, each mode and
corner in a session of its own, and fails below the aim.

With both corners loaded in one session, the launching flops behind the
clock gates take the slow corner's delays up to the gate at the fast corner
too, so every repair of the flow saw 20 to 40 ps more hold at the SRAM
inputs than sign-off found (+0.063 ns at an SRAM data input in releases 1.0
and 1.1). The flow therefore ends with an SRAM input hold ECO on the routed
layout, timed at the fast corner alone, which puts a delay cell
(``sg13g2_dlygate4sd1_1``, about 0.12 ns at the fast corner and 0.3 ns at
the slow one) in front of every SRAM input under 0.15 ns, and repairs any
other endpoint under the timing ECO's 0.05 ns in the same session. The target lies
0.05 ns above the aim, because the flow's extraction read up to 17 ps more
slack at these pins than sign-off's before ``Via3`` was given its
resistance (Clocking and reset). In ``shift`` mode the mode's case
analysis leaves only the SRAM clock pins timed.

Port budgets
------------

=========  =================  ==============  =============================
Ports      Outside delay      Inside budget   Reason
=========  =================  ==============  =============================
west       2.9 ns in and out  4.15 ns         frame-fetch DMA abuts it
east       3.6 ns in and out  3.45 ns         entropy coder sits farther
=========  =================  ==============  =============================

The inside budget is the period less the outside delay and the setup
uncertainty, given here at 7.27 ns; at 6.66 ns it is 3.54 ns (west) and
2.84 ns (east). The budgets count from the mean clock arrival at the port
registers. ``out_ready`` enters the east port register's load enable
directly, inside its 3.45 ns.

Test
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and the clock is
40 ns. Neither is registered. Every flip-flop is a scan flip-flop
(``sg13g2_sdfrbpq_1``), swapped in after the floorplan and stitched by
location into eight chains that differ by one flop at most, with
``scan_in`` and ``scan_out`` on the west edge. No chain ends on the
synchronizer's first stage.

Memory self-test
----------------

Base revision 6.0 adds a memory self-test, so that the eight macros can be
screened in production and checked by the terminal at power-up. Before it,
the BIST ports were tied off and scan stopped at the capture registers, so
no test reached the arrays. The controller ``u_memory_test``
(``vpa_memory_test``) drives every macro through its own BIST port
(``A_BIST_*``). A ``TEST`` packet (type 8) on the west stream starts it,
and one result beat (type 4) on the east stream reports it. No port is
added, and the released function is unchanged: a ``TEST`` packet is the
only way in, and the locked cases never send type 8.

March
~~~~~

The test runs March C- over each of two data backgrounds and then a
bit-mask element. In the notation of march tests (up and down are
ascending and descending address order, b the background word and ~b its
inverse):

=====  ==========  ====================================  ==============
Step   Order       Operations at each address            Operations
=====  ==========  ====================================  ==============
M0     up          write b                               N
M1     up          read b, write ~b                      2N
M2     up          read ~b, write b                      2N
M3     down        read b, write ~b                      2N
M4     down        read ~b, write b                      2N
M5     up          read b                                N
=====  ==========  ====================================  ==============

The march runs first with the alternating background (b = 0x5555...,
even bits 1 and odd bits 0) and then with the solid one (b = 0). The
bit-mask element M6 follows on the solid background:

=====  ==========  ================================================================  ==============
Step   Order       Operations at each address                                        Operations
=====  ==========  ================================================================  ==============
M6     up          write ones with the even mask bits, read (even 1, odd 0), write   6N
                   even 0 and odd 1 with the odd mask bits, read (all ones), write
                   zeros with the even mask bits, read (even 0, odd 1)
=====  ==========  ================================================================  ==============

Every other write has all mask bits set. The test is 26N operations, one
every second cycle: 6,656 for the 256-word macros. It leaves 0xAAAA...
(odd bits 1)
in every word.

March C- finds, in every word, a cell stuck at 0 or 1, a cell that cannot
make one transition, an address that reaches no word, another word or
several, and the unlinked inversion, idempotent and state coupling faults
between cells of different words, in either address order. Cells of one
word are written together, so coupling inside a word shows only where the
two cells hold different values: the alternating background covers every
pair of an even and an odd bit, which includes all neighbouring bits, for
state coupling and for a transition of either bit while the other holds
(M6 moves each parity while the other is held). The
macros have a column mux of 2, so the cells beside a cell in a row are the
same bit of the neighbouring word and the neighbouring bits; the
datasheet's scrambling table gives 2 x 128 columns and 256 rows, which
does not agree with the macros' size, so the test does not depend on the
physical order of words. M6 alone finds a mask pin stuck at 1 (the masked
bit is written anyway and read back wrong) and a mask pin stuck at 0 (the
bit keeps its old value), on either parity. The test does not cover data
retention, faults that need two reads in a row (such as a deceptive read
destructive fault) or a write followed by a read of another address
(write recovery), linked faults, neighbourhood pattern-sensitive faults,
coupling between two cells of the same bit parity in one word, inversion
and idempotent coupling inside a word where the march writes both cells
together, the
functional port (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``,
``A_REN``) and the macro's selection between the ports, or the read path
at the speed of the slow corner (the test runs at the clock it is given).

Schedule and length
~~~~~~~~~~~~~~~~~~~

All eight macros run at once, on one address sequence of 256 words. The
two 64-word current macros take part only while the address is below 64,
so each step visits their 64 words in the same order, ascending or
descending. A test whose header is transferred at edge h makes its
operation k (0 to 6,655) at edge h + 4 + 2k and loads the result beat
into ``out_data`` at edge h + 13,317, so it takes 13,317 cycles: 96.9 us
at 137.5 MHz and 88.7 us at 150 MHz. Each operation is a single access at
the clock's speed, as in function; only the cycle between two operations
is idle, for power (below).

Half of the operations are writes, which cost more than reads. At the
typical corner a write takes 63.4 pJ in a bank, 50.5 pJ in a current
macro, 48.4 pJ in the command memory and 33.5 pJ in the coefficient
memory, against the reads' 49.6, 39.1, 37.8 and 26.0 pJ (Power, Workload
power), so with an operation on every cycle a bank draws 7.8 mW at
137.5 MHz. The six 256-word macros draw 40.3 mW, and the current macros
add 12.3 mW for a quarter of the time, so the macros average 44.2 mW at
137.5 MHz and 48.2 mW at 150 MHz with an operation on every cycle. Every
read of an element returns the same word, so the capture registers and
the crossbar behind them toggle little. The lanes and motion units are
gated off, which leaves the root and trunk of the clock tree, the
controller, the capture registers, the BIST nets and leakage, estimated
at 7 mW. A first trial of the test with an operation on every cycle
(trial ``t6-5``, run ``testpower-t6``) measured 58.2 mW at 137.5 MHz, of
which the macros took 44.2 mW, so at 150 MHz it would have reached about
63.5 mW, over the block's 61.4 mW. The test therefore makes an operation
on every second cycle, which halves the macros' share (22.1 mW at
137.5 MHz) and most of the rest, for twice the length. Running the current
macros after the 256-word ones would have saved only 3.1 mW. The static
IR drop follows the power, 0.055% in that trial, far inside 3%. The
figures are measured by a power configuration on the test's bench run for
each layout. The controller and its result registers sit behind their
own clock gate, open only from the ``TEST`` request to the result beat,
so they add no clock power to the workload.

Clock and BIST pins
~~~~~~~~~~~~~~~~~~~

Each macro wrapper gates ``clk`` to ``A_BIST_CLK`` with its own
``sg13g2_slgcp_1``, enabled only from the test's first cycle to its last,
with ``scan_en`` as test enable like every gate. The gate stands beside
the macro's clock pins, which lie 1.5 um apart at the middle of the pin
edge. A gate delays its clock by about 0.1 ns at the slow corner. The
clock work aims at ``A_BIST_CLK`` within 0.05 ns of ``A_CLK`` at each
macro (budget 0.10 ns), in ``make clock-report``: after the tree is built,
a BIST gate more than 0.05 ns from its ``A_CLK`` on the estimate is hung
beside the leaf that drives ``A_CLK`` where that net has room. The
macros' clocks came 0.16 to 0.29 ns before the register mean on the new
netlist, so the tree stage delays each macro more than 0.05 ns early, in
up to three passes, and the routed clock ECO does the same where the
layout asks for it. Such a delay is a buffer in front of the leaf that
drives ``A_CLK``, with the BIST gate moved onto the buffer's output, so
that the two stay together; a delay of the leaf alone left ``A_BIST_CLK``
up to 0.245 ns before ``A_CLK`` in a trial (review row B4). The
macros' Liberty gives ``A_DOUT`` an arc from ``A_CLK`` alone, so sign-off
times the test's reads from ``A_CLK``. A read in the test then has the
read stage's slack less the amount, derated by 5%, by which
``A_BIST_CLK`` is later than ``A_CLK``. ``make clock-report`` computes it
for each macro at the slow corner and fails when it falls below the
setup bar of the layout's grade.

The BIST inputs are timed against ``A_BIST_CLK`` and need the same hold as
the functional inputs (at the fast corner up to 0.64 ns on an address pin,
0.49 ns on enables, data and masks and 0.43 ns on the 256x32 macro), so
they keep the
block's aim of 0.10 ns of hold at the fast corner (Hold at the SRAM
inputs), which ``make sram-hold`` measures on every input.

``A_BIST_EN`` has no timing arc. The datasheet forbids an operation in the
cycle before and the cycle after it changes, so the controller raises it
at edge h + 2, with ``A_BIST_MEN`` low at edges h + 2 and h + 3, and drops
it at edge h + 13,315, one edge after the last operation, with
``A_BIST_MEN`` low from then on. The same register enables the BIST clock
gates, which therefore pass the edges h + 3 to h + 13,315. No functional
access can come in those cycles, because the block is not idle until the
test ends. ``A_BIST_MEN`` is ANDed with the memory
enable of the block (low in reset and while ``scan_en`` is high), and
``A_BIST_EN`` with the inverse of ``scan_en``. Both are also held low
while ``test_mode`` is high, because a scan capture loads the controller's
registers with pattern values and would otherwise switch the macros'
ports or enable them. The memory test runs with ``test_mode`` low, and a
reset with ``test_mode`` high stops no test.

Pins and wires
~~~~~~~~~~~~~~

The BIST pins are on Metal2 on each macro's pin edge, beside the functional
ones: the data and mask pins spread over the macro's width and the
address, control and clock pins at its middle. They were tied to 0 by
1,028 tie cells. The controller drives them from shared registers:

=====================  ====================================================
Register               Pins
=====================  ====================================================
address, 8 bits        ``A_BIST_ADDR`` of all eight (6 bits at the current
                       macros), 8 pins each
data, even and odd     for each channel its own pair, on the even and odd
                       bits of ``A_BIST_DIN`` of its two macros, and one
                       pair each for ``u_cmd`` and ``u_coef``: 64, 24 or
                       16 pins each
mask, even and odd     the same, on ``A_BIST_BM``
read, write            ``A_BIST_REN``, ``A_BIST_WEN`` of all eight
enable, two groups     ``A_BIST_MEN`` of the six 256-word macros, of the two
                       current macros
select                 ``A_BIST_EN`` and the clock gates of all eight
=====================  ====================================================

A data or mask register reaches 64 pins in a channel (32 along each of
its two macros), 24 at ``u_cmd`` or 16 at ``u_coef``, and each needs a
buffer tree along the pin edges (the cells' fan-out limit is 8), with its
hold delay cells at the root, sized so that the earliest pin of both
macros clears the hold target. The copies let the placer put each
channel's registers in that channel. Base revision 6.0 had one pair for
each macro (review row B3); base revision 7.0 shares them within a
channel (Area recovery). The
address and control nets reach the middle of each pin edge only. No
signal crosses the memory wall north-south inside it, because the macros
block Metal1 to Metal4, the gaps between back-to-back macros are blocked
and Metal5 carries the straps over the macros. The nets from the
controller therefore run north-south in the west column on Metal4 and
enter channels A, C and B from their west ends, like the write data, and
reach ``u_cmd`` and ``u_coef`` across the array, where they add about 20
wires to the channel's and the array's load.

Compare and result
~~~~~~~~~~~~~~~~~~

The read data is compared after the capture registers at the pins: the
bank capture registers, the coefficient capture register, the command
register of the sequencer and motion unit 0's current row register. During
a test they load on each test read, at the edge after it, and the lanes,
motion units and sequencer ignore them, because no operation is valid. A
compare (``vpa_memory_compare``, one for each macro) reduces the even and
the odd bits of the captured word to their AND and OR, and finds a
mismatch from the two expected bits, so it needs no copy of the expected
word. It adds two loads to each capture register, whose output starts the
second stage of the vector pipeline. A compare bit by bit would add one
load, but it cost about 4,000 um2 more in a trial, which the area limit
does not leave. A read at edge t is captured at t + 1, compared in the next cycle,
and a mismatch sets the macro's fail flag at t + 2 and, if it was clear,
stores the read's address as the macro's first failing address.

The result beat (interface, Memory self-test) gives the eight fail flags
and the eight first failing addresses. The test leaves 0xAAAA... in every
word of a fault-free macro, so the program, the coefficients and the
pixels must be loaded again. The command memory's output then holds its last word,
and since the first fetch of a program always reads, the rule for
repeated fetches (Power, Macro enables) holds.

A reset stops a test within the block reset's timing (Clocking and reset):
the memory enables fall after edge t0 + 1, the controller and the BIST
clock gates are cleared with the block at t0 + 2, ``A_BIST_EN`` falls then
with every enable low, no result beat is sent, and the memories hold a
partly written pattern. Packets that arrive during a test wait in the west
skid buffer in stream order, as behind a program, since the block is not
idle. With ``scan_en`` high no memory is enabled and ``A_BIST_EN`` is
low, and the controller's registers are scan flops on the chains like
every other.

Area
~~~~

The test adds about 155 registers (controller, operation registers and
address pipeline 55, the 32 copies of the data and mask values, fail
flags and first addresses 72, the ``TEST`` request and the result beat's
flag in the ports and the FIFO 8), nine clock gates, the compares and the
buffer and hold trees of the BIST nets, estimated at 18,000 um2 of cells
less the 1,028 tie cells (5,600 um2). Release 4.0's 673,422 um2 leaves
20,200 um2 to the limit of 693,625 um2 (3% over it), and the derivative's
665,272 um2 leaves 28,400 um2. Both layouts are held to 693,625 um2.

Area recovery
-------------

Base revision 6.0's netlist came to 586,122 um2 of cells at the floorplan,
21,914 um2 over release 4.0's 564,208 um2, where the plan (Memory
self-test, Area) had estimated about 12,400 um2. In the kept outlines that
is a starting utilization of 53.3% in the released block and 66.2% in
``vpa_small``, more than one point over their targets of 52% and 65%.
Base revision 7.0 takes the area back out of the netlist, on the function
of release 6.1, so that the released block starts at 52.8% or less and
``vpa_small`` at 65.8% or less: about 10,400 um2 of cells less at the
floorplan.

Where the area went
~~~~~~~~~~~~~~~~~~~

``make area-table AREA_BASE=DEF`` tabulates the cell area at the floorplan
by unit and by class, against another floorplan's DEF. The netlist is
flat, so registers and clock gates count to the unit of their instance
name and every other cell to the units of the registers, macro pins and
ports at the ends of its fan-out cone, shared equally where it reaches
several. Release 4.0 against 6.1 (run ``area-6.1``):

====================  ==========  ==========  ==========
Unit                  4.0 (um2)   6.1 (um2)   Difference
====================  ==========  ==========  ==========
memory test           1           18,948      +18,947
east port             51,015      52,294      +1,280
lanes                 281,161     282,561     +1,400
motion units          102,901     102,104     -797
west port             47,674      48,239      +565
sequencer             49,327      49,621      +294
memory wrappers       2,359       2,526       +167
top level and         29,769      29,828      +59
comparator
total                 564,208     586,122     +21,914
====================  ==========  ==========  ==========

By class, the scan flops grew by 10,859 um2 (171 flops: 162 in the memory
test, 5 in the east port and 4 in the west port), buffers and inverters by
6,160, other logic by 4,618 and clock gates by 278. Base revision 6.0's
plan counted about 155 registers; the netlist has 171. Inside the memory
test the flops take 10,288 um2, its logic (the eight compares, the fail
flags' loads and the march sequence) 6,045 and buffers and inverters
2,585, which synthesis puts mostly on the data and mask copies, each of
which reaches 16 to 32 BIST pins (an address bit reaches 8).

The plan's 12,400 um2 was the test's 18,000 um2, buffer trees included,
less the 1,028 tie cells (5,600 um2) that had held the BIST pins. Those
tie cells are made by the placement step (release 4.0's placed layout has
1,770 tie cells against 6.1's 747), so the netlist at the floorplan never
held them. The 9,514 um2 by which the floorplan exceeds the plan therefore
split into that subtraction (5,600 um2), the test itself over its
estimate (948 um2), the ports' request and result-beat logic, which the
estimate counted as eight registers (1,845 um2), and the rest of the
design (1,123 um2). The lanes, motion units and sequencer, whose RTL did
not change beyond the sequencer's capture enable, moved by +897 um2
together (lanes +0.5%, motion units -0.8%), which is the draw of a flat
synthesis: any change of the text draws the cells anew.

Savings
~~~~~~~

============================  ==========================================  ==========
Saving                        Cause in the table                          Estimate
                                                                          (um2)
============================  ==========================================  ==========
A1: synthesis at high         the draw of the flat synthesis, block-      10,000
effort, the best of four      wide, and its 36,896 um2 of buffers and
draws                         inverters: the 6.1 RTL synthesizes to
                              10,004 um2 less (run ``synth-6.1-high4``),
                              with the estimate's slack at +0.03 ns for
                              +0.01
A2: one register stage less   memory test flops: ``captured_address``     700
for the checked address and   (8) and ``captured_even``, ``captured_odd``
the expected values           go
A3: no operation value        ``operation_even`` and ``operation_odd``    130
registers                     load what every data copy loads
A4: six-bit first failing     the current macros' ``first_address``       260
addresses of the current      bits 7 and 6, which are always 0
macros
A5: one data and mask copy    ``macro_port`` copies, 32 flops: the two    800
for each channel              macros of a channel take the same values
total                                                                     11,900
============================  ==========================================  ==========

A1 changes the synthesis script alone: the same RTL, constraints and
clock, with more search on the cells. Synthesis builds four draws at high
effort and one at the default effort, and keeps the one that rates best by
its estimate of the layout; the builds repeat exactly, and the log names
the kept draw. A1 acts on the whole block, not on the test alone, so it
changes the lanes' and motion units' logic that sets the timing at
6.66 ns. On the 7.0 RTL (the table's "after" column is run ``area-7.0``)
it gives 1,101,893 um2 with the macros (run ``synth-7.0``), against
1,108,169 um2 at the default effort (run ``synth-7.0-medium``), and the
floorplan holds 574,087 um2 of cells: 52.7% in the released block and
65.6% in ``vpa_small``. The targets of 52.8% and 65.8% are the floorplan
check's one point less 0.2 points, so about 1,600 um2 are left for a
later draw. If a change of the text draws worse, the floorplan check fails
in CI; the next step is the highest effort, which gave 1,103,159 um2 on the
6.1 RTL against 1,103,506 at high effort with four draws.

============================  ==========================================
Risk of A1                    Early measure
============================  ==========================================
setup at 6.66 ns (release     ``make stage-history`` and setup after the
6.1: +0.283 ns against +0.15) tree, the global route and routing, on both
                              layouts before the RTL is committed
register spread (0.15 ns)     ``make clock-report`` on both layouts
SRAM-input hold (0.10 ns)     ``make sram-hold`` on both layouts
buffers that layout puts      the routed standard-cell area against
back                          6.1's, by class
equivalence proofs left       ``make equiv`` and sign-off's equivalence
open by the tries             and RTL checks on the kept draw
============================  ==========================================

A2 rests on the pace of the test. The address register and the data and
mask copies hold an operation's values for the edge at which the macro
samples it and the edge after, because operations come every second
cycle (Schedule and length); the enables, read and write are high for one
cycle. The checked address therefore loads from the address register at
the capture edge (t + 1), and the expected values load from a data copy
at the same edge, and both still describe the read of edge t when the
compare loads the fail flag at t + 2. A3 takes the expected values from
channel A's data copy. A4 leaves the result beat as it was, since a
current macro's address never reaches 64 and its two upper bits were zero
in every beat. A5 puts one copy of each data and mask value in channels A,
B and C, for the two macros that face each other there, and keeps one for
``u_cmd`` and one for ``u_coef``: 20 registers for 32. This reverses
review row B3 for the BIST registers: a register in a channel reaches 64
BIST pins (32 on each macro) in place of 32. The broadcast limit of 32
sinks is a rule for registers that feed lanes or motion units (Stall and
broadcast), and ``make broadcast-fanout`` counts those alone; the BIST
nets are held by sign-off's fan-out, slew and capacitance checks. The
two macros of a channel have BIST clocks of their own, each within 0.10
ns of its ``A_CLK``, so the hold cells at the root of each tree are sized
for the earliest pin of both, and ``make sram-hold`` measures every pin.

Every port behaves as before: the locked benches and cases run unchanged
and give the same streams, the march, its fault classes, the result beat
and its edge (h + 13,317) are those of release 6.1, and so are the
latencies. The benches without a fault give every fail flag and first
address as 0, so A2 to A5 are judged by the memory test bench's fault runs,
which give first failing addresses in every element and in both current
halves, by both mutant draws, and by a sequential proof of the 6.1 and
7.0 controllers against each other. Every register stays a scan flop on
the chains, every clock gate keeps its enable, and the spare cell plan,
outlines, cores and pins are those of release 6.1; the flow places the
spare groups again on the new netlist. The compares stay as they are
(review row B11). The new netlist gives chip integration new timing views
and new scan-chain definitions, so the scan patterns must be generated
again.

Clock tree on the new netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 6.1 netlist the released block's routed tree spread 0.326 ns before
the routed clock ECO, which took 246 delay buffers to bring it to 0.112 ns
(release 4.0: 0.178 ns and 47). The tree builder had put one
``sg13g2_buf_16`` at the first level, driving a star of 2,052 um with six
loads, two of them in wall row 2. The wall-row copy step moved those two
onto a short, light net, so their 761 registers (the memory test, the
motion units' current gates, bank captures 2 and 3) came 0.11 to 0.13 ns
before the rest, where release 4.0's three first-level buffers had shifted
every register alike. ``CTS_COPY_BALANCE`` gives each copy the tree buffer
size, alone or behind a delay buffer, that keeps the builder's arrivals at
the registers best, and ``CTS_LEAF_BALANCE`` gives each early leaf of the
ungated tree the size and delay that bring it nearest the mean on the
estimate. On the 6.1 netlist the two together took the routed clock ECO
from 246 to 65 delay buffers for 111 um2 of cells.

On the 7.0 netlist no load of the released block's trunk lies in a wall
row, so no copy is made, and the tree as built routes to a spread of
0.158 ns and needs 44 delay buffers. The leaf balance made that worse
(0.301 ns), so the released block uses neither step, while ``vpa_small``,
whose copies remain, uses both. In the released block the tree stage
delays four early macros, and three of them route late (up to +0.075 ns);
the routed clock ECO then hangs each such macro's BIST gate above the tree
stage's delay, which brings ``A_BIST_CLK`` back beside ``A_CLK`` (the gate
adds about as much delay as the buffer) and the insertion delay under 2.0
ns. A lift of a late gate that leaves a tree buffer without a load removes
that buffer.

The spare flops stay on the ungated tree, because a metal-only change must
be able to use any of them on every edge. Hung on the clock net of the
nearest register, 43 of the released block's 45 spare flops would sit
behind a clock gate. They therefore keep leaves of their own, which the
routed clock ECO delays like any early leaf, and ``make clock-report``
fails when the spread of registers and spare flops together, the figure
that sign-off reads, passes 0.15 ns at either corner.

Spare cells
-----------

The base layout carries spare cells, so that a small functional change can
be made in the metal layers alone. They come in groups of 16 cells, each
with its own tie cells; the covering groups below have no flop and no high
tie. Where logic still lies beyond the flop distance of every group, the
plan adds up to three whole groups, each at the centre of the cells near
the farthest one and counted to that cell's region; base revision 6.0
needed one, for the sequencer and bank capture cells that the memory test
drew west (57 groups, 45 spare flops):

==========================  =====  ============================================
Cell                        Count  Use
==========================  =====  ============================================
``sg13g2_inv_1``            2      inversion, polarity fixes
``sg13g2_buf_2``            1      repair buffer
``sg13g2_buf_4``            1      repair buffer, a clock leaf's copy
``sg13g2_nand2_1``          2      any two-input function, with the NORs
``sg13g2_nor2_1``           2
``sg13g2_a21oi_1``          1      complex gates, the most common kinds of the
``sg13g2_o21ai_1``          1      netlist
``sg13g2_a22oi_1``          1
``sg13g2_nand3_1``          1      three-input decodes
``sg13g2_xnor2_1``          1      compares and parity
``sg13g2_mux2_1``           1      a select, such as a new status field
``sg13g2_dlygate4sd3_1``    1      hold repair (review row S6)
``sg13g2_sdfrbpq_1``        1      a new register
``sg13g2_tielo``            4      the 32 low inputs, 8 at most on each
``sg13g2_tiehi``            1      the spare flop's ``RESET_B``
==========================  =====  ============================================

The count follows ECO 1, which used 228 gates of patched cones, 29 scan
flops, 6 clock leaf buffers and 75 repair buffers, and from the netlist's own
cell usage, in which inverters, ``a22oi``, ``nand2``, ``o21ai``, ``xnor2``,
``nor2`` and ``a21oi`` make up 77% of the 29,621 logic cells (the 34,095
synthesized cells less 4,393 flops, 71 clock gates, 2 ties and 8 macros).
Release 2.0 carried 56 groups, which was 784 gates and buffers (2.6% of
the logic cells) and 44 flops, or 828 spare cells (2.4% of the synthesized
cells), with 268 tie cells beside them. Base revision 3.0 keeps the 56
groups and adds a delay cell to each, for a hold repair in the metal
layers, which ECO 2 had no cell for: 840 gates, buffers and delay cells and
44 flops, 884 spare cells (2.6% of the 34,227 synthesized cells). That is 2.5 times the gates and
buffers of ECO 1 and 1.5 times its flops over the whole block. A change as large
as ECO 1 in one unit (29 flops in the east port) still needs new cells in
every layer. A unit with two groups (the comparator) holds 24 gates, 4
buffers and 2 flops, and one kind such as ``mux2`` or ``xnor2`` is there
once a group, so the spare report's table by unit and kind gives what a fix
can draw on. About 4.5% of the signal nets already drive 8 pins, so a fix
that taps one of them spends a spare buffer first.

The groups are placed after the first global placement, where
``flow/spare_plan.py`` assigns each cell to its unit by name and by what it
drives, as in the units picture. Of the 56 groups, 44 go to the units. In
base revision 3.0 the east port takes four of them first, because ECO 2
used most of its spares and its neighbours', and the west port one, whose
input buffers run the whole west edge and lay 434 um from a spare flop
without it. Every unit then gets two and the rest in proportion to its logic (the west and east
ports, the sequencer with its address generators, the capture logic at the
macro pins, the crossbar, each of the six lanes, both motion units and the
comparator). Within a unit the groups sit at the centres of a k-means
clustering of the unit's cells in its main area. The other 12 groups cover
the logic farthest from every group, one at a time, at the centre of the
cells within 125 um of the farthest cell, which puts groups into the
channels between the macros, the strips north and south of the memory wall
and the ends of the east column. The covering groups carry no flop, because
a spare flop far from other registers drew the clock tree out to it: with
flops in ten covering groups the register spread at the slow corner rose
from 0.18 to 0.25 ns on the flow's extraction. ``flow/spares.tcl`` fixes each group at the nearest free place on two
rows, off the macros and their halos, within 300 um of its centre. No
group goes into x 700 to 1100 um, y 400 to 700 um, which covers the east
face of the memory wall and the mouth of channel C, where the router's map
of release 1.0 was at 130%, nor into channel C itself (y 572 to 653 um),
which carries the clock trunk to the west column. With groups in channel C
the register spread at the slow corner rose to 0.25 to 0.32 ns on the
flow's extraction, and without them it was 0.15 ns.

The spare gates, ties and tie nets are kept from repair and resizing
(``dont_touch``) from the moment they are made, and are in every netlist
through to the GDS. Their inputs are tied through the ties, so that a
metal-only change lifts an input by rerouting it, and their outputs are
open. The spare flops are clocked from the ungated clock tree and stitched
into the scan chains, because a metal-only change cannot add a clock leaf
or splice a chain, and because a flop on the tree and in a chain is tested
by the scan flush like any other. The tree builder stops on a flop that is
kept before the tree is built, so the flops are kept from the tree's step
on. A spare flop's ``D`` is held low and its ``RESET_B`` high, so it holds
zero after the first edge; a new register that needs the block reset gets
``RESET_B`` moved to a nearby reset net. The eight chains stay balanced with
the spares in (4,450 flops in base revision 3.0: two chains of 557 and six
of 556). Most spare
flops sit alone on a leaf of their own, so a later change must not count on
those leaves.

A spare flop used as a register of a gated stage (a lane's or motion unit's
``v1_`` to ``v4_`` or ``m1_`` to ``m4_``) must hold through a stall like its
neighbours. It takes its group's ``mux2`` as a hold mux, with the select on
the stage gate's enable net, the new data on one input and its own ``Q`` on
the other, unless a leaf of the same gate with room lies within reach. A
new status bit made in the metal layers goes into ``[95:64]`` of the status
payload, which has registers in ``out_data`` and the FIFO, and never into
the constant fields ``[111:96]`` and ``[123:120]``, which have none.

``make spare-report`` counts the spares by kind and unit, checks the
tie-offs and open outputs, and gives for each kind the distance from any
logic cell to the nearest spare of that kind, which must stay under 300 um
for the gates and 400 um for the flops. The gates' aim was 250 um before
channel C was kept clear, and logic cells lie up to 284 um from a spare
gate and 376 um from a spare flop in run ``release-2.0``, and up to 299 um
and 396 um in base revision 3.0 (run ``signoff-3.0``).

On the layout of a metal-only ECO, ``make spare-report SPARE_USED=FILE``
takes the ECO's own mapping report (``spare_eco.rpt`` of its layout step)
as the list of spares that it used. The report lists each of them with its
group, the cell or register that it now holds and the nets on its pins. A
used spare must have every signal input off its tie and an output that
drives a load, and a used flop must also keep its clock, scan enable and
place in the chain. Every other spare is checked as in the release. The
distances are then measured to the free spares alone, because those are
what the next ECO can draw on. A distance past its aim is printed as
``PAST AIM`` and does not fail the report, because a metal-only ECO cannot
add spares. The ECO's own checks run the report in this way.

Power
-----

Power grid
~~~~~~~~~~

The block's supply pins are TopMetal1 straps running north-south, which the
chip's TopMetal2 crosses. Metal1 rails join them through via stacks, and
Metal5 straps across each macro join its Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). No signal or clock net uses a layer above Metal5.
The static IR drop must stay within 3% of the supply on each rail at the
workload's power, which is 36 mV at the typical corner's 1.2 V.

Workload power
~~~~~~~~~~~~~~

Power is judged on the workload run of the testbench (four macroblocks of
search and quantization, 10,938 cycles in sign-off's window) at the
typical corner in ``func``. Release 2.1 draws 68.30 mW, of which the eight
macros take 37.5 mW (run ``rebuild-2.1`` of the release 3.0 record). Within
the window a ``SAD`` issues on 89.5% of the cycles and a ``VOP`` on 2.3%,
and the command memory is read on 92.7%. A one-command loop holds every
``SAD`` of a search (2,448 fetches at one address) and every quantization
``VOP`` (64), so 10,040 of the window's fetches, 91.8% of its cycles, repeat
the address just read. Base revision 3.0 must draw at most 61.4 mW (10%
less) with the same function at the ports, the same outline, pins and
abstract, and every bar of release 2.1.

A read costs 49.6 pJ in a 256x64 bank, 39.1 pJ in a 64x64 current macro,
37.8 pJ in the 256x48 command memory and 26.0 pJ in the 256x32 coefficient
memory at the typical corner, which is 6.8, 5.4, 5.2 and 3.6 mW for a read
on every cycle. Sign-off's figures for the macros are about 5% lower (a bank
draws 6.0 mW at reads on 91.9% of the cycles, 6.5 mW for a read every
cycle), because its read energy depends on the slews at the pins, so the
savings below are scaled from the measured macro power. The macro's output
holds the data of its last read until the next read, so a read that would
return the same word can be left out.

Waste and fixes
~~~~~~~~~~~~~~~

The savings are computed from release 2.1's measured figures, and the costs
are those of the synthesized netlist.

=====================================  ======================================  ========  ====================================
Waste in release 2.1                   Fix in release 3.0                      Saving    Cost
=====================================  ======================================  ========  ====================================
every ``SAD`` reads all four banks,    a ``SAD`` reads the three banks that    5.9 mW    four gates of decode and three
though its 17 bytes lie in three       hold bytes dx to dx + 16                          more flops for the banks' pending
                                                                                         bits; one gate level on the bank
                                                                                         enables in the issue stage
a one-command loop reads the command   the fetch leaves the read out when      4.5 mW    four flops (an output-held flag and
memory again at the address just       its address is that of the last read,             one flag a loop level), three
read, on 91.8% of the cycles           which only a one-command loop jumping             8-bit compares at ``SETL``, three
                                       back to itself gives                              gates on the read enable
the lanes' ALUs and multipliers        each lane holds its operand A at zero   about     96 two-input ANDs; one gate level
follow every ``SAD`` row               unless its V1 stage holds a valid       2 mW      in the crossbar stage (V2), after
                                       operation                                         the long row wires
the six lanes' issue registers load    the operation fields load when a        1.1 mW    six enables of one gate each
on every cycle                         valid operation enters, and on the
                                       next unstalled edge
the motion units' issue registers      likewise; the search reset pipeline     0.3 mW    three enables and one clock gate
and the search reset pipeline load     loads while any of its four
on every cycle                         registers or the issuing slot holds
                                       a valid ``SINIT``
a ``VOP`` with an immediate B reads    the coefficient memory stays unread     0 mW on   two gates
the coefficient memory                                                         the
                                                                               workload
=====================================  ======================================  ========  ====================================

The bank saving is one bank read in four on every ``SAD``: 6.0 mW / 0.919
x 0.895 = 5.9 mW. The command memory saving is its measured 4.54 mW times
91.8 / 92.7. The lane figure rests on the lanes' 2.7 mW, most of which
follows the ``SAD`` rows.

The unread bank of a ``SAD`` keeps its capture register, so its quarter of
the row no longer toggles the crossbars and the motion units' alignment.
The stall copies of the lanes and motion units and their current-row copies
keep loading as before; only the operation fields get the new enables, and
a stalled edge moves none of them, as it moves no stage behind them.

Macro enables
~~~~~~~~~~~~~

Each rule counts one read for each operation as it leaves the issue slot;
a stalled operation reads once, when it leaves. A read is a clock edge with
the wrapper's ``read`` input high.

=============================  ================================================================
Macro                          Read
=============================  ================================================================
window bank k (0 to 3)         for every ``VOP``, and for every ``SAD`` whose first byte dx
                               (window address bits 4:1, times 2) has dx[4:3] other than
                               (k + 1) mod 4
current macros ``u_cur0``,     for every ``SAD``, both
``u_cur1``
coefficient memory             for every ``VOP`` whose B select is not 2 (immediate)
command memory                 for every fetch except one whose address is that of the
                               memory's last read, made by a loop that jumps back to a start
                               equal to its end, with no flush since that read
=============================  ================================================================

Fetches are the first command of a program, each further command, and one
dropped fetch behind every ``SETL`` (levels 0 to 2), ``SETG`` and ``END``,
made with the loop state before that command. A dropped fetch follows the
same rule as any other. A ``SETL``, ``SETG`` or ``END`` flushes, so the fetch
after its dropped one reads. A ``SETL`` of level 3 does nothing and is an
ordinary command. The first fetch of a program always reads. As an example,
``SETG; VOP; END`` at addresses 0 to 2 from reset makes five reads: 0, the
dropped fetch at 1, 1 again after the flush, 2, and the dropped fetch at 3.

Writes are one for each loaded word, as before. No macro is enabled at edge
t0+2 or later until the block leaves reset, nor while ``scan_en`` is high.
Reset clears the output-held flag, so the first fetch after reset reads,
and a program started after a scan shift follows a reset.

What stays
~~~~~~~~~~

- A ``VOP`` still reads all four banks. The quantization ``VOP`` of the
  workload takes 12 bytes in two banks, so reading only those would save
  0.3 mW, but finding them takes six byte adds and a decode of the lanes'
  strides in front of the bank enables, in the issue stage.
- Both current macros are read on every ``SAD``, because both halves of the
  row are used. The same 16 current rows are read again for each of the 153
  candidate pairs of a search, and a buffer for them would be 2,048 flops.
- The lanes' crossbars still follow every row. Zeroing the lanes' copy of
  the row saved another 1.6 mW in a trial (47.0 against 48.7 mW), but its
  256 gates and eight flag copies (a broadcast register may drive 32 sinks)
  take 2,800 um2, while the standard cells must not grow past release
  2.1's 663,002 um2, which the trial layouts before area recovery passed by
  1,500 to 2,600 um2.
- The motion units' alignment still follows the rows of ``VOP`` operations.
  These take 2.3% of the workload's cycles, and zeroing the units' row
  would add 256 gates to the M2 stage.
- The sequencer's loop, pc and address generator registers and the east
  pipeline's issue and stage registers stay clocked on every unstalled
  cycle, because they carry every slot of a running program, and the block
  runs on 92.7% of the workload's cycles. Stopping them while the block is
  idle would save at most 0.2 mW of their 2.5 mW.
- Every leaf of the clock tree serves at most eight registers, the cells'
  fanout limit, so the leaf count stays.
- The spare flops stay on the ungated tree and in the scan chains. Each
  costs about 9 uW with its share of a leaf, 0.40 mW for the 44 of them,
  and a tied-off clock pin would take the flop out of the chains and leave
  a later change to route a clock by hand.

Recovery in the flow
~~~~~~~~~~~~~~~~~~~~

Setup repair runs with ``scan_en`` held low, as the functional mode holds
it, and frees it again only for hold repair, so that repair spends no cells
on the test enable's paths. The flow's repair step can also give slack
away for power, by downsizing cells and removing buffers on paths with
slack. A pass of it is kept for power only if it saves 0.5 mW or more at
sign-off's power while setup stays at 0.2 ns and every stage at 4.0 ns or
more. On release 2.1's global routes it saved 0.1 mW for 0.22 ns of setup,
so it is not kept for power. It is kept for area: without it the standard
cells of revision 3.0 came out 1,500 to 2,600 um2 over release 2.1's in
trials. At global route it gives back the slack above 0.5 ns on the
global-route estimates, leaving alone the cells between the ports and
their registers, whose timing the hand-off states. Detailed routing then
takes up to 0.5 ns more from the crossbar stage, mostly in the routed
clock's skew between the bank capture registers and the lanes, so the
timing ECO on the routed wires repairs setup to 0.35 ns, which sign-off
reads up to 0.05 ns lower.

Hold repair leaves the nets between the data ports and their port buffers
alone, so that every port stays driven or loaded by its port buffer. Hold
chains behind the east port buffers made the timing views' clock-to-output
up to 17 ps off the layout's flat timing, past the view check's 12 ps. Up to
release 6.0 the check left out the output pin's own capacitance, which a
timer adds to the load outside (integration notes, View check), so a port
buffer pushed away from its pin read as such an error. A hold buffer
between a port buffer and its register stays allowed.

Speed grade
-----------

The chip's faster bin runs the block at 150 MHz (6.66 ns) at the slow
corner. Release 4.0 is one layout that signs off at both grades:
``signoff/vpa150.toml`` at 6.66 ns with at least +0.15 ns of setup in
``func``, and ``signoff/vpa.toml`` at 7.27 ns with at least +0.20 ns. The
function, the cycle behaviour at the ports, the outline, the pins and the
abstract are release 3.0's. The port delays stay at 2.9 ns (west) and 3.6
ns (east), because the neighbours do not move, so the inside budgets shrink
to 3.54 ns and 2.84 ns. Hold, the SRAM-input hold, the broadcast limit and
the power budget (61.4 mW on the workload, now at 150 MHz, against release
3.0's 48.65 mW at 137.5 MHz in run ``signoff-3.0``) are as before. The
standard cells may grow by 3% over release 3.0's 660,719 um2, to
680,541 um2. Every stage keeps a worst path of at least 4.0 ns, 55% of the
longer period, since the same layout signs off at 7.27 ns, and at most
6.66 ns.

The functional SDC takes its period from ``PERIOD``, 6.66 ns unless set, so
synthesis and every layout step work at the faster grade, and
``signoff/vpa.toml`` sets 7.27 ns on the same files.

Release 3.0 at 6.66 ns
~~~~~~~~~~~~~~~~~~~~~~

Sign-off timed release 3.0's routed layout at 6.66 ns (run ``measure-3.0``)
with -0.306 ns of setup at the slow corner in ``func``, 164 of 9,474
endpoints failing by 20.67 ns in all, and hold of +0.119 ns at the fast
corner. The worst path runs from bank 3's capture register
(``bank_capture[3].v1_row_part[16]``) to lane 4's ``v2_x[10]``. This is
release 3.0's own margin less the 0.61 ns cut from the period: its timing
ECO had repaired every path to 0.35 ns at 7.27 ns, and sign-off read 0.304
ns. By group, on the flow's own extraction (``make stage-history`` on the
release 3.0 databases), every endpoint in one group, clock gate enables and
recovery checks included:

=====================  ======  =======  ======  ========
Group                  Ends    Failing  Worst   Total
=====================  ======  =======  ======  ========
V1                     958     2        -0.112  -0.125
V2                     1,174   140      -0.263  -18.401
V3                     886     4        -0.085  -0.222
V4                     442     0        +0.009
V5                     1,060   0        +1.015
M1                     602     0        +0.189
M2                     602     17       -0.227  -1.469
M3                     146     3        -0.261  -0.473
M4                     116     0        +0.247
issue and sequencer    1,500   2        -0.180  -0.225
port paths             276     0        +0.495
macro inputs           548     0        +0.117
clock gate enables     66      0        +1.446
reset recovery         4,403   0        +0.791
other                  1,214   0        +0.227
all                    13,993  168      -0.263  -20.915
=====================  ======  =======  ======  ========

The flow's extraction reads the worst path 0.04 ns better than sign-off,
and four more endpoints below zero. The worst path of each group splits as
follows (ns). The launch and capture clocks are the arrivals at the two
registers, late and early derated, and the reconvergence credit (CRPR) is
given back for the clock path that both share:

=====================  ======  ======  =====  =====  =======  =====  ======
Group                  Slack   Launch  Cells  Wires  Capture  CRPR   Setup
=====================  ======  ======  =====  =====  =======  =====  ======
V1                     -0.112  1.805   5.877  0.010  1.539    0.056  0.456
V2                     -0.263  1.873   5.997  0.080  1.554    0.056  0.363
V3                     -0.085  1.756   6.081  0.033  1.565    0.093  0.315
V4                     +0.009  1.775   5.914  0.031  1.563    0.056  0.331
M1                     +0.189  1.787   5.801  0.005  1.627    0.118  0.404
M2                     -0.227  1.876   6.067  0.099  1.684    0.124  0.433
M3                     -0.261  1.896   6.037  0.030  1.538    0.056  0.332
issue and sequencer    -0.180  1.882   5.960  0.038  1.537    0.056  0.333
macro inputs           +0.117  1.754   6.619  0.157  1.604    0.056  -0.545
=====================  ======  ======  =====  =====  =======  =====  ======

Most failing paths launch 0.2 to 0.36 ns after they capture. About 0.11 ns
of that is the 5% derate on the clock paths below the point where they
part, net of the CRPR, and the rest is the routed tree's skew. The read
stages are the macros' clock-to-output and the capture register's setup.
At 6.66 ns the library's 5.15 to 5.45 ns of clock-to-output at the slow
corner becomes 5.41 to 5.72 ns with the late derate, and with 0.22 ns of
uncertainty and 0.40 to 0.46 ns of setup it leaves 0.26 to 0.63 ns for the
wire to the capture register, the skew between macro and register and the
derate on their clock paths. In release 3.0, bank 0's V1 path spends 0.42
ns of it in a ``sg13g2_buf_1`` that the capacitance repair put at the macro
output.

Two losses of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 0.38 to 0.53 ns from the crossbar stage in every
release 3.0 trial. The router is timing-driven and spends its better layers
on the worst paths. It ran with ``scan_en`` free, as the layout scripts
free it for hold repair, and since release 3.0 repairs setup with
``scan_en`` held, the 1,469 paths into the scan enables, which neither mode
times, sat at -1.5 ns and were routed first. The bank-to-lane buses went
from Metal5 guides to packed Metal3 east of the wall (Metal5 8,330 to
5,054 um, Metal3 2,517 to 5,944 um on the worst 20 paths) and extracted 13
to 20% above the estimate behind small drivers. Of the mean loss of 0.381 ns
on those paths, 79% is in cell delays (larger loads and slower slews), 15%
in wires and 5% in the clock. Release 2.0 lost nothing there, because its
global-route repair still ran with ``scan_en`` free and had repaired those
paths first. Area recovery is not the cause: a global route without it
lost 0.49 ns.

The register spread widened from 0.130 ns to 0.241 ns because the trunk
net below the root (``clknet_1_0__f_clk``) had two of its four loads in the
memory wall: the buffer ``clkbuf_leaf_0_clk`` at (352, 599) um in channel
C, whose net runs out to the east face and back into channel B to bank 2
and 3's capture gates and motion unit 0's M2 gate, and ``clkbuf_leaf_1_clk``
at (540, 871) um in channel A, which feeds the sequencer core, motion unit
1's current capture and the west port through channel A and the west
column. The router joined the two buffers by one branch that runs 941 um
west over ``u_bank1`` to the west column and back, so the trunk net is
3,117 um long against 1,814 um estimated, and the two buffers took 0.128
and 0.135 ns of wire delay where the tree builder counted 0.030 and 0.016
ns. The 1,206 registers behind them came 0.07 to 0.09 ns late, and their
own nets between wall rows added 0.03 to 0.06 ns. The clock ECO's lift did
not act, because one level up the tree saves 0.2 to 0.34 ns, two to three
times the lateness, which its overshoot rule refuses; the ancestor nets had
room.

Plan and trials
~~~~~~~~~~~~~~~

No work moves between stages and no stage changes its cycle. The one-cycle
loops stay as they are. The flow closes at 6.66 ns by synthesis and repair
at that period, and fixes the two losses at their cause:

- Detailed routing holds ``scan_en`` at 0, as the functional mode holds it,
  and frees it only for hold repair (no cell, +0.2% wire, +2% vias).
- The clock-tree script gives each trunk load inside a wall row its own
  copy of the trunk buffer, fed from the same net and placed beside it, so
  that no trunk net is routed out of the wall and back (two buffers). A
  trunk buffer whose loads have all gone to copies is removed (one in the
  derivative, from release 6.1). The routed clock ECO then delays the
  leaves more than 0.05 ns before the mean.

Three trials show the gains by group (worst setup in ns at 6.66 ns, flow's
extraction, after the last flow step, ``make stage-history``). Run ``t1``
is release 3.0's flow at 6.66 ns, ``t3`` adds the trunk copy, ``t4`` also
holds ``scan_en`` in detailed routing:

=====================  ======  ======  ======  =========================================
Group                  3.0     t1      t4      Note
=====================  ======  ======  ======  =========================================
V1                     -0.112  +0.361  +0.388  repair sizes the buffer at the macro output
V2                     -0.263  +0.322  +0.349  t1 lost 0.35 ns in routing, t4 none
V3                     -0.085  +0.519  +0.628
V4                     +0.009  +0.590  +0.478
V5                     +1.015  +1.218  +0.945
M1                     +0.189  +0.491  +0.464  the macro pins move with their captures
M2                     -0.227  +0.372  +0.428  t1 lost 0.54 ns in routing
M3                     -0.261  +0.354  +0.476
M4                     +0.247  +0.963  +0.848
issue and sequencer    -0.180  +0.454  +0.442
port paths             +0.495  +0.353  +0.381
macro inputs           +0.117  +0.779  +0.676  after the SRAM-input hold ECO
=====================  ======  ======  ======  =========================================

Sign-off read +0.217 ns on ``t1`` and +0.343 ns on ``t4`` (hold +0.107
ns). Release 3.0's flow alone therefore meets the speed grade by its timing
ECO, which repaired the routing loss with cells. The two fixes take that
loss away at its cause: in ``t4`` detailed routing moves the crossbar stage
by +0.06 ns where ``t1`` lost 0.35 ns and ``t3`` 0.46 ns, and the register
spread after the clock ECO falls from 0.253 ns (``t1``) to 0.132 ns
(``t3``), 0.122 ns (``t4``) and 0.113 ns with the 0.05 ns threshold
(``t5``). The standard cells are 672,313 um2 in ``t1`` and 673,868 um2 in
``t4`` (+2.0% on release 3.0), and the floorplan utilization stays at
52.3%. The workload's power scales with the clock, 48.65 x 150 / 137.5 =
53.1 mW before the added cells.

Considered and not used:

- A designed clock offset that clocks a macro early moves time from its
  input setup to its read stage and leaves the sum fixed. Repaired at 6.66
  ns, the read stages keep +0.39 ns (V1) and +0.46 ns (M1) in ``t4``, and
  every macro's read stage is at least +0.39 ns, so no macro needs it.
- Moving work from V2 to V3 or from M3 to M2 and M4: every stage clears
  +0.15 ns without it, and it would cost stage registers and a new mutant
  draw.
- A skew limit or buffer spacing on the tree builder gave 0.143 to 0.293 ns
  after the clock ECO on release 3.0's placement, by chance of the
  topology, at up to 0.65 ns more insertion delay. The layout tool's own
  repair of the routed tree reached 0.179 ns.

The clock tree keeps its budgets, tighter for the grade: insertion under
2.0 ns at the slow corner, register spread at most 0.15 ns at each corner
(aim 0.12 ns), and every macro clock pin within 0.15 ns of the register
mean, with no designed offset. ``make clock-report`` checks them on the
routed layout and tables each macro's clock pin against the registers that
launch into it and capture from it, with their setup at the slow corner and
hold at the fast corner.

Small outline
-------------

A cost-reduced chip gives the block a smaller slot at the 137.5 MHz grade
alone. The derivative ``vpa_small`` is a second layout of release 4.0's
RTL and netlist, built by the same scripts from ``designs/vpa_small.json``
and signed off by ``signoff/vpa_small.toml``. Release 4.0's layout stays as
it is and still signs off at both grades. The derivative keeps the 1.5:1
shape, the edges, the pin names and order, the port delays in ns and the
layers, and the die may cover at most 1,806,000 um2 (the specification's
die-area limit of the derivative).

The derivative's targets at 137.5 MHz:

=================================  =========================================
Figure                             Target
=================================  =========================================
setup, ``func``, slow corner       at least +0.20 ns
hold, fast corner, both modes      at least +0.10 ns
SRAM-input hold, fast corner       at least 0.10 ns
register spread, each corner       at most 0.15 ns (aim 0.12 ns)
die                                at most 1,806,000 um2, 1.5:1 within 1%
starting utilization               at least 65%
standard cells                     at most 693,625 um2 (6.0), 673,422 um2 (5.0)
workload power                     at most 61.4 mW
IR drop, each rail                 at most 3%
=================================  =========================================

Every other bar of release 4.0 stands: the broadcast limit of 32 sinks,
every stage's worst path between 4.0 ns and the period after routing, the
eight balanced chains, the port budgets, and the own checks. Setup at 6.66
ns is recorded and is not a target.

The design file keeps every key of ``design.json`` and adds
``flow.settings``, which replaces values of ``flow/settings.tcl``. The
Makefile writes them to a Tcl file that the settings source
(``make LAYOUT=vpa_small``), and the derivative builds in
``build/vpa_small``. Its layout steps run at 7.27 ns, since it has no
faster grade. Synthesis stays release 4.0's: at 7.27 ns the same RTL gave
234 fewer cells and 208 um2 less area (0.04%, run ``trial-synth-7.27``),
too little to justify a second netlist.

Outline
~~~~~~~

Release 4.0's netlist has 564,208 um2 of cells (every flop at its scan
cell's area) and 594,039 um2 of macros. At 65% the core needs 1,781,917
um2. The floorplan script derives the outline when the design file clears
the kept core size, rounding down to whole rows and sites so that the
utilization is at least its target:

=====================  ======================  ======================
Figure                 Release 4.0             ``vpa_small``
=====================  ======================  ======================
core (um)              1820.16 x 1217.16       1636.80 x 1088.64
rows                   322                     288
die (um)               1829.76 x 1224.72       1646.40 x 1096.20
die area (um2)         2,240,944               1,804,784 (80.5%)
die aspect             1.494                   1.502
starting utilization   52.3%                   65.0%
=====================  ======================  ======================

The memory wall, its 80 um channels, 10 um pin halos and 20 um blocked gaps
keep their sizes and the wall stays centred on the core's height, so it is
884 um tall in a core of 1,088.64 um and leaves 102.4 um of rows north and
south of it (166.6 um in release 4.0). The west and east columns keep 90
um, so the array shrinks from 840 um to 656.8 um wide. ``u_cmd`` stays on
the array's north edge with its pins facing south and ``u_coef`` on its
south edge facing north, because neither fits in a 102.4 um strip and both
feed the array. Both stand 60 um east of the wall's east face (at the face
in release 4.0), so that the strips open onto the array below Metal5, and
``u_cmd`` ends 90 um short of the core's east edge (338 um in release
4.0).

Base revision 6.0 keeps this outline: the design file holds the core at
1,636.80 x 1,088.64 um, since the memory test's cells (586,122 um2 of cells
at the floorplan) would otherwise derive a core of 1,650.24 x 1,099.98 um
and a die over the locked area. Its starting utilization is 66.2%.

Placement density
~~~~~~~~~~~~~~~~~

``scripts/boundary_demand.py`` on release 4.0's routed layout gives each
region's cells and free rows (run ``demand-4.0``). The derivative's column
in the table below is the density that each region would need if every cell
stayed in its release 4.0 region:

==============  ============  =========  =============  ==========
Region          Free rows     Cells      Density, 4.0   Needed
                (um2, 4.0)    (um2)
==============  ============  =========  =============  ==========
west column     109,544       60,291     55.0%          61.5%
south strip     129,719       4,576      3.5%           5.7%
wall channels   140,918       63,927     45.4%          45.4%
north strip     129,719       13,849     10.7%          17.4%
array           888,007       470,592    53.0%          81.1%
east column     109,544       60,187     54.9%          61.4%
whole core      1,507,453     673,422    44.7%          62.5%
==============  ============  =========  =============  ==========

The lanes (45,500 um2 each), the motion units (49,600 um2 each), the
sequencer and most repair buffers sit in the array, which loses a third of
its rows, so the array cannot hold its cells at a routable density and
about 60,000 um2 must go elsewhere. Where they go decides both the routing
and the clock:

- ``u_cmd`` and ``u_coef`` stand 60 um east of the wall's east face
  (``ARRAY_MACRO_GAP``). In release 4.0's place they close the strips'
  east ends below Metal5 (review row D1), so that a strip cell's nets leave
  over a macro on Metal5 alone.
- Global placement aims at 0.85 (0.60 in release 4.0), so that the array's
  units stay in the array and do not spill through the channels into the
  west column, whose density is capped at 65% for the west port
  (``WEST_COLUMN_DENSITY``; the west port needs 61.5%).
- The strips take cells up to 30% (20% in release 4.0) and the channels stay
  capped at 40% in global placement, because they carry the capture
  registers, the hold cells and the bank buses.
- Repair runs at 7.27 ns, where release 3.0, repaired at that period, had
  12,700 um2 fewer cells than release 4.0 (660,719 um2).

The trials that led there are in the run record of release 5.0. In short,
strips at 40% without the gap overflowed at global route over ``u_coef``
(run ``s1``); the gap with 20% strips routed clean but put half of motion
unit 1 in the west column, whose clock branch then spread over 0.18 ns
(``s3``); capping the column at 60% pushed west-port registers into the
north strip, where one clock net fed them, channel A and channel C at once
(``s5``, spread 0.23 ns). The column at 65%, strips at 30% and the
placement at 0.85 (``s11``) gave a register spread of 0.109 ns, with the
macros 0.21 ns early, which the clock ECO's delay of early macro leaves
(``CLOCK_DELAY_MACROS``) brings within 0.08 ns of the register mean
(``s13``).

Wires across the wall
~~~~~~~~~~~~~~~~~~~~~

The wall's length does not change, so the bank-to-lane buses meet the same
supply at its east face. On release 4.0's routed layout (run
``demand-4.0``), 1,197 wires cross the east face, 531 on Metal3 and 657 on
Metal5, and 4 and 5 on Metal2 and Metal4. Over the six macros only Metal5 is
free: 110 wires use 1,246 free tracks there (8.8%), since the Metal5 macro
straps stand 2 um wide at a 20 um pitch and end 4.3 um short of the face.
The channels and gaps carry 423 wires on Metal3 (65.1% of 650 free tracks)
and 414 on Metal5 (62.1% of 667), and channel C, which takes the current
rows and the clock trunk, is the busiest part (143 wires on each layer).
The strips carry the rest, 108 wires on Metal3 and 133 on Metal5; at their
new length they would run at 22.2% and 27.3% of their free tracks, against
13.7% and 16.8%. Across the whole face the demand rises from 36.9% to
46.8% on Metal3 and from 24.3% to 27.4% on Metal5. Metal4 crosses the face
only in the strips and the channels, and the array's own Metal3 and Metal4
demand grows with its density, which the congestion map at global route
shows first.

Pins, grid and spares
~~~~~~~~~~~~~~~~~~~~~

The floorplan script spreads each edge's pins over the core's height, so
the 151 west pins stand at a mean pitch of 7.21 um (8.06 um in release
4.0) and the 130 east pins at 8.37 um (9.36 um), on Metal3 as before. The
order along each edge, the edges and the layers are release 4.0's, and an
abstract check of the derivative's own compares them with release 4.0's
abstract (``make abstract-check LAYOUT=vpa_small``).

The grid keeps its straps: TopMetal1 4 um wide at a 75.6 um pitch (VDD at
80.4 + 75.6 k um, VSS at 42.6 + 75.6 k um), 21 VDD and 22 VSS straps in
the narrower core, and the Metal5 macro straps at 20 um. The chip's
TopMetal2 straps are assumed 150 um apart east-west and centred on the
block, one for each full 150 um of its height: seven rows at y = 98.1 +
150 j um (eight in release 4.0), so sign-off feeds 147 VDD and 154 VSS points
(192 each in release 4.0). ``scripts/power_sources.py`` writes them from the
layout's straps, and gives release 4.0's points exactly from its DEF. The
drop should stay near release 4.0's 0.084%, far inside 3%.

The spares keep release 4.0's plan: 56 groups of 16 cells (884 spares,
268 ties), the four extra groups of the east port and one of the west
port, two groups or more to every unit and the 12 covering groups, with the
congestion keep-outs moved with the wall (the wall's east face at y = 336
to 636 um and channel C at y = 508 to 589 um, 64.26 um lower than in
release 4.0). The die is 10% smaller in each direction, so the largest
distances should fall from 282 um (gates) and 367 um (flops) to about 255
um and 330 um, inside the 300 um and 400 um aims. From base revision 7.0
the keep-out of channel C ends at x = 450 um, so that a spare group can
stand in its east part: with the whole channel kept clear, the capture region's group
stood 173 um west of its planned place, in the west column, and motion
unit 0's current-row capture in the channel lay up to 488 um from every
spare flop.

Clock
~~~~~

The tree is built as in release 4.0 from the pin at the middle of the west
edge: leaves of at most 8 registers within 80 um, a gate driving one
buffer, ``sg13g2_buf_16`` at the root, and a copy of the trunk buffer for
each trunk load inside a wall row, which the clock-tree script finds by
query from the wall's extent. The budgets are release 4.0's: insertion
under 2.0 ns at the slow corner, register spread at most 0.15 ns (aim 0.12
ns), and every macro within 0.15 ns of the register mean, at each corner.
The routed clock ECO also delays the leaves of macro clock pins that come
more than 0.05 ns before the register mean, as it does for registers,
because the denser die clocked the SRAMs up to 0.21 ns early in trials.
``make clock-report`` tables the 44 spare flops apart from the functional
registers, since only a metal-only change that uses a spare flop times it.
In release 4.0 sign-off read 0.152 ns because a spare flop on a free leaf
arrived latest, where the functional registers spread by 0.115 ns.

On base revision 6.0's netlist the derivative's routed spread rose to 0.268
ns, because the tree builder puts a clock gate at the centre of all its
registers: motion unit 1's M2 gate drives 128 difference registers in the
south strip and 15 control registers 650 um north in the array, so it came
to lie in channel B, and its branches ran over the macros and arrived up
to 0.21 ns late. Before the tree is built, each group of a gate's registers
that lies more than 200 um from the gate's other registers therefore gets a
copy of the gate on the same enable, placed at the group's centre
(``CTS_GATE_SPLIT``; 16 copies of 12 gates, among them the memory test
controller's, whose registers sit by each macro). The tree stage's delay of early
macros, which the released block uses, is off in the derivative, because
clocks inside the wall's extent come 0.1 to 0.2 ns later routed than the
tree's estimate there; the routed clock ECO delays early macros instead,
together with their BIST gates. The clock ECO then put in 49 delay buffers
(256 in release 5.0, 47 in release 4.0), and the routed spread is 0.144 ns
at the slow corner and 0.127 ns at the fast one (run ``small-t6-8``).

Risks
~~~~~

==============================  ================================================
Risk                            Early measure
==============================  ================================================
Array too dense to route        units picture and region densities after
                                placement; global route overflow and the
                                congestion map's worst gcells
Strip cells far from their      setup by stage at placement
operands                        (``make stage-history``), against release 4.0
Metal3 and Metal5 at the        congestion map along the east face, channel C
wall's east face                first
Standard cells over release     cell area after each layout step (release
4.0's 673,422 um2               4.0's routed figure is the limit)
Register spread over 0.15 ns    ``make clock-report`` after the clock tree and
                                after routing
Detailed routing does not       router's violation count by iteration; a run
converge                        that stays above its first count is stopped
Out_valid's clock-to-output     ``make port-arcs LAYOUT=vpa_small``: where the
                                widest arc starts, against release 4.0's views
==============================  ================================================

RTL freeze
----------

The RTL of release 1.0 was frozen at commit ``5d46302``. At that point the
testbench passed all twelve runs, lines and branches were covered in full,
30 of 30 mutants and 19 of 20 control mutants were caught, and the placed
netlist was proved equal to the RTL. The outline that the flow derived from
that RTL is a die of 1,829.76 x 1,224.72 um (2,240,923 um2) around a core
of 1,820.16 x 1,217.16 um, at 52.0% utilization at the floorplan. The die
area is held to that figure as a goal of the sign-off configuration.

The RTL of release 2.0 is that of release 1.0 with the changes of ECO 1,
and is frozen at that content. Its synthesized cells would size the core at
1,823.04 x 1,217.16 um for 52% utilization, which breaks the die area, so
the flow keeps release 1.0's core (``CORE_WIDTH`` and ``CORE_HEIGHT``) at
52.1% utilization, and the abstract keeps release 1.0's outline and pins.
The kept size is snapped to the site and row grid as the derived one was,
because a core height that differed from it in the last bit moved one east
pin (``out_data[95]``) by a track. A
later change of the RTL needs a reason from a report, a review or a failing
test.

Functional ECOs
---------------

A change that is asked for after a release goes in as a functional ECO on
the released layout, so that the released RTL, flow and constraints stay as
they are and ``make`` still rebuilds the released database. Its RTL, model,
testbench and case changes are one patch, ``eco/NAME.patch``, which ``make
eco-tree ECO_NAME=NAME`` applies to a copy of the tree. The copy is
synthesized with the release settings, ``scripts/eco_patch.py`` finds the
changed register inputs by simulating the old and new netlists from the same
random states, and ``flow/functional_eco.tcl`` copies the changed cones into
the routed release layout with every released cell locked (``make
eco-final``). The ECO is signed off by a configuration of its own,
``signoff/vpa_NAME.toml``, which includes the locked limits and
``signoff/vpa_block.toml``, and holds a ``[frozen]`` table that starts from
the release's routed DEF and keeps its ports, pins, pin order, outline and
placement, with any removed cell under ``except``, and goals for the cells
added and moved.

ECO 1 made release 1.1 in this way on release 1.0, which had no spare cells,
so it added 340 cells in free sites and rerouted 858 nets on every signal
layer. Its bar of 512 cells was twice the estimate: the growth of the
synthesized netlist (205 cells) times the growth from synthesis to the
placed layout (42,226 / 33,882, or 1.25). ``make eco-final ECO_LAYERS=all``
still runs that path.

From release 2.0 on, an ECO is made in the metal layers alone by default
(``ECO_LAYERS=metal``). The steps are:

1. ``scripts/eco_patch.py`` finds the changed cones as before, but stops
   at a layout net that carries the value or its complement, and checks by
   simulating the routed netlist too that the layout net carries it, since
   repair may have rebuilt the logic behind an instance that kept its
   synthesized name. The cones are written as a small module whose ports
   are layout nets, register pins and the changed register inputs.
2. The module is synthesized onto the spare kinds alone
   (``tools/spare_synth.tcl``).
3. ``flow/spare_eco.tcl`` reads the routed release database, finds the free
   spares by name and by their tied inputs, and leaves out those whose
   output pin the released wires cover, because the router can reach a pin
   only by a ``Via1`` with room on Metal2 and may not move other wires to
   make it. It maps each cell and register onto the free spare of its kind
   nearest to the centre of what it connects to, repeating until no choice
   changes, and prints each choice with its distance. It lifts each used
   input off its tie and connects it, moves the changed register inputs,
   and puts a spare buffer ahead of new loads wherever a net would pass the
   fanout limit of 8.
4. ``flow/spare_route.tcl`` reads the patched DEF, turns every other net's
   wires into special wires, which the router keeps and routes around, and
   routes the changed nets in Metal2 to Metal5 with their Metal1 pin access.
   It fails on a router marker or an antenna violation on a changed net.
   ``scripts/def_wires.py`` writes the changed nets' routed wires as
   database commands.
5. ``flow/spare_finish.tcl`` gives those wires to the patched database,
   whose other nets keep their released wires and whose pins and nets
   keep the release's order (a database read back from DEF puts the supply
   pins first, which moves them in the abstract), checks the placement,
   the routing and the antennas of the whole layout, and reports timing on
   extracted wires.

Its configuration keeps ``base_layers`` (the same cells in the same places,
fill included), the pins, the pin order, the outline and the clock tree,
with goals of 0 cells added, removed, moved and resized.

ECO 2 plan
~~~~~~~~~~

ECO 2 adds the saturated lanes of the status beat (release 2.1). In the
patched synthesis it is six new registers (``saturation_lanes``) and new
inputs of the 24 FIFO entry bits and the 6 ``out_data`` bits of
``[69:64]``.

Cones. Stopped at layout nets of either polarity, the changed cones hold 31
gates of the patched synthesis, which the spare synthesis maps onto 38
spare gates: 17 ``nand2``, 7 ``inv``, 6 ``a22oi``, 6 ``o21ai`` and 2
``nand3``. A lane's flag needs two ``nand2`` (the hold term and the OR
with the lane's flag), or in lane 2 an ``inv`` and an ``o21ai``, plus one
buffer (below). A bit of ``[69:64]`` re-forms the beat bit from the
release's own terms (lane 4's result bit and the type decode) with the
lane's flag ORed in, and the ``out_data`` bit takes it through the
FIFO-or-beat select.

Groups and flops. The cells lie in the groups nearest the east port's
FIFO and the lanes' ends in the east column: east 01 and 02, comparator 00
and 01, lane 4 groups 00 and 01, lane 3 groups 02 and 03, lane 5 groups 01
and 02 and lane 1 group 02, at most 260 um (half of them within 110 um) from the centre of what each
connects to. The six flags take the spare flops of comparator 01, lane 4
groups 00 and 01, east 02, lane 3 group 02 and lane 1 group 02. Each spare
flop is already on the ungated tree and in a scan chain, so its clock,
``SCD``, ``SCE`` and ``Q`` net stay, and ``Q`` gains the flag's loads
beside the next flop's scan input. Its ``RESET_B`` moves from the group's
high tie to a net of the block reset that the patched synthesis gives the
flag registers (after the test bypass, like ``saturation_held``'s), at the
nearest flop whose reset net has room for one more load: ``net9964``,
``net9962``, ``net9996``, ``net10062``, ``net4990`` and ``net5547``, which
then drive 4 to 8 pins.

New loads. Each lane's flag is taken from the inverted flag that the lane
forms for ``saturation_held``, which is qualified by the lane's
``v4_valid`` and stall copy, and which gains one load:

=====  ===========  ================  ================
Lane   Net          Driver            Loads, 2.0 / 2.1
=====  ===========  ================  ================
0      ``_30049_``  ``nand3``         1 / 2
1      ``_30045_``  ``nand3``         1 / 2
2      ``_30032_``  ``or2``           1 / 2
3      ``_30034_``  ``nand3``         1 / 2
4      ``_30040_``  ``nand3``         1 / 2
5      ``_30036_``  ``o21ai``         1 / 2
=====  ===========  ================  ================

The flags' hold term is the inverted clear of the count (``_05860_``, a
``nand3`` of the east port, which carries the status type, the entry into
V5 and the stall, and no stop at 0xFFFF); it goes from 2 to 7 loads. Lane
2's cone takes the clear in its true form at a nearest load. The status
decode that feeds the six ``a22oi`` gates has room. One net of the
FIFO-or-beat select (``_02637_``) was already at 8 loads, so a spare
``buf_2`` goes ahead of its nearest load, ``_32938_``, and drives that load
and the new one. No other tapped net passes the fanout limit. The four
FIFO entries of a bit share one input net, which the cone drives, and
``out_data`` takes it through the FIFO-or-beat select.

Row S3, the hold mux of a spare flop in a gated stage, does not apply:
``saturation_lanes`` belongs to the east port's registers that are clocked
on every edge, like ``saturation_held``, and the spare flops are on the
ungated tree. Row S4 holds: ``[69:64]`` lie within ``[95:0]``, which carry
lane results in vector beats, so the 4 FIFO entries and ``out_data`` have
a register for each of these bits, and the ECO changes only their inputs.
The constant fields ``[111:96]`` and ``[123:120]`` stay untouched.

Routing. The changed nets are the new nets, the nets that gain or lose a
load (rerouted whole and timed as changed), and the tie nets whose loads
were lifted, 134 in all. They are routed in Metal2 to Metal5 with their
pin access on Metal1, with every other net held. The nine masks Metal1 to
Metal5 and Via1 to Via4 may change; every layer below Metal1, TopVia1,
TopMetal1 and the chip's TopMetal2 must stay as released. The layout has
no metal fill.
