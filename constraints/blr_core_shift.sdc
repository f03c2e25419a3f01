# CLOCKS
# Shift runs every flop on tcon_clk, which the clock muxes also route to the zone and SPI domains.
create_clock -name scan_clk -period 40 [get_ports tcon_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# test_mode selects tcon_clk in the clock muxes and bypasses the reset synchronizers. scan_en is left free, so
# this one mode times both the shift cycles and the capture cycle between them. In capture every crossing
# between the core, zone and SPI domains becomes a path between two branches of one tree, which the
# functional mode leaves asynchronous and only this mode checks for hold.
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Loads and drivers in place of the pads and chip wiring, from the chip's extraction.
source [file join [file dirname [info script]] blr_core_ports.tcl]
dict for {port load} $port_load_pf {
  set_load $load [get_ports $port]
}

# Timing views are written without a driver on the clock ports, because the model would add its delay to every arc.
set clock_ports {tcon_clk zone_clk spi_sclk}
dict for {port cell} $port_driver {
  if {$port ni $clock_ports || ![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell $cell -pin X [get_ports $port]
  }
}

# SCAN CHAINS
# Chain i enters on zone_data[i] and leaves on lum_data[i]. The tester drives and strobes every other port with
# the same timing, 10 ns at the chip pins, to which the pads, the chip wiring and the clock pad are added.
set tester_inputs [get_ports {tcon_line_start tcon_frame_start zone_valid zone_data[*] spi_cs_n spi_mosi scan_en}]
set_input_delay -clock scan_clk -max 11.35 $tester_inputs
set_input_delay -clock scan_clk -min -0.25 $tester_inputs

set tester_outputs [get_ports {lum_valid lum_data[*]}]
set_output_delay -clock scan_clk -max 15.4 $tester_outputs
set_output_delay -clock scan_clk -min 0 $tester_outputs

# lum_clk carries scan_clk itself in shift. The tester ignores it, so it only has to settle within the period.
# So does spi_miso, which ends no chain. Its flop launches on the falling edge (SPI mode 0), so a strobe 10 ns
# before the next rising edge would leave it 10 ns, half of which the output pad takes.
set_output_delay -clock scan_clk 0 [get_ports {lum_clk spi_miso}]

# RESET
# The input delay only anchors rst_n to a clock for check_setup. Its paths are bounded below.
set_input_delay -clock scan_clk 0 [get_ports rst_n]

# rst_n reaches every flop directly in shift, and the tester holds it high throughout, so its paths keep a bound
# for recovery and no hold or removal check.
set_max_delay 10 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
