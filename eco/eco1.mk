# Release 1.1, ECO 1: the patched copy of the RTL, model and bench, and its synthesis
#
# rtl/ stays as released, so that make still rebuilds the release 1.0 database. The patches in eco/
# are applied to a copy under build/, which the ECO's synthesis, layout and sign-off read.

ECO1 := ptx_eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.v))
ECO1_SYNTH := $(ECO1_BUILD)/synth/$(ECO1)_synth.v
# Instances whose RTL the change touches: only there may a point of the netlists' comparison stay undecided
ECO1_CHANGED_SCOPES := u_core.u_sequencer. u_core.u_regs.
ECO1_COPIED := $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tb/*.sh tb/models/*.v))

.PHONY: eco1-src eco1-synth

# Patched copy
eco1-src: $(ECO1_SRC)/applied

$(eval $(call content_stamp,eco1_src,$(ECO1_COPIED) $(ECO1_PATCHES)))

$(ECO1_SRC)/applied: $(call stamp,eco1_src)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ls $(ECO1_PATCHES) > $@

# Synthesis of the patched RTL, with the settings of release 1.0
eco1-synth: $(ECO1_SYNTH)

$(eval $(call content_stamp,eco1_synth,$(RTL) eco/eco1_rtl.patch $(SDC) tools/synth.tcl,LANES=$(LANES)))

$(ECO1_SYNTH): $(call stamp,eco1_synth) | $(ECO1_SRC)/applied
	mkdir -p $(ECO1_BUILD)/synth
	SYNTH_DIR=$(abspath $(ECO1_BUILD))/synth SYNTH_RTL="$(abspath $(ECO1_RTL))" SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_NETLIST=$(abspath $@) \
	    $(TIME) $(ECO1_BUILD)/synth/time.txt $(SYNTHESIZE) > $(ECO1_BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO1_BUILD)/synth/synth.log; exit 1)

# Layout of the ECO
include flow/eco1.mk
