# Layout checks of the placed or routed design, and their bad-input cases
#
# A routed design is checked with CHECK_DEF=<routed DEF>, and its clocks with the extracted
# parasitics of each corner in CHECK_SPEF_SLOW and CHECK_SPEF_FAST. The floorplan check also reads
# the floorplan's and the placed DEF for their utilization.

CHECK_RUN ?= openroad -no_init -no_splash -exit
CHECK_DEF ?= $(BUILD)/place/$(DESIGN)_place.def
CHECK_FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN)_floorplan.def
CHECK_PLACE_DEF ?= $(BUILD)/place/$(DESIGN)_place.def
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=

.PHONY: check-floorplan check-scan check-clocks check-hold check-selftest report-exceptions \
    report-exceptions-selftest

check-floorplan:
	CHECK_DEF=$(CHECK_DEF) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_PLACE_DEF=$(CHECK_PLACE_DEF) \
	    $(CHECK_RUN) checks/floorplan_check.tcl

check-scan:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) checks/scan_check.tcl

# Every mode at both corners, each run even when one before it fails. In shift and capture the
# converter and SPI registers hang on group clocks, and shift staggers the groups on purpose.
CLOCK_MODES := func shift capture
check-clocks:
	status=0; \
	for mode in $(CLOCK_MODES); do \
	    optional=; test $$mode = func || optional="clk_cnv spi_sclk"; \
	    judge_domain=1; test $$mode = shift && judge_domain=0; \
	    for corner in slow fast; do \
	        if test $$corner = slow; then spef=$(CHECK_SPEF_SLOW); else spef=$(CHECK_SPEF_FAST); fi; \
	        CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	            CHECK_SDC=constraints/ptx_$$mode.sdc CHECK_OPTIONAL_CLOCKS="$$optional" \
	            CHECK_JUDGE_DOMAIN=$$judge_domain \
	            $(CHECK_RUN) checks/clock_check.tcl || status=1; \
	    done; \
	done; \
	exit $$status

# Name patterns of the hold repair's buffers
HOLD_PATTERN ?= hold*

check-hold:
	CHECK_DEF=$(CHECK_DEF) HOLD_PATTERN="$(HOLD_PATTERN)" $(CHECK_RUN) checks/hold_share.tcl

check-selftest:
	bash checks/selftest.sh

# Endpoints of every timing exception in each sign-off mode, on the final netlist
EXCEPTION_NETLIST ?= $(BUILD)/final/$(DESIGN)_final.v
EXCEPTION_DIR ?= $(BUILD)/exceptions
EXCEPTION_CONFIG ?= signoff/ptx.toml

report-exceptions:
	EXCEPTION_NETLIST=$(EXCEPTION_NETLIST) EXCEPTION_DIR=$(EXCEPTION_DIR) EXCEPTION_CONFIG=$(EXCEPTION_CONFIG) \
	    EXCEPTION_THREADS=$(THREADS) tclsh checks/exception_table.tcl

# An exception that matches nothing, one that cannot be counted and one that no mode reads
report-exceptions-selftest:
	mkdir -p $(EXCEPTION_DIR)/selftest
	! EXCEPTION_NETLIST=$(EXCEPTION_NETLIST) EXCEPTION_DIR=$(EXCEPTION_DIR)/selftest \
	    EXCEPTION_CONFIG=tests/cases/exceptions_bad.toml EXCEPTION_THREADS=$(THREADS) \
	    tclsh checks/exception_table.tcl > $(EXCEPTION_DIR)/selftest/table.log 2>&1
	grep -F 'FAIL tests/cases/exceptions_bad.sdc:4 set_false_path matches no endpoint in func' \
	    $(EXCEPTION_DIR)/selftest/table.log
	grep -F 'FAIL tests/cases/exceptions_bad.sdc:7 set_multicycle_path cannot be counted: only' \
	    $(EXCEPTION_DIR)/selftest/table.log
	grep -F 'FAIL tests/cases/exceptions_bad.sdc:11 is read in no mode' $(EXCEPTION_DIR)/selftest/table.log
	@echo "report-exceptions-selftest: the bad constraints failed as expected (log $(EXCEPTION_DIR)/selftest/table.log)"

# Scan simulation of the stitched netlist of CHECK_DEF
#
# The simulator compiles without C++ optimisation: that halves the build, and the run itself
# takes seconds either way.

SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_SIM_SEED ?= 1
SCAN_SIM_BUILD = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module ptx_scan_tb -o ptx_scan_sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +incdir+$(SCAN_SIM_DIR)
SCAN_SIM_RUN = +seed=$(SCAN_SIM_SEED) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SIM_SEED)

.PHONY: scan-netlist scan-sim scan-sim-selftest

scan-netlist: $(SCAN_SIM_DIR)/ptx_scan.v

$(SCAN_SIM_DIR)/ptx_scan.v: $(CHECK_DEF) checks/scan_netlist.tcl checks/common.tcl
	SCAN_SIM_DIR=$(SCAN_SIM_DIR) CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) checks/scan_netlist.tcl

# Kit models in a list of our own, so that the RTL simulations' list is left alone
$(SCAN_SIM_DIR)/kit/kit_models.f: tb/kit_models.sh tb/models/sg13g2_slgcp_1.v
	sh tb/kit_models.sh $(abspath $(SCAN_SIM_DIR))/kit

# Build and run against a netlist: $(1) netlist, $(2) work folder, $(3) more plusargs
define scan_sim_build
	mkdir -p $(2)
	$(TIME) $(2)/build_time.txt $(SCAN_SIM_BUILD) -Mdir $(2)/obj -f $(SCAN_SIM_DIR)/kit/kit_models.f \
	    $(1) tb/ptx_scan_tb.sv > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)
	$(TIME) $(2)/run_time.txt $(2)/obj/ptx_scan_sim $(SCAN_SIM_RUN) $(3) > $(2)/run.log 2>&1; \
	    echo $$? > $(2)/run_status.txt
endef

scan-sim: $(SCAN_SIM_DIR)/ptx_scan.v $(SCAN_SIM_DIR)/kit/kit_models.f tb/ptx_scan_tb.sv
	$(call scan_sim_build,$(SCAN_SIM_DIR)/ptx_scan.v,$(SCAN_SIM_DIR)/sim)
	grep -E '^(FAIL|NOTE)|passed, .* failed' $(SCAN_SIM_DIR)/sim/run.log
	@echo "scan-sim: build $$(tail -1 $(SCAN_SIM_DIR)/sim/build_time.txt), run $$(tail -1 $(SCAN_SIM_DIR)/sim/run_time.txt)"
	test "$$(cat $(SCAN_SIM_DIR)/sim/run_status.txt)" = 0
	grep -qE '^[0-9]+ passed, 0 failed$$' $(SCAN_SIM_DIR)/sim/run.log

# A netlist with two chain flops swapped, one SCD pin tied low and one SRAM enabled in shift,
# run with a reset while the pad clock runs, must fail the simulation on all four.
SCAN_SELFTEST_DIR = $(SCAN_SIM_DIR)/selftest

scan-sim-selftest: $(SCAN_SIM_DIR)/ptx_scan.v $(SCAN_SIM_DIR)/kit/kit_models.f tb/ptx_scan_tb.sv \
    tests/cases/scan_sim_break.py
	mkdir -p $(SCAN_SELFTEST_DIR)
	python3 tests/cases/scan_sim_break.py $(SCAN_SIM_DIR)/ptx_scan.v $(SCAN_SIM_DIR)/chain_map.txt \
	    $(SCAN_SELFTEST_DIR)/ptx_scan_bad.v --swap-chain 0 --tie-chain 9 --tie-position 300
	$(call scan_sim_build,$(SCAN_SELFTEST_DIR)/ptx_scan_bad.v,$(SCAN_SELFTEST_DIR),+reset_while_clocked)
	grep -E '^FAIL|passed, .* failed' $(SCAN_SELFTEST_DIR)/run.log
	test "$$(cat $(SCAN_SELFTEST_DIR)/run_status.txt)" != 0
	grep -q '^FAIL chain 0 order' $(SCAN_SELFTEST_DIR)/run.log
	grep -q '^FAIL chain 9 flush' $(SCAN_SELFTEST_DIR)/run.log
	grep -q '^FAIL SRAM A_MEN' $(SCAN_SELFTEST_DIR)/run.log
	grep -q '^FAIL rst_n moved only while clk_core was stopped' $(SCAN_SELFTEST_DIR)/run.log
	@echo "scan-sim-selftest: the bad netlist failed as expected (log $(SCAN_SELFTEST_DIR)/run.log)"

# The functional testbench's reset rules, on a bench of their own that breaks each rule once
RESET_RULES_DIR = $(BUILD)/reset_rules_selftest

.PHONY: reset-rules-selftest

reset-rules-selftest: tb/ptx_reset_rules.sv tests/cases/reset_rules_bad_tb.sv
	mkdir -p $(RESET_RULES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Mdir $(RESET_RULES_DIR)/obj \
	    --top-module reset_rules_bad_tb -o reset_rules_bad tests/cases/reset_rules_bad_tb.sv tb/ptx_reset_rules.sv \
	    > $(RESET_RULES_DIR)/build.log 2>&1 || (tail -20 $(RESET_RULES_DIR)/build.log; exit 1)
	for fault in sclk core; do \
	    ! $(RESET_RULES_DIR)/obj/reset_rules_bad +fault=$$fault > $(RESET_RULES_DIR)/$$fault.log 2>&1 || exit 1; \
	done
	grep -h 'reset rules: rst_n rose at .* after a spi_sclk edge' $(RESET_RULES_DIR)/sclk.log
	grep -h 'reset rules: rst_n moved at .* in test mode, .* after a clk_core edge' $(RESET_RULES_DIR)/core.log
	@echo "reset-rules-selftest: both bad inputs failed as expected (logs $(RESET_RULES_DIR))"

# The read answer check on a bench of its own, which breaks the rule twice and keeps it once
READ_ANSWER_SELFTEST_DIR = $(BUILD)/read_answer_selftest

.PHONY: read-answer-selftest

read-answer-selftest: tb/ptx_read_answer.sv tests/cases/read_answer_bad_tb.sv
	mkdir -p $(READ_ANSWER_SELFTEST_DIR)
	$(FOUR_STATE_SIM) --top read_answer_bad_tb --seed 1 $(abspath tests/cases/read_answer_bad_tb.sv tb/ptx_read_answer.sv) \
	    +fault=none > $(READ_ANSWER_SELFTEST_DIR)/none.log 2>&1 || (tail -20 $(READ_ANSWER_SELFTEST_DIR)/none.log; exit 1)
	grep -h 'read answer: 3 reads, 3 loads, .*, 0 faults' $(READ_ANSWER_SELFTEST_DIR)/none.log
	for fault in late unstable; do \
	    ! $(FOUR_STATE_SIM) --top read_answer_bad_tb --seed 1 $(abspath tests/cases/read_answer_bad_tb.sv tb/ptx_read_answer.sv) \
	        +fault=$$fault > $(READ_ANSWER_SELFTEST_DIR)/$$fault.log 2>&1 || exit 1; \
	done
	grep -h 'read answer: no answer 60 core cycles after the read request' $(READ_ANSWER_SELFTEST_DIR)/late.log
	grep -h 'read answer: rdata changed at .* after the answer at .* and before the load' \
	    $(READ_ANSWER_SELFTEST_DIR)/unstable.log
	@echo "read-answer-selftest: both bad inputs failed and the good one passed (logs $(READ_ANSWER_SELFTEST_DIR))"

# The read answer check in every run of a release's bench: READ_ANSWER_DESIGN=design.json, or
# eco/ptx_eco1.json after make eco1-src. It reaches inside the design, which the sign-off bench may not
# do, since that bench also runs on flat netlists, so it is built here with its define, one simulation
# a run of the bench with that run's plusargs.
READ_ANSWER_DESIGN ?= design.json
READ_ANSWER_DIR = $(BUILD)/read_answer/$(basename $(notdir $(READ_ANSWER_DESIGN)))

# Sources with the check ahead of the bench top, and one command per run of the bench
define READ_ANSWER_LISTS
import json, pathlib, shlex, sys
design = json.load(open(sys.argv[1]))
folder = pathlib.Path(sys.argv[2])
simulate = sys.argv[3]
bench = design["bench"]
top = [name for name in bench["files"] if name.endswith("/ptx_tb.sv")]
if len(top) != 1:
    sys.exit("read-answer: the bench has no ptx_tb.sv")
check = str(pathlib.Path(top[0]).parent / "ptx_read_answer.sv")
(folder / "sources.f").write_text("\n".join(design["files"] + bench["files"][:-1] + [check, bench["files"][-1]]) + "\n")
period = design["clocks"][0]["period_ns"]
commands = []
for args in bench["plusargs"]:
    name = args.replace("+", "").replace(" ", "_")
    log = shlex.quote(str(folder / f"run.{name}"))
    commands.append(f"{simulate} -DPTX_READ_ANSWER -f {folder}/kit/kit_models.f -f {folder}/sources.f --top ptx_tb"
                    f" --seed 1 {args} +period_ns={period} > {log}.log 2>&1; echo $$? > {log}.status")
(folder / "runs.txt").write_text("\n".join(commands) + "\n")
endef
export READ_ANSWER_LISTS

.PHONY: read-answer

read-answer: tb/ptx_read_answer.sv $(READ_ANSWER_DESIGN)
	rm -rf $(READ_ANSWER_DIR)
	mkdir -p $(READ_ANSWER_DIR)
	sh tb/kit_models.sh $(abspath $(READ_ANSWER_DIR))/kit
	python3 -c "$$READ_ANSWER_LISTS" $(READ_ANSWER_DESIGN) $(READ_ANSWER_DIR) "$(FOUR_STATE_SIM)"
	xargs -P $(CHECK_JOBS) -d '\n' -n 1 sh -c < $(READ_ANSWER_DIR)/runs.txt
	@status=0; runs=0; \
	for log in $(READ_ANSWER_DIR)/run.*.log; do \
	    runs=$$((runs + 1)); \
	    if test "$$(cat $${log%.log}.status)" = 0 && grep -q '^BENCH PASS' $$log && \
	        grep -q '^read answer: .*, 0 faults$$' $$log; then \
	        echo "read-answer: $$(basename $$log .log) passed, $$(grep -h '^read answer' $$log | cut -c14-)"; \
	    else \
	        echo "read-answer: $$(basename $$log .log) FAILED (log $$log)"; status=1; \
	    fi; \
	done; \
	test $$runs = $$(wc -l < $(READ_ANSWER_DIR)/runs.txt) || { echo "read-answer: runs missing"; status=1; }; \
	exit $$status

# The kit's antenna deck on a GDS, which judges the nets from the core into the output pads that the
# sign-off's antenna check leaves out (the pads' LEF has no gate area). ANTENNA_GDS and ANTENNA_DEF
# name the layout, release 1.0's by default; the deck runs in ANTENNA_DIR on ANTENNA_PARTS cores.
ANTENNA_GDS ?= $(BUILD)/final/$(DESIGN)_final.gds
ANTENNA_DEF ?= $(BUILD)/final/$(DESIGN)_final.def
ANTENNA_DIR ?= $(BUILD)/antenna_deck
ANTENNA_PARTS ?= 4
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: antenna-deck antenna-deck-selftest

antenna-deck:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	$(TIME) $(ANTENNA_DIR)/time.txt python3 $(KIT_DRC) --path=$(abspath $(ANTENNA_GDS)) --topcell=$(TOP) --antenna_only \
	    --mp=$(ANTENNA_PARTS) --run_dir=$(abspath $(ANTENNA_DIR)) > $(ANTENNA_DIR)/deck.log 2>&1 \
	    || (tail -20 $(ANTENNA_DIR)/deck.log; exit 1)
	status=0; python3 checks/antenna_markers.py $(ANTENNA_DIR) $(ANTENNA_DEF) > $(ANTENNA_DIR)/markers.txt 2>&1 \
	    || status=1; cat $(ANTENNA_DIR)/markers.txt; exit $$status

# A report with one marker in the pad ring and one in the core must fail, and a missing one too
antenna-deck-selftest: checks/antenna_markers.py tests/cases/antenna_marker.lyrdb
	rm -rf $(BUILD)/antenna_selftest
	mkdir -p $(BUILD)/antenna_selftest/bad $(BUILD)/antenna_selftest/none
	cp tests/cases/antenna_marker.lyrdb $(BUILD)/antenna_selftest/bad/bad_antenna.lyrdb
	! python3 checks/antenna_markers.py $(BUILD)/antenna_selftest/bad $(ANTENNA_DEF) > $(BUILD)/antenna_selftest/bad.log 2>&1
	grep -q '1 markers of A.a in the pad ring' $(BUILD)/antenna_selftest/bad.log
	grep -q '1 markers of A.a in the core' $(BUILD)/antenna_selftest/bad.log
	! python3 checks/antenna_markers.py $(BUILD)/antenna_selftest/none $(ANTENNA_DEF) > $(BUILD)/antenna_selftest/none.log 2>&1
	grep -q '0 antenna reports' $(BUILD)/antenna_selftest/none.log
	@echo "antenna-deck-selftest: the report with two markers and the missing report failed as expected"

# The kit's extra rules, its maximal deck, clip by clip: where the sign-off's drc check cannot end on
# this die (it runs them flat on one thread), the same deck runs unchanged, flat, on overlapping
# clips (checks/drc_clips_split.py), EXTRA_DRC_JOBS at a time, and checks/drc_clip_markers.py
# counts each marker once and places it against the final DEF. Release 1.0's layout by default;
# release 1.1's with EXTRA_DRC_GDS, EXTRA_DRC_DEF and EXTRA_DRC_DIR.
EXTRA_DRC_GDS ?= $(BUILD)/final/$(DESIGN)_final.gds
EXTRA_DRC_DEF ?= $(BUILD)/final/$(DESIGN)_final.def
EXTRA_DRC_DIR ?= $(BUILD)/drc_extra_clips
EXTRA_DRC_JOBS ?= 8
EXTRA_DRC_CLIP_UM ?= 240
EXTRA_DRC_MARGIN_UM ?= 40
KIT_MAXIMAL := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

.PHONY: drc-extra-clips drc-extra-clips-selftest

drc-extra-clips:
	test -f $(KIT_MAXIMAL)
	rm -rf $(EXTRA_DRC_DIR)
	mkdir -p $(EXTRA_DRC_DIR)
	klayout -b -r checks/drc_clips_split.py -rd input=$(abspath $(EXTRA_DRC_GDS)) -rd topcell=$(TOP) \
	    -rd outdir=$(abspath $(EXTRA_DRC_DIR)) -rd clip_um=$(EXTRA_DRC_CLIP_UM) \
	    -rd margin_um=$(EXTRA_DRC_MARGIN_UM) > $(EXTRA_DRC_DIR)/split.log 2>&1 || (tail $(EXTRA_DRC_DIR)/split.log; exit 1)
	start=$$(date +%s); cd $(EXTRA_DRC_DIR) && cut -d' ' -f1 clips.txt | xargs -P $(EXTRA_DRC_JOBS) -I{} sh -c \
	    '/usr/bin/time -f "%e s %M kB" -o {}.time klayout -b -r $(KIT_MAXIMAL) -rd input=$$PWD/{}.gds \
	    -rd topcell={} -rd report=$$PWD/{}.lyrdb -rd log=$$PWD/{}.progress -rd run_mode=flat -rd threads=1 \
	    -rd no_recommended=false > {}.log 2>&1' || exit 1; \
	    echo "$$(( $$(date +%s) - start )) s for $$(wc -l < clips.txt) clips on $(EXTRA_DRC_JOBS) jobs" > time.txt
	status=0; python3 checks/drc_clip_markers.py $(EXTRA_DRC_DEF) $(EXTRA_DRC_DIR) > $(EXTRA_DRC_DIR)/markers.txt 2>&1 \
	    || status=1; cat $(EXTRA_DRC_DIR)/markers.txt; exit $$status

# Two clips made by hand: one marker in the design's own layout must fail, and a missing report too.
# The placed DEF has the same SRAMs and pads as the final one.
EXTRA_DRC_SELFTEST_DEF ?= $(BUILD)/place/$(DESIGN)_place.def
drc-extra-clips-selftest: checks/drc_clip_markers.py $(call stage_db,place)
	rm -rf $(BUILD)/drc_clips_selftest
	mkdir -p $(BUILD)/drc_clips_selftest/none
	! python3 checks/drc_clip_markers.py $(EXTRA_DRC_SELFTEST_DEF) tests/cases/drc_clips_bad > $(BUILD)/drc_clips_selftest/bad.log 2>&1
	grep -q 'NW.a: 2 counted: 1 inside an SRAM, 0 inside an I/O cell, 1 elsewhere; 1 outside the square' \
	    $(BUILD)/drc_clips_selftest/bad.log
	cp tests/cases/drc_clips_bad/clips.txt tests/cases/drc_clips_bad/clip_a.lyrdb $(BUILD)/drc_clips_selftest/none/
	! python3 checks/drc_clip_markers.py $(EXTRA_DRC_SELFTEST_DEF) $(BUILD)/drc_clips_selftest/none > $(BUILD)/drc_clips_selftest/none.log 2>&1
	grep -q 'clip clip_b has no report' $(BUILD)/drc_clips_selftest/none.log
	@echo "drc-extra-clips-selftest: the report with a marker of the design's own and the missing report failed as expected"

# Nets that the sign-off's extraction of the DEF finds split, extracted from the router's own
# database instead: each must come out whole (signoff/pending, ptx_eco2:parasitics)
CHECK_ODB ?= $(BUILD)/final/$(DESIGN)_final.odb
SPLIT_NETS ?=
SPLIT_NETS_DIR ?= $(BUILD)/split_nets

.PHONY: check-split-nets check-split-nets-selftest

check-split-nets:
	test -n "$(SPLIT_NETS)"
	mkdir -p $(SPLIT_NETS_DIR)
	CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SPEF=$(abspath $(SPLIT_NETS_DIR))/nominal.spef THREADS=$(THREADS) \
	    $(LAYOUT) checks/extract_spef.tcl > $(SPLIT_NETS_DIR)/extract.log 2>&1 || (tail -20 $(SPLIT_NETS_DIR)/extract.log; exit 1)
	python3 checks/spef_connected.py $(SPLIT_NETS_DIR)/nominal.spef $(SPLIT_NETS)

check-split-nets-selftest: checks/spef_connected.py tests/cases/spef_split.spef
	! python3 checks/spef_connected.py tests/cases/spef_split.spef tie_low whole_net > /dev/null
	python3 checks/spef_connected.py tests/cases/spef_split.spef tie_low | grep -q 'FAIL tie_low: 3 pins in 2 parts'
	! python3 checks/spef_connected.py tests/cases/spef_split.spef no_net | grep -q PASSED
	python3 checks/spef_connected.py tests/cases/spef_split.spef whole_net > /dev/null
	@echo "check-split-nets-selftest: the split and the missing net failed, the whole one passed"
