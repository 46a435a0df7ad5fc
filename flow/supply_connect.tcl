#==========================================================================
# supply_connect.tcl  Supply pins of cells added by a step
#==========================================================================

# Port buffers and placement repair add cells whose supply pins are open
# until the rules of the power grid are applied again.
global_connect
