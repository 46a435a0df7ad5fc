#==========================================================================
# clock_report.tcl  Clock insertion, skew, bank lead and SLVT share
#==========================================================================

# One corner per session (REPORT_CORNER SS or FF), so that every latency
# belongs to that corner alone.

set platform    /opt/orfs/flow/platforms/asap7
set bank_master fakeregfile_128x64
set bank_pins   {wclk rclk}
set bank_count  8
set bank_lead   50.0
set slvt_limit  25.0

proc fail { message } {
  puts "FAIL  clock report: $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set database   [setting REPORT_ODB ""]
set parasitics [setting REPORT_SPEF ""]
set sdc        [setting REPORT_SDC constraints/csu.sdc]
set corner     [setting REPORT_CORNER SS]
if { $database eq "" } {
  fail "REPORT_ODB is not set"
}
if { $corner ni {SS TT FF} } {
  fail "REPORT_CORNER must be SS, TT or FF, not $corner"
}
foreach file [list $database $sdc {*}$parasitics] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

#--------------------------------------------------------------------------
# Design and libraries
#--------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$database holds no block"
}

# The kit's FAKE flop views are left out, as in the flow.
set libraries {}
foreach vt {LVT SLVT} {
  foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if { ![string match *_FAKE.lib* $file] } {
      lappend libraries $file
    }
  }
}
if { [llength $libraries] != 10 } {
  fail "expected 10 $corner Liberty files of LVT and SLVT, found [llength $libraries]"
}
lappend libraries $platform/lib/NLDM/$bank_master.lib
suppress_message STA 1212
foreach file $libraries {
  read_liberty $file
}

set ::env(PLATFORM_DIR) $platform
source [file dirname [info script]]/../flow/rc.tcl

#--------------------------------------------------------------------------
# Tree check
#--------------------------------------------------------------------------

# A clock counts as built when its port drives buffers or inverters only.
# Before tree synthesis the port drives flops and clock gates directly,
# and the report then stops, because latencies of an ideal clock mean
# nothing.
set kinds {}
proc cell_kind { master } {
  global kinds
  set name [$master getName]
  if { ![dict exists $kinds $name] } {
    set cell [sta::find_liberty_cell $name]
    if { $cell eq "NULL" || $cell eq "" } {
      dict set kinds $name other
    } elseif { [$cell is_buffer] || [$cell is_inverter] } {
      dict set kinds $name repeater
    } else {
      dict set kinds $name other
    }
  }
  return [dict get $kinds $name]
}

set clocks {clk clk_reg}
set unbuilt {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fail "no port or net $clock"
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    if { [$iterm isInputSignal] && [cell_kind [[$iterm getInst] getMaster]] ne "repeater" } {
      incr direct
    }
  }
  if { $direct > 0 } {
    lappend unbuilt "$clock drives $direct sinks straight from its port"
  }
}
if { [llength $unbuilt] > 0 } {
  fail "no clock tree is built ([join $unbuilt {, }]), so the clocks are ideal"
}

#--------------------------------------------------------------------------
# Constraints and parasitics
#--------------------------------------------------------------------------

# The flag makes the sign-off clock arrival procedures propagate every clock, so the port
# budgets in the constraints count from the built trees.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc

if { $parasitics ne "" } {
  read_spef $parasitics
  set parasitic_source "SPEF $parasitics"
} else {
  set guided 0
  foreach net [$block getNets] {
    if { [llength [$net getGuides]] > 0 } {
      set guided 1
      break
    }
  }
  if { $guided } {
    estimate_parasitics -global_routing
    set parasitic_source "global routing estimate"
  } else {
    estimate_parasitics -placement
    set parasitic_source "placement estimate"
  }
}

puts "database    $database"
puts "corner      $corner"
puts "parasitics  $parasitic_source"
puts "constraints $sdc (mode func)"
puts ""

#--------------------------------------------------------------------------
# Insertion and skew
#--------------------------------------------------------------------------

# Arrivals are of the rising edge at each pin, midway between early and
# late, from the sign-off clock arrival procedures.
source /opt/signoff/sdc.tcl

proc rising_arrival { pin } {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { [dict size $found] != 1 } {
    return ""
  }
  set clock [lindex [dict keys $found] 0]
  set times [dict values [dict get $found $clock]]
  return [list $clock [expr { [lindex $times 0] * 1e12 }]]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set arrival {}
set arrival_clock {}
set rows {}
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if { [dict size $pins] == 0 } {
    fail "$clock reaches no register, or is not propagated"
  }
  set times {}
  dict for {pin corners} $pins {
    set found [rising_arrival $pin]
    if { [lindex $found 0] ne $clock } {
      fail "no rising arrival of $clock at [sta::get_full_name $pin]"
    }
    dict set arrival [[sta::sta_to_db_pin $pin] getName] [lindex $found 1]
    dict set arrival_clock [[sta::sta_to_db_pin $pin] getName] $clock
    lappend times [lindex $found 1]
  }
  set times [lsort -real $times]
  set low  [lindex $times 0]
  set high [lindex $times end]
  set insertion($clock) [mean $times]
  lappend rows [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] \
    $low $insertion($clock) $high [expr { $high - $low }]]
}

puts [format "%-8s %9s %9s %9s %9s %9s" clock registers "min ps" "mean ps" "max ps" "skew ps"]
puts [join $rows \n]
puts ""
puts [format "clk_reg mean insertion minus clk mean insertion: %.1f ps" \
  [expr { $insertion(clk_reg) - $insertion(clk) }]]
puts ""

#--------------------------------------------------------------------------
# Clock pin slew
#--------------------------------------------------------------------------

# Sign-off holds every clock pin to 60 ps of slew at TT.
set slew_limit 60.0
set slews {}
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach item $slews {
  if { [lindex $item 0] > $slew_limit } {
    lappend over $item
  }
}
puts [format "clock pin slew: worst %.1f ps at %s, %d pins over %.0f ps" \
  [lindex $slews 0 0] [lindex $slews 0 1] [llength $over] $slew_limit]
puts ""

#--------------------------------------------------------------------------
# Gated branches
#--------------------------------------------------------------------------

# A register belongs to the clock gate above it, through buffers and
# inverters, or to its clock's free branch.
proc gate_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "" } {
      return free
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    if { [cell_kind [$inst getMaster]] ne "repeater" } {
      return free
    }
    set next "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return free
}

set branches {}
dict for {name time} $arrival {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  dict lappend branches [gate_of $iterm] $time
}
set branch_rows {}
dict for {gate times} $branches {
  set times [lsort -real $times]
  lappend branch_rows [list $gate [llength $times] [lindex $times 0] [mean $times] [lindex $times end]]
}
puts "Registers by gated branch, by mean insertion:"
puts [format "  %-52s %6s %9s %9s %9s %9s" gate registers "min ps" "mean ps" "max ps" "skew ps"]
foreach row [lsort -real -index 3 $branch_rows] {
  lassign $row gate count low average high
  puts [format "  %-52s %6d %9.1f %9.1f %9.1f %9.1f" $gate $count $low $average $high [expr { $high - $low }]]
}
set branch_means [lsort -real [lmap row $branch_rows { lindex $row 3 }]]
puts [format "%d branches, branch means from %.1f ps to %.1f ps" [llength $branch_rows] \
  [lindex $branch_means 0] [lindex $branch_means end]]
puts ""

#--------------------------------------------------------------------------
# Port registers
#--------------------------------------------------------------------------

# Registers that a port's path starts or ends at must lie within 5% of the
# period of their clock's mean insertion. The report asks for 10 ps more,
# which extraction after an estimate must not use up. The resets enter
# synchronizers under a maximum delay, and scan_en is held by case
# analysis, so neither counts.
set port_margin 10.0
set window [expr { 0.05 * [get_property [get_clocks clk] period] }]
set port_insts {}
set inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni [concat $clocks {scan_en rst_n rst_reg_n}] } {
    lappend inputs $port
  }
}
set ends {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 1e30] {
  lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 1e30] {
  lappend ends [get_property $path startpoint]
}
foreach pin $ends {
  if { [catch { get_cells -of_objects $pin } cell] || [llength $cell] == 0 } {
    continue
  }
  lappend port_insts $cell
}
set port_offsets {}
set port_rows {}
set outside {}
foreach cell [lsort -unique $port_insts] {
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set key [$iterm getName]
  if { ![dict exists $arrival $key] } {
    fail "no clock arrival at $key"
  }
  set offset [expr { [dict get $arrival $key] - $insertion([dict get $arrival_clock $key]) }]
  lappend port_offsets $offset
  lappend port_rows [list [get_full_name $cell] $offset]
  if { abs($offset) > $window - $port_margin } {
    lappend outside [format "%s %+.1f ps" [get_full_name $cell] $offset]
  }
}
if { [llength $port_offsets] == 0 } {
  fail "no register found on a port path"
}
set port_offsets [lsort -real $port_offsets]
puts [format "port registers: %d, offset from their clock's mean from %+.1f ps to %+.1f ps (window %.2f ps, %.0f ps kept free)" \
  [llength $port_offsets] [lindex $port_offsets 0] [lindex $port_offsets end] $window $port_margin]
set port_rows [lsort -real -index 1 $port_rows]
foreach row [concat [lrange $port_rows 0 2] [lrange $port_rows end-2 end]] {
  puts [format "  %-60s %+7.1f ps" {*}$row]
}
foreach line [lrange $outside 0 19] {
  puts "  outside: $line"
}
puts ""

#--------------------------------------------------------------------------
# Bank clock pins
#--------------------------------------------------------------------------

# The branch of a bank pin starts at the first net above it that is not
# driven through buffers or inverters, normally the output of the slice's
# clock gate. The bank may hang on its own copy of that gate instead, so
# the outputs of every gate with the same enable and test enable join the
# branch. The clock input is not compared, because the copy takes its
# clock from above the delay chain in front of the slice's gate.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc signature { inst } {
  set result {}
  foreach {pin net} [input_nets $inst] {
    if { $pin ne "CLK" } {
      lappend result [list $pin [$net getName]]
    }
  }
  return [lsort $result]
}

proc branch_roots { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list $net]
    }
    set gate   [$driver getInst]
    set inputs [input_nets $gate]
    if { [llength $inputs] == 0 } {
      return [list $net]
    }
    if { [cell_kind [$gate getMaster]] ne "repeater" } {
      break
    }
    set net [lindex $inputs 1]
  }

  set roots [dict create [$net getName] $net]
  set wanted [signature $gate]
  set shared [expr { [dict exists $inputs ENA] ? [dict get $inputs ENA] : [lindex $inputs 1] }]
  foreach iterm [$shared getITerms] {
    set other [$iterm getInst]
    if { [$other getId] == [$gate getId] || [signature $other] ne $wanted } {
      continue
    }
    foreach out [$other getITerms] {
      if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
        dict set roots [[$out getNet] getName] [$out getNet]
      }
    }
  }
  return [dict values $roots]
}

proc branch_sinks { root } {
  set sinks {}
  set todo [list $root]
  while { [llength $todo] > 0 } {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [cell_kind [$inst getMaster]] eq "repeater" } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend sinks [$iterm getName]
      }
    }
  }
  return $sinks
}

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $bank_master } {
    lappend banks [$inst getName]
  }
}
if { [llength $banks] != $bank_count } {
  fail "found [llength $banks] instances of $bank_master, expected $bank_count"
}

puts [format "%-44s %-7s %8s %-36s %6s %8s %8s" "bank pin" clock "ps" "branch" flops "mean ps" "lead ps"]
set leads {}
foreach bank [lsort $banks] {
  foreach pin_name $bank_pins {
    set iterm [[$block findInst $bank] findITerm $pin_name]
    set label "$bank/$pin_name"
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      fail "$label is not connected"
    }
    set found [rising_arrival [get_pins $label]]
    if { $found eq "" } {
      fail "no clock arrives at $label"
    }
    lassign $found clock time
    set times  {}
    set places {}
    foreach root [branch_roots [$iterm getNet]] {
      set before [llength $times]
      foreach sink [branch_sinks $root] {
        if { [dict exists $arrival $sink] } {
          lappend times [dict get $arrival $sink]
        }
      }
      if { [llength $times] > $before } {
        lappend places [$root getName]
      }
    }
    if { [llength $times] == 0 } {
      fail "no register on the branch of $label"
    }
    set lead [expr { [mean $times] - $time }]
    lappend leads $lead
    puts [format "%-44s %-7s %8.1f %-36s %6d %8.1f %8.1f" $label $clock $time \
      [join $places " "] [llength $times] [mean $times] $lead]
  }
}
set leads [lsort -real $leads]
puts ""
puts [format "bank lead over its branch: min %.1f ps, max %.1f ps (planned about %.0f ps)" \
  [lindex $leads 0] [lindex $leads end] $bank_lead]
puts ""

#--------------------------------------------------------------------------
# SLVT share
#--------------------------------------------------------------------------

set total 0
set vts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  incr total
  if { [regexp {_([A-Z]+)$} $name -> vt] } {
    dict incr vts $vt
  } else {
    dict incr vts other
  }
}
if { $total == 0 } {
  fail "no standard cells"
}
puts [format "%-12s %8s %8s" "cell suffix" cells share]
foreach vt [lsort [dict keys $vts]] {
  puts [format "%-12s %8d %7.2f%%" _$vt [dict get $vts $vt] [expr { 100.0 * [dict get $vts $vt] / $total }]]
}
set slvt [expr { [dict exists $vts SL] ? [dict get $vts SL] : 0 }]
set share [expr { 100.0 * $slvt / $total }]
puts [format "%-12s %8d" total $total]
puts ""

if { $corner eq "TT" && [llength $over] > 0 } {
  fail [format "%d clock pins over %.0f ps of slew at TT" [llength $over] $slew_limit]
}
if { [llength $outside] > 0 } {
  fail [format "%d port registers lie more than %.2f ps from their clock's mean" \
    [llength $outside] [expr { $window - $port_margin }]]
}
if { $share > $slvt_limit } {
  fail [format "SLVT share %.2f%% (%d of %d cells) is over %.0f%%" $share $slvt $total $slvt_limit]
}
puts [format "PASS  clock report at %s, SLVT share %.2f%% (at most %.0f%%)" $corner $share $slvt_limit]
