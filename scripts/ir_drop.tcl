#==========================================================================
# ir_drop.tcl  Static drop from the flow's settings to sign-off's
#==========================================================================

# Each step changes one setting and keeps the ones before it. Every
# instance gets its power from the tables of scripts/ir_power.tcl, and no
# Liberty is loaded. With Liberty loaded, the solver adds a power set on
# an instance to the timer's power of that instance, so a bank could not
# be counted at 1.5 mW in place of the kit's figure.

# One supply per session (IR_CORNER SS or TT). The solver keeps the first
# voltage that is set on a net, so a later one would be ignored.

set bank_master fakeregfile_128x64
set bank_watts  1.5e-3
set upper_ohms  0.401

proc fail { message } {
  puts "FAIL  ir drop: $message"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set database [setting IR_ODB build/flow/results/asap7/csu/main/7_eco.odb]
set output   [setting IR_OUT build/ir]
set corner   [setting IR_CORNER SS]
set chosen   [setting IR_STEPS ""]

# BUMPS is the solver's default. A net with block pins is fed over the
# pins' shapes whatever the type, so FULL and STRAPS check that.
set sources  [setting IR_SOURCE_TYPE BUMPS]
if { $sources ni {BUMPS FULL STRAPS} } {
  fail "IR_SOURCE_TYPE must be BUMPS, FULL or STRAPS, not $sources"
}

# corner  step  power table  banks  supply (V)  M8 and M9
set all_steps {
  SS  flow      SS_vectorless  kit   0.63  database
  SS  banks     SS_vectorless  spec  0.63  database
  SS  activity  SS_workload    spec  0.63  database
  TT  corner    TT_workload    spec  0.70  database
  TT  grid      TT_workload    spec  0.70  signoff
}
set steps {}
foreach {step_corner step table banks supply upper} $all_steps {
  if { $step_corner eq $corner && ($chosen eq "" || $step in $chosen) } {
    lappend steps $step $table $banks $supply $upper
  }
}
if { [llength $steps] == 0 } {
  fail "no step of \"$chosen\" at corner $corner (IR_CORNER SS or TT)"
}

foreach {step table banks supply upper} $steps {
  if { ![file readable $output/power_$table.tsv] } {
    fail "cannot read $output/power_$table.tsv (run scripts/ir_power.tcl first)"
  }
}
if { ![file readable $database] } {
  fail "cannot read $database"
}

read_db $database
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$database holds no block"
}
set tech [ord::get_db_tech]

#--------------------------------------------------------------------------
# Procedures
#--------------------------------------------------------------------------

# Sets the power of every instance and returns the total and the banks'
# share in watts.
proc set_power { file banks } {
  global block bank_master bank_watts
  set watts [dict create]
  set input [open $file]
  gets $input
  while { [gets $input line] >= 0 } {
    lassign [split $line \t] name cell internal switching leakage total
    if { $cell eq $bank_master && $banks eq "spec" } {
      set total [expr { $switching + $leakage + $bank_watts }]
    }
    dict set watts $name [list $cell $total]
  }
  close $input

  set sum 0.0
  set bank_sum 0.0
  set missing 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![dict exists $watts $name] } {
      incr missing
      continue
    }
    lassign [dict get $watts $name] cell power
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set sum [expr { $sum + $power }]
    if { $cell eq $bank_master } {
      set bank_sum [expr { $bank_sum + $power }]
    }
  }
  if { $missing > 0 } {
    fail "$missing instances have no power in $file"
  }
  return [list $sum $bank_sum]
}

# Worst drop of one net, from the solver's voltage at every instance pin.
# The pin nearest a source must lie closer to the supply than half the
# worst drop, or the solver worked from another supply than the one set.
proc worst_drop { net supply file } {
  set level [expr { $net eq "VDD" ? $supply : 0.0 }]
  set input [open $file]
  gets $input
  set worst -1.0
  set best 1e9
  set place ""
  while { [gets $input line] >= 0 } {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr { abs($level - $volts) }]
    if { $drop > $worst } {
      set worst $drop
      set place "[string map {\\ {}} $inst] ($x, $y)"
    }
    if { $drop < $best } {
      set best $drop
    }
  }
  close $input
  if { $worst < 0.0 } {
    fail "no voltage in $file"
  }
  if { $best > $worst / 2.0 } {
    fail [format "%s: the least drop is %.2f mV of %.2f mV, so the solver's supply is not %.2f V" \
      $net [expr { 1e3 * $best }] [expr { 1e3 * $worst }] $supply]
  }
  return [list $worst $place]
}

proc layer_ohms {} {
  global tech
  return [join [lmap layer {M6 M7 M8 M9} {
    format "%s %.3f" $layer [[$tech findLayer $layer] getResistance]
  }] ", "]
}

#--------------------------------------------------------------------------
# Steps
#--------------------------------------------------------------------------

# The database holds the sheet resistances that flow/rc.tcl gave it.
# Sign-off gives M8 and M9 the value of M7 instead.
set rows {}
foreach {step table banks supply upper} $steps {
  if { $upper eq "signoff" } {
    foreach layer {M8 M9} {
      [$tech findLayer $layer] setResistance $upper_ohms
    }
  }
  puts "step $step: $corner, power_$table.tsv, banks $banks, $supply V, [layer_ohms] ohm per square, sources $sources"

  lassign [set_power $output/power_$table.tsv $banks] total bank_total
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0

  set row [list $step $supply [expr { 1e3 * $total }] [expr { 1e3 * $bank_total }]]
  foreach net {VDD VSS} {
    set file $output/drop_${step}_${sources}_$net.csv
    file delete $file
    analyze_power_grid -net $net -source_type $sources -voltage_file $file
    if { ![file readable $file] } {
      fail "the analysis of $net at step $step wrote no voltages"
    }
    lassign [worst_drop $net $supply $file] drop place
    lappend row [expr { 1e3 * $drop }] [expr { 100.0 * $drop / $supply }] $place
  }
  lappend rows $row
}

#--------------------------------------------------------------------------
# Summary
#--------------------------------------------------------------------------

puts ""
puts [format "%-9s %6s %9s %9s %7s %6s %7s %6s  %s" \
  step supply power_mw banks_mw vdd_mv vdd_% vss_mv vss_% "worst VDD; worst VSS"]
foreach row $rows {
  lassign $row step supply total_mw bank_mw vdd_mv vdd_pct vdd_place vss_mv vss_pct vss_place
  puts [format "%-9s %6.2f %9.2f %9.2f %7.2f %6.2f %7.2f %6.2f  %s; %s" \
    $step $supply $total_mw $bank_mw $vdd_mv $vdd_pct $vss_mv $vss_pct $vdd_place $vss_place]
}
puts "PASS  ir drop: [llength $rows] steps measured at $corner"
