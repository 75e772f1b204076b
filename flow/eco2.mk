# ECO 2 layout: release 1.1's routed database with the new ID read path, the sequencer's new start
# rule, the revision tie pairs and the spare groups, one saved database a step
#
# Included from eco/eco2.mk, after ECO 1's layout, whose stamp and layout rules it uses.

.PHONY: eco2-import eco2-place eco2-spares eco2-route eco2-repair eco2-finish

ECO2_START := $(ECO1_FINAL)/$(ECO1)_final.odb
ECO2_STEPS := import place spares route repair
ECO2_FINAL := $(ECO2_BUILD)/final
ECO2_FINAL_GDS := $(ECO2_FINAL)/$(ECO2)_final.gds
ECO2_FINAL_DEF := $(ECO2_FINAL)/$(ECO2)_final.def
eco2_db = $(ECO2_BUILD)/$(1)/$(ECO2)_$(1).odb
eco2_stamp = $(ECO2_BUILD)/stamps/$(1).sha
ECO2_COMMON := flow/eco2_setup.tcl flow/eco1_setup.tcl flow/setup.tcl

# Content stamps, as ECO 1's
define eco2_content_stamp
$(call eco2_stamp,$(1)): FORCE $(filter build/% $(abspath build)/%,$(2))
	@mkdir -p $$(dir $$@)
	@cat $(2) > $$@.in
	@echo "$(3)" >> $$@.in
	@sha256sum < $$@.in > $$@.new
	@rm $$@.in
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Layout run of a step
# Arguments: step folder, script and log name
define eco2_layout
	mkdir -p $(ECO2_BUILD)/$(1)
	ECO2_STEP=$(1) BUILD_DIR=$(abspath $(ECO2_BUILD)) THREADS=$(BACKEND_THREADS) ECO1_START=$(abspath $(ECO2_START)) \
	    $(TIME) $(ECO2_BUILD)/$(1)/time.txt $(LAYOUT) flow/eco2_$(2).tcl > $(ECO2_BUILD)/$(1)/$(2).log 2>&1 \
	    || (tail -20 $(ECO2_BUILD)/$(1)/$(2).log; exit 1)
	grep -h "^$(1): " $(ECO2_BUILD)/$(1)/$(2).log
endef

# Import
# The points that the comparison of release 1.1's and 1.2's synthesized netlists finds changed,
# and the data pins of every read answer bit of the revision: the bits that read the same value in
# both releases (0 in 2, 3, 5, 6 and 7) compare equal, but their cones must read the tie cells too.
# The cones come from the new netlist, and the same patch applied to release 1.1's ECO netlist gives
# ECO 2's.
ECO2_REVISION_BITS := 0 1 2 3 4 5 6 7
ECO2_REVISION_POINTS := $(foreach bit,$(ECO2_REVISION_BITS),u_core.u_regs.rdata[$(bit)]$$_DFFE_PN0P_:data)
ECO2_ECO_NETLIST := $(ECO2_BUILD)/import/$(ECO2)_eco.v
ECO2_CHANGED := $(ECO2_BUILD)/changed/changed.txt
$(eval $(call eco2_content_stamp,changed,tools/eco1_changed.sh flow/eco1_netlist.py $(ECO1_SYNTH) $(ECO2_SYNTH),$(ECO2_CHANGED_SCOPES)))
ECO2_IMPORT_INPUTS := flow/eco1_import.tcl flow/eco2_import.tcl flow/eco1_cones.py flow/eco2_cones.py \
    flow/eco1_netlist.py $(ECO2_CHANGED) $(ECO2_SYNTH) $(ECO1_ECO_NETLIST) $(ECO2_COMMON)
$(eval $(call eco2_content_stamp,import,$(ECO2_IMPORT_INPUTS),revision bits $(ECO2_REVISION_BITS)))

eco2-import: $(call eco2_db,import)

$(ECO2_CHANGED): $(call eco2_stamp,changed) $(ECO1_SYNTH) $(ECO2_SYNTH)
	mkdir -p $(ECO2_BUILD)/changed
	ECO1_CHANGED_SCOPES="$(ECO2_CHANGED_SCOPES)" THREADS=$(BACKEND_THREADS) \
	    $(TIME) $(ECO2_BUILD)/changed/time.txt tools/eco1_changed.sh $(ECO2_BUILD)/changed/equiv \
	    $(ECO1_SYNTH) $(ECO2_SYNTH) $(ECO1_BUILD)/synth/stages $(ECO2_BUILD)/synth/stages \
	    $@ > $(ECO2_BUILD)/changed/changed.log 2>&1 \
	    || (tail -20 $(ECO2_BUILD)/changed/changed.log; exit 1)
	cat $(ECO2_BUILD)/changed/changed.log

$(call eco2_db,import): $(call eco2_stamp,import) $(ECO1_FINAL_GDS) $(ECO2_CHANGED)
	mkdir -p $(ECO2_BUILD)/import
	{ cat $(ECO2_CHANGED); printf '%s\n' $(foreach point,$(ECO2_REVISION_POINTS),'$(point)'); } | sort -u > $(ECO2_BUILD)/import/points.txt
	python3 flow/eco2_cones.py $(ECO2_SYNTH) $(ECO2_BUILD)/import/points.txt $(ECO2_BUILD)/import/patch.txt \
	    > $(ECO2_BUILD)/import/cones.log
	head -1 $(ECO2_BUILD)/import/cones.log
	python3 flow/eco1_netlist.py patch $(ECO1_ECO_NETLIST) $(ECO2_BUILD)/import/patch.txt $(ECO2_ECO_NETLIST)
	$(call eco2_layout,import,import)

# Placement, spare cells, routing and timing repair
ECO2_SDC_FILES := $(wildcard constraints/*.sdc)
$(eval $(call eco2_content_stamp,place,flow/eco1_place.tcl flow/eco2_place.tcl $(ECO2_COMMON)))
$(eval $(call eco2_content_stamp,spares,flow/eco2_spares.tcl $(ECO2_COMMON)))
$(eval $(call eco2_content_stamp,route,flow/eco1_route.tcl flow/eco2_route.tcl $(ECO2_COMMON)))
$(eval $(call eco2_content_stamp,repair,flow/eco1_repair.tcl flow/eco2_repair.tcl $(ECO2_COMMON) $(ECO2_SDC_FILES)))

$(call eco2_db,place): $(call eco2_stamp,place) $(call eco2_db,import)
	$(call eco2_layout,place,place)

$(call eco2_db,spares): $(call eco2_stamp,spares) $(call eco2_db,place)
	$(call eco2_layout,spares,spares)

$(call eco2_db,route): $(call eco2_stamp,route) $(call eco2_db,spares)
	$(call eco2_layout,route,route)

$(call eco2_db,repair): $(call eco2_stamp,repair) $(call eco2_db,route)
	$(call eco2_layout,repair,repair)

$(foreach step,$(ECO2_STEPS),$(eval eco2-$(step): $(call eco2_db,$(step))))

# Final files and GDS, made as release 1.1's
$(eval $(call eco2_content_stamp,finish,flow/eco1_finish.tcl flow/eco2_finish.tcl flow/eco2_frozen.py \
    flow/eco1_frozen.py flow/gds.py $(ECO2_COMMON) $(ECO2_SDC_FILES)))

eco2-finish: $(ECO2_FINAL_GDS)

$(ECO2_FINAL_GDS): $(call eco2_stamp,finish) $(call eco2_db,repair)
	$(call eco2_layout,final,finish)
	python3 flow/eco2_frozen.py $(ECO1_FINAL_DEF) $(ECO2_FINAL_DEF) $(ECO2_FINAL)/frozen
	klayout -zz -r flow/gds.py -rd step=stream -rd def=$(ECO2_FINAL_DEF) \
	    -rd output=$(ECO2_FINAL)/$(ECO2)_final_streamed.gds > $(ECO2_FINAL)/gds_stream.log 2>&1 \
	    || (tail -20 $(ECO2_FINAL)/gds_stream.log; exit 1)
	read width height < $(ECO2_FINAL)/die.txt && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	    klayout -n sg13g2 -zz -r $(SEALRING) -rd width=$$width -rd height=$$height \
	    -rd input=$(ECO2_FINAL)/$(ECO2)_final_streamed.gds -rd output=$(ECO2_FINAL)/$(ECO2)_final_sealed.gds \
	    > $(ECO2_FINAL)/gds_seal.log 2>&1 || (tail -20 $(ECO2_FINAL)/gds_seal.log; exit 1)
	klayout -zz -r flow/gds.py -rd step=fill -rd input=$(ECO2_FINAL)/$(ECO2)_final_sealed.gds \
	    -rd keepout=$(ECO2_FINAL)/keepout.txt -rd output=$@ > $(ECO2_FINAL)/gds_fill.log 2>&1 \
	    || (tail -20 $(ECO2_FINAL)/gds_fill.log; exit 1)
	rm -f $(ECO2_FINAL)/$(ECO2)_final_streamed.gds $(ECO2_FINAL)/$(ECO2)_final_sealed.gds

# The [frozen] table of the ECO's sign-off configuration, written from the final DEFs
.PHONY: eco2-frozen-config

eco2-frozen-config: $(ECO2_FINAL_GDS)
	python3 flow/eco1_frozen.py --config $(ECO2_FINAL)/frozen_except.toml $(ECO2_CONFIG)
	git diff --stat -- $(ECO2_CONFIG)

# Routed picture with the spare groups marked, which doc/images/ptx_eco2_route.png is a copy of
.PHONY: eco2-picture

eco2-picture: $(ECO2_FINAL)/$(ECO2)_final.png

$(ECO2_FINAL)/$(ECO2)_final.png: $(ECO2_FINAL_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	    PICTURE_MARK=eco2_spare openroad -exit flow/picture.tcl > $(ECO2_FINAL)/picture.log 2>&1

# Spare map of the final layout, doc/spares.rst. The final DEF is written with the GDS.
.PHONY: eco2-spares-doc eco2-spares-doc-selftest

$(ECO2_FINAL_DEF): $(ECO2_FINAL_GDS)

eco2-spares-doc: $(ECO2_FINAL_DEF) flow/eco2_spares_doc.py
	python3 flow/eco2_spares_doc.py $(ECO2_FINAL_DEF) constraints/ptx_func.sdc doc/spares.rst

# Small DEFs of tests/cases/spares_doc_case.py: the map of the good one must be written, and a clock
# leaf behind an AND gate and a spare input without its tie cell must each stop the map.
ECO2_SPARES_SELFTEST = $(ECO2_BUILD)/spares_doc_selftest

eco2-spares-doc-selftest: flow/eco2_spares_doc.py tests/cases/spares_doc_case.py
	rm -rf $(ECO2_SPARES_SELFTEST)
	python3 tests/cases/spares_doc_case.py $(ECO2_SPARES_SELFTEST)
	python3 flow/eco2_spares_doc.py $(ECO2_SPARES_SELFTEST)/good.def constraints/ptx_func.sdc \
	    $(ECO2_SPARES_SELFTEST)/good.rst
	grep -q '^The layout holds 2 spare groups of 23 cells' $(ECO2_SPARES_SELFTEST)/good.rst
	grep -q 'read ID = 0x12' $(ECO2_SPARES_SELFTEST)/good.rst
	for case in bad_leaf bad_tie; do \
	    ! python3 flow/eco2_spares_doc.py $(ECO2_SPARES_SELFTEST)/$$case.def constraints/ptx_func.sdc \
	        $(ECO2_SPARES_SELFTEST)/$$case.rst > $(ECO2_SPARES_SELFTEST)/$$case.log 2>&1 || exit 1; \
	    test ! -e $(ECO2_SPARES_SELFTEST)/$$case.rst || exit 1; \
	done
	grep -h 'FAIL clock leaf trace stops at clkbuf_leaf_group0 (sg13g2_and2_1)' $(ECO2_SPARES_SELFTEST)/bad_leaf.log
	grep -h 'FAIL spare input eco2_spare001_xor/B is not held by a tie cell' $(ECO2_SPARES_SELFTEST)/bad_tie.log
	@echo "eco2-spares-doc-selftest: the good DEF gave a map and both bad ones failed as expected (logs $(ECO2_SPARES_SELFTEST))"

# Hand-off views of the ECO's layout under build/ptx_eco2/views/, written and read back as release
# 1.1's are
ECO2_VIEWS := $(ECO2_BUILD)/views
ECO2_VIEW_DONE = $(foreach view,$(1),$(ECO2_VIEWS)/$(view).done)

.PHONY: eco2-views

views: eco2-views

eco2-views: $(call ECO2_VIEW_DONE,$(VIEW_CORNERS) lef netlist netlist_pg $(VIEW_MODES)) $(ECO2_VIEWS)/ptx.gds
	$(call check_views,$(ECO2_VIEWS),$(ECO2_FINAL_DEF))

$(ECO2_VIEWS)/%.done: $(ECO2_FINAL_GDS) flow/views.tcl flow/setup.tcl $(SDC_FILES)
	mkdir -p $(ECO2_VIEWS)
	ln -sf $(ECO2)_final.odb $(ECO2_FINAL)/$(DESIGN)_final.odb
	VIEW=$* BUILD_DIR=$(abspath $(ECO2_BUILD)) THREADS=$(BACKEND_THREADS) $(LAYOUT) flow/views.tcl \
	    > $(ECO2_VIEWS)/$*.log 2>&1 || (tail -20 $(ECO2_VIEWS)/$*.log; exit 1)
	touch $@

$(call ECO2_VIEW_DONE,$(VIEW_MODES)): $(ECO2_VIEWS)/slow.done

$(ECO2_VIEWS)/ptx.gds: $(ECO2_FINAL_GDS)
	mkdir -p $(ECO2_VIEWS)
	cp $< $@
