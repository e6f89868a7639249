SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
KIT = build/kit
THREADS = 8
CANDIDATES := $(shell sed -n 's/^ *parameter CANDIDATES = \([0-9]*\).*/\1/p' rtl/chirp_acq.v)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(BUILD)) RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
	REPORTS_DIR=$(abspath $(BUILD)/reports) OBJECTS_DIR=$(abspath $(BUILD)/objects)
OPENROAD = FLOW_BUILD=$(BUILD) openroad -exit -no_init -threads $(THREADS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/chirp_acq.sdc

# content stamps
# A checkout laid anew gives every file a new date, so stages depend on the content of their inputs.
# A stamp's date moves only when the checksums of its files change.
STAMPS = $(BUILD)/stamps
.PHONY: FORCE
define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp_rule,kit,scripts/tighten_kit.tcl design.json))
$(eval $(call stamp_rule,synth,$(RTL) design.json flow/config.mk $(SDC)))
$(eval $(call stamp_rule,common,flow/common.tcl $(SDC) design.json))
$(eval $(call stamp_rule,floorplan,flow/floorplan.tcl flow/pin_order.cfg))
$(eval $(call stamp_rule,scan_replace,flow/scan_replace.tcl))
$(eval $(call stamp_rule,pdn,flow/pdn.tcl))
$(eval $(call stamp_rule,place,flow/place.tcl))
$(eval $(call stamp_rule,scan_stitch,flow/scan_stitch.tcl))
$(eval $(call stamp_rule,detail_place,flow/detail_place.tcl))

COMMON = $(STAMPS)/common.sum $(KIT)/kit.done

# sources of the functional ECO: the frozen RTL and constraints with the patches in eco/ applied to a copy,
# and a design file that names the copy
FECO_SOURCES = build/feco_src
FECO_PATCHES = eco/hold_gate_reset.patch

$(eval $(call stamp_rule,feco_sources,$(RTL) $(SDC) design.json $(FECO_PATCHES)))

$(FECO_SOURCES)/design.json: $(STAMPS)/feco_sources.sum
	rm -rf $(FECO_SOURCES)
	mkdir -p $(FECO_SOURCES)
	cp -r rtl constraints $(FECO_SOURCES)/
	for patch in $(FECO_PATCHES); do patch -s -p1 -d $(FECO_SOURCES) < $$patch || exit 1; done
	python3 -c 'import json, sys; root = sys.argv[1]; design = json.load(open("design.json")); \
		design["files"] = [root + "/" + name for name in design["files"]]; \
		design["flow"]["sdc"] = [root + "/" + name for name in design["flow"]["sdc"]]; \
		json.dump(design, open(root + "/design.json", "w"), indent=2)' $(FECO_SOURCES)

feco-sources: $(FECO_SOURCES)/design.json

.PHONY: all kit feco-sources synth floorplan place timing check-floorplan test-check-floorplan early ci picture clean-flow \
	function bench-k8 bench-bad pairing-proof pairing-proof-bad model-test cases cases-check signoff signed-picture \
	signed-views

all: place

# run-time kit
kit: $(KIT)/kit.done
$(KIT)/kit.done: $(STAMPS)/kit.sum
	tclsh scripts/tighten_kit.tcl $(KIT)

# synthesis
synth: $(RESULTS)/1_synth.v
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sum $(KIT)/kit.done
	mkdir -p $(LOGS)
	rm -f $(RESULTS)/1_1_yosys_canonicalize.rtlil $(RESULTS)/1_2_yosys.v
	$(ORFS) $(abspath $(RESULTS))/1_2_yosys.v
	cp $(RESULTS)/1_2_yosys.v $@

# floorplan, scan flops and power grid
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v $(STAMPS)/floorplan.sum $(COMMON)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(RESULTS)/2_2_scan_replace.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/scan_replace.sum $(COMMON)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOGS)/2_2_scan_replace.log

$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan_replace.odb $(STAMPS)/pdn.sum $(COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

floorplan: $(RESULTS)/2_3_pdn.odb

# placement and scan chains
$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_3_pdn.odb $(STAMPS)/place.sum $(COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(RESULTS)/3_2_scan_stitch.odb: $(RESULTS)/3_1_global_place.odb $(STAMPS)/scan_stitch.sum $(COMMON)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_scan_stitch.log

$(RESULTS)/3_3_detail_place.odb: $(RESULTS)/3_2_scan_stitch.odb $(STAMPS)/detail_place.sum $(COMMON)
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

# testbench, coverage and mutants on the RTL, then the bench at K = 8, where the requirement states the
# report latency
BENCH_K8 = build/bench/k8

function: $(FECO_SOURCES)/design.json
	signoff run signoff/chirp_acq_feco.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) --no-print-directory bench-k8

bench-k8:
	rm -rf $(BENCH_K8)
	mkdir -p $(BENCH_K8)
	python3 model/make_cases.py --candidates 8 --out $(BENCH_K8)/cases > $(BENCH_K8)/cases.log
	tb/run_bench.sh $(BENCH_K8) . 8 "+test=workload +case_dir=$(BENCH_K8)/cases" \
		"+test=collide +then=crowd +case_dir=$(BENCH_K8)/cases" "+test=backpressure +seed=3 +case_dir=$(BENCH_K8)/cases"

# the bench on copies of the RTL with planted faults in the guard, the tie order and the extraction latency
bench-bad:
	tests/cases/check_bench_bad.sh build/bench/bad

# proof that the pairing logic is idle through every down-chirp readout, on a copy of the RTL with its clock
# gates written as enables and its memories and register file as free values
FORMAL = build/formal/pairing

pairing-proof:
	python3 tests/formal/pairing_model.py $(FORMAL)
	cd $(FORMAL) && sby -f pairing.sby

pairing-proof-bad:
	tests/formal/pairing_proof_bad.sh $(FORMAL)_bad

# proofs for three mutant survivors of the sign-off, on the same kind of copy as the pairing proof
SURVIVORS = build/formal/survivors
SURVIVOR_PROOFS = survivor-proof-relation_inputs survivor-proof-relation_gate survivor-proof-load_done_early \
	survivor-proof-extraction_end survivor-proof-load_apart survivor-proof-loading_held

.PHONY: survivor-proofs $(SURVIVOR_PROOFS) survivor-proofs-bad

survivor-proofs: $(SURVIVOR_PROOFS)

$(SURVIVOR_PROOFS): survivor-proof-%:
	python3 tests/formal/survivor_model.py $(SURVIVORS)/$* $*
	cd $(SURVIVORS)/$* && sby -f survivors.sby $*

# the relation gate's proof assumes what relation_inputs proves, and the held load's proofs form a chain
survivor-proof-relation_gate: survivor-proof-relation_inputs
survivor-proof-load_apart: survivor-proof-extraction_end
survivor-proof-loading_held: survivor-proof-load_apart

survivor-proofs-bad:
	tests/formal/survivor_proofs_bad.sh $(SURVIVORS)_bad

# proof that each statistics snapshot was loaded after its own request, on the ECO's register file alone with
# both clocks free, and the cover that reaches a second completed snapshot at the clocks' ratio
SNAPSHOT_PROOF = build/formal/snapshot

.PHONY: snapshot-proof snapshot-proof-bad

snapshot-proof: $(FECO_SOURCES)/design.json
	python3 tests/formal/snapshot_model.py $(SNAPSHOT_PROOF) $(FECO_SOURCES)
	cd $(SNAPSHOT_PROOF) && sby -f snapshot.sby fresh fresh_ratio reach

snapshot-proof-bad:
	tests/formal/snapshot_proof_bad.sh $(SNAPSHOT_PROOF)_bad

# proofs on the ECO's register file that the settings holding register stays put while the clk side can
# capture it, and the snapshot holding register while the pclk side can copy it, with either reset at any
# time at the clocks' periods. The bad run takes the frozen register file.
CROSSING_PROOF = build/formal/crossing

.PHONY: crossing-proof crossing-proof-bad

crossing-proof: $(FECO_SOURCES)/design.json
	python3 tests/formal/crossing_model.py $(CROSSING_PROOF) $(FECO_SOURCES)
	cd $(CROSSING_PROOF) && sby -j 4 -f crossing.sby settings_ratio snapshot_ratio fresh reach settings_exact snapshot_exact

crossing-proof-bad:
	tests/formal/crossing_proof_bad.sh $(CROSSING_PROOF)_bad

# reference model self-test
model-test:
	python3 model/test_model.py

# committed cases against a fresh generation; the noise comes from NumPy's generator, so another
# NumPy release may draw other samples
cases-check:
	rm -rf build/model/cases
	python3 model/make_cases.py --candidates $(CANDIDATES) --out build/model/cases > /dev/null
	diff -r --exclude='check_*' build/model/cases tests/cases

cases:
	python3 model/make_cases.py --candidates $(CANDIDATES) --out tests/cases

ci: function model-test place check-floorplan test-check-floorplan early xcheck xcheck-bad scan-shift scan-shift-bad \
	check-kit check-kit-bad snapshot-proof snapshot-proof-bad crossing-proof crossing-proof-bad
	@echo "ci: $(words $^) passed, 0 failed"

# layout pictures of the routed block for the documents: the routed view, the placement with the macros
# named, and the clock wiring by layer, each reduced to 32 colours to keep the files small
PICTURES = routed placement clock

picture: $(RESULTS)/6_final.odb
	for view in $(PICTURES); do \
		PICTURE_DB=$(RESULTS)/6_final.odb PICTURE_VIEW=$$view PICTURE_FILE=$(BUILD)/layout_$$view.png QT_QPA_PLATFORM=offscreen \
			$(OPENROAD) scripts/layout_picture.tcl 2>&1 | tee $(LOGS)/picture_$$view.log || exit 1; \
		convert $(BUILD)/layout_$$view.png -colors 32 -strip doc/layout_$$view.png || exit 1; \
	done

clean-flow:
	rm -rf $(BUILD)

# clock tree, routing, finishing and hand-off, and the project's own checks
include flow/backend.mk
include flow/checks.mk

# whole flow to GDS, the ECO stage and the functional ECO on the routed database, hand-off views of its
# result, the sign-off command and the project's own checks on it
# Every check runs, and the target fails if any one did. The floorplan check reads the flow's own build, the
# reset check the patched sources, and everything after routing the functional ECO's build.
SIGNOFF_OUT = build/signoff/chirp_acq_feco
FECO_MAKE = $(MAKE) -k --no-print-directory BUILD=$(FECO_BUILD) -o $(FECO_RESULTS)/5_2_detail_route.odb -o $(KIT)/kit.done

signoff: feco
	status=0; \
	$(MAKE) -k --no-print-directory check-floorplan xcheck xcheck-bad || status=1; \
	$(FECO_MAKE) check-clocks test-clock-checks || status=1; \
	$(FECO_MAKE) check-lef check-lef-bad check-views check-views-bad check-kit check-kit-bad || status=1; \
	$(FECO_MAKE) scan-shift scan-shift-bad SCAN_DB=$(FECO_RESULTS)/6_final.odb SCAN_CHAINS=$(BUILD)/reports/scan_chains.txt \
		|| status=1; \
	signoff run signoff/chirp_acq_feco.toml -D results=$(FECO_RESULTS) --out $(SIGNOFF_OUT) || status=1; \
	$(FECO_MAKE) keepout-power keepout-power-bad KEEPOUT_POWER=$(SIGNOFF_OUT)/power/instances.tsv || status=1; \
	exit $$status

# the pictures and the committed views, from the layout that sign-off judges
signed-picture: feco
	$(FECO_MAKE) picture

signed-views: feco
	$(FECO_MAKE) update-views lef-view
	rm -f $(FECO_BUILD)/reports/clock_trunk.rpt
	-$(FECO_MAKE) clock-trunk
	test -s $(FECO_BUILD)/reports/clock_trunk.rpt
	cp $(FECO_BUILD)/reports/clock_trunk.rpt doc/clock_trunk.rpt
