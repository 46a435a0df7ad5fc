#==========================================================================
# hold_buffers.tcl  Repair buffers of a database by the loads served
#==========================================================================

# Run by scripts/openroad_measure.sh with REPORT_ODB set. Every BUF and HB
# cell is counted, except those of the clock trees, the port buffers and
# the flow scripts' own csu_ trees, by the pins at the end of its buffer
# chain: SI pins of scan flops (scan link), bank pins (bank inputs), other
# pins (functional) or more than one of these (shared). A buffer that
# drives no pin has no class and fails the run, which REPORT_FAULT =
# dangling shows on the first buffer counted.
#
# The functional hold buffers are then counted by the pair of clock
# branches that their worst hold path joins, timed at REPORT_CORNER on
# REPORT_SPEF. The branch means come from REPORT_BRANCHES, the report of
# scripts/clock_branches.tcl that holds both corners.

set platform    /opt/orfs/flow/platforms/asap7
set bank_master fakeregfile_128x64

proc fail { message } {
  puts "FAIL  hold buffers: $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set database      [setting REPORT_ODB ""]
set parasitics    [setting REPORT_SPEF ""]
set sdc           [setting REPORT_SDC constraints/csu.sdc]
set corner        [setting REPORT_CORNER FF]
set branch_report [setting REPORT_BRANCHES ""]
foreach {name value} [list REPORT_ODB $database REPORT_SPEF $parasitics REPORT_BRANCHES $branch_report] {
  if { $value eq "" } {
    fail "$name is not set"
  }
}
if { $corner ni {SS FF} } {
  fail "REPORT_CORNER must be SS or FF, not $corner"
}
foreach file [list $database $parasitics $sdc $branch_report] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "cannot read $file, or it is empty"
  }
}
if { [catch { read_db $database } message] } {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$database holds no block"
}

#--------------------------------------------------------------------------
# Cells
#--------------------------------------------------------------------------

set scan_flops 0
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan_flops
  } elseif { [regexp {^(BUF|HB)} $master] } {
    lappend candidates $inst
  }
}
if { $scan_flops == 0 } {
  fail "$database holds no scan flop (SDF*), so no scan link can be told apart"
}

proc repeater { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Repair names its cells inside the hierarchy of the net it works on
proc leaf_name { inst } {
  return [lindex [split [$inst getName] /] end]
}

proc port_buffer { inst } {
  return [regexp {^(input|output)[0-9]+$} [leaf_name $inst]]
}

proc project_buffer { inst } {
  return [string match csu_* [leaf_name $inst]]
}

proc clock_net { net } {
  return [expr { $net ne "NULL" && [$net getSigType] eq "CLOCK" }]
}

# Bank clock pins are signal pins in the bank's LEF.
proc clock_pin { iterm } {
  set mterm [$iterm getMTerm]
  return [expr { [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {wclk rclk} }]
}

# Classes of the pins at the end of the buffer chains from a net: scan,
# bank, functional or clock, memoized by net
set classes {}
proc net_classes { net } {
  global classes
  set key [$net getId]
  if { [dict exists $classes $key] } {
    return [dict get $classes $key]
  }
  dict set classes $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      lappend found functional
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [clock_pin $iterm] } {
      lappend found clock
    } elseif { [repeater $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend found {*}[net_classes $output]
      }
    } elseif { [[$inst getMaster] isBlock] } {
      lappend found bank
    } elseif { [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]] } {
      lappend found scan
    } else {
      lappend found functional
    }
  }
  set found [lsort -unique $found]
  dict set classes $key $found
  return $found
}

#--------------------------------------------------------------------------
# Fault
#--------------------------------------------------------------------------

if { [info exists ::env(REPORT_FAULT)] && $::env(REPORT_FAULT) ne "" } {
  if { $::env(REPORT_FAULT) ne "dangling" } {
    fail "REPORT_FAULT must be dangling, not $::env(REPORT_FAULT)"
  }
  foreach inst $candidates {
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && ![port_buffer $inst] && ![project_buffer $inst]
         && ![clock_net $output] && ![clock_net [[$inst findITerm A] getNet]] } {
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
        }
      }
      puts "Fault: loads of [$inst getName] disconnected"
      break
    }
  }
}

#--------------------------------------------------------------------------
# Classes
#--------------------------------------------------------------------------

set names {scan bank functional shared}
foreach class $names {
  set count($class,hold)  0
  set count($class,other) 0
  set count($class,delay) 0
}
set clock_buffers   0
set port_buffers    0
set project_buffers 0
set origins   {}
set undecided {}
set functional_hold {}
foreach inst $candidates {
  set output [[$inst findITerm Y] getNet]
  if { [clock_net $output] || [clock_net [[$inst findITerm A] getNet]] } {
    incr clock_buffers
    continue
  }
  if { [port_buffer $inst] } {
    incr port_buffers
    continue
  }
  if { [project_buffer $inst] } {
    incr project_buffers
    continue
  }
  set found [expr { $output eq "NULL" ? {} : [net_classes $output] }]
  if { "clock" in $found } {
    incr clock_buffers
    continue
  }
  if { [llength $found] == 0 } {
    lappend undecided [$inst getName]
    continue
  }
  set class [expr { [llength $found] == 1 ? $found : "shared" }]
  regsub {[0-9_]+$} [leaf_name $inst] "" origin
  dict incr origins $origin
  set origin [expr { $origin eq "hold" ? "hold" : "other" }]
  incr count($class,$origin)
  if { $class eq "functional" && $origin eq "hold" } {
    lappend functional_hold $inst
  }
  if { [string match HB* [[$inst getMaster] getName]] } {
    incr count($class,delay)
  }
}

#--------------------------------------------------------------------------
# Report
#--------------------------------------------------------------------------

set labels {scan "scan link" bank "bank inputs" functional "functional" shared "shared"}
puts "Hold and repair buffers in $database"
puts [format "  %-14s %8s %8s %8s %8s" class hold other total "HB cells"]
set totals {0 0 0 0}
foreach class $names {
  set hold  $count($class,hold)
  set other $count($class,other)
  puts [format "  %-14s %8d %8d %8d %8d" [dict get $labels $class] $hold $other \
    [expr { $hold + $other }] $count($class,delay)]
  set totals [list [expr { [lindex $totals 0] + $hold }] [expr { [lindex $totals 1] + $other }] \
                   [expr { [lindex $totals 2] + $hold + $other }] [expr { [lindex $totals 3] + $count($class,delay) }]]
}
puts [format "  %-14s %8d %8d %8d %8d" total {*}$totals]
set named {}
dict for {origin number} $origins {
  lappend named "$origin $number"
}
puts "  by name: [join [lsort -integer -decreasing -index 1 $named] {, }]"
puts "  not counted: $clock_buffers in clock trees, $port_buffers port buffers,\
  $project_buffers csu_ buffers; $scan_flops scan flops"

if { [llength $undecided] > 0 } {
  foreach name [lrange $undecided 0 9] {
    puts "  no load: $name"
  }
  fail "class unknown for [llength $undecided] buffers that drive no pin"
}
puts ""

#--------------------------------------------------------------------------
# Branch means
#--------------------------------------------------------------------------

# Rows as scripts/clock_branches.tcl writes them
set row_pattern {^  (\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)-(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S.*)$}
set handle [open $branch_report]
set lines [split [read $handle] \n]
close $handle
set branch_database ""
set verdict ""
set inside 0
set branch_mean {}
foreach line $lines {
  if { [regexp {^database\s+(\S+)} $line -> value] } {
    set branch_database $value
  } elseif { [string match "PASS  clock branches*" $line] } {
    set verdict $line
  } elseif { [string match "  branch *" $line] } {
    set inside 1
  } elseif { $inside && [string match "  total *" $line] } {
    set inside 0
  } elseif { $inside } {
    if { ![regexp $row_pattern $line -> key clock registers macros low high buffers inverters ss ff cells] } {
      fail "unparsed line in $branch_report: '$line'"
    }
    if { ![string is double -strict $ss] || ![string is double -strict $ff] } {
      fail "$branch_report lacks the SS or FF mean of $key, so it is not the report that joins both corners"
    }
    if { $key eq "free" } {
      set key "free $clock"
    }
    dict set branch_mean $key [dict create SS $ss FF $ff]
    if { ![info exists clock_registers($clock)] } {
      set clock_registers($clock) 0
      set clock_total($clock,SS) 0.0
      set clock_total($clock,FF) 0.0
    }
    incr clock_registers($clock) $registers
    set clock_total($clock,SS) [expr { $clock_total($clock,SS) + $registers * $ss }]
    set clock_total($clock,FF) [expr { $clock_total($clock,FF) + $registers * $ff }]
  }
}
if { $verdict eq "" } {
  fail "$branch_report has no PASS line"
}
if { $branch_database ne $database } {
  fail "$branch_report is of database '$branch_database', not $database"
}
if { [dict size $branch_mean] == 0 } {
  fail "$branch_report holds no branch row"
}

# A report left from an earlier database names other gates.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates [$inst getName]
  }
}
set listed [lsearch -all -inline -not -glob [dict keys $branch_mean] "free *"]
if { [lsort $gates] ne [lsort $listed] } {
  fail "the clock gates of $branch_report differ from the [llength $gates] of $database"
}

# A port path launches or captures at the mean insertion of its clock,
# because the constraints reference port delays to the register nearest
# that mean.
foreach clock [array names clock_registers] {
  if { $clock_registers($clock) > 0 } {
    dict set branch_mean "port $clock" [dict create \
      SS [expr { $clock_total($clock,SS) / $clock_registers($clock) }] \
      FF [expr { $clock_total($clock,FF) / $clock_registers($clock) }]]
  }
}

#--------------------------------------------------------------------------
# Timing
#--------------------------------------------------------------------------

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

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
if { [catch { read_spef $parasitics } message] } {
  fail "read_spef $parasitics: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

#--------------------------------------------------------------------------
# Branch pairs
#--------------------------------------------------------------------------

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Clock gate or free branch of a clock pin, through buffers and inverters
proc branch_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      foreach port [$net getBTerms] {
        if { [$port getIoType] eq "INPUT" } {
          return "free [$port getName]"
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [$inst getName]
    }
    set cell [sta::find_liberty_cell $master]
    if { $cell eq "NULL" || $cell eq "" || !([$cell is_buffer] || [$cell is_inverter]) } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "no clock gate or clock port above [$iterm getName]"
}

proc clock_name { clock } {
  if { $clock eq "NULL" || $clock eq "" } {
    return unclocked
  }
  return [get_name $clock]
}

# Launching side: the register's clock pin, or a bank's read clock
proc launch_branch { path } {
  set pin [get_property $path startpoint]
  if { [$pin is_top_level_port] } {
    return "port [clock_name [get_property $path startpoint_clock]]"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getName] ni {CLK wclk rclk} } {
    set iterm [$inst findITerm [expr { [[$inst getMaster] isBlock] ? "rclk" : "CLK" }]]
  }
  if { $iterm eq "NULL" } {
    fail "no clock pin on [$inst getName], the start of a hold path"
  }
  return [branch_of $iterm]
}

proc capture_branch { path } {
  if { [[get_property $path endpoint] is_top_level_port] } {
    return "port [clock_name [get_property $path endpoint_clock]]"
  }
  set pin [get_property $path endpoint_clock_pin]
  if { $pin eq "NULL" || $pin eq "" } {
    fail "no clock pin at [get_full_name [get_property $path endpoint]], the end of a hold path"
  }
  return [branch_of [sta::sta_to_db_pin $pin]]
}

set pairs {}
set pathless {}
foreach inst $functional_hold {
  set output [get_pins -quiet [$inst getName]/Y]
  if { [llength $output] != 1 } {
    fail "no timing pin for [$inst getName]/Y"
  }
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    lappend pathless [$inst getName]
    continue
  }
  set path [lindex $paths 0]
  dict incr pairs [list [launch_branch $path] [capture_branch $path]]
}

#--------------------------------------------------------------------------
# Pair report
#--------------------------------------------------------------------------

proc mean_shift { pair which } {
  global branch_mean
  lassign $pair launch capture
  foreach side [list $launch $capture] {
    if { ![dict exists $branch_mean $side] } {
      return -
    }
  }
  return [format %+.1f [expr { [dict get $branch_mean $capture $which] - [dict get $branch_mean $launch $which] }]]
}

puts "Functional hold buffers by the clock branches that their path joins"
puts "# pair: launching and capturing branch of the worst hold path at $corner through the buffer's"
puts "# output (mode func), each register placed on its clock gate or on its clock's free branch."
puts "# A port counts at its clock's mean insertion. Shift: capturing branch mean less launching"
puts "# branch mean, from $branch_report."
puts [format "  %7s  %-50s %-50s %7s %7s" buffers "launching branch" "capturing branch" "FF ps" "SS ps"]
set rows {}
dict for {pair number} $pairs {
  lappend rows [list $number {*}$pair]
}
set paired 0
set unknown {}
foreach row [lsort -integer -decreasing -index 0 [lsort -index 1 [lsort -index 2 $rows]]] {
  lassign $row number launch capture
  set pair [list $launch $capture]
  incr paired $number
  foreach side $pair {
    if { ![dict exists $branch_mean $side] } {
      lappend unknown $side
    }
  }
  puts [format "  %7d  %-50s %-50s %7s %7s" $number $launch $capture [mean_shift $pair FF] [mean_shift $pair SS]]
}
puts [format "  %7d  total in %d pairs, class count %d" $paired [llength $rows] [llength $functional_hold]]

if { [llength $pathless] > 0 } {
  foreach name [lrange $pathless 0 9] {
    puts "  no hold path: $name"
  }
  fail "[llength $pathless] functional hold buffers lie on no timed hold path at $corner"
}
if { [llength $unknown] > 0 } {
  fail "no mean insertion in $branch_report for [lsort -unique $unknown]"
}
if { $paired != [llength $functional_hold] || $paired != $count(functional,hold) } {
  fail "pairs hold $paired buffers, the functional class $count(functional,hold)"
}
puts "PASS  hold buffers: [lindex $totals 2] buffers counted, $paired functional hold buffers in [llength $rows] branch pairs"
