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

# Trees built on the placed database at SS without repair (run record R4):
# BUFx12 gave clk a mean insertion of 477 ps, the stock BUFx24 497 ps and
# BUFx4 619 ps, with the same spread of about 120 ps.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Leaf clusters of at most 20 sinks within 25 um. The stock clusters left a
# readout flop 53 um from its leaf buffer, at 84 ps of slew at SS and 36 ps
# early; these gave 33.5 ps at worst, with the same mean insertion and
# fewer buffers (trials on the placed database, run record R6).
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 25

# Each chain is put in order of falling clock arrival after the tree
# (scan_reorder.tcl). Leaf nets within 3 ps of each other count as equal
# and are taken by location: the strict order doubled the scan wire to
# 54 mm for 390 fewer hold buffers (run record R6).
export CSU_SCAN_WINDOW        = 3

# Margins of repair in ps, against the sign-off's own extraction
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

#--------------------------------------------------------------------------
# Routing and finishing
#--------------------------------------------------------------------------

# The written constraints of each stage keep the reference pins of the port
# budgets, so routing and the final report read them as they are. rc.tcl
# (LAYER_PARASITICS_FILE) gives M8 and M9 their resistance in every stage.
