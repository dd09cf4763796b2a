# ===========================================================================
# view_check.tcl    port slack of the routed block or its timing view
# ===========================================================================

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Interfaces and budgets
# ---------------------------------------------------------------------------

# Port budgets of the Carballo-TDMA specification, section 8, in ps
set interfaces {
  spw  spw_*  dma_clk     400
  spr  spr_*  dma_clk     400
  axi  axi_*  dma_clk     450
  ats  ats_*  dma_clk     450
  prq  prq_*  dma_clk     450
  ahb  ahb_*  fabric_clk  1000
  irq  irq    fabric_clk  1000
}

# Period, setup and hold uncertainty in ps. The specification gives no hold
# uncertainty for fabric_clk; the block's constraints use 10 ps.
set clocks {
  dma_clk     1000  30  10
  fabric_clk  2000  60  10
}

proc interface_ports {pattern direction} {
  set ports {}
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq $direction} {
      lappend ports $port
    }
  }
  return $ports
}

# Worst slack in ps of the paths from or to the ports, and its port
proc worst {side key ports} {
  set ends [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$key eq "-from"} {
      set port [get_full_name [get_property $end startpoint]]
    } else {
      set port [get_full_name [get_property $end endpoint]]
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $port]
    }
  }
  if {![llength $worst]} {
    error "no constrained $side path [string range $key 1 end] [get_full_name [lindex $ports 0]] and the rest of its interface"
  }
  return $worst
}

# Each worst path goes to the report too.
proc write_slacks {handle report} {
  foreach {name pattern clock budget} $::interfaces {
    foreach {direction key} {in -from out -to} {
      set ports [interface_ports $pattern [expr {$direction eq "in" ? "input" : "output"}]]
      if {![llength $ports]} {
        continue
      }
      foreach {check side} {setup max hold min} {
        lassign [worst $side $key $ports] slack port
        with_output_to_variable text [list report_checks $key [get_ports $port] -path_delay $side \
          -format full_clock_expanded -digits 2]
        puts $report "$name $direction $check\n$text"
        puts $handle [join [list slack $name $direction $check [format %.2f $slack] $port] \t]
      }
    }
  }
}

# Arrival of the rising edge at a register clock pin, early and late, from
# the clock's ideal edge
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

if {[catch {

set view   [need VIEW_CHECK_VIEW]
set corner [need VIEW_CHECK_CORNER]
set kit    [file join [need FLOW_HOME] platforms asap7]
set output [need VIEW_CHECK_OUTPUT]
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

switch -- $corner {
  slow    { set tag SS }
  fast    { set tag FF }
  default { error "VIEW_CHECK_CORNER is $corner, not slow or fast" }
}

read_lef [need_file $kit/lef/asap7_tech_1x_201209.lef]

# ---------------------------------------------------------------------------
# Routed block
# ---------------------------------------------------------------------------

if {$view eq "block"} {
  foreach vt {R L SL} {
    read_lef [need_file $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macros {
    read_lef [need_file $kit/lef/$macro.lef]
  }
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [need_file $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz]
    }
    read_liberty [need_file $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }

  # The SRAM views are typical only, so both corners read the same file.
  foreach macro $macros {
    read_liberty [need_file $kit/lib/NLDM/$macro.lib]
  }

  read_verilog [need_file [need VIEW_CHECK_NETLIST]]
  link_design tdma
  read_spef [need_file [need VIEW_CHECK_SPEF]]

  set ::clock_tree_built 1
  read_sdc [need_file [need VIEW_CHECK_SDC]]
  set_propagated_clock [all_clocks]

  # The register that each clock's port budgets count from
  set handle [open $output w]
  puts $handle [join [list view block $corner] \t]
  foreach {clock period setup hold} $clocks {
    set found {}
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      lappend found $::clock_arrival::chosen($key)
    }
    if {[llength $found] != 1} {
      error "$clock has [llength $found] reference registers, not one"
    }
    set pin [lindex $found 0]
    lassign [arrival $pin $clock] early late
    set mean [mean_clock_arrival $clock]
    puts $handle [join [list reference $clock [format %.2f $early] [format %.2f $late] \
      [format %.2f $mean] [get_full_name $pin]] \t]
  }

  # Worst setup slack between each clock's registers, which the view's
  # minimum period counts
  foreach {clock period setup hold} $clocks {
    set slacks {}
    foreach end [find_timing_paths -from [all_registers -clock $clock -clock_pins] \
        -to [all_registers -data_pins] -path_delay max -group_path_count 1 -path_group $clock] {
      lappend slacks [sta::time_sta_ui [$end slack]]
    }
    if {![llength $slacks]} {
      error "no setup path between registers of $clock"
    }
    puts $handle [join [list period $clock $period [format %.2f [tcl::mathfunc::min {*}$slacks]]] \t]
  }

  set report [open [file rootname $output].rpt w]
  write_slacks $handle $report
  close $report
  close $handle

# ---------------------------------------------------------------------------
# Timing view in a wrapper
# ---------------------------------------------------------------------------

} elseif {$view eq "model"} {
  set cell tdma
  read_lef [need_file [need VIEW_CHECK_LEF]]
  read_liberty [need_file $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz]
  read_liberty [need_file [need VIEW_CHECK_LIB]]

  # Reference arrivals of the block at this corner
  set handle [open [need_file [need VIEW_CHECK_BLOCK]]]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "view" && [lindex $fields 2] ne $corner} {
      error "[need VIEW_CHECK_BLOCK] was timed at [lindex $fields 2], not $corner"
    }
    if {[lindex $fields 0] eq "reference"} {
      set reference([lindex $fields 1]) [lrange $fields 2 3]
    }
  }
  close $handle

  # Wrapper with the abstract's ports, one bus for each bracketed name
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "the abstract holds no macro $cell"
  }
  set names {}
  set bits {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    lappend names $name
    set base $name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    }
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  set lines [list "module ${cell}_wrapper ([join [dict keys $directions] {, }]);"]
  set connections {}
  dict for {base direction} $directions {
    if {$direction ni {input output}} {
      error "port $base of the abstract is $direction"
    }
    if {[dict exists $bits $base]} {
      set indices [lsort -integer [dict get $bits $base]]
      set top [lindex $indices end]
      if {[lindex $indices 0] != 0 || [llength $indices] != $top + 1} {
        error "bus $base of the abstract is not bits 0 to $top"
      }
      lappend lines "  $direction \[$top:0\] $base;"
    } else {
      lappend lines "  $direction $base;"
    }
    lappend connections ".$base\($base\)"
  }
  lappend lines "  $cell u_block ([join $connections {, }]);" endmodule
  set wrapper [file rootname $output].v
  set handle [open $wrapper w]
  puts $handle [join $lines \n]
  close $handle
  read_verilog $wrapper
  link_design ${cell}_wrapper

  # Every pin of the abstract meets its own port through the Liberty cell.
  foreach name $names {
    set pin [get_pins -quiet "u_block/$name"]
    if {$pin eq ""} {
      error "the Liberty cell has no pin $name of the abstract"
    }
    if {[get_full_name [get_nets -of_objects $pin]] ne $name} {
      error "pin $name of the cell meets net [get_full_name [get_nets -of_objects $pin]]"
    }
  }
  set cell_pins [llength [get_pins u_block/*]]
  if {$cell_pins != [llength $names]} {
    error "the Liberty cell has $cell_pins signal pins and the abstract [llength $names]"
  }

  # Clocks, mode, drivers, loads and derates as the block's constraints set
  # them. The view's setup and hold arcs carry the block's derates already,
  # and its clock-to-output arcs carry none, so the cell delay derate is set
  # here as the chip would set it, and reaches only the latter.
  foreach {clock period setup hold} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold $hold [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  # The budgets count from the block's reference register, whose arrival
  # stands in for the outside register's clock. The block's timing takes its
  # late arrival on setup paths and its early arrival on hold paths, for
  # inputs and outputs alike, and so does the wrapper.
  foreach {name pattern clock budget} $interfaces {
    if {![info exists reference($clock)]} {
      error "the block's table has no reference register of $clock"
    }
    lassign $reference($clock) early late
    set inputs  [interface_ports $pattern input]
    set outputs [interface_ports $pattern output]
    if {[llength $inputs]} {
      set_input_delay -clock $clock -max [expr {$budget + $late}] $inputs
      set_input_delay -clock $clock -min $early $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max [expr {$budget - $late}] $outputs
      set_output_delay -clock $clock -min [expr {-$early}] $outputs
    }
  }

  set handle [open $output w]
  puts $handle [join [list view model $corner] \t]
  set report [open [file rootname $output].rpt w]
  write_slacks $handle $report
  close $report
  close $handle

} else {
  error "VIEW_CHECK_VIEW is $view, not block or model"
}

} message]} {
  puts "VIEW CHECK ERROR: $message"
  exit 2
}
puts "view check: [need VIEW_CHECK_VIEW] at [need VIEW_CHECK_CORNER] written to [need VIEW_CHECK_OUTPUT]"
exit 0
