#==========================================================================
# cts_pre.tcl  Bank clock pins off the tree (PRE_CTS_TCL)
#==========================================================================

# The tree builder would put the eight banks on a macro tree of their own,
# clocked apart from the slice flops that feed them. Their clock pins are
# taken off before tree synthesis and hung on their slice's branch after it
# (cts_post.tcl). The list is shared with that hook through a global.

global csu_bank_clocks
set csu_bank_clocks {}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 920 "bank [$inst getName] pin $pin has no clock"
    }
    lappend csu_bank_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $csu_bank_clocks] bank clock pins taken off the tree"
