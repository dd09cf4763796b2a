# ===========================================================================
# scan_stitch.tcl    scan chains and the scan_en tree
# ===========================================================================

# Chain 0 holds the fabric_clk registers and chains 1 to 7 the dma_clk
# registers. The base layout orders them by location, and the B stepping
# takes the base layout's order (SCAN_CHAIN_ORDER).

source $::env(LAYOUT_DIR)/util.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc inst_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source NULL
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_stitch: can't trace the clock through [$cell getName]"
    }
    set source [clock_source [$input getNet]]
  }
  set clock_source_of($net) $source
  return $source
}

# The net that a port's own buffer drives, or the port's net
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [[$cell getMaster] getName] in $::port_buffer_masters} {
      foreach out [$cell getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Splits items {object x y} by the longer side until each group is small
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set port_buffer_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^BUFx[0-9]+f?_ASAP7} [$master getName]]} {
      lappend port_buffer_masters [$master getName]
    }
  }
}

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------

set fabric_flops {}
set dma_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  switch [clock_source $clock_net] {
    fabric_clk { lappend fabric_flops [list $inst [inst_x $inst] [inst_y $inst]] }
    dma_clk    { lappend dma_flops    [list $inst [inst_x $inst] [inst_y $inst]] }
    default {
      error "scan_stitch: [$inst getName] is clocked from [clock_source $clock_net]"
    }
  }
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

set dma_chains 7
if {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) ne ""} {
  source $::env(LAYOUT_DIR)/scan_order.tcl
} else {
  source $::env(LAYOUT_DIR)/scan_location.tcl
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain <= $dma_chains} {incr chain} {
  set order $chains($chain)
  if {[llength $order] == 0} {
    error "scan_stitch: chain $chain has no flops"
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $report "$chain [$inst getName]"
  }

  # scan_out is tied low in the netlist. The last flop takes over the port,
  # or the input of the port's own buffer where there is one.
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [net_driver [$out_bterm getNet]]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $port_buffer_masters} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $out_bterm disconnect
    $out_bterm connect $previous
  }
  puts [format "scan_stitch: chain %d, %d flops" $chain [llength $order]]
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)x} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    break
  }
}

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------

# Buffers by location, 32 flops to a leaf and 16 buffers to each one above,
# until the port drives 16 at most. The resizer sizes them later.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_R]
set enable_pins {}
for {set chain 0} {$chain <= $dma_chains} {incr chain} {
  foreach inst $chains($chain) {
    lappend enable_pins [list [$inst findITerm SE] [inst_x $inst] [inst_y $inst]]
  }
}

proc buffer_level {pins master limit prefix} {
  set block [ord::get_db_block]
  set buffers {}
  set index 0
  foreach group [split_groups $pins $limit] {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend buffers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $buffers
}

set level [buffer_level $enable_pins $leaf_master 32 scan_en_leaf]
set counts [llength $level]
set depth 1
while {[llength $level] > 16} {
  set level [buffer_level $level $trunk_master 16 scan_en_trunk$depth]
  lappend counts [llength $level]
  incr depth
}
set enable_net [port_net scan_en]
foreach item $level {
  [lindex $item 0] connect $enable_net
}
puts "scan_stitch: scan_en tree of [join $counts { and }] buffers, leaves first"
