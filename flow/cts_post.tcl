# ===========================================================================
# cts_post.tcl    SRAM clock branch, port budgets, then repair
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

# Each SRAM clock pin gets its own buffer, fed from the tree net that lies
# SRAM_CLOCK_LEVELS above the nearest leaf net. One level makes the buffer a
# twin of the leaf buffers. Each level more clocks the SRAM a tree stage
# earlier, which shortens the paths out of its read port and takes hold
# margin off its 50 ps input hold time, at the cost of setup into it.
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
  # the buffer in front of it
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set out_sink $out_bterm
  set out_net [$out_bterm getNet]
  while {$out_net ne $tail} {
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
array set kinds {macro 0 scan 0 data 0}
array set worst {macro 0 scan 0 data 0}
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
    set kind macro
  } elseif {[get_property $pin lib_pin_name] eq "SI"} {
    set kind scan
  } else {
    set kind data
  }
  incr kinds($kind)
  set worst($kind) [expr {min($worst($kind), $slack)}]
}
foreach kind {macro scan data} {
  puts [format "cts_post: hold under %s ps at fast: %6d %s endpoints, worst %.1f ps" \
    $margin $kinds($kind) $kind $worst($kind)]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
