FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
CONTEXT_BANKS ?= 8

BUILD   := build/hce
STAMPS  := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/hce/base
REPORTS := $(BUILD)/reports/asap7/hce/base

ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
        NUM_CORES=$(NUM_CORES) CONTEXT_BANKS=$(CONTEXT_BANKS)
STAGE = python3 flow/stage.py

RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
COMMON    = design.json flow/config.mk flow/stage.py

.PHONY: all synth floorplan place check-floorplan reset-x model ci clean-flow

all: place

# SYNTHESIS
synth:
	@mkdir -p $(STAMPS)
	@$(STAGE) --name synth --stamp $(STAMPS)/synth.sha256 \
	    --inputs $(COMMON) $(RTL_FILES) flow/synth.mk \
	    --settings CONTEXT_BANKS=$(CONTEXT_BANKS) \
	    --outputs $(BUILD)/synth.v \
	    -- $(SHELL) -c '$(ORFS) do-yosys-canonicalize do-yosys && cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v'

# FLOORPLAN
# The SDC is copied here rather than in synthesis, so a constraint change
# does not rerun Yosys.
FLOORPLAN_INPUTS = $(BUILD)/synth.v constraints/hce_func.sdc flow/floorplan.mk \
                   flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl

floorplan: synth
	@$(STAGE) --name floorplan --stamp $(STAMPS)/floorplan.sha256 \
	    --inputs $(COMMON) $(FLOORPLAN_INPUTS) \
	    --outputs $(RESULTS)/2_floorplan.odb \
	    -- $(SHELL) -c 'cp constraints/hce_func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan'

# PLACEMENT
place: floorplan
	@$(STAGE) --name place --stamp $(STAMPS)/place.sha256 \
	    --inputs $(STAMPS)/floorplan.sha256 flow/place.mk flow/scan_stitch.tcl flow/scan_enable.tcl flow/supplies.tcl \
	    --outputs $(RESULTS)/3_place.odb \
	    -- $(ORFS) do-place
	@$(STAGE) --name place-checks --stamp $(STAMPS)/place_checks.sha256 \
	    --inputs $(STAMPS)/place.sha256 constraints/hce_func.sdc flow/place_checks.tcl \
	    --outputs $(REPORTS)/place_timing.rpt \
	    -- $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks

# FLOORPLAN AND SCAN RULES
# The rules are held against the settings that the flow actually used, and
# once more against a routing layer of M9, which they must refuse.
CHECK_SETTINGS  = HCE_UTILIZATION HCE_ASPECT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                  MAX_ROUTING_LAYER HCE_SCAN_CHAINS
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py \
                  --floorplan $(RESULTS)/2_floorplan.odb --placed $(RESULTS)/3_place.odb \
                  --settings $(BUILD)/flow_settings.txt

check-floorplan: place
	@$(ORFS) $(addprefix print-,$(CHECK_SETTINGS)) | sed -n 's/^\([A-Z_0-9]*\): /\1=/p' > $(BUILD)/flow_settings.txt
	$(CHECK_FLOORPLAN)
	@if $(CHECK_FLOORPLAN) --override MAX_ROUTING_LAYER=M9 > $(BUILD)/check_floorplan_m9.log 2>&1; then \
	    echo "check_floorplan.py accepted MAX_ROUTING_LAYER=M9"; exit 1; \
	fi
	@echo "check_floorplan.py refused MAX_ROUTING_LAYER=M9"

# FOUR-STATE RESET CHECK
# Icarus keeps X, which Verilator does not. The check runs once as built and
# once with the core reset never applied, which it must refuse.
RESET_X_FILES = tests/reset_x/hce_reset_x_tb.sv tests/reset_x/icg_model.v rtl/models/fakeregfile_128x64.sv $(RTL_FILES)

reset-x:
	@mkdir -p build/reset_x
	iverilog -g2012 -o build/reset_x/sim -s hce_reset_x_tb $(RESET_X_FILES) 2> build/reset_x/compile.log
	vvp -n build/reset_x/sim | tee build/reset_x/run.log | grep -q '^RESET X CHECK PASS'
	@if vvp -n build/reset_x/sim +hold_reset=core | grep -q '^RESET X CHECK PASS'; then \
	    echo "reset-x accepted a core that was never reset"; exit 1; \
	fi
	@echo "reset-x passed, and refused a core that was never reset"

# CONTINUOUS INTEGRATION
ci: reset-x check-floorplan
	python3 -m pytest -q -p no:cacheprovider model/test_hce_model.py
	signoff run signoff/hce.toml --only lock,design,bench,mutants --out build/signoff/ci
	signoff run signoff/hce.toml --early $(RESULTS)/3_place.odb

# MODELS
model:
	$(MAKE) -C model/murphi

clean-flow:
	rm -rf $(BUILD)
