#==========================================================================
# check_floorplan.tcl  Floorplan and scan targets on the placed design
#==========================================================================

# Run with openroad from the project root:
#   CHECK_ODB=placed.odb CHECK_FLOORPLAN_ODB=floorplan.odb openroad -exit scripts/check_floorplan.tcl
# CHECK_FAULT=turn_bank or move_pin damages the loaded design first, and the
# check must then fail.

#--------------------------------------------------------------------------
# Targets
#--------------------------------------------------------------------------

set target_utilization   47.0
set utilization_slack     1.0
set target_aspect         1.3
set bank_master          fakeregfile_128x64
set bank_count            8
set bank_span            {0.45 0.93}
set bank_channel         15.0
set channel_slack         1.0
set tap_distance         30.0
set west_east_layers     {M4 M6}
set north_south_layers   {M5 M7}
set top_signal_layer     M7
set supply_layers        {M1 M2 M5 M6 M7 M8 M9}
set supply_pin_layer     M9

#--------------------------------------------------------------------------
# Results
#--------------------------------------------------------------------------

set passed 0
set failed 0

proc judge { item ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $item $detail]
  }
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

#--------------------------------------------------------------------------
# Flow settings
#--------------------------------------------------------------------------

set settings {}
set config [open flow/config.mk]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config

foreach { name want } [list CSU_UTILIZATION $target_utilization CSU_ASPECT $target_aspect \
                         CSU_BANK_CHANNEL $bank_channel MAX_ROUTING_LAYER $top_signal_layer] {
  set have [expr { [dict exists $settings $name] ? [dict get $settings $name] : "unset" }]
  set ok [expr { [string is double -strict $want] && [string is double -strict $have]
                 ? abs($have - $want) < 1e-6 : $have eq $want }]
  judge "setting $name" $ok "$have, target $want"
}
set span [expr { [dict exists $settings CSU_BANK_SPAN] ? [dict get $settings CSU_BANK_SPAN] : "unset" }]
judge "setting CSU_BANK_SPAN" [expr { $span eq $bank_span }] "$span, target $bank_span"

#--------------------------------------------------------------------------
# Utilization at the floorplan
#--------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set core [$floorplan getCoreArea]
set utilization [expr { 100.0 * $area / (double([$core dx]) * [$core dy]) }]
judge "utilization" [expr { abs($utilization - $target_utilization) <= $utilization_slack }] \
  [format "%.1f%% at the floorplan, target %.0f%%" $utilization $target_utilization]

#--------------------------------------------------------------------------
# Placed design
#--------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set width   [expr { $core_ux - $core_lx }]
set height  [expr { $core_uy - $core_ly }]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $bank_master } {
    lappend banks $inst
  }
}

#--------------------------------------------------------------------------
# Deliberate faults
#--------------------------------------------------------------------------

set fault [expr { [info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : "" }]
switch $fault {
  "" {}
  turn_bank {
    set inst [lindex $banks 0]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr { [$inst getOrient] eq "MY" ? "R0" : "MY" }]
    $inst setPlacementStatus FIRM
    puts "Fault: [$inst getName] turned to [$inst getOrient]"
  }
  move_pin {
    set bpin [lindex [[$block findBTerm atom_valid] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
    set bpin_width [expr { [$box xMax] - [$box xMin] }]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [expr { [$die yMax] - $bpin_width }] [expr { $x + $bpin_width }] [$die yMax]
    puts "Fault: atom_valid moved to the north edge"
  }
  default {
    error "unknown fault $fault"
  }
}

#--------------------------------------------------------------------------
# Outline
#--------------------------------------------------------------------------

judge "outline" [expr { abs($width / $height - $target_aspect) < 0.02 }] \
  [format "core %.3f x %.3f um, %.3f:1" $width $height [expr { $width / $height }]]

#--------------------------------------------------------------------------
# Banks
#--------------------------------------------------------------------------

judge "bank count" [expr { [llength $banks] == $bank_count }] "[llength $banks] of $bank_master"

# Each bank keeps its pins on one long edge. A bank faces the channel when
# that edge is the side towards its partner.
set pin_edges {}
set boxes {}
foreach inst $banks {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set lx     [microns [$box xMin]]
  set ly     [microns [$box yMin]]
  set ux     [microns [$box xMax]]
  set uy     [microns [$box yMax]]
  set orient [$inst getOrient]
  lappend boxes [list $name $lx $ly $ux $uy]

  set status [$inst getPlacementStatus]
  judge "bank fixed" [expr { $status in {FIRM LOCKED COVER} }] "$name $status"

  set inside [expr { $lx >= $core_lx - 1e-6 && $ux <= $core_ux + 1e-6 && $ly >= $core_ly - 1e-6 && $uy <= $core_uy + 1e-6 }]
  judge "bank inside core" $inside [format "%s at %.3f %.3f" $name $lx $ly]

  set grid [$tech getManufacturingGrid]
  judge "bank on grid" [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }] $name

  set flush [expr { abs($ly - $core_ly) < 1e-6 || abs($uy - $core_uy) < 1e-6 }]
  judge "bank flush with edge" $flush [format "%s spans %.3f to %.3f, core %.3f to %.3f" $name $ly $uy $core_ly $core_uy]

  set west [expr { ($lx - $core_lx) / $width }]
  set east [expr { ($ux - $core_lx) / $width }]
  set within [expr { $west >= [lindex $bank_span 0] - 0.005 && $east <= [lindex $bank_span 1] + 0.005 }]
  judge "bank span" $within [format "%s from %.3f W to %.3f W" $name $west $east]

  judge "bank orientation" [expr { $orient in {R0 MY} }] "$name $orient"
  set edge [expr { $orient in {R0 MX} ? $lx : $ux }]
  set facing [expr { $orient in {R0 MX} ? "west" : "east" }]
  lappend pin_edges [list $name $edge $facing $ly]

  # Pins must sit on M4 tracks. R0 and MY keep the master's y.
  set track_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set off_track 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set y [expr { [$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2 }]
        if { [lsearch -exact -integer $track_y $y] < 0 } {
          incr off_track
        }
      }
    }
  }
  judge "bank pins on track" [expr { $off_track == 0 }] "$name, $off_track pin shapes off the M4 tracks"
}

# Facing pairs across the channel
foreach edge $pin_edges {
  lassign $edge name x facing y
  set partner ""
  foreach other $pin_edges {
    lassign $other other_name other_x other_facing other_y
    if { $other_name eq $name || abs($other_y - $y) > 1e-6 || $other_facing eq $facing } {
      continue
    }
    set gap [expr { $facing eq "east" ? $other_x - $x : $x - $other_x }]
    if { $gap > 0 && abs($gap - $bank_channel) <= $channel_slack } {
      set partner [format "%s across %.2f um" $other_name $gap]
    }
  }
  judge "bank faces partner" [expr { $partner ne "" }] "$name faces $facing, $partner"
}

# Overlaps
set overlaps 0
for { set i 0 } { $i < [llength $boxes] } { incr i } {
  lassign [lindex $boxes $i] name lx ly ux uy
  for { set j [expr { $i + 1 }] } { $j < [llength $boxes] } { incr j } {
    lassign [lindex $boxes $j] other olx oly oux ouy
    if { $lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy } {
      incr overlaps
    }
  }
}
judge "bank overlap" [expr { $overlaps == 0 }] "$overlaps overlapping pairs"

#--------------------------------------------------------------------------
# Keep-outs and taps
#--------------------------------------------------------------------------

# No row may enter a bank or its halo.
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruding 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach bank $boxes {
    lassign $bank name lx ly ux uy
    if { [microns [$box xMin]] < $ux + $halo_x - 1e-6 && [microns [$box xMax]] > $lx - $halo_x + 1e-6 &&
         [microns [$box yMin]] < $uy + $halo_y - 1e-6 && [microns [$box yMax]] > $ly - $halo_y + 1e-6 } {
      incr intruding
    }
  }
}
judge "bank halo" [expr { $intruding == 0 }] "$intruding rows inside a halo of $halo_x x $halo_y um"

# Every point of a row lies within the tap distance of a tap in that row.
set taps {}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
}
set far_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lx [microns [$box xMin]]
  set row_ux [microns [$box xMax]]
  if { ![dict exists $taps [$box yMin]] } {
    incr far_rows
    continue
  }
  set row_taps {}
  foreach x [dict get $taps [$box yMin]] {
    if { $x >= $row_lx && $x <= $row_ux } {
      lappend row_taps $x
    }
  }
  set row_taps [lsort -real $row_taps]
  if { [llength $row_taps] == 0 } {
    incr far_rows
    continue
  }
  set worst [expr { max([lindex $row_taps 0] - $row_lx, $row_ux - [lindex $row_taps end]) }]
  for { set i 1 } { $i < [llength $row_taps] } { incr i } {
    set worst [expr { max($worst, ([lindex $row_taps $i] - [lindex $row_taps [expr { $i - 1 }]]) / 2) }]
  }
  if { $worst > $tap_distance } {
    incr far_rows
  }
}
judge "taps" [expr { $far_rows == 0 }] "$far_rows of [llength [$block getRows]] rows with a point beyond $tap_distance um"

#--------------------------------------------------------------------------
# Pins
#--------------------------------------------------------------------------

set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# Pin groups: pattern, edge, range along the edge as fractions of the core
set pin_groups {
  {atom_*      west  0.30 0.70}
  {mesh_*      east  0.30 0.70}
  {s_axil_*    north 0.00 0.28}
  {clk         south 0.28 0.45}
  {clk_reg     south 0.28 0.45}
  {rst_n       south 0.28 0.45}
  {rst_reg_n   south 0.28 0.45}
  {scan_*      south 0.28 0.45}
}
foreach group $pin_groups {
  lassign $group pattern side low high
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    incr count
    set bpins [$bterm getBPins]
    if { [llength $bpins] != 1 } {
      lappend wrong "[$bterm getName] has [llength $bpins] pins"
      continue
    }
    set box   [[lindex $bpins 0] getBBox]
    set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    switch $side {
      west  { set on_edge [expr { [$box xMin] == $die_lx }] }
      east  { set on_edge [expr { [$box xMax] == $die_ux }] }
      north { set on_edge [expr { [$box yMax] == $die_uy }] }
      south { set on_edge [expr { [$box yMin] == $die_ly }] }
    }
    if { $side in {west east} } {
      set where [expr { ([microns $y] - $core_ly) / $height }]
      set layers $west_east_layers
    } else {
      set where [expr { ([microns $x] - $core_lx) / $width }]
      set layers $north_south_layers
    }
    if { !$on_edge || $where < $low || $where > $high || [$layer getName] ni $layers } {
      lappend wrong [format "%s %s at %.3f" [$bterm getName] [$layer getName] $where]
    }
  }
  judge "pins $pattern" [expr { $count > 0 && [llength $wrong] == 0 }] \
    "$count on the $side edge from $low to $high on $layers, off: [lrange $wrong 0 4]"
}

#--------------------------------------------------------------------------
# Layers
#--------------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] eq "SIGNAL" && $level > $top_level } {
        lappend high_pins [$bterm getName]
      }
      if { [$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne $supply_pin_layer } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
judge "pin layers" [expr { [llength $high_pins] == 0 }] \
  "signal pins at most $top_signal_layer, supply pins on $supply_pin_layer, off: [lrange $high_pins 0 4]"

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  if { $net ne "NULL" } {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { ![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [$layer getType] eq "ROUTING" } {
          dict set layers [$layer getName] 1
        }
      }
    }
  }
  set found [lsort [dict keys $layers]]
  judge "supply $name" [expr { $found eq [lsort $supply_layers] }] "grid on $found, target $supply_layers"
}

#--------------------------------------------------------------------------
# Scan
#--------------------------------------------------------------------------

# A pin is on scan_en when buffers alone lead back to the port.
proc on_scan_enable { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        return 1
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set gates 0
set loose_gates {}
set flops 0
set plain_flops {}
set loose_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    incr gates
    if { ![on_scan_enable [$inst findITerm SE]] } {
      lappend loose_gates [$inst getName]
    }
  } elseif { [string match SDF* $master] } {
    incr flops
    if { ![on_scan_enable [$inst findITerm SE]] } {
      lappend loose_flops [$inst getName]
    }
  } elseif { [regexp {^(DFF|DHL|DLL|DFFASR)} $master] } {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
judge "clock gates on scan_en" [expr { $gates > 0 && [llength $loose_gates] == 0 }] \
  "$gates gates, off: [llength $loose_gates] [lrange $loose_gates 0 4]"
judge "scan flops" [expr { $flops > 0 && [llength $plain_flops] == 0 }] \
  "$flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 4]"
judge "scan flops on scan_en" [expr { [llength $loose_flops] == 0 }] \
  "[llength $loose_flops] off [lrange $loose_flops 0 4]"

#--------------------------------------------------------------------------
# Verdict
#--------------------------------------------------------------------------

puts "check_floorplan: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
