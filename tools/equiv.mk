# Equivalence checking of the placed netlist against the RTL, included by the Makefile

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_DB ?= $(BUILD)/place/$(DESIGN)_place.odb
EQUIV_WALL ?= 1800

.PHONY: equiv equiv-selftest

equiv equiv-selftest: export EQUIV_RTL = $(abspath $(RTL))
equiv equiv-selftest: export EQUIV_STAGES = $(BUILD)/synth/stages
equiv equiv-selftest: export EQUIV_WALL := $(EQUIV_WALL)

# Functional mode only (scan_en and test_mode low), from a reset by rst_n
equiv: $(EQUIV_DB)
	tools/equiv_job.sh inputs $(EQUIV_DIR)/place $(EQUIV_DB)
	tools/equiv_job.sh run $(EQUIV_DIR)/place

# One gate of the netlist changed: the check must find the difference (exit 1)
equiv-selftest: $(EQUIV_DB)
	tools/equiv_job.sh inputs $(EQUIV_DIR)/bad_gate $(EQUIV_DB)
	python3 tests/cases/equiv_bad_gate.py $(EQUIV_DIR)/bad_gate/in/net.v
	status=0; tools/equiv_job.sh run $(EQUIV_DIR)/bad_gate || status=$$?; test $$status -eq 1
