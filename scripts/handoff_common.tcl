#==========================================================================
# handoff_common.tcl  Shared procedures of the hand-off scripts
#==========================================================================

set platform    /opt/orfs/flow/platforms/asap7
set bank_master fakeregfile_128x64
set csu_root    [file normalize [file dirname [info script]]/..]

proc fail { message } {
  puts "FAIL  [file tail [info script]]: $message"
  exit 1
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    fail "$name is not set"
  }
  return $default
}

proc readable { args } {
  foreach file $args {
    if { ![file readable $file] } {
      fail "cannot read $file"
    }
  }
}

#--------------------------------------------------------------------------
# Libraries of one corner
#--------------------------------------------------------------------------

# The threshold voltages are those of the instances, and the kit's FAKE
# flop views stay out, as in the flow. The bank has one typical view,
# which every corner reads.
proc corner_libraries { corner vts } {
  global platform bank_master
  if { $corner ni {SS FF TT} } {
    fail "corner must be SS, FF or TT, not $corner"
  }
  set files {}
  foreach vt $vts {
    set found {}
    foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      if { ![string match *_FAKE.lib* $file] } {
        lappend found $file
      }
    }
    if { [llength $found] != 5 } {
      fail "expected 5 $corner Liberty files of $vt, found [llength $found]"
    }
    lappend files {*}$found
  }
  lappend files $platform/lib/NLDM/$bank_master.lib
  return $files
}

proc read_corner_libraries { corner vts } {
  if { [info commands suppress_message] ne "" } {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file [corner_libraries $corner $vts] {
    read_liberty $file
  }
}

# Threshold voltages named by the cell suffixes of a database block
proc block_vts { block } {
  set names {L LVT SL SLVT R RVT}
  set vts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] && [dict exists $names $suffix] } {
      dict set vts [dict get $names $suffix] 1
    }
  }
  return [lsort [dict keys $vts]]
}

#--------------------------------------------------------------------------
# Extraction corners
#--------------------------------------------------------------------------

# The rules name their models on the DensityRate line: a count, then one
# index for each model.
proc extraction_models { rules } {
  readable $rules
  set channel [open $rules]
  set models {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*DensityRate\s+(\d+)\s+(.*)$} $line -> count indices] } {
      set models [regexp -all -inline {\d+} $indices]
      if { [llength $models] != $count } {
        fail "$rules: DensityRate names $count models but lists [llength $models]"
      }
      break
    }
  }
  close $channel
  if { [llength $models] == 0 } {
    fail "$rules has no DensityRate line"
  }
  return $models
}

#--------------------------------------------------------------------------
# Ports of the netlist
#--------------------------------------------------------------------------

# {name direction} for every bit of the module's ports, buses expanded
proc netlist_ports { netlist module } {
  readable $netlist
  set channel [open $netlist]
  set inside 0
  set ports {}
  while { [gets $channel line] >= 0 } {
    if { !$inside } {
      set inside [regexp "^\\s*module\\s+$module\\s*\\(" $line]
      continue
    }
    if { [regexp {^\s*endmodule} $line] } {
      break
    }
    if { ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction high low names] } {
      continue
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      if { $high eq "" } {
        lappend ports [list $name $direction]
        continue
      }
      set step [expr { $high >= $low ? -1 : 1 }]
      for { set bit $high } { $bit != $low + $step } { incr bit $step } {
        lappend ports [list "$name\[$bit\]" $direction]
      }
    }
  }
  close $channel
  if { !$inside } {
    fail "$netlist has no module $module"
  }
  if { [llength $ports] == 0 } {
    fail "module $module in $netlist has no ports"
  }
  return $ports
}

# Edge of the outline on which each port must lie
proc port_side { name } {
  switch -glob -- $name {
    atom_*  { return west }
    mesh_*  { return east }
    s_axil_* { return north }
    clk - clk_reg - rst_n - rst_reg_n - scan_* { return south }
  }
  return ""
}

proc side_layers { side } {
  return [dict get {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}} $side]
}

# die xmin ymin xmax ymax and vts lines of outline.txt
proc read_outline { file } {
  readable $file
  set channel [open $file]
  set outline {}
  while { [gets $channel line] >= 0 } {
    if { [llength $line] > 1 } {
      dict set outline [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  foreach key {die vts} {
    if { ![dict exists $outline $key] } {
      fail "$file has no $key line"
    }
  }
  return $outline
}
