#==========================================================================
# ir_power.tcl  Instance power tables for the drop steps
#==========================================================================

# One corner per session. The first table has the timer's default
# activity, as the finish stage's drop analysis takes it. The second has
# the activity of the sustained workload. Each bank keeps the kit's view,
# and its internal power stands in its own column.

set platform    /opt/orfs/flow/platforms/asap7
set bank_master fakeregfile_128x64
set annotated_minimum 95.0

proc fail { message } {
  puts "FAIL  ir power: $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set results  build/flow/results/asap7/csu/main
set database [setting IR_ODB $results/7_eco.odb]
set spef     [setting IR_SPEF $results/7_eco.spef]
set sdc      [setting IR_SDC $results/7_eco.sdc]
set activity [setting IR_ACTIVITY build/signoff/full/activity/activity.tcl]
set corner   [setting IR_CORNER SS]
set output   [setting IR_OUT build/ir]

if { $corner ni {SS TT} } {
  fail "IR_CORNER must be SS or TT, not $corner"
}
foreach file [list $database $spef $sdc $activity] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
file mkdir $output

#--------------------------------------------------------------------------
# Libraries, design and parasitics
#--------------------------------------------------------------------------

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

read_db $database
if { [ord::get_db_block] eq "NULL" } {
  fail "$database holds no block"
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

#--------------------------------------------------------------------------
# Procedures
#--------------------------------------------------------------------------

proc write_table { file } {
  set table [open $file w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set total 0.0
  set banks 0.0
  set count 0
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] $cell {*}$power] \t]
    set total [expr { $total + [lindex $power 3] }]
    if { $cell eq $::bank_master } {
      set banks [expr { $banks + [lindex $power 3] }]
    }
    incr count
  }
  close $table
  puts [format "table %s: %d instances, %.2f mW, of which banks %.2f mW" $file $count \
    [expr { 1e3 * $total }] [expr { 1e3 * $banks }]]
}

# The table holds "density duty" for each pin of the workload run, by
# name with '.' for the hierarchy separator. It is read as data.
proc read_activity { file } {
  global annotated_minimum
  set table [dict create]
  set input [open $file]
  while { [gets $input line] >= 0 } {
    if { [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty] } {
      dict set table [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $input
  if { [dict size $table] == 0 } {
    fail "no activity in $file"
  }

  set pins 0
  set found 0
  foreach pin [get_pins -hierarchical *] {
    if { [$pin is_pwr_gnd] } continue
    incr pins
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if { [dict exists $table $key] } {
      sta::set_power_pin_activity $pin {*}[dict get $table $key]
      incr found
    }
  }
  foreach port [get_ports *] {
    set key [string map {\\ {} / .} [get_full_name $port]]
    if { [dict exists $table $key] } {
      sta::set_power_input_port_activity $port {*}[dict get $table $key]
    }
  }
  set share [expr { 100.0 * $found / $pins }]
  puts [format "activity: %d of %d pins (%.1f%%) from %s" $found $pins $share $file]
  if { $share < $annotated_minimum } {
    fail [format "activity covers %.1f%% of pins, under %.0f%%" $share $annotated_minimum]
  }
}

#--------------------------------------------------------------------------
# Tables
#--------------------------------------------------------------------------

report_power
write_table $output/power_${corner}_vectorless.tsv

read_activity $activity
report_power
write_table $output/power_${corner}_workload.tsv

puts "PASS  ir power: two tables written at $corner"
