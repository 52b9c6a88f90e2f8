Verification plan
=================

The reference model (``model/vpa_model.py``) computes every east beat from
the west stream, as the interface specification states. The generator
(``model/gen_cases.py``) writes the test cases into ``tests/cases/``, and the
self-checking testbench (``tb/vpa_tb.sv``) drives them into the RTL and
compares every east beat with the model's.

Case files
----------

Each case ``NAME`` has two files that ``$readmemh`` reads.

``NAME.stim`` holds one 136-bit word a line: ``[135:128]`` is the kind and
``[127:0]`` the data.

=====  ========================================================================
Kind   Meaning
=====  ========================================================================
0x00   a west beat with ``in_last`` low
0x01   a west beat with ``in_last`` high
0x03   a well-formed ``START`` header (``in_last`` high); the testbench takes
       the edge of its transfer as h for the latency check
0x10   sync: wait until every expected beat so far has arrived, then 16 more
       cycles, so that the block is idle
0x20   reset: hold ``rst_n`` low for ``data[7:0]`` cycles (at least 1), then
       release it and wait until ``in_ready`` is high
0x21   wait until ``data[15:0]`` more east beats have arrived, hold
       ``out_ready`` low, wait ``data[47:32]`` more cycles, then reset as for
       0x20 with ``data[23:16]`` cycles
0x30   start of the measured window of the workload
0x31   end of the measured window: wait as for 0x10, then print
       ``FIGURE mb_cycles N``, N being the window's cycles divided by
       ``data[15:0]`` macroblocks
0xFF   end of the case
=====  ========================================================================

Lines of kinds 0x10, 0x20, 0x21, 0x31 and 0xFF carry in ``data[95:64]`` the
number of expected beats that come before them, which is what "every
expected beat so far" counts. The beats that 0x21 waits for are counted from
the ``START`` on the line before it.

``NAME.exp`` holds one 160-bit word a line: ``[159:152]`` kind (0 for a
beat), ``[151:128]`` the slot of the command that sends the beat, counted
from the first command of its program, and ``[127:0]`` the beat. The last
line has kind 0xFF and the number of beats in its low bits.

A beat is checked for latency when its program's ``START`` (kind 0x03)
follows a sync, and ``out_ready`` has been high from that sync to the beat's
arrival. It must then arrive at h + 4 + slot + 5.

Runs
----

==================  ==========================================================
Run                 What it covers
==================  ==========================================================
``ops``             every ALU operation, A format, B select, stride and
                    output format, with latency checks
``accum``           full-scale accumulators with every shift 0 to 31 in both
                    output formats, clear and emit conditions
``random``          random programs with loops and generators
``search``          ±8 searches with ties and the best candidate at each
                    corner of the window, and partial searches
``backpressure``    ``out_ready`` dips of one cycle, long stops, toggling
                    every cycle, and ``in_valid`` gaps, with latency held
                    constant after the FIFO empties; runs of beats split by
                    empty slots, so that a late stall shows
``order``           loads, ``START`` and ``CMD_LOAD`` sent while a program
                    runs (they wait for it)
``malformed``       bad marker, unknown type, ``in_last`` early and late,
                    ``START`` and ``CONFIG`` with payload
``reset``           reset in mid-packet and mid-search, memories kept, a beat
                    in the first cycle after reset; run again with
                    ``+mode=test``, where ``test_mode`` is high and
                    ``rst_n`` bypasses the synchronizer
``workload``        four macroblocks: window and current loads, a ±8 search,
                    a 64-operation quantization pass, all result beats;
                    prints ``FIGURE mb_cycles N``
==================  ==========================================================

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

Other checks
------------

``make four-state`` runs the RTL in the simulator from unknown registers
and memories through a reset, a short program and a reset in mid-program,
and fails if ``in_ready``, ``out_valid`` or ``scan_out`` is unknown at any
edge after reset. ``make scan-check`` writes the netlist of the placed,
stitched layout and shifts a pattern through each of the eight chains with
``scan_en`` and ``test_mode`` high; the pattern must come out after the
chain's length.

Saturation count
----------------

The saturation count was added in release 1.1 by ECO 1, whose patch
(``eco/eco1.patch`` at tag ``v1.1``) added the count to the model, added cases to the
generator, regenerated the case files and made the testbench name the field
when a status beat differs. From release 2.0 those changes are part of the
tree, and the same twelve runs check the count in the base. Release 1.0
keeps its own model, cases and testbench at tag ``v1.0``.

==================  ==========================================================
Run                 Saturation cases added by ECO 1
==================  ==========================================================
``ops``             one lane at a time (0 to 5) in both output formats, at
                    the bounds with and without a clamp, rounding at 255
                    and 256, a saturating ``VOP`` without a beat in the slot
                    before ``END``
``accum``           sums of exactly 0x7FFFFFFF and -0x80000000 (no count),
                    one past them without a beat before ``END``, a product
                    of 2^30 with accumulate at 0, 65,538 saturating ``VOP``
                    commands in nested loops (the count stops at 0xFFFF), and
                    the next program (1)
``backpressure``    saturating ``VOP`` commands held by the stall, with
                    ``END`` queued behind a full FIFO, in all three runs
``reset``           reset with saturating ``VOP`` commands in flight, then a
                    first program with ``END``; also with ``+mode=test``
==================  ==========================================================

Seven deliberate faults of the count were each seen to fail the patched
bench before the patch was committed: no clear after a status beat (8 of
12 runs fail), the stall qualifier dropped in the lane (the three
``backpressure`` runs), no stop at 0xFFFF (``accum``), the sum flag stuck at
0, the unsigned clamp range narrowed, the sum overflow checked in one
direction, and the count not cleared by reset (both ``reset`` runs). Where
the stall fault was caught, the first miss came from an older program of
the ``backpressure`` case, so it was not shown that the new programs alone
catch it. ``make ci`` runs the model's self-test, checks that the cases
equal the generator's output, and runs the bench with mutants. The mutant
draw of the patched RTL caught 30 of 30 and 19 of 20 in control logic, as
in release 1.0. The survivor is the same motion unit flag without its
reset. A reset in mid-search was added to the ``reset`` cases for it, and
it still survives.

Saturated lanes
---------------

The saturated lanes of the status beat are added in release 2.1 by ECO 2,
whose patch (``eco/eco2.patch``) changes the east port, the model, the
case generator, the testbench and the cases; ``make eco-tree
ECO_NAME=eco2`` applies it to a copy under ``build/eco/eco2/tree``. The
model sets bit 64+e of each status beat from the lanes that saturated in
the count's window, and its self-test checks the flags. The testbench can
now hold ``out_ready`` low for a number of cycles once a program has sent
a number of beats (stimulus kind 0x22), and it names the flags on a status
beat that differs. The generator checks every planned flag and count
against the model. Every program of the existing cases that saturates
now also expects its flags.

==================  ==========================================================
Run                 Lane flag cases added by ECO 2
==================  ==========================================================
``accum``           each lane alone past each clamp bound (signed and
                    unsigned, up and down) and by the accumulator sum in
                    both directions; several lanes in one ``VOP`` and in
                    separate ``VOP`` commands of a program; saturation in
                    the first and in the last ``VOP`` of a program and in the
                    slot right before ``END``; two programs back to back
                    where only the first saturates; a status beat held in
                    ``out_data`` by a pause of ``out_ready`` while the next
                    program saturates lanes with ``VOP`` commands held by the
                    stall; lane 3 saturating only after the count stopped at
                    0xFFFF
``reset``           a reset that cuts a program after two lanes saturated,
                    then a program without saturation; also with
                    ``+mode=test``
==================  ==========================================================

Each new case was generated alone and run on the release 2.0 RTL, where
it failed at its first status beat (for example ``beat 3 ... saturated
lanes 5 to 0 received 000000, expected 000001``), and on the patched RTL,
where it passed. In the committed runs, ``accum`` and both ``reset`` runs
fail on release 2.0 and all twelve pass on the patched tree. Five faults of
the flags were each seen to fail the committed ``accum`` or ``reset`` run:
no clear by the status beat, no clear by reset, flags that stop when the
count stops, flags taken one cycle late, and lanes 0 and 1 swapped.

The ECO's configuration (``signoff/vpa_eco2.toml``) draws its mutants from
the east port and the top, the one module that cannot be kept. ``make ci``
runs the patched model's self-test, checks the patched cases against the
patched generator and runs the bench with mutants of that configuration
(``ci-function-eco``). The first draw caught 26 of 30 and 19 of 20 in
control logic. Three survivors then got better tests, which the patch
holds:

- The ``out_data`` register's gate enable stuck at 1, which reloads
  ``out_data`` while ``out_valid`` is low. The interface now says that
  ``out_data`` keeps the last beat it showed while ``out_valid`` stays low
  (0 after a reset, the rule suspended from t0 to t1 + 4), and the bench
  checks it at every edge in every run.
- A motion unit's stall copy stuck at 0 at its current-row gate, and
  ``scan_en`` stuck at 1 at the comparator's gates. Three programs at the
  end of the ``search`` case pause ``out_ready`` so that two ``VOP`` beats
  fill the FIFO and the stall rises in the middle of a 16-row ``SAD`` run,
  with the block planted under unit 0 (a cost of 0 expected) or with
  one-row candidates that each emit (a candidate count expected).

The draw now catches 29 of 30 and 19 of 20. Two survivors are listed
misses, without a test. The coefficient write's memory enable stuck at 1
differs only with ``scan_en`` high, which the functional bench never
drives, or in the one cycle between ``out_valid`` falling and the block
reset while a coefficient beat is still being written, whose words the
interface leaves undefined. ``motion_busy`` stuck at 0 was not seen at any
port: every ``SAD`` and ``SINIT`` is followed by an ``END``, whose vector
stages stay busy at least two edges longer than the motion stages, and the
stall freezes both together; a third held-search program that queues
loads and a ``START`` behind a stalled ``END`` passes with and without it.
The default draw put no mutant on the new register; seeds 3 and 4 placed
three there, and all three were caught.

Weaknesses: the flag cases run with ``out_ready`` high or paused on
purpose, never under the random back-pressure of the ``backpressure``
runs; on release 2.0 each case fails at its first status beat, so its
later beats that expect 0 were shown to catch faults only by the five
faults above; and the case that holds a status beat in ``out_data`` while
a ``VOP`` is held by the stall does not check that the stall happened. The
FIFO cannot hold a status beat while later ``VOP`` commands run, because a
program starts only once the FIFO is empty. The held-search programs count
on the stall rising at a planned slot, which the bench does not see; only
the two mutants that they catch show it.

Release 2.0 layout checks
-------------------------

Release 2.0 adds three own checks of the layout, each of which
``signoff/vpa.toml`` runs once on a damaged input as a fault:

=====================  =====================================  ==============================
Check                  What it reads and holds                Fault seen to fail it
=====================  =====================================  ==============================
``spare-report``       the routed DEF: spares complete by     a spare gate input moved off
                       group, inputs tied, outputs open,      its tie onto a logic net
                       flops on the tree and in a chain,
                       none in the keep-out, every kind
                       within 250 um of every logic cell
``sram-hold``          hold at every SRAM input, each mode    one SRAM input's slack set to
                       and corner in a session of its own,    0.05 ns in the fast table
                       at least 0.10 ns at the fast corner
``abstract-check``     the hand-off LEF against release       one pin moved 20 um off the
                       1.0's abstract: outline, pins, order,  west edge
                       directions and shapes
=====================  =====================================  ==============================

The scan flush and the equivalence check run with the spares in: the
spare flops are in the chains, and the placed netlist, spares included, was
proved equal to the RTL.

Masks of a metal-only ECO
-------------------------

A metal-only ECO on the routed layout must leave every layer below Metal1
as released. ``make mask-report`` compares the new GDS with the released
one layer by layer, flat under the top cell. It names each layer from the
kit's KLayout layer properties and takes the metal stack from the kit's
stream map: GDS layers 8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126, 133 and
134, the routing layers and cuts from Metal1 to TopMetal2. The table gives
the shapes of each layer in both files, the shapes added and removed and
the area of the XOR. The changed metal layers are the cost of the ECO in
masks. The report fails with ``MASKS FAIL`` when any other layer differs,
front-end masks and marker layers (``prBoundary``, ``TEXT``) alike.

You give the files as ``MASK_OLD`` (by default the release GDS,
``build/flow/final/vpa.gds``) and ``MASK_NEW`` (by default the GDS of the
ECO named by ``ECO_NAME``). The report is written to ``MASK_REPORT``
(``build/reports/masks.rpt``). Both runs below read the release 2.0 GDS
with four processes:

===================================  ==========================================  =======
Run                                  Result                                      Time
===================================  ==========================================  =======
the release 2.0 GDS against itself   MASKS PASS, 33 layers, none changed         98 s
the release 2.0 GDS against a copy   MASKS FAIL: Activ, GatPoly, Cont, pSD,       97 s
with ``spare_capture_00_00`` moved   NWell and prBoundary differ; Metal1
3 um east                            drawing, pin and text have 4 shapes
                                     added and 4 removed each
===================================  ==========================================  =======

The copy is written by ``tests/faults/move_cell_gds.py``, which finds the
placement in the routed DEF. This fault was run by hand and is not among
the faults of ``signoff/vpa.toml``.

The comparison sees geometry only. GDS properties (the net names of the
routing), cell names and the hierarchy are not compared, and a text is
compared by its string, position and orientation but not its size. Shapes
outside the top cell's hierarchy are not read. Two identical cells that
trade places leave every mask the same and are not seen. A layer outside
the metal stack whose polygons differ while its merged mask does not still
fails. Where an identical polygon is repeated more or less often than
before, the difference is counted as added or removed shapes without a
place.
