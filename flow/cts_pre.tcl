#==========================================================================
# cts_pre.tcl  Bank pins off the tree, gates centred (PRE_CTS_TCL)
#==========================================================================

# The tree builder would put the eight banks on a macro tree of their own,
# clocked apart from the slice flops that feed them. Their clock pins are
# taken off before tree synthesis and hung on their slice's branch after it
# (cts_post.tcl). The list is shared with that hook through a global.

global csu_bank_clocks
set csu_bank_clocks {}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 920 "bank [$inst getName] pin $pin has no clock"
    }
    lappend csu_bank_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $csu_bank_clocks] bank clock pins taken off the tree"

#--------------------------------------------------------------------------
# Clock gates at the centroid of their registers
#--------------------------------------------------------------------------

# The placer weighs a gate's enable logic as much as its clock net, and a
# gate away from its registers stretches the first net of its branch. Each
# gate is moved to the centroid of its sinks; the tree stage legalizes it.
set moved 0
set distance 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { $count == 0 } {
    continue
  }
  set master [$inst getMaster]
  set x [expr { $x / $count - [$master getWidth] / 2 }]
  set y [expr { $y / $count - [$master getHeight] / 2 }]
  lassign [$inst getLocation] old_x old_y
  set distance [expr { $distance + (abs($x - $old_x) + abs($y - $old_y)) / double($units) }]
  $inst setLocation $x $y
  incr moved
}
puts [format "CTS: %d clock gates moved to the centroid of their sinks, %.1f um on average" \
  $moved [expr { $moved > 0 ? $distance / $moved : 0.0 }]]
