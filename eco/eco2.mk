# Release 1.2, ECO 2: the patched copy of the RTL, model and bench, and its synthesis
#
# rtl/ and ECO 1's patches stay as released, so that make still rebuilds the databases of releases 1.0
# and 1.1. ECO 2's patches go on top of ECO 1's in a copy under build/, which ECO 2's synthesis,
# layout and sign-off read.

ECO2 := ptx_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2_*.patch))
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.v))
ECO2_SYNTH := $(ECO2_BUILD)/synth/$(ECO2)_synth.v
# Instances whose RTL the change touches: only there may a point of the netlists' comparison stay undecided
ECO2_CHANGED_SCOPES := u_core.u_sequencer. u_core.u_regs.

.PHONY: eco2-src eco2-synth

# Patched copy
eco2-src: $(ECO2_SRC)/applied

$(eval $(call content_stamp,eco2_src,$(ECO1_COPIED) $(ECO2_PATCHES)))

$(ECO2_SRC)/applied: $(call stamp,eco2_src)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	ls $(ECO2_PATCHES) > $@

# Synthesis of the patched RTL, with the settings of releases 1.0 and 1.1
eco2-synth: $(ECO2_SYNTH)

$(eval $(call content_stamp,eco2_synth,$(RTL) eco/eco1_rtl.patch eco/eco2_rtl.patch $(SDC) tools/synth.tcl,LANES=$(LANES)))

$(ECO2_SYNTH): $(call stamp,eco2_synth) | $(ECO2_SRC)/applied
	mkdir -p $(ECO2_BUILD)/synth
	SYNTH_DIR=$(abspath $(ECO2_BUILD))/synth SYNTH_RTL="$(abspath $(ECO2_RTL))" SYNTH_SDC=$(SDC_FILE) \
	    SYNTH_NETLIST=$(abspath $@) \
	    $(TIME) $(ECO2_BUILD)/synth/time.txt $(SYNTHESIZE) > $(ECO2_BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO2_BUILD)/synth/synth.log; exit 1)

# Layout of the ECO
include flow/eco2.mk

# Function checks of the patched copy, as CI runs them
ECO2_CONFIG := signoff/ptx_eco2.toml

.PHONY: signoff-function-eco2

signoff-function-eco2: eco2-src
	signoff run $(ECO2_CONFIG) -j $(CHECK_JOBS) --only $(SIGNOFF_FUNCTION) --out $(ECO2_BUILD)/signoff_function

# The read answer check on the patched copy's bench
.PHONY: read-answer-eco2

read-answer-eco2: eco2-src
	$(MAKE) --no-print-directory read-answer READ_ANSWER_DESIGN=eco/ptx_eco2.json

