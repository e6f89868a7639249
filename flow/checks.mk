# Included by the Makefile after BUILD and RESULTS.

CHECKS = build/checks
SCAN_DB ?= $(RESULTS)/3_3_detail_place.odb
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_NETLIST = $(CHECKS)/scan/$(notdir $(basename $(SCAN_DB))).v

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad

# four-state reset simulation of the RTL, and of a copy with one reset taken out
xcheck:
	scripts/xcheck.sh $(CHECKS)/xcheck

xcheck-bad:
	tests/xcheck/xcheck_bad.sh $(CHECKS)/xcheck_bad

# scan shift through every chain of a stitched database, and of a copy with one link broken
$(SCAN_NETLIST): $(SCAN_DB) scripts/scan_shift.tcl
	mkdir -p $(dir $@)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ openroad -exit -no_init -threads 1 scripts/scan_shift.tcl

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan

scan-shift-bad: $(SCAN_NETLIST)
	tests/scan/scan_shift_bad.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS)/scan_bad
