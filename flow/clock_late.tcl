# ===========================================================================
# clock_late.tcl    late subtrees of the routed dma_clk tree brought forward
# ===========================================================================

# The tree builder balances on estimated wires. Routed, one subtree of
# tdma (route_14) came out late: behind clkbuf_4_12_0_dma_clk, a buffer
# with a single load that the builder had put in series to delay it, 2,577
# registers arrived 32 ps after the mean at the slow corner, and all 112 of
# its port registers 29 to 39 ps after it, at both corners. Sign-off's
# window for port registers is 50 ps; the plan's floorplan section asks for
# 30 ps at every corner (CLOCK_LATE_LIMIT). Each change costs setup on the
# port paths into the subtree and hold cells, so only subtrees with a port
# register beyond the limit are touched, and none is brought further than
# CLOCK_LATE_WINDOW ps before the mean. Three steps, each judged on extracted
# wires:
#
# 1. A series buffer (one whose only load is another tree buffer) comes out
#    where a port register behind it lies beyond the limit at the slow
#    corner, if its delay would not push the earliest of them beyond the
#    window on the other side.
# 2. Taking out a buffer gains less at the fast corner, where the long
#    wires of such a subtree weigh more than its cells. Where the port
#    registers behind a tree buffer all lie more than half the window after
#    the mean at the fast corner, and some beyond the limit, the buffers of
#    its subtree take the low threshold voltage: same footprint and pins, so
#    no wire changes. Half the window keeps subtrees with early registers
#    out: on tdma, with the whole subtree behind clkbuf_5_14_0 (port
#    registers +7.9 to +31.8 ps) swapped, 2.3 ps of setup were left at the
#    slow corner after repair; with the one behind clkbuf_6_36_0 alone
#    (+27.8 to +31.8 ps), 9.3 ps.
# 3. A port register still beyond the limit moves ahead of its leaf buffer
#    (below).
#
# Sourced by the ECO stage after the tree repair, which sets $extract_args.

set late_limit  [expr {double($::env(CLOCK_LATE_LIMIT))}]
set late_window [expr {double($::env(CLOCK_LATE_WINDOW))}]
set block [ord::get_db_block]
set db [ord::get_db]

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

set late_clock_pins {}
foreach pin [all_registers -rise_clock dma_clk -edge_triggered -clock_pins] {
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $cell_name]
  if {![[$inst getMaster] isBlock]} {
    lappend late_clock_pins [list $pin $inst [get_property $pin lib_pin_name] [dict exists $on_port $cell_name]]
  }
}
if {[llength $late_clock_pins] == 0} {
  error "clock_late: no dma_clk register found"
}

# ---------------------------------------------------------------------------
# Arrivals by subtree
# ---------------------------------------------------------------------------

proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(dma_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "clock_late: no dma_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_tree_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# Names of the buffers and clock gates above an instance, nearest first
proc late_above {inst} {
  set names {}
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  while {$input ne "NULL" && [set net [$input getNet]] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend names [$cell getName]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
  }
  return $names
}

# Fills below, port_min and port_max by the name of each buffer and clock
# gate, with offsets from the registers' mean at the corner; returns the mean.
proc late_subtrees {corner} {
  global late_clock_pins below port_min port_max
  array unset below
  array unset port_min
  array unset port_max
  set times {}
  set total 0.0
  foreach entry $late_clock_pins {
    set time [late_arrival [lindex $entry 0] $corner]
    lappend times $time
    set total [expr {$total + $time}]
  }
  set mean [expr {$total / [llength $times]}]
  foreach entry $late_clock_pins time $times {
    lassign $entry pin inst pin_name on
    set offset [expr {$time - $mean}]
    foreach name [late_above $inst] {
      if {![info exists below($name)]} {
        set below($name) 0
        set port_min($name) 1e9
        set port_max($name) -1e9
      }
      incr below($name)
      if {$on} {
        set port_min($name) [expr {min($port_min($name), $offset)}]
        set port_max($name) [expr {max($port_max($name), $offset)}]
      }
    }
  }
  return $mean
}

# ---------------------------------------------------------------------------
# 1. Series buffers, slow corner
# ---------------------------------------------------------------------------

# Taking out B moves its load's subtree earlier by about B's delay, less the
# share of the registers that it holds, since the mean moves with it.
set mean [late_subtrees slow]
set count [llength $late_clock_pins]
set candidates {}
foreach name [lsort [array names below]] {
  set first [$block findInst $name]
  if {![is_tree_buffer $first] || $port_max($name) < -1e8} {
    continue
  }
  set out_net [[$first findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  set load [lindex $loads 0]
  set second [$load getInst]
  if {![is_tree_buffer $second] || [[$load getMTerm] getName] ne "A"} {
    continue
  }
  set in_net [[$first findITerm A] getNet]
  set gain [expr {[late_arrival [get_pins [$second getName]/A] slow] - [late_arrival [get_pins $name/A] slow]}]
  set shift [expr {$gain * (1.0 - double($below($name)) / $count)}]
  if {$port_max($name) > $late_limit && $port_min($name) - $shift >= -$late_window} {
    lappend candidates [list $first $second $in_net $out_net $port_max($name) $shift]
    puts [format "clock_late: %s (%s) ahead of %s: %d registers, port registers %+.1f to %+.1f ps, delay %.1f ps" \
      $name [[$first getMaster] getName] [$second getName] $below($name) $port_min($name) $port_max($name) $gain]
  }
}

# The latest subtree first; a buffer above or below one already taken out
# stays.
set removed {}
set taken {}
foreach entry [lsort -real -decreasing -index 4 $candidates] {
  lassign $entry first second in_net out_net late shift
  set name [$first getName]
  set above [late_above $first]
  set clash 0
  foreach other $taken {
    lassign $other other_name other_above
    if {$other_name in $above || $name in $other_above} {
      set clash 1
    }
  }
  if {$clash} {
    continue
  }
  lappend taken [list $name $above]
  lappend removed $entry
  puts [format "clock_late: taking out %s, its subtree moves about %.1f ps earlier against the mean" $name $shift]
}
puts [format "clock_late: slow corner, mean %.1f ps over %d registers, %d series buffers taken out" \
  $mean $count [llength $removed]]

if {[llength $removed] > 0} {
  global_route -start_incremental
  foreach entry $removed {
    lassign $entry first second in_net out_net
    set load [$second findITerm A]
    $load disconnect
    foreach iterm [$first getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    $load connect $in_net
    odb::dbInst_destroy $first
    odb::dbNet_destroy $out_net
  }
  global_route -end_incremental
  detailed_route
  extract_parasitics {*}$extract_args -for_timing
}

# ---------------------------------------------------------------------------
# 2. Low threshold voltage, fast corner
# ---------------------------------------------------------------------------

# The highest tree buffer whose port registers all lie more than half the
# window after the mean, and some beyond the limit; none below another.
set mean [late_subtrees fast]
set chosen {}
foreach name [lsort [array names below]] {
  set inst [$block findInst $name]
  if {![is_tree_buffer $inst] || $port_max($name) <= $late_limit || $port_min($name) <= $late_window / 2} {
    continue
  }
  set parent_late 0
  foreach above [late_above $inst] {
    if {[info exists port_min($above)] && $port_min($above) > $late_window / 2 \
          && $port_max($above) > $late_limit} {
      set parent_late 1
    }
  }
  if {!$parent_late} {
    lappend chosen $inst
    puts [format "clock_late: %s: %d registers, port registers %+.1f to %+.1f ps at the fast corner" \
      $name $below($name) $port_min($name) $port_max($name)]
  }
}

set swapped 0
foreach root $chosen {
  set queue [list $root]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # The SRAM clock buffers are held (cts_post.tcl) and keep theirs.
    if {![$inst isDoNotTouch] && [regexp {^(BUFx[0-9]+f?)_ASAP7_75t_R$} [[$inst getMaster] getName] -> kind]} {
      $inst swapMaster [$db findMaster ${kind}_ASAP7_75t_L]
      incr swapped
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
}
puts [format "clock_late: fast corner, mean %.1f ps, %d tree buffers under %d subtrees take the low threshold voltage" \
  $mean $swapped [llength $chosen]]
if {$swapped > 0} {
  extract_parasitics {*}$extract_args -for_timing
}

# ---------------------------------------------------------------------------
# 3. Port registers still beyond the limit
# ---------------------------------------------------------------------------

# A port register that the first two steps leave beyond the limit takes its
# clock from the input net of its leaf buffer, one buffer delay earlier, if
# that net lies within the limit at both corners. On tdma (route_21), 30 port
# registers under one trunk tap arrived 34 to 37 ps after the mean at the
# slow corner with no series buffer above them; the input nets of their leaf
# buffers lay 9 to 11 ps before it at both corners.
foreach corner {slow fast} {
  set times($corner) [lmap entry $late_clock_pins { late_arrival [lindex $entry 0] $corner }]
  set means($corner) [expr {[tcl::mathop::+ {*}$times($corner)] / double([llength $times($corner)])}]
}

set moved {}
foreach entry $late_clock_pins slow_time $times(slow) fast_time $times(fast) {
  lassign $entry pin inst pin_name on
  set slow_offset [expr {$slow_time - $means(slow)}]
  set fast_offset [expr {$fast_time - $means(fast)}]
  if {!$on || (abs($slow_offset) <= $late_limit && abs($fast_offset) <= $late_limit)} {
    continue
  }
  set clock_iterm [$inst findITerm $pin_name]
  set leaf [$clock_iterm getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    puts [format "clock_late: %s at %+.1f / %+.1f ps has no leaf buffer and stays" \
      [$inst getName] $slow_offset $fast_offset]
    continue
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  set new_slow [expr {[late_arrival [get_pins [$buffer getName]/A] slow] - $means(slow)}]
  set new_fast [expr {[late_arrival [get_pins [$buffer getName]/A] fast] - $means(fast)}]
  set fits [expr {abs($new_slow) <= $late_limit && abs($new_fast) <= $late_limit}]
  puts [format "clock_late: %s at %+.1f / %+.1f ps (slow / fast), ahead of %s %+.1f / %+.1f ps%s" \
    [$inst getName] $slow_offset $fast_offset [$buffer getName] $new_slow $new_fast \
    [expr {$fits ? ", moved there" : ", stays"}]]
  if {$fits} {
    lappend moved [list $clock_iterm $leaf $parent]
  }
}
puts "clock_late: [llength $moved] port registers moved ahead of their leaf buffers"

if {[llength $moved] > 0} {
  global_route -start_incremental
  foreach entry $moved {
    lassign $entry clock_iterm leaf parent
    $clock_iterm disconnect
    $clock_iterm connect $parent
    foreach net [list $leaf $parent] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  detailed_route
  extract_parasitics {*}$extract_args -for_timing
}

set late_changes [expr {[llength $removed] + $swapped + [llength $moved]}]
