# Included by the Makefile after BUILD, RESULTS, LOGS, KIT, THREADS, OPENROAD, COMMON and SDC.

CORNERS = slow typ fast
MODES = func shift
$(eval $(call stamp_rule,backend,flow/backend.tcl))
$(eval $(call stamp_rule,cts,flow/cts.tcl flow/clock_tree.tcl))
$(eval $(call stamp_rule,repair,flow/repair.tcl))
$(eval $(call stamp_rule,route,flow/route.tcl))
$(eval $(call stamp_rule,finish,flow/finish.tcl))
$(eval $(call stamp_rule,eco,flow/eco.tcl flow/eco_clock.tcl))
$(eval $(call stamp_rule,eco_trunks,flow/eco_trunks.tcl flow/eco_held.tcl flow/eco_wires.tcl scripts/geometry.tcl))
$(eval $(call stamp_rule,eco_route,flow/eco_route.tcl flow/eco_guides.tcl))
$(eval $(call stamp_rule,eco_trim,flow/eco_trim.tcl))
$(eval $(call stamp_rule,eco_tidy,flow/eco_tidy.tcl flow/eco_guides.tcl scripts/geometry.tcl))
$(eval $(call stamp_rule,eco_mend,flow/eco_mend.tcl flow/eco_guides.tcl scripts/geometry.tcl))
$(eval $(call stamp_rule,eco_corner,flow/eco_corner.tcl flow/eco_guides.tcl scripts/geometry.tcl))
$(eval $(call stamp_rule,eco_port,flow/eco_port.tcl flow/eco_guides.tcl))
$(eval $(call stamp_rule,feco,flow/feco.tcl flow/eco_guides.tcl scripts/geometry.tcl))
$(eval $(call stamp_rule,eco_setup,flow/eco_setup.tcl flow/eco_guides.tcl flow/eco_held.tcl flow/eco_wires.tcl scripts/geometry.tcl))
BACKEND = $(STAMPS)/backend.sum $(COMMON)
SRAMS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_BUILD = $(BUILD)/eco
ECO_RESULTS = $(ECO_BUILD)/results

.PHONY: cts global-route route final lef views gds handoff eco feco \
	check-clocks clock-skew clock-slew clock-trunk clock-trunk-jog test-clock-checks \
	port-registers port-registers-bad macro-lead

# clock tree and repair
$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_3_detail_place.odb $(STAMPS)/cts.sum $(BACKEND)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

$(RESULTS)/4_2_repair.odb: $(RESULTS)/4_1_cts.odb $(STAMPS)/repair.sum $(BACKEND)
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/4_2_repair.log

cts: $(RESULTS)/4_2_repair.odb

# routing
$(RESULTS)/5_1_global_route.odb: $(RESULTS)/4_2_repair.odb $(STAMPS)/route.sum $(BACKEND)
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

$(RESULTS)/5_2_detail_route.odb: $(RESULTS)/5_1_global_route.odb $(STAMPS)/route.sum $(BACKEND)
	ROUTE_STEP=detail $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log

global-route: $(RESULTS)/5_1_global_route.odb
route: $(RESULTS)/5_2_detail_route.odb

# final database, netlist, constraints and parasitics
FINAL = $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc \
	$(foreach corner,$(CORNERS),$(RESULTS)/6_final_$(corner).spef)

$(FINAL) &: $(RESULTS)/5_2_detail_route.odb $(STAMPS)/finish.sum $(BACKEND)
	FINISH_STEP=final $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

final: $(FINAL)

# abstract from the final database, with the antenna areas of the cell pins that each signal pin joins
ANTENNA_LEFS = $(KIT)/platform/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

$(RESULTS)/chirp_acq.lef: $(RESULTS)/6_final.odb scripts/abstract_lef.tcl scripts/geometry.tcl scripts/antenna_areas.tcl
	LEF_DB=$(RESULTS)/6_final.odb LEF_FILE=$@ LEF_CELLS="$(ANTENNA_LEFS)" openroad -exit -no_init -threads 1 \
		scripts/abstract_lef.tcl \
		2>&1 | tee $(LOGS)/6_abstract.log

lef: $(RESULTS)/chirp_acq.lef

# timing views, one corner a session
$(RESULTS)/chirp_acq_%.lib: $(FINAL) $(STAMPS)/finish.sum $(BACKEND)
	FINISH_STEP=view VIEW_CORNER=$* $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_view_$*.log

views: $(foreach corner,$(CORNERS),$(RESULTS)/chirp_acq_$(corner).lib)

# GDS streamed by KLayout from the final DEF
# The .lyt names its LEF files relative to the DEF's folder, or the vias are lost with only a warning.
LAYOUT_LEFS = $(KIT)/platform/lef/sg13g2_tech.lef $(KIT)/platform/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
LAYOUT_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(BUILD)/objects/klayout.lyt: $(KIT)/kit.done
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/platform/sg13g2.lyt --output $@ \
		--lef-files $(LAYOUT_LEFS) --reference-dir $(RESULTS) --map-files $(KIT)/platform/sg13g2.map

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(BUILD)/objects/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=chirp_acq -rd in_def=$(RESULTS)/6_final.def -rd in_files="$(LAYOUT_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/objects/klayout.lyt \
		-rd layer_map=$(abspath $(KIT)/platform/sg13g2.map) -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

gds: $(RESULTS)/6_final.gds

handoff: gds final views lef

# ECO on the routed database, into a build of its own
# Its result stands in for the routed database there, and the hand-off views follow from it as usual.
# Each pass saves its database, so a change to a later pass's script starts from the pass before it.
$(ECO_RESULTS)/5_3_eco_placed.odb: $(FINAL) $(STAMPS)/eco.sum $(BACKEND)
	mkdir -p $(ECO_BUILD)/logs $(ECO_RESULTS)
	cp $(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v
	FROZEN_BUILD=$(BUILD) FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco.log

$(ECO_RESULTS)/5_3_eco_trunks.odb: $(ECO_RESULTS)/5_3_eco_placed.odb $(STAMPS)/eco_trunks.sum $(BACKEND)
	FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_trunks.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_trunks.log

$(ECO_RESULTS)/5_3_eco_signal.odb: $(ECO_RESULTS)/5_3_eco_trunks.odb $(STAMPS)/eco_route.sum $(BACKEND)
	ECO_ROUTE_PASS=signal FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_route.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_signal.log

$(ECO_RESULTS)/5_3_eco_antenna.odb: $(ECO_RESULTS)/5_3_eco_signal.odb $(STAMPS)/eco_route.sum $(BACKEND)
	ECO_ROUTE_PASS=antenna FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_route.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_antenna.log

$(ECO_RESULTS)/5_3_eco_diode.odb: $(ECO_RESULTS)/5_3_eco_antenna.odb $(STAMPS)/eco_route.sum $(STAMPS)/eco_trim.sum \
		$(BACKEND)
	ECO_ROUTE_PASS=diode FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_route.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_diode.log

$(ECO_RESULTS)/5_3_eco_tidy.odb: $(ECO_RESULTS)/5_3_eco_diode.odb $(STAMPS)/eco_tidy.sum $(BACKEND)
	ECO_TIDY_PASS=trunk FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_tidy.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_tidy.log

$(ECO_RESULTS)/5_3_eco_leaf.odb: $(ECO_RESULTS)/5_3_eco_tidy.odb $(STAMPS)/eco_tidy.sum $(BACKEND)
	ECO_TIDY_PASS=leaf FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_tidy.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_leaf.log

$(ECO_RESULTS)/5_3_eco_mend.odb: $(ECO_RESULTS)/5_3_eco_leaf.odb $(STAMPS)/eco_mend.sum $(BACKEND)
	FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_mend.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_mend.log

$(ECO_RESULTS)/5_3_eco_corner.odb: $(ECO_RESULTS)/5_3_eco_mend.odb $(STAMPS)/eco_corner.sum $(BACKEND)
	FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_corner.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_corner.log

$(ECO_RESULTS)/5_3_eco_corner_slow.spef: $(ECO_RESULTS)/5_3_eco_corner.odb $(STAMPS)/eco_setup.sum $(BACKEND)
	ECO_SETUP_PASS=extract FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_setup.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_extract.log

$(ECO_RESULTS)/5_3_eco_setup.odb: $(ECO_RESULTS)/5_3_eco_corner_slow.spef $(STAMPS)/eco_setup.sum $(BACKEND)
	ECO_SETUP_PASS=size FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_setup.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_setup.log

$(ECO_RESULTS)/5_2_detail_route.odb: $(ECO_RESULTS)/5_3_eco_setup.odb $(STAMPS)/eco_port.sum $(BACKEND)
	FLOW_BUILD=$(ECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/eco_port.tcl \
		2>&1 | tee $(ECO_BUILD)/logs/5_3_eco_port.log

# The kit is the flow build's, so the ECO build must not remake it from stamps of its own. Held with -o,
# the stage's result would not remake the later files either, so they go when it is newer than they are.
eco: $(ECO_RESULTS)/5_2_detail_route.odb
	if [ -e $(ECO_RESULTS)/6_final.odb ] && [ $(ECO_RESULTS)/6_final.odb -ot $< ]; then \
		rm -f $(ECO_RESULTS)/6_final* $(ECO_RESULTS)/chirp_acq*; fi
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_RESULTS)/5_2_detail_route.odb -o $(KIT)/kit.done handoff

# functional ECO on the ECO stage's final database, into a build of its own
# Its synthesis of the patched sources is what sign-off compares the final netlist with. The routed database
# follows from the ECO stage's final one and flow/feco.tcl, which writes the patch's change by hand.
FECO_BUILD = $(BUILD)/feco
FECO_RESULTS = $(FECO_BUILD)/results
FECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
	sed 's|[^ ]*|$(FECO_SOURCES)/&|g')

$(FECO_RESULTS)/1_synth.v: $(FECO_SOURCES)/design.json $(KIT)/kit.done
	mkdir -p $(FECO_BUILD)/synth/logs $(FECO_RESULTS)
	rm -f $(FECO_BUILD)/synth/results/1_1_yosys_canonicalize.rtlil $(FECO_BUILD)/synth/results/1_2_yosys.v
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS) \
		VERILOG_FILES="$(abspath $(FECO_RTL))" WORK_HOME=$(abspath $(FECO_BUILD)/synth) \
		RESULTS_DIR=$(abspath $(FECO_BUILD)/synth/results) LOG_DIR=$(abspath $(FECO_BUILD)/synth/logs) \
		REPORTS_DIR=$(abspath $(FECO_BUILD)/synth/reports) OBJECTS_DIR=$(abspath $(FECO_BUILD)/synth/objects) \
		$(abspath $(FECO_BUILD)/synth/results)/1_2_yosys.v
	cp $(FECO_BUILD)/synth/results/1_2_yosys.v $@

$(FECO_RESULTS)/5_2_detail_route.odb: $(ECO_RESULTS)/6_final.odb $(STAMPS)/feco.sum $(BACKEND)
	mkdir -p $(FECO_BUILD)/logs $(FECO_RESULTS)
	FROZEN_BUILD=$(ECO_BUILD) FLOW_BUILD=$(FECO_BUILD) openroad -exit -no_init -threads $(THREADS) flow/feco.tcl \
		2>&1 | tee $(FECO_BUILD)/logs/5_3_feco.log

# The ECO stage's final database is made by its own make, so this one is entered after it.
feco: eco $(FECO_RESULTS)/1_synth.v
	$(MAKE) --no-print-directory -o $(KIT)/kit.done $(FECO_RESULTS)/5_2_detail_route.odb
	if [ -e $(FECO_RESULTS)/6_final.odb ] && [ $(FECO_RESULTS)/6_final.odb -ot $(FECO_RESULTS)/5_2_detail_route.odb ]; then \
		rm -f $(FECO_RESULTS)/6_final* $(FECO_RESULTS)/chirp_acq*; fi
	$(MAKE) --no-print-directory BUILD=$(FECO_BUILD) -o $(FECO_RESULTS)/5_2_detail_route.odb -o $(KIT)/kit.done handoff

# clock checks on the final layout
CHECK = CHECK_DB=$(RESULTS)/6_final.odb openroad -exit -no_init -threads $(THREADS)

# every corner runs, and the target fails if any one did
clock-skew: $(FINAL)
	(status=0; for corner in $(CORNERS); do \
		CHECK_CORNER=$$corner CHECK_SPEF=$(RESULTS)/6_final_$$corner.spef $(CHECK) scripts/check_clock_skew.tcl || status=1; \
	done; exit $$status) 2>&1 | tee $(LOGS)/clock_skew.log

clock-slew: $(FINAL)
	(status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(RESULTS)/6_final_$$corner.spef \
		$(CHECK) scripts/check_clock_slew.tcl || status=1; \
	done; done; exit $$status) 2>&1 | tee $(LOGS)/clock_slew.log

clock-trunk: $(RESULTS)/6_final.odb
	CHECK_CORNER=slow CHECK_REPORT=$(BUILD)/reports/clock_trunk.rpt $(CHECK) scripts/clock_trunk_report.tcl \
		2>&1 | tee $(LOGS)/clock_trunk.log

# the plan's rule for the registers behind the stream ports, at every corner
port-registers: $(FINAL)
	(status=0; for corner in $(CORNERS); do \
		CHECK_CORNER=$$corner CHECK_SPEF=$(RESULTS)/6_final_$$corner.spef $(CHECK) scripts/check_port_registers.tcl || status=1; \
	done; exit $$status) 2>&1 | tee $(LOGS)/port_registers.log

port-registers-bad: $(FINAL)
	tests/cases/check_port_registers_bad.sh $(RESULTS) $(BUILD)/bad/port_registers 2>&1 | tee $(LOGS)/port_registers_bad.log

# the plan's lead of each macro's clock pin over its capture and drive flops, at the slow corner where the
# read path binds
macro-lead: $(FINAL)
	CHECK_CORNER=slow CHECK_SPEF=$(RESULTS)/6_final_slow.spef $(CHECK) scripts/check_macro_lead.tcl 2>&1 | tee $(LOGS)/macro_lead.log

check-clocks: clock-skew clock-slew clock-trunk port-registers macro-lead

# the trunk report on a copy with a Metal2 jog in a trunk net's pin via stack
clock-trunk-jog: $(RESULTS)/6_final.odb
	tests/cases/check_clock_trunk_jog.sh $(RESULTS)/6_final.odb $(BUILD)/bad/trunk_jog 2>&1 | tee $(LOGS)/clock_trunk_jog.log

# each clock check must fail on a layout built to break it
test-clock-checks: $(FINAL) clock-trunk-jog port-registers-bad
	$(OPENROAD) scripts/make_bad_clocks.tcl 2>&1 | tee $(LOGS)/bad_clocks.log
	tests/cases/check_clocks_bad.sh $(BUILD) 2>&1 | tee $(LOGS)/check_clocks_bad.log
