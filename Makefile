SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
KIT = build/kit
THREADS = 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(BUILD)) RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
	REPORTS_DIR=$(abspath $(BUILD)/reports) OBJECTS_DIR=$(abspath $(BUILD)/objects)
OPENROAD = FLOW_BUILD=$(BUILD) openroad -exit -no_init -threads $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/chirp_acq.sdc
COMMON = flow/common.tcl $(SDC) $(KIT)/kit.done

.PHONY: all kit synth floorplan place timing check-floorplan test-check-floorplan early ci picture clean-flow

all: place

# run-time kit
kit: $(KIT)/kit.done
$(KIT)/kit.done: scripts/tighten_kit.tcl design.json
	tclsh scripts/tighten_kit.tcl $(KIT)

# synthesis
synth: $(RESULTS)/1_synth.v
$(RESULTS)/1_synth.v: $(RTL) design.json flow/config.mk $(SDC) $(KIT)/kit.done
	mkdir -p $(LOGS)
	$(ORFS) $(abspath $(RESULTS))/1_2_yosys.v
	cp $(RESULTS)/1_2_yosys.v $@

# floorplan, scan flops and power grid
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/pin_order.cfg $(COMMON)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(RESULTS)/2_2_scan_replace.odb: $(RESULTS)/2_1_floorplan.odb flow/scan_replace.tcl $(COMMON)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/2_2_scan_replace.log

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan_replace.odb flow/pdn.tcl $(COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

floorplan: $(RESULTS)/2_3_pdn.odb

# placement and scan chains
$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_3_pdn.odb flow/place.tcl $(COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb flow/scan_stitch.tcl $(COMMON)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(RESULTS)/3_3_detail_place.odb: $(RESULTS)/3_2_scan_stitch.odb flow/detail_place.tcl $(COMMON)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail_place.log

place: $(RESULTS)/3_3_detail_place.odb

# placed timing at the slow corner
timing: $(RESULTS)/3_3_detail_place.odb
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOGS)/3_timing.log

# floorplan and scan targets, and the check seen failing on planted faults
check-floorplan: $(RESULTS)/3_3_detail_place.odb
	CHECK_ODB=$(RESULTS)/3_3_detail_place.odb CHECK_NETLIST=$(RESULTS)/1_synth.v \
		$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

test-check-floorplan: $(RESULTS)/3_3_detail_place.odb
	FLOW_BUILD=$(BUILD) tests/cases/check_floorplan_bad.sh $(RESULTS)/3_3_detail_place.odb $(RESULTS)/1_synth.v

# constraints and taps before routing
early: $(RESULTS)/3_3_detail_place.odb
	signoff run signoff/chirp_acq.toml --early $(RESULTS)/3_3_detail_place.odb

ci: place check-floorplan test-check-floorplan early

# layout picture for the documents, reduced to 32 colors to keep the file small
picture: $(RESULTS)/3_3_detail_place.odb
	PICTURE_DB=$(RESULTS)/3_3_detail_place.odb PICTURE_FILE=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(LOGS)/picture.log
	convert $(BUILD)/layout.png -colors 32 -strip doc/layout.png

clean-flow:
	rm -rf $(BUILD)

# clock tree, routing, finishing and hand-off
-include flow/backend.mk
