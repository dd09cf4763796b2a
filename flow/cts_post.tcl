# ===========================================================================
# cts_post.tcl    SRAM clock branch, scan order, budgets and repair
# ===========================================================================

source $::env(LAYOUT_DIR)/util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

# Buffers of the tree from the clock port down. The tree holds no inverters,
# so every net in it has the clock's own polarity. Leaf nets are those that
# reach register clock pins.
set clock_port [$block findBTerm $::env(SRAM_CLOCK_PORT)]
set root [$clock_port getNet]
set parent($root) ""
set queue [list $root]
set leaf_nets {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^BUFx} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set parent([$out getNet]) $net
          lappend queue [$out getNet]
        }
      }
    } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend leaf_nets [list $net $x $y]
    }
  }
}
puts "cts_post: [llength $leaf_nets] leaf nets of [$root getName] reach registers"

# ---------------------------------------------------------------------------
# SRAM clock branch
# ---------------------------------------------------------------------------

# Each SRAM clock pin gets its own buffer, fed from a net of the register
# tree near it: at one level the leaf net itself, at two its parent, which
# makes the buffer a twin of the leaf buffer, and each level more a tree stage
# earlier. An early SRAM clock shortens the paths out of its read port and
# takes hold margin off its 50 ps input hold time, at the cost of setup into
# it.
set levels [expr {int($::env(SRAM_CLOCK_LEVELS))}]
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set offset [um_to_dbu 1.0]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest ""
  set best 1e30
  foreach leaf $leaf_nets {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set tap $nearest
  for {set level 1} {$level < $levels && $parent($tap) ne ""} {incr level} {
    set tap $parent($tap)
  }

  # The buffer stands just outside the macro's pin edge.
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clk_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  $buffer setDoNotTouch 1
  $branch setDoNotTouch 1
  puts [format "cts_post: %-34s %-4s from %s" $inst_name $pin_name [$tap getName]]
  incr index
}
puts "cts_post: $index SRAM clock pins on buffers of their own"

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------

# Stitched by location before the tree existed, chain neighbours hung on
# leaves four to eight tree stages apart, and their SI pins missed hold by up
# to 50 ps at the fast corner. Each chain keeps its flops, now ordered leaf
# by leaf, so that most neighbours share a clock buffer.
proc flop_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# The scan input pin on a net, also behind buffers that repair put there
proc scan_sink {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^BUFx} [$master getName]]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return "NULL"
}

proc first_stage {inst} {
  return [regexp {sync_meta} [$inst getName]]
}

set port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set chain_file [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head [[scan_sink $net] getNet]
  set flops {}
  while {[set sink [scan_sink $net]] ne "NULL"} {
    set inst [$sink getInst]
    lappend flops $inst
    set net [flop_output_net $inst]
  }
  set tail $net

  # The pin that carries the chain to scan_out: the port, or the input of
  # the buffers in front of it. The walk stops on a net that also feeds
  # logic, such as the output of a buffer that repair put on the last flop,
  # because moving that buffer to the new last flop would rewire the logic.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_sink $out_bterm
  set out_net [$out_bterm getNet]
  while {$out_net ne $tail} {
    if {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] > 2} {
      break
    }
    set driver [[$out_net getFirstOutput] getInst]
    set out_sink [$driver findITerm A]
    set out_net [$out_sink getNet]
  }

  set index 0
  array unset group_of
  array unset first_of
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend group_of($leaf) $inst
    if {![info exists first_of($leaf)]} {
      set first_of($leaf) $index
    }
    incr index
  }
  set leaves [lsort -integer -index 1 [lmap leaf [array names first_of] {list $leaf $first_of($leaf)}]]
  set order {}
  foreach entry $leaves {
    lappend order {*}$group_of([lindex $entry 0])
  }

  # The B stepping's chains already follow the base layout's final order.
  if {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) ne ""} {
    set order $flops
  }

  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [first_stage [lindex $order $index]]} {
    incr index -1
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [flop_output_net $inst]
    puts $chain_file "$chain [$inst getName]"
  }
  $out_sink disconnect
  $out_sink connect $previous

  # The last flop also drives logic, so the port gets a buffer of its own.
  if {$out_sink eq $out_bterm} {
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    lassign [$out_bterm getFirstPinLocation] found pin_x pin_y
    $port_buffer setLocation $pin_x $pin_y
    $port_buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_bterm disconnect
    $out_bterm connect $port_net
    [$port_buffer findITerm Y] connect $port_net
    [$port_buffer findITerm A] connect $previous
  }
  puts [format "cts_post: chain %d, %d flops on %d clock leaves" $chain [llength $order] [llength $leaves]]
}
close $chain_file

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ---------------------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------------------

# The constraints measure port delays from the mean arrival of each clock at
# its registers, which exists only once the tree is built. They are read
# again here, and timing is repaired against them rather than the ideal
# clock that the stock step would use.
set ::clock_tree_built 1
read_sdc $::env(TDMA_SDC_FILE)
source $::env(LAYOUT_DIR)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock arrival against the registers' mean, at each corner
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival $::env(SRAM_CLOCK_PORT) $corner]
  set pattern [format {\(%s \^\) r ([-0-9.e]+):([-0-9.e]+)} $::env(SRAM_CLOCK_PORT)]
  set offsets {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set pin [get_pins $inst_name/$pin_name]
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp $pattern $text -> early late]} {
      error "cts_post: no clock arrival at $inst_name/$pin_name"
    }
    lappend offsets [expr {($early + $late) / 2.0 - $mean}]
  }
  puts [format "cts_post: %s corner, register mean %.1f ps, SRAM pins %.1f to %.1f ps from it" \
    $corner $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# ---------------------------------------------------------------------------
# Hold before repair
# ---------------------------------------------------------------------------

# Endpoints under the hold margin at the fast corner, by kind, so that the
# hold cells that the repair adds can be traced to their cause.
set margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin]
array set kinds {port 0 macro 0 scan 0 data 0}
array set worst {port 0 macro 0 scan 0 data 0}
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $pin is_port]} {
    set kind port
  } elseif {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    set kind macro
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    set kind scan
  } else {
    set kind data
  }
  incr kinds($kind)
  set worst($kind) [expr {min($worst($kind), $slack)}]
}
foreach kind {port macro scan data} {
  puts [format "cts_post: hold under %s ps at fast: %6d %s endpoints, worst %.1f ps" \
    $margin $kinds($kind) $kind $worst($kind)]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing_helper

# Clock gates whose enables still miss are clocked later, and the registers
# behind them then need hold repair.
source $::env(LAYOUT_DIR)/clock_gate_delay.tcl
if {$delayed > 0} {
  repair_timing_helper
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# An input that reaches more than a single buffer, or an output whose net
# also feeds logic, gets a buffer of its own. Repair can take port buffers
# out (fabric_rst_n in route_03, axi_wready in route_06).
set port_master [$db findMaster BUFx4f_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks 0
  set buffered 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
  }
  if {$sinks == 0 || ([$bterm getIoType] eq "INPUT" && $sinks == 1 && $buffered)} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$added"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_buffer_net_$added"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setDoNotTouch 1
  puts "cts_post: buffer added at port [$bterm getName]"
  incr added
}

# ---------------------------------------------------------------------------
# Reset synchronizer set pins
# ---------------------------------------------------------------------------

# In scan shift the reset pins are clocked, and the set pins of the reset
# synchronizers get a removal check that the functional constraints, and so
# the repair above, leave out. It missed by 87 ps (slow) and 46 ps (fast).
# A chain of buffers ahead of each synchronizer's set pins adds the delay.
# In the functional mode these paths are bounded by 1 ns from the reset pin.
# Placement can split the set net of one synchronizer's two stages (tdma,
# route_21: u_dma_sync/sync_meta missed removal by 31 ps at the fast corner),
# so each stage's net gets its chain.
set delay_master [$db findMaster $::env(RESET_SET_DELAY_CELL)]

# Chains RESET_SET_DELAY_CELLS buffers PREFIX_INDEX_STAGE, placed at x y,
# behind net, and returns the net at the chain's end (PREFIX_net_INDEX_STAGE).
proc delay_chain {block master net prefix index x y} {
  for {set stage 0} {$stage < $::env(RESET_SET_DELAY_CELLS)} {incr stage} {
    set cell [odb::dbInst_create $block $master "${prefix}_${index}_$stage"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_net_${index}_$stage"]
    [$cell findITerm Y] connect $net
    $cell setDoNotTouch 1
  }
  return $net
}

set chains_added 0
foreach inst [$block getInsts] {
  if {![regexp {sync_(out|meta)} [$inst getName]] || [$inst findITerm SETN] eq "NULL"} {
    continue
  }
  set set_net [[$inst findITerm SETN] getNet]
  if {[string match reset_set_delay_net* [$set_net getName]]} {
    continue
  }
  set set_pins {}
  foreach iterm [$set_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SETN"} {
      lappend set_pins $iterm
    }
  }
  lassign [[$inst findITerm SETN] getAvgXY] found x y
  set net [delay_chain $block $delay_master $set_net reset_set_delay $chains_added $x $y]
  foreach iterm $set_pins {
    $iterm disconnect
    $iterm connect $net
  }
  incr chains_added
}
puts "cts_post: $chains_added reset synchronizers with delayed set pins"

# In scan shift each synchronizer's bypass gate passes its raw reset on to
# the synchronous resets of its domain. The reset of u_dma_sync comes from
# fabric_rst_n, launched on the fabric_clk tree at about 0.10 ns and caught
# on the dma_clk tree at about 0.30 ns, and on the layout of d67a474 it
# missed hold at u_replay/park_ready by 17 ps (slow) and 23 ps (fast) in
# sign-off. The functional constraints hold test_mode at 0, which blocks
# this input of the gate, so no repair sees the path, and a chain of the
# same buffers ahead of that input adds the delay. In the functional mode
# the chain is off every timed path.
set bypass_added 0
foreach inst [$block getInsts] {
  if {![string match */u_bypass [$inst getName]] || [$inst findITerm A2] eq "NULL"} {
    continue
  }
  set bypass_pin [$inst findITerm A2]
  set net [$bypass_pin getNet]
  if {[string match reset_bypass_delay_net* [$net getName]]} {
    continue
  }
  lassign [$bypass_pin getAvgXY] found x y
  set net [delay_chain $block $delay_master $net reset_bypass_delay $bypass_added $x $y]
  $bypass_pin disconnect
  $bypass_pin connect $net
  incr bypass_added
}
if {$bypass_added != 3} {
  error "cts_post: $bypass_added reset synchronizer bypass gates found, 3 expected"
}
puts "cts_post: $bypass_added reset synchronizer bypass gates with a delayed reset input"

# ---------------------------------------------------------------------------
# Test mode net
# ---------------------------------------------------------------------------

# Case analysis holds test_mode in every mode, so no repair sees its slew.
# Its buffers and inverters drove up to 34 clock-gate test enables each, at
# 446 ps of slew (slow corner, extracted) against the 320 ps limit, where the
# placement estimate read 102 ps. Each is raised to a drive of 8 and kept
# from later sizing.
set queue [list [[$block findBTerm test_mode] getNet]]
set raised 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind vt]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst swapMaster [$db findMaster "${kind}x8_ASAP7_75t_$vt"]
      $inst setDoNotTouch 1
      incr raised
    }
    lappend queue [[$inst findITerm Y] getNet]
  }
}
puts "cts_post: $raised buffers and inverters of test_mode raised to a drive of 8"

detailed_placement
check_placement -verbose
