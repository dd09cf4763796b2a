# ===========================================================================
# port_clock_balance.tcl    port registers moved to leaves near the mean
# ===========================================================================

# Sign-off holds the registers on port paths within 30 ps of their clock's
# mean arrival at every corner. After routing, whole leaves of the dma_clk
# tree can arrive 35 to 40 ps late (tdma at 36d8e42: 108 port registers on
# 20 leaves). Each port register beyond PORT_CLOCK_WINDOW ps of the mean at
# the slow corner is moved to the nearest leaf net whose registers arrive
# up to PORT_CLOCK_TARGET ps ahead of it, since the longer wire to the moved
# register adds a few ps. Sourced by eco.tcl after the tree
# repair, with the design timed on extracted wires.

set port_window [expr {double($::env(PORT_CLOCK_WINDOW))}]
set port_target [expr {double($::env(PORT_CLOCK_TARGET))}]
set port_reach  [um_to_dbu $::env(PORT_CLOCK_REACH)]
set port_fanout [expr {int($::env(PORT_CLOCK_FANOUT))}]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# As the own port-skew check counts them: registers that a data input
# reaches, or that drive an output
set skipped {scan_en test_mode dma_clk fabric_clk dma_rst_n fabric_rst_n}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $skipped} {
    lappend inputs $port
  }
}
set on_port {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
               [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  if {![get_property $pin is_port]} {
    dict set on_port [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ---------------------------------------------------------------------------
# Arrivals at the slow corner
# ---------------------------------------------------------------------------

proc clock_pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(dma_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "port_clock_balance: no dma_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# A leaf of the free tree reaches the clock port through buffers alone.
# Registers behind a clock gate stay where they are, and no register moves
# behind one.
set clock_root [[$block findBTerm dma_clk] getNet]
proc tree_leaf {net} {
  global clock_root
  while {$net ne $clock_root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set total 0.0
set count 0
array unset leaf_sum
array unset leaf_count
set late_pins {}
foreach pin [all_registers -rise_clock dma_clk -edge_triggered -clock_pins] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $cell_name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set time [clock_pin_arrival $pin]
  set total [expr {$total + $time}]
  incr count
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set name [$net getName]
  if {![info exists leaf_sum($name)]} {
    set leaf_sum($name) 0.0
    set leaf_count($name) 0
  }
  set leaf_sum($name) [expr {$leaf_sum($name) + $time}]
  incr leaf_count($name)
  if {[dict exists $on_port $cell_name]} {
    lappend late_pins [list $inst [get_property $pin lib_pin_name] $time]
  }
}
if {$count == 0} {
  error "port_clock_balance: no dma_clk register found"
}
set mean [expr {$total / $count}]

# Leaf nets whose registers arrive near the mean, with their driver's place
set near_leaves {}
foreach name [array names leaf_sum] {
  set leaf_mean [expr {$leaf_sum($name) / $leaf_count($name)}]
  if {$leaf_mean > $mean || $leaf_mean < $mean - $port_target || $leaf_count($name) >= $port_fanout} {
    continue
  }
  set net [$block findNet $name]
  if {![tree_leaf $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  lappend near_leaves [list $net $x $y $leaf_mean]
}

# ---------------------------------------------------------------------------
# Moves
# ---------------------------------------------------------------------------

set moves {}
foreach entry $late_pins {
  lassign $entry inst pin_name time
  if {abs($time - $mean) <= $port_window} {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set current [$iterm getNet]
  if {![tree_leaf $current]} {
    puts [format "port_clock_balance: %s %+.1f ps, behind a clock gate" [$inst getName] [expr {$time - $mean}]]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance $port_reach
  foreach leaf $near_leaves {
    lassign $leaf net x y leaf_mean
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$net ne $current && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "port_clock_balance: %s %+.1f ps, no leaf near the mean within reach" \
      [$inst getName] [expr {$time - $mean}]]
    continue
  }
  lappend moves [list $iterm $best]
  puts [format "port_clock_balance: %s %+.1f ps, %s to %s (%.1f um)" [$inst getName] \
    [expr {$time - $mean}] [$current getName] [$best getName] [dbu_to_um $best_distance]]
}
puts [format "port_clock_balance: mean %.1f ps at the slow corner, %d port registers moved" \
  $mean [llength $moves]]

if {[llength $moves] > 0} {
  global_route -start_incremental
  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  detailed_route
  extract_parasitics {*}$extract_args -for_timing
}
