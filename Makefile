# Fulufjallet-VPA build

TOP := vpa
BUILD := build/flow
THREADS := 4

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

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-floorplan stage-balance clean FORCE

all: place

# Rewrite a stage's signature only when the content of its inputs or its command changes
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH := $(BUILD)/synth
SYNTH_ENV := SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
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

# Floorplan, scan swap and power grid
FLOORPLAN := $(BUILD)/floorplan
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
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
PLACE_SCRIPTS := flow/setup.tcl flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl
PLACE_ENV := INPUT_DB=$(FLOORPLAN)/vpa.odb SDC=constraints/func.sdc REPORTS=$(PLACE) \
    OUTPUT_DB=$(PLACE)/vpa.odb OUTPUT_DEF=$(PLACE)/vpa.def

place: $(PLACE)/vpa.odb $(PLACE)/vpa.png

$(PLACE)/inputs.sig: $(FLOORPLAN)/vpa.odb $(PLACE_SCRIPTS) constraints/func.sdc $(KIT_FILES) FORCE
	$(call signature,$(PLACE_ENV) $(call layout_command,flow/place.tcl,log))

$(PLACE)/vpa.odb: $(PLACE)/inputs.sig
	@echo "placement"
	@$(PLACE_ENV) $(call layout_command,flow/place.tcl,$(PLACE)/place.log) > /dev/null \
	    || { grep -E 'ERROR|Error' $(PLACE)/place.log; exit 1; }
	@cat $(PLACE)/summary.rpt

$(PLACE)/vpa.def: $(PLACE)/vpa.odb ;

$(PLACE)/vpa.png: $(PLACE)/vpa.def flow/image.tcl
	@echo "picture"
	@DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(PLACE)/image.log 2>&1

# Checks of the placed design
check-floorplan: $(PLACE)/vpa.def
	@python3 scripts/check_floorplan.py --def $(PLACE)/vpa.def --floorplan $(FLOORPLAN)/vpa.def \
	    --settings flow/settings.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

stage-balance: $(PLACE)/vpa.odb
	@python3 scripts/stage_balance.py $(PLACE)/endpoints.rpt --sdc constraints/func.sdc --out $(PLACE)/stage_balance.rpt

clean:
	rm -rf $(BUILD)

FORCE:
