#==========================================================================
# csu_integration.sdc  Hand-off constraints of csu, by mode
#==========================================================================

# Units are ps and fF, as in the ASAP7 Liberty. The file reads no other
# file. make handoff copies it to build/handoff/csu.sdc with the two
# reference registers of the hand-off database filled in.

#--------------------------------------------------------------------------
# Mode
#--------------------------------------------------------------------------

set mode func
if { [info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne "" } {
  set mode $::env(SIGNOFF_MODE)
}

switch $mode {
  func {
    set core_period      889
    set register_divide  2
    set scan_budget      400
  }
  shift {
    set core_period      10000
    set register_divide  1
    set scan_budget      4000
  }
  default {
    error "csu_integration.sdc: unknown mode $mode, expected func or shift"
  }
}

#--------------------------------------------------------------------------
# Clocks
#--------------------------------------------------------------------------

# clk_reg is divided from the source of clk outside the block, with rising
# edges coincident, so every path between the two domains is timed.
create_clock -name clk -period $core_period [get_ports clk]
create_generated_clock -name clk_reg \
  -source [get_ports clk] -divide_by $register_divide [get_ports clk_reg]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins may be up to 20 ps apart at every corner, so that
# much is added to every transfer between the two clocks.
set_clock_uncertainty -setup 47 -from [get_clocks clk]     -to [get_clocks clk_reg]
set_clock_uncertainty -setup 47 -from [get_clocks clk_reg] -to [get_clocks clk]
set_clock_uncertainty -hold  28 -from [get_clocks clk]     -to [get_clocks clk_reg]
set_clock_uncertainty -hold  28 -from [get_clocks clk_reg] -to [get_clocks clk]

#--------------------------------------------------------------------------
# Derates
#--------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bank has a typical view only, so it takes 10% either way. A top that
# reads the block as a timing model has no bank cell, and an empty list
# would derate the whole design.
set banks [get_lib_cells -quiet */fakeregfile_128x64]
if { [llength $banks] > 0 } {
  set_timing_derate -early -cell_delay 0.90 $banks
  set_timing_derate -late  -cell_delay 1.10 $banks
}

#--------------------------------------------------------------------------
# Scan enable
#--------------------------------------------------------------------------

# scan_en is 0 in functional operation and 1 while the chains shift.
if { $mode eq "func" } {
  set_case_analysis 0 [get_ports scan_en]
}
if { $mode eq "shift" } {
  set_case_analysis 1 [get_ports scan_en]
}

#--------------------------------------------------------------------------
# Loads
#--------------------------------------------------------------------------

# Inputs have no driving cell, so the timing views are written at zero
# input slew and the top's own drivers apply.
set_load 4 [all_outputs]

#--------------------------------------------------------------------------
# Port groups
#--------------------------------------------------------------------------

set atom_inputs   [get_ports {atom_valid atom_data[*] atom_last}]
set atom_outputs  [get_ports atom_ready]
set mesh_inputs   [get_ports mesh_ready]
set mesh_outputs  [get_ports {mesh_valid mesh_data[*] mesh_last}]
set axi_inputs    [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid
                              s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready
                              s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid
                              s_axil_bresp[*] s_axil_arready s_axil_rvalid
                              s_axil_rdata[*] s_axil_rresp[*]}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14]}]
set reg_scan_in   [get_ports {scan_in[15]}]
set reg_scan_out  [get_ports {scan_out[15]}]
set resets        [get_ports {rst_n rst_reg_n}]

#--------------------------------------------------------------------------
# Reference registers
#--------------------------------------------------------------------------

# Budgets count from the clock arrival at the register nearest the mean
# insertion of each tree. Left empty, they count from the clock pins,
# which is how the timing views are written.
set clk_reference     {}
set clk_reg_reference {}

set core [list -clock clk]
if { $clk_reference ne "" } {
  lappend core -reference_pin [get_pins $clk_reference]
}
set register [list -clock clk_reg]
if { $clk_reg_reference ne "" } {
  lappend register -reference_pin [get_pins $clk_reg_reference]
}

#--------------------------------------------------------------------------
# Port budgets
#--------------------------------------------------------------------------

# Atom stream, west edge
set_input_delay  {*}$core -max 400 $atom_inputs
set_input_delay  {*}$core -min 0   $atom_inputs
set_output_delay {*}$core -max 400 $atom_outputs
set_output_delay {*}$core -min 0   $atom_outputs

# Mesh stream, east edge
set_input_delay  {*}$core -max 355 $mesh_inputs
set_input_delay  {*}$core -min 0   $mesh_inputs
set_output_delay {*}$core -max 355 $mesh_outputs
set_output_delay {*}$core -min 0   $mesh_outputs

# AXI4-Lite, north edge
set_input_delay  {*}$register -max 890 $axi_inputs
set_input_delay  {*}$register -min 0   $axi_inputs
set_output_delay {*}$register -max 890 $axi_outputs
set_output_delay {*}$register -min 0   $axi_outputs

# Scan, south edge, chains 0 to 14 on clk and chain 15 on clk_reg
set_input_delay  {*}$core     -max $scan_budget $core_scan_in
set_input_delay  {*}$core     -min 0            $core_scan_in
set_output_delay {*}$core     -max $scan_budget $core_scan_out
set_output_delay {*}$core     -min 0            $core_scan_out
set_input_delay  {*}$register -max $scan_budget $reg_scan_in
set_input_delay  {*}$register -min 0            $reg_scan_in
set_output_delay {*}$register -max $scan_budget $reg_scan_out
set_output_delay {*}$register -min 0            $reg_scan_out

# scan_en changes only between shift and capture, at the shift rate.
set_input_delay  {*}$core     -max 0            [get_ports scan_en]
set_input_delay  {*}$core     -min 0            [get_ports scan_en]

#--------------------------------------------------------------------------
# Resets
#--------------------------------------------------------------------------

# rst_n and rst_reg_n are asynchronous, and each is sampled by its own
# two-flop synchronizer. The maximum delay keeps the wire to the first
# stage short, and hold has no meaning there.
set_input_delay  -clock clk     0 [get_ports rst_n]
set_input_delay  -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 400 -from $resets
set_false_path -hold -from $resets
