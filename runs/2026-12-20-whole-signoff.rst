Whole sign-off and the N-well rule
==================================

Runs: ``make signoff`` on the routed layout of the second route, then the
same after the fix below with ``SIGNOFF_FLAGS=--record``. Four threads.

First run
---------

The first whole run took 25 minutes. 29 checks passed (timing, electrical,
clocks, routing, antenna, LVS, power, IR drop, equivalence, bench, mutants,
gate simulation and the rest), and two failed::

    FAIL  drc          3 of 4 items passed, 1477 s
      fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (887.24, 651.30) in vpa, (102.84, 651.30) in vpa,
        (887.24, 573.34) in vpa and 1 more
    ERROR record       0 of 1 items passed
      error run: runs/signoff.csv has no row for vpa: run once with --record, and commit it
    figures: synth_cells=33882 cell_area_um2=6.4733e+05 wire_length_um=3.0382e+06
      power_mw=68.253 setup_slack_ns=0.38237 hold_slack_ns=0.093954

The IR drop at the workload's 68.3 mW, fed at the 192 assumed TopMetal2
crossings of each rail, was 0.74 mV on VDD (0.06%) and 2.0 mV on VSS
(0.17%), against the 3% limit.

The four markers lie at the corners of ``u_cur0`` and ``u_cur1`` that face
channel C, on both short sides of the memory wall. The floorplan's halo
covers only the pin edge over the macro's own width, so row cells and fill
abutted the macros' short sides (``hold17091`` ended at x = 102.72, the
macro's west edge, and a ``sg13g2_fill_4`` beside it), and their N-well came
within 1.8 um of the macro's N-well at the corner.

Fix
---

The placement now blocks a 2 um strip along both short sides of every
macro, over its pin halo too (``MACRO_SIDE_HALO``). After the rerun no cell
or fill instance stands within 2 um of a macro's side. The strips cost
nothing measurable in timing. The detailed route took 762 s instead of
317 s, with 49 gcell edges over their free tracks after the global-route
repair instead of 21, and ended with no violation.

===========================  ===========  ===========
Figure                       first run    after fix
===========================  ===========  ===========
flow setup, slow (ns)        +0.425       +0.440
flow hold, fast (ns)         +0.103       +0.099
cells (no fill)              43,435       44,194
cell area (um2)              647,327      662,795
NW.b1 markers                4            0
===========================  ===========  ===========

Second run
----------

The whole run after the fix, with ``--record``, took 24 minutes and gave::

    PASS  drc          3 of 3 items passed, 1469 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=33882 cell_area_um2=6.6279e+05 wire_length_um=3.0759e+06
      power_mw=69.596 setup_slack_ns=0.59584 hold_slack_ns=0.099197
    SIGNOFF PASS vpa: 30 passed; not applicable: frozen, rebuilt, levels, record

=========  ================  ===============  ==============
Mode       Corner            Setup WNS (ns)   Hold WNS (ns)
=========  ================  ===============  ==============
func       slow_1p08V_125C   +0.596           +0.301
func       typ_1p20V_25C     +1.711           +0.202
func       fast_1p32V_m40C   +1.815           +0.099
shift      slow_1p08V_125C   +14.043          +0.359
shift      typ_1p20V_25C     +16.383          +0.202
shift      fast_1p32V_m40C   +17.709          +0.099
=========  ================  ===============  ==============

No endpoint misses in any mode or corner, so every total negative slack is
zero. The other figures of that run:

=================================  =====================================
Figure                             Value
=================================  =====================================
placed cells (no fill)             44,194 (33,882 synthesized)
utilization                        56.7% (cells and macros over the core)
wire length                        3.08 m, 342,742 vias
router and deck violations         0 and 0
clock latency, slow corner         1.84 ns, slew 78 ps at typical
clock skew, port skew              0.326 ns, 0.135 ns
power (workload, typical)          69.6 mW, 7.2 mW of it in the clock
IR drop, worst rail                1.05 mV (0.087%)
=================================  =====================================

Delay cells held to hold repair
-------------------------------

After that run the placement's floorplan check (``make check-floorplan``)
failed on a scan chain::

    MISS chain 1 does not reach scan_out[1]: 0 scan inputs on net u_west_port.write_hold\[102\]
    MISS 25 scan flops are on no chain
    914 passed, 3 failed

The chain was whole, but ``write_hold[102]`` drove its successor through a
``sg13g2_dlygate4sd3_1`` that slew repair had taken for a buffer, once the
setting for the first routed layout let every step use delay cells. The
check follows buffers and inverters only. The delay cells are barred again
and freed only around each hold repair (``repair_hold`` in the flow), and
the check then passed (918 passed, 0 failed). The third whole run, with
``--record``, on that layout::

    PASS  drc          3 of 3 items passed, 1507 s
    figures: synth_cells=33882 cell_area_um2=6.6016e+05 wire_length_um=3.0218e+06
      power_mw=69.905 setup_slack_ns=0.423 hold_slack_ns=0.056393
    SIGNOFF PASS vpa: 30 passed; not applicable: frozen, rebuilt, levels, record

=========  ================  ===============  ==============
Mode       Corner            Setup WNS (ns)   Hold WNS (ns)
=========  ================  ===============  ==============
func       slow_1p08V_125C   +0.423           +0.120
func       typ_1p20V_25C     +1.709           +0.079
func       fast_1p32V_m40C   +1.815           +0.056
shift      slow_1p08V_125C   +14.221          +0.345
shift      typ_1p20V_25C     +16.453          +0.196
shift      fast_1p32V_m40C   +17.722          +0.101
=========  ================  ===============  ==============

Placed cells 43,957 without fill (660,157 um2, 56.6% with the macros),
3.02 m of wire, clock latency 1.81 ns at the slow corner, clock skew
0.282 ns, port skew 0.130 ns, 69.9 mW, and an IR drop of 1.13 mV (0.094%).
The detailed route took 139 s. The ECO stage added 263 hold buffers and
ended at +0.038 ns of hold in the flow's timing, under its own 0.05 ns
margin, which sign-off read as +0.056 ns. ``doc/layout.png`` is this run's
routed layout, and ``2026-12-20-congestion.png`` its placement's wire
demand. ``runs/signoff.csv`` holds this run's main figures.

Not checked: the density rules (the deck's note says so), the inside of the
four SRAM macros, which the decks and LVS take as black boxes, and 30 of the
15,284 compare points of the RTL check, which rest on random simulation
instead of a proof. The equivalence and RTL checks compare with ``scan_en``
low only. Current density is not judged by sign-off, and the flow did not
check it either.

make signoff
------------

``make signoff`` then ran the whole command on the same layout, with
``runs/signoff.csv`` committed, and the nine own checks after it. The first
such run failed only the faults check::

    FAIL  faults       2 of 3 items passed, 72 s
      fail cut_scan_input: the command exited with 0 and did not print '7 passed, 1 failed'
    PASS  record       16 of 16 items passed, 0 s

The scan flush had just been changed to rebuild its netlist on every call,
so that it could take the routed layout, and the rebuild overwrote the cut
scan input that the fault plants. The netlist now lives in a folder named
after the layout it comes from and is rebuilt only when that layout
changes. ``--only faults`` then passed 3 of 3, and the next ``make
signoff`` (commit ``c229dd4``, the layout unchanged) gave::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS vpa: 31 passed; not applicable: frozen, rebuilt, levels
    sign-off: SIGNOFF PASS vpa: 31 passed; not applicable: frozen, rebuilt, levels
    9 passed, 0 failed

A clean clone rebuilt the final layout bit for bit (the DEF's contents and
the final stage's report agree), so the committed files give this layout.
