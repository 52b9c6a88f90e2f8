# Simulation checks

POPPY ?= poppy
SCAN_WORK ?= build/verif/scan
SCAN_DEF ?= $(PLACE)/vpa.def
SCAN_CHAINS ?= $(PLACE)/scan_chains.rpt
FOUR_STATE_WORK ?= build/verif/four_state
FOUR_STATE_RTL ?=
ENABLE_WORK ?= build/verif/enable
ENABLE_RTL ?= rtl
GATE_WORK ?= build/verif/gate
GATE_RTL ?= rtl
SRAM_COMPARE_WORK ?= build/verif/sram-compare
SRAM_COMPARE_SEEDS ?= 1,2,3,4
KIT_BENCH_WORK ?= build/verif/kit-bench

.PHONY: scan-check four-state enable-counts gate-counts sram-compare sram-compare-fault kit-bench

# Netlist of the stitched layout, placed or routed, in a folder named after the layout's stage
SCAN_NETLIST := $(SCAN_WORK)/$(notdir $(patsubst %/,%,$(dir $(SCAN_DEF))))/vpa.v

$(SCAN_NETLIST): $(SCAN_DEF) scripts/scan_netlist.tcl
	@echo "scan netlist from $<"
	@mkdir -p $(@D)
	@DEF=$< NETLIST=$@ $(call layout_command,scripts/scan_netlist.tcl,$(@D)/netlist.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(@D)/netlist.log; exit 1; }

# Flush every chain with the kit's cell models, from unknown state and without timing
scan-check: $(SCAN_NETLIST)
	@python3 scripts/scan_shift.py --netlist $< --chains $(SCAN_CHAINS) --work $(SCAN_WORK) \
	    --simulator '$(POPPY) sim -f {files} --top {top} -nospecify --threads $(THREADS) {plusargs}'

# Reset of the RTL from unknown state
four-state:
	@python3 scripts/four_state.py --work $(FOUR_STATE_WORK) $(if $(FOUR_STATE_RTL),--rtl $(FOUR_STATE_RTL)) \
	    --simulator '$(POPPY) sim -f {files} --top {top} --threads $(THREADS)'

# SRAM read and write enables of every bench run against the counts of the release 3.0 rules. The macro
# models' timing checks are off, because the RTL runs without delays.
enable-counts:
	@python3 scripts/enable_counts.py --work $(ENABLE_WORK) --rtl $(ENABLE_RTL) $(foreach run,$(COUNT_EXTRA_RUNS),--also '$(run)') \
	    --simulator '$(POPPY) sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS) {plusargs}'

# Clock gate enables of the top in every bench run against the counts of the power plan's rules
gate-counts:
	@python3 scripts/gate_counts.py --work $(GATE_WORK) --rtl $(GATE_RTL) $(foreach run,$(COUNT_EXTRA_RUNS),--also '$(run)') \
	    --simulator '$(POPPY) sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS) {plusargs}'

# Project macro models against the kit's behavioural models, read from the kit. The kit's wrappers
# carry timing checks, which are off because the compare drives no delays on its pins.
sram-compare:
	@python3 scripts/sram_compare.py --work $(SRAM_COMPARE_WORK) --seeds $(SRAM_COMPARE_SEEDS) \
	    --simulator '$(POPPY) sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS) {plusargs}'

# The same compare on a copy of the project core that drops bit 0 of every write, which passes only
# when every run fails by misses in all four sizes
sram-compare-fault:
	@python3 scripts/sram_compare.py --work $(SRAM_COMPARE_WORK)/fault --seeds 1 --damage \
	    --simulator '$(POPPY) sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS) {plusargs}'

# The design's testbench, every run of design.json, on the kit's behavioural macro models
kit-bench:
	@python3 scripts/kit_bench.py --work $(KIT_BENCH_WORK) \
	    --simulator '$(POPPY) sim -f {files} --top {top} --seed 1 -nospecify --threads $(THREADS) {plusargs}'
