Fulufjallet-VPA interface specification
=======================================

Fulufjallet-VPA (``vpa``) takes typed packets on a 128-bit west stream,
stores pixels, coefficients and a program in its memories, runs the program
on six 16-bit lanes and two motion units, and returns lane results, motion
vectors and a status beat on a 128-bit east stream. Every east beat is
bit-exact against the reference model in ``model/``. This document gives all
that is visible at the ports and all that the model computes. The block
specification gives the structure behind it.

This is the specification of release 6.0. Release 1.1 was release 1.0
with functional ECO 1, the saturation count of the status beat, and
release 2.0 has the count in its base RTL. Release 2.1 is release 2.0 with
functional ECO 2, the saturated lanes of the status beat, made in the metal
layers. Base revision 6.0 (release 6.0) adds the memory self-test, its
``TEST`` packet and its beat, and changes nothing else. Where a release
differs, the text says so.

``LANES_PER_ROW`` (L) is 3, so there are 2L = 6 lanes, numbered e = 0 to 5.
Lane e sits in lane row r = e div L at position j = e mod L.

All bit fields are written ``[msb:lsb]``. Numbers in ``0x`` are hexadecimal.
"Edge" means a rising edge of ``clk``.

Ports
-----

=============  =====  =====  ======================================================
Port           Dir    Width  Function
=============  =====  =====  ======================================================
``clk``        in     1      clock, 6.66 or 7.27 ns in ``func`` and 40 ns in ``shift``
``rst_n``      in     1      reset, active low, sampled on ``clk``
``in_valid``   in     1      west beat valid
``in_ready``   out    1      west beat accepted at an edge where both are high
``in_data``    in     128    west beat
``in_last``    in     1      last beat of a packet
``out_valid``  out    1      east beat valid
``out_ready``  in     1      east beat taken at an edge where both are high
``out_data``   out    128    east beat
``scan_en``    in     1      scan shift enable; low in normal operation
``test_mode``  in     1      low in normal operation; high in test
``scan_in``    in     8      scan chain inputs
``scan_out``   out    8      scan chain outputs; low in the RTL
=============  =====  =====  ======================================================

Both streams follow the usual valid/ready rules. A beat is transferred at an
edge where valid and ready are both high. Once ``out_valid`` is high,
``out_data`` holds until the beat is taken. While ``out_valid`` stays low,
``out_data`` keeps the last beat it showed (0 after a reset), so it changes
only at an edge that raises ``out_valid`` or that shows the next beat; the
rule is suspended around a reset, from edge t0 to edge t1 + 4 (Reset,
below). ``in_ready`` and ``out_valid``
come from registers, and ``out_ready`` is used directly by the east port
register. ``in_ready`` does not depend on ``in_valid`` in the same cycle.

Memories
--------

=========  ==========  =======================================================
Memory     Size        Contents and addressing
=========  ==========  =======================================================
window     256 x 256   four banks of 256 x 64. Row address 0 to 255. Byte k
                       (0 to 31) of a row is held in bank k div 8, in bits
                       ``[8m+7:8m]`` with m = k mod 8.
current    64 x 128    two halves of 64 x 64. Row address 0 to 63. Pixels 0 to
                       7 of a row are in the first half, pixels 8 to 15 in
                       the second, pixel m of a half in ``[8m+7:8m]``.
coef       256 x 32    word address 0 to 255; a word holds two signed 16-bit
                       values, ``lo = [15:0]`` and ``hi = [31:16]``.
command    256 x 48    command address 0 to 255.
=========  ==========  =======================================================

A byte address into the window is 13 bits: row ``[12:5]`` and byte ``[4:0]``.
Memory contents are not initialised and survive a reset.

West stream packets
-------------------

A packet is one header beat and N payload beats. ``in_last`` is high on the
last beat of the packet, which is the header itself when N = 0.

Header beat:

===============  ===========================================================
Bits             Field
===============  ===========================================================
``[127:112]``    marker, ``0x5650``
``[111:104]``    type
``[103:96]``     N, the number of payload beats
``[95:88]``      address (meaning by type)
``[87:72]``      argument (meaning by type)
``[71:0]``       ignored
===============  ===========================================================

=====  ==============  ====================================================
Type   Name            Payload
=====  ==============  ====================================================
1      ``CONFIG``      none (N = 0). Argument: job number, 16 bits, echoed
                       in every status beat. Reset sets it to 0.
2      ``COEF_LOAD``   beat i holds four words, word a+4i+q in bits
                       ``[32q+31:32q]`` (q = 0 to 3), a = the address. Word
                       addresses wrap modulo 256.
3      ``CMD_LOAD``    beat i holds two commands, command a+2i in
                       ``[47:0]`` and a+2i+1 in ``[95:48]``; ``[127:96]`` is
                       ignored. Addresses wrap modulo 256.
4      ``WIN_LOAD``    beat i holds half h = i mod 2 of window row a + i div 2
                       (modulo 256): byte m of the beat (``[8m+7:8m]``) is
                       byte 16h+m of the row.
5      ``CUR_LOAD``    beat i holds current row (a + i) mod 64, pixel m in
                       ``[8m+7:8m]``. Address bits ``[7:6]`` are ignored.
6      ``START``       none (N = 0). Starts the program at command address a.
8      ``TEST``        none (N = 0). Starts the memory self-test (below).
                       Address and argument are ignored. Added in base
                       revision 6.0.
=====  ==============  ====================================================

A window or current beat is written in one cycle, a command beat in two
and a coefficient beat in four, so the stream slows to that rate during
command and coefficient loads.

Packet acceptance
~~~~~~~~~~~~~~~~~

The decoder takes a header only while the block is *idle*: no program is
running, the vector and motion pipelines hold no operation, the east FIFO
is empty (a beat waiting in ``out_data`` is allowed), the last write of
the previous load has finished, and no memory self-test is running. The
last write of a load whose N payload beats follow its header without a
pause is at edge g + 2 + wN, with g and w as in Issue slots, and a header
that waits behind the load is taken at that edge. Until then the header
waits in the west skid buffer and ``in_ready`` falls once the buffer is
full. No beat is lost or dropped while it waits. It follows that:

* a load that follows a ``START`` is written only after that program has
  issued its ``END``, so a program never reads data that a later packet
  carries;
* a ``START`` or ``CMD_LOAD`` sent while a program runs waits, and then takes
  effect in stream order;
* a west write and a sequencer read never meet on one memory.

Malformed packets
~~~~~~~~~~~~~~~~~

The error count is a 16-bit counter that saturates at 0xFFFF, is cleared by
reset, and is reported in every status beat. Each case below adds one.

* A header with a wrong marker or an unknown type (0, 7, or 9 to 255) is
  dropped together with every beat up to and including the next beat with
  ``in_last`` high. Up to release 5.0 type 8 was unknown too.
* ``CONFIG``, ``START`` and ``TEST`` take effect only when the header carries
  ``in_last`` and N = 0. Otherwise the packet has no effect and is dropped up
  to ``in_last``.
* A load whose ``in_last`` comes early (on the header with N > 0, or on
  payload beat i < N-1) ends there. Payload beats up to and including that
  beat stay written.
* A load whose payload beat N-1 lacks ``in_last`` (or, with N = 0, whose
  header lacks it) writes its N beats, and the beats after them are dropped
  up to and including the next ``in_last``.

After a reset the decoder expects a header. The DMA must restart on a packet
boundary after a reset of the block.

Commands
--------

A command is 48 bits, with the opcode in ``[47:44]``. The sequencer runs from
the ``START`` address, one command per issue slot, until ``END``. Opcodes 0
and 7 to 14 are ``NOP``: they take a slot and do nothing.

=======  ==========  =========================================================
Opcode   Name        Function
=======  ==========  =========================================================
1        ``VOP``     vector operation on all lanes
2        ``SAD``     one row of sums of absolute differences in both motion
                     units
3        ``SINIT``   clear the running minimum and set the search origin
4        ``MVOUT``   send a motion beat
5        ``SETL``    set up loop level k
6        ``SETG``    set the base and strides of address generator g
15       ``END``     send a status beat; the program ends
=======  ==========  =========================================================

``VOP``:

===========  ===============================================================
Bits         Field
===========  ===============================================================
``[43:41]``  ALU operation (table below)
``[40:39]``  A format: 0 unsigned byte, 1 signed byte, 2 and 3 halfword
``[38:35]``  A stride in bytes, 0 to 15
``[34:33]``  B select: 0 coefficient ``lo``, 1 ``hi``, 2 immediate, 3 ``lo``
             for even lanes and ``hi`` for odd lanes
``[32]``     accumulate
``[31:30]``  clear condition
``[29:28]``  emit condition
``[27:23]``  rounding shift s, 0 to 31
``[22]``     output format: 0 signed 16 bits, 1 unsigned 8 bits
``[21:9]``   window byte address field
``[8:1]``    coefficient address field
``[8:0]``    immediate, 9 bits, signed (shares bits with the coefficient
             field)
===========  ===============================================================

``SAD``: ``[43:42]`` clear condition, ``[41:40]`` emit condition, ``[39:27]``
window byte address field, ``[26:21]`` current row field.

``SINIT``: ``[43:36]`` origin row, ``[35:31]`` origin column.

``SETL``: ``[43:42]`` level k (3 makes the command a one-slot ``NOP``),
``[41:34]`` count - 1,
``[33:26]`` start address, ``[25:18]`` end address.

``SETG``: ``[43:42]`` generator g (0 window W, 1 current C, 2 coefficient K,
3 tag T), ``[41:32]`` stride 0, ``[31:22]`` stride 1, ``[21:12]`` stride 2,
each a signed 10-bit number, ``[11:0]`` base.

``MVOUT``, ``END`` and ``NOP`` use no field. Unused bits are ignored.

Conditions (clear and emit): 0 never, 1 always, 2 when the level-0 index is
0 (first), 3 when the level-0 index is the level's count - 1 (last). The
index is the one that the command issues with, before the loop step that
follows it.

Loops
~~~~~

The sequencer has three loop levels k = 0, 1, 2, each with a count N_k, a
start address, an end address and an index i_k. Reset sets every count to 1
and every address and index to 0. ``SETL`` sets the level's count, start and
end and clears its index and its offsets (below).

After the command at address p has issued, the next address is found as
follows. For k = 0, 1, 2 in turn, a level whose end address is not p is
skipped. A level whose end address is p jumps back if i_k < N_k - 1: i_k is
incremented, every generator's offset for level k is increased by its stride
for level k, the next address is the level's start, and the search stops.
Otherwise the level exits: i_k and every generator's offset for level k are
set to 0, and the search goes on with the next level. If no level jumps,
the next address is p + 1 (modulo 256). Loop levels cost no issue slots.
``SETL`` and ``SETG`` act before the next address is found, so the rule
uses the values that they write. ``END`` takes no step. Loop and generator
state carries over from one program to the next, and only reset clears it.

Address generators
~~~~~~~~~~~~~~~~~~

Each generator g (W, C, K, T) has a base, three strides and three offsets
``R_g0``, ``R_g1``, ``R_g2``, all cleared by reset. A command's address is

    address = field + base + R_g0 + R_g1 + R_g2

with the offsets as they are when the command issues, taken modulo the generator's width: W 13 bits, C 6 bits, K 8 bits, T 8
bits. The field is the command's own (0 for T). A stride is sign-extended
from 10 bits and the 12-bit base zero-extended before the sum, so only the
sum's low bits count. In a plain nest the offset of level k
is i_k times its stride, so the address walks a strided pattern.

The window address gives a row and a byte offset. A ``VOP`` reads window row
W[12:5] and coefficient word K, and its result beat carries tag T. A
``SAD`` reads window row W[12:5] and current row C, and takes
dx = W[4:0] with bit 0 cleared. ``MVOUT`` and ``END`` carry tag T.

Issue slots
~~~~~~~~~~~

Every command takes one issue slot, and ``SETL`` and ``SETG`` take two more
empty slots after their own. When the ``START`` header is transferred on the
west port at edge h, while the block is idle and the skid buffer is empty,
the program's first command issues at edge h + 4, and each slot after it
takes one edge unless the pipeline stalls (below). Otherwise it issues at
the later of h + 4 and:

* A + 4, behind a program or memory test whose last beat is loaded into
  ``out_data`` at edge A;
* g + 5 + wN, behind a load whose N payload beats follow its header
  without a pause, where g is the edge at which the load's header was
  transferred into an idle block, or the edge A at which the block became
  idle if the header waited, and w is 1 for window and current beats, 2
  for command beats and 4 for coefficient beats.

The *issue edge* of a command is the edge at which the memories sample its
addresses. A stall holds the sequencer, so it adds its length to every later
issue edge.

Vector operations
-----------------

Operands
~~~~~~~~

Lane e takes its A operand from window byte b_e = (W[4:0] + e * stride) mod
32 of the row that the ``VOP`` reads. An unsigned byte is zero-extended to 16
bits, a signed byte is sign-extended, and a halfword is byte b_e (low) and
byte (b_e + 1) mod 32 (high), taken as signed. This follows the memory read
conversion of bytes into 16-bit operands in Research and Design of the
32-bit Scalar Processor in Video DSP XY-VDSP, section 2.4.

B is a signed 16-bit value: a half of coefficient word K as B select says,
or the 9-bit immediate sign-extended.

ALU
~~~

The ALU gives a 32-bit signed value v from A and B, both signed 16 bits:

==  ========  ===========================================================
Op  Name      v
==  ========  ===========================================================
0   ``ADD``   A + B
1   ``SUB``   A - B
2   ``SHL``   A shifted left by B[3:0] (A sign-extended to 32 bits first)
3   ``SHR``   A shifted right arithmetically by B[3:0]
4   ``MIN``   the smaller of A and B
5   ``MAX``   the larger of A and B
6   ``MUL``   A times B, signed 16 x 16 to 32 bits
7   ``ABSD``  the absolute value of A - B
==  ========  ===========================================================

None of these can overflow 32 bits.

Accumulator and result
~~~~~~~~~~~~~~~~~~~~~~

Each lane has a 32-bit signed accumulator, cleared by reset. With
accumulate at 0 the lane's value is r = v and the accumulator is unchanged.
With accumulate at 1, the sum S = (0 if the clear condition holds, else the
accumulator) + v is saturated to the signed 32-bit range, written to the
accumulator and used as r. The multiply and the saturating accumulator
follow the 16 x 16 multiplier with 32-bit accumulator of Design of a 16-bit
Fixed-Point DSP Soft Core, section 3.1.

The result is rounded half up by the shift s and saturated:

    t = (r + (2^(s-1) if s > 0 else 0)) >> s     (33-bit arithmetic shift)

and then clamped to -32768 to 32767 (signed 16) or 0 to 255 (unsigned 8).
The sum is taken in 33 bits, so a full-scale accumulator cannot wrap. For
example r = 0x7FFFFFFF with s = 4 gives t = 0x08000000 and the signed 16-bit
result 0x7FFF.

A ``VOP`` whose emit condition holds sends one vector beat.

Saturation count
~~~~~~~~~~~~~~~~

The saturation count was added by ECO 1 in release 1.1 and is part of the
base from release 2.0. In release 1.0 the status payload carries 0 in its
place.

A lane *saturates* in a ``VOP`` when, with accumulate at 1, the sum S lies
outside the signed 32-bit range, or when t lies outside the range of the
output format, so that the result is clamped. A result that equals a bound
without being clamped (t = 32767 for signed 16 bits, say) is not a
saturation. With accumulate at 0, S is not formed and only the clamp counts.

The saturation count is a 16-bit counter of the ``VOP`` commands in which at
least one lane saturated, whether or not the ``VOP`` sends a beat. A ``VOP``
counts once however many of its lanes saturate, and once however long a
stall holds it. The count stops at 0xFFFF and is cleared by reset. The
status beat of an ``END`` reports the ``VOP`` commands issued after the
previous ``END`` (or the reset) and before its own ``END``, so the next
beat starts again from 0. This holds however long a status beat waits in
the FIFO or in ``out_data``. A program that a reset cuts sends no status
beat, and the reset clears its count.

Saturated lanes
~~~~~~~~~~~~~~~

The saturated lanes were added by ECO 2 in release 2.1. Up to release 2.0
the status payload carries 0 in their place.

Bit 64+e of the status payload, for lane e = 0 to 2L-1, is 1 when lane e
saturated in at least one ``VOP`` that the beat's saturation count covers,
and 0 otherwise. The window is the count's: the ``VOP`` commands issued
after the previous ``END`` (or the reset) and before the beat's own
``END``. The field is ``[69:64]``, and its bits above lane 2L-1 read 0 for
a smaller L. A lane's flag is sticky within the window and is set however
many ``VOP`` commands saturate in it, so it does not stop when the count
stops at 0xFFFF. The flags are cleared with the count when the status beat
of an ``END`` takes them, and by reset.

The flags have the count's window but not its edges: a lane's flag is
set at the edge that loads the count's held flag, one edge before the count
takes it. A lane's flag is taken as its ``VOP`` leaves V4, at edge n+5 for a ``VOP`` issued at edge n that is not held by
the stall, and once however long a stall holds it. The status beat of an
``END`` issued at edge m is packed at V4 from the flags as they stand after
edge m+4, so it holds the flag of a ``VOP`` in the slot right before it
(issued at m-1, flagged at m+4). The beat leaves V4 at edge m+5 or, if the
stall holds it, at the first edge after that with the stall low, and the
flags restart from the lanes of that edge alone, which are 0 because the
beat is at V4. From then on a beat that waits in the FIFO or in
``out_data`` keeps the flags it was packed with, and a ``VOP`` that
saturates while it waits counts in the next window. Since a program starts
only once the FIFO is empty, a status beat that later ``VOP`` commands can
overtake in time waits in ``out_data``.

Motion search
-------------

Each ``SAD`` is one row for two candidates. Unit u (0 or 1) takes candidate
column c_u = dx + u, and pixel k (0 to 15) of its window row is byte (c_u +
k) mod 32 of the row. The row's cost is the sum of abs(w_k - p_k) over the 16
pixels, with p_k pixel k of current row C, both unsigned. Each unit adds its
row cost into its 16-bit candidate cost, which starts from 0 when the
clear condition holds. A candidate's label is the row W[12:5] and column
c_u of the last ``SAD`` whose clear condition held (row 0 and column u after
reset).
Costs are taken modulo 2^16, which a candidate of 16 rows cannot reach.

When the emit condition of a ``SAD`` holds, its two candidates go to the
comparator, unit 0 first. A candidate whose label column is greater than
16 is skipped.
Otherwise it is counted, and it replaces the best if its cost is strictly
lower than the best cost. In a raster-order search the lowest cost wins and
a tie goes to the first candidate in raster order.

``SINIT`` sets the best cost to 0xFFFF, the best row and column and the
candidate count to 0, and stores its origin row and column. It acts in
program order with respect to the ``SAD`` commands around it. Reset does the
same with origin 0.

``MVOUT`` sends the comparator's state after every earlier ``SAD`` and
``SINIT`` has acted.

A ±8 full search over a 32 x 32 window at row w0 with the current block at
row c0 is ``SETG`` W (base 0, strides 32, 2, 32), ``SETG`` C (base 0,
strides 1, 0, 0), ``SETL`` level 0 (16), level 1 (9) and level 2 (17), all
with start and end at the ``SAD``, ``SINIT`` (origin row w0 + 8, column 8),
the ``SAD`` (clear first, emit last, window field 32 w0, current field c0) and
``MVOUT``. It takes 2,448 slots for the ``SAD`` commands.

East stream beats
-----------------

=============  =========================================================
Bits           Field
=============  =========================================================
``[127:124]``  type: 1 vector, 2 motion, 3 status, 4 memory test
``[123:120]``  0
``[119:112]``  tag (generator T of the command that sent the beat)
``[111:96]``   0
``[95:0]``     payload by type
=============  =========================================================

Vector payload: lane e's result in ``[16e+15:16e]``, an unsigned 8-bit
result zero-extended. Bits above lane 2L-1 are 0.

Motion payload: ``[15:0]`` best cost, ``[23:16]`` best column minus origin
column, ``[31:24]`` best row minus origin row (both modulo 256, so a signed
motion vector), ``[39:32]`` best row, ``[44:40]`` best column, ``[63:48]``
candidate count (modulo 2^16), all other bits 0.

Status payload: ``[15:0]`` job number, ``[31:16]`` error count, ``[47:32]``
the number of vector and motion beats that the program sent before this
one (modulo 2^16), ``[63:48]`` the saturation count (added by ECO 1; 0 in
release 1.0), ``[69:64]`` the saturated lanes, bit 64+e for lane e (added by
ECO 2; 0 up to release 2.0), all other bits 0.

Memory test payload (base revision 6.0): bit m of ``[7:0]`` is 1 when
macro m failed, and ``[8m+15:8m+8]`` is its first failing address (0 when
it passed), for m as in the table of the memory self-test below. The tag
is 0, and all other bits are 0.

Beats leave in issue order of the commands that sent them.

Latency and stall
-----------------

========================  ======  ========================================
Path                      Cycles  From, to
========================  ======  ========================================
vector                    5       issue edge n, ``out_data`` loaded at n+5
motion                    4       last ``SAD`` row's issue edge n, the
                                  comparator updated at n+4
saturation                5       ``VOP`` issue edge n, its saturation
                                  held at n+5 and counted at n+6
saturated lanes           5       ``VOP`` issue edge n, its lanes' flags
                                  set at n+5
========================  ======  ========================================

The status beat of an ``END`` issued at edge m includes every ``VOP``
issued before m, in its count and in its saturated lanes, so an ``END`` in
the slot right after a saturating ``VOP`` reports it.

Motion and status beats are sent by ``MVOUT`` and ``END`` through the vector
pipeline, so they have the vector latency too, and a ``VOP`` that sends no
beat still takes its stages.

Behind ``out_data`` there is a FIFO of four beats. A result that finds
``out_data`` full and not being taken goes into the FIFO. While the FIFO is
not empty the stall is raised, within two cycles, and holds the sequencer and
every pipeline stage but the last. ``out_data`` and the FIFO are not held by
the stall. They move on ``out_ready`` alone, and the stall falls when the
FIFO is empty.

A beat reaches ``out_data`` exactly 5 cycles after its issue edge when no
stall was raised after that issue edge and, at the fifth edge, the FIFO is
empty and ``out_data`` is empty or being taken. Otherwise it arrives later,
in order, and none is lost or repeated. With ``out_ready`` held high, every
beat of a program that starts in an idle block arrives at h + 4 + its slot +
5, where h is the edge at which the ``START`` header was transferred.

Memory self-test
----------------

Base revision 6.0 adds a self-test of the eight memories, started by a
``TEST`` packet. The test writes and reads every word of every memory
through the macros' test port, compares each read with the expected word
and sends one memory test beat. It runs March C- with the background
0x5555... (even bits 1), then March C- with the background 0, then a
bit-mask step, 26 operations for each word of a 256-word memory, on one
address sequence for all eight (block specification, Memory self-test).

==  ===========  =========  =============================================
m   Memory       Words      Failing address
==  ===========  =========  =============================================
0   bank 0       256        row address, 8 bits
1   bank 1       256        row address
2   bank 2       256        row address
3   bank 3       256        row address
4   current 0    64         row address, 6 bits, zero-extended
5   current 1    64         row address, zero-extended
6   coef         256        word address
7   command      256        command address
==  ===========  =========  =============================================

A memory fails when any read of the test returns a word other than the
expected one, and its first failing address is the address of the first
such read in the order of the test. A memory that works passes, and the
beat then reads 0 in its fields. The addresses are those of the interface
(Memories), in which a window row's bank k is the word of that row.

When the ``TEST`` header is transferred at edge h, while the block is idle
and the skid buffer is empty, the memory test beat is loaded into
``out_data`` at edge h + 13,317, provided ``out_data`` is then empty or
being taken (otherwise it waits in the FIFO like any beat). From edge
h + 13,318 the block takes the next header. Packets sent during a test wait
in the west skid buffer, and ``in_ready`` falls once it is full, as behind
a program. The error count, the job number, the loop and generator state,
the counts of the status beat, the accumulators, the candidate costs and
labels, and the comparator's best cost, position, candidate count and
origin are not changed by a test.

After a test every word of a memory that passed holds 0xAAAA... (the odd
bits 1, the even bits 0), so the command, coefficient, window and current
memories must be loaded again before a program uses them. The test runs
only with ``test_mode`` low.

A reset during a test stops it: no memory is accessed at edge t0 + 2 or
later, no memory test beat is sent, and the words of every memory are
undefined. After the reset the block behaves as after any reset.

Reset
-----

``rst_n`` is sampled by two flip-flops and one more register. Let t0 be the
first edge at which ``rst_n`` is sampled low. ``in_ready`` and
``out_valid`` are low after edge t0 + 1, and no memory is accessed at edge
t0 + 2 or later. The block is in reset after edge t0 + 2. Let t1 be the
first edge at which ``rst_n`` is sampled high again. The block leaves reset
at edge t1 + 2, and ``in_ready`` rises after edge t1 + 3, so a beat
presented in that cycle is taken at edge t1 + 4.

The reset acts only at clock edges: ``clk`` must run while ``rst_n`` is
low, and one edge that samples it low is enough. A reset that is asserted
and released while ``clk`` is stopped has no effect. After power-up,
``in_ready`` and ``out_valid`` are undefined until edge t0 + 1.

A reset drops the beats in the west skid buffer, the program and every
operation in flight, the FIFO and ``out_data``. It clears the configuration,
loop and generator registers, the accumulators, the motion state and the
error count, and leaves the memories as they were. No status beat is sent
for a program cut by a reset. A reset can drop whole packets from the skid
buffer, so after a reset the DMA sends again every packet that it sent
after the last ``START`` or ``TEST`` whose last east beat was taken.

With ``test_mode`` high, ``rst_n`` drives the block reset directly, so that
the tester controls it. With ``scan_en`` high the flip-flops shift their scan
chains, every clock gate is open, and no memory is enabled.

Requests that meet
------------------

=================================================  ===========================
Case                                               Outcome
=================================================  ===========================
west write and sequencer read of one memory        cannot happen (see Packet
                                                   acceptance)
``START`` or ``CMD_LOAD`` while a program runs     waits, then acts in order
any load after ``START``                           waits for ``END``
``TEST`` while a program runs                      waits for ``END``, then runs
``TEST`` during a load                             waits for the load's last
                                                   write, then runs
any packet while a test runs                       waits until the memory test
                                                   beat is in ``out_data`` and
                                                   the FIFO is empty, then acts
                                                   in order
reset during a test                                the test stops, no memory
                                                   test beat is sent, and
                                                   every memory word is
                                                   undefined
``out_ready`` low while the west stream sends      loads go on while the block
                                                   is idle; a ``START`` runs
                                                   and stalls once the FIFO
                                                   holds a beat
reset during a load                                beats already written stay;
                                                   the DMA resends the packet;
                                                   the words of a beat that is
                                                   still being written when
                                                   the memories stop (t0 + 2)
                                                   are undefined
=================================================  ===========================
