#==========================================================================
# eco_route.tcl  Shared steps of the ECOs on a routed database
#==========================================================================

# Sourced by flow/eco.tcl (release 1.1's ECO stage) and by
# eco/revision/eco.tcl (release 1.2), so that both place and route their
# changes with one procedure.

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

#--------------------------------------------------------------------------
# Database, libraries and timing
#--------------------------------------------------------------------------

proc eco_read_design { input } {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $input

  if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
    source $::env(FASTROUTE_TCL)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# The kit has one rule set, so every corner reads the same SPEF. Each read
# names its corner, because a single read leaves the other corners without
# it.
proc read_parasitics { spef } {
  if { ![file exists $spef] } {
    utl::error FLW 977 "ECO: $spef not found"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The input is judged on the flow's own extraction of it. Extracting here
# would leave wires that detailed routing later reads as broken (DRT-0206).
# The constraints are read between two reads of the SPEF. The port budgets
# then count from the built trees' mean arrival on extracted wires, and
# the port loads that the constraints set are timed.
proc eco_read_timing { spef sdc } {
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}

# Worst slack, limit violations and cell count
proc figures { } {
  set result {}
  foreach corner $::env(CORNERS) {
    dict set result "setup slack, $corner" [sta::worst_slack -scene $corner -max]
    dict set result "hold slack, $corner"  [sta::worst_slack -scene $corner -min]
  }
  dict set result "setup TNS"                  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  dict set result "hold TNS"                   [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  dict set result "setup endpoints failing"    [sta::endpoint_violation_count max]
  dict set result "hold endpoints failing"     [sta::endpoint_violation_count min]
  dict set result "max slew violations"        [sta::max_slew_violation_count]
  dict set result "max capacitance violations" [sta::max_capacitance_violation_count]
  dict set result "max fanout violations"      [sta::max_fanout_violation_count]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      incr cells
    }
  }
  dict set result "cells without fill"         $cells
  return $result
}

# Violating pins and worst paths of each corner. The violation reports
# come before any fanout count, which crashes (signal 11) in a session
# that has not reported fanout yet.
proc violations { file } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format full_clock_expanded >> $file
    report_checks -path_delay min -scenes $corner -format full_clock_expanded >> $file
  }
}

#--------------------------------------------------------------------------
# State before the change
#--------------------------------------------------------------------------

# Master, place and orientation of every cell, and the pins and guides of
# every signal net, so that changed cells and nets can be found
proc eco_snapshot { } {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [dict create cells $cells nets [net_state]]
}

proc net_state { } {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend items [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set result [$net getName] [lsort $items]
  }
  return $result
}

# Cells added, resized and removed since the snapshot, fill aside
proc eco_cell_changes { snapshot } {
  set block  [ord::get_db_block]
  set before [dict get $snapshot cells]
  set added   {}
  set resized {}
  set kept    {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getMaster] ne "NULL" && [[$inst getMaster] isFiller] } {
      continue
    }
    if { ![dict exists $before $name] } {
      lappend added $inst
    } elseif { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      lappend resized $inst
    } else {
      lappend kept $name
    }
  }
  set removed 0
  dict for {name cell} $before {
    if { [$block findInst $name] eq "NULL" } {
      set master [[ord::get_db] findMaster [lindex $cell 0]]
      if { $master eq "NULL" || ![$master isFiller] } {
        incr removed
      }
    }
  }
  return [list $added $resized $removed]
}

#--------------------------------------------------------------------------
# Placement of new and resized cells
#--------------------------------------------------------------------------

# Every other cell is locked, so that it keeps its place and its wires.
# Where the gaps are too few, the neighbours move as well; their nets are
# then rerouted with the rest.
proc eco_place { snapshot } {
  lassign [eco_cell_changes $snapshot] added resized removed
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $inst ni $added && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set crowded [catch { detailed_placement } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $crowded } {
    utl::warn FLW 978 "ECO: legalization among locked cells failed ($message), neighbours may move"
    detailed_placement
  }
  check_placement -verbose
}

#--------------------------------------------------------------------------
# Routing of changed nets
#--------------------------------------------------------------------------

# Detailed routing, with the flow's own arguments
proc eco_route_arguments { report } {
  set arguments [list -output_drc ${report}_drc.rpt -verbose 1]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $arguments
}

# On a routed block, detailed_route can stop with DRT-1231 on the pins of
# nets that the change did not touch. Their wires are destroyed as well,
# and the route is run once more.
proc eco_detailed_route { arguments } {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$arguments } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set lines [regexp -all -line -inline {^.*DRT-1231.*$} "$log\n$message"]
  if { [llength $lines] == 0 } {
    error $message
  }
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s(),']+} [join $lines]] {
    set iterm [$block findITerm $word]
    set net   [$block findNet $word]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
    }
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      dict set nets [$net getName] [$net getWire]
    }
  }
  if { [dict size $nets] == 0 } {
    error "DRT-1231 names no routed pin or net of the design: $message"
  }
  dict for {net_name wire} $nets {
    odb::dbWire_destroy $wire
  }
  utl::warn FLW 971 "DRT-1231: wires of [dict size $nets] more nets destroyed, routing again"
  detailed_route {*}$arguments
}

# Ends the incremental global route, destroys the wires of every net whose
# pins or guides changed, keeps the rest, and routes. Wires detached by
# the caller (a dict of net name and wire) go back to the nets that kept
# their pins and guides.
proc eco_route { snapshot report { detached {} } } {
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_report_file ${report}_congestion.rpt

  set before [dict get $snapshot nets]
  set after  [net_state]
  set changed {}
  dict for {net_name items} $after {
    if { ![dict exists $before $net_name] || [dict get $before $net_name] ne $items } {
      lappend changed $net_name
    }
  }
  set kept 0
  set destroyed 0
  dict for {net_name wire} $detached {
    set net [$block findNet $net_name]
    if { $net ne "NULL" && $net_name ni $changed } {
      $wire attach $net
      incr kept
    } else {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  foreach net_name $changed {
    set net [$block findNet $net_name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }

  set channel [open ${report}_nets.rpt w]
  puts $channel "# Nets of the ECO: changed (pins or guides), wires destroyed and kept"
  foreach net_name [lsort $changed] {
    puts $channel "changed $net_name"
  }
  puts $channel "# [llength $changed] changed, $destroyed wires destroyed, $kept detached wires kept"
  close $channel

  lassign [eco_cell_changes $snapshot] added resized removed
  utl::info FLW 970 "ECO: [llength $added] cells added, [llength $resized] resized, $removed removed, [llength $changed] nets to route"
  if { [llength $added] + [llength $resized] + $removed + [llength $changed] == 0 } {
    utl::info FLW 972 "ECO: nothing to route, the routing is kept as read"
    return [list 0 0 0 0]
  }

  # Detailed routing rips up and reroutes every net that carries a
  # non-default rule, changed or not. On this block those are the clock
  # tree's 186 trunk nets, and rerouted among fixed neighbours they kept
  # hundreds of spacing violations at their buffers' pins (run R11). The
  # rules of unchanged nets are taken off for the route, so that their
  # wires stay as routed, and put back after it. New cells get their
  # supply pins first.
  global_connect
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && [$net getName] ni $changed } {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 976 "ECO: non-default rules of [dict size $rules] unchanged nets taken off for the route"

  set arguments [eco_route_arguments $report]
  eco_detailed_route $arguments
  set violations [drt::detailed_route_num_drvs]

  # Rerouted nets can break antenna rules again.
  set rounds 0
  while { $violations == 0 && [check_antennas] > 0 && $rounds < 3 } {
    repair_antennas
    detailed_route {*}$arguments
    set violations [drt::detailed_route_num_drvs]
    incr rounds
  }
  dict for {net_name rule} $rules {
    [$block findNet $net_name] setNonDefaultRule $rule
  }
  if { $violations > 0 } {
    write_db $::env(RESULTS_DIR)/[file tail $report]-failed.odb
    utl::error FLW 973 "ECO: detailed routing left $violations violations (${report}_drc.rpt)"
  }
  return [list [llength $added] [llength $resized] $removed [llength $changed]]
}

#--------------------------------------------------------------------------
# Fill, supply and results
#--------------------------------------------------------------------------

# Writes the database, constraints, netlist and DEF, then extracts the
# result and times it. Returns its figures and antenna violations.
proc eco_finish { stem report refill } {
  if { $refill } {
    filler_placement $::env(FILL_CELLS)
    check_placement
  }
  global_connect

  if { ![design_is_routed -verbose] } {
    write_db $stem-failed.odb
    utl::error FLW 974 "ECO: the design has unrouted nets"
  }
  set antennas [check_antennas -report_file ${report}_antennas.rpt]

  # The files are written before extraction, which changes the wires in a
  # way that a later routing run reads as broken (DRT-0206).
  write_db $stem.odb
  write_sdc -no_timestamp $stem.sdc
  write_verilog -remove_cells [find_physical_only_masters] $stem.v
  deleteRoutingObstructions
  write_def $stem.def

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  read_parasitics $stem.spef
  violations ${report}_after.rpt
  return [list [figures] $antennas]
}
