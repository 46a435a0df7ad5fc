#==========================================================================
# handoff_sdc_check.tcl  Read-back of the hand-off SDC on the netlist
#==========================================================================

# The copy must read on the netlist with its SPEF in the mode that
# SIGNOFF_MODE names, without a warning, with both reference registers
# found and with check_setup clean. Slack is reported, not judged.

source [file dirname [info script]]/handoff_common.tcl

set netlist    [setting HANDOFF_NETLIST]
set parasitics [setting HANDOFF_SPEF]
set outline    [read_outline [setting HANDOFF_OUTLINE]]
set sdc        [setting HANDOFF_SDC]
set mode       [setting SIGNOFF_MODE]
readable $netlist $parasitics $sdc

read_corner_libraries SS [dict get $outline vts]
read_verilog $netlist
link_design csu
read_spef $parasitics

# clk_reg is divided outside the block, so no path leads to it from clk,
# and the timer warns of it on every run. Every other line counts.
proc unexpected { report } {
  set lines {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if { $line ne "" && ![string match "*generated clock clk_reg source pin clk_reg missing paths from master clock clk*" $line] } {
      lappend lines $line
    }
  }
  return $lines
}

sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set report [sta::redirect_string_end]
if { $status } {
  fail "$sdc does not read in mode $mode: $message"
}
set warnings [unexpected $report]
if { [llength $warnings] > 0 } {
  fail "[llength $warnings] messages on reading $sdc: [lindex $warnings 0]"
}

#--------------------------------------------------------------------------
# References and setup
#--------------------------------------------------------------------------

set channel [open $sdc]
set text [read $channel]
close $channel
foreach variable {clk_reference clk_reg_reference} {
  if { ![regexp -line "^set $variable\\s+\\{(\[^\}\]+)\\}" $text -> name] } {
    fail "$sdc names no $variable"
  }
  if { [llength [get_pins -quiet $name]] != 1 } {
    fail "$variable $name is no pin of the netlist"
  }
}

# The generated clock is left out, as above. In shift the data
# input of every scan flop is disabled by scan_en, so endpoints without a
# path are counted in func only.
set checks {-no_clock -multiple_clock -no_input_delay -no_output_delay -loops}
if { $mode eq "func" } {
  lappend checks -unconstrained_endpoints
}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set report [unexpected [sta::redirect_string_end]]
if { [llength $report] > 0 } {
  puts [join [lrange $report 0 19] \n]
  fail "check_setup in mode $mode is not clean"
}

puts "mode $mode at SS"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "PASS  handoff_sdc_check.tcl: [file tail $sdc] reads on the netlist in mode $mode"
