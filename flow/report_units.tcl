#==========================================================================
# report_units.tcl  Where each unit and the cell density lie
#==========================================================================

# Run as openroad -exit report_units.tcl, with REPORT_ODB set. Places are
# given as fractions of the core width W and height H.

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set width   [expr { double([$core dx]) }]
set height  [expr { double([$core dy]) }]
set units   [expr { double([$block getDbUnitsPerMicron]) }]

#--------------------------------------------------------------------------
# Units
#--------------------------------------------------------------------------

# A unit is the instance path without its leaf and indices, two levels deep.
set places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set path  [split [regsub -all {\\?\[\d+\\?\]} [$inst getName] ""] /]
  set unit  [expr { [llength $path] > 1 ? [join [lrange $path 0 [expr { min(1, [llength $path] - 2) }]] /] : "top" }]
  set box   [$inst getBBox]
  set x     [expr { (([$box xMin] + [$box xMax]) / 2.0 - $core_lx) / $width }]
  set y     [expr { (([$box yMin] + [$box yMax]) / 2.0 - $core_ly) / $height }]
  set area  [expr { [$master getWidth] * double([$master getHeight]) / $units / $units }]
  dict lappend places $unit [list $x $y $area]
}

puts [format "%-40s %7s %9s %6s %6s %6s %6s" unit cells "area um2" "x mean" "x 10%" "x 90%" "y mean"]
foreach unit [lsort [dict keys $places]] {
  set cells [dict get $places $unit]
  set xs [lsort -real [lmap cell $cells { lindex $cell 0 }]]
  set count [llength $cells]
  set area 0.0
  set x_sum 0.0
  set y_sum 0.0
  foreach cell $cells {
    lassign $cell x y cell_area
    set area  [expr { $area + $cell_area }]
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  puts [format "%-40s %7d %9.1f %6.2f %6.2f %6.2f %6.2f" $unit $count $area \
    [expr { $x_sum / $count }] [lindex $xs [expr { int(0.1 * ($count - 1)) }]] \
    [lindex $xs [expr { int(0.9 * ($count - 1)) }]] [expr { $y_sum / $count }]]
}

#--------------------------------------------------------------------------
# Density map
#--------------------------------------------------------------------------

# Cell area over free area, in bins of about 8 um, north at the top.
set columns [expr { max(1, int(round($width / $units / 8.0))) }]
set rows    [expr { max(1, int(round($height / $units / 8.0))) }]
set bin_w   [expr { $width / $columns }]
set bin_h   [expr { $height / $rows }]

proc overlap { a_lo a_hi b_lo b_hi } {
  return [expr { max(0.0, min($a_hi, $b_hi) - max($a_lo, $b_lo)) }]
}

for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set used($row,$column) 0.0
    set free($row,$column) [expr { $bin_w * $bin_h }]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first_column [expr { max(0, int(([$box xMin] - $core_lx) / $bin_w)) }]
  set last_column  [expr { min($columns - 1, int(([$box xMax] - $core_lx) / $bin_w)) }]
  set first_row    [expr { max(0, int(([$box yMin] - $core_ly) / $bin_h)) }]
  set last_row     [expr { min($rows - 1, int(([$box yMax] - $core_ly) / $bin_h)) }]
  for { set row $first_row } { $row <= $last_row } { incr row } {
    for { set column $first_column } { $column <= $last_column } { incr column } {
      set bin_lx [expr { $core_lx + $column * $bin_w }]
      set bin_ly [expr { $core_ly + $row * $bin_h }]
      set shared [expr { [overlap [$box xMin] [$box xMax] $bin_lx [expr { $bin_lx + $bin_w }]] *
                         [overlap [$box yMin] [$box yMax] $bin_ly [expr { $bin_ly + $bin_h }]] }]
      if { [[$inst getMaster] isBlock] } {
        set free($row,$column) [expr { $free($row,$column) - $shared }]
      } else {
        set used($row,$column) [expr { $used($row,$column) + $shared }]
      }
    }
  }
}

puts ""
puts "Density in percent of free area ($columns x $rows bins, -- under a bank)"
for { set row [expr { $rows - 1 }] } { $row >= 0 } { incr row -1 } {
  set line ""
  for { set column 0 } { $column < $columns } { incr column } {
    if { $free($row,$column) < 0.2 * $bin_w * $bin_h } {
      append line "  --"
    } else {
      append line [format "%4.0f" [expr { 100.0 * $used($row,$column) / $free($row,$column) }]]
    }
  }
  puts $line
}
