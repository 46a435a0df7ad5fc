#==========================================================================
# clock_route.mk  Clock tree, routing and finishing settings of csu
#==========================================================================

# Included by config.mk. The Makefile counts this file only from the clock
# tree stage on, so that a change here keeps the placed database.

export CSU_SDC                = $(CSU_ROOT)/constraints/csu.sdc

#--------------------------------------------------------------------------
# Clock trees
#--------------------------------------------------------------------------

# The flow's repair after the tree would time the ports against budgets
# counted before it. cts_post.tcl hangs the banks, balances clk_reg, reads
# the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CSU_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(CSU_FLOW)/cts_post.tcl

# The tree builder sizes its buffers for the longest segment, and in
# release 1.0 its BUFx12 took 5.8 of the block's 32.9 mW. It now builds
# with leaf clusters of at most 20 sinks within 25 um, no dummy loads and
# none of its own delay buffers, which sat ungated above the clock gates.
# cts_post.tcl then takes each buffer down to the smallest size that
# keeps CSU_TREE_SLEW at SS, and balances the gated branches with chains
# of CSU_BALANCE_CELL in front of their gates (trials on the placed
# database, run record R9).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
                  -buf_list "BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
                  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_buffer BUFx8_ASAP7_75t_L \
                  -dont_use_dummy_load -delay_buffer_derate 0

export CSU_TREE_SIZES       = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CSU_TREE_SLEW        = 45

# A branch counts toward its clock's target from 8 registers on, so that
# the single-flop branches of the readout do not set it. BUFx2 adds about
# 18 ps at SS in front of a gate. HB1xp67 costs half its energy but adds
# about 28 ps, too coarse a step, and left the branches 44 ps apart where
# BUFx2 left them 29 ps apart (run record R9).
export CSU_BALANCE_CELL     = BUFx2_ASAP7_75t_L
export CSU_BALANCE_FLOOR    = 8
export CSU_BALANCE_STEP     = 18

# Each chain is put in order of falling clock arrival after the tree
# (scan_reorder.tcl). Leaf nets within 3 ps of each other count as equal
# and are taken by location: the strict order doubled the scan wire to
# 54 mm for 390 fewer hold buffers (run record R6).
export CSU_SCAN_WINDOW        = 3

# Margins of repair in ps, against the sign-off's own extraction. Routing
# took up to 10.6 ps of hold from paths repaired to 15 ps in R7 (a scan
# input, slice reads into the readout, bank inputs), so hold keeps 12.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 12

# Hold repair after the tree and at global routing may use this delay
# cell (cts_post.tcl, grt_pre.tcl).
export CSU_HOLD_CELLS         = HB4xp67_ASAP7_75t_L
export PRE_GLOBAL_ROUTE_TCL   = $(CSU_FLOW)/grt_pre.tcl

#--------------------------------------------------------------------------
# Routing and finishing
#--------------------------------------------------------------------------

# The written constraints of each stage keep the reference pins of the port
# budgets, so routing and the final report read them as they are. rc.tcl
# (LAYER_PARASITICS_FILE) gives M8 and M9 their resistance in every stage.
