export DESIGN_NAME = chirp_acq
export DESIGN_NICKNAME = chirp_acq
export PLATFORM = ihp-sg13g2

# run-time kit from scripts/tighten_kit.tcl
export KIT_DIR ?= $(abspath build/kit)
export PLATFORM_DIR = $(KIT_DIR)/platform

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES ?= $(DESIGN_FILES)
export SDC_FILE = $(abspath constraints/chirp_acq.sdc)

# the SDC picks its mode and corner role from these outside sign-off
export FLOW_MODE = flow
export FLOW_ROLE = slow

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sram/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sram/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sram/$(macro)_fast_1p32V_m55C.lib)

# synthesis maps against the slow corner, where setup is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695.6

# flow-wide
export NUM_CORES = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
