# ECO 1 layout: release 1.0's routed database patched with the new netlist, one saved database a step
#
# Included from eco/eco1.mk, after the release's stages, whose FINAL_GDS, TIME, stamps and GDS
# settings it uses. Each step reads the database of the one before and is redone when the content
# of its scripts or inputs changes.

.PHONY: eco1-import eco1-scan eco1-place eco1-route eco1-repair eco1-clean eco1-finish

ECO1_START := $(FINAL)/$(DESIGN)_final.odb
ECO1_STEPS := import scan place route repair clean
ECO1_FINAL := $(ECO1_BUILD)/final
ECO1_FINAL_GDS := $(ECO1_FINAL)/$(ECO1)_final.gds
eco1_db = $(ECO1_BUILD)/$(1)/$(ECO1)_$(1).odb
eco1_stamp = $(ECO1_BUILD)/stamps/$(1).sha
ECO1_COMMON := flow/eco1_setup.tcl flow/setup.tcl

# Content stamps of the steps, kept beside their databases. A file that cannot be read fails the
# stamp, and the built files among the inputs are made before it.
# Arguments: step, files, settings
define eco1_content_stamp
$(call eco1_stamp,$(1)): FORCE $(filter build/% $(abspath build)/%,$(2))
	@mkdir -p $$(dir $$@)
	@cat $(2) > $$@.in
	@echo "$(3)" >> $$@.in
	@sha256sum < $$@.in > $$@.new
	@rm $$@.in
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Layout run of a step, with the step's folder in the environment
# Arguments: step folder, script and log name
define eco1_layout
	mkdir -p $(ECO1_BUILD)/$(1)
	ECO1_STEP=$(1) BUILD_DIR=$(abspath $(ECO1_BUILD)) THREADS=$(BACKEND_THREADS) ECO1_START=$(abspath $(ECO1_START)) \
	    $(TIME) $(ECO1_BUILD)/$(1)/time.txt $(LAYOUT) flow/eco1_$(2).tcl > $(ECO1_BUILD)/$(1)/$(2).log 2>&1 \
	    || (tail -20 $(ECO1_BUILD)/$(1)/$(2).log; exit 1)
	grep -h "^$(1): " $(ECO1_BUILD)/$(1)/$(2).log
endef

# Import
# The changed points come from the equivalence of the two synthesized netlists, the cones from the
# new one. The same patch applied to release 1.0's synthesized netlist gives the ECO netlist, which
# the sign-off's equivalence check compares the layout with: the new netlist's own multiplier is
# built differently, and its product points stay undecided against the layout's.
ECO1_ECO_NETLIST := $(ECO1_BUILD)/import/$(ECO1)_eco.v
ECO1_IMPORT_INPUTS := flow/eco1_import.tcl flow/eco1_cones.py flow/eco1_netlist.py tools/eco1_changed.sh \
    $(SYNTH_NETLIST) $(ECO1_SYNTH) $(ECO1_COMMON)
$(eval $(call eco1_content_stamp,import,$(ECO1_IMPORT_INPUTS),$(ECO1_CHANGED_SCOPES)))

eco1-import: $(call eco1_db,import)

$(call eco1_db,import): $(call eco1_stamp,import) $(FINAL_GDS) $(ECO1_SYNTH)
	mkdir -p $(ECO1_BUILD)/import
	ECO1_CHANGED_SCOPES="$(ECO1_CHANGED_SCOPES)" THREADS=$(BACKEND_THREADS) \
	    $(TIME) $(ECO1_BUILD)/import/changed_time.txt tools/eco1_changed.sh $(ECO1_BUILD)/import/equiv \
	    $(SYNTH_NETLIST) $(ECO1_SYNTH) $(BUILD)/synth/stages $(ECO1_BUILD)/synth/stages \
	    $(ECO1_BUILD)/import/changed.txt > $(ECO1_BUILD)/import/changed.log 2>&1 \
	    || (tail -20 $(ECO1_BUILD)/import/changed.log; exit 1)
	cat $(ECO1_BUILD)/import/changed.log
	python3 flow/eco1_cones.py $(ECO1_SYNTH) $(ECO1_BUILD)/import/changed.txt $(ECO1_BUILD)/import/patch.txt \
	    > $(ECO1_BUILD)/import/cones.log
	head -1 $(ECO1_BUILD)/import/cones.log
	python3 flow/eco1_netlist.py patch $(SYNTH_NETLIST) $(ECO1_BUILD)/import/patch.txt $(ECO1_ECO_NETLIST)
	$(call eco1_layout,import,import)

# Scan, placement, routing, timing repair and the removal of the unloaded inverter
ECO1_SDC_FILES := $(wildcard constraints/*.sdc)
$(eval $(call eco1_content_stamp,scan,flow/eco1_scan.tcl $(ECO1_COMMON)))
$(eval $(call eco1_content_stamp,place,flow/eco1_place.tcl $(ECO1_COMMON)))
$(eval $(call eco1_content_stamp,route,flow/eco1_route.tcl $(ECO1_COMMON)))
$(eval $(call eco1_content_stamp,repair,flow/eco1_repair.tcl $(ECO1_COMMON) $(ECO1_SDC_FILES)))
$(eval $(call eco1_content_stamp,clean,flow/eco1_clean.tcl $(ECO1_COMMON)))

$(call eco1_db,scan): $(call eco1_stamp,scan) $(call eco1_db,import)
	$(call eco1_layout,scan,scan)
	$(MAKE) --no-print-directory check-scan CHECK_DEF=$(ECO1_BUILD)/scan/$(ECO1)_scan.def \
	    > $(ECO1_BUILD)/scan/check_scan.log 2>&1 || (tail -20 $(ECO1_BUILD)/scan/check_scan.log; exit 1)
	grep -E "chains traced|share|PASSED" $(ECO1_BUILD)/scan/check_scan.log

$(call eco1_db,place): $(call eco1_stamp,place) $(call eco1_db,scan)
	$(call eco1_layout,place,place)

$(call eco1_db,route): $(call eco1_stamp,route) $(call eco1_db,place)
	$(call eco1_layout,route,route)

$(call eco1_db,repair): $(call eco1_stamp,repair) $(call eco1_db,route)
	$(call eco1_layout,repair,repair)

$(call eco1_db,clean): $(call eco1_stamp,clean) $(call eco1_db,repair)
	$(call eco1_layout,clean,clean)

$(foreach step,$(ECO1_STEPS),$(eval eco1-$(step): $(call eco1_db,$(step))))

# Final files and GDS
# The GDS is made as the release's: the DEF streamed with the kit's layouts, the kit's seal ring,
# then fill.
$(eval $(call eco1_content_stamp,finish,flow/eco1_finish.tcl flow/eco1_frozen.py flow/gds.py $(ECO1_COMMON) \
    $(ECO1_SDC_FILES)))

eco1-finish: $(ECO1_FINAL_GDS)

$(ECO1_FINAL_GDS): $(call eco1_stamp,finish) $(call eco1_db,clean)
	$(call eco1_layout,final,finish)
	python3 flow/eco1_frozen.py $(FINAL)/$(DESIGN)_final.def $(ECO1_FINAL)/$(ECO1)_final.def $(ECO1_FINAL)/frozen
	klayout -zz -r flow/gds.py -rd step=stream -rd def=$(ECO1_FINAL)/$(ECO1)_final.def \
	    -rd output=$(ECO1_FINAL)/$(ECO1)_final_streamed.gds > $(ECO1_FINAL)/gds_stream.log 2>&1 \
	    || (tail -20 $(ECO1_FINAL)/gds_stream.log; exit 1)
	read width height < $(ECO1_FINAL)/die.txt && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	    klayout -n sg13g2 -zz -r $(SEALRING) -rd width=$$width -rd height=$$height \
	    -rd input=$(ECO1_FINAL)/$(ECO1)_final_streamed.gds -rd output=$(ECO1_FINAL)/$(ECO1)_final_sealed.gds \
	    > $(ECO1_FINAL)/gds_seal.log 2>&1 || (tail -20 $(ECO1_FINAL)/gds_seal.log; exit 1)
	klayout -zz -r flow/gds.py -rd step=fill -rd input=$(ECO1_FINAL)/$(ECO1)_final_sealed.gds \
	    -rd keepout=$(ECO1_FINAL)/keepout.txt -rd output=$@ > $(ECO1_FINAL)/gds_fill.log 2>&1 \
	    || (tail -20 $(ECO1_FINAL)/gds_fill.log; exit 1)
	rm -f $(ECO1_FINAL)/$(ECO1)_final_streamed.gds $(ECO1_FINAL)/$(ECO1)_final_sealed.gds

# Hand-off views of the ECO's layout, beside release 1.0's under build/ptx_eco1/views/
# The release's view script writes them, reading the ECO's final database under the release's
# name through a link, and the same read-back judges them against the ECO's final DEF.
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_VIEW_DONE = $(foreach view,$(1),$(ECO1_VIEWS)/$(view).done)

.PHONY: eco1-views

views: eco1-views

eco1-views: $(call ECO1_VIEW_DONE,$(VIEW_CORNERS) lef netlist netlist_pg $(VIEW_MODES)) $(ECO1_VIEWS)/ptx.gds
	$(call check_views,$(ECO1_VIEWS),$(ECO1_FINAL)/$(ECO1)_final.def)

$(ECO1_VIEWS)/%.done: $(ECO1_FINAL_GDS) flow/views.tcl flow/setup.tcl $(SDC_FILES)
	mkdir -p $(ECO1_VIEWS)
	ln -sf $(ECO1)_final.odb $(ECO1_FINAL)/$(DESIGN)_final.odb
	VIEW=$* BUILD_DIR=$(abspath $(ECO1_BUILD)) THREADS=$(BACKEND_THREADS) $(LAYOUT) flow/views.tcl \
	    > $(ECO1_VIEWS)/$*.log 2>&1 || (tail -20 $(ECO1_VIEWS)/$*.log; exit 1)
	touch $@

$(call ECO1_VIEW_DONE,$(VIEW_MODES)): $(ECO1_VIEWS)/slow.done

$(ECO1_VIEWS)/ptx.gds: $(ECO1_FINAL_GDS)
	mkdir -p $(ECO1_VIEWS)
	cp $< $@

# The [frozen] table of the ECO's sign-off configuration, written from the final DEFs
.PHONY: eco1-frozen-config

eco1-frozen-config: $(ECO1_FINAL_GDS)
	python3 flow/eco1_frozen.py --config $(ECO1_FINAL)/frozen_except.toml $(ECO1_CONFIG)
	git diff --stat -- $(ECO1_CONFIG)

# Routed picture of the ECO's layout, which doc/images/ptx_eco1_route.png is a copy of
.PHONY: eco1-picture

eco1-picture: $(ECO1_FINAL)/$(ECO1)_final.png

$(ECO1_FINAL)/$(ECO1)_final.png: $(ECO1_FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FINAL)/$(ECO1)_final.def PICTURE_PNG=$@ \
	    PICTURE_RESOLUTION=2.5 openroad -exit flow/picture.tcl > $(ECO1_FINAL)/picture.log 2>&1
