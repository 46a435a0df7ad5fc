#==========================================================================
# pdn.tcl  Power grid of csu
#==========================================================================

#--------------------------------------------------------------------------
# Supply nets
#--------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#--------------------------------------------------------------------------
# Core grid
#--------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6 as in the platform, sparse M7
# straps, and an M8 and M9 mesh whose M9 straps are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.3   -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6  -offset 2.0   -spacing 10.256
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 21.6  -offset 4.0   -spacing 9.2
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 21.6  -offset 4.0   -spacing 9.2

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Default via arrays break the cut spacing of V6 and V8, so their cuts are
# spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

#--------------------------------------------------------------------------
# Bank grid
#--------------------------------------------------------------------------

# Each bank has its supply pins on horizontal M4 bars. M5 straps cross
# them and reach the M6 straps of the core grid.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid bank -layer M5 -width 0.12 -pitch 2.7 -offset 0.6 -spacing 0.072

add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
