set block [ord::get_db_block]

# FORWARDED CLOCK
# The port buffer of lum_clk sits on the tcon_clk root net, and the tree builder
# skips a root net that already drives a buffer (CTS-0105). The buffer is taken
# off the root here and hung on an early branch of the finished tree.
set port_net [[$block findBTerm lum_clk] getNet]
set root_net [[$block findBTerm tcon_clk] getNet]
set port_buffer "NULL"
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer == "NULL" || [[$port_buffer findITerm A] getNet] != $root_net} {
  utl::error FLW 940 "lum_clk is not driven by a port buffer on the tcon_clk net."
}
set input [$port_buffer findITerm A]
$input disconnect
$input connect [odb::dbNet_create $block lum_clk_branch]
utl::info FLW 941 "Port buffer [$port_buffer getName] of lum_clk taken off tcon_clk."

# CLOCK GATE CLONES
# A gated tree of large buffers drew most of the block's clock power, so the
# registers behind a gate are split into clusters of at most 24 within 200 um
# (width plus height), each with a clone of the gate at its centre. A kit gate
# has drive strength 1, so a clone drives its registers directly only where
# there are at most 8 (the Liberty fanout limit) and their clock pins and an
# estimate of the wire stay within 30 fF, which holds the slew near 125 ps at
# the typical corner against the 150 ps limit at a register's clock pin. That
# allows about eight registers within 40 um, or six within 75 um. Otherwise
# the clone drives one sg13g2_buf_2 for each group of up to 8 registers, which
# switch only while the gate is open. A group's 8 clock pins and its wire are
# about 45 fF, which a sg13g2_buf_2 drives in about 105 ps at the typical
# corner. Each clone is clocked at the full rate, and clusters of 16 within
# 120 um gave 367 clones and 0.8 mW more on the tree database than these 224.
# The tree builder leaves all these nets alone.
set load_limit 0.030
set cluster_size 24
set buffer_size 8
set cluster_span 200.0
set wire_cap [expr {0.145e-3 * 1.2 / [$block getDbUnitsPerMicron]}]

proc cluster_extent {sinks wire_cap} {
  set xs {}
  set ys {}
  set pins 0.0
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
    set pins [expr {$pins + [lindex $sink 3]}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {$pins + ($width + $height) * $wire_cap}] $width $height]
}

# Splits at the median along the wider side until every cluster is small
# enough for a clone alone or for a clone with buffers behind it.
proc split_cluster {sinks limits wire_cap} {
  lassign $limits load_limit size_limit span_limit direct_limit
  lassign [cluster_extent $sinks $wire_cap] load width height
  if {[llength $sinks] == 1 || ([llength $sinks] <= $direct_limit && $load <= $load_limit)
      || ([llength $sinks] <= $size_limit && $width + $height <= $span_limit)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limits $wire_cap] \
    [split_cluster [lrange $sorted $half end] $limits $wire_cap]]
}

# Spare gates have their inputs tied and no loads, so they are left out.
set ::direct_nets {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_slgcp_*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
set buffer_count 0
set branch_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set pin_cap [get_property [lindex [get_lib_pins "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"] 0] capacitance]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $pin_cap]
    }
  }
  set limits [list $load_limit $cluster_size [expr {$cluster_span * [$block getDbUnitsPerMicron]}] $buffer_size]
  set clusters [split_cluster $sinks $limits $wire_cap]
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach sink $cluster {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    if {$index == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      $net setSigType CLOCK
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set clone_net [[$clone findITerm GCLK] getNet]
    lappend ::direct_nets $clone_net
    if {[llength $cluster] > $buffer_size || [lindex [cluster_extent $cluster $wire_cap] 0] > $load_limit} {
      set group_index 0
      foreach group [split_cluster $cluster [list 0.0 $buffer_size 1e12 0] $wire_cap] {
        set group_x 0
        set group_y 0
        foreach sink $group {
          set group_x [expr {$group_x + [lindex $sink 1]}]
          set group_y [expr {$group_y + [lindex $sink 2]}]
        }
        set buffer [odb::dbInst_create $block $branch_master "[$clone getName]_branch$group_index"]
        set branch_net [odb::dbNet_create $block "[$clone_net getName]_branch$group_index"]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $clone_net
        [$buffer findITerm X] connect $branch_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $branch_net
        }
        $buffer setLocation [expr {$group_x / [llength $group]}] [expr {$group_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend ::direct_nets $branch_net
        incr buffer_count
        incr group_index
      }
    }
    incr index
  }
  utl::info FLW 945 "[$gate getName]: [llength $sinks] registers in [llength $clusters] clusters."
}
utl::info FLW 946 "$clone_count clock gate clones, $buffer_count buffers behind clones."
set_cts_config -skip_nets [lmap net $::direct_nets {sta::find_net [$net getName]}]
global_connect
