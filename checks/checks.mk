# Layout checks of the placed or routed design, and their bad-input cases
#
# A routed design is checked with CHECK_DEF=<routed DEF>, and its clocks with the extracted
# parasitics of each corner in CHECK_SPEF_SLOW and CHECK_SPEF_FAST.

CHECK_RUN ?= openroad -no_init -no_splash -exit
CHECK_DEF ?= $(BUILD)/place/$(DESIGN)_place.def
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=

.PHONY: check-floorplan check-scan check-clocks check-hold check-selftest

check-floorplan:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) checks/floorplan_check.tcl

check-scan:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) checks/scan_check.tcl

# Both corners run even when the first fails.
check-clocks:
	status=0; \
	CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=slow CHECK_SPEF=$(CHECK_SPEF_SLOW) \
	    $(CHECK_RUN) checks/clock_check.tcl || status=1; \
	CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=fast CHECK_SPEF=$(CHECK_SPEF_FAST) \
	    $(CHECK_RUN) checks/clock_check.tcl || status=1; \
	exit $$status

check-hold:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) checks/hold_share.tcl

check-selftest:
	bash checks/selftest.sh
