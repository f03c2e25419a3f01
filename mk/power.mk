# POWER BY PART OF THE WORKLOAD WINDOW
POWER_SIGNOFF_OUT ?= build/signoff/blr_core
POWER_DIR         ?= build/verify/power_windows

.PHONY: power-windows
power-windows:
	python3 scripts/power_windows.py --report $(POWER_SIGNOFF_OUT)/report.json \
	  --netlist $(POWER_SIGNOFF_OUT)/layout/final.v --odb $(POWER_SIGNOFF_OUT)/layout/final.odb \
	  --spef $(POWER_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef --work $(POWER_DIR)/windows_work --out $(POWER_DIR)
