#==========================================================================
# scan_enable_tree.tcl  Planned buffer tree of scan_en (PRE_RESIZE_TCL)
#==========================================================================

# scan_en loads every scan flop and clock gate. Left to repair_design, its
# tree was sized on global-route parasitics and its last stages came out
# over the slew limit after detailed routing (run record R5). The tree is
# built here from the placed sinks instead: clusters of at most 24 pins on
# a BUFx4, then groups of at most 10 on a BUFx12, level by level, each
# buffer at the centroid of its loads. repair_design runs after it with the
# flow's slew and capacitance margins.

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set leaf_size  24
set group_size 10
set leaf_master  [$db findMaster BUFx4_ASAP7_75t_L]
set group_master [$db findMaster BUFx12_ASAP7_75t_L]

set port [$block findBTerm scan_en]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  utl::error FLW 940 "scan_en has no net"
}
set root_net [$port getNet]

# Global placement has put a buffer on the port and, when timing-driven,
# a first tree below it. That tree is taken out, and its sinks hang on the
# port buffer's net until the planned tree replaces it.
set loads {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
  set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set removed 0
set todo [list $root_net]
while { [llength $todo] > 0 } {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^INV} [[$inst getMaster] getName]] } {
      utl::error FLW 942 "scan_en passes an inverter, [$inst getName]"
    }
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      if { $net != $root_net } {
        $iterm disconnect
        $iterm connect $root_net
      }
      continue
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if { $output != "NULL" } {
      lappend todo $output
    }
    incr removed
  }
  if { $net != $root_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

#--------------------------------------------------------------------------
# Sinks
#--------------------------------------------------------------------------

proc csu_iterm_xy { iterm } {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Items are {x y object}. Halving along the longer side keeps clusters
# compact and equal in count.
proc csu_split { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [csu_split [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [csu_split [lrange $sorted $half end] $limit]]
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks [concat [csu_iterm_xy $iterm] [list $iterm]]
  }
}
if { [llength $sinks] == 0 } {
  utl::error FLW 941 "scan_en has no loads"
}

#--------------------------------------------------------------------------
# Levels
#--------------------------------------------------------------------------

# Each cluster gets a buffer at its centroid, whose input pin becomes an
# item of the next level.
set level 0
set items $sinks
set limit $leaf_size
set master $leaf_master
set counts {}
while { [llength $items] > $group_size || $level == 0 } {
  set next {}
  set index 0
  foreach cluster [csu_split $items $limit] {
    set name "csu_scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach item $cluster {
      set x [expr { $x + [lindex $item 0] }]
      set y [expr { $y + [lindex $item 1] }]
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr { $x / [llength $cluster] }]
    set y [expr { $y / [llength $cluster] }]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  lappend counts $index
  set items $next
  set limit $group_size
  set master $group_master
  incr level
}

# The top level stays on the port's net.
puts "scan_en tree: $removed buffers of placement removed, [llength $sinks] pins, buffers per level from the leaves: [join $counts {, }]"
