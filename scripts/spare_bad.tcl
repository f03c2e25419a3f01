read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# The first flop of the last group
set last ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g[0-9][0-9])_} [$inst getName] -> group] && [string compare $group $last] > 0} {
    set last $group
  }
}
if {$last == ""} {
  puts "spare_bad: no spare cell in $::env(SPARE_ODB)"
  exit 1
}
set inst [$block findInst ${last}_sdfrbpq0]
if {$inst == "NULL"} {
  puts "spare_bad: no ${last}_sdfrbpq0 in $::env(SPARE_ODB)"
  exit 1
}

# Spares and their tie nets are dont_touch, which bars the disconnection.
set name [$inst getName]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    continue
  }
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $touch
}
odb::dbInst_destroy $inst
write_db $::env(SPARE_BAD_ODB)
puts "spare_bad: removed $name"
