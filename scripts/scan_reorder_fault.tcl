#==========================================================================
# scan_reorder_fault.tcl  Scan reorder on a tree database, with a fault
#==========================================================================

# Runs flow/scan_reorder.tcl on a database whose trees are built, with
# CSU_SCAN_REORDER_FAULT set by the caller (move or load), and exits 0 only
# when the reorder's own checks stop it.
#
#   REORDER_ODB=.../4_cts.odb CSU_SCAN_REORDER_FAULT=load \
#     openroad -exit -threads 4 scripts/scan_reorder_fault.tcl

set platform /opt/orfs/flow/platforms/asap7
set root [file normalize [file dirname [info script]]/..]
set ::env(PLATFORM_DIR) $platform
set ::env(CSU_FLOW) $root/flow

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt {LVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]] {
      if { ![string match *_FAKE.lib* $file] } {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(REORDER_ODB)
set ::clock_tree_built 1
read_sdc $root/constraints/csu.sdc
source $root/flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if { [catch { source $root/flow/scan_reorder.tcl } message] } {
  puts "PASS  scan reorder stopped on fault $::env(CSU_SCAN_REORDER_FAULT): $message"
  exit 0
}
puts "FAIL  scan reorder passed with fault $::env(CSU_SCAN_REORDER_FAULT)"
exit 1
