#==========================================================================
# grt_pre.tcl  Delay cell for hold repair (PRE_GLOBAL_ROUTE_TCL)
#==========================================================================

# The flow bars DONT_USE_CELLS again after this hook and before its repair,
# which would leave hold repair with BUFx2 alone. The command is wrapped so
# that the delay cell of the tree stage stays usable.
rename set_dont_use csu_set_dont_use

proc set_dont_use { args } {
  csu_set_dont_use {*}$args
  unset_dont_use $::env(CSU_HOLD_CELLS)
}
