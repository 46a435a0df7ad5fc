#==========================================================================
# utilization.tcl  Core utilization of a database
#==========================================================================

# Utilization counts standard cells, taps and macros over the core, as the
# sign-off's own figure does. Fill and decap cells are left out.

proc fail { message } {
  puts "FAIL  utilization: $message"
  exit 1
}

foreach name {REPORT_ODB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { ![file readable $::env(REPORT_ODB)] } {
  fail "cannot read $::env(REPORT_ODB)"
}

#--------------------------------------------------------------------------
# Target
#--------------------------------------------------------------------------

set target    ""
set tolerance 1.0
if { [info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne "" } {
  set target $::env(UTILIZATION_TARGET)
  if { ![string is double -strict $target] } {
    fail "UTILIZATION_TARGET '$target' is not a number"
  }
  if { [info exists ::env(UTILIZATION_TOLERANCE)] && $::env(UTILIZATION_TOLERANCE) ne "" } {
    set tolerance $::env(UTILIZATION_TOLERANCE)
  }
  if { ![string is double -strict $tolerance] || $tolerance < 0 } {
    fail "UTILIZATION_TOLERANCE '$tolerance' is not a positive number"
  }
}

#--------------------------------------------------------------------------
# Areas
#--------------------------------------------------------------------------

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$::env(REPORT_ODB) holds no block"
}
set units [expr { double([$block getDbUnitsPerMicron]) }]
set core  [$block getCoreArea]
set core_area [expr { [$core dx] / $units * [$core dy] / $units }]
if { $core_area <= 0 } {
  fail "the core area is zero"
}

set groups {cells taps fill macros}
foreach group $groups {
  set area($group)  0.0
  set count($group) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] } {
    set group macros
  } elseif { [string match TAPCELL* $name] } {
    set group taps
  } elseif { [string match FILLER* $name] || [string match DECAP* $name] } {
    set group fill
  } else {
    set group cells
  }
  set area($group) [expr { $area($group) + [$master getWidth] / $units * [$master getHeight] / $units }]
  incr count($group)
}
if { $count(cells) == 0 } {
  fail "no standard cells in $::env(REPORT_ODB)"
}

set utilization [expr { 100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area }]
set without_taps [expr { 100.0 * ($area(cells) + $area(macros)) / $core_area }]

#--------------------------------------------------------------------------
# Report
#--------------------------------------------------------------------------

puts "database  $::env(REPORT_ODB)"
puts ""
puts [format "%-36s %8s %12s" item count "area um2"]
puts [format "%-36s %8s %12.1f" "core ([format %.3f [expr { [$core dx] / $units }]] x [format %.3f [expr { [$core dy] / $units }]] um)" "" $core_area]
puts [format "%-36s %8d %12.1f" "standard cells, no tap, fill, decap" $count(cells) $area(cells)]
puts [format "%-36s %8d %12.1f" "tap cells" $count(taps) $area(taps)]
puts [format "%-36s %8d %12.1f" "standard cells with taps" \
  [expr { $count(cells) + $count(taps) }] [expr { $area(cells) + $area(taps) }]]
puts [format "%-36s %8d %12.1f" "fill and decap cells" $count(fill) $area(fill)]
puts [format "%-36s %8d %12.1f" "macros" $count(macros) $area(macros)]
puts ""
puts [format "%-36s %7.2f %%" "utilization, cells taps macros" $utilization]
puts [format "%-36s %7.2f %%" "utilization without taps" $without_taps]
puts ""

if { $target eq "" } {
  puts [format "PASS  utilization %.2f %% (no target, report only)" $utilization]
  exit 0
}
if { abs($utilization - $target) > $tolerance } {
  fail [format "%.2f %% is outside %.2f +- %.2f %%" $utilization $target $tolerance]
}
puts [format "PASS  utilization %.2f %% within %.2f +- %.2f %%" $utilization $target $tolerance]
