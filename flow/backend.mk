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
# Liberty and SPEF for each corner (one session a corner), the LEF abstract, the netlist with and
# without supply pins, the SDC of each mode against the slow corner's parasitics, and a copy of the
# final GDS. Each view is then read back in a fresh session of the tool that takes it, and make
# fails on a view that is missing, empty or not read back cleanly.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_DONE = $(foreach view,$(1),$(VIEWS)/$(view).done)

views: $(call VIEW_DONE,$(VIEW_CORNERS) lef netlist netlist_pg $(VIEW_MODES)) $(VIEWS)/ptx.gds
	$(call check_views,$(VIEWS))

$(VIEWS)/%.done: $(FINAL_GDS) flow/views.tcl flow/setup.tcl $(SDC_FILES)
	mkdir -p $(VIEWS)
	VIEW=$* THREADS=$(BACKEND_THREADS) $(LAYOUT) flow/views.tcl > $(VIEWS)/$*.log 2>&1 \
	    || (tail -20 $(VIEWS)/$*.log; exit 1)
	touch $@

$(call VIEW_DONE,$(VIEW_MODES)): $(VIEWS)/slow.done

$(VIEWS)/ptx.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# Read-back of the views
# The LEF, Liberty, netlists, SDC and SPEF are read in the layout tool, the SDC and SPEF against the
# written netlist, and the GDS in KLayout. Each writes one line of check.txt, and a session that
# ends without its line fails the check too.
.PHONY: views-check views-check-selftest

VIEW_CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_CHECK_FILES := ptx.lef $(VIEW_CORNER_NAMES:%=ptx_%.lib) ptx.v ptx_pg.v \
    $(VIEW_CORNER_NAMES:%=ptx_%.spef) $(VIEW_MODES:%=ptx_%.sdc)
VIEWS_CHECKED ?= $(VIEWS)

# Arguments: folder of the views, and the final DEF that they come from (release 1.0's if left out)
define check_views
	mkdir -p $(1)/check
	rm -f $(1)/check/*.txt $(1)/check.txt
	status=0; \
	klayout -b -r flow/views_gds_check.py -rd gds=$(1)/ptx.gds -rd final_def=$(or $(2),$(FINAL)/$(DESIGN)_final.def) \
	    -rd top=$(TOP) -rd line=$(1)/check/ptx.gds.txt > $(1)/check/ptx.gds.log 2>&1 || status=1; \
	for file in $(VIEW_CHECK_FILES); do \
	    VIEWS_DIR=$(abspath $(1)) VIEW_FILE=$$file CHECK_LINE=$(1)/check/$$file.txt \
	        FINAL_DEF=$(or $(2),$(FINAL)/$(DESIGN)_final.def) THREADS=$(BACKEND_THREADS) \
	        $(LAYOUT) flow/views_check.tcl > $(1)/check/$$file.log 2>&1 || status=1; \
	done; \
	for file in ptx.gds $(VIEW_CHECK_FILES); do \
	    cat $(1)/check/$$file.txt 2>/dev/null \
	        || printf "%-26s %9s  FAIL  no result, see %s\n" $$file - $(1)/check/$$file.log; \
	done > $(1)/check.txt; \
	cat $(1)/check.txt; \
	test $$status = 0 && ! grep -qv '  pass  ' $(1)/check.txt
endef

views-check:
	$(call check_views,$(VIEWS_CHECKED))

# Bad views: an SDC that names a missing port, the slow SPEF cut in half and an empty typical
# Liberty, beside links to the real views, which must still pass
VIEWS_SELFTEST := $(VIEWS)/selftest

views-check-selftest: $(call VIEW_DONE,$(VIEW_CORNERS) lef netlist netlist_pg $(VIEW_MODES)) \
    $(VIEWS)/ptx.gds tests/cases/views_bad_func.sdc
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	for file in ptx.gds ptx_ports.txt $(VIEW_CHECK_FILES); do \
	    ln -s $(abspath $(VIEWS))/$$file $(VIEWS_SELFTEST)/$$file; \
	done
	rm $(VIEWS_SELFTEST)/ptx_func.sdc $(VIEWS_SELFTEST)/ptx_slow_1p08V_125C.spef \
	    $(VIEWS_SELFTEST)/ptx_typ_1p20V_25C.lib
	cp tests/cases/views_bad_func.sdc $(VIEWS_SELFTEST)/ptx_func.sdc
	lines=$$(wc -l < $(VIEWS)/ptx_slow_1p08V_125C.spef); \
	    head -n $$((lines / 2)) $(VIEWS)/ptx_slow_1p08V_125C.spef > $(VIEWS_SELFTEST)/ptx_slow_1p08V_125C.spef
	touch $(VIEWS_SELFTEST)/ptx_typ_1p20V_25C.lib
	! $(MAKE) --no-print-directory views-check VIEWS_CHECKED=$(VIEWS_SELFTEST) \
	    > $(VIEWS_SELFTEST)/check.log 2>&1
	cat $(VIEWS_SELFTEST)/check.txt
	grep -q "^ptx_func.sdc .*  FAIL  .*port 'spi_clk' not found" $(VIEWS_SELFTEST)/check.txt
	grep -q "^ptx_slow_1p08V_125C.spef .*  FAIL  " $(VIEWS_SELFTEST)/check.txt
	grep -q "^ptx_typ_1p20V_25C.lib .*  FAIL  empty" $(VIEWS_SELFTEST)/check.txt
	test $$(grep -c '  pass  ' $(VIEWS_SELFTEST)/check.txt) = 10
	@echo "views-check-selftest: the three bad views failed and the other ten passed"
