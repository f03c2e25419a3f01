# CLOCKS
create_clock -name core_clk -period 10 [get_ports tcon_clk]
create_clock -name zone_clk -period 20 [get_ports zone_clk]
create_clock -name spi_clk -period 100 [get_ports spi_sclk]

# The TCON captures the luminance bus on lum_clk at the pin, so the forwarded clock is its own clock on the port.
# Timing views leave lum_clk a plain output, so that the model keeps its path from tcon_clk as an arc.
if {![info exists ::timing_view] || !$::timing_view} {
  create_generated_clock -name lum_clk -source [get_ports tcon_clk] -divide_by 1 [get_ports lum_clk]
}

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
# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# TCON
# Block budgets are the chip's plus the pad and chip wiring, counted from the clock pin. The negative minimum leaves
# the hold time at the inputs to the block's own repair, since the clock reaches the registers late.
set_input_delay -clock core_clk -max 5.85 [get_ports {tcon_line_start tcon_frame_start}]
set_input_delay -clock core_clk -min -0.25 [get_ports {tcon_line_start tcon_frame_start}]

# The port is the source of lum_clk, so no data path is timed to it. The output delay only marks it as constrained.
set_output_delay -clock core_clk 0 [get_ports lum_clk]

# lum_clk and the data leave through the same output pad type, whose rise is slower than its fall. The minimum keeps the
# data 0.5 ns behind lum_clk at the chip pins.
if {![info exists ::timing_view] || !$::timing_view} {
  set_output_delay -clock lum_clk -max 4.65 [get_ports {lum_valid lum_data[*]}]
  set_output_delay -clock lum_clk -min -1.35 [get_ports {lum_valid lum_data[*]}]
} else {
  set_output_delay -clock core_clk 0 [get_ports {lum_valid lum_data[*]}]
}

# ZONE PORT
set_input_delay -clock zone_clk -max 11.35 [get_ports {zone_valid zone_data[*]}]
set_input_delay -clock zone_clk -min -0.25 [get_ports {zone_valid zone_data[*]}]

# SPI
# The host launches mosi and cs_n on the falling edge and the block samples them on the next rising edge.
set_input_delay -clock spi_clk -clock_fall -max 21.35 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -clock_fall -min -0.25 [get_ports {spi_cs_n spi_mosi}]

# miso leaves on the falling edge and the host samples it on the next rising edge, a half-cycle path. The budget
# also holds the falling edge's own delay through the clock pad.
set_output_delay -clock spi_clk -max 26.1 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0 [get_ports spi_miso]

# RESET
# The input delay only anchors rst_n to a clock for check_setup. Its paths are bounded below.
set_input_delay -clock core_clk 0 [get_ports rst_n]

# rst_n asserts asynchronously in every domain and is released through the reset synchronizers, except in the SPI
# domain, where spi_sclk may run on in a frame that rst_n cut. There each register either has its reset value at its
# input for the rest of that frame or is blocked by the frame validity flag, so a release next to an spi_sclk edge
# changes nothing that acts. Its paths keep a one-period bound and no hold or removal check.
set_max_delay 10 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The functional clocks are asynchronous. Every crossing goes through a synchronizer, a Gray-coded pointer or held data
# behind a synchronized handshake, so each keeps a bound of one core period and has no hold check.
foreach {launch capture} {zone_clk core_clk core_clk zone_clk spi_clk core_clk core_clk spi_clk} {
  set_max_delay 10 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
