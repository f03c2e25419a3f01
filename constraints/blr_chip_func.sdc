# CLOCKS
create_clock -name core_clk -period 10 [get_ports tcon_clk]
create_clock -name zone_clk -period 20 [get_ports zone_clk]
create_clock -name spi_clk -period 100 [get_ports spi_sclk]

# The TCON captures the luminance bus on lum_clk at the pin, so the forwarded clock is its own clock on the port.
create_generated_clock -name lum_clk -source [get_ports tcon_clk] -divide_by 1 [get_ports lum_clk]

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

# BOARD
set_max_fanout 8 [current_design]
set_load 10 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# The output pads drive the 10 pF board load with slews up to 3.8 ns at slow, which their tables cover. The chip has
# no logic of its own, and the core keeps its tighter limit inside.
set_max_transition 4.0 [current_design]

# TCON
set_input_delay -clock core_clk -max 4.5 [get_ports {tcon_line_start tcon_frame_start}]
set_input_delay -clock core_clk -min 0 [get_ports {tcon_line_start tcon_frame_start}]

# The port is the source of lum_clk, so no data path is timed to it. The output delay only marks it as constrained.
set_output_delay -clock core_clk 0 [get_ports lum_clk]

# The data must lag lum_clk at the pins by 0.5 ns at least, hence the negative minimum.
set_output_delay -clock lum_clk -max 4.0 [get_ports {lum_valid lum_data[*]}]
set_output_delay -clock lum_clk -min -0.5 [get_ports {lum_valid lum_data[*]}]

# ZONE PORT
set_input_delay -clock zone_clk -max 10 [get_ports {zone_valid zone_data[*]}]
set_input_delay -clock zone_clk -min 0 [get_ports {zone_valid zone_data[*]}]

# SPI
# The host launches mosi and cs_n on the falling edge and the chip samples them on the next rising edge.
set_input_delay -clock spi_clk -clock_fall -max 20 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -clock_fall -min 0 [get_ports {spi_cs_n spi_mosi}]

# miso leaves on the falling edge and the host samples it on the next rising edge, a half-cycle path.
set_output_delay -clock spi_clk -max 20 [get_ports spi_miso]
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
# Only flat timing, with the core's own netlist, sees the paths between the functional clocks. They keep the
# core's bound of one core period and have no hold check.
if {[llength [get_cells -quiet u_core/*]]} {
  foreach {launch capture} {zone_clk core_clk core_clk zone_clk spi_clk core_clk core_clk spi_clk} {
    set_max_delay 10 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
