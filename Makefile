# PTX build: synthesis and layout by stage

DESIGN := ptx
TOP := ptx_top
BUILD := build/$(DESIGN)

THREADS ?= 8
CHECK_JOBS ?= 4
LANES ?= 1
PLACE_TIMING_DRIVEN ?= 1
RTL ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/ptx_func.sdc

include tools/tools.mk
include checks/checks.mk
include tools/equiv.mk

export PDK_ROOT THREADS LANES TOP PLACE_TIMING_DRIVEN
export BUILD_DIR := $(abspath $(BUILD))
export SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN)_synth.v
export SDC_FILE := $(abspath $(SDC))

TIME = /usr/bin/time -f "%e s %M kB" -o

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates, because a new
# checkout gives every file a new date while build/ may keep the results of earlier runs.
# Each make writes its sum to a file of its own and renames it into place, since CI runs several
# makes side by side that all rewrite the same stamps.
stamp = $(BUILD)/stamps/$(1).sha

define content_stamp
$(call stamp,$(1)): FORCE
	@mkdir -p $$(dir $$@)
	@new=$$$$(mktemp $$@.XXXXXX); { cat $(2); echo "$(3)"; } | sha256sum > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan scan_swap pads macros pdn place picture picture-final clean_layout

# Synthesis
synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,synth,$(RTL) $(SDC) tools/synth.tcl,LANES=$(LANES)))

$(SYNTH_NETLIST): $(call stamp,synth)
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_RTL="$(abspath $(RTL))" SYNTH_SDC=$(SDC_FILE) \
	    $(TIME) $(BUILD)/synth/time.txt $(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1

# Layout stages, each from the database of the one before
STAGES := floorplan scan_swap pads macros pdn place
stage_db = $(BUILD)/$(1)/$(DESIGN)_$(1).odb

define layout_stage
$(1): $(call stage_db,$(1))

$(eval $(call content_stamp,$(1),flow/$(1).tcl flow/setup.tcl $(2)))

$(call stage_db,$(1)): $(call stamp,$(1))
	mkdir -p $(BUILD)/$(1)
	$(TIME) $(BUILD)/$(1)/time.txt $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || (tail -20 $(BUILD)/$(1)/$(1).log; exit 1)
endef
$(eval $(call layout_stage,floorplan,flow/pad_plan.tcl))
$(eval $(call layout_stage,scan_swap))
$(eval $(call layout_stage,pads,flow/pad_plan.tcl))
$(eval $(call layout_stage,macros))
$(eval $(call layout_stage,pdn))
$(eval $(call layout_stage,place,flow/scan_stitch.tcl $(SDC)))

$(call stage_db,floorplan): $(SYNTH_NETLIST)
$(call stage_db,scan_swap): $(call stage_db,floorplan)
$(call stage_db,pads): $(call stage_db,scan_swap)
$(call stage_db,macros): $(call stage_db,pads)
$(call stage_db,pdn): $(call stage_db,macros)
$(call stage_db,place): $(call stage_db,pdn)

# Clock tree, routing, GDS, ECO and hand-off views
include flow/backend.mk

# Release 1.1, ECO 1
include eco/eco1.mk

# Release 1.2, ECO 2
include eco/eco2.mk

# Picture of the placed layout
picture: $(BUILD)/place/$(DESIGN)_place.png

# Routed picture, which doc/images/ptx_route.png is a copy of
picture-final: $(BUILD)/final/$(DESIGN)_final.png

$(BUILD)/final/$(DESIGN)_final.png: $(BUILD)/final/$(DESIGN)_final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/$(DESIGN)_final.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=2.5 openroad -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

$(BUILD)/place/$(DESIGN)_place.png: $(call stage_db,place) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN)_place.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=2.5 openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# Pinout and keep-out of the final layout, generated into the documents
# It reads the database that make finish leaves, and has no rule to rebuild it.
.PHONY: pinout

pinout: $(BUILD)/final/$(DESIGN)_final.odb flow/pinout.tcl
	mkdir -p $(BUILD)/pinout
	PINOUT_RST=doc/pinout.rst THREADS=1 $(LAYOUT) flow/pinout.tcl > $(BUILD)/pinout/pinout.log 2>&1 \
	    || (tail -20 $(BUILD)/pinout/pinout.log; exit 1)
	tail -1 $(BUILD)/pinout/pinout.log

clean_layout:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))

# Placement checks: an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply pin stops the flow here
.PHONY: place-checks place-checks-selftest

place-checks: $(call stage_db,place)
	$(LAYOUT) flow/place_checks.tcl

place-checks-selftest: $(call stage_db,place)
	! CHECK_SDC_DIR=tests/cases/place_checks_bad_sdc $(LAYOUT) flow/place_checks.tcl \
	    > $(BUILD)/place/place_checks_selftest.log 2>&1
	grep -q "port 'no_such_port' not found" $(BUILD)/place/place_checks_selftest.log
	grep -q "unconstrained endpoint" $(BUILD)/place/place_checks_selftest.log

# Four-state simulation: no control output is unknown once rst_n has acted
.PHONY: reset-x

RESET_X_DIR ?= $(BUILD)/reset_x
RESET_X_RTL ?= $(RTL)

reset-x:
	sh tb/kit_models.sh $(abspath $(RESET_X_DIR))/kit
	cd $(RESET_X_DIR) && $(FOUR_STATE_SIM) -f kit/kit_models.f \
	    $(abspath $(RESET_X_RTL)) $(abspath tb/ptx_reset_x_tb.sv) --top ptx_reset_x_tb --seed 1 > run.log 2>&1 \
	    || (tail -20 run.log; exit 1)
	grep -q "RESET X CHECK PASS" $(RESET_X_DIR)/run.log

# Sign-off runs
# The function and early runs take CHECK_JOBS cores each.
SIGNOFF_CONFIG := signoff/ptx.toml
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-early

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff_function

signoff-early: $(call stage_db,place)
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_JOBS) --early $(BUILD)/place/$(DESIGN)_place.def \
	    --out $(BUILD)/signoff_early

# Early checks of the ECO levels
# An ECO level is laid out only as a patch of the routed database before it, which CI does not build.
# Its synthesized netlist alone stops the early check, because the func SDC names the scan data pins
# (*/SCD) that the scan swap brings in, and a swapped but unstitched netlist fails the exceptions
# check on the scan-in bound. So the level's netlist goes through release 1.0's stages up to
# placement with scan stitching, in a folder of its own, and the early check reads that DEF.
NETLIST_PLACE_FILES := $(foreach stage,$(STAGES),flow/$(stage).tcl) flow/setup.tcl flow/pad_plan.tcl \
    flow/scan_stitch.tcl $(SDC)

# Arguments: netlist, folder
define place_netlist
	rm -rf $(2)
	for stage in $(STAGES); do \
	    mkdir -p $(2)/$$stage; \
	    BUILD_DIR=$(abspath $(2)) SYNTH_NETLIST=$(abspath $(1)) $(TIME) $(2)/$$stage/time.txt \
	        $(LAYOUT) flow/$$stage.tcl > $(2)/$$stage/$$stage.log 2>&1 || { tail -20 $(2)/$$stage/$$stage.log; exit 1; }; \
	done
	tail -1 $(2)/place/time.txt
endef

ECO1_NETLIST_PLACE := $(ECO1_BUILD)/netlist_place
ECO2_NETLIST_PLACE := $(ECO2_BUILD)/netlist_place

.PHONY: signoff-early-eco1 signoff-early-eco2

$(eval $(call content_stamp,eco1_netlist_place,$(NETLIST_PLACE_FILES)))

$(ECO1_NETLIST_PLACE)/place/$(DESIGN)_place.def: $(ECO1_SYNTH) $(call stamp,eco1_netlist_place)
	$(call place_netlist,$(ECO1_SYNTH),$(ECO1_NETLIST_PLACE))

signoff-early-eco1: $(ECO1_NETLIST_PLACE)/place/$(DESIGN)_place.def
	signoff run $(ECO1_CONFIG) -j $(CHECK_JOBS) --early $< --out $(ECO1_BUILD)/signoff_early

$(eval $(call content_stamp,eco2_netlist_place,$(NETLIST_PLACE_FILES)))

$(ECO2_NETLIST_PLACE)/place/$(DESIGN)_place.def: $(ECO2_SYNTH) $(call stamp,eco2_netlist_place)
	$(call place_netlist,$(ECO2_SYNTH),$(ECO2_NETLIST_PLACE))

signoff-early-eco2: $(ECO2_NETLIST_PLACE)/place/$(DESIGN)_place.def
	signoff run $(ECO2_CONFIG) -j $(CHECK_JOBS) --early $< --out $(ECO2_BUILD)/signoff_early

# Continuous integration
# Every step runs, with its log in build/ptx/ci, then a summary. The function checks of the three
# levels are the longest steps, so each level's runs first in a lane of its own on CI_LANE_CORES,
# the ECO levels' early checks after them, beside one line of all other steps on CI_LINE_CORES.
# The steps of a lane or of the line run one at a time in the order given, so CI takes at most 15
# cores. A step whose needed step failed is not run and counts as failed.
CI_LANES := ptx ptx_eco1 ptx_eco2
CI_LANE.ptx := signoff-function
CI_LANE.ptx_eco1 := signoff-function-eco1 signoff-early-eco1
CI_LANE.ptx_eco2 := signoff-function-eco2 signoff-early-eco2
CI_LANE_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE.$(lane)))
CI_LINE_STEPS := eco1-src eco2-src eco1-synth eco2-synth place signoff-early place-checks place-checks-selftest \
    equiv equiv-selftest check-floorplan check-scan check-selftest drc-extra-clips-selftest reset-x \
    reset-rules-selftest read-answer read-answer-selftest read-answer-eco1 read-answer-eco2 eco2-spares-doc-selftest \
    check-split-nets-selftest
CI_STEPS := $(CI_LANE_STEPS) $(CI_LINE_STEPS)
CI_LANE_CORES := 4
CI_LINE_CORES := 3
CI_DIR := $(BUILD)/ci
ci_result = $(patsubst %,$(CI_DIR)/%.result,$(1))

# Steps that a step needs
$(foreach step,place-checks place-checks-selftest equiv equiv-selftest signoff-early check-floorplan check-scan \
    drc-extra-clips-selftest,$(eval CI_NEEDS.$(step) := place))
$(foreach step,signoff-function-eco1 eco1-synth read-answer-eco1,$(eval CI_NEEDS.$(step) := eco1-src))
$(foreach step,signoff-function-eco2 eco2-synth read-answer-eco2,$(eval CI_NEEDS.$(step) := eco2-src))
CI_NEEDS.signoff-early-eco1 := eco1-synth
CI_NEEDS.signoff-early-eco2 := eco2-synth
$(foreach step,$(CI_STEPS),$(eval $(call ci_result,$(step)): $(call ci_result,$(CI_NEEDS.$(step)))))

.PHONY: ci ci-steps ci-line $(addprefix ci-lane-,$(CI_LANES))
.NOTPARALLEL: ci-line $(addprefix ci-lane-,$(CI_LANES))

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES) line) --output-sync=target ci-steps; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -qx passed $(CI_DIR)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(addprefix ci-lane-,$(CI_LANES)) ci-line

$(foreach lane,$(CI_LANES),$(eval ci-lane-$(lane): $(call ci_result,$(CI_LANE.$(lane)))))

ci-line: $(call ci_result,$(CI_LINE_STEPS))

# One step, with its cores pinned
# The step's own make runs its recipes one at a time, so that it takes no more cores than given.
$(CI_DIR)/%.result:
	@start=$$(date +%s); \
	cores=$(if $(filter $*,$(CI_LANE_STEPS)),$(CI_LANE_CORES),$(CI_LINE_CORES)); \
	missing=; \
	for step in $(CI_NEEDS.$*); do grep -qx passed $(CI_DIR)/$$step.result || missing="$$missing $$step"; done; \
	if test -n "$$missing"; then \
	    echo "not run: it needs$$missing, which failed" > $(CI_DIR)/$*.log; status=1; \
	else \
	    $(MAKE) --no-print-directory -j 1 $* THREADS=$$cores CHECK_JOBS=$$cores > $(CI_DIR)/$*.log 2>&1; status=$$?; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if test $$status -eq 0; then \
	    echo passed > $@; echo "ci: $* passed in $$seconds s on $$cores cores"; \
	else \
	    echo FAILED > $@; echo "ci: $* FAILED in $$seconds s"; tail -25 $(CI_DIR)/$*.log; \
	fi

# Whole sign-off of every level: release 1.0 (ptx), ECO 1 on its routed database (ptx_eco1) and ECO 2
# on ECO 1's (ptx_eco2). Each level gets every stage to the GDS, the sign-off command, its shift-mode
# power variant and the project's own checks on its final layout, and release 1.2's GDS gets the kit's
# extra rules clip by clip. The last lines give each level's verdict, the clips' count, and the run's
# time and peak memory.
# Memory: each sign-off process grew to 11 to 14 GB in r28, besides its decks (2 to 3 GB each), and a
# clip job takes up to 2 GB; with two sign-offs, ten clips and a third drc run, 47 GB ran out (r28).
# So at most two sign-offs run at a time: release 1.0 beside release 1.2 first, then release 1.1
# beside the clips, about 37 GB at most each way.
# SIGNOFF_RECORD=--record renews release 1.2's figures in runs/signoff.csv; those of releases 1.0 and
# 1.1 are recorded already and only compared, so that no two runs write the file at the same time
# (SIGNOFF_RECORD_PTX and SIGNOFF_RECORD_ECO1 renew them).
FINAL_DEF := $(BUILD)/final/$(DESIGN)_final.def
SIGNOFF_SPEF := $(BUILD)/signoff_full/parasitics
OWN_CHECKS := check-floorplan check-scan check-hold scan-sim scan-sim-selftest reset-x place-checks \
    report-exceptions report-exceptions-selftest read-answer read-answer-selftest
SIGNOFF_RECORD ?=
SIGNOFF_RECORD_PTX ?=
SIGNOFF_RECORD_ECO1 ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_EXTRA_DRC_JOBS ?= 10
SIGNOFF_LEVELS = $(BUILD) $(ECO1_BUILD) $(ECO2_BUILD)

.PHONY: signoff signoff-ptx signoff-shift-power

signoff: finish eco1-finish eco2-finish
	start=$$(date +%s); \
	sh checks/memory_watch.sh $(BUILD)/signoff_memory.txt & watch=$$!; \
	status=0; \
	$(MAKE) --no-print-directory --output-sync=target -j 2 signoff-ptx signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory --output-sync=target -j 2 signoff-eco1 drc-extra-clips-eco2 \
	    EXTRA_DRC_JOBS=$(SIGNOFF_EXTRA_DRC_JOBS) || status=1; \
	kill $$watch; \
	for level in $(SIGNOFF_LEVELS); do \
	    grep -h '^SIGNOFF ' $$level/signoff_full.log || echo "SIGNOFF FAIL $$level: no verdict"; \
	    tail -1 $$level/own_checks.txt; \
	done; \
	head -1 $(ECO2_BUILD)/drc_extra_clips/markers.txt || echo "drc-extra-clips of $(ECO2): no count"; \
	echo "make signoff: sign-off runs took $$(( ($$(date +%s) - start) / 60 )) min, $$(tail -1 $(BUILD)/signoff_memory.txt)"; \
	exit $$status

signoff-ptx: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_PTX) --out $(BUILD)/signoff_full \
	    > $(BUILD)/signoff_full.log 2>&1; \
	    status=$$?; \
	    cat $(BUILD)/signoff_full.log; \
	    failed=; \
	    $(MAKE) --no-print-directory signoff-shift-power || { status=1; failed=" signoff-shift-power"; }; \
	    $(MAKE) --no-print-directory check-clocks CHECK_DEF=$(FINAL_DEF) \
	        CHECK_SPEF_SLOW=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	        CHECK_SPEF_FAST=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef || { status=1; failed="$$failed check-clocks"; }; \
	    for check in $(OWN_CHECKS); do \
	        $(MAKE) --no-print-directory $$check CHECK_DEF=$(FINAL_DEF) || { status=1; failed="$$failed $$check"; }; \
	    done; \
	    echo "own checks of $(DESIGN): $${failed:+failed:}$${failed:-all passed}" > $(BUILD)/own_checks.txt; \
	    exit $$status

# Power and IR drop of the random-pattern shift workload in mode shift
signoff-shift-power: finish
	signoff run $(SIGNOFF_CONFIG) -D power_test=shift_power -D power_mode=shift --only power,ir \
	    --out $(BUILD)/signoff_shift_power

# ECO 1 level: the sign-off command, its shift-mode power variant and the own checks on the ECO's
# final layout. The floorplan check judges release 1.0's floorplan and reports the ECO's routed
# utilization; the placement checks belong to the placement stage, which the ECO does not run.
ECO1_CONFIG := signoff/ptx_eco1.toml
ECO1_FINAL_DEF := $(ECO1_BUILD)/final/$(ECO1)_final.def
ECO1_SPEF := $(ECO1_BUILD)/signoff_full/parasitics
ECO1_OWN_CHECKS := check-floorplan check-scan check-hold scan-sim scan-sim-selftest reset-x report-exceptions \
    read-answer
ECO1_CHECK_VARS = CHECK_DEF=$(ECO1_FINAL_DEF) SCAN_SIM_DIR=$(ECO1_BUILD)/scan_sim \
    RESET_X_DIR=$(ECO1_BUILD)/reset_x RESET_X_RTL="$(ECO1_RTL)" \
    EXCEPTION_NETLIST=$(ECO1_BUILD)/final/$(ECO1)_final.v EXCEPTION_DIR=$(ECO1_BUILD)/exceptions \
    EXCEPTION_CONFIG=$(ECO1_CONFIG) READ_ANSWER_DESIGN=eco/ptx_eco1.json HOLD_PATTERN="hold* eco1_hold*"

.PHONY: signoff-eco1 signoff-shift-power-eco1 signoff-function-eco1

signoff-eco1: eco1-finish
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD_ECO1) --out $(ECO1_BUILD)/signoff_full \
	    > $(ECO1_BUILD)/signoff_full.log 2>&1; \
	    status=$$?; \
	    cat $(ECO1_BUILD)/signoff_full.log; \
	    failed=; \
	    $(MAKE) --no-print-directory signoff-shift-power-eco1 || { status=1; failed=" signoff-shift-power-eco1"; }; \
	    $(MAKE) --no-print-directory check-clocks CHECK_DEF=$(ECO1_FINAL_DEF) \
	        CHECK_SPEF_SLOW=$(ECO1_SPEF)/slow_1p08V_125C.spef \
	        CHECK_SPEF_FAST=$(ECO1_SPEF)/fast_1p32V_m40C.spef || { status=1; failed="$$failed check-clocks"; }; \
	    for check in $(ECO1_OWN_CHECKS); do \
	        $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARS) || { status=1; failed="$$failed $$check"; }; \
	    done; \
	    echo "own checks of $(ECO1): $${failed:+failed:}$${failed:-all passed}" > $(ECO1_BUILD)/own_checks.txt; \
	    exit $$status

signoff-shift-power-eco1: eco1-finish
	signoff run $(ECO1_CONFIG) -D power_test=shift_power -D power_mode=shift --only power,ir \
	    --out $(ECO1_BUILD)/signoff_shift_power

# The kit's extra rules clip by clip on the ECO's GDS, beside the two sign-offs: they stand in for
# the sign-off's drc check with extra_rules = true, which cannot end on this die (signoff/pending,
# ptx_eco1:drc). EXTRA_DRC_JOBS clips run at a time.
.PHONY: drc-extra-clips-eco1

drc-extra-clips-eco1: eco1-finish
	$(MAKE) --no-print-directory drc-extra-clips EXTRA_DRC_GDS=$(ECO1_BUILD)/final/$(ECO1)_final.gds \
	    EXTRA_DRC_DEF=$(ECO1_FINAL_DEF) EXTRA_DRC_DIR=$(ECO1_BUILD)/drc_extra_clips

# ECO 2 level: the sign-off command, its shift-mode power variant and the own checks on the ECO's final
# layout. The scan check lists the spare flops apart, which stand in no chain, and the hold-buffer
# share is given without and with the spare groups' delay cells.
ECO2_SPEF := $(ECO2_BUILD)/signoff_full/parasitics
ECO2_OWN_CHECKS := check-floorplan check-scan check-hold check-hold-spares scan-sim scan-sim-selftest reset-x \
    report-exceptions read-answer check-split-nets
ECO2_CHECK_VARS = CHECK_DEF=$(ECO2_FINAL_DEF) SCAN_SIM_DIR=$(ECO2_BUILD)/scan_sim \
    RESET_X_DIR=$(ECO2_BUILD)/reset_x RESET_X_RTL="$(ECO2_RTL)" \
    EXCEPTION_NETLIST=$(ECO2_BUILD)/final/$(ECO2)_final.v EXCEPTION_DIR=$(ECO2_BUILD)/exceptions \
    EXCEPTION_CONFIG=$(ECO2_CONFIG) READ_ANSWER_DESIGN=eco/ptx_eco2.json HOLD_PATTERN="hold* eco1_hold* eco2_hold*" \
    SPARE_FLOPS="eco2_spare*_flop" CHECK_ODB=$(ECO2_FINAL)/$(ECO2)_final.odb SPLIT_NETS_DIR=$(ECO2_BUILD)/split_nets \
    SPLIT_NETS="$(ECO2_SPLIT_NETS)"
# The tie net that the sign-off's extraction of the final DEF finds in two parts (r29)
ECO2_SPLIT_NETS := eco2_spare171_tie2_low
SPARE_DELAYS ?= eco2_spare*_delay*

.PHONY: signoff-eco2 signoff-shift-power-eco2 check-hold-spares drc-extra-clips-eco2

signoff-eco2: eco2-finish
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ECO2_BUILD)/signoff_full \
	    > $(ECO2_BUILD)/signoff_full.log 2>&1; \
	    status=$$?; \
	    cat $(ECO2_BUILD)/signoff_full.log; \
	    failed=; \
	    $(MAKE) --no-print-directory signoff-shift-power-eco2 || { status=1; failed=" signoff-shift-power-eco2"; }; \
	    $(MAKE) --no-print-directory check-clocks CHECK_DEF=$(ECO2_FINAL_DEF) \
	        CHECK_SPEF_SLOW=$(ECO2_SPEF)/slow_1p08V_125C.spef \
	        CHECK_SPEF_FAST=$(ECO2_SPEF)/fast_1p32V_m40C.spef || { status=1; failed="$$failed check-clocks"; }; \
	    for check in $(ECO2_OWN_CHECKS); do \
	        $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARS) || { status=1; failed="$$failed $$check"; }; \
	    done; \
	    echo "own checks of $(ECO2): $${failed:+failed:}$${failed:-all passed}" > $(ECO2_BUILD)/own_checks.txt; \
	    exit $$status

signoff-shift-power-eco2: eco2-finish
	signoff run $(ECO2_CONFIG) -D power_test=shift_power -D power_mode=shift --only power,ir \
	    --out $(ECO2_BUILD)/signoff_shift_power

# Hold-buffer share with the spare groups' delay cells counted as hold buffers
check-hold-spares:
	CHECK_DEF=$(CHECK_DEF) HOLD_PATTERN="$(HOLD_PATTERN) $(SPARE_DELAYS)" $(CHECK_RUN) checks/hold_share.tcl

# The kit's extra rules clip by clip on release 1.2's GDS, as on release 1.1's
drc-extra-clips-eco2: eco2-finish
	$(MAKE) --no-print-directory drc-extra-clips EXTRA_DRC_GDS=$(ECO2_FINAL_GDS) \
	    EXTRA_DRC_DEF=$(ECO2_FINAL_DEF) EXTRA_DRC_DIR=$(ECO2_BUILD)/drc_extra_clips

# Function checks of the patched copy, as CI runs them
signoff-function-eco1: eco1-src
	signoff run $(ECO1_CONFIG) -j $(CHECK_JOBS) --only $(SIGNOFF_FUNCTION) --out $(ECO1_BUILD)/signoff_function

# The read answer check on the patched copy's bench
.PHONY: read-answer-eco1

read-answer-eco1: eco1-src
	$(MAKE) --no-print-directory read-answer READ_ANSWER_DESIGN=eco/ptx_eco1.json
