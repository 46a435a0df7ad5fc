#==========================================================================
# eco.tcl  Timing and electrical repair on the routed database
#==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CSU_ROOT)/flow/eco_route.tcl

set input  [expr { [env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT)
                                                          : "$::env(RESULTS_DIR)/6_final.odb" }]
set input_spef [expr { [env_var_exists_and_non_empty ECO_INPUT_SPEF] ? $::env(ECO_INPUT_SPEF)
                                                                : "[file rootname $input].spef" }]
set name   [expr { [env_var_exists_and_non_empty ECO_NAME] ? $::env(ECO_NAME) : "7_eco" }]
set stem   $::env(RESULTS_DIR)/$name
set report $::env(REPORTS_DIR)/$name
set outputs [lmap extension {odb v sdc def spef} { string cat $stem . $extension }]

# A failed run must not leave the files of an earlier one behind.
file delete -force {*}$outputs $stem-failed.odb $report.rpt
set_thread_count $::env(NUM_CORES)

#--------------------------------------------------------------------------
# Database, libraries and timing
#--------------------------------------------------------------------------

eco_read_design $input
eco_read_timing $input_spef $::env(ECO_SDC)
set block [ord::get_db_block]

violations ${report}_before.rpt
set before [figures]

#--------------------------------------------------------------------------
# Threshold swap
#--------------------------------------------------------------------------

# A setup miss is first repaired by swapping LVT cells on the failing paths
# to their SLVT twins. The two cells of a pair have the same size and the
# same pin shapes (the kit's cell LEFs differ in the threshold implant
# only), so the swap keeps every place and wire, and the flow's extraction
# stays valid. Only combinational cells of the data paths are swapped: no
# register, clock gate or cell on a clock net, so no clock arrival moves.
# A cell is swapped only where its pins keep at least ECO_HOLD_GUARD of
# hold slack before and after the swap, and the swap is undone otherwise.
# Swaps go on, a few paths at a time, until the worst setup slack of every
# corner reaches ECO_SETUP_MARGIN or no path offers another swap.

proc pin_boxes { master } {
  set result {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend result [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $result]
}

# The SLVT twin of an LVT master, or "" where none has the same footprint
proc slvt_twin { master } {
  set name [$master getName]
  if { ![regexp {^(.*)_ASAP7_75t_L$} $name -> base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $twin eq "NULL" || [get_lib_cells -quiet */${base}_ASAP7_75t_SL] eq "" } {
    return ""
  }
  if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
       || [pin_boxes $twin] ne [pin_boxes $master] } {
    return ""
  }
  return $twin
}

proc worst_setup { } {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr { min($worst, [sta::worst_slack -scene $corner -max]) }]
  }
  return $worst
}

# Least hold slack over the pins of an instance (ps)
proc hold_slack { instance } {
  set worst 1e30
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

# Whether an instance may be swapped: combinational, on no clock net
proc swappable { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master getType] ne "CORE" } {
    return 0
  }
  if { [regexp {^(ICG|DFF|DHL|DLL|SDF|ASYNC|TIE)} [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 0
    }
  }
  return 1
}

proc vt_swap { margin guard report_file } {
  set swaps  {}
  set undone 0
  set tried  {}
  set channel [open $report_file w]
  puts $channel "# Threshold swaps of the ECO stage: instance, from, to, setup slack before (ps)"
  for { set round 1 } { $round <= 200 } { incr round } {
    set worst [worst_setup]
    if { $worst >= $margin } {
      break
    }
    # The worst paths, one per endpoint; their cells not yet tried
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        set instance [get_cells -of_objects $pin]
        set inst_name [get_full_name $instance]
        if { [dict exists $tried $inst_name] || [dict exists $candidates $inst_name] } {
          continue
        }
        if { ![swappable [sta::sta_to_db_inst $instance]] } {
          dict set tried $inst_name 1
          continue
        }
        dict set candidates $inst_name [list $instance [get_property $path_end slack]]
      }
    }
    if { [dict size $candidates] == 0 } {
      break
    }
    set this_round {}
    dict for {inst_name candidate} $candidates {
      lassign $candidate instance slack
      dict set tried $inst_name 1
      set master [[sta::sta_to_db_inst $instance] getMaster]
      set twin   [slvt_twin $master]
      if { $twin eq "" || [hold_slack $instance] < $guard } {
        continue
      }
      replace_cell $instance [lindex [get_lib_cells */[$twin getName]] 0]
      lappend this_round [list $instance $inst_name [$master getName] [$twin getName] $slack]
    }
    # Undo a swap that leaves a pin short of the hold guard
    foreach swap $this_round {
      lassign $swap instance inst_name from to slack
      if { [hold_slack $instance] < $guard } {
        replace_cell $instance [lindex [get_lib_cells */$from] 0]
        incr undone
      } else {
        lappend swaps [lrange $swap 1 end]
        puts $channel [format "%s %s %s %.2f" $inst_name $from $to $slack]
      }
    }
  }
  puts $channel [format "# %d swaps kept, %d undone, worst setup slack %.2f ps" \
                   [llength $swaps] $undone [worst_setup]]
  close $channel
  utl::info FLW 969 [format "ECO: %d cells swapped to SLVT, %d swaps undone for hold, worst setup slack %.2f ps" \
                       [llength $swaps] $undone [worst_setup]]
  return [llength $swaps]
}


#--------------------------------------------------------------------------
# Delay-cell swap
#--------------------------------------------------------------------------

# A hold miss is first repaired by swapping a BUFx2 or BUFx3 of the failing
# path to the kit's delay cell of the same size (HB2xp67, HB3xp67). The
# delay cell's input pin covers the buffer's, but its output pin keeps
# only the buffer's right-hand bar, so a swap is made only where every M1
# via of the output net inside the cell lands on the delay cell's own
# output pin. The wires then stay as routed. A swap is kept only where the
# cell's pins keep ECO_SETUP_MARGIN of setup slack. Swaps go on until the
# worst hold slack of every corner reaches ECO_HOLD_MARGIN.

proc delay_twin { master } {
  if { ![regexp {^BUFx([23])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt] } {
    return ""
  }
  set twin [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_$vt]
  if { $twin eq "NULL" || [get_lib_cells -quiet */[$twin getName]] eq "" } {
    return ""
  }
  if { [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  return $twin
}

# Whether every M1 via of the output net inside the instance lands on the
# twin's output pin at the instance's place and orientation
proc vias_fit { inst twin } {
  set wire [[[$inst findITerm Y] getNet] getWire]
  set orient [$inst getOrient]
  if { $wire eq "NULL" || $orient ni {R0 MX} } {
    return 0
  }
  set box [$inst getBBox]
  set height [expr { [$box yMax] - [$box yMin] }]
  set rects {}
  foreach mpin [[$twin findMTerm Y] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [[$shape getTechLayer] getName] ne "M1" } {
        continue
      }
      set low  [$shape yMin]
      set high [$shape yMax]
      if { $orient eq "MX" } {
        set low  [expr { $height - [$shape yMax] }]
        set high [expr { $height - [$shape yMin] }]
      }
      lappend rects [list [expr { [$box xMin] + [$shape xMin] }] [expr { [$box yMin] + $low }] \
                          [expr { [$box xMin] + [$shape xMax] }] [expr { [$box yMin] + $high }]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set inside 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      continue
    }
    if { $op != $::odb::dbWireDecoder_TECH_VIA || [llength $point] != 2
         || [[[$decoder getTechVia] getBottomLayer] getName] ne "M1" } {
      continue
    }
    lassign $point x y
    if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } {
      continue
    }
    incr inside
    set fits 0
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set fits 1
      }
    }
    if { !$fits } {
      return 0
    }
  }
  return [expr { $inside > 0 }]
}

proc worst_hold { } {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set worst [expr { min($worst, [sta::worst_slack -scene $corner -min]) }]
  }
  return $worst
}

# Least setup slack over the pins of an instance (ps)
proc setup_slack { instance } {
  set worst 1e30
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack) }]
    }
  }
  return $worst
}

proc delay_swap { margin setup_margin report_file } {
  set swaps {}
  set tried {}
  set channel [open $report_file w]
  puts $channel "# Delay-cell swaps of the ECO stage: instance, from, to, hold slack before (ps)"
  for { set round 1 } { $round <= 50 } { incr round } {
    if { [worst_hold] >= $margin } {
      break
    }
    set this_round 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        set instance [get_cells -of_objects $pin]
        set inst_name [get_full_name $instance]
        if { [dict exists $tried $inst_name] } {
          continue
        }
        dict set tried $inst_name 1
        set inst [sta::sta_to_db_inst $instance]
        if { ![swappable $inst] } {
          continue
        }
        set master [$inst getMaster]
        set twin [delay_twin $master]
        if { $twin eq "" || ![vias_fit $inst $twin] } {
          continue
        }
        set slack [get_property $path_end slack]
        replace_cell $instance [lindex [get_lib_cells */[$twin getName]] 0]
        if { [setup_slack $instance] < $setup_margin } {
          replace_cell $instance [lindex [get_lib_cells */[$master getName]] 0]
          continue
        }
        lappend swaps [list $inst_name [$master getName] [$twin getName]]
        puts $channel [format "%s %s %s %.2f" $inst_name [$master getName] [$twin getName] $slack]
        incr this_round
        break
      }
    }
    if { $this_round == 0 } {
      break
    }
  }
  puts $channel [format "# %d swaps, worst hold slack %.2f ps" [llength $swaps] [worst_hold]]
  close $channel
  utl::info FLW 968 [format "ECO: %d buffers swapped to delay cells, worst hold slack %.2f ps" \
                       [llength $swaps] [worst_hold]]
  return [llength $swaps]
}

# ECO_SWAP=0 leaves the repair to placement and routing alone (eco-fault).
set swapped 0
if { $::env(ECO_SWAP) && [worst_setup] < $::env(ECO_SETUP_MARGIN) } {
  set swapped [vt_swap $::env(ECO_SETUP_MARGIN) \
                       $::env(ECO_HOLD_GUARD) ${report}_swaps.rpt]
  violations ${report}_swapped.rpt
}

if { $::env(ECO_SWAP) && [worst_hold] < $::env(ECO_HOLD_MARGIN) } {
  incr swapped [delay_swap $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) ${report}_delay_swaps.rpt]
  violations ${report}_swapped.rpt
}
set after_swap [figures]

# Repair runs on what the extraction shows: a negative slack at either
# corner, or a slew, capacitance or fanout violation. Otherwise the routed
# database is kept as it is, because repair on an estimate would change
# cells that meet their limits.
set needed 0
foreach corner $::env(CORNERS) {
  if { [dict get $after_swap "setup slack, $corner"] < 0 || [dict get $after_swap "hold slack, $corner"] < 0 } {
    set needed 1
  }
}
foreach item {"max slew violations" "max capacitance violations" "max fanout violations"} {
  if { [dict get $after_swap $item] > 0 } {
    set needed 1
  }
}
set estimated {}
set added    0
set resized  0
set removed  0
set rerouted 0
if { !$needed } {
  utl::info FLW 979 "ECO: after $swapped threshold swaps no negative slack and no limit violation on the extracted parasitics, nothing to place or route"
}

if { $needed } {
  #--------------------------------------------------------------------------
  # Repair
  #--------------------------------------------------------------------------

  # Repair works on its own estimate, because on a routed block without one
  # the resizer fails to rebuffer (RSZ-0074). The fillers go first, as their
  # removal after the estimate stops the resizer (EST-0104). The table shows
  # what the estimate gave.
  remove_fillers
  estimate_parasitics -placement
  set estimated [figures]
  set start [eco_snapshot]

  # Global routing takes a routed net's wires as its route, and on some nets
  # that route misses a pin, which stops the resizer (RSZ-0074). The wires
  # are detached during repair, so that it reads the guides, and go back to
  # the nets that keep their pins and guides.
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire ne "NULL" } {
      dict set wires [$net getName] $wire
      $wire detach
    }
  }
  global_route -start_incremental

  # Repair at both corners
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing_helper -setup
  repair_timing_helper -hold

  #--------------------------------------------------------------------------
  # Placement and routing
  #--------------------------------------------------------------------------

  eco_place $start
  lassign [eco_route $start $report $wires] added resized removed rerouted
}

#--------------------------------------------------------------------------
# Fill, supply and results
#--------------------------------------------------------------------------

lassign [eco_finish $stem $report $needed] after antennas

#--------------------------------------------------------------------------
# Figures
#--------------------------------------------------------------------------

# Before, swapped and after are extracted. The estimate is what placement
# and routing repair started from, n/a where it did not run.
set table [format "%-30s %10s %10s %10s %10s" "$name (ps)" before swapped estimate after]
foreach {item value} $before {
  set columns [list $value [dict get $after_swap $item]]
  lappend columns [expr { [dict size $estimated] ? [dict get $estimated $item] : "n/a" }]
  lappend columns [dict get $after $item]
  set line [format "%-30s" $item]
  foreach column $columns {
    if { ![string is double -strict $column] } {
      append line [format " %10s" $column]
    } elseif { [string is integer -strict $value] } {
      append line [format " %10d" $column]
    } else {
      append line [format " %10.1f" $column]
    }
  }
  append table \n $line
}
append table \n [format "%-30s %10s %10s %10s %10d" "antenna violations" "" "" "" $antennas]
append table \n [format "%-30s %10s %10d %10s %10s" "cells swapped to SLVT" "" $swapped "" ""]
append table \n [format "%-30s %10s %10s %10s %10s" "cells added, resized, removed" "" "" "" "$added, $resized, $removed"]
puts $table
set channel [open $report.rpt w]
puts $channel $table
close $channel

foreach file $outputs {
  if { ![file exists $file] || [file size $file] == 0 } {
    utl::error FLW 975 "ECO: $file was not written"
  }
}
