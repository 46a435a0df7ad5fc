#==========================================================================
# revision_lef.tcl  Abstract of a database, for release comparison
#==========================================================================

# The same abstract as the hand-off's (scripts/handoff_write.tcl), of the
# database that HANDOFF_ODB names, written to HANDOFF_LEF_OUT.

foreach name {HANDOFF_ODB HANDOFF_LEF_OUT} {
  if { ![info exists ::env($name)] } {
    puts "revision_lef.tcl: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(HANDOFF_ODB)] } {
  puts "revision_lef.tcl: $::env(HANDOFF_ODB) is not readable"
  exit 1
}

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
if { ![file exists $::env(HANDOFF_LEF_OUT)] || [file size $::env(HANDOFF_LEF_OUT)] == 0 } {
  puts "revision_lef.tcl: $::env(HANDOFF_LEF_OUT) was not written"
  exit 1
}
