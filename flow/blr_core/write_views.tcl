source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# The views take the functional constraints without a driver on the clock
# ports, because the model would add that driver's delay to every arc.
set ::clock_tree_built 1
set ::timing_view 1
source $::env(FUNC_SDC_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef

# ANTENNA DATA
# The abstract carries no antenna figures, so the chip's antenna check would
# have nothing to judge the pad nets by. Each signal pin gets the gate and
# diffusion area of the cell pins that its net reaches inside the block, taken
# from the cell library's LEF.
set cell_antenna {}
foreach lef_file $::env(SC_LEF) {
  set stream [open $lef_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^MACRO (\S+)} $line match macro]} {
      continue
    }
    if {[regexp {^\s+PIN (\S+)} $line match pin]} {
      continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line match kind area]} {
      dict set cell_antenna $macro/$pin/$kind $area
    }
  }
  close $stream
}

set pin_antenna {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set areas {GATE 0.0 DIFF 0.0}
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    foreach kind {GATE DIFF} {
      if {[dict exists $cell_antenna $key/$kind]} {
        dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_antenna $key/$kind]}]
      }
    }
  }
  dict set pin_antenna [$bterm getName] $areas
}

set lef_path $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
set stream [open $lef_path]
set lines [split [read $stream] "\n"]
close $stream
set patched {}
set pin ""
foreach line $lines {
  lappend patched $line
  if {[regexp {^\s+PIN (\S+)} $line match pin]} {
    continue
  }
  if {$pin != "" && [regexp {^(\s+)DIRECTION } $line match indent] && [dict exists $pin_antenna $pin]} {
    foreach kind {GATE DIFF} {
      set area [dict get $pin_antenna $pin $kind]
      if {$area > 0} {
        lappend patched [format "%sANTENNA%sAREA %.4f LAYER Metal1 ;" $indent $kind $area]
      }
    }
    set pin ""
  }
}
set stream [open $lef_path w]
puts -nonewline $stream [join $patched "\n"]
close $stream
utl::info FLW 990 "Antenna areas written for [dict size $pin_antenna] pins of the abstract."
