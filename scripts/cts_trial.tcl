#==========================================================================
# cts_trial.tcl  Clock tree trial on a placed database
#==========================================================================

# Builds the trees with one buffer list on a placed database, at SS with
# placement parasitics and without repair, and prints the insertion delay
# and spread of each clock and the buffers used. The run table records the
# trials that chose the tree's buffers.
#
#   TRIAL_ODB=... TRIAL_SDC=... TRIAL_BUFS="BUFx12_ASAP7_75t_L" \
#     openroad -exit scripts/cts_trial.tcl

set platform /opt/orfs/flow/platforms/asap7
set ::env(PLATFORM_DIR) $platform
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source [file dirname [info script]]/../flow/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Bank pins off, gates to their centroids, as in the flow
source [file dirname [info script]]/../flow/cts_pre.tcl

set args {-sink_clustering_enable -repair_clock_nets}
if { [info exists ::env(TRIAL_BUFS)] && $::env(TRIAL_BUFS) ne "" } {
  lappend args -buf_list $::env(TRIAL_BUFS)
}
if { [info exists ::env(TRIAL_ARGS)] } {
  lappend args {*}$::env(TRIAL_ARGS)
}
clock_tree_synthesis {*}$args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch balancing, banks and clk_reg as in the flow, without repair
if { [info exists ::env(TRIAL_POST)] && $::env(TRIAL_POST) } {
  set ::env(CSU_CTS_TRIAL) 1
  source [file dirname [info script]]/../flow/cts_post.tcl
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach clock {clk clk_reg} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr { [lindex [dict values $corners] 0] * 1e12 }]
  }
  set times [lsort -real $times]
  set count [llength $times]
  set slews [lsort -real -decreasing [lmap pin [dict keys $pins] { get_property $pin slew_max }]]
  puts [format "TRIAL %s: clock pin slew worst %.1f ps, 99th percentile %.1f ps" $clock \
    [lindex $slews 0] [lindex $slews [expr { $count / 100 }]]]
  puts [format "TRIAL %s: %d sinks, mean %.1f ps, min %.1f, 5%% %.1f, 95%% %.1f, max %.1f" \
    $clock $count [expr { [tcl::mathop::+ {*}$times] / $count }] [lindex $times 0] \
    [lindex $times [expr { $count / 20 }]] [lindex $times [expr { $count * 19 / 20 }]] \
    [lindex $times end]]
}

set buffers {}
foreach inst [$block getInsts] {
  if { [regexp {^(clkbuf|clkload|csu_)} [$inst getName]] || [string match *clk*buf* [$inst getName]] } {
    dict incr buffers [[$inst getMaster] getName]
  }
}
puts "TRIAL buffers: $buffers"

# Clock network power at SS with every clock toggling at its rate
report_power
report_clock_skew

if { [info exists ::env(TRIAL_OUT)] } {
  write_db $::env(TRIAL_OUT)
}
