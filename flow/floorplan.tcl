#==========================================================================
# floorplan.tcl  Scan replacement and core size of csu
#==========================================================================

source $::env(CSU_FLOW)/scan_replace.tcl
source $::env(CSU_FLOW)/gate_flatten.tcl

#--------------------------------------------------------------------------
# Outline
#--------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the synthesized area (11,587.5 um2
# of cells and 2,247.2 um2 of banks) at 47% utilization and 1.3:1. Width is
# a multiple of 0.432 um (8 sites, 9 M5 tracks) and height of 2.16 um
# (8 rows, 45 M4 tracks), so that the banks sit flush with the core edges
# and on track.
set core_width  195.696
set core_height 151.200
set margin      $::env(CSU_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]

#--------------------------------------------------------------------------
# Starting utilization
#--------------------------------------------------------------------------

# Synthesis buffers are removed before the area is measured, because the
# flow removes them once the core is sized.
remove_buffers

set block [ord::get_db_block]
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2 }]
  if { [$master isBlock] } {
    set bank_area [expr { $bank_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

puts [format "Floorplan: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $bank_area $core_width $core_height \
  [expr { 100 * ($cell_area + $bank_area) / ($core_width * $core_height) }]]
