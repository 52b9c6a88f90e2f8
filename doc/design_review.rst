Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and had only the requirements and the plan. A second set of cases was
read from the plan later. Each row gives the failing case, its severity,
the fix, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight vector and five motion stages put the saturation, transport,
       port, alignment and comparator stages below 4.0 ns.
     - high
     - Five vector stages (``out_data`` at n+5) and four motion stages
       (comparator at n+4), cuts confirmed by the placed per-stage report.
     - stage-balance report on the placed and routed design; bench latency
       assertions
   * - R2
     - A registered ``out_ready`` takes a beat twice; a stalled
       ``out_data`` never drains the FIFO.
     - high
     - ``out_data`` loads when empty or when ``out_ready`` is high, with
       ``out_ready`` used directly; the port register and FIFO are outside
       the stall; ``in_ready`` comes from a register with a two-entry skid.
     - bench runs ``backpressure`` (dips, stops, toggling, ``in_valid``
       gaps), every beat compared for loss and duplication
   * - R3
     - Two results wait in the FIFO after a dip, and every later result is
       two cycles late.
     - high
     - The stall is raised while the FIFO is not empty and released only when
       it is empty.
     - ``backpressure`` runs: constant latency after the FIFO empties
   * - R4
     - A registered ``scan_en`` turns shift into capture; a registered
       ``test_mode`` clears the chains mid-shift.
     - high
     - Only the stream ports are registered; ``scan_en`` and ``test_mode``
       go to their loads through buffer trees and are held by case analysis.
     - scan shift simulation through every chain (``make scan-check``)
   * - R5
     - After a reset in mid-packet the next payload beat is taken as a header
       and can overwrite the command memory.
     - high
     - The decoder expects a header after reset; a header has a marker;
       malformed packets are dropped up to ``in_last`` and counted; the DMA
       restarts on a packet boundary.
     - bench runs ``reset`` and ``malformed``
   * - R6
     - An asynchronous reset edge just before a clock edge cuts a transfer
       or a macro write in half.
     - high
     - ``rst_n`` is synchronized; ``in_ready``, ``out_valid`` and the memory
       enables fall one cycle before the block enters reset.
     - bench run ``reset`` (port timing at t0 and t1, memories kept, a beat in
       the first cycle after reset)
   * - R7
     - A 32-bit rounding add wraps a saturated accumulator to -32768.
     - medium
     - Rounding add and shift in 33 bits.
     - bench run ``accum`` (full scale, every shift, both formats); model
       self-test
   * - R8
     - A channel with 40 um halos has no rows, and the capture flops land far
       from the pins.
     - medium
     - 10 um halos on pin edges leave 60 um of rows; blocked 20 um gaps.
     - floorplan check in CI; electrical check on the macro outputs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A coefficient or pixel load sent after a ``START`` overwrites data that
       the running program has yet to read.
     - high
     - Headers are taken only while the block is idle, so every load after a
       ``START`` waits for the program's ``END``.
     - bench run ``order`` (loads right after a ``START`` overwrite the data
       that the program reads; the model's beats show the old data)
   * - S2
     - A ``START`` accepted during an output stall is lost and the block
       hangs.
     - high
     - The same idle rule: a header is taken only when no program runs, the
       pipelines are empty and the FIFO is empty.
     - bench runs ``order`` and ``backpressure`` (a queued ``START`` behind a
       program under back-pressure)
   * - S3
     - A result that waits in the FIFO, or was frozen in V1 to V4, arrives
       later than the stated latency.
     - medium
     - The interface specification states the latency as exact only when no
       stall was raised after the issue edge and the FIFO is empty at n+5.
     - bench latency assertions under that condition
   * - S4
     - A load with a wrong length cannot be dropped because its first beats
       are already written.
     - medium
     - Beats before a length error stay written and later beats are dropped;
       ``START`` and ``CONFIG`` act only with ``in_last`` on the header and
       N = 0.
     - bench run ``malformed``

Review of ECO 1
---------------

Functional ECO 1 (the saturation count of the status beat) was reviewed
before its patch was written, against the interface specification and the
plan of the block specification, by working the cases of the change cycle
by cycle on a cycle model of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A saturating ``VOP`` that sends no beat, in the slot before ``END``,
       under an eight-cycle stall: if ``saturation_held`` were frozen by the
       stall while the count runs, the held flag would be added on every
       stalled edge and the status beat would carry 9 for 1.
     - low (text)
     - The block specification states that ``saturation_held`` and
       ``saturation_count`` are clocked on every edge, like ``out_data``.
     - bench runs ``backpressure`` of the patched tree (saturating ``VOP``
       commands held by the stall, with ``END`` queued behind a full FIFO)
   * - E2
     - A status beat waits in ``out_data`` while the next program counts a
       saturation; clearing the count when the beat leaves the port would
       give the next program 0 instead of 1.
     - low (text)
     - The interface specification states that a status beat reports the
       ``VOP`` commands after the previous ``END`` and before its own,
       however long either beat waits.
     - bench runs ``backpressure`` of the patched tree (a program that follows
       a saturating one under ``out_ready`` dips, stops and toggling)
   * - E3
     - Seven of the nine case files expect 0 in ``[63:48]`` of a status
       beat, so the patched bench fails on release 1.0 expectations (the
       ``accum`` case's first status beat should carry 0x35).
     - medium
     - The ECO patch adds the count to the model and regenerates the cases
       of the patched tree; release 1.0 keeps its own.
     - all twelve bench runs of the patched tree, which is the base from
       release 2.0; ``make ci-cases`` (the cases equal the generator's)


Spare cell plan (release 2.0)
-----------------------------

The plan of the spare cells (block specification, Spare cells) was worked
through four cases on the placed layout that held the first version of the
spares: a one-gate fix at the north end of the east column, a new flop in
lane 3's V3 stage, a new status bit near the east port, and a fix on the
widest broadcast net (``u_sequencer.command[41]``, 20 sinks).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan's own 250 um rule fails on its own layout: 1,065 logic cells
       lie farther than 250 um from a spare, the worst
       (``u_sequencer.index_saved[1][6]``) about 520 um, because groups were
       clustered only in each unit's main area.
     - high
     - Twelve of the 56 groups, without a flop, cover the logic farthest
       from every group, one at a time. The worst distance is 284 um for
       gates and 376 um for flops (run ``release-2.0``), because channel C
       was later kept clear for the clock trunk; the aims are 300 and
       400 um.
     - ``make spare-report`` on the routed layout, an own check of
       ``make signoff``
   * - S2
     - Channels A and B between the macros have no spare. The macros block
       Metal1 to Metal4, so the nearest spare is about 440 um away along
       the channel.
     - high
     - The covering groups of S1 land in channels A and B and the strips
       north and south of the memory wall. Channel C keeps no spare, so
       that the clock trunk keeps its room.
     - ``make spare-report`` (distances by region); the placement stage's
       plan table, ``spare_plan.tsv``
   * - S3
     - A spare flop used as a new lane stage register (lane 3, V3) is on
       the ungated clock, so it keeps loading during a stall, and every V3
       leaf of lane 3 already drives 8 registers.
     - high
     - The plan states the hold-mux rule: the group's ``mux2`` selected by
       the stage gate's enable net, unless a leaf of that gate has room.
     - not run: ECO 2 adds no register to a gated stage (row E2), so the
       rule is still untried
   * - S4
     - A new status bit in the constant fields ``[111:96]`` or
       ``[123:120]`` has no register in ``out_data`` or the FIFO, so it
       needs six flops against the east port's three.
     - medium
     - The plan puts a metal-only status bit into ``[95:64]``, which has
       registers.
     - ECO 2 put its bits into ``[69:64]`` and changed only the inputs of
       their existing FIFO and ``out_data`` registers; the bench's
       ``accum`` and ``reset`` runs with ``out_ready`` paused, and
       sign-off's equivalence of release 2.1
   * - S5
     - "Fixes of up to about 50 gates in any one unit" overstates the
       comparator (two groups, 24 gates) and the kinds held once a group
       (``mux2``, ``xnor2``).
     - medium
     - The plan gives the smallest unit's spares and points to the spare
       report's table by unit and kind.
     - ``make spare-report`` (table by region and kind)
   * - S6
     - No delay cell is among the spares, though hold at the SRAM inputs
       was the block's thinnest margin.
     - medium
     - Not taken. The flow now holds every SRAM input at 0.15 ns or more
       at the fast corner, and a spare buffer or inverter pair adds 0.05
       to 0.08 ns. Listed as open.
     - ``make sram-hold``
   * - S7
     - The plan's percentage counted the 8 SRAM macros among the 29,629
       logic cells, and called the 784 gates and buffers gates.
     - low
     - Corrected to 29,621 logic cells, 784 gates and buffers (2.6%).
     - recount from the synthesized netlist
   * - S8
     - 39 of the 56 spare flops sit alone on a leaf built for them, which
       toggles every cycle.
     - low
     - Kept for the units' groups, because a spare flop off the tree could
       not be clocked by a metal-only change; the plan says that later
       changes must not count on those leaves, and the clock power is
       recorded. The covering groups carry no flop, since flops there drew
       the tree out and widened the register spread.
     - sign-off power report (clock power), run record of release 2.0
   * - S9
     - 4.5% of the signal nets already drive 8 pins, so tapping one needs
       a spare buffer first.
     - low
     - Stated in the plan.
     - ``make spare-report`` (buffers by region)
   * - S10
     - The flow cannot yet map a change onto the spares:
       ``flow/functional_eco.tcl`` adds new cells, and no check proves that
       a metal-only change left the base layers as they were.
     - medium
     - Scripted for ECO 2 (block specification, Functional ECOs): the
       cones are synthesized onto the spare kinds, mapped onto free spares
       and routed with every other wire held. The ECO's configuration
       keeps ``base_layers`` with goals of 0 cells added, removed, moved
       and resized.
     - sign-off of ``signoff/vpa_eco2.toml`` (frozen, goals) and
       ``make mask-report``

Review of ECO 2 (release 2.1)
-----------------------------

The ECO 2 plan (block specification, ECO 2 plan, with the function of the
interface specification and the spare cell plan) was read with the
requirements alone, before the release layout was made, by a reviewer
who had no part in it. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Kind
     - Fix
     - Covered by
   * - E1
     - The plan does not name the lane flag net that each lane's cone taps,
       nor show that it is qualified by a valid ``VOP`` leaving V4, so a
       stale or unknown value could stick until the next ``END``.
     - defect
     - The plan names the six tapped nets with their drivers (four
       ``nand3`` outputs, one ``or2`` and one ``o21ai``, each the inverted
       flag that the lane forms for ``saturation_held``), which gain one
       load each. They
       were found by simulation, which alone is no proof.
     - sign-off's equivalence of the ECO netlist with the patched
       synthesis (every register, ``[69:64]`` of the FIFO and
       ``out_data`` included); the bench's ``accum`` and ``reset`` runs
       (``END`` right after a saturating ``VOP``, reset in mid-program);
       ``make four-state`` on the patched RTL
   * - E2
     - The clear term of ``saturation_lanes`` is not named. Without the
       stall term an ``END`` stalled at V4 loses the lanes of the ``VOP``
       before it, and if it is the count's stop the flags stop at
       0xFFFF. Its new loads are not listed, and the exemption from row S3
       rests on it.
     - gap
     - The plan names the hold term (a ``nand3`` of the east port that
       carries no stop, 2 loads before and 7 after) and the one lane that
       takes the clear in its true form at a nearest load. The register is
       clocked on every edge, so row S3 does not apply.
     - sign-off's equivalence; the bench's stall case (``out_ready``
       paused while a saturating ``VOP`` waits at V4) and its 0xFFFF case
       (a first saturation of another lane after 65,536 saturating
       ``VOP`` commands)
   * - E3
     - The reset rule counts loads only. It must take the reset that
       clears ``saturation_held``, held inactive during shift, and meet
       recovery and removal.
     - gap
     - The mapping takes the reset only from nets that carry the block
       reset of the patched synthesis's flag registers (after the test
       bypass), nearest first with room; the plan names the six nets.
     - sign-off slack (recovery and removal, both corners and modes);
       sign-off's equivalence (resets); the bench's reset runs, function
       and test mode; ``make scan-check`` on the ECO layout
   * - E4
     - The new and tapped paths have no timing budget, and no spare is
       held back for hold repair.
     - gap
     - ``make eco-paths`` times lanes to flags, flags to the FIFO and
       ``out_data``, and every path into the moved inputs in each mode and
       corner; the release 2.1 record gives them with the whole block's
       slack before and after. No cell is held back: the setup slack of
       the new paths is 1.9 ns or more and their hold 0.31 ns or more.
     - ``make eco-paths``; sign-off slack of release 2.1
   * - E5
     - Six spare flops now capture logic, so capture patterns made for
       release 2.0 and its coverage figure do not hold for 2.1.
     - gap
     - The project has no capture patterns or coverage figure; the chip's
       test patterns must be made from the release 2.1 netlist. Said in
       the integration notes. Shift is unchanged.
     - ``make scan-check`` on the ECO layout (shift only); open for
       capture
   * - E6
     - Equivalence needs a register map, since the six registers are spare
       instances under spare names.
     - gap
     - No renaming: the spares keep their names, so that no cell is added
       or removed. Sign-off's equivalence matched them without a map.
       ``spare_eco.rpt`` gives the register each spare flop holds.
     - sign-off's equivalence of release 2.1 (registers: all matched)
   * - E7
     - Pin access is checked for outputs only, nets that only gain a load
       are rerouted whole, and a router failure has no fallback.
     - defect
     - The mapping checks every pin it uses (outputs, lifted inputs, a
       flop's ``D`` and ``RESET_B``), ignoring only a pin's own tie wire,
       and leaves out 122 spares. Tapped nets are rerouted whole and timed
       as changed nets. The route stage stops on any marker or antenna
       violation on a changed net; the fallback is to leave that spare out
       and map again.
     - ``flow/spare_route.tcl`` (0 markers and 0 antenna violations on
       the changed nets); sign-off's routing, antenna, DRC and LVS
   * - E8
     - The changed masks are unclear, TopVia1 is not named, and metal fill
       is not addressed.
     - defect
     - The plan lists the nine masks that change (Metal1 to Metal5, Via1
       to Via4) and those that must not. The layout has no metal fill;
       density rules are not run (listed open since release 1.0).
     - ``make mask-report`` (every layer outside the metal stack the same,
       TopVia1 and TopMetal1 unchanged)
   * - E9
     - The text says the flags have the count's edges though they are set
       one edge earlier, does not bound the field, counts five ``a22oi``
       where six are used, and gives no FIFO input structure or mapping
       table.
     - question
     - Corrected in both specifications. The FIFO entries share one input
       net a bit, and the mapping table is in the release 2.1 record.
     - the bench's flag cases against the corrected text
   * - E10
     - The plan does not say whether the spare report's distance aims
       apply after the ECO.
     - question
     - ``make spare-report`` on release 2.1 lists the spares used and
       gives the distances for the free spares, which are the next ECO's
       starting point.
     - ``make spare-report`` on release 2.1 (an own check of its
       sign-off)
   * - E11
     - The hand-off to the chip is not planned.
     - gap
     - ``make eco-views`` writes the release 2.1 views into
       ``views/2.1``, which sign-off compares with each new hand-off;
       ``make abstract-check`` compares the abstract with release 1.0's;
       the integration notes give the Liberty differences and the masks.
     - sign-off of release 2.1 (rebuilt views, power, IR drop);
       ``make abstract-check`` and ``make view-check`` on release 2.1


Power plan (base revision 3.0)
------------------------------

The power plan (block specification, Power, with the rest of the block and
interface specifications) was read with the requirements alone by a
reviewer who had no part in it, after a first trial layout of the plan and
before the release layout. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The search reset pipeline was costed as one enable, high for an
       operation and one edge after it; ``SINIT; MVOUT; END`` would leave
       the clear in the second register, short of the comparator.
     - high
     - The RTL's enable was already every stage's valid bit and the
       issuing slot's, so the clear reaches the comparator; the plan now
       states it.
     - the locked bench's ``search`` run, whose empty search is a
       ``SINIT`` followed at once by ``MVOUT``
   * - P2
     - The lanes' row flag was one register with 256 sinks, against the
       limit of 32 for a broadcast register.
     - high
     - Eight kept copies of the flag, each for 32 bits of the row, were
       made and drew the layout's cell area over release 2.1's; the zeroed
       row was then replaced by each lane gating its own operand A with its
       own valid bit, which needs no shared flag.
     - ``make broadcast-fanout`` on the routed layout (it had failed on the
       single flag in the first trial)
   * - P3
     - "Every fetch but one at the address that the fetch just before it
       read" leaves out only every second fetch of a one-command loop.
     - medium
     - The rule is stated against the memory's last read, with no flush
       since.
     - ``make enable-counts`` (204 command reads in the search run, 104 in
       the workload)
   * - P4
     - The reads of dropped fetches, the fetch after a flush and a
       level-3 ``SETL`` were not defined, so a count could not be written.
     - medium
     - Each fetch is listed, with a worked example (``SETG; VOP; END``
       gives five reads); a level-3 ``SETL`` is an ordinary command.
     - ``make enable-counts``, whose expected counts follow these rules
       for every fetch of every run
   * - P5
     - Reset and scan shift were missing from the command rule.
     - medium
     - Reset clears the output-held flag, no macro is enabled from edge
       t0+2 until the block leaves reset or while ``scan_en`` is high, and a
       program after a scan shift follows a reset.
     - ``make enable-counts`` on both reset runs; the locked bench's
       reset runs (a reset in mid-search, then a program at its address)
   * - P6
     - The issue-register enables did not say which registers they cover
       or how a stalled edge counts; with the stall copies gated, a
       vector beat would be packed from empty slots.
     - medium
     - Only the operation fields are gated; stall copies and current-row
       copies load every edge, and a stalled edge moves none of them.
     - the locked bench's back-pressure runs and the flag bench's
       back-pressure runs
   * - P7
     - The read energies times the shares of cycles exceed the macros'
       37.5 mW.
     - medium
     - The savings are scaled from sign-off's measured macro power, which
       is about 5% under the energies times the shares; the plan says
       which run gave each figure.
     - the power breakdown of runs ``rebuild-2.1`` and ``release-3.0``
   * - P8
     - The 4.5 mW of the command memory matched neither 92.7% nor the
       search's own count.
     - medium
     - Derived as 4.54 mW x 91.8 / 92.7 from the 10,040 repeating fetches
       of the window.
     - the power breakdown (command memory 4.54 mW in ``rebuild-2.1``)
   * - P9
     - The spare flops' cost used 60 flops where the plan had 44.
     - medium
     - Revision 3.0 keeps 56 groups, of which 44 carry a flop; the cost is
       0.40 mW (the spare cells draw 0.27 mW in run ``signoff-3.0``, their
       leaves apart).
     - ``make spare-report`` on release 3.0
   * - P10
     - Flop, clock gate, sink and chain counts were release 2.1's.
     - medium
     - Restated from the release 3.0 layout.
     - ``make scan-check`` and ``make clock-report`` on release 3.0
   * - P11
     - The rule for the flow's power recovery could not be checked.
     - medium
     - A pass is kept for power only if it saves 0.5 mW or more at
       sign-off while setup stays at 0.2 ns and every stage at 4.0 ns; it
       saved 0.1 mW, so it is used for area alone, which the plan states.
     - the recovery measurement and trials ``trial-3.0-4`` to
       ``trial-3.0-10`` in the release 3.0 record
   * - P12
     - The enable table allowed a read at edge t0+2, which the interface
       forbids.
     - low
     - No macro is enabled from t0+2 until the block leaves reset.
     - ``make enable-counts`` on both reset runs

Speed grade (release 4.0)
-------------------------

The speed-grade plan (block specification, Speed grade, with the rest of
the block specification) was read with the requirements alone by a
reviewer who had no part in it, after the measurement of release 3.0 at
6.66 ns and the first trials (``t1`` to ``t4``) and before the release
layout. Its first version gave expected gains by stage in place of the
trials' figures. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An earlier clock for a register group helps the stage that launches
       from it and costs the one that captures into it; the plan counted
       only the gains, left out the macro clock pins behind the moved
       trunk, and projected M1 at 0 while the moved current captures could
       take it to about +0.10 ns.
     - high
     - The expected gains were replaced by the trials' measured setup of
       every group after the last flow step. The macro clock pins hang
       below the same trunk buffers as their captures and moved with them:
       M1 is +0.464 ns and V1 +0.388 ns in ``t4``.
     - ``make stage-history`` on runs ``t1`` and ``t4``; ``make
       clock-report``'s macro table; sign-off setup at 6.66 ns
   * - T2
     - The slowest macro's read stage leaves 6.66 - 0.22 - 5.72 - 0.46 =
       0.26 ns before the derate on its clock paths, so +0.15 ns looked out
       of reach there, and the rejection of a macro offset used slack
       before repair.
     - high
     - Measured after repair, every macro's read stage has at least +0.39
       ns at 6.66 ns (the wire to its capture register is short and the
       two clock paths share all but their leaves), so no macro needs an
       offset; the plan states the measured figures.
     - ``make clock-report`` (macro table, output rows, at the slow
       corner); sign-off setup of run ``t4`` and the release runs
   * - T3
     - The clock budgets were set for 7.27 ns: a macro pin 0.3 ns late
       with its captures 0.075 ns early passes them and fails V1 by 0.1 to
       0.3 ns at 6.66 ns, and 2.5 ns of insertion is 0.25 ns of derate.
     - medium
     - Insertion under 2.0 ns, register spread and every macro clock pin
       within 0.15 ns of the register mean, at each corner.
     - ``make clock-report``, seen to fail on run ``t1``'s tree (spread
       0.253 ns)
   * - T4
     - The clock ECO's thresholds of 0.08 ns leave two groups at +0.079
       and -0.079 ns, a spread of 0.158 ns, and the ECO is timed at the
       slow corner alone.
     - medium
     - The threshold is 0.05 ns; the late side is held by the trunk copies
       in the clock-tree script (run ``t3``), and the spread is checked at
       both corners.
     - ``make clock-report`` at the slow and fast corners on the release
       layout
   * - T5
     - The trunk's late loads were placed in channels C and A, while the
       registers behind them were said to include banks 2 and 3's
       captures in channel B.
     - medium
     - The plan names each trunk load's place and the registers that its
       net reaches (the buffer in channel C drives out to the east face
       and back into channel B).
     - ``scripts/clock_branches.tcl`` and ``.py`` on release 3.0's cts and
       route databases (release 4.0 record)
   * - T6
     - Release 3.0's -0.306 ns at 6.66 ns is its own +0.304 ns less the
       0.61 ns cut; its timing ECO had already repaired the routing loss,
       so the gains do not add and the two fixes mainly save ECO cells.
     - medium
     - The plan says so and gives run ``t1`` (release 3.0's flow at 6.66
       ns, +0.217 ns at sign-off, 672,313 um2) as the base, with the
       fixes' measured effect against it.
     - runs ``t1``, ``t3``, ``t4``
   * - T7
     - The SRAM-input hold ECO, timed at the fast corner alone, adds a
       delay cell of 0.3 ns at the slow corner to SRAM inputs under 0.15
       ns of hold, while macro-input setup was +0.117 ns at 6.66 ns.
     - medium
     - No change: after the hold ECO the macro inputs keep +0.676 ns of
       setup at 6.66 ns in ``t4``, because the repair at 6.66 ns gave the
       address paths 0.6 ns more than release 3.0 had.
     - ``make stage-history`` (final column, macro inputs); sign-off setup
   * - T8
     - The plan named no sign-off configuration at 6.66 ns.
     - medium
     - ``signoff/vpa150.toml`` (limits at 6.66 ns) and
       ``signoff/vpa.toml`` (7.27 ns), both run by ``make signoff``.
     - the release runs
   * - T9
     - The plan took the stage floor as 55% of 6.66 ns (3.66 ns), while the
       same layout must give 4.0 ns at 7.27 ns.
     - low
     - The floor is 4.0 ns for the layout.
     - ``make stage-balance-137`` (own check at 7.27 ns) beside ``make
       stage-balance-final``
   * - T10
     - The power figure had no source.
     - low
     - It rests on release 3.0's 48.65 mW (run ``signoff-3.0``), scaled by
       the clock; the release runs measure it at both clocks.
     - sign-off's power at 6.66 ns (goal ``power_mw`` in
       ``signoff/vpa150.toml``) and at 7.27 ns
   * - T11
     - The path splits did not add up without the reconvergence credit,
       and the stage table left out 1,164 endpoints (clock gate enables,
       recovery checks, others).
     - low
     - A CRPR column and every group are in the tables
       (``scripts/stage_slack.py``).
     - ``make stage-history``
   * - T12
     - The utilization of the fixed core after a larger synthesis was not
       stated.
     - low
     - It is stated: 52.3% at the floorplan in ``t4`` (52.3% in release
       3.0).
     - ``make utilization`` (CI)

Small outline (release 5.0)
---------------------------

The small-outline plan (block specification, Small outline, with the rest
of the block specification) was read with the requirements alone by a
reviewer who had no part in it, before the first layout of the derivative.
The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``u_cmd`` and ``u_coef`` close the strips' east ends below Metal5:
       the north strip lies wholly inside ``u_cmd``'s height and the south
       strip inside ``u_coef``'s, so every net of a strip cell leaves over
       a macro on Metal5 or through the 15.5 um beside the wall; a strip
       cell 300 um from a lane cell is at least 913 um away by route, and
       the strip wires of release 4.0 move into the channels (Metal3 at the
       east face 82%, not 46.8%).
     - high
     - Both macros stand 60 um east of the wall's east face
       (``ARRAY_MACRO_GAP``), which opens each strip to the array, and the
       strips are capped at 30% (20% in release 4.0, 40% in the first
       plan). The first trial (``s1``, strips at 40%, no gap) showed the
       fault: 1,948 gcell edges over capacity, the tightest over
       ``u_coef``; with the gap (``s3`` and later) global routing had no
       overflow.
     - global route overflow and congestion map of trials ``s1`` and
       ``s3``; ``make check-floorplan`` (macro places)
   * - D2
     - Registers in the strips get their clock across the closed boundary
       of D1, about nine times a gate's wire budget, and the clock ECO
       cannot make a late register earlier.
     - high
     - The strips open onto the array through the 60 um gap (D1) and are
       capped at 30%; the spread is measured after routing on every trial,
       and the layout's latest registers are not in the strips (0.109 ns in
       ``s13``).
     - ``make clock-report`` on each trial (spread, latest branches)
   * - D3
     - Setup by stage at placement uses placement parasitics, which do not
       see the routes around the macros, so it cannot show the strip cells'
       loss before routing.
     - medium
     - The strip decision is taken at global route, on its parasitics and
       overflow, and the stage table is read after global route and after
       routing (``make stage-history``).
     - ``make stage-history`` (groute column)
   * - D4
     - The free-track counts fit a 0.42 um pitch, while the platform's
       track file puts Metal3 and Metal5 at 0.48 um, which would give 583
       tracks where the plan counts 650 and 667.
     - medium
     - No change: the floorplan script makes its own tracks at 0.48 um in
       x and 0.42 um in y on Metal1 to Metal5, and the counts come from the
       layout DEF's TRACKS (``scripts/boundary_demand.py``).
     - run ``demand-4.0``
   * - D5
     - The last resort (``u_coef`` under the wall's south end) takes both
       strips and leaves the array at 71.6%, no better than the step
       before it.
     - medium
     - Dropped from the plan.
     - none needed
   * - D6
     - Release 4.0's sign-off spread of 0.152 ns came from a spare flop on
       a free leaf; the derivative keeps such leaves, so sign-off's figure
       can miss 0.15 ns again while the own table of the functional
       registers passes.
     - high
     - The own report tables the spare flops apart (a metal-only change
       that uses one times it then) and prints the spread with them;
       sign-off's ``clock_skew_ns`` is recorded beside it.
     - ``make clock-report`` (spare table); sign-off's ``clock_skew_ns``
   * - D7
     - The derivative's target names the slow corner alone, where release
       4.0's bar holds the spread at each corner.
     - medium
     - The spread is held at each corner, as before.
     - ``make clock-report`` (both corners)
   * - D8
     - "As many TopMetal2 rows as the height holds" gives eight rows in
       1,096.2 um, not seven, and nine in release 4.0's die, not eight.
     - low
     - The rule is one row for each full 150 um of the die's height,
       centred on it, which gives release 4.0's eight rows and the
       derivative's seven; ``scripts/power_sources.py`` states it.
     - sign-off IR drop; ``make power-sources-check``
   * - D9
     - The out_valid clock-to-output measure needs the routed views, so it
       is not early, and compares only where the arc starts.
     - low
     - The port timing is also read on the global-route database, and the
       hand-off's port arcs are held to the budgets by group.
     - ``make port-latency`` on the global-route database; ``make
       port-arcs LAYOUT=vpa_small``

Memory self-test (base revision 6.0)
------------------------------------

The memory self-test plan (block specification, Memory self-test, and the
interface's ``TEST`` packet and memory test beat, with the rest of both
documents) was read with the requirements alone by a reviewer who had no
part in it, before the RTL was written. The reviewer also read the kit's
datasheets, Liberty, LEF and models of the four macros. No finding was of
high severity. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The power estimate of the test takes writes at the read energy. The
       Liberty's write energy is 63.4 pJ (bank), 50.5, 48.4 and 33.5 pJ
       against the reads' 49.6, 39.1, 37.8 and 26.0 pJ, and half of the
       operations are writes, so the macros average 44.2 mW at 137.5 MHz and
       48.2 mW at 150 MHz, not 38.7 and 42.2; with the plan's other terms the
       test reaches 60.5 mW at 150 MHz. The crossbar term was overcounted,
       since every read of an element returns the same word.
     - medium
     - The estimate is rebuilt with write energies. The first trial of the
       test (run ``testpower-t6``, an operation on every cycle) measured
       58.2 mW at 137.5 MHz (macros 44.2 mW), about 63.5 mW at 150 MHz, so
       the finding held; the test now makes an operation every second cycle
       (13,317 cycles), which halves the macros' share.
     - the test's power configuration on each layout
   * - B2
     - The plan routes the BIST nets between channels over the blocked gaps
       on Metal4 and Metal5, but the macros block Metal1 to Metal4, the gaps
       are blocked and Metal5 carries the straps over the macros, so no
       north-south route exists inside the wall; ``u_cmd`` and ``u_coef`` lie
       across the array.
     - medium
     - The nets run north-south in the west column on Metal4 and enter
       channels A, C and B from their west ends, like the write data, and
       reach ``u_cmd`` and ``u_coef`` across the array.
     - global route overflow and congestion map of each trial
   * - B3
     - Four shared registers (data and mask, even and odd) each reach 232
       pins across the eight macros, against the bar of 32 sinks for a
       broadcast register, counted through buffers.
     - medium
     - Each macro gets its own copy of the four registers (32 flops in all),
       so a register drives 32, 24 or 16 pins of one macro, and the placer
       can put the copies in the macro's channel.
     - ``make broadcast-fanout``; the BIST nets' fan-out in the routed layout
   * - B4
     - The derivative's clock ECO delays an early macro by a buffer in front
       of the leaf that drives ``A_CLK``; a BIST gate hung on the parent net
       of that leaf keeps its arrival, so ``A_BIST_CLK`` ends about 0.13 ns
       before ``A_CLK``, past the 0.10 ns budget, and the parent net may have
       no room for a ninth load.
     - medium
     - A delay on a macro's clock goes on the branch that feeds both the
       ``A_CLK`` leaf and the BIST gate, and the clock report holds each pair
       within 0.10 ns.
     - ``make clock-report`` on each layout
   * - B5
     - Sign-off times test reads from ``A_CLK`` alone, and the plan only
       lists how late ``A_BIST_CLK`` is: a read stage at +0.17 ns at 6.66 ns
       passes the bar, and with ``A_BIST_CLK`` 0.09 ns late the test read has
       +0.08 ns unseen.
     - medium
     - ``make clock-report`` subtracts the derated lateness of ``A_BIST_CLK``
       from the worst slack of paths from each macro's ``A_DOUT`` and fails
       below the layout's setup bar.
     - ``make clock-report`` on each layout
   * - B6
     - The Small outline target table still holds the derivative to release
       4.0's 673,422 um2, while the plan uses 693,625 um2; 665,272 + 9,400
       um2 would exceed the former.
     - medium
     - The derivative's goal and table take the issue's 693,625 um2.
     - sign-off goal ``cell_area_um2`` of ``signoff/vpa_small.toml``
   * - B7
     - Counts and hold figures are wrong: 232 pins for each data or mask
       value, not 464; 32, 24 or 16 pins a macro, not 116; BIST hold needs up
       to 0.64 ns (address) at the fast corner, not 0.41.
     - low
     - The figures are corrected, and the hold cells sit at the root of each
       tree, sized for its earliest pin.
     - ``make sram-hold`` on each layout
   * - B8
     - M6's write of zeros with the odd mask writes 0 onto odd bits that hold
       0, so no odd bit changes while its even neighbour is held, and an odd
       mask pin stuck at 0 is found only by the march.
     - low
     - M6 becomes: write ones with the even mask, read; write even 0 and odd
       1 with the odd mask, read; write zeros with the even mask, read. It
       finds all four stuck mask faults alone and moves each parity while the
       other holds; the memories end at 0xAAAA..., which the interface
       states.
     - fault runs of the memory test bench (mask pins stuck at 0 and 1 on
       both parities)
   * - B9
     - In a scan capture (``test_mode`` high, ``scan_en`` low) ``A_BIST_EN``
       and ``A_BIST_MEN`` take scan-loaded values and could switch or enable
       the macros' test port.
     - low
     - Both are held low while ``test_mode`` is high; the test runs with
       ``test_mode`` low.
     - the four-state check and the scan flush; the memory test bench's test-
       mode run
   * - B10
     - About 125 new flops on ungated leaves would add about 1.1 mW to the
       workload.
     - low
     - The controller and its result registers sit behind their own clock
       gate, open only from the request to the result beat, and the gate
       count rule holds it shut in every functional run.
     - ``make gate-counts``; workload power of each layout
   * - B11
     - The compare's AND and OR trees add two loads to each capture register
       output, which starts the V2 stage.
     - low
     - Not taken: a compare bit by bit (one XNOR a bit, then an AND) was
       tried in trial ``t6-2`` and cost about 4,000 um2 more than the AND
       and OR of each parity, with the block already at its area limit;
       the AND and OR stay, and V2's setup is watched on every layout.
     - stage balance and setup of V2 on each layout
   * - B12
     - The interface's table of requests that meet has no row for a reset
       during a test or a ``TEST`` during a load, and the wait after a test
       is stated imprecisely.
     - low
     - The rows are added, and a packet during a test waits until the beat is
       in ``out_data`` and the FIFO is empty.
     - interface, Requests that meet; the memory test bench

Area recovery (base revision 7.0)
---------------------------------

The area recovery plan (block specification, Area recovery) was read
against the rest of the specification, the interface, the verification
plan and the release 6.1 RTL by a reviewer who had no part in it, before
the RTL change was committed. The reviewer also built a sequential
equivalence proof of the 6.1 memory test controller against one with A2
to A5, which passed for free requests, resets and compared data with
``scan_en`` low, and failed on three planted errors (the checked address
taken from the word counter, the expected value taken one edge early and
a wrong six-bit slice); its files are not kept. No finding was of high
severity:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A1's saving was measured on the 6.1 RTL; the 7.0 text draws the
       cells anew, and the plan's margin of about 1,500 um2 is smaller than
       a unit's move between draws.
     - medium
     - A1 is measured on the 7.0 RTL at both efforts, and the kept draw is
       the one the synthesis log names; the highest effort is named as the
       next step.
     - runs ``synth-7.0`` and ``synth-7.0-medium``; ``make utilization``
       and ``make check-floorplan`` on both layouts in CI
   * - C2
     - Tries with seeds above 0 write stage files that name fewer nets, so
       equivalence proofs may stay open.
     - medium
     - The kept draw is proved by ``make equiv`` before it is adopted, and
       sign-off's equivalence and RTL checks run on it.
     - ``make equiv`` (CI); sign-off's ``equiv`` and ``rtl`` checks of the
       release run
   * - C3
     - A1 re-optimizes the whole block, including the logic that sets the
       timing at 6.66 ns, and the plan offers only synthesis's estimate.
     - medium
     - A1 is described as block-wide with a risk table, and both layouts
       are laid out through routing on the 7.0 netlist before the RTL is
       committed.
     - the layout trials of the record of release 7.0; ``make
       clock-report`` and ``make sram-hold`` on both layouts
   * - C4
     - The benches without faults give every fail flag and first address
       as 0, so they cannot see an error in A2 to A4, and every copy holds
       the same value, so no bench sees A5's mapping.
     - medium
     - A2 to A5 are judged by the memory test bench's fault runs, both
       mutant draws and the equivalence proof above; the routed layout is
       read for each channel's copy driving its two macros alone.
     - memory test bench (``memory_faults``); sign-off's mutant checks of
       ``signoff/vpa.toml`` and ``signoff/vpa_changed.toml``
   * - C5
     - A5 reverses row B3 without saying so, and B3's cover never counted a
       BIST register; a shared register launches into two macros with BIST
       clocks of their own, so hold cells sized for one macro may not clear
       the other.
     - low
     - B3's reversal and its reason are stated in the plan and in Pins and
       wires; the 64-sink nets are held by sign-off's electrical checks, and
       the root's hold cells are sized for the earliest pin of both macros.
     - ``make sram-hold``; ``make clock-report``; sign-off's electrical
       checks
   * - C6
     - Several figures of the account were wrong: an address bit reaches 8
       BIST pins, not 64; the draw moved units by under 1%, not 2%; the
       plan's 18,000 um2 already held the buffer trees; base revision 6.0
       counted 155 registers where 171 were built; A2's hold of two edges
       is true of the address and data registers, not of the enables.
     - low
     - The account is corrected, and the 9,514 um2 split into its causes.
     - ``make area-table``
   * - C7
     - The plan did not say what changes at hand-off and in the spare cells.
     - low
     - New timing views and scan-chain definitions are stated, with new
       scan patterns; the spare plan is kept and its groups placed again.
     - ``make port-arcs``, ``make view-check``, ``make spare-report``
