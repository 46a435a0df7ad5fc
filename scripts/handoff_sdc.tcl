#==========================================================================
# handoff_sdc.tcl  Hand-off SDC with its reference registers
#==========================================================================

# The project's constraints choose the reference register of each clock
# by a sign-off procedure. The hand-off copy names the two registers that
# it chooses on this database at SS, so that the copy reads no other file.

source [file dirname [info script]]/handoff_common.tcl

set database   [setting HANDOFF_ODB]
set parasitics [setting HANDOFF_SPEF]
set output     [setting HANDOFF_SDC_OUT]
set template   [setting HANDOFF_SDC_TEMPLATE $csu_root/constraints/csu_integration.sdc]
set flow_sdc   $csu_root/constraints/csu.sdc
readable $database $template $flow_sdc

read_db $database
set block [ord::get_db_block]
read_corner_libraries SS [block_vts $block]

readable $parasitics
read_spef $parasitics

#--------------------------------------------------------------------------
# Reference registers
#--------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $flow_sdc

set references {}
set means {}
foreach clock {clk clk_reg} {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if { $index < 0 } {
    fail "no reference register for $clock: the clock tree is not built"
  }
  dict set references $clock [get_full_name [lindex $words [expr { $index + 1 }]]]
  dict set means $clock [mean_clock_arrival $clock]
}

#--------------------------------------------------------------------------
# Copy
#--------------------------------------------------------------------------

set channel [open $template]
set text [read $channel]
close $channel

foreach {clock variable} {clk clk_reference clk_reg clk_reg_reference} {
  set line [format "set %-17s {%s}" $variable [dict get $references $clock]]
  set line [string map {\\ \\\\ & \\&} $line]
  if { [regsub -line "^set $variable\\s+\\{\\}\[ \\t\]*$" $text $line text] != 1 } {
    fail "$template has no empty line 'set $variable {}'"
  }
}
if { [regsub -line {^# csu_integration\.sdc\s+.*$} $text \
      "# csu.sdc  Hand-off constraints of csu, by mode" text] != 1 } {
  fail "$template has no banner line"
}
set note "# Written by scripts/handoff_sdc.tcl from [file tail $template] for\n# [file tail $database]. Edit the source, not this copy.\n"
if { [regsub {(\n#=+\n)\n} $text "\\1\n$note\n" text] != 1 } {
  fail "$template has no closing banner rule"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel

foreach clock {clk clk_reg} {
  puts [format "%-8s reference %s, mean insertion %.1f ps at SS" \
    $clock [dict get $references $clock] [dict get $means $clock]]
}
puts "PASS  handoff_sdc.tcl: [file tail $output] written"
