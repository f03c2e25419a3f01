source $::env(PROJECT_DIR)/constraints/blr_core_func.sdc

# The flow times scan_en as a free input, so that repair also sees the shift
# paths that scan stitching adds. Sign-off holds it by case analysis per mode.
unset_case_analysis [get_ports scan_en]

# With both corners in one session the generated lum_clk takes its slow
# latency at the fast corner too, which turns the luminance bus into false
# violations that repair would act on. The bus is left out of the flow's
# repair, balanced after the clock tree and judged one corner at a time.
set_false_path -to [get_ports {lum_valid lum_data[*]}]
