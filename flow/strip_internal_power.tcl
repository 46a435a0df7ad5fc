#==========================================================================
# strip_internal_power.tcl  Bank Liberty copy without internal power
#==========================================================================

# Usage: tclsh flow/strip_internal_power.tcl KIT.lib COPY.lib

lassign $argv source_file copy_file
set input [open $source_file]
set text [read $input]
close $input

# Each internal_power group is cut out up to its matching brace.
set kept ""
set start 0
set removed 0
while { [regexp -indices -start $start {internal_power\s*\(\s*\)\s*\{} $text match] } {
  lassign $match group_start brace
  append kept [string range $text $start [expr { $group_start - 1 }]]
  set depth 0
  for { set i $brace } { $i < [string length $text] } { incr i } {
    set char [string index $text $i]
    if { $char eq "\{" } {
      incr depth
    } elseif { $char eq "\}" } {
      incr depth -1
      if { $depth == 0 } {
        break
      }
    }
  }
  set start [expr { $i + 1 }]
  incr removed
}
append kept [string range $text $start end]

set output [open $copy_file w]
puts -nonewline $output $kept
close $output
puts "$copy_file: $removed internal_power groups removed"
