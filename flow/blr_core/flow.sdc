source $::env(PROJECT_DIR)/constraints/blr_core_func.sdc

# The flow times scan_en as a free input, so that repair also sees the shift
# paths that scan stitching adds. Sign-off holds it by case analysis per mode.
unset_case_analysis [get_ports scan_en]
