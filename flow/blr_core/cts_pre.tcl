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
# Behind a gate the tree builder starts a whole new tree at the gate, which
# put the lane array's 1,224 registers 2 ns behind the rest. Gates are cloned,
# one clone for each cluster of at most 48 registers within 200 um (width plus
# height), at the cluster's centre, so that gating happens next to the leaves.
set cluster_limit 48
set span_limit [expr {200.0 * [$block getDbUnitsPerMicron]}]

proc split_cluster {sinks limit span_limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($width + $height <= $span_limit || [llength $sinks] == 1)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
    [split_cluster [lrange $sorted $half end] $limit $span_limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_slgcp_*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set clusters [split_cluster $sinks $cluster_limit $span_limit]
  if {[llength $clusters] == 1} {
    continue
  }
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
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 945 "[$gate getName]: [llength $sinks] registers in [llength $clusters] clusters."
}
utl::info FLW 946 "$clone_count clock gate clones."
global_connect
