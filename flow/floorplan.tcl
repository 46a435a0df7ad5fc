#==========================================================================
# floorplan.tcl  Scan replacement and core size of csu
#==========================================================================

source $::env(CSU_FLOW)/scan_replace.tcl

#--------------------------------------------------------------------------
# Core size
#--------------------------------------------------------------------------

# The core holds cells and banks at the starting utilization, on an outline
# of 1.3:1 with the wide side east-west. Width is a multiple of 0.432 um
# (8 sites, 9 M5 tracks) and height of 2.16 um (8 rows, 45 M4 tracks), so
# that the banks can sit flush with the core edges and on track.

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

set core_area [expr { ($cell_area + $bank_area) / ($::env(CSU_UTILIZATION) / 100.0) }]
set width     [expr { sqrt($core_area * $::env(CSU_ASPECT)) }]
set width     [expr { round($width / 0.432) * 0.432 }]
set height    [expr { round($width / $::env(CSU_ASPECT) / 2.16) * 2.16 }]
set margin    $::env(CSU_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

puts [format "Floorplan: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $bank_area $width $height [expr { 100 * ($cell_area + $bank_area) / ($width * $height) }]]
