# ZONE CLOCK ROOT
# The tree builder hangs all 16 leaf buffers of the zone tree on its root
# buffer, twice the Liberty fanout limit. Each half of the leaves, taken in x,
# gets its own buffer of the root's size at its centroid, so every zone
# register sees one more stage of equal delay.
proc split_zone_root {block} {
  set root [$block findInst clkbuf_0_zone_port_clk]
  if {$root == "NULL"} {
    utl::warn FLW 969 "No zone clock root buffer found."
    return
  }
  set root_net [[$root findITerm X] getNet]
  set leaves {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $leaves] <= 8} {
    return
  }
  set leaves [lsort -integer -index 0 $leaves]
  set half [expr {([llength $leaves] + 1) / 2}]
  set groups [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]]
  foreach side {west east} group $groups {
    set x_sum 0
    set y_sum 0
    set pins {}
    foreach leaf $group {
      lassign $leaf x y pin
      incr x_sum $x
      incr y_sum $y
      lappend pins $pin
    }
    set location [list [expr {$x_sum / [llength $group] / 1000.0}] [expr {$y_sum / [llength $group] / 1000.0}]]
    set buffer [insert_buffer -net [$root_net getName] -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_16 \
      -location $location -buffer_name zone_clk_split_$side -net_name zone_port_clk_$side]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    utl::info FLW 970 "[$buffer getName] drives [llength $pins] leaf buffers from $location."
  }
}

# SRAM TIE-OFFS
# One tie cell held the same data input of all four zone banks low over a
# 660 um net (0.47 ns at the pins, limit 0.38 ns). Every SRAM pin more than
# 50 um from its tie cell gets its own tie cell at the pin. A tie cell left
# without a load moves to its first pin instead, because a net with a single
# pin stops the router (DRT-0222).
proc split_sram_ties {block} {
  set index 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    if {$net == "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found tie_x tie_y
    set macro_pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]
          && abs($x - $tie_x) + abs($y - $tie_y) > 50000} {
        lappend macro_pins $iterm
      }
    }
    if {[llength $macro_pins] == 0} {
      continue
    }
    set move_original [expr {[llength $macro_pins] == [llength [$net getITerms]] - 1}]
    foreach iterm $macro_pins {
      lassign [$iterm getAvgXY] found x y
      if {$move_original} {
        $inst setLocation $x $y
        set move_original 0
        continue
      }
      set tie [odb::dbInst_create $block [$inst getMaster] "sram_tie_$index"]
      set tie_net [odb::dbNet_create $block "sram_tie_net_$index"]
      $iterm disconnect
      $iterm connect $tie_net
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 972 "$index SRAM tie-off pins got their own tie cell."
}

# SRAM READ DATA
# The capture registers sit up to 350 um from the macro pins, and the routed
# wire alone can pass the 64 fF limit of A_DOUT. Every read data net loaded
# above the given capacitance (pF) gets a buffer at the macro pin.
proc buffer_sram_outputs {block limit} {
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] dout_buffer_*]]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net == ""} {
        continue
      }
      sta::redirect_string_begin
      report_net -digits 4 [get_full_name $net]
      set net_report [sta::redirect_string_end]
      if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $net_report match load] || $load < $limit} {
        continue
      }
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name dout_buffer_$index -net_name dout_net_$index
      utl::info FLW 971 [format "%s carried %.1f fF, buffered at the pin." [get_full_name $pin] [expr {$load * 1000}]]
      incr index
    }
  }
}

# SRAM INPUTS
# An input whose slew at the pin passes the given bound (ns) gets a buffer
# there, below the 0.38 ns limit of the smaller macro.
proc buffer_sram_inputs {block limit} {
  set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] din_buffer_*]]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {[$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL"} {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      if {$slew == "" || max($slew, [get_property $pin slew_max_fall]) < $limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name din_buffer_$index -net_name din_net_$index
      utl::info FLW 973 [format "%s had a slew of %.3f ns, buffered at the pin." [get_full_name $pin] $slew]
      incr index
    }
  }
}

# SHIFT MODE HOLD
# The zone and SPI trees hang behind their clock muxes on tcon_clk in test
# mode, which the functional constraints never time. The shift constraints,
# with scan_en free, take their place for a hold repair of their own, and the
# flow's constraints are then read again.
proc repair_shift_hold {margin} {
  delete_clock -all
  unset_case_analysis [get_ports test_mode]
  source $::env(SHIFT_SDC_FILE)
  repair_timing -hold -hold_margin $margin -verbose
  delete_clock -all
  unset_case_analysis [get_ports test_mode]
  source $::env(TIMING_SDC_FILE)
}

# PORT REGISTER SKEW
# Sign-off holds the clock arrival of every register at a port within 0.5 ns
# of the mean arrival of all registers of its clock, at every corner. The
# small leaf buffers put some luminance registers up to 0.58 ns early once
# routed, so a port register more than the bound (ns) ahead of the mean gets
# sg13g2_buf_2 cells in front of its clock pin, one for each step (ns) beyond
# the bound and four at most. The mean is the caller's: the tree step takes
# the port registers' own, and the ECO stage the clock's over all registers.
# The counts come from the arrivals before any insertion, so that the caller
# decides which parasitics they rest on, and re-estimates afterwards.
proc port_register {iterm forward} {
  set inst [$iterm getInst]
  while {[$inst findITerm CLK] == "NULL"} {
    set next "NULL"
    foreach pin [expr {$forward ? {X Y} : {A}}] {
      if {[$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL"} {
        foreach other [[[$inst findITerm $pin] getNet] getITerms] {
          if {$forward ? [$other isInputSignal] : [$other isOutputSignal]} {
            set next [$other getInst]
          }
        }
      }
    }
    if {$next == "NULL"} {
      return "NULL"
    }
    set inst $next
  }
  return $inst
}

proc balance_port_registers {block bound step {mean ""}} {
  set clock_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set output [expr {[string match "lum_data*" $name] || $name == "lum_valid"}]
    if {!$output && $name != "tcon_line_start" && $name != "tcon_frame_start"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
        set register [port_register $iterm [expr {!$output}]]
        if {$register != "NULL"} {
          lappend clock_pins [get_pins "[$register getName]/CLK"]
        }
      }
    }
  }
  if {$mean == ""} {
    set total 0.0
    foreach pin $clock_pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $clock_pins]}]
  }
  set buffers 0
  foreach pin $clock_pins {
    set early [expr {$mean - [get_property $pin arrival_max_rise]}]
    set count [expr {min(4, int(ceil(($early - $bound) / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -buffer_name port_clock_buffer$buffers \
        -net_name port_clock$buffers
      [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
      incr buffers
    }
  }
  utl::info FLW 956 [format "%d port registers against a mean of %.3f ns at the slow corner, %d buffers for the early ones." \
    [llength $clock_pins] $mean $buffers]
}

# The mean late arrival of the clock's edge-triggered registers, SRAMs left
# out, as sign-off takes it for the port budgets and the port register skew.
proc register_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  utl::info FLW 957 [format "%s reaches %d registers at a mean of %.3f ns." $clock $count [expr {$total / $count}]]
  return [expr {$total / $count}]
}

# SLOW NETS
# A gate that drives a long wire can leave a slew past the Liberty limit
# that repair_design does not mend, because it rebuffers against its own
# estimate of the wire (two output-stage nets of 146 fF at 1.13 ns in the
# third small-buffer build). Every net whose slew at a load passes the bound
# (ns) on extracted wires gets a sg13g2_buf_4 at its driver.
proc buffer_slow_nets {block bound} {
  set index 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver "NULL"
    set slow 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max_rise]
        if {$slew != ""} {
          set slow [expr {max($slow, $slew, [get_property $pin slew_max_fall])}]
        }
      }
    }
    if {$driver == "NULL" || $slow < $bound || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name slow_net_buffer_$index \
      -net_name slow_net_$index
    utl::info FLW 958 [format "%s had a slew of %.3f ns, buffered at its driver." [$net getName] $slow]
    incr index
  }
}
