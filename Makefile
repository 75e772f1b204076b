# PTX build: synthesis and layout by stage

DESIGN := ptx
TOP := ptx_top
BUILD := build/$(DESIGN)

THREADS ?= 8
LANES ?= 1
PLACE_TIMING_DRIVEN ?= 1
RTL ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/ptx_func.sdc

include tools/tools.mk
include checks/checks.mk

export PDK_ROOT THREADS LANES TOP PLACE_TIMING_DRIVEN
export BUILD_DIR := $(abspath $(BUILD))
export SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN)_synth.v
export SDC_FILE := $(abspath $(SDC))

TIME = /usr/bin/time -f "%e s %M kB" -o

.PHONY: synth floorplan scan_swap pads macros pdn place picture clean_layout

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(SDC) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_RTL="$(abspath $(RTL))" SYNTH_SDC=$(SDC_FILE) \
	    $(TIME) $(BUILD)/synth/time.txt $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1

# Layout stages, each from the database of the one before
STAGES := floorplan scan_swap pads macros pdn place
stage_db = $(BUILD)/$(1)/$(DESIGN)_$(1).odb

define layout_stage
$(1): $(call stage_db,$(1))

$(call stage_db,$(1)): flow/$(1).tcl flow/setup.tcl
	mkdir -p $(BUILD)/$(1)
	$(TIME) $(BUILD)/$(1)/time.txt $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/$(1).log; exit 1)
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

$(call stage_db,floorplan): $(SYNTH_NETLIST) flow/pad_plan.tcl
$(call stage_db,scan_swap): $(call stage_db,floorplan)
$(call stage_db,pads): $(call stage_db,scan_swap) flow/pad_plan.tcl
$(call stage_db,macros): $(call stage_db,pads)
$(call stage_db,pdn): $(call stage_db,macros)
$(call stage_db,place): $(call stage_db,pdn) flow/scan_stitch.tcl $(SDC)

# Picture of the placed layout
picture: $(BUILD)/place/$(DESIGN)_place.png

$(BUILD)/place/$(DESIGN)_place.png: $(call stage_db,place) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN)_place.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=2.5 openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

clean_layout:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))
