#==========================================================================
# scan_reorder.tcl  Scan chains reordered by clock arrival
#==========================================================================

# Sourced by cts_post.tcl after the banks are hung and before repair. The
# chains keep their flops and ports. Each chain is put in order of falling
# clock arrival at SS, by leaf net of the tree, so that no shift link is
# captured later than it is launched and hold repair pays only for the
# flops' own margin, not for skew. The spread of a chain's arrivals then
# falls on its two port links, which take hold buffers of their own.

set block [ord::get_db_block]
source /opt/signoff/sdc.tcl

#--------------------------------------------------------------------------
# Helpers
#--------------------------------------------------------------------------

proc csu_first_stage { inst } {
  return [string match "*reset_sync*first_stage*" [$inst getName]]
}

proc csu_point { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Where a net is driven from, a cell pin or an input port
proc csu_net_source { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [csu_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [csu_point $bterm]
    }
  }
  utl::error FLW 950 "scan net [$net getName] has no driver"
}

# Scan inputs and scan outputs reached from a net through buffers and
# inverters: {kind target entry repeaters}, where entry is the pin or port
# on the net itself and repeaters are the cells passed on the way.
proc csu_scan_hops { net } {
  set hops {}
  set pending [list [list $net "" {}]]
  set seen {}
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] current entry path
    set pending [lrange $pending 0 end-1]
    if { [dict exists $seen $current] } {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if { [string match "scan_out*" [$bterm getName]] } {
        lappend hops [list port $bterm [expr { $entry eq "" ? $bterm : $entry }] $path]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      set first  [expr { $entry eq "" ? $iterm : $entry }]
      if { $pin eq "SI" && [string match SDF* $master] } {
        lappend hops [list flop $iterm $first $path]
      } elseif { $pin eq "A" && [regexp {^(BUF|HB|INV)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending [list $output $first [concat $path [list [$inst getName]]]]
        }
      }
    }
  }
  return $hops
}

# The chain from scan_in[index] to scan_out[index]: the net on the first
# SI, the flops in order, the pin or port that leads from the last QN to
# scan_out, and the repeaters on the links between flops.
proc csu_scan_trace { block index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" } {
    return ""
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    utl::error FLW 950 "scan_in\[$index\] is not connected"
  }
  set head ""
  set flops {}
  set names {}
  set repeaters {}
  while { 1 } {
    set hops [csu_scan_hops $net]
    set where [expr { [llength $flops] > 0 ? [[lindex $flops end] getName] : "scan_in\[$index\]" }]
    if { [llength $hops] != 1 } {
      utl::error FLW 950 "scan chain $index: [llength $hops] scan inputs or outputs follow $where"
    }
    lassign [lindex $hops 0] kind target entry path
    if { $kind eq "port" } {
      if { [$target getName] ne "scan_out\[$index\]" } {
        utl::error FLW 950 "scan chain $index ends on [$target getName]"
      }
      break
    }
    set inst [$target getInst]
    if { [dict exists $names [$inst getName]] } {
      utl::error FLW 950 "scan chain $index loops at [$inst getName]"
    }
    dict set names [$inst getName] 1
    if { $head eq "" } {
      set head [$target getNet]
    } else {
      lappend repeaters {*}$path
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 950 "scan chain $index: [$inst getName] has no QN net"
    }
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 950 "scan chain $index holds no flop"
  }
  return [dict create head $head flops $flops tail [csu_port_entry $target] repeaters $repeaters]
}

# The pin or port to move when a chain gets another last flop. It is the
# input of the repeaters that serve scan_out alone, or the port itself. A
# repeater on the way that also drives functional loads stays where it is,
# because moving it would hand those loads another flop's output.
proc csu_port_entry { port } {
  set entry $port
  set net [$port getNet]
  while { 1 } {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $loads != 1 || $driver eq "" } {
      return $entry
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return $entry
    }
    set entry [$inst findITerm A]
    set net [$entry getNet]
  }
}

# Links whose capture leaf net arrives later than the launch leaf net,
# the worst such difference (ps) and the link wire from the driver of the
# first SI to the tail pin (um, Manhattan)
proc csu_scan_links { head flops tail arrivals } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [csu_net_source $head] x y
  set wire 0
  set late 0
  set worst 0.0
  set previous ""
  foreach inst $flops {
    lassign [csu_point [$inst findITerm SI]] next_x next_y
    incr wire [expr { abs($next_x - $x) + abs($next_y - $y) }]
    lassign [csu_point [$inst findITerm QN]] x y
    set time [dict get $arrivals [$inst getName]]
    if { $previous ne "" && $time > $previous } {
      incr late
      set worst [expr { max($worst, $time - $previous) }]
    }
    set previous $time
  }
  lassign [csu_point $tail] next_x next_y
  incr wire [expr { abs($next_x - $x) + abs($next_y - $y) }]
  return [list $late $worst [expr { $wire / double($units) }]]
}

#--------------------------------------------------------------------------
# Chains as stitched
#--------------------------------------------------------------------------

set chains {}
for { set index 0 } { 1 } { incr index } {
  set chain [csu_scan_trace $block $index]
  if { $chain eq "" } {
    break
  }
  lappend chains $chain
}
set chain_count [llength $chains]
if { $chain_count == 0 } {
  utl::error FLW 951 "scan reorder: no scan_in port found"
}

#--------------------------------------------------------------------------
# Clock arrival by leaf net
#--------------------------------------------------------------------------

# Latency at SS of every register clock pin, midway between early and
# late. A session with one corner gives that corner.
set flop_arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if { [dict exists $corners slow] } {
      set time [dict get $corners slow]
    } elseif { [dict size $corners] == 1 } {
      set time [lindex [dict values $corners] 0]
    } else {
      utl::error FLW 952 "scan reorder: no corner named slow among [dict keys $corners]"
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set flop_arrival [[$iterm getInst] getName] [expr { $time * 1e12 }]
  }
}

set leaf_flops {}
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    set net [[$inst findITerm CLK] getNet]
    if { $net eq "NULL" || ![dict exists $flop_arrival [$inst getName]] } {
      utl::error FLW 952 "scan reorder: [$inst getName] has no clock arrival"
    }
    dict lappend leaf_flops [$net getName] $inst
  }
}

set leaf_arrival {}
set leaf_mean {}
dict for {leaf members} $leaf_flops {
  set sum 0.0
  foreach inst $members {
    set sum [expr { $sum + [dict get $flop_arrival [$inst getName]] }]
  }
  set mean [expr { $sum / [llength $members] }]
  dict set leaf_mean $leaf $mean
  foreach inst $members {
    dict set leaf_arrival [$inst getName] $mean
  }
}

#--------------------------------------------------------------------------
# New order
#--------------------------------------------------------------------------

# Index and distance of the member nearest to x y in a list of {inst x y}
proc csu_nearest { members x y } {
  set best 0
  set best_distance ""
  set i 0
  foreach member $members {
    set distance [expr { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $i
      set best_distance $distance
    }
    incr i
  }
  return [list $best $best_distance]
}

# Leaf nets by falling arrival, each walked by nearest neighbour from
# where the previous one ended. Of the leaf nets within the window of the
# latest one left, the nearest goes first.
proc csu_scan_order { flops start leaf_mean window target } {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[csu_point $inst]]
  }
  set leaves {}
  dict for {leaf members} $groups {
    lappend leaves [list $leaf [dict get $leaf_mean $leaf]]
  }
  set leaves [lsort -real -decreasing -index 1 [lsort -index 0 $leaves]]

  set order {}
  lassign $start x y
  while { [llength $leaves] > 0 } {
    set limit [expr { [lindex $leaves 0 1] - $window }]
    set pick 0
    set pick_distance ""
    set i 0
    foreach item $leaves {
      if { [lindex $item 1] < $limit } {
        break
      }
      set distance [lindex [csu_nearest [dict get $groups [lindex $item 0]] $x $y] 1]
      if { $pick_distance eq "" || $distance < $pick_distance } {
        set pick $i
        set pick_distance $distance
      }
      incr i
    }
    set left [dict get $groups [lindex $leaves $pick 0]]
    set leaves [lreplace $leaves $pick $pick]
    while { [llength $left] > 0 } {
      set best [lindex [csu_nearest $left $x $y] 0]
      lassign [lindex $left $best] inst x y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
  }

  # The two port links' registers count as port registers, whose clock
  # must stay near the mean. The flops nearest the mean go to both ends,
  # which costs hold repair on the two links next to them only. A chain
  # must not end on the first stage of a reset synchronizer.
  set ranked {}
  foreach inst $order {
    set offset [expr { abs([dict get $leaf_mean [[[$inst findITerm CLK] getNet] getName]] - $target) }]
    lappend ranked [list $inst $offset]
  }
  set ranked [lsort -real -index 1 $ranked]
  set last ""
  foreach item $ranked {
    if { ![csu_first_stage [lindex $item 0]] } {
      set last [lindex $item 0]
      break
    }
  }
  if { $last eq "" } {
    utl::error FLW 953 "scan reorder: every flop of a chain is a synchronizer's first stage"
  }
  set first ""
  foreach item $ranked {
    if { [lindex $item 0] ne $last } {
      set first [lindex $item 0]
      break
    }
  }
  set middle {}
  foreach inst $order {
    if { $inst ne $first && $inst ne $last } {
      lappend middle $inst
    }
  }
  set order [concat [list $first] $middle [list $last]]
  return [list [dict size $groups] $order]
}

# CSU_SCAN_WINDOW (ps, default 0) lets leaf nets that close to the latest
# one go nearest first, trading a few ps of skew on some links for wire.
set window 0.0
if { [info exists ::env(CSU_SCAN_WINDOW)] && $::env(CSU_SCAN_WINDOW) ne "" } {
  set window $::env(CSU_SCAN_WINDOW)
}
if { ![string is double -strict $window] || $window < 0 } {
  utl::error FLW 953 "scan reorder: CSU_SCAN_WINDOW '$window' is not a time in ps"
}
# Mean clock arrival over every chained flop, the target of the chain ends
set total 0.0
set count 0
foreach chain $chains {
  foreach inst [dict get $chain flops] {
    set total [expr { $total + [dict get $leaf_mean [[[$inst findITerm CLK] getNet] getName]] }]
    incr count
  }
}
set target [expr { $total / $count }]
puts [format "Scan reorder: chain ends taken nearest %.1f ps, the mean arrival of the chained flops" $target]

set orders {}
set leaf_counts {}
set before {}
foreach chain $chains {
  set head [dict get $chain head]
  lappend before [csu_scan_links $head [dict get $chain flops] [dict get $chain tail] $leaf_arrival]
  lassign [csu_scan_order [dict get $chain flops] [csu_net_source $head] $leaf_mean $window $target] leaves order
  lappend leaf_counts $leaves
  lappend orders $order
}

# CSU_SCAN_REORDER_FAULT = move hands the last flop of chain 0 to chain 1,
# so that the check below must stop the run.
if { [info exists ::env(CSU_SCAN_REORDER_FAULT)] && $::env(CSU_SCAN_REORDER_FAULT) eq "move" } {
  set moved [lindex $orders 0 end]
  lset orders 0 [lrange [lindex $orders 0] 0 end-1]
  lset orders 1 [concat [list $moved] [lindex $orders 1]]
  puts "Scan reorder: fault move, [$moved getName] handed from chain 0 to chain 1"
}

#--------------------------------------------------------------------------
# Restitching
#--------------------------------------------------------------------------

# Driver of every input pin but the scan inputs, to show afterwards that no
# functional load changed its source. A repeater counts by the source of
# its own input.
proc csu_source { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc csu_functional_sources { block } {
  set sources {}
  foreach inst [$block getInsts] {
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SI" } {
        dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [csu_source [$iterm getNet]]
      }
    }
  }
  return $sources
}

set sources_before [csu_functional_sources $block]

set removed 0
foreach chain $chains order $orders {
  set previous [dict get $chain head]
  foreach inst $order {
    set si [$inst findITerm SI]
    if { [$si getNet] ne $previous } {
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [dict get $chain tail]
  if { [$tail getNet] ne $previous } {
    $tail disconnect
    $tail connect $previous
  }

  # Repair at placement may have buffered a QN net. A buffer of the old
  # order that now drives nothing is removed.
  set changed 1
  while { $changed } {
    set changed 0
    foreach name [lsort -unique [dict get $chain repeaters]] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if { $output ne "NULL" } {
        foreach iterm [$output getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
        incr loads [llength [$output getBTerms]]
      }
      if { $loads == 0 } {
        odb::dbInst_destroy $inst
        if { $output ne "NULL" && [llength [$output getITerms]] == 0 } {
          odb::dbNet_destroy $output
        }
        incr removed
        set changed 1
      }
    }
  }
}

#--------------------------------------------------------------------------
# Check
#--------------------------------------------------------------------------

# Every chain is traced again from its ports and must hold exactly the
# flops it held before, in the new order.
set index 0
set totals {0 0 0.0 0.0}
foreach chain $chains order $orders leaves $leaf_counts old $before {
  set traced [csu_scan_trace $block $index]
  if { $traced eq "" } {
    utl::error FLW 954 "scan reorder: chain $index is lost"
  }
  set names_before {}
  foreach inst [dict get $chain flops] {
    lappend names_before [$inst getName]
  }
  set names_wanted {}
  foreach inst $order {
    lappend names_wanted [$inst getName]
  }
  set names_after {}
  foreach inst [dict get $traced flops] {
    lappend names_after [$inst getName]
  }
  if { [lsort $names_before] ne [lsort $names_after] } {
    utl::error FLW 954 "scan reorder: chain $index changed its flops ([llength $names_before] before, [llength $names_after] after)"
  }
  if { $names_after ne $names_wanted } {
    utl::error FLW 954 "scan reorder: chain $index does not follow the new order"
  }
  if { [csu_first_stage [lindex [dict get $traced flops] end]] } {
    utl::error FLW 954 "scan reorder: chain $index ends on a synchronizer's first stage"
  }

  lassign $old late_before worst_before wire_before
  lassign [csu_scan_links [dict get $traced head] [dict get $traced flops] [dict get $traced tail] $leaf_arrival] \
    late_after worst_after wire_after
  puts [format "Scan chain %2d: %4d flops, %3d leaf nets, late captures %4d -> %d (worst %.1f -> %.1f ps), link wire %.0f -> %.0f um" \
    $index [llength $order] $leaves $late_before $late_after $worst_before $worst_after $wire_before $wire_after]
  set totals [list [expr { [lindex $totals 0] + $late_before }] [expr { [lindex $totals 1] + $late_after }] \
                   [expr { [lindex $totals 2] + $wire_before }] [expr { [lindex $totals 3] + $wire_after }]]
  incr index
}
if { [csu_scan_trace $block $chain_count] ne "" } {
  utl::error FLW 954 "scan reorder: more chains after than before"
}

# CSU_SCAN_REORDER_FAULT = load hands the first flop's D input of chain 0
# to the chain's last flop, so that the check below must stop the run.
if { [info exists ::env(CSU_SCAN_REORDER_FAULT)] && $::env(CSU_SCAN_REORDER_FAULT) eq "load" } {
  set data [[lindex $orders 0 0] findITerm D]
  $data disconnect
  $data connect [[[lindex $orders 0 end] findITerm QN] getNet]
  puts "Scan reorder: fault load, D of [[lindex $orders 0 0] getName] moved"
}

set changed {}
dict for {pin source} [csu_functional_sources $block] {
  if { ![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source } {
    lappend changed $pin
  }
}
if { [llength $changed] > 0 } {
  utl::error FLW 955 "scan reorder: [llength $changed] functional pins changed their source, first [lrange $changed 0 4]"
}

lassign $totals late_before late_after wire_before wire_after
puts [format "Scan reorder: %d chains, %d leaf nets, late captures %d -> %d, link wire %.0f -> %.0f um, %d buffers removed" \
  $chain_count [dict size $leaf_mean] $late_before $late_after $wire_before $wire_after $removed]

estimate_parasitics -placement
