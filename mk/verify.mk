# PROJECT CHECKS
# Each check ends its output with a count of passed and failed items and fails the target on any
# failure, a missing input or a crash.
VERIFY_DIR := build/verify

# Scan shift through every chain of the placed block
SCAN_ODB ?= $(FLOW_RESULTS)/3_5_place_dp.odb

# Four-state reset on the synthesized block
XRESET_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

# Clock insertion from port tcon_clk, on the latest database with a clock tree
INSERTION_ODB    ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_route.odb \
                      $(FLOW_RESULTS)/4_cts.odb) $(FLOW_RESULTS)/4_cts.odb)
INSERTION_SPEF   ?=
INSERTION_BUDGET ?= 2.8
CHIP_INSERTION_BUDGET ?= 3.5

# Standard cells and SRAMs over the core
UTILIZATION_ODB   ?= $(FLOW_RESULTS)/3_5_place_dp.odb
UTILIZATION_BOUND ?= 56

# Flat chip timing on the final netlists and parasitics of both levels
FLAT_CHIP_OUT     ?= $(SIGNOFF_OUT)/blr_chip
FLAT_CORE_OUT     ?= $(SIGNOFF_OUT)/blr_core
FLAT_CHIP_NETLIST ?= $(FLAT_CHIP_OUT)/layout/final.v
FLAT_CORE_NETLIST ?= $(FLAT_CORE_OUT)/layout/final.v
FLAT_CHIP_SPEF    ?= $(FLAT_CHIP_OUT)/parasitics/{corner}.spef
FLAT_CORE_SPEF    ?= $(FLAT_CORE_OUT)/parasitics/{corner}.spef
FLAT_ARGS = --chip-netlist $(FLAT_CHIP_NETLIST) $(if $(FLAT_CORE_NETLIST),--core-netlist $(FLAT_CORE_NETLIST)) \
  $(if $(FLAT_CHIP_SPEF),--chip-spef '$(FLAT_CHIP_SPEF)') $(if $(FLAT_CORE_SPEF),--core-spef '$(FLAT_CORE_SPEF)')

.PHONY: check-scan check-xreset check-insertion check-insertion-chip check-utilization flat-timing
check-scan:
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --work $(VERIFY_DIR)/scan

check-xreset:
	python3 scripts/reset_xcheck.py --netlist $(XRESET_NETLIST) --work $(VERIFY_DIR)/xcheck

check-insertion:
	python3 scripts/clock_insertion.py --odb $(INSERTION_ODB) $(if $(INSERTION_SPEF),--spef '$(INSERTION_SPEF)') \
	  --budget $(INSERTION_BUDGET) --work $(VERIFY_DIR)/insertion

check-insertion-chip:
	python3 scripts/clock_insertion.py $(FLAT_ARGS) --budget $(CHIP_INSERTION_BUDGET) --work $(VERIFY_DIR)/insertion_chip

check-utilization:
	UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_BOUND=$(UTILIZATION_BOUND) \
	  openroad -threads 3 -no_init -no_splash -exit scripts/utilization.tcl

flat-timing:
	python3 scripts/flat_timing.py $(FLAT_ARGS) --work $(VERIFY_DIR)/flat

# Power by group, unit and clock network from a sign-off output folder
POWER_OUT   ?= $(SIGNOFF_OUT)/blr_core
POWER_PARTS ?=

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(POWER_OUT) $(foreach part,$(POWER_PARTS),--part $(part)) \
	  --threads 2 --work $(VERIFY_DIR)/power --out $(VERIFY_DIR)/power/power_breakdown.rst \
	  --json $(VERIFY_DIR)/power/power_breakdown.json

power-breakdown-bad:
	mkdir -p $(VERIFY_DIR)/power_bad
	head -n -1 $(POWER_OUT)/power/instances.tsv > $(VERIFY_DIR)/power_bad/instances.tsv
	! python3 scripts/power_breakdown.py --signoff $(POWER_OUT) --instances $(VERIFY_DIR)/power_bad/instances.tsv \
	  --threads 2 --work $(VERIFY_DIR)/power_bad --out $(VERIFY_DIR)/power_bad/power_breakdown.rst
