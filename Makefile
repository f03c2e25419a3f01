# PATHS AND SETTINGS
FLOW_HOME    ?= /opt/orfs/flow
DESIGN       ?= blr_core
BUILD_DIR    ?= $(CURDIR)/build
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
PLATFORM     := ihp-sg13g2

DESIGN_CONFIG := $(CURDIR)/flow/$(DESIGN)/config.mk
FLOW_WORK     := $(abspath $(BUILD_DIR))/$(DESIGN)
FLOW_RESULTS   = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
FLOW_LOGS      = $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)

# Extra ORFS settings for one run, for example FLOW_ARGS="PLACE_DENSITY=0.55".
FLOW_ARGS ?=
FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)

# Database that the checks and reports read, from the results folder
CHECK_ODB  ?= 3_3_place_gp.odb
REPORT_ODB ?= $(CHECK_ODB)

# Runs a Tcl script in OpenROAD with the flow's settings. The check fails unless
# its log closes with a summary line that counts no failure, so a crash fails too.
define run_check
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) CHECK_ODB=$(CHECK_ODB) $(3)
	@grep -E '^$(firstword $(subst _, ,$(2)))_[a-z]+: [0-9]+ passed, 0 failed$$' $(FLOW_LOGS)/$(2).log
endef

# FLOW STAGES
.PHONY: flow-synth flow-floorplan flow-place-gp flow-place flow-cts flow-grt flow-route flow-final flow-route-eco \
  flow-abstract flow-clean
flow-synth:
	$(FLOW) synth

flow-floorplan:
	$(FLOW) floorplan

flow-place-gp:
	$(FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb

flow-place:
	$(FLOW) place

flow-cts:
	$(FLOW) cts

flow-grt:
	$(FLOW) grt

flow-route:
	$(FLOW) route

flow-final:
	$(FLOW) finish

# The one ECO stage on the routed block: slew, capacitance and hold in both
# modes on extracted wires, after which only the touched nets are routed again.
flow-route-eco:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
	$(FLOW) do-finish do-gds

# Timing views at each corner, every one written in a session that loads only
# that corner, so that no view takes another corner's clock-to-output.
VIEW_DIR     ?= $(FLOW_WORK)/views
VIEW_CORNERS := slow typ fast

flow-abstract: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(VIEW_DIR) || exit 1; \
	done
	test -s $(VIEW_DIR)/$(DESIGN).lef
	for corner in $(VIEW_CORNERS); do test -s $(VIEW_DIR)/$(DESIGN)_$$corner.lib || exit 1; done
	python3 flow/$(DESIGN)/view_lum_arc.py $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

# Any other ORFS target, for example "make orfs-cts" or "make orfs-gui_3_place"
orfs-%:
	$(FLOW) $*

flow-clean:
	rm -rf $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)

# PLACEMENT CHECKS
.PHONY: ci-place check-place check-floorplan cell-report place-report
ci-place: flow-place-gp
	$(MAKE) --no-print-directory check-place check-floorplan

check-place:
	$(call run_check,flow/$(DESIGN)/check_place.tcl,check_place_func,CHECK_MODE=func)
	$(call run_check,flow/$(DESIGN)/check_place.tcl,check_place_shift,CHECK_MODE=shift)

check-floorplan:
	$(call run_check,scripts/check_floorplan.tcl,check_floorplan)

cell-report:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/cell_count.tcl RUN_LOG_NAME_STEM=cell_count \
	  CHECK_ODB=$(CHECK_ODB)

place-report:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_ODB=$(REPORT_ODB)

# LAYOUT REPORTS
# Timing and clock arrivals of one stage, one corner a session, for example
# "make stage-report REPORT_ODB=4_cts.odb". REPORT_SPEF gives extracted wires.
.PHONY: stage-report
stage-report:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/stage_report.tcl RUN_LOG_NAME_STEM=stage_report_slow \
	  REPORT_ODB=$(REPORT_ODB) CORNERS=slow
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/stage_report.tcl RUN_LOG_NAME_STEM=stage_report_fast \
	  REPORT_ODB=$(REPORT_ODB) CORNERS=fast

# Clock power of a stage on the workload's activity from an earlier sign-off run, for example
# "make clock-power REPORT_ODB=4_cts.odb".
POWER_ACTIVITY ?= build/signoff/blr_core/activity/activity.tcl

.PHONY: clock-power
clock-power:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/clock_power.tcl RUN_LOG_NAME_STEM=clock_power \
	  REPORT_ODB=$(REPORT_ODB) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY))

# Picture of a stage, about 1,000 pixels high, for example
# "make layout-image REPORT_ODB=6_final.odb IMAGE_FILE=runs/blr_core_final.png".
IMAGE_FILE ?= $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)/$(basename $(REPORT_ODB)).png

.PHONY: layout-image
layout-image:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(DESIGN)/layout_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  REPORT_ODB=$(REPORT_ODB) IMAGE_FILE=$(abspath $(IMAGE_FILE))
	test -s $(IMAGE_FILE)

# MODEL AND CASES
.PHONY: model-test cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# SIGN-OFF
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := build/signoff
CHIP_NETLIST := build/blr_chip/blr_chip_early.v
PLACED_ODB    = $(FLOW_RESULTS)/3_3_place_gp.odb
IO_LIB       := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
STD_LIB      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS    := $(foreach size,256x32 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: function-core function-chip early-core early-chip
function-core:
	signoff run signoff/blr_core.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_blr_core

function-chip:
	signoff run signoff/blr_chip.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_blr_chip

early-core:
	signoff run signoff/blr_core.toml --early $(PLACED_ODB) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_blr_core

# The chip is read as its pad ring around the block's synthesized netlist.
$(CHIP_NETLIST): rtl/blr_chip.sv $(FLOW_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -lib $(IO_LIB); read_liberty -lib $(STD_LIB); $(foreach lib,$(SRAM_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(FLOW_RESULTS)/1_2_yosys.v; read_verilog -sv rtl/blr_chip.sv; \
	  hierarchy -check -top blr_chip; write_verilog -noattr $@"

early-chip: $(CHIP_NETLIST)
	signoff run signoff/blr_chip.toml --early $(CHIP_NETLIST) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_blr_chip

# CI
# Every step runs even after a failure, and the last line counts them.
CI_STEPS := model-test function-core function-chip bench-lanes6 ci-place early-core early-chip ci-scan check-xreset \
  antenna-self-test

# Scan shift on the database that CI places, where the chains are already stitched
.PHONY: ci-scan
ci-scan:
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(PLACED_ODB)

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF
# Rebuilds both levels from the RTL to GDS, the block's ECO stage included, then runs the
# sign-off command on each level, the project's own checks and the hand-off. A FAIL verdict is
# noted and the run goes on, so that later steps still show their own misses; make signoff then
# fails at the end. Once the block is built, its sign-off run and the chip's build go side by
# side, and each flow inside them runs its steps one at a time.
SIGNOFF_FAILED := $(abspath $(BUILD_DIR))/signoff.failed

# SIGNOFF_RECORD=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-all release-core signoff-core release-chip signoff-chip signoff-scripts
signoff:
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j 2 signoff-all SIGNOFF_JOBS=6
	$(MAKE) --no-print-directory handoff HANDOFF_THREADS=$(NUM_CORES)
	@test ! -e $(SIGNOFF_FAILED) || { echo "signoff: FAIL in $$(cat $(SIGNOFF_FAILED))"; exit 1; }

signoff-all: signoff-scripts

release-core:
	$(MAKE) --no-print-directory -j 1 flow-final
	$(MAKE) --no-print-directory -j 1 flow-route-eco
	$(MAKE) --no-print-directory -j 1 flow-abstract

signoff-core: release-core
	signoff run signoff/blr_core.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || echo blr_core >> $(SIGNOFF_FAILED)

release-chip: release-core
	$(MAKE) --no-print-directory -j 1 chip-gds

signoff-chip: release-chip signoff-core
	signoff run signoff/blr_chip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || echo blr_chip >> $(SIGNOFF_FAILED)

signoff-scripts: signoff-chip
	$(MAKE) --no-print-directory -j 1 -k check-scan check-xreset bench-lanes6 check-insertion check-insertion-chip \
	  check-utilization check-spares check-tm2 sso flat-timing check-board-timing check-antenna-gds \
	  SCAN_ODB=$(FLOW_RESULTS)/6_final.odb \
	  INSERTION_SPEF=$(FLOW_RESULTS)/6_final.spef || echo checks >> $(SIGNOFF_FAILED)

# PARTS OF THE FLOW BY LEVEL AND CHECK
-include mk/*.mk
