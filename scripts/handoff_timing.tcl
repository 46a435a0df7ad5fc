#==========================================================================
# handoff_timing.tcl  Port slacks of the block or of its model
#==========================================================================

# HANDOFF_SIDE block times the netlist with its SPEF. HANDOFF_SIDE model
# links a top that holds one csu instance against the Liberty views alone,
# as a chip top would, with the late view for max and the early view for
# min delays. Both read the same constraints with every port at zero
# delay from its clock pin, no uncertainty and no derate, so that the
# slacks of a port on the two sides agree when the models are right.

source [file dirname [info script]]/handoff_common.tcl

set side    [setting HANDOFF_SIDE]
set corner  [setting HANDOFF_CORNER]
set netlist [setting HANDOFF_NETLIST]
set outline [read_outline [setting HANDOFF_OUTLINE]]
set sdc     [setting HANDOFF_VIEW_SDC $csu_root/constraints/csu_integration.sdc]
set table   [setting HANDOFF_TABLE]
readable $netlist $sdc

set ports [netlist_ports $netlist csu]

#--------------------------------------------------------------------------
# Design
#--------------------------------------------------------------------------

if { $side eq "block" } {
  set parasitics [setting HANDOFF_SPEF]
  readable $parasitics
  read_corner_libraries $corner [dict get $outline vts]
  read_verilog $netlist
  link_design csu
  read_spef $parasitics
} elseif { $side eq "model" } {
  set late_model  [setting HANDOFF_LIB_LATE]
  set early_model [setting HANDOFF_LIB_EARLY]
  readable $late_model $early_model

  # The early view must pair with the late one pin for pin and arc for
  # arc, and the timer says so only in a message.
  read_liberty -max $late_model
  sta::redirect_string_begin
  set status [catch { read_liberty -min $early_model } message]
  set report [string trim [sta::redirect_string_end]]
  if { $status } {
    fail "[file tail $early_model] does not read: $message"
  }
  if { $report ne "" } {
    fail "[file tail $early_model] does not pair with [file tail $late_model]: [lindex [split $report \n] 0]"
  }

  # Every port of the netlist is a pin of each model with the same
  # direction, and neither model has another pin.
  foreach model [list $late_model $early_model] {
    set library [get_libs -quiet [file rootname [file tail $model]]]
    set cell [get_lib_cells -quiet [get_name $library]/csu]
    if { [llength $library] != 1 || [llength $cell] != 1 } {
      fail "[file tail $model] holds no library [file rootname [file tail $model]] with a cell csu"
    }
    set errors {}
    set names {}
    foreach port $ports {
      lassign $port name direction
      dict set names $name 1
      set pin [$cell find_liberty_port $name]
      if { $pin eq "NULL" || $pin eq "" } {
        lappend errors "no pin $name"
      } elseif { [get_property $pin direction] ne $direction } {
        lappend errors "pin $name is [get_property $pin direction], the netlist's port is $direction"
      }
    }
    set iterator [$cell liberty_port_iterator]
    while { [$iterator has_next] } {
      set pin [$iterator next]
      if { [$pin is_pwr_gnd] } {
        continue
      }
      if { [$pin is_bus] } {
        set members [$pin member_iterator]
        while { [$members has_next] } {
          set member [$members next]
          if { ![dict exists $names [$member name]] } {
            lappend errors "pin [$member name] is not a port of the netlist"
          }
        }
        $members finish
      } elseif { ![dict exists $names [$pin name]] } {
        lappend errors "pin [$pin name] is not a port of the netlist"
      }
    }
    $iterator finish
    if { [llength $errors] > 0 } {
      fail "[file tail $model]: [join [lrange $errors 0 9] {; }]"
    }
  }

  # The top names its ports as the block does and wires each straight
  # through, buses whole.
  set buses {}
  foreach port $ports {
    lassign $port name direction
    if { [regexp {^(.+)\[(\d+)\]$} $name -> base bit] } {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set top [file rootname $table]_top.v
  set channel [open $top w]
  puts $channel "module csu_top ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range ""
    if { [llength $bits] > 0 } {
      set bits [lsort -integer $bits]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }]
  puts $channel "  csu u_csu ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design csu_top
} else {
  fail "HANDOFF_SIDE must be block or model, not $side"
}

#--------------------------------------------------------------------------
# Constraints
#--------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
read_sdc $sdc

set_clock_uncertainty 0 [all_clocks]
foreach from {clk clk_reg} {
  foreach to {clk clk_reg} {
    set_clock_uncertainty -setup 0 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold  0 -from [get_clocks $from] -to [get_clocks $to]
  }
}
foreach edge {-early -late} {
  set_timing_derate $edge -cell_delay 1.0
  set_timing_derate $edge -net_delay  1.0
}
set banks [get_lib_cells -quiet */fakeregfile_128x64]
if { [llength $banks] > 0 } {
  set_timing_derate -early -cell_delay 1.0 $banks
  set_timing_derate -late  -cell_delay 1.0 $banks
}

# Zero delay from the clock pin, on each port's own clock. The resets and
# scan_en are left out, because they have no budget against a clock edge.
proc port_clock { name } {
  switch -glob -- $name {
    s_axil_* - scan_in\[15\] - scan_out\[15\] { return clk_reg }
    atom_* - mesh_* - scan_in* - scan_out*    { return clk }
  }
  return ""
}

set compared {}
foreach port $ports {
  lassign $port name direction
  set clock [port_clock $name]
  if { $clock eq "" } {
    continue
  }
  set object [get_ports $name]
  if { $direction eq "input" } {
    set_input_delay -clock $clock 0 $object
  } else {
    set_output_delay -clock $clock 0 $object
  }
  lappend compared [list $name $direction $clock $object]
}

#--------------------------------------------------------------------------
# Slacks
#--------------------------------------------------------------------------

set channel [open $table w]
puts $channel "# $side $corner"
foreach entry $compared {
  lassign $entry name direction clock object
  set period [get_property [get_clocks $clock] period]
  set late   [get_property $object slack_max]
  set early  [get_property $object slack_min]

  # A port whose net reaches no pin inside (the address bits that the
  # register file ignores) has zero slack in the block and no arc in
  # the model. Both sides write it as untimed.
  set pin [sta::get_port_pin_error port $object]
  set connected 0
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    $iterator next
    incr connected
  }
  $iterator finish
  if { $connected <= 1 } {
    set late  INF
    set early INF
  }
  puts $channel [format "port %s %s %s %s %s %s" $name $direction $clock $period $late $early]
}

# Insertion of each clock at the registers, rising edge, early and late
if { $side eq "block" } {
  foreach clock {clk clk_reg} {
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock]
    set report [sta::redirect_string_end]
    if { ![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $report -> early late] } {
      fail "no rising latency of $clock in report_clock_latency"
    }
    puts $channel "clock $clock $early $late"
  }
}
close $channel

puts "PASS  handoff_timing.tcl: [llength $compared] ports of the $side at $corner in [file tail $table]"
