#==========================================================================
# power_clock_pins.tcl  Register clock-pin power and clock-net cells
#==========================================================================

# Run by scripts/openroad_measure.sh with POWER_RUN set to a sign-off run
# folder (build/signoff/full or idle) and POWER_OUT to a folder for the two
# tables. The session reads the files that the run's power step read: its
# database, TT parasitics, activity and bank view, with the kit's TT
# Liberty.

proc fail { message } {
  puts "FAIL  clock pins: $message"
  exit 1
}

foreach name {POWER_RUN POWER_OUT POWER_LIB_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set run $::env(POWER_RUN)
set odb_file      $run/layout/final.odb
set spef_file     $run/parasitics/TT.spef
set activity_file $run/activity/activity.tcl
set bank_lib      $run/power/macro0.lib
set ports_file    $run/power/ports.sdc
foreach file [list $odb_file $spef_file $activity_file $bank_lib $ports_file] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
file mkdir $::env(POWER_OUT)

#--------------------------------------------------------------------------
# Design
#--------------------------------------------------------------------------

foreach threshold {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $::env(POWER_LIB_DIR)/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib*]
    if { [llength $found] != 1 } {
      fail "[llength $found] TT views of $family $threshold in $::env(POWER_LIB_DIR)"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $bank_lib
read_db $odb_file

# The SPEF names its own divider, which is set only while it is read.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file

# The activity file keeps its figures in the namespace ::so.
namespace eval ::so {}
source $activity_file
if { ![array exists ::so::activity] } {
  fail "$activity_file sets no ::so::activity"
}

#--------------------------------------------------------------------------
# Clock-net cells
#--------------------------------------------------------------------------

set block [ord::get_db_block]
set on_clock {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set on_clock [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
}
set channel [open $::env(POWER_OUT)/clock_cells.tsv w]
puts $channel "instance\tcell"
dict for {name cell} $on_clock {
  puts $channel "$name\t$cell"
}
close $channel

#--------------------------------------------------------------------------
# Registers
#--------------------------------------------------------------------------

set registers {}
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] eq "NULL" } {
    continue
  }
  set held {}
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [get_property $pin is_register_clock] } {
      set clocked 1
    } else {
      lappend held $pin
    }
  }
  if { $clocked } {
    lappend registers [list $inst $held]
  }
}
if { [llength $registers] == 0 } {
  fail "no register in $odb_file"
}

set scene [sta::cmd_scene]
foreach entry $registers {
  lassign $entry inst held
  set annotated([get_full_name $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

# Data pins and output are held still at their annotated duty, which keeps
# the state weights of the clock pin's internal power tables.
set unannotated 0
foreach entry $registers {
  lassign $entry inst held
  foreach pin $held {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if { ![info exists ::so::activity($key)] } {
      incr unannotated
      continue
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
  }
}
if { $unannotated > 0 } {
  fail "$unannotated register pins have no activity in $activity_file"
}

set channel [open $::env(POWER_OUT)/clock_pins.tsv w]
puts $channel "instance\tcell\tinternal_w\tclock_pin_w"
set internal_sum 0.0
set clock_sum    0.0
foreach entry $registers {
  set inst [lindex $entry 0]
  set name [get_full_name $inst]
  set clock_pin [lindex [sta::instance_power $inst $scene] 0]
  puts $channel [join [list [string map {\\ {}} $name] [get_property $inst ref_name] $annotated($name) $clock_pin] \t]
  set internal_sum [expr { $internal_sum + $annotated($name) }]
  set clock_sum    [expr { $clock_sum + $clock_pin }]
}
close $channel

puts [format "Registers: %d, internal %.4f mW annotated, %.4f mW with data and output still" \
  [llength $registers] [expr { $internal_sum * 1e3 }] [expr { $clock_sum * 1e3 }]]
puts "Clock-net cells: [dict size $on_clock]"
puts "PASS  clock pins: [llength $registers] registers split in $::env(POWER_OUT)"
