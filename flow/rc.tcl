#==========================================================================
# rc.tcl  Layer parasitics for estimates and reports
#==========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the M8 and M9 mesh. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.4e-01

# Clock nets are routed high, so they are estimated on M5 and not at the
# platform's 51 ohm per um.
set_wire_rc -clock -layer M5
