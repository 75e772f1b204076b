# Layout stages after placement: clock tree, routing, ECO, final files and GDS, hand-off views
#
# Included by the Makefile after the placement stages, whose stage_db, layout_stage and
# content_stamp it uses.

.PHONY: cts route eco finish views

# The router's result depends on its thread count, so every stage here runs on the same number.
BACKEND_THREADS := 8
SDC_FILES := $(wildcard constraints/*.sdc)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING := $(KIT_KLAYOUT)/tech/scripts/sealring.py

# Clock tree and routing
# The route stage stops with an error when global routing overflows.
$(eval $(call layout_stage,cts,$(SDC_FILES)))
$(eval $(call layout_stage,route,$(SDC_FILES)))
$(call stage_db,cts): $(call stage_db,place)
$(call stage_db,route): $(call stage_db,cts)
$(call stage_db,cts) $(call stage_db,route): export THREADS := $(BACKEND_THREADS)

# GDS of a checked stage: the DEF streamed with the kit's layouts, the kit's seal ring, then fill
# Arguments: stage folder, stage name
define stream_gds
	klayout -zz -r flow/gds.py -rd step=stream -rd def=$(1)/$(DESIGN)_$(2).def \
	    -rd output=$(1)/$(DESIGN)_$(2)_streamed.gds > $(1)/gds_stream.log 2>&1 \
	    || (tail -20 $(1)/gds_stream.log; exit 1)
	read width height < $(1)/die.txt && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	    klayout -n sg13g2 -zz -r $(SEALRING) -rd width=$$width -rd height=$$height \
	    -rd input=$(1)/$(DESIGN)_$(2)_streamed.gds -rd output=$(1)/$(DESIGN)_$(2)_sealed.gds \
	    > $(1)/gds_seal.log 2>&1 || (tail -20 $(1)/gds_seal.log; exit 1)
	klayout -zz -r flow/gds.py -rd step=fill -rd input=$(1)/$(DESIGN)_$(2)_sealed.gds \
	    -rd keepout=$(1)/keepout.txt -rd output=$(1)/$(DESIGN)_$(2).gds > $(1)/gds_fill.log 2>&1 \
	    || (tail -20 $(1)/gds_fill.log; exit 1)
	rm -f $(1)/$(DESIGN)_$(2)_streamed.gds $(1)/$(DESIGN)_$(2)_sealed.gds
endef

# Timing ECO on the routed database: every mode at both corners on the routed layout's extracted
# parasitics, then the changed nets routed again
$(eval $(call layout_stage,eco,$(SDC_FILES)))
$(call stage_db,eco): $(call stage_db,route)
$(call stage_db,eco): export THREADS := $(BACKEND_THREADS)

# Checks of the routed layout, database, DEF, netlist and GDS
FINAL := $(BUILD)/final
FINAL_GDS := $(FINAL)/$(DESIGN)_final.gds
$(eval $(call content_stamp,finish,flow/finish.tcl flow/setup.tcl flow/gds.py))

finish: $(FINAL_GDS)

$(FINAL_GDS): $(call stamp,finish) $(call stage_db,eco)
	mkdir -p $(FINAL)
	FINISH_FROM=eco FINISH_TO=final THREADS=$(BACKEND_THREADS) \
	    $(TIME) $(FINAL)/time.txt $(LAYOUT) flow/finish.tcl > $(FINAL)/finish.log 2>&1 \
	    || (tail -20 $(FINAL)/finish.log; exit 1)
	$(call stream_gds,$(FINAL),final)

# Hand-off views of the final layout
# Liberty and SPEF for each corner (one session a corner), the LEF abstract, and the SDC of each
# mode against the slow corner's parasitics.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_DONE = $(foreach view,$(1),$(VIEWS)/$(view).done)

views: $(call VIEW_DONE,$(VIEW_CORNERS) lef $(VIEW_MODES))

$(VIEWS)/%.done: $(FINAL_GDS) flow/views.tcl flow/setup.tcl $(SDC_FILES)
	mkdir -p $(VIEWS)
	VIEW=$* THREADS=$(BACKEND_THREADS) $(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1 \
	    || (tail -20 $(VIEWS)/$*.log; exit 1)
	touch $@

$(call VIEW_DONE,$(VIEW_MODES)): $(VIEWS)/slow.done
