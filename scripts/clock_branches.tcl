#==========================================================================
# clock_branches.tcl  Clock gates, their trees and insertion
#==========================================================================

# One corner per session. REPORT_EARLIER names the report of the other
# corner's session on the same database, whose means join the table.

set platform    /opt/orfs/flow/platforms/asap7
set bank_master fakeregfile_128x64
set bank_pins   {wclk rclk}
set clocks      {clk clk_reg}
set corners     {SS FF}

proc fail { message } {
  puts "FAIL  clock branches: $message"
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
set corner     [setting REPORT_CORNER ""]
set earlier    [setting REPORT_EARLIER ""]
if { $database eq "" } {
  fail "REPORT_ODB is not set"
}
if { $parasitics eq "" } {
  fail "REPORT_SPEF is not set, and insertion without the extracted parasitics is not measured here"
}
if { $corner ni $corners } {
  fail "REPORT_CORNER must be one of $corners, not '$corner'"
}
foreach file [concat [list $database $sdc $parasitics] $earlier] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "cannot read $file, or it is empty"
  }
}

#--------------------------------------------------------------------------
# Design and libraries
#--------------------------------------------------------------------------

if { [catch { read_db $database } message] } {
  fail "read_db $database: $message"
}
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

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
if { [catch { read_spef $parasitics } message] } {
  fail "read_spef $parasitics: $message"
}

#--------------------------------------------------------------------------
# Register arrivals
#--------------------------------------------------------------------------

# Rising edge at each register clock pin, midway between early and late,
# from the sign-off clock arrival procedures as in the clock report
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
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] name pins means
  if { [dict size $pins] == 0 } {
    fail "$clock reaches no register, or is not propagated"
  }
  foreach pin [dict keys $pins] {
    set found [rising_arrival $pin]
    if { [lindex $found 0] ne $clock } {
      fail "no rising arrival of $clock at [sta::get_full_name $pin]"
    }
    dict set arrival [[sta::sta_to_db_pin $pin] getName] [lindex $found 1]
  }
}

#--------------------------------------------------------------------------
# Tree walk
#--------------------------------------------------------------------------

set kinds {}
proc cell_kind { master } {
  global kinds
  set name [$master getName]
  if { ![dict exists $kinds $name] } {
    set cell [sta::find_liberty_cell $name]
    if { [string match ICG* $name] } {
      dict set kinds $name gate
    } elseif { $cell eq "NULL" || $cell eq "" } {
      dict set kinds $name other
    } elseif { [$cell is_inverter] } {
      dict set kinds $name inverter
    } elseif { [$cell is_buffer] } {
      dict set kinds $name buffer
    } else {
      dict set kinds $name other
    }
  }
  return [dict get $kinds $name]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Walks up from a clock pin through buffers and inverters. Returns the
# gate or clock port at the top and the repeaters passed, nearest first.
proc climb { iterm } {
  set net [$iterm getNet]
  set passed {}
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      foreach port [$net getBTerms] {
        if { [$port getIoType] eq "INPUT" } {
          return [list port [$port getName] $passed]
        }
      }
      fail "clock net [$net getName] above [$iterm getName] has no driver"
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if { $kind eq "gate" } {
      return [list gate [$inst getName] $passed]
    }
    if { $kind ni {buffer inverter} } {
      fail "[$iterm getName] is clocked through [$inst getName] ([[$inst getMaster] getName]),\
        which is no buffer, inverter or clock gate"
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  fail "clock path above [$iterm getName] is not connected"
}

# The clock port above a gate, through any gates above it
proc clock_of_gate { inst } {
  global block
  while { 1 } {
    lassign [climb [$inst findITerm CLK]] kind name passed
    if { $kind eq "port" } {
      return $name
    }
    set inst [$block findInst $name]
  }
}

#--------------------------------------------------------------------------
# Branches
#--------------------------------------------------------------------------

# A branch is a clock gate with the registers and bank clock pins below it
# through buffers and inverters, or the free branch of a clock: its
# registers that no gate reaches. The repeaters of a gated branch lie
# below its gate. Those of a free branch run from the port and include
# the trunk that the gates share.
set gates {}
foreach inst [$block getInsts] {
  if { [cell_kind [$inst getMaster]] eq "gate" } {
    dict set gates [$inst getName] [clock_of_gate $inst]
  }
}
if { [dict size $gates] == 0 } {
  fail "$database holds no clock gate (ICG*)"
}

proc add_sink { iterm sort time } {
  global gates branch_clock branch_sinks branch_levels branch_repeaters
  lassign [climb $iterm] kind name passed
  if { $kind eq "gate" } {
    set key $name
    set branch_clock($key) [dict get $gates $name]
  } else {
    set key "free $name"
    set branch_clock($key) $name
  }
  lappend branch_sinks($key,$sort) $time
  lappend branch_levels($key) [llength $passed]
  foreach inst $passed {
    dict set branch_repeaters($key) [$inst getName] [[$inst getMaster] getName]
  }
}

dict for {gate clock} $gates {
  set branch_clock($gate) $clock
}
dict for {name time} $arrival {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  add_sink [[$block findInst $inst_name] findITerm $pin_name] registers $time
}

set bank_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $bank_master } {
    continue
  }
  incr bank_count
  foreach pin_name $bank_pins {
    set label "[$inst getName]/$pin_name"
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      fail "$label is not connected"
    }
    set found [rising_arrival [get_pins $label]]
    if { $found eq "" } {
      fail "no clock arrives at $label"
    }
    add_sink $iterm macros [lindex $found 1]
  }
}
if { $bank_count == 0 } {
  fail "no instance of $bank_master"
}

#--------------------------------------------------------------------------
# Earlier corner
#--------------------------------------------------------------------------

# Rows are read back exactly as they are written below, and every field
# but the means must agree, so that both corners describe one database.
set row_pattern {^  (\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)-(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S.*)$}
set known {}
if { $earlier ne "" } {
  set handle [open $earlier]
  set lines [split [read $handle] \n]
  close $handle
  set other_corner ""
  set other_database ""
  set verdict ""
  set inside 0
  foreach line $lines {
    if { [regexp {^database\s+(\S+)} $line -> value] } {
      set other_database $value
    } elseif { [regexp {^corner\s+(\S+)} $line -> value] } {
      set other_corner $value
    } elseif { [string match "PASS  clock branches*" $line] } {
      set verdict $line
    } elseif { [string match "  branch *" $line] } {
      set inside 1
    } elseif { $inside && [string match "  total *" $line] } {
      set inside 0
    } elseif { $inside } {
      if { ![regexp $row_pattern $line -> key clock registers macros low high buffers inverters ss ff cells] } {
        fail "unparsed line in $earlier: '$line'"
      }
      if { $key eq "free" } {
        set key "free $clock"
      }
      dict set known $key [list $clock $registers $macros $low $high $buffers $inverters $cells \
                                [dict create SS $ss FF $ff]]
    }
  }
  if { $verdict eq "" } {
    fail "$earlier has no PASS line"
  }
  if { $other_database ne $database } {
    fail "$earlier is of database '$other_database', not $database"
  }
  if { $other_corner ni $corners || $other_corner eq $corner } {
    fail "$earlier is of corner '$other_corner', so it cannot join corner $corner"
  }
  if { [dict size $known] == 0 } {
    fail "$earlier holds no branch row"
  }
}

#--------------------------------------------------------------------------
# Table
#--------------------------------------------------------------------------

proc short_cell { name } {
  regsub {_ASAP7_75t_} $name "_" name
  return $name
}

set rows {}
set total_registers 0
set total_macros 0
set total_buffers 0
set total_inverters 0
foreach key [lsort [array names branch_clock]] {
  set clock $branch_clock($key)
  set registers [expr { [info exists branch_sinks($key,registers)] ? $branch_sinks($key,registers) : {} }]
  set macros    [expr { [info exists branch_sinks($key,macros)] ? $branch_sinks($key,macros) : {} }]
  if { [llength $registers] + [llength $macros] == 0 } {
    fail "gate $key drives no register and no bank clock pin"
  }
  set levels [lsort -integer $branch_levels($key)]
  set types {}
  set buffers 0
  set inverters 0
  if { [info exists branch_repeaters($key)] } {
    dict for {name master} $branch_repeaters($key) {
      dict incr types [short_cell $master]
      if { [cell_kind [[$block findInst $name] getMaster]] eq "inverter" } {
        incr inverters
      } else {
        incr buffers
      }
    }
  }
  set cells [join [lmap {type number} [lsort -stride 2 -index 1 -integer -decreasing $types] \
    { string cat $type : $number }] " "]
  if { $cells eq "" } {
    set cells none
  }
  set time [mean [expr { [llength $registers] > 0 ? $registers : $macros }]]
  set means [dict create SS - FF -]
  dict set means $corner [format %.1f $time]
  if { $earlier ne "" } {
    if { ![dict exists $known $key] } {
      fail "branch $key is missing from $earlier"
    }
    set fields [list $clock [llength $registers] [llength $macros] [lindex $levels 0] \
      [lindex $levels end] $buffers $inverters $cells]
    if { [lrange [dict get $known $key] 0 7] ne $fields } {
      fail "branch $key differs from $earlier: [lrange [dict get $known $key] 0 7] against $fields"
    }
    set other_mean [dict get [lindex [dict get $known $key] 8] $other_corner]
    if { ![string is double -strict $other_mean] } {
      fail "$earlier has no $other_corner mean for $key"
    }
    dict set means $other_corner $other_mean
    dict unset known $key
  }
  incr total_registers [llength $registers]
  incr total_macros [llength $macros]
  incr total_buffers $buffers
  incr total_inverters $inverters
  lappend rows [list $key $clock [llength $registers] [llength $macros] [lindex $levels 0] \
    [lindex $levels end] $buffers $inverters [dict get $means SS] [dict get $means FF] $cells $time]
}
if { $earlier ne "" && [dict size $known] > 0 } {
  fail "$earlier has branches that this database lacks: [dict keys $known]"
}

puts "database    $database"
puts "corner      $corner"
puts "parasitics  SPEF $parasitics"
puts "constraints $sdc (mode func)"
if { $earlier ne "" } {
  puts "earlier     $earlier (corner $other_corner)"
}
puts ""
puts "# Branch: a clock gate with the registers and bank clock pins below it, or the registers of a"
puts "# clock that no gate reaches (free). Levels and repeaters count buffers and inverters between"
puts "# the gate, or the clock port for a free branch, and the clock pins. The mean is that of the"
puts "# registers' rising arrival, or of the bank clock pins where a gate drives no register."
puts [format "  %-52s %-7s %5s %6s %6s %5s %4s %7s %7s  %s" \
  branch clock regs macros levels bufs invs "SS ps" "FF ps" cells]
foreach row [lsort -real -index end $rows] {
  lassign $row key clock registers macros low high buffers inverters ss ff cells
  if { [string match "free *" $key] } {
    set key free
  }
  puts [format "  %-52s %-7s %5d %6d %6s %5d %4d %7s %7s  %s" \
    $key $clock $registers $macros $low-$high $buffers $inverters $ss $ff $cells]
}
puts [format "  total %d branches (%d gates), %d registers, %d bank clock pins, %d buffers, %d inverters" \
  [llength $rows] [dict size $gates] $total_registers $total_macros $total_buffers $total_inverters]
puts ""

#--------------------------------------------------------------------------
# Totals
#--------------------------------------------------------------------------

if { $total_registers != [dict size $arrival] } {
  fail "branches hold $total_registers registers, the clocks reach [dict size $arrival]"
}
if { $total_macros != $bank_count * [llength $bank_pins] } {
  fail "branches hold $total_macros bank clock pins, expected [expr { $bank_count * [llength $bank_pins] }]"
}
set gated [llength [lsearch -all -inline -not -glob [lmap row $rows { lindex $row 0 }] "free *"]]
if { $gated != [dict size $gates] } {
  fail "$gated gated branches for [dict size $gates] clock gates"
}
puts [format "PASS  clock branches at %s: %d branches, %d registers, %d bank clock pins" \
  $corner [llength $rows] $total_registers $total_macros]
