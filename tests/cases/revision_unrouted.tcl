#==========================================================================
# revision_unrouted.tcl  Fault: one net of the REVISION ECO left unrouted
#==========================================================================

# Run by sign-off's fault check in a copy of the project: the decode's hit
# net loses its wires, so the routing check must fail.
set odb build/flow/results/asap7/csu/revision/8_revision.odb
read_db $odb
set net [[ord::get_db_block] findNet u_regs/revision_hit]
if { $net eq "NULL" || [$net getWire] eq "NULL" } {
  puts "revision_unrouted.tcl: u_regs/revision_hit has no wires in $odb"
  exit 1
}
odb::dbWire_destroy [$net getWire]
write_db $odb
