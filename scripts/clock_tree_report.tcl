# DESIGN
read_db $::env(POWER_BREAKDOWN_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(POWER_BREAKDOWN_LAYOUT) w]

# INSTANCES AND PINS
# Names are written without the escapes of the database, as the power table writes them.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  puts $out "inst\t$name\t[[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "pin\t$name\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[string map {\\ {}} [$net getName]]"
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "port\t[string map {\\ {}} [$bterm getName]]\t[$bterm getIoType]\t[string map {\\ {}} [$net getName]]"
}

# WIRE LENGTH
# The routed length is the sum of the segments along every path of the wire. A net without a
# routed wire gets the half-perimeter of its pin centres instead, and is marked so.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$path_iterator getNextShape $path_shape]} {
        set point [$path_shape cget -point]
        set length [expr {$length + abs([$point getX] - $x) + abs([$point getY] - $y)}]
        set x [$point getX]
        set y [$point getY]
      }
    }
    puts $out "net\t$name\trouted\t[expr {$length / $micron}]"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length 0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
  puts $out "net\t$name\thpwl\t[expr {$length / $micron}]"
}

close $out
puts "clock_tree_report: layout written"
