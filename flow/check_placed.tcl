#==========================================================================
# check_placed.tcl  Constraint and supply checks after placement
#==========================================================================

# Run through the flow's 'run' target, which sets up the Liberty files:
#   CHECK_ODB=... CHECK_SDC=... SIGNOFF_MODE=flow|func|shift

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set mode   [expr { [info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow" }]
set block  [ord::get_db_block]
set failed 0
set passed 0

proc judge { item ok detail } {
  global passed failed mode
  if { $ok } {
    incr passed
    puts [format "PASS  %-5s %-22s %s" $mode $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-5s %-22s %s" $mode $item $detail]
  }
}

#--------------------------------------------------------------------------
# Constraints
#--------------------------------------------------------------------------

utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*not found.*$} $sdc_log]
judge "names matched" [expr { [llength $unmatched] == 0 }] \
  "[llength $unmatched] names match nothing [lrange $unmatched 0 2]"
set sdc_errors [regexp -all -line -inline {^.*(Error|ERROR).*$} $sdc_log]
judge "constraints read" [expr { [llength $sdc_errors] == 0 }] "[lrange $sdc_errors 0 2]"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so in shift mode every gated register reads as unclocked. That mode is
# judged by the sign-off command's early run, which times those registers.
if { $mode eq "shift" } {
  puts "NOTE  shift check_setup            left to the sign-off early run"
} else {
  utl::teeStringBegin
  check_setup -verbose
  set setup_log [utl::teeStringEnd]
  set setup_warnings [regexp -all -line -inline {^Warning: .*$} $setup_log]
  judge "check_setup" [expr { [llength $setup_warnings] == 0 }] "[join $setup_warnings {; }]"
}

#--------------------------------------------------------------------------
# Supply
#--------------------------------------------------------------------------

# Every supply pin of every instance is on the net of its kind.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge "supply pins" [expr { [llength $loose] == 0 }] "[llength $loose] unconnected [lrange $loose 0 4]"

# Cells after global placement are off their rows, so the grid itself is
# checked here, and the pins of the cells by the loop above.
foreach net {VDD VSS} {
  set ok [expr { ![catch { check_power_grid -net $net -floorplanning } message] && $message ne "0" }]
  judge "grid $net" $ok "check_power_grid $message"
}

puts "check_placed $mode: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
