First routed layout
===================

Runs: ``make final`` and ``make signoff-timing`` (``--only slack,electrical``)
on the placed design of the commit that sets ``LANES_PER_ROW`` to 3, with the
clock tree, global route, detailed route, ECO and fill stages as first written.
Four threads.

Timer without wires
-------------------

The first detailed route came out clean (0 router violations, 0 antenna
violations), but its report showed hold misses of up to 0.68 ns into the
SRAM data inputs at the slow corner, where the global route had shown
+0.24 ns. The path from ``u_west_port.write_hold[97]`` to
``u_cur1.u_macro/A_DIN[33]`` ran over 2,328 um of wire, yet the extracted
net read 0.00 pF of wire capacitance. The router's extraction is handed to
the timer only through a SPEF file or with ``-for_timing``, so that report
timed the routed design with no wires at all. Every extraction in the flow
now uses ``-for_timing``.

The same look showed that no hold buffer was a delay cell: the setting that
bars latches (``sg13g2_dl*``) also barred ``sg13g2_dlygate4sd*``. The next
runs named the latches alone, which let slew repair use delay cells as
buffers too (see the record of the whole sign-off). Since then the delay
cells are freed only for the hold repairs.

Sign-off timing
---------------

The rerun with both fixes reached the final stage at +0.062 ns setup and
+0.107 ns hold in the flow's own timing. Sign-off read it worse::

    FAIL  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew13903/X 322.7 fF (at most 300)
    FAIL  slack        38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.10367 ns (at least 0),
        bank_capture[1].v1_row_part[45]$_DFF_PP0_/Q to motion_slice[0].u_motion.m2_difference[62]$_DFF_PP0_/D;
        5 of 9345 endpoints miss, by 0.2219 ns in all

The failing path is the alignment into M2. One ``sg13g2_nand2_1`` drove
221 fF of routed wire with a 2.05 ns edge and took 1.60 ns, and an
``sg13g2_inv_1`` ahead of it drove 173 fF in 0.92 ns. The library's slew
limit (2.5 ns) let both stand through every repair. Sign-off also extracts
12% more wire capacitance at the slow corner than the flow's nominal rules,
which is why the last 0.17 ns and the two loads near 300 fF showed only
there.

Fixes for the next run: a flow-only slew limit of 0.75 ns on data nets
(``DATA_MAX_SLEW``, set after the mode is read and never written into the
committed constraints), repair at global route with 15% slew and load
margins and 0.15 ns of setup margin, and an ECO setup margin of 0.2 ns.

======================  =========  =========  ========  ========
Figure (func)           global     detailed   ECO and   sign-off
                        route      route      final
======================  =========  =========  ========  ========
setup, slow (ns)        -0.729     -0.152     +0.062    -0.104
hold, slow (ns)         +0.269     +0.103     +0.186    n/a
hold, fast (ns)         +0.098     +0.062     +0.107    +0.096
cells (no fill)         42,342     42,343     42,373
======================  =========  =========  ========  ========

Not checked in this run: everything outside ``slack`` and ``electrical``.
