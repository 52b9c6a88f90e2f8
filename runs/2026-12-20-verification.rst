Mutants, coverage, the late stall and the scan and reset checks
================================================================

Runs: ``signoff run signoff/vpa.toml --only lock,design,bench``, ``--only
coverage``, ``--only mutants`` and ``--only faults``, with four threads, on the
RTL of the commit that sets ``LANES_PER_ROW`` to 3. Also ``make four-state`` and
``make scan-check`` on the placed, stitched layout of that commit
(``build/flow/place/vpa.def``, eight chains of 545 and 546 flops).

Late stall
----------

A copy of the RTL raised the stall only once the east FIFO held two beats,
and it passed all eleven runs. One beat left in the FIFO by an ``out_ready``
dip then rides behind every later beat, at one beat a slot, and shows only
when an empty slot lets it drain: the next beat arrives a cycle early. The
backpressure case had no long runs of beats with empty slots between them.

The case now ends with a program of three segments, runs of 12, 17 and 24
beats split by one, two and three empty slots, repeated 16, 10 and 6 times
(506 beats). The broken copy fails the ``dips`` run at seed 1 and at every
seed from 2 to 16 tried by hand::

    [3204] FAIL: beat 1603 (slot 54) arrived 1 cycles after beat 1602 (slot 52)

The copy is kept as a ``[[fault]]`` (``tests/faults/stall_two_beats.patch``),
which the faults check catches in the same run.

Test-mode reset
---------------

The reset bypass (``test_mode`` high) was the one branch that no run reached.
The bench takes ``+mode=test``, and a twelfth run repeats the reset case in
that mode. There the ports are checked low from the first edge that sees
``rst_n`` low until the edge that sees it high, and the other checks are as
in function mode. A copy of the RTL without the bypass fails that run::

    [331] FAIL: in_ready is 1 in reset (t0 331)

Figures
-------

=========================  ======================  ======================
Item                       Before                  After
=========================  ======================  ======================
bench runs                 11, all pass            12, all pass
mutants, all               30 of 30 caught         30 of 30 caught
mutants, control logic     19 of 20 caught         19 of 20 caught
lines                      715 of 715 (100 %)      715 of 715 (100 %)
branches                   235 of 236 (99.6 %)     236 of 236 (100 %)
late-stall copy            passes every run        fails ``dips``, seed 1
=========================  ======================  ======================

No coverage exclusion is used. The bench check takes 12 s with its build,
and ``bench_mb_cycles`` stays at 2,718.

Survivor
--------

Mutant 106 removes the reset of the first-stage valid flag of motion unit 1.
That flag's clock runs while the flag is set, and in reset the issued row is
held invalid, so the first edge inside a reset clears it. Only a test-mode
reset shorter than a clock period leaves it set, and the row that it then
passes on carries the cleared pair, row and current pixels, so it adds zero
to a cleared cost and emits nothing. No sequence at the ports shows this
mutant, so no test was added for it. The sign-off lists it as a survivor,
not as proved equivalent.

Reset and scan checks
---------------------

``make four-state`` simulates the RTL in four states from unknown registers
and memories, through a held reset, a short program and a reset in a running
program, and checks ``in_ready``, ``out_valid`` and ``scan_out`` at every edge
from the third edge of reset on (80 edges, 3 beats, none unknown). A copy in
which the west skid count has no reset fails, with ``in_ready`` unknown after
reset.

``make scan-check`` writes a netlist from the placed layout and shifts 256
bits through each chain with ``scan_en`` and ``test_mode`` high, using the
PDK's cell and memory models without timing. All eight chains return the
pattern after their reported length (``8 passed, 0 failed``). The same netlist
with the scan input of one flop left open gives ``7 passed, 1 failed``, with
256 unknown bits on chain 6.

Both failures are kept as ``[[fault]]`` entries and were caught in the faults
run (3 of 3).

Not checked
-----------

The scan flush runs without delays on the placed netlist, before the clock
tree, so it says nothing of hold on the shift paths. It has not been run on a
routed layout. When the flow's placement inputs change, ``make scan-check``
first places the design again.
