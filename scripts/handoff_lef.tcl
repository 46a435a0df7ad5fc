#==========================================================================
# handoff_lef.tcl  Read-back of the csu abstract
#==========================================================================

source [file dirname [info script]]/handoff_common.tcl

set abstract [setting HANDOFF_LEF]
set netlist  [setting HANDOFF_NETLIST]
set outline  [read_outline [setting HANDOFF_OUTLINE]]
set tech_lef [setting HANDOFF_TECH_LEF $platform/lef/asap7_tech_1x_201209.lef]
readable $abstract $tech_lef

read_lef -tech $tech_lef
read_lef -library $abstract
set master [[ord::get_db] findMaster csu]
if { $master eq "NULL" } {
  fail "$abstract has no macro csu"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set errors {}

#--------------------------------------------------------------------------
# Outline
#--------------------------------------------------------------------------

lassign [dict get $outline die] die_lx die_ly die_ux die_uy
set width  [expr { round(($die_ux - $die_lx) * $units) }]
set height [expr { round(($die_uy - $die_ly) * $units) }]
if { [$master getType] ne "BLOCK" } {
  lappend errors "class is [$master getType], not BLOCK"
}
if { [$master getWidth] != $width || [$master getHeight] != $height } {
  lappend errors [format "size %.3f x %.3f um, the die is %.3f x %.3f um" \
    [expr { [$master getWidth] / double($units) }] [expr { [$master getHeight] / double($units) }] \
    [expr { $width / double($units) }] [expr { $height / double($units) }]]
}

#--------------------------------------------------------------------------
# Signal pins
#--------------------------------------------------------------------------

# A pin lies on the edge of its group, on one of that edge's layers.
proc box_sides { box width height } {
  set sides {}
  if { [$box xMin] <= 0 }       { lappend sides west }
  if { [$box xMax] >= $width }  { lappend sides east }
  if { [$box yMin] <= 0 }       { lappend sides south }
  if { [$box yMax] >= $height } { lappend sides north }
  return $sides
}

set expected {}
foreach port [netlist_ports $netlist csu] {
  dict set expected [lindex $port 0] [lindex $port 1]
}

set found {}
set supplies {}
set counts {west 0 east 0 north 0 south 0}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if { $type in {POWER GROUND} } {
    dict set supplies $name $mterm
    continue
  }
  dict set found $name 1
  if { ![dict exists $expected $name] } {
    lappend errors "pin $name is not a port of the netlist"
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if { $direction ne [dict get $expected $name] } {
    lappend errors "pin $name is $direction in the abstract, [dict get $expected $name] in the netlist"
  }
  set side [port_side $name]
  if { $side eq "" } {
    lappend errors "pin $name belongs to no edge"
    continue
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if { $layer ni [side_layers $side] } {
        lappend errors "pin $name is on $layer, not on [join [side_layers $side] { or }]"
      }
      if { $side ni [box_sides $box $width $height] } {
        lappend errors "pin $name does not reach the $side edge"
      }
    }
  }
  if { $shapes == 0 } {
    lappend errors "pin $name has no shape"
  }
  dict incr counts $side
}
dict for {name direction} $expected {
  if { ![dict exists $found $name] } {
    lappend errors "port $name of the netlist has no pin"
  }
}

#--------------------------------------------------------------------------
# Supply pins
#--------------------------------------------------------------------------

set straps {}
foreach {name type} {VDD POWER VSS GROUND} {
  if { ![dict exists $supplies $name] } {
    lappend errors "no supply pin $name"
    continue
  }
  set mterm [dict get $supplies $name]
  if { [$mterm getSigType] ne $type } {
    lappend errors "$name is [$mterm getSigType], not $type"
  }
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { $layer ne "M9" } {
        lappend errors "$name has a shape on $layer, not on M9"
      }
      incr count
    }
  }
  if { $count == 0 } {
    lappend errors "$name has no shape"
  }
  dict set straps $name $count
}
foreach name [dict keys $supplies] {
  if { $name ni {VDD VSS} } {
    lappend errors "unexpected supply pin $name"
  }
}

#--------------------------------------------------------------------------
# Obstructions
#--------------------------------------------------------------------------

# Signals route on M1 to M7, so each of them must be blocked over the
# whole block. M8 holds the block's mesh and may be blocked too, and M9
# must be left to the supply pins.
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer eq "NULL" } {
    continue
  }
  set name [$layer getName]
  set area [expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) }]
  dict set blocked $name [expr { [dict exists $blocked $name] ? [dict get $blocked $name] + $area : $area }]
}
set whole [expr { double($width) * $height }]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { ![dict exists $blocked $layer] } {
    lappend errors "no obstruction on $layer"
  } elseif { [dict get $blocked $layer] < 0.9 * $whole } {
    lappend errors [format "the obstruction on %s covers %.0f%% of the block" $layer \
      [expr { 100.0 * [dict get $blocked $layer] / $whole }]]
  }
}
if { [dict exists $blocked M9] } {
  lappend errors "obstruction on M9 over the supply pins"
}

#--------------------------------------------------------------------------
# Verdict
#--------------------------------------------------------------------------

puts [format "abstract    %s, %.3f x %.3f um" $abstract [expr { $width / double($units) }] [expr { $height / double($units) }]]
puts [format "pins        %d signal (west %d, east %d, north %d, south %d), netlist %d" \
  [dict size $found] [dict get $counts west] [dict get $counts east] [dict get $counts north] \
  [dict get $counts south] [dict size $expected]]
puts "supply      [join [lmap {name count} $straps { format "%s %d shapes on M9" $name $count }] {, }]"
puts "obstructed  [join [lsort [dict keys $blocked]] { }]"

if { [llength $errors] > 0 } {
  foreach error [lrange $errors 0 19] {
    puts "  $error"
  }
  if { [llength $errors] > 20 } {
    puts "  ... [expr { [llength $errors] - 20 }] more"
  }
  fail "[llength $errors] faults in [file tail $abstract]"
}
puts "PASS  handoff_lef.tcl: [file tail $abstract] matches the netlist, edges, M9 supplies and M1 to M7 obstructions"
