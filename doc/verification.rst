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

Since base revision 6.0 the third run of the back-pressure case
(``+ready=toggle +valid=gaps +seed=3``) takes ``memory_release`` instead,
a case of ``model/gen_release_cases.py`` that repeats the ``backpressure``
stimulus line for line and then sends a ``TEST`` header, so that the bench
that binds at a release reaches the memory test. Sign-off allows the main
testbench twelve runs, all taken, and at a release counts coverage and
mutants from that bench alone; with the locked cases only, its branches
were covered to 88.9% (run ``signoff-6.0-150``). The bench gives each beat
to a started program, so a ``START`` header with a payload count, which
the block drops as malformed, follows the ``TEST`` header into the skid
buffer before the test ends. The case checks the fault-free memory test
beat bit for bit after the back-pressure stimulus; no later beat shows the
error that the dropped ``START`` counts. The memory test bench (Memory
self-test) checks the test's timing and faults.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

Other checks
------------

``make four-state`` runs the RTL in the simulator from unknown registers
and memories through a reset, a short program and a reset in mid-program,
and fails if ``in_ready``, ``out_valid`` or ``scan_out`` is unknown at any
edge after reset. ``make scan-check`` writes the netlist of the placed,
stitched layout and shifts a pattern through each of the eight chains with
``scan_en`` and ``test_mode`` high; the pattern must come out after the
chain's length. ``make port-latency`` reads the latencies from the bench
runs and the netlist's register depth, and times every port of the routed
layout at the slow corner on its extracted wires. It fails when the
register that the port budgets count from arrives, midway between early
and late, more than 0.01 ns from the mean register arrival that the
hand-off's scripts measure on the same layout in sessions of their own.
The fault ``port_timing_no_wires`` of ``signoff/vpa_block.toml``, port
timing whose extraction is not handed to the timer, fails it in every
sign-off run of the released block.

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

Saturated lanes under back-pressure
-----------------------------------

The flags testbench (``tb/vpa_flags_tb.sv``, top ``vpa_flags_tb``) runs the
lane flag cases while ``out_ready`` follows a seeded random pattern. It
reads the case files of the main testbench in the same format, takes the
stimulus kinds 0x00 to 0x22 and 0xFF as given above, and fails on any
other kind. It drives the ports in the same way: every input changes on a
falling edge, ``test_mode`` follows ``+mode``, and ``scan_en`` stays low
except in a scan cut (Survivors of release 2.1, below). Sign-off runs it
as the extra bench of ``signoff/vpa.toml`` and ``signoff/vpa_changed.toml``.
Note that the bench check runs
only the bench of ``design.json``, so the flags testbench runs in the
coverage and mutant checks alone, and does not count at a release.

After each stretch of ``out_ready`` high, of 1 to 32 cycles, ``out_ready``
falls for one cycle (9 times in 16), for 2 to 9 cycles (4 in 16) or for
13 to 76 cycles (3 in 16), drawn by a xorshift generator from ``+seed``.
The holds of stimulus kinds 0x21 and 0x22 act on top of the pattern, and
``+ready=high`` turns it off. ``+valid=gaps`` adds random ``in_valid``
gaps of 1 to 4 cycles.

Every taken beat must equal the next expected beat, bit for bit, and a
status beat that differs is printed with its lane flags and count. The
bench also fails when:

* a waiting beat changes before it is taken, or ``out_data`` changes while
  ``out_valid`` is low (it must read 0 after a reset), outside the reset
  window of the main testbench;
* a beat of a program whose ``START`` directly follows a sync reaches
  ``out_data`` before edge h + 9 + slot, or at another edge while
  ``out_ready`` has been high since the sync;
* a beat of a program follows the program's previous beat by another
  number of cycles than their slots differ, once ``out_ready`` has been
  high from 8 cycles before that previous beat;
* ``in_ready`` or ``out_valid`` is high in reset, ``in_ready`` is low
  after edge t1 + 3, or the beat presented then is not taken at t1 + 4;
* no beat came late under the random pattern, or fewer status beats with
  a lane flag came late than ``+min_late_flags`` asks;
* no transfer is seen for 20,000 cycles, or the run passes 400,000.

The case ``lane_flags`` is written by ``model/gen_flag_cases.py``, which
imports the model and the flag programs of ``model/gen_cases.py``. It
holds 96 programs of 3 to 16 steps. A step is one of the flag ``VOP``
commands: a lane at a bound or past it, lanes 0, 2 and 5 together, all
lanes but 3, an accumulator sum past either bound or one step short of it,
a one-command loop of 2 to 9 clamping ``VOP`` commands, or a ``NOP``.
About three ``VOP`` commands in four send a beat, so that the FIFO fills
and the stall rises in mid-program. About one program in six saturates no
lane,
three in ten end with a saturating ``VOP`` without a beat in the slot
before ``END``, and half start right behind the previous program, whose
status beat can then still wait in ``out_data``. The generator checks the
planned flags and count of every program against the model's status
beat. You regenerate the cases with ``python3 model/gen_flag_cases.py``.

The runs below are those of run ``build/try-flags/run1``, on the RTL of
commit ``370c616``. A beat is late when it reaches ``out_data`` after
edge h + 9 + slot, and only programs started after a sync are timed.

===============  ============================================  =====  ==========  ================
Case             Options                                       Beats  Late        Late flagged
                                                                                  status beats
===============  ============================================  =====  ==========  ================
``accum``        ``+seed=21 +min_late_flags=4``                825    188 of 814  14 of 33
``reset``        ``+seed=22``                                  57     12 of 52    1 of 3
``reset``        ``+mode=test +seed=23``                       57     10 of 52    0 of 3
``lane_flags``   ``+seed=24 +min_late_flags=8``                1071   251 of 562  23 of 79
``lane_flags``   ``+valid=gaps +seed=25 +min_late_flags=8``    1071   321 of 562  23 of 79
``scan_cut``     ``+mode=test +seed=26``                       64     12 of 64    none
``motion_idle``  ``+seed=27``                                  162    15 of 75    none
===============  ============================================  =====  ==========  ================

All seven runs pass. The faults below were each put into a copy of the RTL
under ``build/try-flags/faults``, and the seven runs were built and run on
it with the compiler options of sign-off's bench check.

=====  ========================================  ==================================
Fault  Change in the copy of the RTL             Runs that fail
=====  ========================================  ==================================
A      lane 3 of ``saturation_lanes`` stuck at   ``accum``, both ``reset`` runs,
       0                                         both ``lane_flags`` runs
B      stall qualifier dropped from the lanes'   ``accum``, both ``lane_flags``
       ``saturated`` output                      runs
C      stall raised at two FIFO entries, the     ``lane_flags`` with ``+seed=24``
       first ``[[fault]]`` of
       ``signoff/vpa.toml``
=====  ========================================  ==================================

Their first messages were these (fault A in ``lane_flags`` with ``+seed=24``,
fault B likewise, and fault C)::

    [368] FAIL: beat 20 (slot 17) mismatch: received 30130000000000020002000200000f01,
    expected 301300000000000a0002000200000f01, saturated lanes 5 to 0 received 000010,
    expected 001010, saturation count received 0002, expected 0002
    [228] FAIL: beat 13 (slot 25) mismatch: received 30110000000000270029000700000f01,
    expected 30110000000000270006000700000f01, saturated lanes 5 to 0 received 100111,
    expected 100111, saturation count received 0029, expected 0006
    [1348] FAIL: beat 210 (slot 31) arrived 1 cycles after beat 209 (slot 29)

The stuck lane was also run in the simulator (``lane_flags``, seed 24),
which stopped with the same message. The bench's own guards were each
seen to fail once: ``+ready=high`` with ``+min_late_flags=8`` (``0 late
status beats with lane flags, fewer than 8``), an expected file without
its end line, and a scan cut without ``+mode=test``.

Misses and weaknesses:

* The bench cannot see the stall. That the pattern holds saturating
  ``VOP`` commands in the stall rests on the stall qualifier fault, which
  both ``lane_flags`` runs catch and which the same case with
  ``+ready=high`` does not.
* The ``reset`` runs hold three status beats with flags, of which one or
  none came late. The seed of each run is fixed, so a run repeats the same
  pattern.
* ``make ci-cases`` regenerates ``tests/cases`` with ``model/gen_cases.py``
  alone and compares the whole folder, so it now fails with six lines of
  ``Only in tests/cases``. It passes once the copy also runs
  ``model/gen_flag_cases.py`` (seen in ``build/try-flags/cases``). The
  Makefile has not been changed.
* ``model/vpa_model.py`` cannot check ``scan_cut.stim`` on its own,
  because it does not know kinds 0x40 and 0x41. The generator checks all
  three cases against the model as it writes them.
* None of the runs was simulated on a netlist, since this tree holds none,
  so the behaviour of a scan cut in a stitched netlist rests on the
  reasoning below.
* Each scan cut in ``scan_cut`` is followed by a sync, so the first access
  after the reset of a cut is not checked.

Survivors of release 2.1
------------------------

Two mutants of the top module survived the draw of release 2.1 (section
Saturated lanes, above). Both are drawn again by the configuration of the
changed modules (below).

Coefficient write enable
~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds ``memory_enable`` at 1 in ``coef_write & memory_enable``,
so that a coefficient write reaches the memory with ``scan_en`` high, and
in the edge between ``port_enable`` falling and the block reset. The
interface specification (section Reset) says that no memory is enabled
with ``scan_en`` high, so a load beat whose writes fall while ``scan_en``
is high must leave the memory as it was.

The ``scan_cut`` case tests this for each load kind in turn, with the
block idle. Stimulus kinds 0x40 and 0x41 (``in_last`` low or high) send
one load beat, the first of its packet, and cut it:

1. The beat is transferred at edge h. ``scan_en`` rises before edge h + 1,
   ahead of the beat's first write, and stays high for 10 edges.
2. ``rst_n`` falls after the eighth of them, so that the block is reset
   while ``scan_en`` is still high.
3. ``scan_en`` falls, and ``rst_n`` rises four cycles later.

The model takes the cut as a reset with the beat unwritten. The bench
judges no port from the rise of ``scan_en`` until the reset that follows
it is released. The cut needs ``+mode=test``, in which ``rst_n`` reaches
the flops directly. In a stitched netlist the chains shift during the cut,
and the reset then clears every flop that has a reset before ``scan_en``
falls, so no shifted state can reach a memory. A reader program shows the
four coefficient words as lo and hi halves, the window row as halfwords
and the current row as a cost. A
second program at the command address of the cut shows that its commands
stayed. The case ends with the same coefficient load without a cut, so
that the reads show a change when the beat is written.

The run ``test=scan_cut +mode=test +seed=26`` passes on the RTL and fails
on the mutant at the first read after the coefficient cut::

    [218] FAIL: beat 11 (slot 21) mismatch: received 105c0000e34150f1e34150f1e34150f1,
    expected 105c0000e57f07e3e57f07e3e57f07e3

Sign-off's draw of the changed modules catches the mutant by this run (mutant
16 of run ``build/try-flags/changed``). The edge between ``port_enable`` and
the block reset stays untested, because the interface specification leaves
the words of a beat that a reset cuts undefined.

``motion_busy``
~~~~~~~~~~~~~~~

``motion_busy`` stuck at 0 stays a listed miss: no sequence at the ports can
show it. ``motion_busy`` reaches the ports only through ``idle``, which lets
the west decoder take a header. The mutant therefore differs only at an
edge where ``motion_busy`` is high and ``start``, ``running``,
``issue_busy``, ``pipe_busy`` and ``fifo_busy`` are all low. There is no such
edge. A program runs until its ``END``, which issues at least one slot after
its last ``SAD`` or ``SINIT`` and passes four vector stages behind its issue
register, where the motion operation passes three. ``pipe_busy`` therefore
stays high at least two edges longer than ``motion_busy``. The stall copies of
the sequencer, the motion units, the comparator and the east port are all
loaded from ``fifo_busy`` at the same edge, so the stall freezes both
pipelines together.

A property check confirms this. It was run by hand on the RTL of commit
``370c616``, with SymbiYosys and the PDR engine, in
``build/try-flags/proof``, which is not part of the repository. The SRAM
outputs are left free at every edge, and ``rst_n``, ``test_mode``,
``scan_en`` and the ports are free too. Once the block has been in reset,
``motion_busy`` is never high at an edge with ``scan_en`` low while the
other five terms are low. The proof took 5 s. The same property without
``pipe_busy`` fails, so the check is not vacuous.

These sequences were tried, and all pass with the mutant as without it:

====================================  ========================================================
Sequence                              Result with the mutant
====================================  ========================================================
``motion_idle``                       passes. It holds 24 programs whose last operation before
                                      ``END`` is a ``SAD`` or a ``SINIT``, with 0, 3, 5 or 8
                                      ``VOP`` beats ahead of it, half of them started behind
                                      the previous program, under random back-pressure. The
                                      window and current rows that the search read are
                                      rewritten right behind it, and a ``START`` of an
                                      ``MVOUT`` program is queued behind those loads.
held searches of the ``search`` case  pass. Loads and a ``START`` are queued behind a stalled
                                      ``END``.
every run, with a probe               all 12 runs of the main testbench and the 7 of the flags
                                      testbench, in a copy of the RTL of commit ``7eb797f``
                                      with a probe, show no edge at which ``motion_busy``
                                      alone held ``idle`` low.
====================================  ========================================================

Mutants of the changed modules
------------------------------

Since base revision 6.0, ``signoff/vpa_changed.toml`` draws its mutants
from the ten modules changed since release 5.0 and keeps the others
(Memory self-test, Results). This section records the draw of base
revision 3.0.

Base revision 3.0 changes ``rtl/vpa.sv``, ``rtl/vpa_sequencer.sv`` and
``rtl/vpa_lane.sv`` since commit ``ee85eb3`` (release 2.1's RTL).
``signoff/vpa_changed.toml`` then drew its mutants from these three modules
alone. It includes the locked limits and ``signoff/vpa_block.toml``, reads
``design.json``, runs the same extra bench as ``signoff/vpa.toml`` and
keeps every other module, each with the reason that it is unchanged. You
run it with::

    signoff run signoff/vpa_changed.toml -j 4 --only lock,design,bench,mutants --out build/try/changed2

Run ``build/try/changed2``, on the RTL of commit ``115094a`` (unchanged
since), caught 27 of 30 mutants drawn over the three modules (26 by the
locked bench alone) and 19 of 20 in control logic, against bars of 26 and
14. The survivors are these:

======  ==================================  ======================================================
Mutant  Change                              Handling
======  ==================================  ======================================================
6       lane 1's issue register enable      listed: it restores release 2.1's loads of the issue
        stuck at 1 (``next_vop.valid |      register on every cycle. A lane's V1 stage loads only
        issue_vop.valid``)                  for a valid operation or the one to retire, and every
                                            later stage only behind it, so an issue register that
                                            holds an invalid operation never reaches a result that
                                            a beat packs. Power alone differs.
9       lane 2's ``v2_carry`` without its   listed: ``v2_carry`` is used only in the sum of a valid
        reset                               operation, which has loaded it first. Reasoned from the
                                            RTL alone.
16      ``single_setting`` of loop level 0  listed: a loop level jumps only once ``SETL`` has
        without its reset                   written it since the reset, and that ``SETL`` writes
                                            ``single_setting`` in the same edge. A property check
                                            of this (``scan_en`` held low) passed in a work folder
                                            that is not kept, and the same check with no jump at
                                            all failed.
98      ``coef_pending`` also set for a     listed: the coefficient capture register then reloads
        ``VOP`` with an immediate B         the macro output, which holds the word of the last
                                            coefficient read, and every ``VOP`` that uses a
                                            coefficient reads and captures its own word before its
                                            lanes use it. Power alone differs.
======  ==================================  ======================================================

Mutants 6 and 98 change only which registers load; the macro enable
counts see neither, because they count macro reads and not capture loads.
Since release 4.0 ``make gate-counts`` counts the loads of the clock-gated
registers and fails on both (Clock gate counts and the flush case). An earlier draw
on the RTL of commit ``370c616``, before the lanes changed, caught 27 of 30
and 18 of 20, with these survivors among others: bank 1's address bit 7
inverted for reads and writes alike (rows stored in another order, every
row read back as written) and ``motion_busy`` stuck at 0 (Survivors of
release 2.1).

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

Macro enables
-------------

Base revision 3.0 enables an SRAM macro only for the reads that an
operation needs, and ``make enable-counts`` checks this in each run of the
testbench. The bench ``tb/vpa_enable_tb.sv`` places ``tb/vpa_tb.sv`` in a
top of its own and counts the edges at which the ``read`` or ``write``
input of each of the eight macro wrappers is high. At every edge it also
checks that ``A_MEN`` with ``A_REN`` and ``A_MEN`` with ``A_WEN`` at the
macro pins agree with those inputs. It records the edges
of the west transfers, the first edge of each reset and the edges at which
the sequencer's ``stall`` input is high. ``scripts/enable_counts.py`` runs
the twelve lines of the bench's plusargs in the simulator, works out the
counts that the rules give, and prints a table for each run and a
summary by macro. To run it on another copy of the RTL, you set
``ENABLE_RTL`` to its folder and ``ENABLE_WORK`` to a folder of its own.

=================  =========================================  ==================
Variable           Meaning                                    Default
=================  =========================================  ==================
``ENABLE_RTL``     folder of the design's files               ``rtl``
``ENABLE_WORK``    folder of the file list, logs and records  ``build/verif/enable``
=================  =========================================  ==================

A run fails when a count differs, when the pins disagree with the wrapper
inputs, or when an enable is unknown after the power-on reset has acted. It
is a miss, which fails too, when the simulator or the testbench fails, when
a count or a line of the record cannot be read, or when a cut cannot be
placed (below).

Rules
~~~~~

The bench applies the rules of the block specification, section Macro
enables. A ``SETL`` of level 3 is a one-slot ``NOP``, as the interface
specification gives it, and has no dropped fetch. The first fetch of a
program always reads.

Expected counts
~~~~~~~~~~~~~~~

The script replays each case through the reference model. For each
program it lists the executed commands in order, with the window address
of each ``SAD`` and the address of each dropped fetch, and applies the
rules. A program that runs to its ``END`` adds all its reads.

In the two ``reset`` runs a reset cuts seven programs and two loads, and the
counts are compared exactly there too. No memory is enabled from edge
t0 + 2 on, or from t0 with ``test_mode`` high (interface specification,
section Reset). Each cut program starts after a sync, so its first command
is fetched two edges after its ``START`` transfer. From that edge on, the
script numbers the edges at which the recorded stall is low, from 0. A
command in slot s is fetched at number s and issues at s + 2, and a
dropped fetch behind it is made at s + 1. The interface specification gives the issue
edges only, so these fetch edges are taken from the sequencer's design. A
reset in mid-packet stops writes. The decoder takes a beat at the edge
after its transfer at the earliest and not before the last word of the beat
ahead, and it holds a header until the block is idle. The words of a beat
go in at the edges that follow, one for a window or current beat, two for
a command beat and four for a coefficient beat. This timing is taken from
the west port's design, and the interface specification gives only the
rates. It matters at two resets, which stop 3 command words (5 with
``test_mode`` high, and then the last two window beats too).

Results
~~~~~~~

Each run below took 12 to 14 s for the twelve lines, with the simulator
on four threads. The RTL of commit ``7eb797f`` passes all twelve. Release 2.1's RTL (commit
``ee85eb3``, copied to ``build/verif/enable-2.1/rtl`` and run with
``ENABLE_RTL`` set to it) fails all twelve, with the writes equal to the
rules in each run.

==========================================  =======  =======  ======================
Run                                         Reads,   Reads,   Macros that differ on
                                            rules    2.1      release 2.1
==========================================  =======  =======  ======================
``+test=ops``                               2242     2508     ``u_coef``
``+test=accum``                             526751   789183   ``u_coef``, ``u_cmd``
``+test=random``                            4143     4507     all but ``u_cur0-1``
``+test=search``                            67898    94957    ``u_bank0``,
                                                              ``u_bank1``,
                                                              ``u_bank3``,
                                                              ``u_coef``, ``u_cmd``
``+test=backpressure`` (each of three)      16700    19432    ``u_bank3``,
                                                              ``u_coef``, ``u_cmd``
``+test=order``                             3852     4101     ``u_bank3``,
                                                              ``u_coef``, ``u_cmd``
``+test=malformed``                         1397     1562     ``u_bank3``,
                                                              ``u_coef``, ``u_cmd``
``+test=reset``                             28351    39616    ``u_bank0``,
                                                              ``u_bank1``,
                                                              ``u_bank3``,
                                                              ``u_coef``, ``u_cmd``
``+test=reset +mode=test``                  28329    39586    as ``+test=reset``
``+test=workload``                          50344    70176    ``u_bank0``,
                                                              ``u_bank1``,
                                                              ``u_bank3``, ``u_cmd``
==========================================  =======  =======  ======================

Six faults were put by hand into copies of that RTL under
``build/verif/enable-probe``. They are not among the committed checks.

=======================================  =====================================
Fault                                    Result
=======================================  =====================================
bank reads not held by the stall         the testbench fails 5 runs, and the
                                         counts differ in both ``reset`` runs
bank skipped by a ``SAD`` moved on by    the testbench fails 10 runs
two
memory enable not dropped ahead of the   counts differ in ``+test=reset``,
block reset                              and enables are unknown at edge 3 in
                                         the 11 runs without ``test_mode``
command write enable not gated by the    counts differ in ``+test=reset``
memory enable
``A_MEN`` of ``u_coef`` without the      the pins differ from the wrapper at
write                                    each coefficient write in 11 runs,
                                         which the testbench fails too
fetch after a flush skipped in a         passes all twelve runs
one-command loop
=======================================  =====================================

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- In the twelve runs no case puts a ``SETL``, ``SETG`` or ``END`` in a
  one-command loop, so the rule that the fetch after such a command reads
  again, and the dropped fetch that repeats its command's address, never
  occur there. The last fault above survives those runs, and the
  ``flush_read`` case (Clock gate counts and the flush case) catches it.
  The rule for a write to the command memory cannot be seen at
  all, because a load is taken only while no program runs and the first
  fetch of a program always reads.
- The counts are totals of each run. A read at the wrong edge, or an extra
  read offset by a missing one on the same macro, is not seen.
- The place of a cut rests on the RTL's own stall and on the fetch and
  decoder timing above. A fault that moves the stall and the reads
  together is left to the testbench.
- In the runs without ``test_mode`` the enables are unknown at the first
  two edges after power-up, before the synchronizer has sampled
  ``rst_n``. They are recorded and not counted.
- A run whose testbench fails is not compared, and it is reported as a
  miss.

Clock gate counts and the flush case
------------------------------------

``make gate-counts`` counts, in each run of the testbench, the edges at
which each clock gate of the top passes the clock: the six lanes' and two
motion units' issue registers, the search reset pipeline, the coefficient,
bank and current capture registers, the ``SINIT`` and east registers. The
bench ``tb/vpa_gate_tb.sv`` places ``tb/vpa_tb.sv`` in a top of its own, as
the enable bench does, and checks at every edge that each gated clock
follows its gate's enable. ``scripts/gate_counts.py`` replays each case
through the reference model and applies the rules of the block
specification (Power, Waste and fixes): an issue register loads when a
valid operation of its kind enters and at the next unstalled edge, the
search reset pipeline while any of its four registers or the issuing slot
holds a valid ``SINIT``, the coefficient capture one edge after a ``VOP``
whose B is not immediate, and a bank or current capture one edge after each
read of the macro enable rules. The ``SINIT`` and east gates load at every
unstalled edge and are compared with the recorded stall. Cuts by a reset
are placed as in the enable counts. ``GATE_RTL`` and ``GATE_WORK`` play the
roles of ``ENABLE_RTL`` and ``ENABLE_WORK``.

The case ``flush_read`` (``model/gen_flush_cases.py``) holds programs in
which a ``SETL`` sits in another level's one-command loop and moves or
shortens the loop that would jump back past it. A design that kept the
output-held flag across the ``SETL``'s flush reuses the word of the dropped
fetch there and sends wrong beats. A ``SETG`` leaves the loops alone, so
the fetch after its flush repeats the dropped fetch's address and only the
read count can differ, and no fetch follows an ``END`` in its program, so
neither can show the rule at the ports. Half the programs run again with
``out_ready`` held low, so that the stall lands on a flush 56 times, and
the case holds the first dropped fetches that repeat their command's
address (60). Sign-off allows twelve runs of the main testbench, which
holds them all, so the case runs in the flag bench
(``+test=flush_read +seed=28``) and as a thirteenth run of both count
checks (``COUNT_EXTRA_RUNS`` in the Makefile).

===========================================  ==============================================
Run                                          Result
===========================================  ==============================================
``make gate-counts``, RTL of release 3.0,    13 passed; on the workload every issue gate of
unchanged in release 4.0                     a lane loads 260 times, of a motion unit 9,796,
                                             the search reset 20, the coefficient 256
lane 1's issue enable stuck at 1 (mutant 6   all 13 fail, lane 1 alone (ops 1,090 against
of the release 3.0 draw, fault               416, workload 10,935 against 260)
``issue_enable_stuck``)
``coef_pending`` also set for an immediate   12 of 13 fail, the coefficient gate alone; the
B (mutant 98)                                workload has no such ``VOP``
``flush_read`` on the locked bench           passes, 171 beats
flush no longer clearing the held flag       fails: ``beat 1 mismatch: received
                                             1010000000a700e0009a006f006300ab, expected
                                             1010000000a800e1009b0070006400ac``
``make enable-counts`` with ``flush_read``   13 passed
===========================================  ==============================================

The script was also seen to fail on a cut one edge early or late (both
``reset`` runs), on a gate whose test enable is tied high (the gated clock
and the enable differ) and on an issue register without its reset (an
unknown enable at edge 4). Sign-off plants ``issue_enable_stuck`` as a
fault and expects ``GATE COUNTS FAIL``.

Misses and weaknesses:

- The counts are totals of each run. A load at the wrong edge offset by a
  missing one on the same gate is not seen.
- The ``SINIT`` and east gates are compared with the recorded stall, not
  with the model.
- ``scan_en`` stays low in these runs, so the gates' test enables are not
  exercised here. The scan shift simulation shifts every chain, gated
  registers included, with ``scan_en`` high.
- The gates inside the sequencer, the address generators, the lanes' and
  motion units' stages, the comparator and the east port are not counted.
- Mutant 98 shows in no workload run, only in the shorter cases.

Checks of the derivative outline
--------------------------------

The derivative ``vpa_small`` has release 4.0's RTL and netlist, so the
bench, the flag bench, coverage, mutants, the four-state check and the
count checks are the released block's and run once. Its layout gets its
own sign-off (``signoff/vpa_small.toml``) and thirteen own checks, run by
``make LAYOUT=vpa_small own-checks`` and by ``make signoff``: the floorplan
check, stage balance at placement and after routing, utilization (at least
65% at the start, at most 75% after routing), broadcast fan-out, the clock
report with the spare flops apart, port latency, the scan flush, the view
check, SRAM-input hold, the spare report, the abstract against release
4.0's pin names, order, edges and layers (``compare_abstract.py
--order-only``), and the supply points against the layout's straps. Each
of the last two was seen to fail on a bad input: two swapped west pins
(``MISS order: west edge: order parts at position 6 of 151``), a pin moved
to the north edge, and one supply point moved (fault
``power_sources_moved``). Sign-off plants five faults in the derivative's
views and reports: the swapped pins, a moved setup arc, a moved supply
point, an untied spare input and a short SRAM-input hold.

Memory self-test
----------------

Base revision 6.0 adds the memory self-test (interface specification,
Memory self-test). Its reference model is ``model/vpa_memory_test.py``,
and ``model/vpa_model.py`` calls it for every well-formed ``TEST`` packet.
The testbench ``tb/vpa_memory_test_tb.sv`` (top ``vpa_memory_test_tb``)
runs the cases that ``model/gen_memory_test_cases.py`` writes. It is the
second extra bench of ``signoff/vpa_common.toml``, so the coverage and
mutant checks of ``signoff/vpa.toml`` and ``signoff/vpa_changed.toml`` run
it, and like the flags testbench it does not count at a release. Its run
``test=power`` is the workload of ``designs/vpa_memory_test.json``.

Model of the test
~~~~~~~~~~~~~~~~~

The model lists the 6,656 operations of the march in order (March C- on
the alternating and on the solid background, then the mask step M6), one
every second edge from h + 4, and runs them on each of the eight macros,
the current macros taking only the addresses below 64. A word is held as
a value and a mask of unknown bits,
so that the contents of power-up or of a cut test are unknown. A macro
fails at the first read whose known bits differ from the expected word.
A read that agrees on its known bits but has unknown ones stops the model
(``Undecided``), so a case must define the contents that a fault's result
depends on. The model gives the memory test beat, the contents after the
test and, for each failing macro, the step of the first failing read.

In ``model/vpa_model.py`` a well-formed ``TEST`` sends a beat of type 4
with the slot field set to the test's 13,317 cycles and leaves the model's
memories as the test leaves the macros (0xAAAA... in every word of a
fault-free macro). A ``TEST`` with N > 0 or without ``in_last`` on its
header counts one error and is dropped up to ``in_last``, as ``CONFIG``
and ``START`` are, and types 7 and 9 stay unknown. The model takes the
faults of a case from ``NAME.fault`` beside ``NAME.stim``, numbered by
test in the order of the tests. ``python3 model/test_model.py`` checks the
march, the beat fields, every fault class in every macro kind, all
couplings between two words from four start contents, the packet rules
and a reset in mid-test.

Fault injection
~~~~~~~~~~~~~~~

Every sign-off simulation takes the project's models of the four macros
(``tb/vpa_sram_fault.sv`` and ``tb/RM_IHPSG13_1P_*_c2_bm_bist.sv``), which
``signoff/vpa_common.toml`` names as the ``[[macro]]`` models. They have
the kit's module names and ports. Without a fault they behave as the kit's
behavioural model: the port multiplexer on ``A_BIST_EN``, the clock
included, the bit masks, write-through and the output held between reads.
A differential run by hand (200,000 random cycles for each of the four
sizes, against the kit's behavioural core) showed no difference, and the
same run failed on a copy with one data bit of every write dropped.

With ``+faults=FILE`` each model reads the lines of the file that name its
instance (``u_bank0`` to ``u_cmd``, matched as a part of ``%m``). A line
holds the instance, the test number, the class, an address and bit, a
second address and bit, and a value. A fault acts only while
``A_BIST_EN`` is high in the test of its number, which the model counts by
the rising edges of ``A_BIST_EN``. The loads and programs around a test
therefore see fault-free macros, and the bench does not reach inside the
design.

==============  ==============================================================
Class           Effect while it acts
==============  ==============================================================
``stuck0``,     the cell holds 0 (1) after every write of its word
``stuck1``
``no_rise``,    the cell cannot go from 0 to 1 (from 1 to 0)
``no_fall``
``no_word``     the address reaches no word: a write is lost and a read gives 0
``other_word``  the address reaches the second word instead of its own
``two_words``   the address reaches its own word and the second one: a write
                writes both and a read gives their AND
``inversion``   a transition of the aggressor cell (rising for value 1)
                inverts the victim cell
``idempotent``  a transition of the aggressor (value bit 0) forces the victim
                to value bit 1
``state``       while the aggressor holds value bit 0, the victim is forced to
                value bit 1, after every write
``mask0``,      ``A_BIST_BM`` pin of the bit stuck at 0 (1)
``mask1``
==============  ==============================================================

A coupling's victim may sit in the aggressor's word. A write that writes
the victim too leaves it the written value, which is why the plan leaves
inversion and idempotent coupling inside a word to the mask step. The read
value of a word that no address reaches and the AND of two words are
choices of the model, not figures of the macros.

The models also check the port rules of the block specification (Clock and
BIST pins) with ``$error``, which fails the run: an operation at the edge
before or the edge after a change of ``A_BIST_EN``, and a functional
operation while ``A_BIST_EN`` is high. The checks start once
``A_BIST_EN`` has been low for four edges, so that the random start of a
simulation is not judged. ``make enable-counts``, ``make gate-counts`` and
``make four-state`` still read the kit's models.

Cases and checks
~~~~~~~~~~~~~~~~

The bench reads the case format of the main testbench and these added
stimulus kinds. h is the edge at which the last ``TEST`` header was
transferred.

=====  =====================================================================
Kind   Meaning
=====  =====================================================================
0x04   a well-formed ``TEST`` header (``in_last`` high), whose address,
       argument and low bits are random
0x23   reset with t0 = h + ``data[31:0]``, for ``data[47:32]`` cycles
0x24   present the next beat for its transfer at edge h + ``data[31:0]``
0x25   sync with the last expected beat so far waiting in ``out_data``
0x26   hold ``out_ready`` low for ``data[47:32]`` cycles from now
=====  =====================================================================

The expected file holds the memory test beat with its latency (13,317) in
the slot field. The bench drives the ports as the flags testbench does and
keeps all of its checks: every taken beat bit for bit, waiting beats and
``out_data`` held, ports low in reset, ``in_ready`` after t1 + 3 and the
beat presented then taken at t1 + 4, program beat latency after a sync, and
a watchdog. It also fails when:

* a memory test beat comes where the stream order expects a program's beat,
  or the other way round;
* a test whose header follows a sync or a reset loads its beat before edge
  h + 13,317, or at another edge when every earlier beat has been taken by
  edge h + 13,317;
* a ``TEST`` queued behind such a test, with nothing between them, or sent
  for edge h + 13,317, does not load its beat 13,317 edges after the first
  test's beat (the header taken at h + 13,318);
* a beat of a test that a reset cut arrives (the expected file has none).

At the end the bench prints ``FIGURE test_cycles``, ``test_start_ns`` and
``test_end_ns`` for the first timed test, for a power window.

================================  ============================================================
Run                               What it holds
================================  ============================================================
``memory_pass``                   tests from the contents of power-up, a test queued behind
                                  one and a test sent for edge h + 13,317; a walk of every
                                  command word as a ``NOP``, and every window, coefficient
                                  and current word read back as 0xAAAA...
``memory_faults``                 21 tests (below), with the faults of
                                  ``tests/cases/memory_faults.fault``
``memory_reset``                  resets at h + 5, 40, 5,201, 10,644 (mask step), 12,000,
                                  13,313, 13,314 (last operation), 13,315 (select falls),
                                  13,316, 13,317 (beat sent) and 13,318, each followed by a
                                  ``CONFIG``, ``TEST``, load or ``CMD_LOAD`` in the first
                                  cycle after the reset, then loads and a program; a test at
                                  the end
``memory_order``                  a ``TEST`` behind a running program, with a ``CONFIG``, a
                                  malformed packet, loads and two ``START`` packets behind
                                  it; loop and generator state across a test; a ``TEST``
                                  right behind a coefficient load; tests back to back; loads
                                  and a program right after a test; also with
                                  ``+ready=random +valid=gaps +seed=31``
``memory_malformed``              ``TEST`` with N = 1 and 255 and ``in_last`` on the header,
                                  without ``in_last`` (the ``START`` or ``TEST`` behind it
                                  dropped), with ``in_last`` early, on beat N - 1 and late,
                                  with a wrong marker, and types 7 and 9, each seen in the
                                  error count of a status beat; then a good test
``memory_backpressure``           ``out_ready`` low across a test's end with a second test
                                  behind it; a test started while a status beat waits in
                                  ``out_data``, taken before and after h + 13,317; loads and a
                                  program queued behind a waiting test beat; also with
                                  ``+ready=random +seed=32``
``power``                         one fault-free test with ``out_ready`` high
================================  ============================================================

``memory_faults`` starts with a fault-free test, because the random
contents of power-up leave a mask pin stuck at 0 undecided. Tests 2 to 13
give each macro one fault, bank k the class t + 3k, current half h the
class t + 6h, the coefficient memory t + 2 and the command memory t + 9, so
that every class meets every macro kind, at random cells and with the
first and last address in some tests. Before a test with a mask pin stuck
at 0, the words below a planned address are loaded with the background's
bit and the planned word with its inverse. The idempotent couplings are
drawn until the model finds them first by M3, M4 or M5. The first failing
addresses of tests 2 to 13:

==============  ======================  ===============  ========  ========
Class           256x64 (banks)          64x64 (current)  256x32    256x48
==============  ======================  ===============  ========  ========
``stuck0``      0, 131, 60, 84          0, 53            248       251
``stuck1``      4, 10, 173, 38          17, 8            35        186
``no_rise``     75, 25, 35, 132         48, 46           144       255
``no_fall``     70, 66, 107, 97         5, 36            150       184
``no_word``     82, 82, 161, 250        4, 38            132       219
``other_word``  219, 255, 199, 235      63, 59           242       148
``two_words``   130, 160, 199, 203      54, 25           51        105
``inversion``   190, 112, 3, 82         8, 46            9         208
``idempotent``  235, 130, 115, 42       52, 63           28        254
``state``       183, 185, 55, 99        56, 47           206       30
``mask0``       126, 168, 6, 210        24, 28           19        75
``mask1``       0, 0, 0, 0              0, 0             0         0
==============  ======================  ===============  ========  ========

Test 14 gives every macro an idempotent coupling that M5 finds first, a
read that the next operation does not follow at the same address. Tests
15 and 16 couple an even and an odd bit of one word: state couplings,
six of them found only on the solid background, and transition
couplings, found by each of the three reads of the mask step. Tests 17 to
19 fail one macro alone (current half 1 at 63, the command memory at 255,
bank 2 at 201). Test 20 couples two even bits of one coefficient word,
which the plan does not cover, and passes. Test 21 is fault-free. The
generator checks every planned macro and address against the model as it
writes the case.

You regenerate the cases with ``python3 model/gen_memory_test_cases.py``,
and ``make ci-cases`` runs it with the other generators.

Results
~~~~~~~

These runs were made on the base revision 6.0 RTL, each with four
threads:

===============================  ==============================================================
Run                              Result
===============================  ==============================================================
``build/so-tb-bench``, locked    design 14 of 14, bench 15 of 15 with the project's macro
bench on the project's models    models, ``FIGURE mb_cycles 2718``
``build/so-tb-mut``,             coverage 100% of lines (895) and branches (305), 91.8% and
``signoff/vpa.toml``             88.9% by the locked bench alone; mutants 29 of 30 and 19 of
                                 20, 26 and 17 by the locked bench alone
``build/so-tb-changed``,         coverage as above; mutants 26 of 30 and 18 of 20 on the
``signoff/vpa_changed.toml``     changed modules, 20 and 14 by the locked bench alone
===============================  ==============================================================

The nine runs of the memory test bench pass and take about 5 s together.
In the main draw the memory test bench alone catches five mutants (the
element select, the mask step's last phase, the DROP state, the
descending end and a current-half compare), and in the changed-module
draw ten. The survivors:

=========================  ==================================================================
Mutant                     Handling
=========================  ==================================================================
``A_BIST_REN`` of          listed, in both draws: a write of the test is then a write-through
``u_cur1`` stuck at 1      that changes ``A_DOUT`` only. The current capture loads one edge
                           after each test read, before the next operation's output, the
                           current macros' last operation is a read, and every functional
                           use of ``A_DOUT`` follows a read of its own. No port shows it.
lane 1's issue register    listed: the change of fault ``issue_enable_stuck``, which power
enable stuck at 1          alone shows and ``make gate-counts`` catches (not run here on the
                           6.0 RTL)
``state == IDLE`` stuck    proved equivalent in the main draw: ``request`` is high only
at 1 at a fail flag        from the header's take until the edge after ``busy`` rises,
                           before the first compare
``single_setting``         listed as in release 3.0 (Mutants of the changed modules): a
without its reset          level jumps only after a ``SETL`` of it, which writes
                           ``single_setting`` in the same edge
skid buffer's second       set aside by the tool in the main draw: the second entry then also
entry loading whenever     loads while the head is not taken, from the input register, which
the head is not taken      holds the entry's own beat, since no beat is transferred while the
                           buffer is full
``coef_pending`` set for   listed, in both draws: the coefficient capture then also loads for a
an immediate B             ``VOP`` whose lanes take the immediate, and every ``VOP`` that uses
                           a coefficient captures its own word first. ``make gate-counts``
                           sees the extra load (release 3.0's mutant 98, not run here on the
                           6.0 RTL)
=========================  ==================================================================

These changes were put by hand into copies of the RTL and run on the
memory test bench alone. They are not among the committed checks.

=====================================  ===============================================================
Change                                 First failure
=====================================  ===============================================================
the march ends one word early          ``memory_pass`` and ``power``: the beat 12 edges early
an operation on every cycle            ``power``: the coefficient model's operation beside the fall of
                                       ``A_BIST_EN``
``idle`` without ``test_busy``         ``memory_pass``: watchdog; ``memory_order``: the macro model's
                                       functional operation while ``A_BIST_EN`` is high
``busy`` without ``report``            ``memory_pass`` and ``memory_backpressure``: the queued test's
                                       beat one edge early
a test beat that overwrites a          ``memory_backpressure``: the waiting status beat changed
waiting beat
the current macros enabled for         ``power``: both current halves fail at 0x40
128 addresses
the controller's state without         ``memory_reset``: a memory test beat in place of the program's
its reset                              first beat
a ``TEST`` taken with N > 0            ``memory_malformed``: a memory test beat in place of a status
                                       beat
=====================================  ===============================================================

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

* The beat gives only the first failing address, so most faults are found
  by M1 or M2, and the order of the later steps shows only in the
  couplings steered into M3 to M6 and onto the solid background. No fault
  is found first by M3 to M5 of the solid background.
* The macro models do not see the reset, so that no memory is accessed at
  edge t0 + 2 or later is not checked. After a cut test the model leaves
  every word unknown, and the cases load the memories again.
* Faults act only in a test, so the functional port of a faulty macro is
  not modelled. The specification leaves that port out of the test.
* The interface does not say what a ``TEST`` does with ``test_mode``
  high, so no run sends one then, and ``scan_en`` never rises during a
  test. The wrappers' ``~test_mode`` and ``~scan_en`` terms are tested by
  no run of this bench.
* The bench does not time ``in_ready`` while headers wait behind a test,
  and a ``START`` right after a test is not timed, because every command
  word is then a ``NOP`` and a program must be loaded first. Only
  ``TEST`` headers check the take at h + 13,318.
* A test queued behind a load or a program is held only to the stream
  order and to its beat coming no earlier than 13,317 edges after its
  header.
* The model's read of no word (0) and of two words (AND), and the
  write-through victim rule, are assumptions.
* The bench has not run on a netlist. The gate-level check runs the locked
  bench with these models, and a random start can leave ``A_BIST_EN``
  high until the reset, which the models do not judge.

Macro models against the kit
----------------------------

The project's macro models (section Fault injection) stand in for the
kit's behavioural models in every sign-off simulation, so without a fault
they must give the same ``A_DOUT`` as the kit's models for the same pins.
``make sram-compare`` checks this for the four sizes of the design. The
driver ``tb/vpa_sram_compare.sv`` drives one pair of models for each size
and compares their outputs. The project's wrappers carry the kit's module
names, so the two whole models cannot stand in one simulation, and two
tops pair them:

==============================  ===============================  ===============================
Top                             Kit side                         Project side
==============================  ===============================  ===============================
``vpa_sram_compare_tb``         the kit's core                   ``tb/vpa_sram_fault.sv`` and the
                                ``SRAM_1P_behavioral_bm_bist``   four wrappers, as
                                with the parameters of the       ``signoff/vpa_common.toml``
                                kit's wrappers                   lists them
``vpa_sram_compare_kit_tb``     the kit's four wrappers and its  ``vpa_sram_fault`` with the
                                core                             parameters of the project's
                                                                 wrappers
==============================  ===============================  ===============================

The kit's files are read from the installed PDK
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog``), and the kit's
wrappers run with their timing paths and checks off.
``scripts/sram_compare.py`` takes the project's files from the
``[[macro]]`` tables of ``signoff/vpa_common.toml`` and runs both tops for
each seed of ``SRAM_COMPARE_SEEDS`` (1 to 4). It prints the progress and
a summary line of each size, and ends with the totals by size.

Stimulus
~~~~~~~~

Each size has its own 10 ns clock and its own random sequence, drawn by
an xorshift generator from the seed, so that a seed gives the same
sequence in every simulator. The pins change 2 ns after the rising edge of
``A_CLK``, and ``A_DLY`` is tied to 1 as in the design. A sequence has
20,000 cycles with known pins and then 2,000 cycles in which a fifth of
the operations carry unknown bits (plusargs ``+cycles`` and
``+unknown_cycles``).

=========================  ======================================================
Pins                       What the sequence drives
=========================  ======================================================
``A_BIST_EN``              segments of 8 to 307 cycles on one port, 45% of them
                           on the BIST port, with both ports quiet at the edge
                           before and the edge after each change (block
                           specification, Clock and BIST pins)
enables of the selected    write 28%, read 28%, write-through 12%, ``A_MEN`` low
port                       with random ``A_WEN`` and ``A_REN`` 16%, ``A_MEN``
                           high with both low 16%, and idle bursts of 2 to 21
                           cycles, so that the outputs must hold between reads
addresses                  the last address in 30% (the same word read and
                           written back to back, also across a port change),
                           one of four addresses of the segment in 35% (word 0,
                           the last word and two at random), any word in 35%
data                       random in 65%, else all zeros, all ones, 0x55...,
                           0xAA..., one bit set or cleared, one half set, or
                           the two end bits
``A_BM``, ``A_BIST_BM``    all ones (the design's functional mask) in 30%, the
                           data patterns in 35%, random in 35%
the other port             random pins, but never a functional access while
                           ``A_BIST_EN`` is high
``A_BIST_CLK``             ``A_CLK`` through a gate that changes while ``A_CLK``
                           is low, open in 92% of the BIST port's cycles and in
                           half of the functional port's
unknown part               X on some data bits, some mask bits, one address bit
                           or the whole address, ``A_MEN``, or ``A_WEN`` or
                           ``A_REN`` with ``A_MEN`` high, and now and then
                           ``A_BIST_EN`` at X for 1 to 4 cycles with both ports
                           quiet
=========================  ======================================================

A miss
~~~~~~

The two ``A_DOUT`` buses are compared at every falling edge of ``A_CLK``,
where both have settled. A cycle is a miss when they are not identical in
four states (``!==``). An X on one side against 0 or 1 on the other is a
miss, and X in the same bit on both sides is a match. Both models give X
before the first read and for a word that was never written, and the
summary counts these cycles as ``unknown output``. A run fails when it
counts a miss, when the simulator reports an error (the project models'
port rules among them), or when a size's summary or the verdict line is
missing. After a miss the bench prints ``SRAM COMPARE FAIL`` and ends with
``$fatal``, so the simulator exits non-zero. A two-state simulator gives
the X bits known values, so only a four-state run checks the unknown
part.

A difference found
~~~~~~~~~~~~~~~~~~

The first runs passed the known part of every sequence and failed in the
unknown part of every size and seed, at the first access with an unknown
address:

.. code-block:: text

   MISS 256x48 seed 1 cycle 20001 (200020 ns): kit A_DOUT XXXXXXXXXXXX, project A_DOUT 555555555455,
     after BIST port MEN 1 WEN 1 REN 1 address Xf data fffffffffeff mask 555555555555
   MISS 256x64 seed 4 cycle 20006 (200070 ns): kit A_DOUT xxxxxxxxxxxxxxxx, project A_DOUT 00000000ffffffff,
     after BIST port MEN 1 WEN 0 REN 1 address Xf data ffec4dffbc214c16 mask ffffffffffffffff
   SIZE 256x64 seed 1: 21995 cycles, 11277 operations, 151 misses (...)

The kit's core indexes its array with the unknown address, which writes
no word and reads X. The project model cast the address to ``int``, which
turns each X bit into 0, so it wrote a known word and read one. Its access
block in ``tb/vpa_sram_fault.sv`` now skips the write when the address
has unknown bits and reads X. A write-through there gives the written bits
where the mask is set and X elsewhere, as the kit's expression does. With
the change every run of the compare passes. The twelve runs of the main
testbench, the eight of the flags testbench and the nine of the memory
test bench pass on the changed models in the simulator, the main
testbench with the same edge counts as on the kit's models (below).

The project models also report an operation beside a change of
``A_BIST_EN``, and a functional operation while it is high, which the
kit's models do not. That difference is intended, and the compare never
makes such an operation.

Negative run
~~~~~~~~~~~~

``make sram-compare-fault`` writes a copy of ``tb/vpa_sram_fault.sv``
into ``build/verif/sram-compare/fault/damaged/`` with one line added after
the store of a written word, so that bit 0 of every write keeps its old
value, and runs both tops for seed 1 on the copy. It passes only when
both runs fail by misses in all four sizes, and it fails when the store
line is not found exactly once in the model.

Kit models under the main testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit-bench`` runs the twelve runs of ``design.json`` on the kit's
cell and macro models, read from the installed PDK with their timing
paths and checks off, and adds ``+period_ns=7.27`` last, as sign-off
does. ``scripts/kit_bench.py`` passes a run when its last line is
``BENCH PASS``, with no ``BENCH FAIL``, no error report of the simulator
and exit 0. It prints each run's result, edges and figures.

Results
~~~~~~~

These runs were made on the changed model, each simulation with four
threads. Run ``sram-compare-6.1`` is ``make sram-compare`` and ``make
sram-compare-fault``, and run ``kit-bench-6.1`` is ``make kit-bench``.

=============================  ===================================================
Target                         Result
=============================  ===================================================
``make sram-compare``          8 of 8 runs pass with no miss, in 175,960 cycles
                               of each size (175,970 of 256x48) with 89,390
                               (256x64), 91,774 (64x64), 90,562 (256x32) and
                               89,734 (256x48) reads and writes on known pins,
                               in 8 s
``make sram-compare-fault``    ``SRAM COMPARE FAULT SEEN``, with both runs
                               failing by 41,650 (256x64), 43,286 (64x64),
                               41,428 (256x32) and 42,098 (256x48) misses from
                               cycle 13 on, in 3 s
``make kit-bench``             12 of 12 runs pass, ``FIGURE mb_cycles 2718``, in
                               12 s
=============================  ===================================================

============================================================  =======
Run of the main testbench on the kit's models, each passing   Edges
============================================================  =======
``+test=ops``                                                 1093
``+test=accum``                                               133581
``+test=random``                                              3169
``+test=search``                                              14825
``+test=backpressure +ready=dips +seed=1``                    4750
``+test=backpressure +ready=stops +seed=2``                   6866
``+test=memory_release +ready=toggle +valid=gaps +seed=3``    20137
``+test=order``                                               1399
``+test=malformed``                                           883
``+test=reset``                                               6709
``+test=reset +mode=test``                                    6709
``+test=workload``                                            10938
============================================================  =======

Eight faults were put into copies of the project core and run on
``vpa_sram_compare_tb`` for seed 1 without the unknown part. They are not
among the committed checks, and each failed in all four sizes: bit 0 of
every write dropped, a write-through that keeps the old output, the
output cleared while ``A_MEN`` is low, ``A_BM`` taken for the BIST port's
mask, ``A_CLK`` taken for the BIST port's clock, a write without
``A_MEN``, the top address bit ignored, and ``A_REN`` taken for the BIST
port's read enable.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

* The compare samples ``A_DOUT`` once a cycle, mid-cycle, with every
  model at zero delay. The kit's timing arcs and its setup and hold checks
  are off and are not compared.
* ``A_CLK`` and ``A_BIST_CLK`` are never unknown, and ``A_BIST_EN`` is X
  only while both ports are quiet.
* No fault file is given, so the fault classes are not compared. The kit
  has none.
* A cycle in which both models give X for a word never written holds no
  value, although it counts as compared.
* The kit's wrappers need a simulator that drives the delayed pins of
  their timing checks while those are off. In Verilator, which does not,
  ``vpa_sram_compare_kit_tb`` passes with the kit's functional view
  (``FUNCTIONAL`` defined), and both tops give the same counts there as in
  the four-state simulator for seeds 1 to 4. The make targets run the
  four-state simulator only.

Area recovery (base revision 7.0)
---------------------------------

Base revision 7.0 changes the memory test controller and the top (block
specification, Area recovery), and the locked benches and cases run on it
unchanged. The fault runs of the memory test bench are the runs that can
see the changes, since only they give failing macros and first failing
addresses. ``signoff/vpa_changed.toml`` now draws its mutants from the two
modules changed since release 6.1 and keeps every other. These runs were
made on the 7.0 RTL, each with four threads:

===============================  ==============================================================
Run                              Result
===============================  ==============================================================
``ci-function-7.0``: ``make      all pass; design 14 of 14, bench 15 of 15, ``FIGURE mb_cycles
ci-model ci-cases ci-function    2718``; the nine memory test bench runs pass with ``FIGURE
enable-counts gate-counts        test_cycles 13317``, ``memory_faults`` with 21 test beats of
sram-compare sram-compare-fault  which 18 have a failing macro; main draw 28 of 30 mutants and
kit-bench``                      20 of 20 in control logic
``so-changed-7.0``,              coverage 100% of lines (885) and branches (305); mutants 25 of
``signoff/vpa_changed.toml``     30 against the bar of 26 (a miss) and 19 of 20 in control
                                 logic
===============================  ==============================================================

The changed-module draw misses its bar by one mutant. No survivor can be
seen at a port, so no test was added, and the miss is a row of
``tb/pending``:

======  ==========================================  ==============================================
Mutant  Change                                      Cause
======  ==========================================  ==============================================
2       lane 1's issue register enable stuck at 1   the fault ``issue_enable_stuck``: power alone
                                                    shows it, and ``make gate-counts`` catches it
3       ``state == IDLE`` stuck at 1 at unit 3's    ``request`` is high only in IDLE and at the
        fail flag                                   first edge of RUN, before any compare, so the
                                                    extra clear changes nothing
12      ``check_256`` without its reset             the controller's gated clock gives no edge
                                                    after a reset until a request, whose edge
                                                    clears the fail flags and loads ``check_256``
                                                    from its reset source
23      ``write`` without its reset                 it reaches ``A_BIST_WEN`` alone, which the
                                                    macro ignores while ``A_BIST_EN`` and
                                                    ``A_BIST_MEN`` are low; it loads 0 at the
                                                    request edge
26      ``expected_odd`` without its reset          it is read only while a compare is on, and it
                                                    reloads on every edge from the request on
92      channel A's even data copy without its      it reaches the BIST data pins of ``u_bank0``
(con-   reset                                       and ``u_bank1``, ignored while the port is not
trol)                                               selected, and ``expected_even``, which
                                                    reloads before it is read
======  ==========================================  ==============================================

In the main draw, ``state == IDLE`` stuck at 1 at unit 3's fail flag now
survives; the 6.0 draw found the same change equivalent. Its cause is
mutant 3's above.

Two checks of A2 to A5 were run in work folders that are not kept, so
they are not among the committed checks: a lockstep bench of the 6.1 and
7.0 controllers in the simulator (368,915 cycles, 24 tests with random
mismatches, 10 resets during a test and ``scan_en`` pulses, every output
and each macro's data and mask compared on every cycle, and the expected
values and checked address at all 91,105 compares), with no difference,
and a sequential equivalence proof of the two controllers with free
requests, resets and compared data and ``scan_en`` low (design review,
Area recovery). The bench failed on two planted errors (the checked
address taken from the word counter, the expected value taken one edge
early), and the proof on those and a wrong six-bit slice.
