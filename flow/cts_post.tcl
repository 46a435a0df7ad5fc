#==========================================================================
# cts_post.tcl  Clock branches balanced and timing repaired
#==========================================================================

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
proc csu_buffer_pins { net iterms name x y { cell "" } } {
  set block [ord::get_db_block]
  if { $cell eq "" } {
    set cell $::csu_balance_cell
  }
  set master [[ord::get_db] findMaster $cell]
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
# Branches
#--------------------------------------------------------------------------

# A branch is every net below a clock net, through clock buffers and
# inverters. Its sinks are the flop clock pins.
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
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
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

#--------------------------------------------------------------------------
# Tree buffers downsized
#--------------------------------------------------------------------------

# The tree builder sizes every level for the longest segment of the tree,
# and its buffers' own power was a sixth of the block's in release 1.0.
# Each tree buffer takes the smallest size whose output slew at SS stays
# within CSU_TREE_SLEW, leaves first, so that an upper buffer is judged
# with its final loads. The balancing below takes up the added delay.
set ::csu_tree_sizes $::env(CSU_TREE_SIZES)
set ::csu_tree_slew  $::env(CSU_TREE_SLEW)

proc csu_output_slew { inst } {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set worst [expr { max($worst, [get_property [csu_iterm_pin $iterm] slew_max]) }]
    }
  }
  return $worst
}

proc csu_drives_register { inst } {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      return 1
    }
  }
  return 0
}

if { [llength $::csu_tree_sizes] > 0 } {
  set leaves {}
  set inner {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    if { [csu_drives_register $inst] } {
      lappend leaves $inst
    } else {
      lappend inner $inst
    }
  }
  set resized {}
  foreach inst [concat $leaves $inner] {
    set original [$inst getMaster]
    foreach size $::csu_tree_sizes {
      set master [[ord::get_db] findMaster $size]
      if { [$master getWidth] >= [$original getWidth] } {
        break
      }
      $inst swapMaster $master
      if { [csu_output_slew $inst] <= $::csu_tree_slew } {
        break
      }
      $inst swapMaster $original
    }
    dict incr resized [[$inst getMaster] getName]
  }
  puts "CTS: [llength $leaves] leaf and [llength $inner] inner tree buffers, now $resized"
  estimate_parasitics -placement
}

#--------------------------------------------------------------------------
# Gated branches balanced
#--------------------------------------------------------------------------

# The tree builder balances each gated net on its own, so the means of the
# gated branches spread over 70 ps in release 1.0 and hold repair paid for
# the spread with buffers between branches. Each branch whose mean lies
# below the latest branch of its clock gets a chain of small buffers in
# front of its gate's clock pin. The ungated registers of a clock form one
# branch, rooted at the input of the first buffer of their tree.
set ::csu_delay_cell     $::env(CSU_BALANCE_CELL)
set ::csu_balance_floor  $::env(CSU_BALANCE_FLOOR)
set ::csu_delay_count    0

# Root pin, sinks and clock of every branch, keyed by the root's instance
proc csu_branch_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if { $net == "NULL" } {
      continue
    }
    lassign [csu_branch $net] nets sinks
    if { [llength $sinks] > 0 } {
      dict set roots [$inst getName] [list [$inst findITerm CLK] $sinks]
    }
  }
  foreach clock {clk clk_reg} {
    set net [$block findNet ${clock}_regs]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        lassign [csu_branch $net] nets sinks
        dict set roots [$driver getName] [list [$driver findITerm A] $sinks]
      }
    }
  }
  return $roots
}

# Slow-corner arrival (ps) and clock of every register clock pin
proc csu_all_arrivals {} {
  set arrival {}
  set clock_of {}
  foreach clock {clk clk_reg} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set time ""
      dict for {corner value} $corners {
        if { $time eq "" || $corner eq "slow" } {
          set time [expr { $value * 1e12 }]
        }
      }
      dict set arrival [get_full_name $pin] $time
      dict set clock_of [get_full_name $pin] $clock
    }
  }
  return [list $arrival $clock_of]
}

# Mean slow-corner arrival (ps), clock and registers of each branch
proc csu_branch_means { roots } {
  lassign [csu_all_arrivals] arrival clock_of
  set result {}
  dict for {name entry} $roots {
    lassign $entry root sinks
    set times {}
    set clock ""
    foreach sink $sinks {
      set pin [get_full_name [csu_iterm_pin $sink]]
      if { [dict exists $arrival $pin] } {
        lappend times [dict get $arrival $pin]
        set clock [dict get $clock_of $pin]
      }
    }
    if { [llength $times] > 0 } {
      dict set result $name [list $clock [csu_mean $times] [llength $times]]
    }
  }
  return $result
}

proc csu_targets { means } {
  set targets {}
  dict for {name entry} $means {
    lassign $entry clock mean count
    if { $count < $::csu_balance_floor } {
      continue
    }
    if { ![dict exists $targets $clock] || $mean > [dict get $targets $clock] } {
      dict set targets $clock $mean
    }
  }
  return $targets
}

# Chains are kept per branch, nearest the gate first, so that a pass can
# take buffers off again where an earlier one overshot.
proc csu_delay_add { name root count } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [[$root getInst] getBBox]
  set x [expr { [$box xMin] / double($units) }]
  set y [expr { [$box yMin] / double($units) }]
  for { set index 0 } { $index < $count } { incr index } {
    set chain [expr { [dict exists $::csu_chains $name] ? [dict get $::csu_chains $name] : {} }]
    set head [expr { [llength $chain] > 0 ? [[lindex $chain end] findITerm A] : $root }]
    set buffer "csu_branch_delay_[incr ::csu_delay_count]"
    csu_buffer_pins [$head getNet] [list $head] $buffer $x $y $::csu_delay_cell
    dict lappend ::csu_chains $name [$block findInst $buffer]
  }
}

proc csu_delay_remove { name count } {
  set block [ord::get_db_block]
  for { set index 0 } { $index < $count } { incr index } {
    set chain [dict get $::csu_chains $name]
    set buffer [lindex $chain end]
    set upstream [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $buffer } {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    dict set ::csu_chains $name [lrange $chain 0 end-1]
  }
}

set roots [csu_branch_roots]
set means [csu_branch_means $roots]
if { [dict size $means] != [dict size $roots] } {
  utl::error FLW 924 "[dict size $roots] clock branches, but arrivals for [dict size $means] only"
}
set targets [csu_targets $means]
puts "CTS: [dict size $roots] branches, latest means $targets"

# Each pass sets the chain lengths that the deficits ask for at the step
# measured so far on each branch. The first step is a guess.
set ::csu_chains {}
set first $means
for { set pass 0 } { $pass < 4 } { incr pass } {
  set changed 0
  dict for {name entry} $means {
    lassign $entry clock mean count
    set length [expr { [dict exists $::csu_chains $name] ? [llength [dict get $::csu_chains $name]] : 0 }]
    set step $::env(CSU_BALANCE_STEP)
    if { $length > 0 } {
      set step [expr { max(([lindex $entry 1] - [lindex [dict get $first $name] 1]) / $length, 4.0) }]
    }
    set change [expr { int(round(([dict get $targets $clock] - $mean) / $step)) }]
    if { $change > 0 } {
      csu_delay_add $name [lindex [dict get $roots $name] 0] $change
    } elseif { $change < 0 && $length > 0 } {
      csu_delay_remove $name [expr { min(-$change, $length) }]
    }
    incr changed [expr { abs($change) > 0 && ($change > 0 || $length > 0) }]
  }
  puts "CTS: balance pass $pass, $changed chains changed"
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
  set means [csu_branch_means $roots]
}

puts [format "CTS: %-56s %5s %6s %8s %8s %6s" branch clock regs "before" "after" delays]
set total 0
dict for {name entry} $means {
  lassign $entry clock mean count
  set delays [expr { [dict exists $::csu_chains $name] ? [llength [dict get $::csu_chains $name]] : 0 }]
  incr total $delays
  puts [format "CTS: %-56s %5s %6d %8.1f %8.1f %6d" $name $clock $count \
    [lindex [dict get $first $name] 1] $mean $delays]
}
foreach clock {clk clk_reg} {
  set values {}
  dict for {name entry} $means {
    if { [lindex $entry 0] eq $clock } {
      lappend values [lindex $entry 1]
    }
  }
  if { [llength $values] > 0 } {
    puts [format "CTS: %s branch means %.1f to %.1f ps after balancing" $clock \
      [::tcl::mathfunc::min {*}$values] [::tcl::mathfunc::max {*}$values]]
  }
}
puts "CTS: $total delay buffers of $::csu_delay_cell in front of gated branches"

#--------------------------------------------------------------------------
# Banks on their slice's branch
#--------------------------------------------------------------------------

# The banks' own buffers do not move the registers' arrivals, which are
# therefore measured once.
set register_arrival [lindex [csu_all_arrivals] 0]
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
    set pin [get_full_name [csu_iterm_pin $sink]]
    if { [dict exists $register_arrival $pin] } {
      lappend arrivals [dict get $register_arrival $pin]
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
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }

  # The copy takes the clock from above the slice's delay chain, so that
  # the bank can lead.
  set source [[$gate findITerm CLK] getNet]
  if { [dict exists $::csu_chains [$gate getName]] && [llength [dict get $::csu_chains [$gate getName]]] > 0 } {
    set source [[[lindex [dict get $::csu_chains [$gate getName]] end] findITerm A] getNet]
  }
  [$copy findITerm CLK] connect $source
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
# clk_reg balanced to the mean insertion of clk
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

# Trials stop here, before the constraints and repair.
if { [info exists ::env(CSU_CTS_TRIAL)] } {
  return
}

#--------------------------------------------------------------------------
# Constraints against the built trees
#--------------------------------------------------------------------------

source $::env(CSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency

#--------------------------------------------------------------------------
# Scan chains in order of clock arrival
#--------------------------------------------------------------------------

source $::env(CSU_FLOW)/scan_reorder.tcl

#--------------------------------------------------------------------------
# Repair and legalization
#--------------------------------------------------------------------------

# The kit's delay cells are barred with every other fractional size, but
# one of them holds a path as long as two or three BUFx2 for less area.
unset_dont_use $::env(CSU_HOLD_CELLS)
repair_timing_helper
set_dont_use $::env(CSU_HOLD_CELLS)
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
