#==========================================================================
# handoff_write.tcl  Abstract, netlist and SPEF of the hand-off database
#==========================================================================

source [file dirname [info script]]/handoff_common.tcl

set database  [setting HANDOFF_ODB]
set directory [setting HANDOFF_DIR]
set rules     [setting HANDOFF_RCX_RULES $platform/rcx_patterns.rules]
set rc_names  [setting HANDOFF_RC_CORNERS nominal]
readable $database

read_db $database
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$database holds no block"
}
if { [$block getName] ne "csu" } {
  fail "$database holds block [$block getName], not csu"
}
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

#--------------------------------------------------------------------------
# Outline
#--------------------------------------------------------------------------

set channel [open $directory/outline.txt w]
puts $channel [format "die %.4f %.4f %.4f %.4f" \
  [expr { [$die xMin] / double($units) }] [expr { [$die yMin] / double($units) }] \
  [expr { [$die xMax] / double($units) }] [expr { [$die yMax] / double($units) }]]
puts $channel "vts [block_vts $block]"
close $channel

#--------------------------------------------------------------------------
# Abstract
#--------------------------------------------------------------------------

# Every occupied layer becomes one obstruction over the whole block. M8
# keeps it, because the block's own mesh runs there. The obstruction on M9
# is taken out, so that the supply straps on M9 stand as pins alone and
# the chip grid can land on them.
write_abstract_lef -bloat_occupied_layers $directory/csu.lef

set channel [open $directory/csu.lef]
set text [read $channel]
close $channel
set count [regsub {(\n  OBS\n(?:.*\n)*?)    LAYER M9 ;\n(?:\s+RECT[^\n]*\n)+} $text {\1} text]
if { $count != 1 } {
  fail "the abstract has no obstruction on M9 to take out"
}
set channel [open $directory/csu.lef w]
puts -nonewline $channel $text
close $channel

#--------------------------------------------------------------------------
# Netlist
#--------------------------------------------------------------------------

# Taps, fill and decaps have no function and stay out. The banks remain
# instances of a module that the netlist does not define.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $directory/csu.v

#--------------------------------------------------------------------------
# Parasitics
#--------------------------------------------------------------------------

# One SPEF for each model of the rules. The rules of ASAP7 hold a single
# model, which both timing corners use.
set models [extraction_models $rules]
if { [llength $models] != [llength $rc_names] } {
  fail "$rules holds [llength $models] extraction models, but HANDOFF_RC_CORNERS names [llength $rc_names] ($rc_names)"
}

# HANDOFF_PARASITICS placement writes estimates in their place, to try
# the views before routing. Such views are not for hand-off.
if { [setting HANDOFF_PARASITICS extract] eq "placement" } {
  read_corner_libraries SS [block_vts $block]
  set ::env(PLATFORM_DIR) $platform
  source $csu_root/flow/rc.tcl
  foreach name $rc_names {
    estimate_parasitics -placement -spef_file $directory/csu_$name.spef
  }
  puts "PASS  handoff_write.tcl: csu.lef, csu.v and placement estimates written from $database"
  exit 0
}

foreach model $models name $rc_names {
  set spef $directory/csu_$name.spef
  define_process_corner -ext_model_index $model $name
  extract_parasitics -ext_model_file $rules -corner $model
  write_spef $spef
  file delete -force csu.totCap
  if { ![file exists $spef] || [file size $spef] == 0 } {
    fail "no parasitics extracted for corner $name: the database is not routed"
  }
}

puts "PASS  handoff_write.tcl: csu.lef, csu.v and [llength $models] SPEF written from $database"
