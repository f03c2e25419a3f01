# ANTENNAS
# Repair aims 20% under the limit, because detailed routing can lengthen a
# wire beyond its guide.
repair_antennas sg13g2_antennanp -ratio_margin 20 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
