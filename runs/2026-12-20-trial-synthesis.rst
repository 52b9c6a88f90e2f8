Trial synthesis and the lane count
==================================

Run: ``make synth`` at 7.27 ns, slow corner, registers kept, on the RTL of
the commit that adds the top (``LANES_PER_ROW`` = 2), and the same script on
a copy of the RTL with ``LANES_PER_ROW`` = 3.

The plan sets the lane count from the first synthesis: the value whose cell
count comes nearest the 31,000-cell estimate wins. The counts are the
synthesis tool's own, before scan flops, the clock tree and repair buffers.

=================  ======  =========  =============  ==================
``LANES_PER_ROW``  Cells   Registers  Area (um2)     Distance to 31,000
=================  ======  =========  =============  ==================
2                  26,815  3,677      993,047        4,185
3                  33,991  4,364      1,088,624      2,991
=================  ======  =========  =============  ==================

The areas include 594,039 um2 of macros. One lane is about 3,250 cells and
one motion unit about 3,050, so a step of L adds two lanes and about 7,200
cells.

Decision: ``LANES_PER_ROW`` = 3, six lanes. The bench passes all eleven runs
with six lanes, and the workload gives 2,718 cycles a macroblock against
3,819. The size limit of the specification (62,000 cells) is far away.
