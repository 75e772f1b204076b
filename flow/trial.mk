# Trial metal-only change on a copy of release 1.2's final database: revision 0x13 and the SPI frame
# flag, made from spare cells by rewiring and routing alone, one saved database a step
#
# It follows eco/eco2.mk's patched copy, final database and GDS rules, and needs the release 1.2
# database that it was written for, so it is outside the build: the README names the commit at which
# it runs (there, eco/eco2.mk includes it).

TRIAL := ptx_trial
TRIAL_BUILD := build/$(TRIAL)
TRIAL_SRC := $(TRIAL_BUILD)/src
TRIAL_PATCHES := $(ECO2_PATCHES) eco/trial_rtl.patch eco/trial_model.patch
TRIAL_START := $(ECO2_FINAL)/$(ECO2)_final.odb
TRIAL_STEPS := rewire route repair
TRIAL_FINAL := $(TRIAL_BUILD)/final
TRIAL_FINAL_DEF := $(TRIAL_FINAL)/$(TRIAL)_final.def
TRIAL_FINAL_GDS := $(TRIAL_FINAL)/$(TRIAL)_final.gds
TRIAL_CONFIG := signoff/ptx_trial.toml
TRIAL_THREADS ?= 4
TRIAL_SIGNOFF_JOBS ?= 6
TRIAL_SIGNOFF_CHECKS := frozen,rtl,structure,crossings,slack,clocks,electrical,antenna,routing,drc,lvs
trial_db = $(TRIAL_BUILD)/$(1)/$(TRIAL)_$(1).odb
trial_stamp = $(TRIAL_BUILD)/stamps/$(1).sha
TRIAL_COMMON := flow/trial_setup.tcl flow/eco2_setup.tcl flow/eco1_setup.tcl flow/setup.tcl $(wildcard constraints/*.sdc)

.PHONY: trial-src trial-rewire trial-route trial-repair trial-finish trial-signoff trial-scan trial-repair-selftest

# Patched copy: release 1.2's, with the trial's RTL and model patches on top
trial-src: $(TRIAL_SRC)/applied

$(eval $(call content_stamp,trial_src,$(ECO1_COPIED) $(TRIAL_PATCHES)))

$(TRIAL_SRC)/applied: $(call stamp,trial_src)
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)
	cp -r rtl model tb $(TRIAL_SRC)/
	for patch in $(TRIAL_PATCHES); do \
	    patch -p1 -d $(TRIAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ls $(TRIAL_PATCHES) > $@

# Content stamps of the steps, as ECO 2's
define trial_content_stamp
$(call trial_stamp,$(1)): FORCE
	@mkdir -p $$(dir $$@)
	@cat $(2) > $$@.in
	@sha256sum < $$@.in > $$@.new
	@rm $$@.in
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Layout run of a step
# Arguments: step folder, script and log name
define trial_layout
	mkdir -p $(TRIAL_BUILD)/$(1)
	ECO2_STEP=$(1) BUILD_DIR=$(abspath $(TRIAL_BUILD)) THREADS=$(TRIAL_THREADS) TRIAL_START=$(abspath $(TRIAL_START)) \
	    $(TIME) $(TRIAL_BUILD)/$(1)/time.txt $(LAYOUT) flow/trial_$(2).tcl > $(TRIAL_BUILD)/$(1)/$(2).log 2>&1 \
	    || (tail -20 $(TRIAL_BUILD)/$(1)/$(2).log; exit 1)
	grep -h "^$(1): " $(TRIAL_BUILD)/$(1)/$(2).log
endef

$(foreach step,$(TRIAL_STEPS) finish,$(eval $(call trial_content_stamp,$(step),flow/trial_$(step).tcl $(TRIAL_COMMON))))

$(call trial_db,rewire): $(call trial_stamp,rewire) $(ECO2_FINAL_GDS)
	$(call trial_layout,rewire,rewire)

$(call trial_db,route): $(call trial_stamp,route) $(call trial_db,rewire)
	$(call trial_layout,route,route)

$(call trial_db,repair): $(call trial_stamp,repair) $(call trial_db,route)
	$(call trial_layout,repair,repair)

$(foreach step,$(TRIAL_STEPS),$(eval trial-$(step): $(call trial_db,$(step))))

# Final files and GDS, streamed, sealed and filled as release 1.2's
trial-finish: $(TRIAL_FINAL_GDS)

$(TRIAL_FINAL_GDS): $(call trial_stamp,finish) $(call trial_db,repair) flow/gds.py
	$(call trial_layout,final,finish)
	klayout -zz -r flow/gds.py -rd step=stream -rd def=$(TRIAL_FINAL_DEF) \
	    -rd output=$(TRIAL_FINAL)/$(TRIAL)_final_streamed.gds > $(TRIAL_FINAL)/gds_stream.log 2>&1 \
	    || (tail -20 $(TRIAL_FINAL)/gds_stream.log; exit 1)
	read width height < $(TRIAL_FINAL)/die.txt && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	    klayout -n sg13g2 -zz -r $(SEALRING) -rd width=$$width -rd height=$$height \
	    -rd input=$(TRIAL_FINAL)/$(TRIAL)_final_streamed.gds -rd output=$(TRIAL_FINAL)/$(TRIAL)_final_sealed.gds \
	    > $(TRIAL_FINAL)/gds_seal.log 2>&1 || (tail -20 $(TRIAL_FINAL)/gds_seal.log; exit 1)
	klayout -zz -r flow/gds.py -rd step=fill -rd input=$(TRIAL_FINAL)/$(TRIAL)_final_sealed.gds \
	    -rd keepout=$(TRIAL_FINAL)/keepout.txt -rd output=$@ > $(TRIAL_FINAL)/gds_fill.log 2>&1 \
	    || (tail -20 $(TRIAL_FINAL)/gds_fill.log; exit 1)
	rm -f $(TRIAL_FINAL)/$(TRIAL)_final_streamed.gds $(TRIAL_FINAL)/$(TRIAL)_final_sealed.gds

# Sign-off of the trial layout, some checks only: it is not a release. About 14 GB and one to two
# hours, so nothing else large should run beside it.
trial-signoff: trial-finish trial-src
	signoff run $(TRIAL_CONFIG) --only $(TRIAL_SIGNOFF_CHECKS) --out $(TRIAL_BUILD)/signoff_only \
	    -j $(TRIAL_SIGNOFF_JOBS) > $(TRIAL_BUILD)/signoff_only.log 2>&1; \
	    status=$$?; \
	    grep -E '^([A-Z/]+  |SIGNOFF )' $(TRIAL_BUILD)/signoff_only.log || tail -20 $(TRIAL_BUILD)/signoff_only.log; \
	    exit $$status

# Scan check and scan simulation of the trial layout: the flag flop on its chain, the other spare
# flops listed apart
TRIAL_CHECK_VARS = CHECK_DEF=$(TRIAL_FINAL_DEF) SCAN_SIM_DIR=$(TRIAL_BUILD)/scan_sim SPARE_FLOPS="eco2_spare*_flop"

trial-scan: trial-finish
	$(MAKE) --no-print-directory check-scan $(TRIAL_CHECK_VARS)
	$(MAKE) --no-print-directory scan-sim $(TRIAL_CHECK_VARS)

# The repair step must fail where the group's two delay cells cannot hold a scan hop: here with a
# hold margin of 1 ns, which neither hop reaches with a delay cell (about 0.46 and 0.49 ns)
trial-repair-selftest: $(call trial_db,route)
	mkdir -p $(TRIAL_BUILD)/selftest
	ln -sfn $(abspath $(TRIAL_BUILD))/route $(TRIAL_BUILD)/selftest/route
	! ECO2_STEP=repair BUILD_DIR=$(abspath $(TRIAL_BUILD))/selftest THREADS=$(TRIAL_THREADS) TRIAL_HOLD_MARGIN=1.0 \
	    $(LAYOUT) flow/trial_repair.tcl > $(TRIAL_BUILD)/selftest/repair.log 2>&1
	grep -F "with both delay cells in use" $(TRIAL_BUILD)/selftest/repair.log
	@echo "trial-repair-selftest: the unmet hold margin failed the repair step as expected"
