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

proc fail { message } {
  puts "FAIL  hold buffers: $message"
  exit 1
}

if { ![info exists ::env(REPORT_ODB)] || $::env(REPORT_ODB) eq "" } {
  fail "REPORT_ODB is not set"
}
if { ![file readable $::env(REPORT_ODB)] } {
  fail "cannot read $::env(REPORT_ODB)"
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$::env(REPORT_ODB) holds no block"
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
  fail "$::env(REPORT_ODB) holds no scan flop (SDF*), so no scan link can be told apart"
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
  if { [string match HB* [[$inst getMaster] getName]] } {
    incr count($class,delay)
  }
}

#--------------------------------------------------------------------------
# Report
#--------------------------------------------------------------------------

set labels {scan "scan link" bank "bank inputs" functional "functional" shared "shared"}
puts "Hold and repair buffers in $::env(REPORT_ODB)"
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
puts "PASS  hold buffers: [lindex $totals 2] buffers counted"
