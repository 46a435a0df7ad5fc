#==========================================================================
# eco.tcl  REVISION register, patched into release 1.1's database
#==========================================================================

# The patch follows a synthesis of eco/revision/rtl.patch. REVISION
# (word 0x00F) is decoded from the read address register, its bits 18, 8
# and 1 are ORed into the read data registers' next state, and the decode
# masks the read-error term that sets RRESP to SLVERR and STATUS.ERROR.
# Registers are found by name, gates by the structure around them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CSU_ROOT)/flow/eco_route.tcl

set input      $::env(REVISION_INPUT)
set input_spef [file rootname $input].spef
set name       8_revision
set stem       $::env(RESULTS_DIR)/$name
set report     $::env(REPORTS_DIR)/$name
set outputs    [lmap extension {odb v sdc def spef} { string cat $stem . $extension }]

file delete -force {*}$outputs $stem-failed.odb $report.rpt
set_thread_count $::env(NUM_CORES)

#--------------------------------------------------------------------------
# Database, libraries and timing
#--------------------------------------------------------------------------

eco_read_design $input
eco_read_timing $input_spef $::env(ECO_SDC)
set block [ord::get_db_block]
violations ${report}_before.rpt
set before [figures]

# The new cells go into sites that fill cells hold now.
remove_fillers
set start [eco_snapshot]
global_route -start_incremental

#--------------------------------------------------------------------------
# Objects of the read path
#--------------------------------------------------------------------------

proc register { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || ![[$inst getMaster] isSequential] } {
    utl::error FLW 980 "REVISION: register $name not found"
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 981 "REVISION: [$inst getName]/$pin is not connected"
  }
  return $net
}

# The cell that drives a net, NULL for a port
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend result $iterm
    }
  }
  return $result
}

# Read address register: QN is the inverted address bit
set address {}
for { set bit 0 } { $bit < 10 } { incr bit } {
  lappend address [pin_net [register "u_regs/read_index\\\[$bit\\\]\$_DFF_P_"] QN]
}

set rresp [register {u_regs/s_axil_rresp\[1\]$_SDFFE_PP0P_}]
set error [register {u_regs/error$_SDFFE_PP0P_}]
set rdata {}
foreach bit {1 8 18} {
  lappend rdata [register "u_regs/s_axil_rdata\\\[$bit\\\]\$_SDFF_PN0_"]
}

# The read-error term, ARVALID's read cycle ANDed with a failed decode,
# is one AND of two nets, each of which loads exactly one gate of RRESP's
# next state and one of ERROR's. It is found behind RRESP's D.
proc error_term { rresp error } {
  set rresp_gate [driver [pin_net $rresp D]]
  set error_gate [driver [pin_net $error D]]
  if { $rresp_gate eq "NULL" || $error_gate eq "NULL" } {
    utl::error FLW 982 "REVISION: D of [$rresp getName] or [$error getName] is not driven by a cell"
  }
  set error_cone {}
  set frontier [list $error_gate]
  for { set level 0 } { $level < 3 } { incr level } {
    set next {}
    foreach gate $frontier {
      lappend error_cone [$gate getName]
      foreach iterm [$gate getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set source [driver [$iterm getNet]]
          if { $source ne "NULL" && ![[$source getMaster] isSequential] } {
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  set found {}
  foreach iterm [$rresp_gate getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set term_gate [driver [$iterm getNet]]
    if { $term_gate eq "NULL" || ![string match NAND2x* [[$term_gate getMaster] getName]] } {
      continue
    }
    foreach input [$term_gate getITerms] {
      if { ![$input isInputSignal] } {
        continue
      }
      set net [$input getNet]
      set gates [lmap load [loads $net] { [$load getInst] getName }]
      if { [llength $gates] == 2 && [$term_gate getName] in $gates
           && [lindex [lsearch -inline -all -not $gates [$term_gate getName]] 0] in $error_cone } {
        lappend found $net
      }
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 983 "REVISION: the read-error term behind [$rresp getName]/D was not found"
  }
  return [lindex $found end]
}
set term [error_term $rresp $error]

#--------------------------------------------------------------------------
# Netlist change
#--------------------------------------------------------------------------

set added {}

# Nets and cells share one name space in the written netlist, so a new
# name must be free in both.
proc new_net { name } {
  set block [ord::get_db_block]
  if { [$block findInst $name] ne "NULL" } {
    utl::error FLW 984 "REVISION: net $name would take the name of a cell"
  }
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    utl::error FLW 984 "REVISION: net $name exists already"
  }
  return $net
}

proc new_cell { name master_name connections } {
  global added
  set block [ord::get_db_block]
  if { [$block findNet $name] ne "NULL" } {
    utl::error FLW 985 "REVISION: cell $name would take the name of a net"
  }
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    utl::error FLW 985 "REVISION: cell $name exists already"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

# Each new cell starts at the mean of the placed cells that it connects
# to, new cells first placed by the same rule; legalization then moves it
# to free sites nearby.
proc place_new { cells } {
  set placed {}
  for { set round 0 } { $round < 2 } { incr round } {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] } {
          continue
        }
        foreach other_iterm [$net getITerms] {
          set other [$other_iterm getInst]
          if { $other ne $inst && ($other ni $cells || $other in $placed) } {
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend placed $inst
    }
  }
}

# The loads given move from their net to a new net behind a new cell.
proc cut_in { loads net } {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Decode of word 0x00F: address bits 3:0 high, bits 9:4 low
set low_nibble  [new_net u_regs/revision_low_n]
set high_bits   [new_net u_regs/revision_high]
set high_zero   [new_net u_regs/revision_high_n]
set hit         [new_net u_regs/revision_hit]
set miss        [new_net u_regs/revision_miss]
new_cell u_regs/eco_revision_low   OR4x1_ASAP7_75t_L   [list \
  A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3] Y $low_nibble]
new_cell u_regs/eco_revision_high  AND5x1_ASAP7_75t_L  [list \
  A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7] \
  E [lindex $address 8] Y $high_bits]
new_cell u_regs/eco_revision_upper NAND2x1_ASAP7_75t_L [list \
  A $high_bits B [lindex $address 9] Y $high_zero]
new_cell u_regs/eco_revision_hit   NOR2x1_ASAP7_75t_L  [list A $low_nibble B $high_zero Y $hit]
new_cell u_regs/eco_revision_miss  OR2x2_ASAP7_75t_L   [list A $low_nibble B $high_zero Y $miss]

# Read data: bits 18, 8 and 1 of the value
foreach register $rdata bit {1 8 18} {
  set value [pin_net $register D]
  set data  [new_net u_regs/revision_data_$bit]
  cut_in [list [$register findITerm D]] $data
  new_cell u_regs/eco_revision_data_$bit OR2x2_ASAP7_75t_L [list A $value B $hit Y $data]
}

# Read error: the term is masked on a REVISION read
set masked [new_net u_regs/revision_error]
set term_loads [loads $term]
cut_in $term_loads $masked
new_cell u_regs/eco_revision_error AND2x2_ASAP7_75t_L [list A $term B $miss Y $masked]

place_new $added
global_connect
utl::info FLW 986 "REVISION: [llength $added] cells added, read-error term [$term getName]"

#--------------------------------------------------------------------------
# Placement, routing and results
#--------------------------------------------------------------------------

eco_place $start
lassign [eco_route $start $report] added_count resized removed rerouted
lassign [eco_finish $stem $report 1] after antennas

set table [format "%-30s %10s %10s" "$name (ps)" before after]
foreach {item value} $before {
  set line [format "%-30s" $item]
  foreach column [list $value [dict get $after $item]] {
    if { [string is integer -strict $value] } {
      append line [format " %10d" $column]
    } else {
      append line [format " %10.1f" $column]
    }
  }
  append table \n $line
}
append table \n [format "%-30s %21d" "antenna violations" $antennas]
append table \n [format "%-30s %21s" "cells added, resized, removed" "$added_count, $resized, $removed"]
append table \n [format "%-30s %21d" "nets rerouted" $rerouted]
puts $table
set channel [open $report.rpt w]
puts $channel $table
close $channel

foreach file $outputs {
  if { ![file exists $file] || [file size $file] == 0 } {
    utl::error FLW 975 "REVISION: $file was not written"
  }
}
