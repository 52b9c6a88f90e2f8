# vpa sign-off settings shared by every layout of the block: the released one, its ECOs and the
# derivative outline

# Every simulation takes the project's models of the four macros, which behave as the kit's and can
# carry faults that a +faults file names, for the memory test bench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/vpa_sram_fault.sv", "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/vpa_sram_fault.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/vpa_sram_fault.sv", "tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/vpa_sram_fault.sv", "tb/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Zero fields of the east beat
[[allow]]
what = "constant_output"
names = ["out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]", "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]", "out_data[127]"]
reason = "the beat format keeps bits 96 to 111 and 120 to 123 at zero, and the 4-bit type takes only the values 1 to 4"

# functional reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin, sampled by the two-flop reset synchronizer"

# test reset bypass
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives the block reset directly through the bypass mux"

# Lane flag cases under random back-pressure, the scan cut and search idle cases, and the command reads
# after a flush, which the locked bench runs too but its list of twelve runs cannot hold
[[extra_bench]]
top = "vpa_flags_tb"
files = ["tb/vpa_flags_tb.sv"]
plusargs = [
    "+test=accum +seed=21 +min_late_flags=4",
    "+test=reset +seed=22",
    "+test=reset +mode=test +seed=23",
    "+test=lane_flags +seed=24 +min_late_flags=8",
    "+test=lane_flags +valid=gaps +seed=25 +min_late_flags=8",
    "+test=scan_cut +mode=test +seed=26",
    "+test=motion_idle +seed=27",
    "+test=flush_read +seed=28",
]

# Memory self-test: fault-free tests, faults of every class in every macro kind from the fault file that
# the macro models read, resets in mid-test, order, malformed TEST packets and back-pressure; test=power
# is the workload of the test's power
[[extra_bench]]
top = "vpa_memory_test_tb"
files = ["tb/vpa_memory_test_tb.sv"]
plusargs = [
    "+test=memory_pass",
    "+test=memory_faults +faults=tests/cases/memory_faults.fault",
    "+test=memory_reset",
    "+test=memory_order",
    "+test=memory_order +ready=random +valid=gaps +seed=31",
    "+test=memory_malformed",
    "+test=memory_backpressure",
    "+test=memory_backpressure +ready=random +seed=32",
    "+test=power",
]
