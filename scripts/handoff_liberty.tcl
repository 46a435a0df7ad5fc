#==========================================================================
# handoff_liberty.tcl  Timing model of csu at one corner
#==========================================================================

# One corner per session, because with two corners loaded the model of
# the fast corner takes the slow clock-to-output.

source [file dirname [info script]]/handoff_common.tcl

set database   [setting HANDOFF_ODB]
set corner     [setting HANDOFF_CORNER]
set parasitics [setting HANDOFF_SPEF]
set output     [setting HANDOFF_LIB]
set sdc        [setting HANDOFF_VIEW_SDC $csu_root/constraints/csu_integration.sdc]
readable $database $sdc

#--------------------------------------------------------------------------
# Design, libraries and constraints
#--------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
read_corner_libraries $corner [block_vts $block]

# The view SDC sets no driving cell, so that setup and hold at the pins
# hold for zero input slew. Its port budgets do not enter the model.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc

readable $parasitics
read_spef $parasitics

# The model carries the block's own insertion, not the source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

#--------------------------------------------------------------------------
# Model
#--------------------------------------------------------------------------

set library csu_[string tolower $corner]
set draft   $output.draft
write_timing_model -library_name $library -cell_name csu $draft

#--------------------------------------------------------------------------
# Area and leakage
#--------------------------------------------------------------------------

# The writer gives the sum of the cell areas without a semicolon and no
# leakage. The area of a macro is its outline, and leakage is that of
# every instance at this corner, banks included.
set area [expr { ([$die xMax] - [$die xMin]) * double([$die yMax] - [$die yMin]) / ($units * $units) }]

sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
set leakage 0.0
foreach line [split $report \n] {
  if { [regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak total] } {
    set leakage $leak
  }
}
if { $leakage <= 0.0 } {
  fail "no leakage total in report_power"
}

set channel [open $draft]
set text [read $channel]
close $channel
set count [regsub -line {^(\s*)area\s*:\s*[0-9.eE+-]+\s*;?\s*$} $text \
  [format "\\1area : %.4f;\n\\1cell_leakage_power : %.4f;" $area [expr { $leakage * 1e12 }]] text]
if { $count != 1 } {
  fail "expected one area line in the model, found $count"
}
if { ![regexp {leakage_power_unit\s*:\s*1pW;} $text] } {
  fail "the model's leakage unit is not 1pW"
}

# The writer makes signal inputs of the supply ports. They become supply
# pins, on the voltages of the corner.
if { ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] } {
  fail "the model has no nominal voltage"
}
foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set supply "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
  if { [regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $supply text] != 1 } {
    fail "the model has no supply port $name"
  }
  if { [regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n  voltage_map ($name, $level);" text] != 1 } {
    fail "cannot add the voltage of $name"
  }
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
file delete $draft

#--------------------------------------------------------------------------
# Content
#--------------------------------------------------------------------------

set missing {}
foreach {label pattern} {
  "clock pins"            {clock\s*:\s*true}
  "clock insertion"       {timing_type\s*:\s*max_clock_tree_path}
  "input setup"           {timing_type\s*:\s*setup_rising}
  "input hold"            {timing_type\s*:\s*hold_rising}
  "clock to output"       {timing_type\s*:\s*rising_edge}
} {
  if { ![regexp $pattern $text] } {
    lappend missing $label
  }
}
if { [llength $missing] > 0 } {
  fail "the model has no [join $missing {, }]"
}

puts [format "PASS  handoff_liberty.tcl: %s at %s from %s, area %.1f um2, leakage %.3f mW" \
  [file tail $output] $corner [file tail $parasitics] $area [expr { $leakage * 1e3 }]]
