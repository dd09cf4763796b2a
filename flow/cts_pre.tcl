# ===========================================================================
# cts_pre.tcl    SRAM clock pins taken off the clock net
# ===========================================================================

# The tree builder would put the SRAM clock pins on a macro tree of their own
# with a latency unlike the registers'. They are disconnected here, and
# cts_post.tcl gives each its own buffer on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[wr]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins disconnected"

source $::env(LAYOUT_DIR)/clock_trunk.tcl
