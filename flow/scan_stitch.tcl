#==========================================================================
# scan_stitch.tcl  Scan chains of csu, stitched by location
#==========================================================================

# Sourced after global placement without pins (POST_GLOBAL_PLACE_SKIP_IO_TCL),
# so that the pin placer and the placement with pins see the chains.
#
# Chains 0 to 14 hold the flops of clk and chain 15 those of clk_reg, so
# that no chain crosses clocks. With CSU_SCAN_ORDER = location the flops of
# clk are cut into fifteen strips of equal count from west to east, and each
# strip runs north along its west half and back south along its east half,
# so that both ends of a chain lie near the south edge, where the scan pins
# are. SDFH has only QN, so every link inverts. No chain ends on the first
# stage of a reset synchronizer.

set block [ord::get_db_block]
set csu_chain_count 15

#--------------------------------------------------------------------------
# Helpers
#--------------------------------------------------------------------------

proc csu_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Flops sorted along the chain: north on the west half, south on the east.
proc csu_snake { flops } {
  set placed {}
  foreach inst $flops {
    lassign [csu_centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr { [llength $placed] / 2 }]
  set west [lsort -integer -increasing -index 2 [lrange $placed 0 [expr { $half - 1 }]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc csu_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 910 "scan port $name is missing"
  }
  return $bterm
}

proc csu_first_stage { inst } {
  return [string match "*reset_sync*first_stage*" [$inst getName]]
}

#--------------------------------------------------------------------------
# Flops by clock
#--------------------------------------------------------------------------

set reg_flops {}
foreach cell [all_registers -clock clk_reg -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set reg_flops [$inst getName] $inst
  }
}

set core_flops {}
set all_flops 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  incr all_flops
  if { ![dict exists $reg_flops [$inst getName]] } {
    lappend core_flops $inst
  }
}
set reg_flops [dict values $reg_flops]

set core_clocked [llength [all_registers -clock clk -cells]]
if { [llength $reg_flops] == 0 || [llength $core_flops] == 0 } {
  utl::error FLW 911 "scan: no flops found on one of the clocks"
}

#--------------------------------------------------------------------------
# Chains
#--------------------------------------------------------------------------

set chains {}
set total [llength $core_flops]
if { $::env(CSU_SCAN_ORDER) eq "clock" } {
  # Flops of one clock net, from west to east by their mean place, each
  # net's flops in one snake, cut into chains of equal length. A chain then
  # changes clock branch only where a gate's flops end.
  set groups {}
  foreach inst $core_flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [csu_centre $inst] 0]
    }
    lappend keyed [list $name [expr { $sum / [llength $members] }]]
  }
  set sequence {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend sequence {*}[csu_snake [dict get $groups [lindex $item 0]]]
  }
  for { set i 0 } { $i < $csu_chain_count } { incr i } {
    set first [expr { ($i * $total) / $csu_chain_count }]
    set last  [expr { (($i + 1) * $total) / $csu_chain_count - 1 }]
    lappend chains [lrange $sequence $first $last]
  }
} else {
  set placed {}
  foreach inst $core_flops {
    lassign [csu_centre $inst] x y
    lappend placed [list $inst $x]
  }
  set placed [lsort -integer -index 1 $placed]
  for { set i 0 } { $i < $csu_chain_count } { incr i } {
    set first [expr { ($i * $total) / $csu_chain_count }]
    set last  [expr { (($i + 1) * $total) / $csu_chain_count - 1 }]
    set strip {}
    foreach item [lrange $placed $first $last] {
      lappend strip [lindex $item 0]
    }
    lappend chains [csu_snake $strip]
  }
}
lappend chains [csu_snake $reg_flops]

#--------------------------------------------------------------------------
# Stitching
#--------------------------------------------------------------------------

set index 0
set lengths {}
foreach chain $chains {
  # A chain ends on a flop that is no synchronizer's first stage.
  set end [expr { [llength $chain] - 1 }]
  while { [csu_first_stage [lindex $chain $end]] } {
    incr end -1
  }
  if { $end != [llength $chain] - 1 } {
    set tail [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    set chain [linsert $chain 0 $tail]
  }

  # scan_in[i] to the first flop
  set in_port [csu_port_net $block "scan_in\[$index\]"]
  set in_net  [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set previous $in_net

  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_QN"]
      $qn connect $previous
    }
  }

  # scan_out[i] from the last flop, in place of its tie cell
  set out_port [csu_port_net $block "scan_out\[$index\]"]
  set old_net  [$out_port getNet]
  $out_port disconnect
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if { [string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1 } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous

  if { [csu_first_stage [lindex $chain end]] } {
    utl::error FLW 912 "scan chain $index ends on a synchronizer's first stage"
  }
  lappend lengths [llength $chain]
  incr index
}

set stitched [tcl::mathop::+ {*}$lengths]
if { $stitched != $all_flops } {
  utl::error FLW 913 "scan: $stitched of $all_flops flops stitched"
}
puts "Scan: $all_flops flops in [llength $lengths] chains, lengths $lengths;\
  [llength $reg_flops] on clk_reg, $core_clocked registers on clk"
