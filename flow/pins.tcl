#==========================================================================
# pins.tcl  Pin sides and ranges of csu
#==========================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr { [$core xMin] / double($units) }]
set core_ly [expr { [$core yMin] / double($units) }]
set width   [expr { ([$core xMax] - [$core xMin]) / double($units) }]
set height  [expr { ([$core yMax] - [$core yMin]) / double($units) }]
set middle  [expr { $core_ly + $height / 2 }]

#--------------------------------------------------------------------------
# Atom stream, west edge
#--------------------------------------------------------------------------

set_io_pin_constraint -pin_names {atom_valid atom_data[*] atom_last atom_ready} \
  -region [format "left:%.3f-%.3f" [expr { $middle - 0.2 * $height }] [expr { $middle + 0.2 * $height }]]

#--------------------------------------------------------------------------
# Mesh stream, east edge
#--------------------------------------------------------------------------

set_io_pin_constraint -pin_names {mesh_valid mesh_data[*] mesh_last mesh_ready} \
  -region [format "right:%.3f-%.3f" [expr { $middle - 0.2 * $height }] [expr { $middle + 0.2 * $height }]]

#--------------------------------------------------------------------------
# AXI4-Lite, north edge over the register file
#--------------------------------------------------------------------------

set_io_pin_constraint -pin_names {s_axil_*} \
  -region [format "top:%.3f-%.3f" $core_lx [expr { $core_lx + 0.28 * $width }]]

#--------------------------------------------------------------------------
# Clocks, resets and scan, south edge clear of the bank row
#--------------------------------------------------------------------------

set_io_pin_constraint -pin_names {clk clk_reg rst_n rst_reg_n scan_en scan_in[*] scan_out[*]} \
  -region [format "bottom:%.3f-%.3f" [expr { $core_lx + 0.28 * $width }] [expr { $core_lx + 0.45 * $width }]]
