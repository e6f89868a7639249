# Included by the Makefile after BUILD and RESULTS.

CHECKS = build/checks
SCAN_DB ?= $(RESULTS)/3_3_detail_place.odb
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_NETLIST = $(CHECKS)/scan/$(notdir $(basename $(SCAN_DB))).v
KEEPOUT_POWER ?= build/signoff/chirp_acq/power/instances.tsv

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad keepout-power keepout-power-bad check-lef check-lef-bad \
	lef-view pin-table

# four-state reset simulation of the RTL with the ECO's patches, and of a copy with one reset taken out
xcheck: $(FECO_SOURCES)/design.json
	scripts/xcheck.sh $(CHECKS)/xcheck $(FECO_SOURCES)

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

# power density around the monitor keep-out from the sign-off power table, and of a copy with the ring cooled
keepout-power: $(RESULTS)/6_final.odb
	CHECK_ODB=$(RESULTS)/6_final.odb CHECK_POWER=$(KEEPOUT_POWER) openroad -exit -no_init -threads 1 \
		scripts/check_keepout_power.tcl 2>&1 | tee $(LOGS)/keepout_power.log

keepout-power-bad: $(RESULTS)/6_final.odb
	tests/cases/check_keepout_power_bad.sh $(RESULTS)/6_final.odb $(KEEPOUT_POWER) $(CHECKS)/keepout_power_bad

# abstract against the routed database, and a copy with one pin moved
check-lef: $(RESULTS)/chirp_acq.lef
	CHECK_DB=$(RESULTS)/6_final.odb CHECK_LEF=$(RESULTS)/chirp_acq.lef CHECK_CELLS="$(ANTENNA_LEFS)" \
		openroad -exit -no_init -threads 1 scripts/check_lef.tcl 2>&1 | tee $(LOGS)/check_lef.log

check-lef-bad: $(RESULTS)/chirp_acq.lef
	tests/cases/check_lef_bad.sh $(RESULTS)/6_final.odb $(RESULTS)/chirp_acq.lef $(CHECKS)/lef_bad "$(ANTENNA_LEFS)"

# committed views of the routed database: the abstract for integration and the pin table
lef-view: $(RESULTS)/chirp_acq.lef
	cp $(RESULTS)/chirp_acq.lef signoff/views/chirp_acq.lef

pin-table: $(RESULTS)/6_final.odb
	PIN_DB=$(RESULTS)/6_final.odb PIN_TABLE=doc/pins.rst openroad -exit -no_init -threads 1 scripts/pin_table.tcl

# timing views and the run-time kit
include flow/views.mk
