# ============================================================================
# csu_revision.toml : sign-off configuration of release 1.2, the REVISION
# register as an ECO on release 1.1's routed database
# ============================================================================

# The same limits and settings as release 1.1 (csu.common.toml includes
# csu.limits.toml). The design description names the patched copies of the
# RTL and bench that make revision-src writes (build/revision/src). With
# -D description=design_locked.json the locked bench runs on the patched
# RTL instead.
include = "signoff/csu.common.toml"
design  = "$rev/$description"
patience = 3

[vars]
rev         = "build/revision"
description = "design.json"
variant     = "revision"
stage       = "8_revision"
workload    = "test=workload"
from        = "workload_start_ns"
to          = "workload_end_ns"

# The patched RTL's synthesis (make revision-synth) is the reference of
# equiv; the database, GDS and netlist are the ECO's (make revision-eco).
[files]
synth = "build/flow/results/asap7/csu/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/csu/$variant/$stage.odb"
gds   = "build/flow/results/asap7/csu/$variant/$stage.gds"

# ----------------------------------------------------------------------------
# Frozen: release 1.1's signed-off database is the start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/csu/main/7_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes the register file's read decode only; the block's ports, pins, outline, clock tree and every placed cell of release 1.1 stay"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The change's own estimate is 9 cells: five for the decode of word 0x00F
# (OR4, AND5, NAND2, NOR2, OR2), three ORs into the read data and one AND
# on the read-error term. The targets allow twice that, and no cell of
# release 1.1 may move or go.
[[goal]]
figure = "cells_added"
max    = 18

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 300

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
name  = "revision_net_unrouted"
build = "openroad -no_splash -exit -threads 2 tests/cases/revision_unrouted.tcl"
fails = "routing"
