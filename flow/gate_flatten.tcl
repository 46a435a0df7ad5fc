#==========================================================================
# gate_flatten.tcl  Nested clock gates moved onto the root clock
#==========================================================================

# Synthesis puts register-enable gates below the units' own gates, so part
# of the readout sits two gate levels deep and the tree builder balances it
# against one-level branches with delay buffers only (run record R5). An
# inner gate is moved onto its outer gate's clock and takes the AND of both
# enables. Both latches are transparent while the clock is low, so the
# gated clock is unchanged: (en_outer | se) & (en_inner | se) equals
# (en_outer & en_inner) | se.

set block [ord::get_db_block]
set db    [ord::get_db]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]

proc csu_gate_driver { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved 0
set pass  0
while { 1 } {
  set nested {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set outer [csu_gate_driver [[$inst findITerm CLK] getNet]]
    if { $outer eq "" } {
      continue
    }
    # Outer gates that are nested themselves are moved first.
    if { [csu_gate_driver [[$outer findITerm CLK] getNet]] ne "" } {
      continue
    }
    lappend nested [list $inst $outer]
  }
  if { [llength $nested] == 0 } {
    break
  }
  incr pass

  foreach pair $nested {
    lassign $pair inst outer
    set name "csu_gate_enable_$moved"
    set and_inst [odb::dbInst_create $block $and_master $name]
    set and_net  [odb::dbNet_create $block ${name}_net]

    set enable [$inst findITerm ENA]
    [$and_inst findITerm A] connect [$enable getNet]
    [$and_inst findITerm B] connect [[$outer findITerm ENA] getNet]
    $enable disconnect
    $enable connect $and_net
    [$and_inst findITerm Y] connect $and_net

    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [[$outer findITerm CLK] getNet]
    incr moved
  }
  if { $pass > 4 } {
    utl::error FLW 930 "clock gates still nested after $pass passes"
  }
}

# No gate may be left behind another gate.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] \
       && [csu_gate_driver [[$inst findITerm CLK] getNet]] ne "" } {
    utl::error FLW 931 "clock gate [$inst getName] is still behind another gate"
  }
}
puts "Clock gates: $moved nested gates moved onto their outer gate's clock in $pass passes"
