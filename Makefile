# Fulufjallet-VPA build

TOP := vpa
THREADS := 4

# Layout: the released block, or the derivative outline that designs/LAYOUT.json describes (make LAYOUT=vpa_small)
# A derivative has its own build folders and takes the released synthesis, since its design file keeps the RTL
# and replaces only layout settings.
LAYOUT ?=
DERIVATIVES := vpa_small
DESIGN_FILE := $(if $(LAYOUT),designs/$(LAYOUT).json,design.json)
BUILD := $(if $(LAYOUT),build/$(LAYOUT)/flow,build/flow)
LAYOUT_SETTINGS := $(if $(LAYOUT),$(BUILD)/layout_settings.tcl)
export LAYOUT_SETTINGS
layout_setting = $(shell python3 scripts/design_settings.py $(DESIGN_FILE) --get $(1))
ifneq ($(LAYOUT),)
PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
export PERIOD
endif

# Design sources
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("$(1)") or []))')
RTL_FILES ?= $(if $(wildcard design.json),$(call design_key,files))
RTL_INCLUDES ?= $(if $(wildcard design.json),$(call design_key,inc))

# Kit views, slow corner
# Sign-off reads the layout with the platform's technology and cell LEF, whose via rules the kit's LEF names otherwise.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
          RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(PLATFORM_DIR)/setRC.tcl

export TOP THREADS TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS PLATFORM_DIR

# Fast corner for the clock tree and later stages; the SRAMs have no view at -40 C, so theirs is at -55 C
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export FAST_LIBS

# Extraction rules, read by the clock tree and every later stage
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_RULES

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-floorplan stage-balance cts groute route eco final signoff signoff-timing clean FORCE

all: place

# Rewrite a stage's signature only when the content of its inputs or its command changes
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH := $(if $(LAYOUT),build/flow,$(BUILD))/synth
# Every layout takes the netlist synthesized at the released layout's 6.66 ns; a derivative's own PERIOD,
# exported for its layout steps, would otherwise reach the synthesis constraints in a clean build.
SYNTH_PERIOD := 6.66
SYNTH_ENV := PERIOD=$(SYNTH_PERIOD) SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
    SYNTH_SDC=constraints/func.sdc SDC_HELPERS=/opt/signoff SYNTH_STAGES=$(SYNTH)/stages \
    SYNTH_REPORTS=$(SYNTH) SYNTH_NETLIST=$(SYNTH)/vpa.v

synth: $(SYNTH)/vpa.v

$(SYNTH)/inputs.sig: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc $(SLOW_LIBS) $(TECH_LEF) FORCE
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	$(call signature,$(SYNTH_ENV) $(synth_command))

$(SYNTH)/vpa.v: $(SYNTH)/inputs.sig
	@echo "synthesis: $(words $(RTL_FILES)) files"
	@rm -rf $(SYNTH)/stages
	@$(SYNTH_ENV) $(synth_command) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(SYNTH)/synth.log

# Settings that a derivative's design file replaces
ifneq ($(LAYOUT),)
$(LAYOUT_SETTINGS): $(DESIGN_FILE) flow/settings.tcl scripts/design_settings.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/design_settings.py $(DESIGN_FILE) --out $@.new > /dev/null
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endif

# Floorplan, scan swap and power grid
FLOORPLAN := $(BUILD)/floorplan
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
FLOORPLAN_ENV := NETLIST=$(SYNTH)/vpa.v SDC=constraints/func.sdc REPORTS=$(FLOORPLAN) \
    OUTPUT_DB=$(FLOORPLAN)/vpa.odb OUTPUT_DEF=$(FLOORPLAN)/vpa.def

floorplan: $(FLOORPLAN)/vpa.odb

$(FLOORPLAN)/inputs.sig: $(SYNTH)/vpa.v $(FLOORPLAN_SCRIPTS) constraints/func.sdc $(KIT_FILES) FORCE
	$(call signature,$(FLOORPLAN_ENV) $(call layout_command,flow/floorplan.tcl,log))

$(FLOORPLAN)/vpa.odb: $(FLOORPLAN)/inputs.sig
	@echo "floorplan"
	@$(FLOORPLAN_ENV) $(call layout_command,flow/floorplan.tcl,$(FLOORPLAN)/floorplan.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(FLOORPLAN)/floorplan.log; exit 1; }
	@cat $(FLOORPLAN)/floorplan.rpt

$(FLOORPLAN)/vpa.def: $(FLOORPLAN)/vpa.odb ;

# Placement, scan stitch and picture
PLACE := $(BUILD)/place
PLACE_SCRIPTS := flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS) flow/place.tcl flow/spares.tcl flow/spare_plan.py flow/unit_image.py \
    flow/scan_stitch.tcl
PLACE_ENV := INPUT_DB=$(FLOORPLAN)/vpa.odb SDC=constraints/func.sdc REPORTS=$(PLACE) \
    OUTPUT_DB=$(PLACE)/vpa.odb OUTPUT_DEF=$(PLACE)/vpa.def OUTPUT_NETLIST=$(PLACE)/vpa.v

place: $(PLACE)/vpa.odb $(PLACE)/vpa.png

$(PLACE)/inputs.sig: $(FLOORPLAN)/vpa.odb $(PLACE_SCRIPTS) constraints/func.sdc $(KIT_FILES) FORCE
	$(call signature,$(PLACE_ENV) $(call layout_command,flow/place.tcl,log))

$(PLACE)/vpa.odb: $(PLACE)/inputs.sig
	@echo "placement"
	@$(PLACE_ENV) $(call layout_command,flow/place.tcl,$(PLACE)/place.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(PLACE)/place.log; exit 1; }
	@cat $(PLACE)/summary.rpt

$(PLACE)/vpa.def: $(PLACE)/vpa.odb ;

$(PLACE)/vpa.v: $(PLACE)/vpa.odb ;

$(PLACE)/vpa.png: $(PLACE)/vpa.def flow/image.tcl
	@echo "picture"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(PLACE)/image.log 2>&1

# Checks of the placed design
check-floorplan: $(PLACE)/vpa.def
	@python3 scripts/check_floorplan.py --def $(PLACE)/vpa.def --floorplan $(FLOORPLAN)/vpa.def \
	    --settings flow/settings.tcl $(LAYOUT_SETTINGS) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --pending tb/pending

stage-balance: $(PLACE)/vpa.odb
	@python3 scripts/stage_balance.py $(PLACE)/endpoints.rpt --sdc constraints/func.sdc --out $(PLACE)/stage_balance.rpt

# Equivalence of the placed netlist
include tools/equiv.mk

# Cases that the locked bench runs but its list of twelve runs cannot hold, added to the count checks
COUNT_EXTRA_RUNS := +test=flush_read

# Scan flush, four-state reset check and count checks
ifneq ($(LAYOUT),)
SCAN_WORK ?= build/$(LAYOUT)/verif/scan
endif
include tools/sim.mk

# Sign-off runs
SIGNOFF_CONFIG := signoff/$(or $(LAYOUT),vpa).toml
CI := build/ci
comma := ,

# Accept a PASS, OPEN or PARTIAL verdict with exit 0
define signoff_step
	@rm -rf $(2)
	@mkdir -p $(dir $(2))
	@status=0; signoff run $(or $(3),$(SIGNOFF_CONFIG)) -j $(THREADS) $(1) --out $(2) > $(2).log 2>&1 || status=$$?; \
	cat $(2).log; \
	tail -1 $(2).log | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' && test $$status -eq 0
endef

.PHONY: early ci ci-model ci-cases ci-function

# Constraints and taps of the placed design
early: $(PLACE)/vpa.def
	$(call signoff_step,--early $(PLACE)/vpa.def,$(CI)/early)

# Continuous integration
ci-model:
	python3 model/test_model.py
	python3 scripts/check_designs.py design.json designs/vpa150.json designs/vpa_small.json --other-bench designs/vpa_memory_test.json

# Regenerate the cases in a copy of the model folder, since the generator writes beside itself
ci-cases:
	@rm -rf $(CI)/cases
	@mkdir -p $(CI)/cases/model
	@cp model/*.py $(CI)/cases/model/
	python3 $(CI)/cases/model/gen_cases.py
	python3 $(CI)/cases/model/gen_flag_cases.py
	python3 $(CI)/cases/model/gen_flush_cases.py
	python3 $(CI)/cases/model/gen_memory_test_cases.py
	python3 $(CI)/cases/model/gen_release_cases.py
	diff -r tests/cases $(CI)/cases/tests/cases
	@echo "tests/cases matches the generator"

# The design's bench, its line and branch coverage and the mutant draw, judged by sign-off on every landing
ci-function:
	$(call signoff_step,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(CI)/function)

# Supply points of a derivative's layout for sign-off, written from its floorplan's straps into
# signoff/LAYOUT_power.toml, and the committed file held to them
CHIP_STRAP_PITCH := 150
POWER_SOURCES := signoff/$(LAYOUT)_power.toml

.PHONY: power-sources power-sources-check
power-sources: $(FLOORPLAN)/vpa.def scripts/power_sources.py
	$(if $(LAYOUT),,$(error the released layout's supply points stand in signoff/vpa_block.toml))
	@python3 scripts/power_sources.py $< --chip-pitch $(CHIP_STRAP_PITCH) --out $(POWER_SOURCES)

power-sources-check: $(FLOORPLAN)/vpa.def scripts/power_sources.py
	$(if $(LAYOUT),,$(error the released layout's supply points stand in signoff/vpa_block.toml))
	@mkdir -p $(REPORTS)
	@python3 scripts/power_sources.py $< --chip-pitch $(CHIP_STRAP_PITCH) --out $(REPORTS)/power_sources.toml
	@if diff -q $(POWER_SOURCES) $(REPORTS)/power_sources.toml > /dev/null; then \
	    echo "power sources: $(POWER_SOURCES) matches the layout"; \
	else \
	    diff $(POWER_SOURCES) $(REPORTS)/power_sources.toml | head -5; \
	    echo "power sources: $(POWER_SOURCES) differs from the layout's straps"; exit 1; \
	fi

# The derivative outline's placement and its checks, in a make of its own
.PHONY: ci-derivatives
ci-derivatives:
	@for layout in $(DERIVATIVES); do \
	    $(MAKE) --no-print-directory LAYOUT=$$layout place early check-floorplan utilization power-sources-check || exit 1; \
	done

# Steps after the flow are not run when it fails, and count as failed
CI_STEPS := ci-model ci-cases ci-function enable-counts gate-counts sram-compare sram-compare-fault kit-bench place flow-faults equiv early check-floorplan utilization \
    broadcast-fanout ci-derivatives
CI_AFTER_FLOW := flow-faults equiv early check-floorplan utilization broadcast-fanout

ci:
	@mkdir -p $(CI)
	@passed=0; failed=0; flow=ok; count=0; total=$(words $(CI_STEPS)); begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    count=$$((count + 1)); \
	    start=$$(date +%s); \
	    echo "ci: step $$count of $$total, $$step"; \
	    case " $(CI_AFTER_FLOW) " in \
	        *" $$step "*) if [ $$flow != ok ]; then \
	            echo "ci: $$step FAILED, not run because the flow failed"; failed=$$((failed + 1)); continue; fi;; \
	    esac; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	        if [ $$step = place ]; then flow=failed; fi; \
	    fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Own measurements
LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
REPORTS ?= $(if $(LAYOUT),build/$(LAYOUT)/reports,build/reports)
FANOUT_DEF ?= $(PLACE)/vpa.def
PORT_DB ?= $(BUILD)/final/vpa.odb
PORT_RUN ?= $(CI)/bench
PORT_SYNTH ?= $(SYNTH)/vpa.v
PORT_TESTBENCH ?= tb/vpa_tb.sv
PORT_REPORT ?= $(REPORTS)/port_latency.rpt
ROUTED_DEF := $(BUILD)/final/vpa.def

.PHONY: utilization area-table broadcast-fanout port-latency flow-faults

# Hold the floorplan to the starting utilization, and the placed and routed design under the placement
# density, so that the rows keep room for the clock tree and hold buffers
START_UTILIZATION = $(call layout_setting,CORE_UTILIZATION)
MAX_DENSITY = $(call layout_setting,MAX_UTILIZATION)

utilization: $(FLOORPLAN)/vpa.def $(PLACE)/vpa.def
	@python3 scripts/utilization.py $(FLOORPLAN)/vpa.def --lef $(LEFS) --stage floorplan \
	    --target $(START_UTILIZATION) --min $(START_UTILIZATION) --pending tb/pending
	@python3 scripts/utilization.py $(PLACE)/vpa.def --lef $(LEFS) --stage placement --max $(MAX_DENSITY)
	@if [ -f $(ROUTED_DEF) ]; then \
	    python3 scripts/utilization.py $(ROUTED_DEF) --lef $(LEFS) --stage routing --max $(MAX_DENSITY); \
	else \
	    echo "routing: not measured, $(ROUTED_DEF) is not built"; \
	fi

# Tabulate the cell area at the floorplan by unit and class, against another layout's floorplan DEF where
# AREA_BASE names one (AREA_CSV also writes the tables as CSV)
AREA_BASE ?=
AREA_CSV ?=

area-table: $(FLOORPLAN)/vpa.def
	@python3 scripts/area_table.py $(FLOORPLAN)/vpa.def --lef $(LEFS) $(if $(AREA_BASE),--base $(AREA_BASE)) \
	    $(if $(AREA_CSV),--csv $(AREA_CSV))

broadcast-fanout: $(FANOUT_DEF)
	@mkdir -p $(REPORTS)
	@python3 scripts/broadcast_fanout.py $(FANOUT_DEF) --lef $(LEFS) --limit 32 --out $(REPORTS)/broadcast_fanout.rpt

# Bench run whose logs give the latencies
$(CI)/bench.log: design.json $(RTL_FILES) tb/vpa_tb.sv $(wildcard tests/cases/*)
	$(call signoff_step,--only design$(comma)bench,$(CI)/bench)

# Read the latencies from the bench run and time the ports on the routed layout; the memory test's result
# registers carry no operation, so the pipeline depth does not follow them. The reference register's clock
# arrival is held to the mean register arrival that the hand-off's scripts measure on the same layout at the
# slow corner, in a session of their own on the written and read-back extraction (integration notes, Port
# timing), so that port timing without the layout's wires fails.
PORT_CHECK := $(REPORTS)/port_check
PORT_ARRIVAL_TOLERANCE := 0.01

port-latency: $(PORT_REPORT)
	@tail -1 $<

$(PORT_REPORT): $(PORT_DB) $(PORT_RUN).log flow/port_timing.tcl flow/setup.tcl $(PORT_SYNTH) $(PORT_TESTBENCH) \
    constraints/func.sdc $(RCX_RULES) scripts/pipeline_depth.py scripts/port_latency.py flow/load_corner.tcl \
    flow/handoff_corner.tcl flow/handoff_arrival.tcl
	@mkdir -p $(REPORTS)
	@rm -rf $(PORT_CHECK)
	@mkdir -p $(PORT_CHECK)
	@python3 scripts/pipeline_depth.py $(PORT_SYNTH) --vector 5 --motion 4 --exclude u_memory_test. \
	    --out $(REPORTS)/pipeline_depth.rpt
	@INPUT_DB=$(PORT_DB) SDC=constraints/func.sdc REPORTS=$(REPORTS) \
	    $(call layout_command,flow/port_timing.tcl,$(REPORTS)/port_timing.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(REPORTS)/port_timing.log; exit 1; }
	@INPUT_DB=$(PORT_DB) CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" SPEF=$(PORT_CHECK)/vpa_slow.spef \
	    $(call layout_command,flow/handoff_corner.tcl,$(PORT_CHECK)/slow.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(PORT_CHECK)/slow.log; exit 1; }
	@INPUT_DB=$(PORT_DB) CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" SDC=constraints/func.sdc \
	    SPEF=$(PORT_CHECK)/vpa_slow.spef OUTPUT=$(PORT_CHECK)/func_slow.arrival \
	    $(call layout_command,flow/handoff_arrival.tcl,$(PORT_CHECK)/func_slow_arrival.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(PORT_CHECK)/func_slow_arrival.log; exit 1; }
	@rm -f $(PORT_CHECK)/vpa_slow.spef
	@python3 scripts/port_latency.py --bench $(PORT_RUN)/bench --testbench $(PORT_TESTBENCH) --vector 5 --motion 4 \
	    --depth $(REPORTS)/pipeline_depth.rpt \
	    --timing $(REPORTS)/port_timing.json --sdc constraints/func.sdc \
	    --budget 'east=out_.*=3.6' 'west=.*=2.9' --max-delay rst_n --untimed clk 'scan_in.*' \
	    --mean-arrival $(PORT_CHECK)/func_slow.arrival --arrival-tolerance $(PORT_ARRIVAL_TOLERANCE) \
	    --stage $(PORT_DB) --out $@

# Stage balance of the routed layout, on extracted wires
BALANCE_DB ?= $(BUILD)/final/vpa.odb

.PHONY: stage-balance-final
stage-balance-final: $(BALANCE_DB) flow/endpoint_report.tcl flow/load.tcl scripts/stage_balance.py
	@mkdir -p $(REPORTS)
	@INPUT_DB=$(BALANCE_DB) SDC=constraints/func.sdc REPORTS=$(REPORTS) \
	    $(call layout_command,flow/endpoint_report.tcl,$(REPORTS)/endpoint_report.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(REPORTS)/endpoint_report.log; exit 1; }
	@python3 scripts/stage_balance.py $(REPORTS)/endpoints.rpt --sdc constraints/func.sdc --out $(REPORTS)/stage_balance.rpt

# Setup of each pipeline stage and path group after each layout stage, at the slow corner and the SDC's
# period, on the wires that each stage priced; HISTORY_FLOW names another build's flow folder
HISTORY_FLOW ?= $(BUILD)
HISTORY_WORK ?= $(REPORTS)/stage_history
HISTORY_STAGES := cts:placement groute:global route:extracted eco:extracted final:extracted

.PHONY: stage-history
stage-history: flow/load_corner.tcl flow/settings.tcl scripts/stage_paths.tcl scripts/stage_slack.py \
    scripts/stage_history.py constraints/func.sdc
	@for entry in $(HISTORY_STAGES); do \
	    stage=$${entry%%:*}; wires=$${entry#*:}; \
	    test -f $(HISTORY_FLOW)/$$stage/vpa.odb || { echo "stage history: no $(HISTORY_FLOW)/$$stage/vpa.odb"; exit 1; }; \
	    mkdir -p $(HISTORY_WORK)/$$stage; \
	    echo "stage history: $$stage on $$wires wires"; \
	    INPUT_DB=$(HISTORY_FLOW)/$$stage/vpa.odb SDC=constraints/func.sdc CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" \
	    PARASITICS=$$wires OUTPUT=$(HISTORY_WORK)/$$stage \
	    $(call layout_command,scripts/stage_paths.tcl,$(HISTORY_WORK)/$$stage/paths.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(HISTORY_WORK)/$$stage/paths.log; exit 1; }; \
	done
	@python3 scripts/stage_history.py $(foreach entry,$(HISTORY_STAGES),$(firstword $(subst :, ,$(entry)))=$(HISTORY_WORK)/$(firstword $(subst :, ,$(entry)))) \
	    --out $(HISTORY_WORK)/history.rpt

# Clock insertion delay and skew of the built tree, at the slow and fast corners
CLOCK_DB ?= $(BUILD)/final/vpa.odb
# Register spread of the 150 MHz grade at each corner, also the macros' distance from the register mean
# (block specification, Clocking and reset), and each A_BIST_CLK's from its A_CLK (Clock and BIST pins);
# the test reads keep the layout's setup bar at its period
CLOCK_SPREAD := 0.15
BIST_CLOCK_SKEW := 0.10

.PHONY: clock-report
clock-report: $(CLOCK_DB) flow/clock_report.tcl flow/load_corner.tcl flow/settings.tcl $(LAYOUT_SETTINGS) \
    scripts/clock_report.py scripts/macro_clock.tcl
	@mkdir -p $(REPORTS)
	@for corner in slow fast; do \
	    INPUT_DB=$(CLOCK_DB) SDC=constraints/func.sdc REPORTS=$(REPORTS) CORNER=$$corner \
	    CORNER_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	    $(call layout_command,flow/clock_report.tcl,$(REPORTS)/clock_report_$$corner.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(REPORTS)/clock_report_$$corner.log; exit 1; }; \
	    INPUT_DB=$(CLOCK_DB) SDC=constraints/func.sdc REPORTS=$(REPORTS) CORNER=$$corner \
	    CORNER_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	    $(call layout_command,scripts/macro_clock.tcl,$(REPORTS)/macro_clock_$$corner.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(REPORTS)/macro_clock_$$corner.log; exit 1; }; \
	done
	@python3 scripts/clock_report.py $(REPORTS) --max-insertion 2.0 --max-skew $(CLOCK_SPREAD) \
	    --macro-offset $(CLOCK_SPREAD) --bist-skew $(BIST_CLOCK_SKEW) --macro-paths \
	    --setup-bar $(call layout_setting,SETUP_BAR) --out $(REPORTS)/clock.rpt

# Hold at every SRAM input of the routed layout, each mode and corner in a session of its own; the aim at
# the fast corner is derived in the specification, Hold at the SRAM inputs
SRAM_HOLD_DB ?= $(BUILD)/final/vpa.odb
SRAM_HOLD_AIM := 0.10
SRAM_HOLD_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,$(REPORTS)/sram_hold_$(mode)_$(corner).tsv))

.PHONY: sram-hold
sram-hold: $(SRAM_HOLD_TABLES) scripts/sram_hold.py
	@python3 scripts/sram_hold.py $(SRAM_HOLD_TABLES) --aim $(SRAM_HOLD_AIM) --aim-corner fast \
	    --modes func shift --corners slow fast --untimed-modes shift \
	    --liberty $(filter %_bist_fast_1p32V_m55C.lib,$(FAST_LIBS)) --out $(REPORTS)/sram_hold.rpt

$(REPORTS)/sram_hold_%.tsv: $(SRAM_HOLD_DB) flow/sram_hold.tcl flow/load_corner.tcl flow/settings.tcl \
    constraints/func.sdc constraints/shift.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES)
	@mkdir -p $(REPORTS)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	INPUT_DB=$(SRAM_HOLD_DB) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner OUTPUT=$@ \
	    CORNER_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	    $(call layout_command,flow/sram_hold.tcl,$(REPORTS)/sram_hold_$*.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(REPORTS)/sram_hold_$*.log; exit 1; }

# Spare cells of the layout: counts by kind and unit, tie-offs, open outputs and the distance from any
# logic cell to the nearest spare of each kind
# SPARE_USED names a metal-only ECO's mapping report, whose spares are checked as connected logic and left
# out of the distances.
SPARE_DEF ?= $(BUILD)/final/vpa.def
SPARE_USED ?=

.PHONY: spare-report abstract-check
spare-report: $(SPARE_DEF) $(SPARE_USED) flow/settings.tcl $(LAYOUT_SETTINGS) scripts/spare_report.py scripts/check_floorplan.py
	@mkdir -p $(REPORTS)
	@python3 scripts/spare_report.py $(SPARE_DEF) --lef $(LEFS) --settings flow/settings.tcl $(LAYOUT_SETTINGS) --out $(REPORTS)/spare.rpt \
	    $(if $(SPARE_USED),--used $(SPARE_USED))

# Abstract of the hand-off against release 1.0's, whose slot chip integration keeps; a derivative outline's
# against release 4.0's pin names, order, edges and layers
ifeq ($(LAYOUT),)
abstract-check: views/vpa.lef scripts/compare_abstract.py
	@python3 scripts/compare_abstract.py $(HANDOFF)/vpa.lef --released views/vpa.lef
else
abstract-check: views/4.0/vpa.lef scripts/compare_abstract.py
	@python3 scripts/compare_abstract.py $(HANDOFF)/vpa.lef --released views/4.0/vpa.lef --order-only
endif

# Run placement on damaged inputs, each of which must stop it with its own message
FAULTS := $(CI)/faults
FAULT_SDC_EDITS := unconstrained:'s/get_ports {out_valid out_data\[\*\]}/get_ports {out_data[*]}/' \
    unmatched:'s/get_ports {out_ready}/get_ports {out_ready out_accept}/'

define damage
	@mkdir -p $(FAULTS)/$(1)
	@FAULT=$(1) INPUT_DB=$(FLOORPLAN)/vpa.odb SDC=constraints/func.sdc OUTPUT_DB=$(FAULTS)/$(1)/input.odb \
	    $(call layout_command,tests/flow/damage.tcl,$(FAULTS)/$(1)/damage.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(FAULTS)/$(1)/damage.log; exit 1; }
	@grep -E '^(moved|disconnected|removed) ' $(FAULTS)/$(1)/damage.log | sed 's/^/  damage: /'
endef

define expect_stop
	@echo "flow fault $(1): expect '$(4)'"
	@mkdir -p $(FAULTS)/$(1)
	@if INPUT_DB=$(2) SDC=$(3) REPORTS=$(FAULTS)/$(1) OUTPUT_DB=$(FAULTS)/$(1)/vpa.odb \
	    OUTPUT_DEF=$(FAULTS)/$(1)/vpa.def OUTPUT_NETLIST=$(FAULTS)/$(1)/vpa.v \
	    $(call layout_command,flow/place.tcl,$(FAULTS)/$(1)/place.log) > /dev/null 2>&1; then \
	    echo "  FAILED: placement went through"; exit 1; fi
	@grep -hE '$(4)' $(FAULTS)/$(1)/place.log | head -1 | cut -c1-200 | sed 's/^/  stopped: /'
	@grep -qE '$(4)' $(FAULTS)/$(1)/place.log || { echo "  FAILED: stopped for another reason"; \
	    grep -E 'ERROR|Error' $(FAULTS)/$(1)/place.log | head -3; exit 1; }
endef

flow-faults: $(FLOORPLAN)/vpa.odb $(PLACE_SCRIPTS) tests/flow/damage.tcl
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULTS)
	@for edit in $(FAULT_SDC_EDITS); do \
	    name=$${edit%%:*}; \
	    sed "$${edit#*:}" constraints/func.sdc > $(FAULTS)/$$name.sdc; \
	    if cmp -s constraints/func.sdc $(FAULTS)/$$name.sdc; then echo "the $$name edit changed nothing"; exit 1; fi; \
	done
	$(call expect_stop,unconstrained_endpoint,$(FLOORPLAN)/vpa.odb,$(FAULTS)/unconstrained.sdc,endpoints are not timed)
	$(call expect_stop,unmatched_constraint,$(FLOORPLAN)/vpa.odb,$(FAULTS)/unmatched.sdc,does not apply cleanly)
	$(call damage,macro_overlap)
	$(call expect_stop,macro_overlap,$(FAULTS)/macro_overlap/input.odb,constraints/func.sdc,DPL-0033|placed illegally)
	$(call damage,macro_off_grid)
	$(call expect_stop,macro_off_grid,$(FAULTS)/macro_off_grid/input.odb,constraints/func.sdc,off the manufacturing grid)
	$(call damage,open_supply_pin)
	$(call expect_stop,open_supply_pin,$(FAULTS)/open_supply_pin/input.odb,constraints/func.sdc,supply pins are open)
	$(call damage,cut_grid)
	$(call expect_stop,cut_grid,$(FAULTS)/cut_grid/input.odb,constraints/func.sdc,PSM-0069)
	@echo "flow faults: every damaged input stopped placement"

LAYOUT_SCRIPTS := flow/settings.tcl $(LAYOUT_SETTINGS) flow/load.tcl flow/report.tcl

# Clock tree, then setup and hold repair at both corners
CTS := $(BUILD)/cts
CTS_ENV := INPUT_DB=$(PLACE)/vpa.odb SDC=constraints/func.sdc REPORTS=$(CTS) \
    OUTPUT_DB=$(CTS)/vpa.odb OUTPUT_DEF=$(CTS)/vpa.def

cts: $(CTS)/vpa.odb

$(CTS)/inputs.sig: $(PLACE)/vpa.odb $(LAYOUT_SCRIPTS) flow/cts.tcl constraints/func.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(CTS_ENV) $(call layout_command,flow/cts.tcl,log))

$(CTS)/vpa.odb: $(CTS)/inputs.sig
	@echo "clock tree"
	@$(CTS_ENV) $(call layout_command,flow/cts.tcl,$(CTS)/cts.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(CTS)/cts.log; exit 1; }

$(CTS)/vpa.def: $(CTS)/vpa.odb ;

# Global route, judged for overflow and timing before the detailed route
GROUTE := $(BUILD)/groute
GROUTE_ENV := INPUT_DB=$(CTS)/vpa.odb SDC=constraints/func.sdc REPORTS=$(GROUTE) \
    OUTPUT_DB=$(GROUTE)/vpa.odb OUTPUT_DEF=$(GROUTE)/vpa.def OUTPUT_GUIDES=$(GROUTE)/vpa.guide

groute: $(GROUTE)/vpa.odb

$(GROUTE)/inputs.sig: $(CTS)/vpa.odb $(LAYOUT_SCRIPTS) flow/groute.tcl constraints/func.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(GROUTE_ENV) $(call layout_command,flow/groute.tcl,log))

$(GROUTE)/vpa.odb: $(GROUTE)/inputs.sig
	@echo "global route"
	@$(GROUTE_ENV) $(call layout_command,flow/groute.tcl,$(GROUTE)/groute.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(GROUTE)/groute.log; exit 1; }

$(GROUTE)/vpa.def $(GROUTE)/vpa.guide: $(GROUTE)/vpa.odb ;

# Detailed route and antenna repair, timed on extracted wires
ROUTE := $(BUILD)/route
ROUTE_ENV := INPUT_DB=$(GROUTE)/vpa.odb INPUT_GUIDES=$(GROUTE)/vpa.guide SDC=constraints/func.sdc \
    REPORTS=$(ROUTE) OUTPUT_DB=$(ROUTE)/vpa.odb OUTPUT_DEF=$(ROUTE)/vpa.def

route: $(ROUTE)/vpa.odb

$(ROUTE)/inputs.sig: $(GROUTE)/vpa.odb $(GROUTE)/vpa.guide $(LAYOUT_SCRIPTS) flow/route.tcl constraints/func.sdc \
    $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(ROUTE_ENV) $(call layout_command,flow/route.tcl,log))

$(ROUTE)/vpa.odb: $(ROUTE)/inputs.sig
	@echo "detailed route"
	@$(ROUTE_ENV) $(call layout_command,flow/route.tcl,$(ROUTE)/route.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ROUTE)/route.log; exit 1; }

$(ROUTE)/vpa.def: $(ROUTE)/vpa.odb ;

# Clock gates lifted where the routed tree has them late, timed at the slow corner alone
CLOCK_ECO := $(BUILD)/clock
CLOCK_ECO_ENV := INPUT_DB=$(ROUTE)/vpa.odb SDC=constraints/func.sdc CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" \
    REPORTS=$(CLOCK_ECO) OUTPUT_DB=$(CLOCK_ECO)/vpa.odb OUTPUT_DEF=$(CLOCK_ECO)/vpa.def

$(CLOCK_ECO)/inputs.sig: $(ROUTE)/vpa.odb flow/settings.tcl $(LAYOUT_SETTINGS) flow/load_corner.tcl flow/clock_eco.tcl constraints/func.sdc \
    $(KIT_FILES) $(RCX_RULES) FORCE
	$(call signature,$(CLOCK_ECO_ENV) $(call layout_command,flow/clock_eco.tcl,log))

$(CLOCK_ECO)/vpa.odb: $(CLOCK_ECO)/inputs.sig
	@echo "clock gate lift"
	@$(CLOCK_ECO_ENV) $(call layout_command,flow/clock_eco.tcl,$(CLOCK_ECO)/clock_eco.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(CLOCK_ECO)/clock_eco.log; exit 1; }
	@grep -E '^(pass|after)' $(CLOCK_ECO)/clock_eco.rpt

# Timing ECO on the routed design, kept as it is where every check meets its margin
ECO := $(BUILD)/eco
ECO_ENV := INPUT_DB=$(CLOCK_ECO)/vpa.odb SDC=constraints/func.sdc REPORTS=$(ECO) \
    OUTPUT_DB=$(ECO)/vpa.odb OUTPUT_DEF=$(ECO)/vpa.def

eco: $(ECO)/vpa.odb

$(ECO)/inputs.sig: $(CLOCK_ECO)/vpa.odb $(LAYOUT_SCRIPTS) flow/eco.tcl constraints/func.sdc $(KIT_FILES) $(FAST_LIBS) \
    $(RCX_RULES) FORCE
	$(call signature,$(ECO_ENV) $(call layout_command,flow/eco.tcl,log))

$(ECO)/vpa.odb: $(ECO)/inputs.sig
	@echo "timing ECO"
	@$(ECO_ENV) $(call layout_command,flow/eco.tcl,$(ECO)/eco.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO)/eco.log; exit 1; }

$(ECO)/vpa.def: $(ECO)/vpa.odb ;

# Delay cells in front of the SRAM inputs that the fast corner alone finds under the target
MACRO_HOLD := $(BUILD)/hold
MACRO_HOLD_ENV := INPUT_DB=$(ECO)/vpa.odb SDC=constraints/func.sdc CORNER=fast CORNER_LIBS="$(FAST_LIBS)" \
    REPORTS=$(MACRO_HOLD) OUTPUT_DB=$(MACRO_HOLD)/vpa.odb OUTPUT_DEF=$(MACRO_HOLD)/vpa.def

$(MACRO_HOLD)/inputs.sig: $(ECO)/vpa.odb flow/settings.tcl $(LAYOUT_SETTINGS) flow/load_corner.tcl flow/macro_hold.tcl constraints/func.sdc \
    $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(MACRO_HOLD_ENV) $(call layout_command,flow/macro_hold.tcl,log))

$(MACRO_HOLD)/vpa.odb: $(MACRO_HOLD)/inputs.sig
	@echo "SRAM input hold ECO"
	@$(MACRO_HOLD_ENV) $(call layout_command,flow/macro_hold.tcl,$(MACRO_HOLD)/macro_hold.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(MACRO_HOLD)/macro_hold.log; exit 1; }
	@grep -E '^(SRAM inputs|after the ECO|worst hold)' $(MACRO_HOLD)/macro_hold.rpt

# Fill, final database, GDS and pictures for sign-off
FINAL := $(BUILD)/final
FINAL_ENV := INPUT_DB=$(MACRO_HOLD)/vpa.odb SDC=constraints/func.sdc REPORTS=$(FINAL) \
    OUTPUT_DB=$(FINAL)/vpa.odb OUTPUT_DEF=$(FINAL)/vpa.def
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
STREAM_ENV := KLAYOUT_TECH=$(PLATFORM_DIR)/sg13g2.lyt CELL_GDS="$(CELL_GDS)"

final: $(FINAL)/vpa.gds $(FINAL)/vpa.png congestion-map

$(FINAL)/inputs.sig: $(MACRO_HOLD)/vpa.odb $(LAYOUT_SCRIPTS) flow/finish.tcl scripts/def_paths.py constraints/func.sdc \
    $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(FINAL_ENV) $(call layout_command,flow/finish.tcl,log))

# The routed nets of the DEF are written again with every NEW path starting on its net's wiring, since the
# open DEF reader of sign-off joins a path's start to the net and not its end, and left a net that ended
# paths on a junction open in extraction
$(FINAL)/vpa.odb: $(FINAL)/inputs.sig
	@echo "fill and final database"
	@$(FINAL_ENV) $(call layout_command,flow/finish.tcl,$(FINAL)/finish.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(FINAL)/finish.log; exit 1; }
	@python3 scripts/def_paths.py $(FINAL)/vpa.def
	@cat $(FINAL)/summary.rpt

$(FINAL)/vpa.def: $(FINAL)/vpa.odb ;

$(FINAL)/vpa.gds: $(FINAL)/vpa.def flow/stream.py $(CELL_GDS) $(PLATFORM_DIR)/sg13g2.lyt
	@echo "GDS merge"
	@DEF=$< GDS=$@ $(STREAM_ENV) $(PYTHON_EXE) flow/stream.py > $(FINAL)/stream.log 2>&1 || { tail -5 $(FINAL)/stream.log; exit 1; }

$(FINAL)/vpa.png: $(FINAL)/vpa.def flow/layout_image.tcl
	@echo "layout picture"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(FINAL)/image.log 2>&1

# Placement's wire demand (RUDY), the congestion picture of the earlier records
$(GROUTE)/congestion.png: $(GROUTE)/vpa.def flow/congestion_image.tcl
	@echo "congestion picture"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/congestion_image.tcl > $(GROUTE)/image.log 2>&1

# Small copy of the routed picture for the documents
# The README's picture, of the base layout unless DOC_LAYOUT names an ECO's
DOC_LAYOUT ?= $(FINAL)/vpa.png

doc/layout.png: $(DOC_LAYOUT)
	convert $< -colors 32 $@

# A derivative's picture, make LAYOUT=NAME doc/layout-NAME.png
ifneq ($(LAYOUT),)
doc/layout-$(LAYOUT).png: $(DOC_LAYOUT)
	convert $< -colors 32 $@
endif

# Pictures for review, of the final layout unless given another
PICTURES ?= $(if $(LAYOUT),build/$(LAYOUT)/pictures,build/pictures)
UNITS_DEF ?= $(FINAL)/vpa.def
UNITS_IMAGE ?= $(PICTURES)/units.png
CONGESTION_DB ?= $(FINAL)/vpa.odb
CONGESTION_IMAGE ?= $(PICTURES)/congestion_map.png

.PHONY: units-image congestion-map

# Cells coloured by unit, with the count of each unit's cells outside its main area
units-image: $(UNITS_DEF) flow/unit_image.py
	@mkdir -p $(PICTURES) $(dir $(UNITS_IMAGE))
	@python3 flow/unit_image.py $(UNITS_DEF) --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --image $(UNITS_IMAGE) --out $(PICTURES)/units.rpt

# Gcell usage over capacity from a new global route of the placed cells
congestion-map: $(CONGESTION_DB) flow/congestion_map.tcl flow/congestion_map.py flow/load.tcl flow/settings.tcl
	@mkdir -p $(PICTURES) $(dir $(CONGESTION_IMAGE))
	@INPUT_DB=$(CONGESTION_DB) SDC=constraints/func.sdc REPORTS=$(PICTURES) \
	    $(call layout_command,flow/congestion_map.tcl,$(PICTURES)/congestion_map.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(PICTURES)/congestion_map.log; exit 1; }
	@python3 flow/congestion_map.py $(PICTURES)/congestion_map.tsv --image $(CONGESTION_IMAGE) \
	    --out $(PICTURES)/congestion_map.rpt

# Functional ECO on the routed release layout: ECO_NAME names the patch eco/$(ECO_NAME).patch, which make
# applies to a copy of the tree; the copy is synthesized with the release settings, its changed cones are
# copied into the routed layout with every released cell held, and the flow's timing ECO, fill and GDS
# follow. Release 1.1 was made so, as ECO 1 on release 1.0 (tag v1.1).
ECO_NAME ?=
ECO_DIR := build/eco/$(ECO_NAME)
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_SOURCES := design.json $(RTL_FILES) $(wildcard model/*.py tb/*.sv tests/cases/*)
ECO_RTL := $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_TIMING := $(ECO_DIR)/timing
ECO_FINAL := $(ECO_DIR)/final
ECO_PREFIX := $(ECO_NAME)_
eco_named = $(if $(ECO_NAME),,$(error give the ECO's name, as in make $@ ECO_NAME=eco3))

.PHONY: eco-tree eco-synth eco-layout eco-final eco-image

# Copy the sources that the patch touches and apply it
eco-tree: $(ECO_TREE)/applied

$(ECO_DIR)/tree.sig: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(eco_named)
	$(call signature,patch -p1)

$(ECO_TREE)/applied: $(ECO_DIR)/tree.sig
	@echo "$(ECO_NAME): patched tree"
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@cp --parents $(ECO_SOURCES) $(ECO_TREE)/
	@patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	@touch $@

$(ECO_RTL): $(ECO_TREE)/applied ;

# Synthesize the patched RTL as the release was
ECO_SYNTH_ENV := SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(ECO_RTL)" RTL_INCLUDES="$(RTL_INCLUDES)" \
    SYNTH_SDC=constraints/func.sdc SDC_HELPERS=/opt/signoff SYNTH_STAGES=$(ECO_SYNTH)/stages \
    SYNTH_REPORTS=$(ECO_SYNTH) SYNTH_NETLIST=$(ECO_SYNTH)/vpa.v

eco-synth: $(ECO_SYNTH)/vpa.v

$(ECO_SYNTH)/inputs.sig: $(ECO_RTL) $(SYNTH_SCRIPT) constraints/func.sdc $(SLOW_LIBS) $(TECH_LEF) FORCE
	$(call signature,$(ECO_SYNTH_ENV) $(synth_command))

$(ECO_SYNTH)/vpa.v: $(ECO_SYNTH)/inputs.sig
	@echo "$(ECO_NAME): synthesis of the patched RTL"
	@rm -rf $(ECO_SYNTH)/stages
	@$(ECO_SYNTH_ENV) $(synth_command) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_SYNTH)/synth.log

# Find the changed cones and what the routed layout already holds of them
ECO_PATCH_TCL := $(ECO_DIR)/patch/patch.tcl

$(ECO_DIR)/patch/layout.v: $(FINAL)/vpa.def scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	@DEF=$< NETLIST=$@ $(call layout_command,scripts/scan_netlist.tcl,$(@D)/netlist.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(@D)/netlist.log; exit 1; }

$(ECO_PATCH_TCL): $(SYNTH)/vpa.v $(ECO_SYNTH)/vpa.v $(ECO_DIR)/patch/layout.v scripts/eco_patch.py
	@echo "$(ECO_NAME): changed cones"
	@python3 scripts/eco_patch.py --old $(SYNTH)/vpa.v --new $(ECO_SYNTH)/vpa.v --layout $(ECO_DIR)/patch/layout.v \
	    --liberty $(SLOW_LIBS) --prefix $(ECO_PREFIX) --out $@ --report $(ECO_DIR)/patch/patch.rpt

# Metal-only ECO on the spare cells, the default from release 2.0 on: the changed cones, stopped at nets of
# either polarity that the layout holds, are synthesized onto the spare kinds and mapped onto the nearest
# free spares, and only the changed nets are routed while every other wire is held. ECO_LAYERS = all adds
# new cells instead, as ECO 1 did.
ECO_LAYERS ?= metal
ECO_SPARE := $(ECO_DIR)/spare
ECO_ROUTE := $(ECO_DIR)/route
SPARE_LIB := $(firstword $(SLOW_LIBS))
SPARE_KINDS := $(sort $(shell sed -n '/^set SPARE_COVER_GROUP {/,/}/p' flow/settings.tcl | grep -o 'sg13g2_[a-z0-9_]*'))

ifeq ($(ECO_LAYERS),metal)

$(ECO_SPARE)/cone.v: $(SYNTH)/vpa.v $(ECO_SYNTH)/vpa.v $(ECO_DIR)/patch/layout.v scripts/eco_patch.py
	@echo "$(ECO_NAME): changed cones between layout nets"
	@mkdir -p $(@D)
	@python3 scripts/eco_patch.py --old $(SYNTH)/vpa.v --new $(ECO_SYNTH)/vpa.v --layout $(ECO_DIR)/patch/layout.v \
	    --liberty $(SLOW_LIBS) --prefix $(ECO_PREFIX) --complements --out $(ECO_SPARE)/patch.tcl \
	    --report $(ECO_SPARE)/patch.rpt --cone $@ --cone-ports $(ECO_SPARE)/cone.json

$(ECO_SPARE)/cone.json: $(ECO_SPARE)/cone.v ;

# Synthesize the cones onto the spare kinds
$(ECO_SPARE)/cone_spare.v: $(ECO_SPARE)/cone.v $(SPARE_SYNTH_SCRIPT) $(SPARE_LIB) flow/settings.tcl
	@echo "$(ECO_NAME): synthesis of the cones onto $(words $(SPARE_KINDS)) spare kinds"
	@SPARE_LIB=$(SPARE_LIB) SPARE_KINDS="$(SPARE_KINDS)" CONE_RTL=$< CONE_NETLIST=$@ \
	    $(spare_synth_command) > $(ECO_SPARE)/synth.log 2>&1 || { tail -20 $(ECO_SPARE)/synth.log; exit 1; }
	@grep -E '^ +[0-9]+ +[0-9.]+ +(cells|sg13g2_)' $(ECO_SPARE)/synth.log

$(ECO_SPARE)/spare_patch.tcl: $(ECO_SPARE)/cone_spare.v $(ECO_SPARE)/cone.json scripts/spare_patch.py
	@python3 scripts/spare_patch.py --netlist $< --ports $(ECO_SPARE)/cone.json --liberty $(SPARE_LIB) \
	    --kinds $(SPARE_KINDS) --out $@

# Map the cones onto the nearest free spares and rewire them on the routed layout
ECO_LAYOUT_ENV := INPUT_DB=$(FINAL)/vpa.odb SPARE_PATCH=$(ECO_SPARE)/spare_patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
    SDC=constraints/func.sdc REPORTS=$(ECO_LAYOUT) OUTPUT_DB=$(ECO_LAYOUT)/vpa.odb OUTPUT_DEF=$(ECO_LAYOUT)/vpa.def

eco-layout: $(ECO_LAYOUT)/vpa.odb

$(ECO_LAYOUT)/inputs.sig: $(FINAL)/vpa.odb $(ECO_SPARE)/spare_patch.tcl $(LAYOUT_SCRIPTS) flow/spare_eco.tcl \
    constraints/func.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(ECO_LAYOUT_ENV) $(call layout_command,flow/spare_eco.tcl,log))

$(ECO_LAYOUT)/vpa.odb: $(ECO_LAYOUT)/inputs.sig
	@echo "$(ECO_NAME): spare cells of the routed layout rewired"
	@$(ECO_LAYOUT_ENV) $(call layout_command,flow/spare_eco.tcl,$(ECO_LAYOUT)/eco.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep -E '^spare eco: [0-9]+ (gates|nets)' $(ECO_LAYOUT)/eco.log

$(ECO_LAYOUT)/vpa.def $(ECO_LAYOUT)/changed_nets.txt: $(ECO_LAYOUT)/vpa.odb ;

# Route the changed nets with every other wire held, then write their wires as commands for the patched
# database, so that it keeps the release's own order of pins and nets
ECO_ROUTE_ENV := INPUT_DEF=$(ECO_LAYOUT)/vpa.def CHANGED_NETS=$(ECO_LAYOUT)/changed_nets.txt REPORTS=$(ECO_ROUTE) \
    OUTPUT_DEF=$(ECO_ROUTE)/routed.def

$(ECO_ROUTE)/inputs.sig: $(ECO_LAYOUT)/vpa.def $(ECO_LAYOUT)/changed_nets.txt flow/settings.tcl flow/spare_route.tcl flow/hold_wires.tcl \
    $(KIT_FILES) FORCE
	$(call signature,$(ECO_ROUTE_ENV) $(call layout_command,flow/spare_route.tcl,log))

$(ECO_ROUTE)/wires.tcl: $(ECO_ROUTE)/inputs.sig scripts/def_wires.py
	@echo "$(ECO_NAME): changed nets routed, every other wire held"
	@$(ECO_ROUTE_ENV) $(call layout_command,flow/spare_route.tcl,$(ECO_ROUTE)/route.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_ROUTE)/route.log; exit 1; }
	@grep -E '^spare route:' $(ECO_ROUTE)/route.log
	@python3 scripts/def_wires.py --def $(ECO_ROUTE)/routed.def --nets $(ECO_LAYOUT)/changed_nets.txt --out $@

# Give the patched database the routed wires, check it and report it
ECO_FINAL_ENV := INPUT_DB=$(ECO_LAYOUT)/vpa.odb WIRES=$(ECO_ROUTE)/wires.tcl SDC=constraints/func.sdc \
    REPORTS=$(ECO_FINAL) OUTPUT_DB=$(ECO_FINAL)/vpa.odb OUTPUT_DEF=$(ECO_FINAL)/vpa.def

eco-final: $(ECO_FINAL)/vpa.gds $(ECO_FINAL)/vpa.png

$(ECO_FINAL)/inputs.sig: $(ECO_LAYOUT)/vpa.odb $(ECO_ROUTE)/wires.tcl $(LAYOUT_SCRIPTS) flow/spare_finish.tcl \
    constraints/func.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(ECO_FINAL_ENV) $(call layout_command,flow/spare_finish.tcl,log))

$(ECO_FINAL)/vpa.odb: $(ECO_FINAL)/inputs.sig
	@echo "$(ECO_NAME): final database"
	@$(ECO_FINAL_ENV) $(call layout_command,flow/spare_finish.tcl,$(ECO_FINAL)/finish.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_FINAL)/finish.log; exit 1; }
	@cat $(ECO_FINAL)/summary.rpt

else

# Place and route the new cells on the routed release layout
ECO_LAYOUT_ENV := INPUT_DB=$(FINAL)/vpa.odb ECO_PATCH=$(ECO_PATCH_TCL) ECO_PREFIX=$(ECO_PREFIX) \
    SDC=constraints/func.sdc REPORTS=$(ECO_LAYOUT) OUTPUT_DB=$(ECO_LAYOUT)/vpa.odb OUTPUT_DEF=$(ECO_LAYOUT)/vpa.def

eco-layout: $(ECO_LAYOUT)/vpa.odb

$(ECO_LAYOUT)/inputs.sig: $(FINAL)/vpa.odb $(ECO_PATCH_TCL) $(LAYOUT_SCRIPTS) flow/functional_eco.tcl \
    constraints/func.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(ECO_LAYOUT_ENV) $(call layout_command,flow/functional_eco.tcl,log))

$(ECO_LAYOUT)/vpa.odb: $(ECO_LAYOUT)/inputs.sig
	@echo "$(ECO_NAME): patch of the routed layout"
	@$(ECO_LAYOUT_ENV) $(call layout_command,flow/functional_eco.tcl,$(ECO_LAYOUT)/eco.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_LAYOUT)/eco.log; exit 1; }
	@cat $(ECO_LAYOUT)/summary.rpt

$(ECO_LAYOUT)/vpa.def $(ECO_LAYOUT)/scan_chains.rpt $(ECO_LAYOUT)/fillers.txt: $(ECO_LAYOUT)/vpa.odb ;

# Timing ECO of the flow, kept as it is where every check meets its margin
ECO_TIMING_ENV := INPUT_DB=$(ECO_LAYOUT)/vpa.odb SDC=constraints/func.sdc REPORTS=$(ECO_TIMING) \
    OUTPUT_DB=$(ECO_TIMING)/vpa.odb OUTPUT_DEF=$(ECO_TIMING)/vpa.def

$(ECO_TIMING)/inputs.sig: $(ECO_LAYOUT)/vpa.odb $(LAYOUT_SCRIPTS) flow/eco.tcl constraints/func.sdc $(KIT_FILES) \
    $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(ECO_TIMING_ENV) $(call layout_command,flow/eco.tcl,log))

$(ECO_TIMING)/vpa.odb: $(ECO_TIMING)/inputs.sig
	@echo "$(ECO_NAME): timing ECO"
	@$(ECO_TIMING_ENV) $(call layout_command,flow/eco.tcl,$(ECO_TIMING)/eco.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_TIMING)/eco.log; exit 1; }

# Put back the released fill cells where they still fit and fill the rest
ECO_FINAL_ENV := INPUT_DB=$(ECO_TIMING)/vpa.odb FILLERS=$(ECO_LAYOUT)/fillers.txt ECO_PREFIX=$(ECO_PREFIX) \
    SDC=constraints/func.sdc REPORTS=$(ECO_FINAL) OUTPUT_DB=$(ECO_FINAL)/vpa.odb OUTPUT_DEF=$(ECO_FINAL)/vpa.def

eco-final: $(ECO_FINAL)/vpa.gds $(ECO_FINAL)/vpa.png

$(ECO_FINAL)/inputs.sig: $(ECO_TIMING)/vpa.odb $(ECO_LAYOUT)/fillers.txt $(LAYOUT_SCRIPTS) flow/functional_eco_finish.tcl \
    constraints/func.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES) FORCE
	$(call signature,$(ECO_FINAL_ENV) $(call layout_command,flow/functional_eco_finish.tcl,log))

$(ECO_FINAL)/vpa.odb: $(ECO_FINAL)/inputs.sig
	@echo "$(ECO_NAME): fill and final database"
	@$(ECO_FINAL_ENV) $(call layout_command,flow/functional_eco_finish.tcl,$(ECO_FINAL)/finish.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_FINAL)/finish.log; exit 1; }
	@cat $(ECO_FINAL)/summary.rpt

endif

$(ECO_FINAL)/vpa.def: $(ECO_FINAL)/vpa.odb ;

$(ECO_FINAL)/vpa.gds: $(ECO_FINAL)/vpa.def flow/stream.py $(CELL_GDS) $(PLATFORM_DIR)/sg13g2.lyt
	@echo "$(ECO_NAME): GDS merge"
	@DEF=$< GDS=$@ $(STREAM_ENV) $(PYTHON_EXE) flow/stream.py > $(ECO_FINAL)/stream.log 2>&1 \
	    || { tail -5 $(ECO_FINAL)/stream.log; exit 1; }

$(ECO_FINAL)/vpa.png: $(ECO_FINAL)/vpa.def flow/layout_image.tcl
	@echo "$(ECO_NAME): layout picture"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(ECO_FINAL)/image.log 2>&1

# Setup and hold of the paths that the ECO made, each mode and corner in a session of its own
ECO_REPORTS := $(ECO_DIR)/reports
ECO_PATH_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_REPORTS)/eco_paths_$(mode)_$(corner).tsv))

.PHONY: eco-paths
eco-paths: $(ECO_PATH_TABLES)
	@{ head -1 $<; for table in $^; do tail -n +2 $$table; done; } > $(ECO_REPORTS)/eco_paths.rpt
	@column -t -s "$$(printf '\t')" $(ECO_REPORTS)/eco_paths.rpt

$(ECO_REPORTS)/eco_paths_%.tsv: $(ECO_FINAL)/vpa.odb $(ECO_LAYOUT)/vpa.odb flow/eco_paths.tcl flow/load_corner.tcl \
    flow/settings.tcl constraints/func.sdc constraints/shift.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES)
	@mkdir -p $(ECO_REPORTS)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	INPUT_DB=$(ECO_FINAL)/vpa.odb SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner OUTPUT=$@ \
	    SPARE_REPORT=$(ECO_LAYOUT)/spare_eco.rpt ECO_PREFIX=$(ECO_PREFIX) \
	    CORNER_LIBS="$$(if [ $$corner = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	    $(call layout_command,flow/eco_paths.tcl,$(ECO_REPORTS)/eco_paths_$*.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(ECO_REPORTS)/eco_paths_$*.log; exit 1; }

# Cells that the ECO added and removed, over the release layout
ECO_IMAGE ?= $(PICTURES)/$(ECO_NAME)_cells.png

eco-image: $(FINAL)/vpa.def $(ECO_FINAL)/vpa.def flow/eco_image.py
	@mkdir -p $(dir $(ECO_IMAGE))
	@python3 flow/eco_image.py $(FINAL)/vpa.def $(ECO_FINAL)/vpa.def --lef $(MACRO_LEFS) --image $(ECO_IMAGE) \
	    --prefix $(ECO_PREFIX) --title "$(ECO_NAME) on the release layout"

# Spare cells and rerouted nets of a metal-only ECO, over the release layout, with a zoom on the change
ECO_CHANGE_IMAGE ?= $(PICTURES)/$(ECO_NAME)_changes.png

.PHONY: eco-change-image
eco-change-image: $(FINAL)/vpa.def $(ECO_FINAL)/vpa.def $(ECO_LAYOUT)/changed_nets.txt flow/spare_eco_image.py
	$(eco_named)
	@mkdir -p $(dir $(ECO_CHANGE_IMAGE))
	@python3 flow/spare_eco_image.py $(FINAL)/vpa.def $(ECO_FINAL)/vpa.def --nets $(ECO_LAYOUT)/changed_nets.txt \
	    --mapping $(ECO_LAYOUT)/spare_eco.rpt --lef $(MACRO_LEFS) --prefix $(ECO_PREFIX) --image $(ECO_CHANGE_IMAGE) \
	    --title "$(ECO_NAME) on the release layout: spare cells and changed nets"

# Mask layers that an ECO changes against the release GDS, flat under the top cell; it fails where a layer
# outside the kit's metal stack differs, as no metal-only ECO may change one
MASK_OLD ?= $(FINAL)/vpa.gds
MASK_NEW ?= $(if $(ECO_NAME),$(ECO_FINAL)/vpa.gds)
MASK_REPORT ?= $(REPORTS)/masks.rpt

.PHONY: mask-report
mask-report: $(MASK_OLD) $(MASK_NEW) scripts/compare_masks.py
	$(if $(MASK_NEW),,$(error give the new GDS as MASK_NEW, or the ECO's name as ECO_NAME))
	@mkdir -p $(dir $(MASK_REPORT))
	@$(PYTHON_EXE) scripts/compare_masks.py $(MASK_OLD) $(MASK_NEW) --top $(TOP) --threads $(THREADS) --out $(MASK_REPORT)

# Views for chip integration, each timing corner and mode in a session of its own
# HANDOFF_DB and HANDOFF_GDS name another layout for trials; the release views come from the final one.
HANDOFF ?= $(if $(LAYOUT),build/$(LAYOUT)/handoff,build/handoff)
HANDOFF_WORK ?= $(BUILD)/handoff
HANDOFF_DB ?= $(FINAL)/vpa.odb
HANDOFF_GDS ?= $(FINAL)/vpa.gds
HANDOFF_SCRIPTS := flow/settings.tcl flow/load_corner.tcl flow/handoff.tcl flow/handoff_corner.tcl \
    flow/handoff_arrival.tcl flow/handoff_view.tcl scripts/handoff_sdc.py scripts/mark_generated.py \
    scripts/scan_definition.py scripts/check_floorplan.py
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
# The shift view times scan_en, which the mode holds high, because the chip's scan timing needs its arcs
view_free_func :=
view_free_shift := scan_en
handoff_layout = INPUT_DB=$(HANDOFF_DB) CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))"

# The functional constraints of the 137.5 MHz grade keep release 3.0's file names, and those of the
# 150 MHz grade are named vpa150_func_CORNER.sdc; the timing views hold for both
SLOW_GRADE_PERIOD := 7.27
FAST_GRADE_PERIOD := 6.66
handoff_period_func := --period $(SLOW_GRADE_PERIOD)
handoff_period_shift :=

# Run a layout script into its log in the work folder
define handoff_step
	@$(2) $(call layout_command,$(1),$(HANDOFF_WORK)/$(3).log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/$(3).log; exit 1; }
endef

# Measure the mean clock arrival of mode $(1) at corner $(2), write the constraints with it, and write
# the timing view from them without the port drivers, which the model would count into every arc
define handoff_mode
	@echo "hand-off: $(1) mode, $(2) corner"
	$(call handoff_step,flow/handoff_arrival.tcl,$(call handoff_layout,$(2)) SDC=constraints/$(1).sdc \
	    SPEF=$(HANDOFF)/vpa_$(2).spef OUTPUT=$(HANDOFF_WORK)/$(1)_$(2).arrival,$(1)_$(2)_arrival)
	@python3 scripts/handoff_sdc.py constraints/$(1).sdc --mode $(1) --corner $(2) $(handoff_period_$(1)) \
	    --arrival $(HANDOFF_WORK)/$(1)_$(2).arrival --layout $(HANDOFF_DB) --out $(HANDOFF)/vpa_$(1)_$(2).sdc
	$(if $(filter func,$(1)),$(if $(LAYOUT),,@python3 scripts/handoff_sdc.py constraints/$(1).sdc --mode $(1) --corner $(2) \
	    --period $(FAST_GRADE_PERIOD) --arrival $(HANDOFF_WORK)/$(1)_$(2).arrival --layout $(HANDOFF_DB) \
	    --out $(HANDOFF)/vpa150_$(1)_$(2).sdc))
	@grep -v '^set_driving_cell' $(HANDOFF)/vpa_$(1)_$(2).sdc > $(HANDOFF_WORK)/$(1)_$(2)_view.sdc
	$(call handoff_step,flow/handoff_view.tcl,$(call handoff_layout,$(2)) MODE=$(1) \
	    SDC=$(HANDOFF_WORK)/$(1)_$(2)_view.sdc FREE_PORTS="$(view_free_$(1))" SPEF=$(HANDOFF)/vpa_$(2).spef \
	    LIBERTY=$(HANDOFF)/vpa_$(1)_$(2).lib,$(1)_$(2)_view)
	@python3 scripts/mark_generated.py $(HANDOFF)/vpa_$(1)_$(2).lib \
	    --generator "make handoff (flow/handoff_view.tcl), $(1) mode at the $(2) corner, from the routed layout"
endef

# Trace the scan chains on the routed DEF, hold them to the stitch report and write their definition
HANDOFF_DEF ?= $(HANDOFF_DB:.odb=.def)
SCAN_DEFINITION := $(HANDOFF)/vpa_scan_chains.txt

define scan_definition
	@python3 scripts/scan_definition.py --def $(HANDOFF_DEF) --chains $(SCAN_CHAINS) --layout $(or $(LAYOUT),$(TOP)) \
	    --settings flow/settings.tcl $(LAYOUT_SETTINGS) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --shift-sdc constraints/shift.sdc --func-sdc constraints/func.sdc --out $(SCAN_DEFINITION)
	@python3 scripts/mark_generated.py $(SCAN_DEFINITION) \
	    --generator "make handoff (scripts/scan_definition.py) from the routed DEF and the scan stitch report"
endef

.PHONY: scan-definition
scan-definition: $(HANDOFF_DEF) $(HANDOFF_SCRIPTS) $(LAYOUT_SETTINGS) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(HANDOFF)
	$(scan_definition)

.PHONY: handoff views
handoff: $(HANDOFF_GDS) $(HANDOFF_DB) $(HANDOFF_DEF) $(PORT_REPORT) $(HANDOFF_SCRIPTS) $(LAYOUT_SETTINGS) \
    constraints/func.sdc constraints/shift.sdc $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES)
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@cp $(HANDOFF_GDS) $(HANDOFF)/vpa.gds
	@cp $(PORT_REPORT) $(HANDOFF)/port_latency.rpt
	@python3 scripts/mark_generated.py $(HANDOFF)/port_latency.rpt \
	    --generator "make port-latency (scripts/port_latency.py), copied by make handoff"
	@echo "hand-off: scan chains"
	$(scan_definition)
	@echo "hand-off: abstract and netlist"
	$(call handoff_step,flow/handoff.tcl,INPUT_DB=$(HANDOFF_DB) HANDOFF=$(HANDOFF),handoff)
	@python3 scripts/mark_generated.py $(HANDOFF)/vpa.lef \
	    --generator "make handoff (flow/handoff.tcl) from the routed layout"
	@echo "hand-off: parasitics"
	$(call handoff_step,flow/handoff_corner.tcl,$(call handoff_layout,slow) SPEF=$(HANDOFF)/vpa_slow.spef,slow)
	$(call handoff_step,flow/handoff_corner.tcl,$(call handoff_layout,fast) SPEF=$(HANDOFF)/vpa_fast.spef,fast)
	$(call handoff_mode,func,slow)
	$(call handoff_mode,func,fast)
	$(call handoff_mode,shift,slow)
	$(call handoff_mode,shift,fast)
	@ls $(HANDOFF)

# Committed views of release 7.0 with the constraints of both grades, renewed from a new hand-off; those
# of 1.0 stay in views/, those of 1.1 to 6.0 in views/RELEASE
# The derivative outline's views, of the 137.5 MHz grade alone, go to views/7.0/vpa_small; those of 6.0 and 6.1
# stay in views/6.0/vpa_small and views/6.1/vpa_small.
RELEASE_VIEWS := vpa.lef vpa_func_slow.lib vpa_func_fast.lib vpa_shift_slow.lib vpa_shift_fast.lib port_latency.rpt \
    vpa_func_slow.sdc vpa_func_fast.sdc $(if $(LAYOUT),,vpa150_func_slow.sdc vpa150_func_fast.sdc) \
    vpa_shift_slow.sdc vpa_shift_fast.sdc
VIEWS_vpa_small := views/7.0/vpa_small
RELEASE_VIEW_DIR := $(if $(LAYOUT),$(VIEWS_$(LAYOUT)),views/7.0)

# Views that a release after 5.0 adds; views/4.0 and views/5.0 were released without them and stay as they are
FROZEN_VIEW_DIRS := views/4.0 views/5.0
NEW_RELEASE_VIEWS := vpa_scan_chains.txt
RELEASE_VIEWS += $(if $(filter $(FROZEN_VIEW_DIRS),$(RELEASE_VIEW_DIR)),,$(NEW_RELEASE_VIEWS))

views: handoff
	$(if $(RELEASE_VIEW_DIR),,$(error no views folder is given for $(LAYOUT)))
	@mkdir -p $(RELEASE_VIEW_DIR)
	@cp $(addprefix $(HANDOFF)/,$(RELEASE_VIEWS)) $(RELEASE_VIEW_DIR)/
	@echo "views: $(RELEASE_VIEWS) copied from $(HANDOFF) into $(RELEASE_VIEW_DIR)"

# Input setup and clock-to-output arcs of the slow functional view by port group, against the port
# budgets at both grades and the previous release's view of the layout, with the path of the widest arc
# of each group
.PHONY: port-arcs
PORT_ARCS_REFERENCE ?= $(if $(LAYOUT),views/5.0,views/4.0)
port-arcs: scripts/port_arcs.py scripts/check_views.py scripts/port_latency.py
	@python3 scripts/port_arcs.py $(HANDOFF)/vpa_func_slow.lib --sdc $(HANDOFF)/vpa_func_slow.sdc \
	    --reference $(PORT_ARCS_REFERENCE)/vpa_func_slow.lib --ports $(REPORTS)/port_timing.json \
	    $(if $(LAYOUT),,--period $(FAST_GRADE_PERIOD)) --period $(SLOW_GRADE_PERIOD) --out $(REPORTS)/port_arcs.rpt

# Timing views against the flat routed timing of each port, and the abstract against the die
VIEW_DIR ?= $(HANDOFF)
VIEW_WORK := $(HANDOFF_WORK)/check
# Largest slack difference between a view and the layout, derived in the integration notes
VIEW_TOLERANCE := 0.012
# Each set is a view with one grade's constraints: vpa for release 3.0's names, vpa150 for the 150 MHz grade
view_set = $(1)$(if $(filter vpa150,$(3)),150):$(2):$(VIEW_DIR)/vpa_$(1)_$(2).lib:$(VIEW_DIR)/$(3)_$(1)_$(2).sdc:$(VIEW_WORK)/$(3)_$(1)_$(2).json
VIEW_SETS = $(foreach mode,func shift,$(foreach corner,slow fast,$(call view_set,$(mode),$(corner),vpa))) \
    $(if $(LAYOUT),,$(foreach corner,slow fast,$(call view_set,func,$(corner),vpa150)))

define view_timing
	@echo "view check: flat timing, $(1) mode, $(2) corner, constraints $(3)_$(1)_$(2).sdc"
	$(call handoff_step,flow/view_timing.tcl,$(call handoff_layout,$(2)) SDC=$(VIEW_DIR)/$(3)_$(1)_$(2).sdc \
	    FREE_PORTS="$(view_free_$(1))" SPEF=$(VIEW_WORK)/$(3)_$(1)_$(2).spef OUTPUT=$(VIEW_WORK)/$(3)_$(1)_$(2).json,check/$(3)_$(1)_$(2))
endef

.PHONY: view-check
view-check: $(HANDOFF_DB) flow/settings.tcl flow/load_corner.tcl flow/view_timing.tcl scripts/check_views.py \
    $(KIT_FILES) $(FAST_LIBS) $(RCX_RULES)
	@rm -rf $(VIEW_WORK)
	@mkdir -p $(VIEW_WORK)
	$(call view_timing,func,slow,vpa)
	$(call view_timing,func,fast,vpa)
	$(call view_timing,shift,slow,vpa)
	$(call view_timing,shift,fast,vpa)
	$(if $(LAYOUT),,$(call view_timing,func,slow,vpa150))
	$(if $(LAYOUT),,$(call view_timing,func,fast,vpa150))
	@python3 scripts/check_views.py --tolerance $(VIEW_TOLERANCE) --lef $(VIEW_DIR)/vpa.lef --view $(VIEW_SETS) \
	    --edge 'west=clk rst_n in_valid in_data* in_last in_ready scan_en test_mode scan_in* scan_out*' \
	    --edge 'east=out_valid out_data* out_ready' --pin-layer Metal3 --supply-layer TopMetal1 \
	    --chip-layer TopMetal2

# Load that a timer gives one output of the slow functional view, against the hand-off load and the
# pin's own capacitance (integration notes, View check)
VIEW_LOAD_PORT ?= scan_out[5]
.PHONY: view-load
view-load: flow/view_load.tcl
	@mkdir -p $(VIEW_WORK)
	@PORT='$(VIEW_LOAD_PORT)' WORK=$(VIEW_WORK) LIBERTY=$(VIEW_DIR)/vpa_func_slow.lib LOAD=0.010 SLEW=0.1 \
	    CELL_LIBS="$(firstword $(SLOW_LIBS))" $(call layout_command,flow/view_load.tcl,$(VIEW_WORK)/view_load.log) \
	    | grep '^view load' || { grep -E 'ERROR|Error' $(VIEW_WORK)/view_load.log; exit 1; }

# Hand-off, views and own checks of an ECO layout, through the same rules with its own folders; the ECO's
# sign-off configuration signoff/vpa_$(ECO_NAME).toml names its design file for the bench
ECO_OVERRIDES = REPORTS=$(ECO_DIR)/reports HANDOFF=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff-work \
    HANDOFF_DB=$(ECO_FINAL)/vpa.odb HANDOFF_GDS=$(ECO_FINAL)/vpa.gds PORT_DB=$(ECO_FINAL)/vpa.odb \
    PORT_RUN=$(CI)/bench-$(ECO_NAME) PORT_SYNTH=$(ECO_SYNTH)/vpa.v PORT_TESTBENCH=$(ECO_TREE)/tb/vpa_tb.sv \
    BALANCE_DB=$(ECO_FINAL)/vpa.odb CLOCK_DB=$(ECO_FINAL)/vpa.odb FANOUT_DEF=$(ECO_FINAL)/vpa.def \
    SCAN_DEF=$(ECO_FINAL)/vpa.def SCAN_WORK=build/verif/scan-$(ECO_NAME) \
    SCAN_CHAINS=$(if $(filter metal,$(ECO_LAYERS)),$(PLACE)/scan_chains.rpt,$(ECO_LAYOUT)/scan_chains.rpt) \
    FOUR_STATE_RTL=$(ECO_TREE)/rtl FOUR_STATE_WORK=build/verif/four-state-$(ECO_NAME) SRAM_HOLD_DB=$(ECO_FINAL)/vpa.odb \
    SPARE_DEF=$(ECO_FINAL)/vpa.def SPARE_USED=$(if $(filter metal,$(ECO_LAYERS)),$(ECO_LAYOUT)/spare_eco.rpt)
ECO_OWN_CHECKS := stage-balance-final broadcast-fanout clock-report port-latency scan-check four-state view-check \
    sram-hold $(if $(filter metal,$(ECO_LAYERS)),spare-report abstract-check mask-report)
ECO_CONFIG := signoff/vpa_$(ECO_NAME).toml

# The release that each ECO makes, whose views go to views/RELEASE
ECO_VIEWS := views/$(ECO_RELEASE_$(ECO_NAME))

.PHONY: eco-handoff eco-own-checks

# Bench run of the patched tree, whose logs give the latencies of the ECO layout
$(CI)/bench-$(ECO_NAME).log: $(ECO_CONFIG) $(ECO_TREE)/applied
	$(eco_named)
	@rm -rf $(CI)/bench-$(ECO_NAME)
	@mkdir -p $(CI)
	@status=0; signoff run $(ECO_CONFIG) -j $(THREADS) --only design,bench --out $(CI)/bench-$(ECO_NAME) \
	    > $@.run 2>&1 || status=$$?; \
	cat $@.run; \
	tail -1 $@.run | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' && test $$status -eq 0 && mv $@.run $@

eco-handoff: $(ECO_FINAL)/vpa.gds $(ECO_FINAL)/vpa.odb
	@$(MAKE) --no-print-directory handoff $(ECO_OVERRIDES)

# Committed views of the ECO's release, renewed from its hand-off
.PHONY: eco-views
eco-views: eco-handoff
	$(if $(ECO_RELEASE_$(ECO_NAME)),,$(error no release is given for $(ECO_NAME)))
	@mkdir -p $(ECO_VIEWS)
	@cp $(addprefix $(ECO_DIR)/handoff/,$(RELEASE_VIEWS)) $(ECO_VIEWS)/
	@echo "views: $(RELEASE_VIEWS) copied from $(ECO_DIR)/handoff into $(ECO_VIEWS)"

# Whole sign-off of the ECO layout with its configuration, its own checks and the report of its paths
.PHONY: eco-signoff
eco-signoff: $(ECO_FINAL)/vpa.gds eco-handoff $(CI)/bench-$(ECO_NAME).log
	@signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-$(ECO_NAME) \
	    > build/signoff-$(ECO_NAME).log 2>&1; echo $$? > build/signoff-$(ECO_NAME).status; \
	tail -40 build/signoff-$(ECO_NAME).log; \
	$(MAKE) --no-print-directory eco-own-checks; own=$$?; \
	$(MAKE) --no-print-directory eco-paths; paths=$$?; \
	echo "sign-off, $(ECO_NAME): $$(tail -1 build/signoff-$(ECO_NAME).log)"; \
	test "$$(cat build/signoff-$(ECO_NAME).status)" = 0 && test $$own -eq 0 && test $$paths -eq 0 && \
	    tail -1 build/signoff-$(ECO_NAME).log | grep -q '^SIGNOFF PASS'

eco-own-checks: $(ECO_FINAL)/vpa.def
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "own check, $(ECO_NAME): $$check"; \
	    if $(MAKE) --no-print-directory $$check $(ECO_OVERRIDES); then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own check, $(ECO_NAME): $$check FAILED"; fi; \
	done; \
	echo "$(ECO_NAME): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of the layout, then the project's own checks on it; fails unless all pass
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures
# The hand-off is built first, because sign-off compares the committed views with it.
# The derivative outline's own checks are those of the released layout but for the second grade's stage
# balance; the count checks and the four-state check read the RTL alone and run with the released layout's.
OWN_CHECKS := check-floorplan stage-balance stage-balance-final $(if $(LAYOUT),,stage-balance-137) utilization \
    broadcast-fanout clock-report port-latency scan-check \
    $(if $(LAYOUT),,four-state enable-counts gate-counts sram-compare sram-compare-fault kit-bench) \
    view-check sram-hold spare-report abstract-check $(if $(LAYOUT),power-sources-check)
OWN_OVERRIDES := FANOUT_DEF=$(FINAL)/vpa.def SCAN_DEF=$(FINAL)/vpa.def

# The released layout's two grades and each derivative run side by side, or one after the other with
# --record, since all write runs/signoff.csv
SIGNOFF_RUNS := vpa150:150 vpa:full $(foreach layout,$(DERIVATIVES),$(layout):$(layout))

# Power and IR drop of the memory test on each layout and grade, measured by sign-off on the test bench's
# power run and held to the block's budgets (block specification, Memory self-test)
TEST_POWER_RUNS := vpa150_test:test150 vpa_test:test $(foreach layout,$(DERIVATIVES),$(layout)_test:test_$(layout))
TEST_POWER_MW := 61.4
TEST_IR_PCT := 3

.PHONY: test-power
test-power:
	@mkdir -p build
	@for entry in $(TEST_POWER_RUNS); do \
	    config=$${entry%%:*}; run=$${entry#*:}; \
	    ( signoff run signoff/$$config.toml -j $(THREADS) --only power,ir --out build/signoff-$$run \
	        > build/signoff-$$run.log 2>&1 ) & \
	done; wait
	@python3 scripts/test_power.py $(foreach entry,$(TEST_POWER_RUNS),build/signoff-$(lastword $(subst :, ,$(entry)))/report.json) \
	    --power-mw $(TEST_POWER_MW) --ir-pct $(TEST_IR_PCT)

signoff: $(FINAL)/vpa.gds handoff
	@for layout in $(DERIVATIVES); do $(MAKE) --no-print-directory LAYOUT=$$layout final handoff || exit 1; done
	@mkdir -p build
	@for entry in $(SIGNOFF_RUNS); do \
	    config=$${entry%%:*}; run=$${entry#*:}; \
	    ( signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff-$$run \
	        > build/signoff-$$run.log 2>&1; echo $$? > build/signoff-$$run.status ) & \
	    case " $(SIGNOFF_FLAGS) " in *" --record "*) wait;; esac; \
	done; wait; \
	for entry in $(SIGNOFF_RUNS); do echo "sign-off run signoff-$${entry#*:}:"; tail -40 build/signoff-$${entry#*:}.log; done; \
	own=0; \
	$(MAKE) --no-print-directory test-power || own=1; \
	$(MAKE) --no-print-directory own-checks || own=1; \
	for layout in $(DERIVATIVES); do $(MAKE) --no-print-directory LAYOUT=$$layout own-checks || own=1; done; \
	status=0; \
	for entry in $(SIGNOFF_RUNS); do \
	    run=$${entry#*:}; echo "sign-off, $${entry%%:*}: $$(tail -1 build/signoff-$$run.log)"; \
	    test "$$(cat build/signoff-$$run.status)" = 0 && tail -1 build/signoff-$$run.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	echo "own checks: $$(if [ $$own = 0 ]; then echo passed; else echo FAILED; fi)"; \
	test $$status -eq 0 && test $$own -eq 0

# Stage balance of the routed layout at the 137.5 MHz grade's period
.PHONY: stage-balance-137
stage-balance-137:
	@PERIOD=$(SLOW_GRADE_PERIOD) $(MAKE) --no-print-directory stage-balance-final REPORTS=$(REPORTS)/grade-137

.PHONY: own-checks
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "own check, $(or $(LAYOUT),vpa): $$check"; \
	    if $(MAKE) --no-print-directory $$check $(OWN_OVERRIDES); then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own check, $(or $(LAYOUT),vpa): $$check FAILED"; fi; \
	done; \
	echo "own checks, $(or $(LAYOUT),vpa): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-timing: $(FINAL)/vpa.def
	@mkdir -p build
	signoff run signoff/vpa.toml -j $(THREADS) --only slack,electrical --out build/signoff-timing > build/signoff-timing.log 2>&1; \
	    tail -40 build/signoff-timing.log

clean:
	rm -rf $(BUILD)

FORCE:
