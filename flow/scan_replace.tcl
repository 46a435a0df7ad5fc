#==========================================================================
# scan_replace.tcl  Scan flops and clock gate test enables
#==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

#--------------------------------------------------------------------------
# Scan enable net
#--------------------------------------------------------------------------

set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 901 "scan_en is not a port of [$block getName]"
}
set scan_net [$scan_port getNet]
if { $scan_net == "NULL" } {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

#--------------------------------------------------------------------------
# Flops
#--------------------------------------------------------------------------

# SDFH has two pins more than DFFHQN, so its master cannot be swapped in
# place and each flop is rebuilt under its own name. SI takes the flop's own
# QN until the chains are stitched, which keeps shift free of hold paths.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

#--------------------------------------------------------------------------
# Clock gate test enables
#--------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  if { [$enable getNet] != $scan_net } {
    $enable disconnect
    $enable connect $scan_net
  }
  incr gates
}

#--------------------------------------------------------------------------
# Unloaded tie cells
#--------------------------------------------------------------------------

set ties 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 } {
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr ties
  }
}

#--------------------------------------------------------------------------
# Left over
#--------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [$master isSequential] && ![regexp {^(SDF|ICG)} $master_name] && ![$master isBlock] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}

puts "Scan: $swapped flops replaced, $gates clock gates on scan_en, $ties tie cells removed"
if { [llength $plain] > 0 } {
  puts "Scan: [llength $plain] sequential cells without scan, first [lrange $plain 0 9]"
}
