Placement on the designed floorplan
===================================

Run: ``make place`` and ``make stage-balance`` on the frozen RTL
(``5d46302``) with the flow of commit ``9429086``, slow corner, func mode,
ideal clocks, scan flops and clock gates in, 5% OCV and 0.22 ns of setup
uncertainty. Four threads.

The placed design has 39,840 instances. The worst setup slack is +0.790 ns
with no negative slack, inside the aim of 5% of the period (-0.36 ns). Every
stage reaches the 4.0 ns floor (55% of the period)::

    stage   ends    path   slack   floor period  verdict  worst endpoint
    V1       479   6.112   0.938   3.998  7.270  PASS     bank_capture[1].v1_row_part[19]
    V2       587   6.259   0.790   3.998  7.270  PASS     lane_slice[4].u_lane.v2_x[20]
    V3       437   6.142   0.909   3.998  7.270  PASS     lane_slice[3].u_lane.v3_accumulator[30]
    V4       215   6.145   0.905   3.998  7.270  PASS     lane_slice[3].u_lane.v4_value[3]
    V5       530   6.038   1.012   3.998  7.270  PASS     u_east_port.v5_out[5]
    M1       301   6.041   1.010   3.998  7.270  PASS     motion_slice[1].m1_cur[5]
    M2       301   6.165   0.886   3.998  7.270  PASS     motion_slice[0].u_motion.m2_difference[39]
    M3        73   6.184   0.866   3.998  7.270  PASS     motion_slice[0].u_motion.m3_cost[14]
    M4        58   5.928   1.122   3.998  7.270  PASS     u_comparator.m4_best_cost_n[8]

The worst path is stage V2: a window byte leaves its capture register at the
bank pins, crosses the wall's east face to lane 4 (four buffers, 1.46 ns),
goes through the operand select and sign extension, and ends in a Booth
partial product::

    bank_capture[0].v1_row_part[32]/Q   0.346
    rebuffer1344, fanout9609, ...      1.802   transport east
    _54206_ ... _54268_ (a22oi, and4)  3.829   32:1 byte select
    _54298_ ... _54426_                4.700   extension, ALU and Booth select
    lane_slice[4].u_lane.v2_x[20]/D    5.891   arrival, 0.790 slack

The ten worst endpoints are all ``v2_x`` and ``v2_y`` bits of lanes 0, 1
and 4. No RTL change was needed: the placed slack is positive, and the
routed stage balance (5.12 to 6.41 ns, ``make stage-balance-final``) keeps
every stage above the floor.
