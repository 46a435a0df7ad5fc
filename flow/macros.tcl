#==========================================================================
# macros.tcl  Placement of the eight bank macros
#==========================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

#--------------------------------------------------------------------------
# Banks by number
#--------------------------------------------------------------------------

# Banks are found by master, and numbered by the first index in the
# instance name (u_slice[3].u_slice/u_bank/u_ram or u_slice_3/...).
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  if { ![regexp {[\[_](\d+)} [$inst getName] -> number] } {
    utl::error FLW 911 "no bank number in [$inst getName]"
  }
  if { [dict exists $banks $number] } {
    utl::error FLW 912 "bank $number appears twice"
  }
  dict set banks $number $inst
}
if { [lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} } {
  utl::error FLW 913 "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

#--------------------------------------------------------------------------
# Rows and pairs
#--------------------------------------------------------------------------

# Two rows of four, flush with the south and north core edges. Each row
# holds two facing pairs. The west bank of a pair is mirrored (MY), so both
# pin edges face the channel that holds the two accumulate slices.
set core      [$block getCoreArea]
set core_lx   [expr { [$core xMin] / double($units) }]
set core_ly   [expr { [$core yMin] / double($units) }]
set core_ux   [expr { [$core xMax] / double($units) }]
set core_uy   [expr { [$core yMax] / double($units) }]
set width     [expr { $core_ux - $core_lx }]

set master    [[dict get $banks 0] getMaster]
set bank_w    [expr { [$master getWidth] / double($units) }]
set bank_h    [expr { [$master getHeight] / double($units) }]
set channel   $::env(CSU_BANK_CHANNEL)
set pair_w    [expr { 2 * $bank_w + $channel }]

lassign $::env(CSU_BANK_SPAN) span_west span_east
set west_edge [expr { $core_lx + $span_west * $width }]
set east_edge [expr { $core_lx + $span_east * $width }]
set pair_x    [list $west_edge [expr { $east_edge - $pair_w }]]
set row_y     [list $core_ly [expr { $core_uy - $bank_h }]]
if { [lindex $pair_x 1] < [lindex $pair_x 0] + $pair_w } {
  utl::error FLW 914 "two bank pairs do not fit between $span_west W and $span_east W"
}

#--------------------------------------------------------------------------
# Placement
#--------------------------------------------------------------------------

# x snaps to the placement site (0.054 um) from the core edge. y lies on the
# M4 track grid already, because the core edges do.
foreach number [lsort -integer [dict keys $banks]] {
  set row   [expr { $number / 4 }]
  set pair  [expr { ($number % 4) / 2 }]
  set side  [expr { $number % 2 }]
  set x     [expr { [lindex $pair_x $pair] + $side * ($bank_w + $channel) }]
  set x     [expr { $core_lx + round(($x - $core_lx) / 0.054) * 0.054 }]
  set y     [lindex $row_y $row]
  set orient [expr { $side == 0 ? "MY" : "R0" }]
  set inst  [dict get $banks $number]

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Bank %d: %-40s %-2s at %8.3f %8.3f" $number [$inst getName] $orient $x $y]
}
