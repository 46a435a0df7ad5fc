#==========================================================================
# csu.sdc  Timing constraints of csu, by mode
#==========================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

#--------------------------------------------------------------------------
# Mode
#--------------------------------------------------------------------------

# The flow reads this file with no mode set. It then leaves scan_en free,
# so that placement and hold repair see the shift paths too.
set mode flow
if { [info exists ::env(SIGNOFF_MODE)] } {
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
  flow {
    set core_period      889
    set register_divide  2
    set scan_budget      400
  }
  default {
    error "csu.sdc: unknown mode $mode"
  }
}

#--------------------------------------------------------------------------
# Clocks
#--------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

# clk_reg is divided from the source of clk outside the block, with rising
# edges coincident. Declaring it generated from clk keeps every path
# between the two domains timed, in both directions.
create_generated_clock -name clk_reg \
  -source [get_ports clk] -divide_by $register_divide [get_ports clk_reg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The integration notes allow up to 20 ps of skew between the clk and
# clk_reg pins, so it is added to every transfer between the two clocks.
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

# The bank macro has a typical view only, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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
# Drivers and loads
#--------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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
# Port budgets
#--------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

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

# Scan, south edge. Chains 0 to 14 run on clk and chain 15 on clk_reg. The
# tester owns nearly half of each period, 400 ps at speed and 4 ns in shift.
set_input_delay  {*}$core     -max $scan_budget $core_scan_in
set_input_delay  {*}$core     -min 0            $core_scan_in
set_output_delay {*}$core     -max $scan_budget $core_scan_out
set_output_delay {*}$core     -min 0            $core_scan_out
set_input_delay  {*}$register -max $scan_budget $reg_scan_in
set_input_delay  {*}$register -min 0            $reg_scan_in
set_output_delay {*}$register -max $scan_budget $reg_scan_out
set_output_delay {*}$register -min 0            $reg_scan_out

# scan_en changes only between shift and capture, at the shift rate, so it
# takes no outside delay and its tree may use the whole period.
set_input_delay  {*}$core     -max 0            [get_ports scan_en]
set_input_delay  {*}$core     -min 0            [get_ports scan_en]

#--------------------------------------------------------------------------
# Resets
#--------------------------------------------------------------------------

# rst_n and rst_reg_n are asynchronous, and each is sampled by its own
# two-flop synchronizer. The maximum delay replaces the period and keeps the
# wire to the first stage short, and hold has no meaning there. The zero
# input delay only lets check_setup count the paths as constrained.
set_input_delay  -clock clk     0 [get_ports rst_n]
set_input_delay  -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 400 -from $resets
set_false_path -hold -from $resets
