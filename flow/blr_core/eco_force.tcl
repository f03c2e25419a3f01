source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_start.odb 5_route_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
source $::env(BLOCK_DIR)/electrical.tcl
source $::env(BLOCK_DIR)/eco_steps.tcl
source $::env(BLOCK_DIR)/eco_route.tcl
source $::env(BLOCK_DIR)/wire_digest.tcl

# NETLIST QUERIES
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 1101 "[$inst getName]/$pin is not connected."
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Registers by their RTL name, without escapes and without the mapping suffix
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    dict set registers [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 1102 "No register $name."
  }
  return [dict get $::registers $name]
}

# The output of the inverter with the fewest loads among those on a net
proc inverted {net} {
  set best "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [pin_net $inst Y]
    if {$best == "NULL" || [load_count $output] < [load_count $best]} {
      set best $output
    }
  }
  if {$best == "NULL"} {
    utl::error FLW 1103 "[$net getName] drives no inverter."
  }
  return $best
}

# Follows a net up through buffers and delay cells to the net they start from.
proc source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [driver $net]
    if {$iterm == "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
  return $net
}

# NEW CELLS
set new_cells {}
set new_flops {}

proc add_cell {master name connections} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell == "NULL"} {
    utl::error FLW 1104 "Cannot create cell $name."
  }
  dict for {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  lappend ::new_cells $cell
  return $cell
}

proc gate {master name inputs} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  set cell [add_cell $master $name $inputs]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# A flop that loads data when load is high and holds otherwise. The kit has
# no enable flop, so a multiplexer feeds Q back.
proc hold_register {name q_name mux_name load data reset_root} {
  set block [ord::get_db_block]
  set q [odb::dbNet_create $block $q_name]
  set flop [add_cell sg13g2_sdfrbpq_1 $name [dict create Q $q]]
  [$flop findITerm D] connect [gate sg13g2_mux2_1 $mux_name [dict create A0 $q A1 $data S $load]]
  lappend ::new_flops [list $flop $reset_root]
  return $q
}

# A new gate in front of a register's D pin, which takes the old D net as input.
proc gate_before_d {flop master name inputs old_pin} {
  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [gate $master $name [dict replace $inputs $old_pin $old]]
}

# STATE BEFORE THE CHANGE
set before [block_state $block]
set wires_before [wire_digest $block $::env(RESULTS_DIR)/5_4_eco_force_before.digest]
set fillers [remove_filler_cells $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [load_count $net]
}

# START NETS NEAR THE SLEW LIMIT
# Sign-off reads some 10% more slew than the flow's extraction, and new wires
# add coupling to the start nets beside them. A start net above 0.85 ns in the
# start's own extraction therefore gets new buffers first, on those
# parasitics, with every other net and every driver kept out of repair. One
# csr reset net (0.999 ns in the release 1.0 sign-off) went 5 ps over the
# limit in a sign-off of this stage without it.
read_spef $::env(RESULTS_DIR)/5_route_start.spef
set_max_transition 0.85 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 1.0 [current_design]
set marginal {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name]} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin_name]]]]
    dict set marginal [$net getName] 1
  }
}
if {[dict size $marginal] > 0} {
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $marginal [$net getName]] && ![$net isSpecial]}]
  }
  foreach inst [$block getInsts] {
    set load 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [dict exists $marginal [[$iterm getNet] getName]]} {
        set load 1
      }
    }
    $inst setDoNotTouch [expr {!$load}]
  }
  repair_design -slew_margin 30 -cap_margin 20 -verbose
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
}
utl::info FLW 1130 "[dict size $marginal] start nets above 0.85 ns of slew: [dict keys $marginal]."

# SCAN CHAINS BEFORE
# Each chain is traced back from its output register through SCD, so that
# every link is the one the shift data takes.
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [driver $net]
    if {$iterm == "NULL" && [llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    if {$iterm == "NULL"} {
      return [list none [$net getName]]
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
      return [list register $inst]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [pin_net $inst A]
  }
  return [list none [$net getName]]
}

proc trace_chain {chain} {
  set port [[ord::get_db_block] findBTerm "lum_data\[$chain\]"]
  lassign [scan_source [$port getNet]] kind tail
  if {$kind != "register"} {
    utl::error FLW 1105 "lum_data\[$chain\] is not driven by a scan register."
  }
  set members [list $tail]
  while {1} {
    lassign [scan_source [pin_net [lindex $members 0] SCD]] kind source
    if {$kind == "port"} {
      if {$source != "zone_data\[$chain\]"} {
        utl::error FLW 1106 "Chain $chain starts on $source."
      }
      return $members
    }
    if {$kind != "register" || [lsearch -exact $members $source] >= 0} {
      utl::error FLW 1107 "Chain $chain breaks at [[lindex $members 0] getName]."
    }
    set members [linsert $members 0 $source]
  }
}

set chain_count $::env(SCAN_CHAINS)
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [trace_chain $chain]
}

# CSR: ADDRESS DECODE
# The Q nets of the low address bits are at their fanout limit, so the
# decode reads the inverters that already hang on them.
set access_req [pin_net [register u_spi_bridge/access_req] Q]
set access_write [pin_net [register u_spi_bridge/access_write] Q]
for {set bit 0} {$bit < 16} {incr bit} {
  set address($bit) [pin_net [register "u_spi_bridge/access_addr\[$bit\]"] Q]
}
set address_low_n [lmap bit {0 1 2} {inverted $address($bit)}]

set middle_0 [gate sg13g2_or4_1 u_csr/force_space_0 [dict create A $address(3) B $address(4) C $address(5) D $address(6)]]
set middle_1 [gate sg13g2_or4_1 u_csr/force_space_1 [dict create A $address(7) B $address(8) C $address(9) D $address(10)]]
set middle_2 [gate sg13g2_or4_1 u_csr/force_space_2 [dict create A $address(11) B $address(12) C $address(13) D $address(14)]]
set register_space [gate sg13g2_nor4_1 u_csr/force_space [dict create A $middle_0 B $middle_1 C $middle_2 D $address(15)]]
lassign $address_low_n low_0 low_1 low_2
set address_7 [gate sg13g2_nor3_1 u_csr/force_address_7 [dict create A $low_0 B $low_1 C $low_2]]
set address_0 [gate sg13g2_and3_1 u_csr/force_address_0 [dict create A $low_0 B $low_1 C $low_2]]

# Synthesis recoded the access state one-hot. The IDLE bit resets to 1, which
# is mapped onto a flop that resets to 0 with inverted D and Q, so its Q is low
# in IDLE. The read in IDLE is decoded as that bit set with the TAP_WAIT and
# TAP_CAPTURE bits clear, exactly as synthesis did, because the equivalence
# check compares next states for unreachable state codes too.
set state_flop [register u_csr/state\[0\]]
if {![string match "*_PN1_" [$state_flop getName]] || [[$state_flop getMaster] findMTerm RESET_B] == "NULL"} {
  utl::error FLW 1108 "[$state_flop getName] is not an inverted set flop."
}
set idle [gate sg13g2_nor3_1 u_csr/force_idle [dict create A [pin_net $state_flop Q] \
  B [pin_net [register u_csr/state\[1\]] Q] C [pin_net [register u_csr/state\[2\]] Q]]]
set idle_request [gate sg13g2_and2_1 u_csr/force_idle_request [dict create A $idle B $access_req]]
set read_7 [gate sg13g2_and3_1 u_csr/force_read_at_7 [dict create A $idle_request B $register_space C $address_7]]
set read_0 [gate sg13g2_and3_1 u_csr/force_read_at_0 [dict create A $idle_request B $register_space C $address_0]]
set write_7 [gate sg13g2_and4_1 u_csr/force_write_at_7 \
  [dict create A $access_req B $access_write C $register_space D $address_7]]

# CSR: LUM_FORCE REGISTER
set core_reset [source_net [pin_net [register u_csr/access_rdata\[0\]] RESET_B]]
set force_bits {0 1 2 3 4 5 6 7 8 9 15}
foreach bit $force_bits {
  set data [pin_net [register "u_spi_bridge/access_wdata\[$bit\]"] Q]
  if {$bit == 15} {
    set force($bit) [hold_register "u_csr/lum_force_enable\$_DFFE_PN0P_" lum_force_enable \
      u_csr/force_enable_hold $write_7 $data $core_reset]
  } else {
    set force($bit) [hold_register "u_csr/lum_force_value\\\[$bit\\\]\$_DFFE_PN0P_" "lum_force_value\\\[$bit\\\]" \
      u_csr/force_value_hold_$bit $write_7 $data $core_reset]
  }
}

# CSR: READ BACK
# An access_rdata flop takes its D as load ? value : Q, and its value at
# address 7 was 0, so the register bit is ORed in while address 7 is read.
# Bits 0 and 1 also carry the new chip ID at address 0 (bit 0 to 0, bit 1 to 1).
foreach bit $force_bits {
  set flop [register "u_csr/access_rdata\[$bit\]"]
  if {$bit == 0} {
    gate_before_d $flop sg13g2_nor2b_1 u_csr/force_id_0 [dict create A $read_0] B_N
  } elseif {$bit == 1} {
    gate_before_d $flop sg13g2_or2_1 u_csr/force_id_1 [dict create B $read_0] A
  }
  gate_before_d $flop sg13g2_a21o_1 u_csr/force_read_$bit [dict create A1 $read_7 A2 $force($bit)] B1
}

# LUM_OUT: SHADOW REGISTERS
# line_start and pixel_valid are tapped once each through a buffer, which
# repair then spreads over the new loads.
set engine_reset [source_net [pin_net [register u_lum_out/lum_valid] RESET_B]]
set line_start [pin_net [register u_line_timing/line_start] Q]
set pixel_valid [pin_net [register u_lum_out/lum_valid] D]
set line_load [gate sg13g2_buf_2 u_lum_out/force_line_start [dict create A $line_start]]
set valid [gate sg13g2_buf_2 u_lum_out/force_pixel_valid [dict create A $pixel_valid]]

set forced [hold_register "u_lum_out/forced\$_DFFE_PN0P_" u_lum_out/forced u_lum_out/force_state_hold \
  $line_load $force(15) $engine_reset]
for {set bit 0} {$bit < 10} {incr bit} {
  set shadow [hold_register "u_lum_out/forced_value\\\[$bit\\\]\$_DFFE_PN0P_" "u_lum_out/forced_value\\\[$bit\\\]" \
    u_lum_out/force_value_hold_$bit $line_load $force($bit) $engine_reset]
  set word($bit) [gate sg13g2_and2_1 u_lum_out/force_word_$bit [dict create A $valid B $shadow]]
}

# LUM_OUT: OUTPUT REGISTERS
# Each lum_data flop is found from its port, and its old D stays the
# multiplexer's 0 input.
for {set bit 0} {$bit < 20} {incr bit} {
  lassign [scan_source [[$block findBTerm "lum_data\[$bit\]"] getNet]] kind flop
  if {$kind != "register" || ![string match "u_lum_out/lum_data*" [$flop getName]]} {
    utl::error FLW 1109 "lum_data\[$bit\] is not driven by its output register."
  }
  gate_before_d $flop sg13g2_mux2_1 u_lum_out/force_data_$bit \
    [dict create A1 $word([expr {$bit % 10}]) S $forced] A0
}
utl::info FLW 1110 "[llength $new_cells] cells added, [llength $new_flops] of them flops."

# PLACEMENT
# A gate in front of a start flop's D pin goes next to that flop. Every other
# new cell goes to the weighted centre of the pins that it connects to, each
# net pulling with 1/(pins - 1), repeated until the new cells settle.
# Legalization then moves only new cells, into the nearest free sites.
set pin_places {}
set places {}
set anchors {}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[lsearch -exact $new_cells [$other getInst]] >= 0} {
        continue
      }
      lassign [$other getAvgXY] found x y
      dict set pin_places $other [list $x $y]
      if {[$iterm isOutputSignal] && [[$other getMTerm] getName] == "D"} {
        dict set anchors $cell [centre [$other getInst]]
      }
    }
  }
}
set core [$block getCoreArea]
foreach cell $new_cells {
  if {[dict exists $anchors $cell]} {
    dict set places $cell [dict get $anchors $cell]
  } else {
    dict set places $cell [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
}
for {set pass 0} {$pass < 50} {incr pass} {
  foreach cell $new_cells {
    if {[dict exists $anchors $cell]} {
      continue
    }
    set weight_sum 0.0
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      set weight [expr {1.0 / max(1, [llength $others])}]
      foreach other $others {
        if {[dict exists $pin_places $other]} {
          lassign [dict get $pin_places $other] x y
        } else {
          lassign [dict get $places [$other getInst]] x y
        }
        set x_sum [expr {$x_sum + $weight * $x}]
        set y_sum [expr {$y_sum + $weight * $y}]
        set weight_sum [expr {$weight_sum + $weight}]
      }
    }
    if {$weight_sum > 0} {
      dict set places $cell [list [expr {round($x_sum / $weight_sum)}] [expr {round($y_sum / $weight_sum)}]]
    }
  }
}
foreach cell $new_cells {
  lassign [dict get $places $cell] x y
  set master [$cell getMaster]
  $cell setLocation [expr {max([$core xMin], $x - [$master getWidth] / 2)}] \
    [expr {max([$core yMin], $y - [$master getHeight] / 2)}]
  $cell setPlacementStatus PLACED
}
legalize $block $masters
foreach cell $new_cells {
  set moved [distance [dict get $places $cell] [centre $cell]]
  if {$moved > 50 * $dbu} {
    utl::info FLW 1126 [format "%s placed %.0f um from its centre of pull." [$cell getName] [expr {$moved / double($dbu)}]]
  }
}

# CLOCK LEAVES
# A leaf is a buffer of the tree's leaf master that reaches the tcon_clk port
# through buffers alone, so that no clock gate or clock multiplexer lies on
# its way. Each new flop takes the nearest such leaf within reach that still
# has fewer than eight sinks.
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set iterm [driver $net]
    if {$iterm == "NULL" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return ""
    }
    set net [pin_net [$iterm getInst] A]
  }
  return ""
}

set leaf_master [[[driver [pin_net [register u_csr/access_rdata\[0\]] CLK]] getInst] getMaster]
set leaves {}
foreach name [dict keys $registers] {
  set net [pin_net [dict get $registers $name] CLK]
  set leaf_driver [driver $net]
  if {$leaf_driver == "NULL" || [dict exists $leaves $net] || [[$leaf_driver getInst] getMaster] != $leaf_master} {
    continue
  }
  if {[ungated_root $net] == "tcon_clk"} {
    dict set leaves $net [$leaf_driver getInst]
  }
}
utl::info FLW 1111 "[dict size $leaves] ungated tcon_clk leaves of [$leaf_master getName]."

set reach [expr {150 * $dbu}]
set leaf_table {}
set leaf_index 0
foreach entry $new_flops {
  set flop [lindex $entry 0]
  set best "NULL"
  set best_distance $reach
  dict for {net buffer} $leaves {
    set gap [distance [centre $flop] [centre $buffer]]
    if {[load_count $net] < 8 && $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best == "NULL"} {
    # No leaf near: a new leaf buffer on the branch net of the nearest leaf
    set nearest "NULL"
    dict for {net buffer} $leaves {
      set branch [pin_net $buffer A]
      if {[load_count $branch] < 8 && ($nearest == "NULL"
          || [distance [centre $flop] [centre $buffer]] < [distance [centre $flop] [centre $nearest]])} {
        set nearest $buffer
      }
    }
    if {$nearest == "NULL"} {
      utl::error FLW 1112 "No ungated branch has room for a leaf near [$flop getName]."
    }
    set name [lindex [split [$flop getName] /] 0]/force_clock_leaf_$leaf_index
    set best [odb::dbNet_create $block ${name}_net]
    $best setSigType CLOCK
    set buffer [add_cell [$leaf_master getName] $name [dict create A [pin_net $nearest A] X $best]]
    lassign [centre $flop] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set leaves $best $buffer
    incr leaf_index
    utl::info FLW 1113 "New leaf buffer [$buffer getName] on [[pin_net $nearest A] getName]."
  }
  [$flop findITerm CLK] connect $best
  lappend leaf_table [list $flop $best]
}

# RESETS AND SCAN ENABLES
# A new flop takes its reset from the reset tree of its unit, and SCE from
# the scan_en tree, on the nearest last net of the tree that drives flops
# alone and has room. A net that also feeds buffers is passed over, because
# the csr's reset tree reached 0.999 ns of slew in the release 1.0 sign-off
# and a longer net there slows every flop behind it. Where no such net lies
# within 100 um, a new buffer taps the nearest one and serves the following
# flops too, so that the start net only gains a short stub.
proc flop_net {net pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != $pin} {
      return 0
    }
  }
  return 1
}

proc nearest_with_room {nets inst} {
  set best [list "NULL" 0 0 0]
  foreach net $nets {
    if {[load_count $net] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set gap [distance [centre $inst] [list $x $y]]
      if {[lindex $best 0] == "NULL" || $gap < [lindex $best 1]} {
        set best [list $net $gap $x $y]
      }
    }
  }
  return $best
}

proc attach {pool inst pin} {
  lassign [nearest_with_room [dict get $::pools $pool] $inst] net gap x y
  if {$net == "NULL"} {
    utl::error FLW 1114 "No $pool net with room for [$inst getName]."
  }
  if {$gap > 100 * $::dbu} {
    set unit [lindex [split [$inst getName] /] 0]
    set net [gate sg13g2_buf_2 $unit/force_${pool}_[llength [dict get $::pools $pool]] [dict create A $net]]
    set buffer [lindex $::new_cells end]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend ::pools $pool $net
    utl::info FLW 1129 "New buffer [$buffer getName] for [$inst getName]."
  }
  [$inst findITerm $pin] connect $net
}

set pools {}
set seen {}
foreach name [dict keys $registers] {
  set inst [dict get $registers $name]
  foreach pin {RESET_B SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" || [dict exists $seen $net] || ![flop_net $net $pin]} {
      continue
    }
    dict set seen $net 1
    set root [source_net $net]
    if {$pin == "SCE" && [$root getName] == "scan_en"} {
      dict lappend pools scan_enable $net
    } elseif {$pin == "RESET_B" && $root == $core_reset} {
      dict lappend pools core_reset $net
    } elseif {$pin == "RESET_B" && $root == $engine_reset} {
      dict lappend pools engine_reset $net
    }
  }
}
foreach entry $new_flops {
  lassign $entry flop root
  attach [expr {$root == $core_reset ? "core_reset" : "engine_reset"}] $flop RESET_B
}

# SCAN STITCHING
# Links whose two ends are core flops (tcon_clk, no synchronizer stage) take
# the new flops, A -> new -> B. The chains get new flops so that their lengths
# stay within one of each other, and each flop the cheapest link by added
# Manhattan wire among the chains with room left. A new flop more than 50 um
# from the flop before it takes the scan data through a buffer placed there,
# so that the start net keeps its length. SCE is attached as the reset is.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set iterm [driver $net]
    if {$iterm == "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* {set net [pin_net $inst A]}
      sg13g2_*lgcp_* {set net [pin_net $inst CLK]}
      sg13g2_mux2_* {set net [pin_net $inst A0]}
      default {return ""}
    }
  }
  return ""
}

set core_flops {}
foreach name [dict keys $registers] {
  set inst [dict get $registers $name]
  if {[clock_port [pin_net $inst CLK]] == "tcon_clk" && ![string match "*stage*" $name]} {
    dict set core_flops $inst 1
  }
}

set total [llength $new_flops]
foreach members $chains {
  incr total [llength $members]
}
set capacity {}
set order [lsort -integer -decreasing -index 1 [lmap members $chains index [lsearch -all $chains *] {
  list $index [llength $members]}]]
set extra [expr {$total % $chain_count}]
foreach item $order {
  lassign $item chain length
  set target [expr {$total / $chain_count + ($extra > 0 ? 1 : 0)}]
  incr extra -1
  dict set capacity $chain [expr {max(0, $target - $length)}]
}

set candidates {}
foreach entry $new_flops {
  set flop [lindex $entry 0]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    for {set index 1} {$index < [llength $members]} {incr index} {
      set first [lindex $members [expr {$index - 1}]]
      set second [lindex $members $index]
      if {![dict exists $core_flops $first] || ![dict exists $core_flops $second]} {
        continue
      }
      set cost [expr {[distance [centre $first] [centre $flop]] + [distance [centre $flop] [centre $second]]
        - [distance [centre $first] [centre $second]]}]
      lappend candidates [list $cost $flop $chain $second]
    }
  }
}
set candidates [lsort -integer -index 0 $candidates]
set placed {}
set used {}
set scan_wire 0
set stitched {}
foreach candidate $candidates {
  lassign $candidate cost flop chain second
  if {[dict exists $placed $flop] || [dict exists $used $second] || [dict get $capacity $chain] <= 0} {
    continue
  }
  dict set placed $flop $chain
  dict set used $second 1
  dict incr capacity $chain -1
  incr scan_wire $cost
  set link [pin_net $second SCD]
  [$second findITerm SCD] disconnect
  [$second findITerm SCD] connect [pin_net $flop Q]
  set first [[driver $link] getInst]
  if {[distance [centre $first] [centre $flop]] > 50 * $dbu} {
    set link [gate sg13g2_buf_1 [lindex [split [$flop getName] /] 0]/force_scan_buffer_[llength $stitched] \
      [dict create A $link]]
    set buffer [lindex $new_cells end]
    lassign [centre $first] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  [$flop findITerm SCD] connect $link
  attach scan_enable $flop SCE
  lappend stitched [list $flop $chain $second]
}
if {[dict size $placed] != [llength $new_flops]} {
  utl::error FLW 1115 "[expr {[llength $new_flops] - [dict size $placed]}] new flops found no scan link."
}
foreach item [lsort -integer -index 1 $stitched] {
  lassign $item flop chain second
  utl::info FLW 1116 "Chain $chain: [$flop getName] before [$second getName]."
}
utl::info FLW 1117 [format "Scan wiring added by Manhattan distance: %.0f um." [expr {$scan_wire / double($dbu)}]]

# REPAIR
# Start nets are kept out of repair, so that it adds buffers on new nets alone
# and sizes new cells alone. So are the start cells, but for those with a pin
# on a new net: the resizer cannot move a pin of a dont_touch cell onto a new
# buffer (ODB-1211), and stops (RSZ-3006). Their own output nets are kept out,
# so they cannot be sized either, which the check below confirms.
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    continue
  }
  set on_new_net 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![dict exists $start_nets [[$iterm getNet] getName]]} {
      set on_new_net 1
    }
  }
  if {!$on_new_net} {
    $inst setDoNotTouch 1
  }
}

# Sign-off extraction reads slews up to 11% above the placement estimate, as
# in the release 1.0 repair, so the margins are the same.
# Every flop keeps the master sg13g2_sdfrbpq_1, so long Q nets get buffers.
set flop_sizes [get_lib_cells */sg13g2_sdfrbpq_2]
set_dont_use $flop_sizes
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_shift_hold $::env(HOLD_SLACK_MARGIN)
unset_dont_use $flop_sizes

# SCAN INPUTS
# The SCD pin of a new flop near the flop before it stays on that flop's
# start net, which repair leaves alone. Where its hold slack in shift is below
# the margin, short delay cells go in front of the pin, three at most.
delete_clock -all
unset_case_analysis [get_ports test_mode]
source $::env(SHIFT_SDC_FILE)
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set delays 0
foreach entry $new_flops {
  set flop [lindex $entry 0]
  for {set count 0} {$count < 3} {incr count} {
    set slack [get_property [get_pins "[$flop getName]/SCD"] slack_min]
    if {$slack == "" || $slack >= $::env(HOLD_SLACK_MARGIN)} {
      break
    }
    set pin [$flop findITerm SCD]
    set net [odb::dbNet_create $block force_scan_delay_${delays}_net]
    set cell [odb::dbInst_create $block $delay_master force_scan_delay_$delays]
    [$cell findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$cell findITerm X] connect $net
    lassign [centre $flop] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr delays
    utl::info FLW 1127 [format "%s/SCD had a shift hold slack of %.3f ns, one delay cell added." [$flop getName] $slack]
  }
}
delete_clock -all
unset_case_analysis [get_ports test_mode]
source $::env(TIMING_SDC_FILE)
utl::info FLW 1128 "$delays delay cells added on scan inputs."
legalize $block $masters
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# START CELLS
# No start cell may change master or place, and no start net may pass its
# fanout limit.
lassign $before nets_before insts_before
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lrange [dict get $insts_before $name] 0 1] !=
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    utl::error FLW 1118 "Start cell $name changed."
  }
}
dict for {name count} $masters {
  if {[$block findInst $name] == "NULL"} {
    utl::error FLW 1119 "Start cell $name was removed."
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_nets $name] && [load_count $net] > max(8, [dict get $start_nets $name])} {
    utl::error FLW 1120 "Start net $name has [load_count $net] loads."
  }
}

# SINKS AND ARRIVALS
# Late arrivals at the slow corner, against the mean of every tcon_clk
# register.
set arrivals {}
foreach name [dict keys $registers] {
  set inst [dict get $registers $name]
  if {[dict exists $core_flops $inst]} {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival != ""} {
      lappend arrivals $arrival
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "%-42s %-32s %7s %6s %8s %8s" "New flop" "Leaf net" "Before" "After" "Arrival" "To mean"]
foreach item $leaf_table {
  lassign $item flop net
  set before_count [expr {[dict exists $start_nets [$net getName]] ? [dict get $start_nets [$net getName]] : 0}]
  set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
  puts [format "%-42s %-32s %7d %6d %8.3f %+8.3f" [$flop getName] [$net getName] $before_count \
    [load_count [pin_net $flop CLK]] $arrival [expr {$arrival - $mean}]]
}
puts [format "Mean tcon_clk register arrival %.3f ns over %d registers, slow corner, placement estimates." \
  $mean [llength $arrivals]]

# CHAIN LENGTHS
for {set chain 0} {$chain < $chain_count} {incr chain} {
  utl::info FLW 1121 "Chain $chain: [llength [lindex $chains $chain]] registers before,\
    [llength [trace_chain $chain]] after."
}

# ROUTING
# The decaps go back wherever they still fit, and only the nets whose pins
# changed or moved are routed again.
restore_filler_cells $block $fillers
set touched [touched_nets $block $before]
utl::info FLW 1122 "[llength $touched] nets touched by the change."
eco_route $block $touched
fill_gaps $block
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_force_antennas.log

# UNTOUCHED NETS
set wires_after [wire_digest $block $::env(RESULTS_DIR)/5_4_eco_force_after.digest]
set names {}
foreach net $touched {
  dict set names [$net getName] 1
}
set changed [wire_changes $wires_before $wires_after]
set strays [lmap name $changed {expr {[dict exists $names $name] ? [continue] : $name}}]
utl::info FLW 1123 "[llength $changed] nets with new wires, [llength $strays] of them untouched by the change."
foreach name $strays {
  utl::warn FLW 1124 "Wire of untouched net $name changed."
}

# CELLS ADDED
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getType] != "CORE_SPACER"} {
    dict incr added $master
  }
}
dict for {master count} [lsort -stride 2 $added] {
  utl::info FLW 1125 "$count new $master."
}

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
