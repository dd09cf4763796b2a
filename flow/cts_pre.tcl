# ===========================================================================
# cts_pre.tcl    clock gates, SRAM clock pins and the trunk
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# A clock gate is clocked about 300 ps ahead of the registers behind it, so
# its enable has that much less of the cycle, and an enable from an input
# port, whose budget counts from the registers' mean, missed by 19 ps on
# tdma_b. The SLVT gate's enable setup is about 20 ps shorter at the slow
# corner, so every gate takes it.
set block [ord::get_db_block]
set db    [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> gate]} {
    $inst swapMaster [$db findMaster ${gate}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts_pre: $swapped clock gates take SLVT"

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the SRAM clock pins on a macro tree of their own
# with a latency unlike the registers'. They are disconnected here, and
# cts_post.tcl gives each its own buffer on the register tree once it is built.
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

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

source $::env(LAYOUT_DIR)/clock_trunk.tcl
