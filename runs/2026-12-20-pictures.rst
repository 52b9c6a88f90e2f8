Pictures of the final layout by unit and by router congestion
=============================================================

Runs: ``make units-image`` and ``make congestion-map`` on copies of the final
DEF and database of the passing sign-off layout (run ``signoff-5``, flow of
commit ``9429086``), and three placement runs from the floorplan database of
the same flow in a scratch folder, with a copy of ``flow/place.tcl``. Four
threads.

Cells by unit
-------------

``2026-12-20-units.png`` is drawn by ``flow/unit_image.py`` from the final
DEF. Synthesis flattened the netlist, so only registers, clock gates, tie
cells and the tree's buffers keep the hierarchy in their names. Each unnamed
cell takes the unit of most of the cells that it feeds, and failing those,
of its drivers. Logic that sees no register but the window-row capture
registers and the byte selects (``v1_byte``, ``v1_afmt``, ``m1_pair``) is
drawn as crossbar and alignment. Buffers and delay cells that feed only macro
pins are drawn with the capture registers. A unit's main area is the largest
joined group of 50 um bins that hold at least 10% of its fullest bin.

==========  =====  =======  =========================
Unit        Cells  Outside  Main area (um)
==========  =====  =======  =========================
west port   2,619      297  x 0 to 200, y 50 to 1200
sequencer   2,580      113  x 450 to 1550, y 850 to 1250
lane 0      2,921      242  x 200 to 800, y 0 to 200
lane 1      2,862      170  x 850 to 1500, y 100 to 350
lane 2      2,811      126  x 1250 to 1700, y 350 to 550
lane 3      2,876      188  x 1250 to 1800, y 750 to 1000
lane 4      2,809      124  x 1300 to 1800, y 150 to 400
lane 5      2,852       70  x 1350 to 1750, y 550 to 850
motion 0    2,064      531  x 300 to 900, y 1050 to 1200
motion 1    1,825      202  x 900 to 1250, y 300 to 600
comparator    460      235  x 1100 to 1250, y 400 to 500
east port   2,156      383  x 1550 to 1850, y 50 to 950
crossbar    8,194      868  x 900 to 1450, y 500 to 1000
==========  =====  =======  =========================

The macro-pin cells (4,027), the clock tree and gates (1,379) and the reset
and scan-enable buffers (1,506) are spread by design. Lanes 0 to 2 (row 0)
are drawn in blues and lanes 3 to 5 (row 1) in greens.

The group south-west of ``u_bank3``
-----------------------------------

The cells south of ``u_bank3`` and west of ``u_coef`` (x 90 to 895 um,
y 0 to 170 um) are mostly lane 0: 2,756 of the 3,208 cells there, out of
lane 0's 2,921. They include 226 of its registers (``v2_x``, ``v2_y``,
``v2_z``, ``v3_value``, ``v3_accumulator``, ``v4_value``, the stage controls
and 12 bits of its ``issue_vop`` copy) and its four stage clock gates, so
they hold its multiplier, accumulator and rounding, stages V2 to V4.
Traced back through buffers, the nets into the group come from the crossbar
(operand A, 16 nets), from lane 0's own V1 logic, which stays in the array
beside its V1 registers (16 nets), and from the sequencer's command register
into lane 0's copy of the issued operation (10 nets). Out of the group go 19
nets to the east port. The strip also carries the west port's write
data (23 nets from ``u_west_port.write_hold``), which reach the only macro
pins in the group's nets, 15 of ``u_coef`` and one of ``u_bank3``. No port
is reached but ``scan_en``.

The group does not belong there. Its operands arrive at the wall's east face
and above ``u_coef``, and its result goes to the east column, so it sits
100 to 800 um west of its inputs and over 1,000 um from the east port. The
floorplan gives the rows north and south of the memory wall no content, and
global placement filled them: lane 0 the south strip and motion unit 0 (1,593
cells) the north strip. Timing at placement did not suffer (lane 0's V2
slack is +0.848 ns, the other lanes +0.790 to +0.936 ns). The router's worst
gcells lie where the north strip joins the array, between ``u_bank0`` and
``u_cmd``.

A density cap of 20% on both strips during global placement moves both units
into the array. It goes into ``flow/place.tcl`` ahead of the first global
placement, and the loop that frees the channel guides removes it before
detailed placement::

    set wall_west [expr {round(($CORE_MARGIN_X + $WEST_COLUMN) * $dbu)}]
    set wall_east [expr {round(($CORE_MARGIN_X + $WEST_COLUMN + $WALL_WIDTH) * $dbu)}]
    set wall_bottom [$core yMax]
    set wall_top [$core yMin]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMax] <= $wall_east} {
            set wall_bottom [expr {min($wall_bottom, [$box yMin])}]
            set wall_top [expr {max($wall_top, [$box yMax])}]
        }
    }
    foreach {bottom top} [list [$core yMin] $wall_bottom $wall_top [$core yMax]] {
        set strip [odb::dbBlockage_create $block $wall_west $bottom $wall_east $top]
        $strip setMaxDensity 20
    }

On this floorplan the strips are x 94.8 to 894.8 um, y 3.78 to 170.36 um and
y 1,054.2 to 1,220.94 um. Placement from the same floorplan database, seed
1, before and after (``2026-12-20-units-strip-cap.png``). The global routes
of the table ran with the platform's wire values:

=============================================  ===============  ===============
Figure                                         As placed        Strips capped
=============================================  ===============  ===============
worst setup slack, slow corner (ns)            +0.790           +0.884
stage V5 slack (ns)                            +1.012           +1.397
instances                                      39,840           39,826
half-perimeter wire, global placement (um)     2,642,426        2,521,843
cells in the south strip (of lane 0)           3,110 (2,744)    276 (0)
cells in the north strip (of motion unit 0)    2,728 (1,600)    747 (0)
gcell edges over the adjusted capacity         1,119            930
tracks over the adjusted capacity              1,846            1,339
gcells over in the fuller direction            565              716
worst gcell on one layer                       167% (Metal2)    129% (Metal3)
=============================================  ===============  ===============

Every stage stays above the 4.0 ns floor (V2 is the longest, 6.166 ns). With
the cap, the congestion gathers at the exits of the channels into the array
instead of the corner by ``u_cmd``, and 552 sequencer cells stay in the north
strip. A region for the lanes and motion units was tried first and stopped
placement: the placer closes a region that holds cells to every other cell,
and the 2,044 named cells of those units left the unnamed logic 379,418 um2
of rows for 391,949 um2 of cells.

Router congestion
-----------------

``2026-12-20-router-congestion.png`` is drawn by ``flow/congestion_map.py``
from the gcell capacity and usage that the router holds after
``flow/congestion_map.tcl`` routes the final placement again with the flow's
layer adjustments (19 s). On a routed database the router keeps the detailed
wires and returns in 0.6 s with no new route, so the script drops them in
memory first. 1,425 gcell edges exceed the adjusted capacity by 2,388
tracks, and all of them have free tracks. The route is timing-driven, so it
follows the estimates of ``flow/load.tcl``. With the platform's wire values
alone, before the load script took the extraction rules, the same route gave
1,436 edges by 2,400 tracks.

The usage that the router holds counts the tracks that the layer adjustment
keeps free (an empty gcell of the south strip reads 10 of 15 tracks on
Metal2, 9 of 17 on Metal3, 3 of 17 on Metal4 and Metal5), so above 100% a
gcell is over the adjusted capacity. Layers that a macro blocks are left out
over it, and Metal5 over the macros is shown.

======  ===========  ============  ===========  ==========================
Layer   Direction    Gcells over   Tracks over  Worst gcell
======  ===========  ============  ===========  ==========================
Metal2  vertical     666           1,032        167%, x 885.6, y 1,051.2
Metal3  horizontal   338           787          153%, x 878.4, y 1,065.6
Metal4  vertical     240           290          118%, x 7.2, y 662.4
Metal5  horizontal   140           249          129%, x 900.0, y 1,101.6
======  ===========  ============  ===========  ==========================

The worst gcells are in the gap between ``u_bank0`` and ``u_cmd``, through
which the north strip reaches the array. The west column beside ``u_cur0``
and the wall's east face beside the current-row channel follow. On the
global-route database, with the platform's wire values, the script found
1,433 edges over by 2,365 tracks. ``2026-12-20-congestion.png`` (RUDY) stays as the picture of the second
route, and ``make final`` still draws RUDY until the flow takes up the map.

Not checked
-----------

The strip cap ran through placement only. Clock tree, routing, hold repair
and sign-off were not run with it, and the 20% value was not varied. The
unit of an unnamed cell is inferred from its connections, so a cell that
feeds several units counts for the one it feeds most. The map is not yet
drawn by the global-route stage.

Layout of run ``signoff-6``
---------------------------

With the strip cap in the flow (commit ``d8f3175``) and the new clock tree,
``make units-image`` and ``make congestion-map`` were run again on the final
layout of run ``signoff-6``: ``2026-12-20-units-signoff-6.png`` and
``2026-12-20-router-congestion-signoff-6.png``. Lane 0 now lies in the
array (x 1,050 to 1,550 um, y 200 to 400 um) with 146 of its 2,874 cells
outside that area, and motion unit 0 at x 850 to 1,300 um. The rows north
of the wall hold 413 sequencer cells at the capped density. The router's
own congestion::

    layer Metal2 vertical over 199 excess 218 worst 120% (18/15) at x 79.2 y 554.4
    layer Metal3 horizontal over 413 excess 815 worst 135% (23/17) at x 871.2 y 590.4
    layer Metal4 vertical over 82 excess 85 worst 111% (20/18) at x 79.2 y 561.6
    layer Metal5 horizontal over 216 excess 279 worst 118% (20/17) at x 864.0 y 576.0
    gcells by fuller direction: below 50% 5278, 50 to 80% 27280, 80 to 100% 8466, full 1605, over 551

The worst gcells are now at the mouth of channel C, where the current
rows leave the memory wall for the alignment logic, and at the west
column beside it. Every gcell over its adjusted capacity still has free
tracks, and the detailed route ended with no violation. ``make final``
now draws this map of the router's congestion instead of the placement's
RUDY map.
