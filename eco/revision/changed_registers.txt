# Written by scripts/netlist_cones.py from the syntheses build/flow/results/asap7/csu/main/1_2_yosys.v and build/flow/results/asap7/csu/revision/1_2_yosys.v (module csu_regs). Regenerate it with make revision-cones-list.
error$_SDFFE_PP0P_
s_axil_rdata[18]$_SDFF_PN0_
s_axil_rdata[1]$_SDFF_PN0_
s_axil_rdata[8]$_SDFF_PN0_
s_axil_rresp[1]$_SDFFE_PP0P_
