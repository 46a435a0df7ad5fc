#==========================================================================
# cts_post.tcl  Banks on their branches, clk_reg balanced, constraints
#               read again and timing repaired (POST_CTS_TCL)
#==========================================================================

# The flow builds the trees with SKIP_CTS_REPAIR_TIMING = 1 and leaves the
# rest to this hook:
#   1. each bank's clock pins are driven by a copy of its slice's clock
#      gate, placed beside the bank, about 50 ps before the mean of the
#      slice's flops;
#   2. buffers at the root of clk_reg bring its mean insertion to that of
#      clk;
#   3. the constraints are sourced again with clock_tree_built set, so that
#      the port budgets count from the mean arrival of the built trees;
#   4. each scan chain is put in order of falling clock arrival;
#   5. setup and hold are repaired at both corners, and the cells are
#      legalized.

global csu_bank_clocks
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

set ::csu_bank_lead 50.0
set ::csu_balance_cell BUFx4_ASAP7_75t_L

# The bank's two clock pins load 50 fF, four times a flop row's share, so
# its gate copy is the four-drive ICG.
set ::csu_bank_gate ICGx4

#--------------------------------------------------------------------------
# Arrivals
#--------------------------------------------------------------------------

# Rising arrival of a pin in ps at the slow corner (the only corner when
# one is loaded), the mean of early and late.
proc csu_arrival { pin } {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set value ""
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      if { $value eq "" || $corner eq "slow" } {
        set value $time
      }
    }
  }
  if { $value eq "" } {
    return ""
  }
  return [expr { $value * 1e12 }]
}

proc csu_centre_um { inst pin } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]]
}

proc csu_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc csu_mean_insertion { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { [dict exists $means slow] } {
    return [expr { [dict get $means slow] * 1e12 }]
  }
  return [expr { [lindex [dict values $means] 0] * 1e12 }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

#--------------------------------------------------------------------------
# Buffers
#--------------------------------------------------------------------------

# A buffer from net to the given input pins, placed at x y (um). Built in
# odb, because insert_buffer leaves the parasitics estimate inconsistent.
proc csu_buffer_pins { net iterms name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::csu_balance_cell]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set units [$block getDbUnitsPerMicron]
  $buffer setLocation [expr { round($x * $units) }] [expr { round($y * $units) }]
  $buffer setPlacementStatus PLACED
  return $output
}

#--------------------------------------------------------------------------
# 1. Banks on their slice's branch
#--------------------------------------------------------------------------

# The branch is every net below the slice's clock net, through clock
# buffers and inverters. Its sinks are the flop clock pins.
proc csu_branch { root } {
  set nets [list $root]
  set sinks {}
  set todo [list $root]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend nets [$out getNet]
            lappend todo [$out getNet]
          }
        }
      } elseif { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

proc csu_iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set banks {}
foreach entry $csu_bank_clocks {
  lassign $entry inst_name pin net_name
  dict lappend banks $inst_name [list $pin $net_name]
}

dict for {inst_name pins} $banks {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  lassign [csu_branch $root] nets sinks
  set arrivals {}
  foreach sink $sinks {
    set time [csu_arrival [csu_iterm_pin $sink]]
    if { $time ne "" } {
      lappend arrivals $time
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 921 "bank $inst_name: no clocked flop on its branch"
  }
  set flops [csu_mean $arrivals]

  # The slice's gate sits among its flops, often far from the bank, and
  # its output reaches the bank late through a long wire. A copy of the
  # gate beside the bank, on the same clock, enable and test enable, drives
  # both pins instead, and buffers behind it take up what is more than the
  # lead.
  set gate ""
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    utl::error FLW 923 "bank $inst_name: its clock net is not driven by a clock gate"
  }
  set master [[ord::get_db] findMaster [regsub {^ICGx[0-9]+} [[$gate getMaster] getName] $::csu_bank_gate]]
  set copy [odb::dbInst_create $block $master "csu_bank_gate_[$inst getId]"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "csu_bank_gate_[$inst getId]_net"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  set iterms {}
  foreach item $pins {
    set iterm [$inst findITerm [lindex $item 0]]
    $iterm connect $net
    lappend iterms $iterm
  }
  lassign [csu_centre_um $inst wclk] x y
  $copy setLocation [expr { round($x * $units) }] [expr { round($y * $units) }]
  $copy setPlacementStatus PLACED
  estimate_parasitics -placement
  set added 0
  set bank_time [csu_arrival [get_pins "$inst_name/wclk"]]
  set step 20.0
  while { $flops - $bank_time - $::csu_bank_lead > $step / 2.0 && $added < 8 } {
    set net [csu_buffer_pins $net $iterms "csu_bank_clock_${added}_[$inst getId]" $x $y]
    estimate_parasitics -placement
    set before $bank_time
    set bank_time [csu_arrival [get_pins "$inst_name/wclk"]]
    set step [expr { max($bank_time - $before, 1.0) }]
    incr added
  }
  puts [format "CTS: bank %s on a gate copy and %d buffers from %s: flops %.1f ps (%d), bank %.1f ps, lead %.1f ps" \
    $inst_name $added [$root getName] $flops [llength $arrivals] $bank_time [expr { $flops - $bank_time }]]
}

#--------------------------------------------------------------------------
# 2. clk_reg balanced to the mean insertion of clk
#--------------------------------------------------------------------------

set ::clock_tree_built 1
set core_insertion [csu_mean_insertion clk]
set reg_insertion  [csu_mean_insertion clk_reg]
puts [format "CTS: mean insertion clk %.1f ps, clk_reg %.1f ps" $core_insertion $reg_insertion]

# Each buffer goes between the port and the tree, next to the port.
set port [$block findBTerm clk_reg]
set box  [$port getBBox]
set x    [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
set y    [expr { [$box yMax] / double($units) + 2.0 }]
set added 0
set step  20.0
while { $core_insertion - $reg_insertion > $step / 2.0 && $added < 40 } {
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  csu_buffer_pins $net $loads csu_clk_reg_balance_$added $x $y
  estimate_parasitics -placement
  set before $reg_insertion
  set reg_insertion [csu_mean_insertion clk_reg]
  set step [expr { $reg_insertion - $before }]
  if { $step <= 0 } {
    utl::error FLW 922 "a balance buffer on clk_reg added no delay"
  }
  incr added
}
puts [format "CTS: %d buffers at the root of clk_reg, mean insertion now %.1f ps against %.1f ps" \
  $added $reg_insertion $core_insertion]

#--------------------------------------------------------------------------
# 3. Constraints against the built trees
#--------------------------------------------------------------------------

source $::env(CSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency

#--------------------------------------------------------------------------
# 4. Scan chains in order of clock arrival
#--------------------------------------------------------------------------

source $::env(CSU_FLOW)/scan_reorder.tcl

#--------------------------------------------------------------------------
# 5. Repair and legalization
#--------------------------------------------------------------------------

repair_timing_helper
global_connect

set result [catch { detailed_placement } msg]
if { $result != 0 } {
  save_progress 4_1_error
  error "Detailed placement failed after repair: $msg"
}
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
