#==========================================================================
# handoff_liberty.tcl  Early and late timing models of csu at one corner
#==========================================================================

# One corner per session, because with two corners loaded the model of
# the fast corner takes the slow clock-to-output.

source [file dirname [info script]]/handoff_common.tcl

set database   [setting HANDOFF_ODB]
set corner     [setting HANDOFF_CORNER]
set parasitics [setting HANDOFF_SPEF]
set early_lib  [setting HANDOFF_LIB_EARLY]
set late_lib   [setting HANDOFF_LIB_LATE]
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

# The model carries the block's own insertion, not the source latency,
# and no uncertainty or derate, which the top applies itself.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach from {clk clk_reg} {
  foreach to {clk clk_reg} {
    set_clock_uncertainty -setup 0 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold  0 -from [get_clocks $from] -to [get_clocks $to]
  }
}
foreach edge {-early -late} {
  set_timing_derate $edge -cell_delay 1.0
  set_timing_derate $edge -net_delay  1.0
  set_timing_derate $edge -cell_delay 1.0 [get_lib_cells */$bank_master]
}

#--------------------------------------------------------------------------
# Model
#--------------------------------------------------------------------------

set library csu_[string tolower $corner]
set draft   $late_lib.draft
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

#--------------------------------------------------------------------------
# Output tables of the model
#--------------------------------------------------------------------------

# The writer gives each output a single arc from its latest path, which
# is optimistic for hold where the reset gates the output by a shorter
# path. Every table of these arcs is measured on the block instead, at
# each load of its index, with the latest arrival and slew at the pin for
# the late view and the earliest for the early view. The tables hold the
# block's own output net, so the output pins lose the capacitance that
# the writer gives them for it.
set lines  [split $text \n]
set tables {}
set arc_clock {}
set pin ""
set direction ""
set number -1
foreach line $lines {
  incr number
  if { [regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin] } {
    set direction ""
    set related ""
    set type ""
    continue
  }
  if { [regexp {^\s*timing\s*\(\s*\)} $line] } {
    set related ""
    set type ""
    continue
  }
  regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction
  regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
  if { $pin eq "" || $direction ne "output" } {
    continue
  }
  if { [regsub {^(\s*capacitance\s*:\s*)[-0-9.eE+]+} $line {\10.0000} line] } {
    lset lines $number $line
    continue
  }
  if { [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table] } {
    set index {}
    continue
  }
  if { [regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)} $line -> values] } {
    set index [regexp -all -inline {[-0-9.eE+]+} $values]
    continue
  }
  if { ![regexp {^\s*values\s*\(} $line] } {
    continue
  }

  # Only a clocked arc can be measured from its clock edge.
  if { $type ne "rising_edge" } {
    fail "output $pin has a $type arc, which cannot be split into early and late"
  }
  if { [llength $index] == 0 } {
    fail "the $table table of output $pin has no load index"
  }
  if { [dict exists $arc_clock $pin] && [dict get $arc_clock $pin] ne $related } {
    fail "output $pin has arcs from [dict get $arc_clock $pin] and $related"
  }
  dict set arc_clock $pin $related
  lappend tables [list $number $pin $table $index]
}
if { [dict size $arc_clock] == 0 } {
  fail "the model has no clock-to-output table"
}

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}

# Zero delay outside, on the clock of the arc, so that the hold slack is
# the earliest arrival and the setup slack the period less the latest.
set loads {}
dict for {pin related} $arc_clock {
  if { ![dict exists $clock_of $related] } {
    fail "the arc of output $pin starts at $related, which no clock has as its source"
  }
  set_output_delay -clock [dict get $clock_of $related] 0 [get_ports $pin]
}
foreach entry $tables {
  lappend loads {*}[lindex $entry 3]
}
set loads [lsort -real -unique $loads]

# The delay calculator keeps the reduced model of a net once it is made,
# so a new load on a port takes effect only when the net's parasitics are
# read again. The nets of the outputs are copied out of the SPEF for that.
set output_spef $late_lib.outputs.spef
set source [open $parasitics]
set copy   [open $output_spef w]
set copied 0
set inside 0
while { [gets $source line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    set inside 1
    set keep 0
    set net [list $line]
    continue
  }
  if { !$inside } {
    puts $copy $line
    continue
  }
  lappend net $line
  if { [regexp {^\*P \S+ O\M} $line] } {
    set keep 1
  }
  if { [string match {\*END*} $line] } {
    if { $keep } {
      puts $copy [join $net \n]
      incr copied
    }
    set inside 0
  }
}
close $source
close $copy
if { $copied < [dict size $arc_clock] } {
  fail "$parasitics holds $copied output nets, fewer than the [dict size $arc_clock] outputs with an arc"
}

set measured {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $output_spef
  dict for {pin related} $arc_clock {
    set port   [get_ports $pin]
    set period [get_property [dict get $clock_of $related] period]
    foreach edge {rise fall} {
      set latest   [get_property $port slack_max_$edge]
      set earliest [get_property $port slack_min_$edge]
      foreach value [list $latest $earliest] {
        if { ![string is double -strict $value] || abs($value) >= 1e20 } {
          fail "output $pin has no timed $edge path from $related at $load fF"
        }
      }
      dict set measured $pin $edge $load late  delay [expr { $period - $latest }]
      dict set measured $pin $edge $load early delay $earliest
      dict set measured $pin $edge $load late  slew  [get_property $port slew_max_$edge]
      dict set measured $pin $edge $load early slew  [get_property $port slew_min_$edge]
    }
  }
}

file delete $output_spef

#--------------------------------------------------------------------------
# Early and late views
#--------------------------------------------------------------------------

foreach view {early late} {
  set view_lines($view) $lines
}
set spread 0.0
set widest ""
foreach entry $tables {
  lassign $entry number pin table index
  set edge [expr { [string match *rise* $table] ? "rise" : "fall" }]
  set kind [expr { [string match cell_* $table] ? "delay" : "slew" }]
  set line [lindex $lines $number]
  foreach view {early late} {
    set numbers {}
    foreach load $index {
      lappend numbers [format %.5f [dict get $measured $pin $edge $load $view $kind]]
    }
    if { ![regsub {values\s*\(\s*"[^"]*"\s*\)} $line "values(\"[join $numbers ,]\")" replaced] } {
      fail "cannot replace the $table table of output $pin"
    }
    lset view_lines($view) $number $replaced
    set table_of($view) $numbers
  }

  # At large loads the early slew can come out a hundredth of a ps above
  # the late one, as the driver's table turns with its input slew. The
  # delays cannot cross.
  if { $kind ne "delay" } {
    continue
  }
  foreach early $table_of(early) late $table_of(late) {
    if { $early > $late + 0.001 } {
      fail "output $pin $table: early $early ps after late $late ps"
    }
    if { $late - $early > $spread } {
      set spread [expr { $late - $early }]
      set widest "$pin $edge"
    }
  }
}

foreach view {early late} {
  set output [set ${view}_lib]
  set view_text [join $view_lines($view) \n]
  if { [regsub {library\s*\(\s*"?csu_[a-z]+"?\s*\)} $view_text "library (${library}_$view)" view_text] != 1 } {
    fail "the model has no library line"
  }
  set channel [open $output w]
  puts -nonewline $channel $view_text
  close $channel
}

puts [format "%d outputs, %d tables measured at %d loads from %.2f to %.2f fF" \
  [dict size $arc_clock] [llength $tables] [llength $loads] [lindex $loads 0] [lindex $loads end]]
puts [format "widest spread of late and early clock to output %.1f ps (%s)" $spread $widest]
puts [format "PASS  handoff_liberty.tcl: %s and %s at %s from %s, area %.1f um2, leakage %.3f mW" \
  [file tail $early_lib] [file tail $late_lib] $corner [file tail $parasitics] $area [expr { $leakage * 1e3 }]]
