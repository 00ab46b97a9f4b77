SHELL := /bin/bash

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
CONTEXT_BANKS ?= 8

BUILD   ?= build/hce
STAMPS  := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/hce/base
REPORTS := $(BUILD)/reports/asap7/hce/base

# Routing and the ECO run on more threads. A stage repeats its result
# exactly only at the same thread count, so the routing stages keep theirs
# among their settings.
ROUTE_CORES ?= 12

ORFS_AT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
          DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) CONTEXT_BANKS=$(CONTEXT_BANKS)
ORFS       = $(ORFS_AT) NUM_CORES=$(NUM_CORES)
ROUTE_ORFS = $(ORFS_AT) NUM_CORES=$(ROUTE_CORES)
STAGE = python3 flow/stage.py

RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
COMMON    = design.json flow/config.mk flow/stage.py

.PHONY: all synth floorplan place cts grt route eco final func-sdc final-eco eco-final handoff check-floorplan reset-x targets \
        clock-schedule scan-shift signoff model ci clean-flow

all: eco-final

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
                   flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/spares.tcl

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

# CLOCK TREE
CTS_INPUTS = flow/cts.mk flow/skew_schedule.csv flow/clock_prepare.tcl flow/clock_schedule.tcl \
             flow/cts_timing.tcl constraints/hce_func.sdc

cts: place
	@$(STAGE) --name cts --stamp $(STAMPS)/cts.sha256 \
	    --inputs $(STAMPS)/place.sha256 $(CTS_INPUTS) \
	    --outputs $(RESULTS)/4_1_cts.odb \
	    -- $(ORFS) do-cts
	@$(STAGE) --name cts-shift --stamp $(STAMPS)/cts_shift.sha256 \
	    --inputs $(RESULTS)/4_1_cts.odb flow/cts.mk flow/shift_hold.tcl constraints/hce_shift.sdc \
	    --outputs $(RESULTS)/4_cts.odb \
	    -- $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold CORNERS=fast \
	              HCE_SHIFT_IN=4_1_cts.odb HCE_SHIFT_OUT=4_cts.odb

# ROUTING
# Global routing is a stage of its own, so that placement and clock ideas
# can be judged there before the long detailed route.
grt: cts
	@$(STAGE) --name grt --stamp $(STAMPS)/grt.sha256 \
	    --inputs $(STAMPS)/cts_shift.sha256 flow/route.mk flow/clock_trim.tcl flow/skew_schedule.csv \
	    --settings ROUTE_CORES=$(ROUTE_CORES) \
	    --outputs $(RESULTS)/5_1_grt.odb \
	    -- $(ROUTE_ORFS) do-5_1_grt

route: grt
	@$(STAGE) --name route --stamp $(STAMPS)/route.sha256 \
	    --inputs $(STAMPS)/grt.sha256 \
	    --outputs $(RESULTS)/5_4_routed.odb \
	    -- $(SHELL) -c '$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	                    cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb'

# TIMING ECO
# The last misses are repaired on the routed database, one mode and one
# corner a session: slew and setup in functional operation at the slow
# corner, then hold at the fast corner in functional operation and in
# shift. Each session reads an extraction of its input made in a session
# of its own. A route session then routes only the nets that the repairs
# changed. Where DRT-1231 stops it, the session lists the pin's net and
# fails, and the next one starts again from the repaired database with that
# net unrouted too, four sessions at most. The reports then time the result
# in every mode at both corners.
ECO_TOOL    = $(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl HCE_ECO_GUARD=$(CURDIR)/$(RESULTS)/5_eco_guard.txt
ECO_EXTRACT = $(ECO_TOOL) HCE_ECO_STEP=extract CORNERS=slow
ECO_RUN     = $(ECO_TOOL) HCE_ECO_STEP=repair
ECO_PINLESS = $(RESULTS)/5_eco_pinless.txt
ECO_ROUTE   = $(ECO_TOOL) HCE_ECO_STEP=route CORNERS=slow HCE_ECO_IN=5_8_eco_shift.odb HCE_ECO_OUT=5_route.odb \
              HCE_ECO_PINLESS=$(CURDIR)/$(ECO_PINLESS)
ECO_REPORT  = $(ECO_TOOL) HCE_ECO_STEP=report HCE_ECO_IN=5_route.odb

eco: route
	@$(STAGE) --name eco --stamp $(STAMPS)/eco.sha256 \
	    --inputs $(RESULTS)/5_4_routed.odb flow/route.mk flow/eco.tcl flow/eco_route.tcl flow/final.tcl \
	             constraints/hce_func.sdc constraints/hce_shift.sdc \
	    --settings ROUTE_CORES=$(ROUTE_CORES) \
	    --outputs $(RESULTS)/5_route.odb \
	    -- $(SHELL) -c '$(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_5_eco_extract HCE_ECO_IN=5_4_routed.odb && \
	                    $(ECO_RUN) RUN_LOG_NAME_STEM=5_6_eco_setup HCE_ECO_MODE=func CORNERS=slow \
	                        HCE_ECO_IN=5_4_routed.odb HCE_ECO_OUT=5_6_eco_setup.odb && \
	                    $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_6_eco_extract HCE_ECO_IN=5_6_eco_setup.odb && \
	                    $(ECO_RUN) RUN_LOG_NAME_STEM=5_7_eco_hold HCE_ECO_MODE=func CORNERS=fast \
	                        HCE_ECO_IN=5_6_eco_setup.odb HCE_ECO_OUT=5_7_eco_hold.odb && \
	                    $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_7_eco_extract HCE_ECO_IN=5_7_eco_hold.odb && \
	                    $(ECO_RUN) RUN_LOG_NAME_STEM=5_8_eco_shift HCE_ECO_MODE=shift CORNERS=fast \
	                        HCE_ECO_IN=5_7_eco_hold.odb HCE_ECO_OUT=5_8_eco_shift.odb && \
	                    : > $(ECO_PINLESS) && attempt=1 && \
	                    until $(ECO_ROUTE) RUN_LOG_NAME_STEM=5_8_eco_route_$$attempt; do \
	                        [ $$attempt -lt 4 ] && [ $$(wc -l < $(ECO_PINLESS)) -eq $$attempt ] || exit 1; \
	                        attempt=$$((attempt + 1)); \
	                    done && \
	                    for session in func:slow func:fast shift:slow shift:fast; do \
	                        $(ECO_REPORT) RUN_LOG_NAME_STEM=5_9_eco_report_$${session/:/_} \
	                            HCE_ECO_MODE=$${session%:*} CORNERS=$${session#*:} > /dev/null & \
	                    done; \
	                    status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status'

# FINAL DATABASE AND GDS
# The macros have no layout, so the GDS holds them as empty cells.
final: eco
	@$(STAGE) --name final --stamp $(STAMPS)/final.sha256 \
	    --inputs $(STAMPS)/eco.sha256 flow/final.tcl \
	    --outputs $(BUILD)/final.odb $(BUILD)/final.gds \
	    -- $(SHELL) -c '$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	                    cp $(RESULTS)/6_final.odb $(BUILD)/final.odb && cp $(RESULTS)/6_final.gds $(BUILD)/final.gds'

# ECO ON THE FINAL DATABASE
# The functional constraints that signoff, the hand-off and the checks read
# are constraints/hce_func.sdc with eco/reset_rise.patch and then
# eco/bridge_bounds.patch applied to a copy. The first times the reset
# inputs' rise with a hold check, and the second bounds the register
# bridge's request and acknowledge so that a request withdrawn by a fab
# reset is answered before the fab side looks again. The ECO repairs hold
# under them at the fast corner, drives TX bank 2's clock leaf without its
# trim buffer, and routes the changed nets in sessions of their own, as the
# timing ECO does. It writes its own final database, GDS and extraction, and
# the final database before it is kept for signoff's frozen check.
ECO_BUILD   = $(BUILD)/eco
ECO_RESULTS = $(BUILD)/results/asap7/hce/eco
FUNC_SDC    = $(ECO_BUILD)/hce_func.sdc
ECO_ORFS    = $(ROUTE_ORFS) FLOW_VARIANT=eco
ECO_REPAIR  = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/final_eco.tcl CORNERS=fast \
              HCE_FINAL_ECO_IN=$(CURDIR)/$(BUILD)/final.odb HCE_FINAL_ECO_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
              HCE_FINAL_ECO_SDC=$(CURDIR)/$(FUNC_SDC) HCE_ECO_GUARD=$(CURDIR)/$(RESULTS)/5_eco_guard.txt
ECO_PINLESS_FINAL = $(ECO_RESULTS)/5_eco_pinless.txt
ECO_ROUTE_FINAL   = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl HCE_ECO_STEP=route CORNERS=slow \
                    HCE_ECO_IN=5_1_final_eco.odb HCE_ECO_OUT=5_route.odb HCE_ECO_PINLESS=$(CURDIR)/$(ECO_PINLESS_FINAL)

func-sdc:
	@mkdir -p $(ECO_BUILD)
	@patch -s -r - -o - constraints/hce_func.sdc eco/reset_rise.patch > $(FUNC_SDC).reset
	@patch -s -r - -o - $(FUNC_SDC).reset eco/bridge_bounds.patch > $(FUNC_SDC).new
	@rm $(FUNC_SDC).reset
	@if cmp -s $(FUNC_SDC).new $(FUNC_SDC); then rm $(FUNC_SDC).new; else mv $(FUNC_SDC).new $(FUNC_SDC); fi

final-eco: final func-sdc
	@$(STAGE) --name final-eco --stamp $(STAMPS)/final_eco.sha256 \
	    --inputs $(STAMPS)/final.sha256 $(FUNC_SDC) eco/final_eco.tcl flow/eco.tcl flow/eco_route.tcl \
	             flow/final.tcl flow/route.mk \
	    --settings ROUTE_CORES=$(ROUTE_CORES) \
	    --outputs $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc \
	    -- $(SHELL) -c '$(ECO_REPAIR) RUN_LOG_NAME_STEM=5_1_final_eco HCE_FINAL_ECO_OUT=5_1_final_eco.odb && \
	                    : > $(ECO_PINLESS_FINAL) && attempt=1 && \
	                    until $(ECO_ROUTE_FINAL) RUN_LOG_NAME_STEM=5_2_final_eco_route_$$attempt; do \
	                        [ $$attempt -lt 4 ] && [ $$(wc -l < $(ECO_PINLESS_FINAL)) -eq $$attempt ] || exit 1; \
	                        attempt=$$((attempt + 1)); \
	                    done && \
	                    cp $(FUNC_SDC) $(ECO_RESULTS)/5_route.sdc'

eco-final: final-eco
	@$(STAGE) --name eco-final --stamp $(STAMPS)/eco_final.sha256 \
	    --inputs $(STAMPS)/final_eco.sha256 flow/final.tcl \
	    --outputs $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds \
	    -- $(SHELL) -c '$(ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	                    cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb && cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds'

# HAND-OFF VIEWS
# GDS, abstract, netlist, extracted parasitics, the constraints of both
# modes with their port delays evaluated on the routed tree, the reference
# arrivals that the budgets count from, and a timing model of each mode at
# the slow and the fast corner. Every model is written in a session of its
# own. A hand-off SDC must give every port the slack of the source
# constraints when it is read alone. The skew schedule table is written
# into the hand-off by schedule-table, after signoff's extraction.
HANDOFF         = $(BUILD)/handoff
HANDOFF_WORK    = $(BUILD)/handoff_work
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_LIBS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/hce_$(mode)_$(corner).lib))
HANDOFF_ORFS    = $(ORFS) FLOW_VARIANT=eco run HCE_HANDOFF_DIR=$(CURDIR)/$(HANDOFF)
HANDOFF_SDC     = $(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl CORNERS=slow HCE_MODE=$$mode \
                  HCE_SOURCE_SDC=$(CURDIR)/$$source HCE_SOURCE_NAME="$$name" \
                  HCE_SDC_OUT=$(CURDIR)/$(HANDOFF)/hce_$$mode.sdc HCE_MODEL_SDC=$(CURDIR)/$(HANDOFF_WORK)/$$mode.sdc \
                  HCE_SDC_SLACKS=$(CURDIR)/$(HANDOFF_WORK)/$${mode}_slacks.txt \
                  HCE_SDC_REFERENCES=$(CURDIR)/$(HANDOFF_WORK)/$${mode}_references.txt
HANDOFF_MODEL   = $(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl CORNERS=$$corner HCE_MODE=$$mode \
                  HCE_MODEL_SDC=$(CURDIR)/$(HANDOFF_WORK)/$$mode.sdc \
                  HCE_SDC_REFERENCES=$(CURDIR)/$(HANDOFF_WORK)/$${mode}_references.txt \
                  HCE_REFERENCE_OUT=$(CURDIR)/$(HANDOFF_WORK)/$${mode}_$${corner}_arrival.csv

handoff: eco-final
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@$(STAGE) --name handoff --stamp $(STAMPS)/handoff.sha256 \
	    --inputs $(STAMPS)/eco_final.sha256 flow/handoff.tcl scripts/handoff_sdc.tcl \
	             scripts/spare_map.py $(FUNC_SDC) constraints/hce_shift.sdc \
	    --outputs $(HANDOFF)/hce.gds $(HANDOFF)/hce.lef $(HANDOFF)/hce.v $(HANDOFF)/hce.spef \
	              $(HANDOFF)/hce_func.sdc $(HANDOFF)/hce_shift.sdc $(HANDOFF)/hce_reference_arrival.csv $(HANDOFF_LIBS) \
	              $(HANDOFF)/hce_spares.csv \
	    -- $(SHELL) -c 'set -e; \
	        for mode in $(HANDOFF_MODES); do \
	            source=constraints/hce_$$mode.sdc; name=$$source; \
	            if [ $$mode = func ]; then source=$(FUNC_SDC); name="$$name with eco/reset_rise.patch and eco/bridge_bounds.patch"; fi; \
	            $(HANDOFF_SDC) RUN_LOG_NAME_STEM=7_sdc_$$mode; \
	            $(HANDOFF_SDC) RUN_LOG_NAME_STEM=7_sdc_$${mode}_read_back HCE_SDC_READ_BACK=1; \
	            for corner in $(HANDOFF_CORNERS); do $(HANDOFF_MODEL) RUN_LOG_NAME_STEM=7_model_$${mode}_$$corner; done; \
	        done; \
	        echo mode,corner,clock,pin,early_ps,late_ps > $(HANDOFF)/hce_reference_arrival.csv; \
	        for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	            cat $(HANDOFF_WORK)/$${mode}_$${corner}_arrival.csv >> $(HANDOFF)/hce_reference_arrival.csv; \
	        done; done; \
	        cp $(ECO_BUILD)/final.gds $(HANDOFF)/hce.gds; cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/hce.spef; \
	        openroad -python -no_splash -exit scripts/spare_map.py --odb $(ECO_BUILD)/final.odb --out $(HANDOFF)/hce_spares.csv'

# HAND-OFF READ-BACK
# Each timing model is read with the abstract and a wrapper around the
# netlist's ports in a fresh session, and its port arcs are held to the
# budgets. The check must first refuse the fast functional model given as
# the slow one.
KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_VIEWS = CHECK_VIEWS=$(HANDOFF) CHECK_WORK=build/check_views \
              CHECK_LEFS="$(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                          $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef" \
              openroad -no_splash -threads 4 -exit scripts/check_views.tcl

.PHONY: check-views
check-views:
	@mkdir -p build/check_views
	@CHECK_MODE=func CHECK_CORNER=slow CHECK_LIBERTY=$(HANDOFF)/hce_func_fast.lib $(CHECK_VIEWS) \
	    > build/check_views/fast_as_slow.log 2>&1; \
	if [ $$? -ne 1 ] || ! grep -q '^CHECK VIEWS FAIL' build/check_views/fast_as_slow.log; then \
	    echo "check_views.tcl did not refuse hce_func_fast.lib as the slow model"; exit 1; \
	fi
	@echo "check_views.tcl refused hce_func_fast.lib as the slow model"
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBERTY=$(HANDOFF)/hce_$${mode}_$$corner.lib $(CHECK_VIEWS) \
	        | tee build/check_views/$${mode}_$$corner.log; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; done; \
	exit $$status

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

# SCAN SHIFT
# Every chain must return a random pattern after exactly its traced length
# and with its inversion parity. The check runs once as built and once with
# scan_mode held at 0, which the comparison itself must refuse.
SCAN_ODB   ?= $(BUILD)/eco/final.odb
SCAN_SHIFT  = python3 scripts/scan_shift.py --odb $(SCAN_ODB) --work build/scan_shift

scan-shift:
	$(SCAN_SHIFT)
	@if $(SCAN_SHIFT) --scan-mode 0 > build/scan_shift/scan_mode_0.log 2>&1; then \
	    echo "scan_shift.py accepted scan_mode held at 0"; exit 1; \
	fi
	@grep -q '^SCAN SHIFT FAIL' build/scan_shift/scan_mode_0.log || { cat build/scan_shift/scan_mode_0.log; exit 1; }
	@echo "scan_shift.py refused scan_mode held at 0"

# PROJECT TARGETS
# Hold buffers, SLVT cells and the outline are measured on the final
# database, and the drop on each rail on a whole signoff run. Each check
# must first refuse a synthetic block or drop report that breaks its limit.
FINAL_ODB     ?= $(BUILD)/eco/final.odb
SIGNOFF_OUT   ?= build/signoff/hce
KIT_LEF        = $(FLOW_HOME)/platforms/asap7/lef
CHECK_TARGETS  = openroad -python -no_splash -exit scripts/check_targets.py
BAD_BLOCK      = --def tests/cases/check_targets/bad_block.def --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
                 $(foreach flavor,R L SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

targets:
	@mkdir -p build/check_targets
	@for check in hold slvt outline; do \
	    $(CHECK_TARGETS) $$check $(BAD_BLOCK) > build/check_targets/bad_$$check.log 2>&1; \
	    if ! grep -q "^FAIL $$check:" build/check_targets/bad_$$check.log; then \
	        echo "check_targets.py $$check did not refuse tests/cases/check_targets/bad_block.def"; exit 1; \
	    fi; \
	done
	@python3 scripts/check_targets.py drop --out tests/cases/check_targets/high_drop > build/check_targets/high_drop.log 2>&1; \
	if ! grep -q "^FAIL drop:" build/check_targets/high_drop.log; then \
	    echo "check_targets.py drop did not refuse tests/cases/check_targets/high_drop"; exit 1; \
	fi
	@echo "check_targets.py refused the synthetic block and drop report"
	@status=0; \
	for check in hold slvt outline; do $(CHECK_TARGETS) $$check --odb $(FINAL_ODB) || status=1; done; \
	python3 scripts/check_targets.py drop --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

# SKEW SCHEDULE CHECK
# The schedule table lists every scheduled clock pin with its target and
# routed arrival at SS, from signoff's own extraction, and the read path
# that it serves. The check holds the layout to that table, and must first
# refuse the same layout against a table whose offsets are 40 ps larger.
SCHEDULE_SPEF  ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SCHEDULE_TABLE ?= $(BUILD)/handoff/skew_schedule.csv
SCHEDULE_LOGS  ?= build/clock_schedule
SCHEDULE_RUN   ?= $(if $(wildcard $(STAMPS)/eco_final.sha256),the build of eco-final stage stamp $$(head -c 8 $(STAMPS)/eco_final.sha256))
SLOW_LIBS       = $$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
CHECK_SCHEDULE_RUN = CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(SCHEDULE_SPEF) CHECK_SDC=$(FUNC_SDC) \
                     CHECK_LIBS="$(SLOW_LIBS)" openroad -no_splash -threads 4 -exit scripts/check_clock_schedule.tcl

.PHONY: schedule-table

# A failed run must not leave an older table behind for the hand-off.
schedule-table: func-sdc
	@mkdir -p $(SCHEDULE_LOGS)
	@rm -f $(SCHEDULE_TABLE)
	@SCHEDULE_ODB=$(FINAL_ODB) SCHEDULE_SPEF=$(SCHEDULE_SPEF) SCHEDULE_SDC=$(FUNC_SDC) \
	 SCHEDULE_LIBS="$(SLOW_LIBS)" SCHEDULE_GROUPS=flow/skew_schedule.csv SCHEDULE_TABLE=$(SCHEDULE_TABLE) \
	 SCHEDULE_RUN="$(SCHEDULE_RUN)" openroad -no_splash -threads 4 -exit scripts/schedule_table.tcl \
	    > $(SCHEDULE_LOGS)/table.log 2>&1; \
	status=$$?; grep -E '^(schedule table|SCHEDULE TABLE ERROR)' $(SCHEDULE_LOGS)/table.log; exit $$status

clock-schedule: schedule-table
	@CHECK_SCHEDULE=tests/cases/skew_schedule_shifted.csv $(CHECK_SCHEDULE_RUN) > $(SCHEDULE_LOGS)/shifted.log 2>&1; \
	if [ $$? -ne 1 ] || ! grep -q '^FAIL .* off by' $(SCHEDULE_LOGS)/shifted.log; then \
	    echo "check_clock_schedule.tcl did not refuse tests/cases/skew_schedule_shifted.csv"; exit 1; \
	fi
	@echo "check_clock_schedule.tcl refused a table with larger offsets"
	@CHECK_SCHEDULE=$(SCHEDULE_TABLE) $(CHECK_SCHEDULE_RUN) | tee $(SCHEDULE_LOGS)/check.log; \
	exit $${PIPESTATUS[0]}

# SIGNOFF
# Rebuilds every stage whose inputs changed, up to the GDS, then runs the
# sign-off command in full and the project's own checks. Every step runs,
# and the target fails if any of them failed.
signoff: handoff
	@status=0; \
	signoff run signoff/hce.toml -D build=$(BUILD) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory clock-schedule || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# SPARE CELL USE
# A metal-only change on a copy of the final database: a spare inverter
# pair goes into a net with ample slack, the touched nets are routed, and
# signoff's frozen check compares the result with the final database.
SPARE_USE = $(BUILD)/spare_use
.PHONY: spare-use
spare-use: final
	@mkdir -p $(SPARE_USE)
	$(ORFS_AT) NUM_CORES=$(ROUTE_CORES) WORK_HOME=$(CURDIR)/$(SPARE_USE) CORNERS=slow \
	    run RUN_SCRIPT=$(CURDIR)/eco/spare_use.tcl RUN_LOG_NAME_STEM=spare_use \
	    HCE_SPARE_IN=$(CURDIR)/$(BUILD)/final.odb HCE_SPARE_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
	    HCE_SPARE_OUT=$(CURDIR)/$(SPARE_USE)/spare_use.odb HCE_SPARE_LOG=$(CURDIR)/$(SPARE_USE)/spare_use.txt
	signoff run eco/spare_use.toml -D build=$(BUILD) --only frozen --out $(SPARE_USE)/signoff

# CONTINUOUS INTEGRATION
ci: reset-x check-floorplan func-sdc
	python3 -m pytest -q -p no:cacheprovider model/test_hce_model.py
	signoff run signoff/hce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/hce.toml --early $(RESULTS)/3_place.odb

# MODELS
model:
	$(MAKE) -C model/murphi

clean-flow:
	rm -rf $(BUILD)
