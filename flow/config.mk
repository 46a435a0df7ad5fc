#==========================================================================
# config.mk  OpenROAD-flow-scripts settings of csu
#==========================================================================

export CSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export CSU_FLOW := $(CSU_ROOT)/flow

#--------------------------------------------------------------------------
# Design
#--------------------------------------------------------------------------

export DESIGN_NAME        = csu
export DESIGN_NICKNAME    = csu
export PLATFORM           = asap7

export VERILOG_FILES     ?= $(sort $(wildcard $(CSU_ROOT)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS ?= $(CSU_ROOT)/rtl
export SDC_FILE           = $(CSU_ROOT)/constraints/csu.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY    = fake.*

export LAYER_PARASITICS_FILE = $(CSU_FLOW)/rc.tcl

#--------------------------------------------------------------------------
# Synthesis
#--------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(CSU_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ABC_AREA selects the ABC script that maps for delay, despite its name. It
# met 889 ps at global placement where the speed script missed by 193 ps,
# for 23% more cell area.
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 889

#--------------------------------------------------------------------------
# Floorplan
#--------------------------------------------------------------------------

export CSU_UTILIZATION    = 47
export CSU_ASPECT         = 1.3
export CSU_CORE_MARGIN    = 2.16
export CSU_BANK_SPAN      = 0.45 0.93
export CSU_BANK_CHANNEL   = 15

export PRE_FLOORPLAN_TCL  = $(CSU_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CSU_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export PDN_TCL            = $(CSU_FLOW)/pdn.tcl

# Repair at the floorplan works on wire-load estimates and would swap cells
# to SLVT. Synthesis buffers are removed instead and placement repairs.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

#--------------------------------------------------------------------------
# Placement
#--------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL   = $(CSU_FLOW)/pins.tcl
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export POST_GLOBAL_PLACE_TCL  = $(CSU_FLOW)/supply_connect.tcl
export POST_RESIZE_TCL        = $(CSU_FLOW)/supply_connect.tcl

# Scan chains are stitched by location once the cells have a first place,
# before the pins are placed.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CSU_FLOW)/scan_stitch.tcl

# location: strips of equal count, each a snake. clock: each clock net's
# flops together, which left 4,372 hold buffers after the tree where
# location left 13,635 (run record R4).
export CSU_SCAN_ORDER        ?= clock

# scan_en gets a planned tree before placement repair.
export PRE_RESIZE_TCL        = $(CSU_FLOW)/scan_enable_tree.tcl

# Slew and capacitance are repaired to 80% of their limits, so that detailed
# routing cannot use up the rest (run record R5).
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# Stage reports are written by the project's own scripts.
export SKIP_REPORT_METRICS    = 1

#--------------------------------------------------------------------------
# Clock trees, routing and finishing
#--------------------------------------------------------------------------

# Kept apart, so that a change there does not redo placement.
include $(CSU_FLOW)/clock_route.mk
