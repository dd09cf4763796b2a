# ===========================================================================
# clock_gate_delay.tcl    clock gates with late enables clocked later
# ===========================================================================

# A clock gate hangs near the top of the tree, about 300 ps ahead of the
# registers behind it, so an enable from an input port, whose budget counts
# from the registers' mean, has that much less of the cycle. On tdma_b the
# issuer's skid gate missed by 0.04 ps at sign-off (spw_ready, route_19).
# Where a gate's enable has less than CLOCK_GATE_MARGIN ps of setup after
# the stage's repair, and the registers behind it launch with
# CLOCK_GATE_ROOM ps to spare, the gate's clock pin gets a buffer of its
# own, which delays the gate and its registers alike; cts_post.tcl then
# repairs hold again. The buffer is dont_touch, so that the routed tree
# repair keeps it.
#
# Sourced by cts_post.tcl after the stage's repair.

set gate_margin [expr {double($::env(CLOCK_GATE_MARGIN))}]
set gate_room   [expr {double($::env(CLOCK_GATE_ROOM))}]
set gate_cell   $::env(CLOCK_GATE_DELAY_CELL)
set block [ord::get_db_block]

# Register clock pins behind a gate, through the tree's buffers
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc pin_slack {name property} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin $property]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

set delayed 0
foreach gate [$block getInsts] {
  if {![regexp {^ICGx} [[$gate getMaster] getName]]} {
    continue
  }
  set name [$gate getName]
  set enable_slack [pin_slack $name/ENA slack_max]
  if {$enable_slack >= $gate_margin} {
    continue
  }

  # The registers behind the gate launch later by the buffer's delay.
  set launch 1e9
  set registers [gated_registers $gate]
  foreach register $registers {
    foreach output {Q QN} {
      set launch [expr {min($launch, [pin_slack [$register getName]/$output slack_max])}]
    }
  }
  if {[llength $registers] == 0 || $launch < $gate_room} {
    puts [format "clock_gate_delay: %s enable %.1f ps, left: %d registers launch with %.1f ps" \
      $name $enable_slack [llength $registers] $launch]
    continue
  }

  lassign [$gate getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set before [llength [$block getInsts]]
  insert_buffer -buffer_cell $gate_cell -load_pins [get_pins $name/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_gate_delay -net_name clock_gate_delay_net
  set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne $gate_cell || [llength [$block getInsts]] != $before + 1} {
    error "clock_gate_delay: no buffer in front of $name/CLK"
  }
  $buffer setDoNotTouch 1
  puts [format "clock_gate_delay: %s enable %.1f ps, %d registers launch with %.1f ps, delayed" \
    $name $enable_slack [llength $registers] $launch]
  incr delayed
}
puts "clock_gate_delay: $delayed clock gates delayed"
if {$delayed > 0} {
  detailed_placement
  estimate_parasitics -placement
}
