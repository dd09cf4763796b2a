# ===========================================================================
# port_skew.tcl    clock insertion delay and port register skew
# ===========================================================================

set limit_ps 30.0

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

if {[catch {

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set netlist [need_file [need PORT_SKEW_NETLIST]]
set spef    [need_file [need PORT_SKEW_SPEF]]
set sdc     [need_file [need PORT_SKEW_SDC]]
set corner  [need PORT_SKEW_CORNER]
set kit     [file join [need FLOW_HOME] platforms asap7]
set macros  {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

switch -- $corner {
  slow    { set tag SS }
  fast    { set tag FF }
  default { error "PORT_SKEW_CORNER is $corner, not slow or fast" }
}

read_lef [need_file $kit/lef/asap7_tech_1x_201209.lef]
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

read_verilog $netlist
link_design tdma
read_spef $spef

# Drivers of unloaded nets (spare SRAM outputs, unused carries) carry no
# parasitics; any other unannotated driver fails the run.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unparsed line of the parasitic annotation report: $line"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$unannotated} {
  error "$spef leaves $unannotated loaded nets without parasitics"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Registers that an input port reaches at D or SI, and those that drive an
# output port. Scan enable, test and reset ports are left out, because
# scan_en reaches every flop and the resets are asynchronous.
set skipped {scan_en test_mode dma_clk fabric_clk dma_rst_n fabric_rst_n}
set outputs [all_outputs]
set inputs  {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $skipped} {
    lappend inputs $port
  }
}
if {![llength $inputs] || ![llength $outputs]} {
  error "the design has no data ports"
}

set on_port {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
  if {![get_property $pin is_port]} {
    dict set on_port [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {![dict size $on_port]} {
  error "no register lies on a port path"
}

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------

# Arrival of the active edge at a clock pin, midway between early and late,
# from the clock's ideal edge.
proc insertion {pin clock mark} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock $mark) r "
  set at [string first $head $text]
  if {$at < 0} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "unparsed arrival at [get_full_name $pin]"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$mark eq "^" ? 0 : 1}]]]
  return [expr {($early + $late) / 2.0 - $edge}]
}

proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set report {}
set misses 0
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set all {}
  set port {}
  set worst {0.0 none}
  set over 0
  # Macros are no sinks of the tree and are left out.
  foreach {option mark} {-rise_clock ^ -fall_clock v} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set instance [get_cells -of_objects $pin]
      if {[get_property $instance ref_name] in $macros} {
        continue
      }
      set cell [get_full_name $instance]
      set time [insertion $pin $clock $mark]
      lappend all $time
      if {[dict exists $on_port $cell]} {
        lappend port [list $cell $time]
      }
    }
  }
  if {![llength $all] || ![llength $port]} {
    error "$clock has [llength $all] registers, [llength $port] on port paths"
  }

  lassign [stats $all] low mean high
  lassign [stats [lmap entry $port { lindex $entry 1 }]] port_low port_mean port_high
  foreach entry $port {
    lassign $entry cell time
    set off [expr {abs($time - $mean)}]
    if {$off > $limit_ps} {
      incr over
    }
    if {$off > [lindex $worst 0]} {
      set worst [list $off $cell $time]
    }
  }
  set worst_ps [lindex $worst 0]
  set verdict [expr {$worst_ps > $limit_ps ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  lappend report [format "%-11s %-5s %6d all       %8.1f %8.1f %8.1f   %+7.1f %+7.1f" \
    $clock $corner [llength $all] $low $mean $high [expr {$low - $mean}] [expr {$high - $mean}]]
  lappend report [format "%-11s %-5s %6d on ports  %8.1f %8.1f %8.1f   %+7.1f %+7.1f   %s" \
    $clock $corner [llength $port] $port_low $port_mean $port_high \
    [expr {$port_low - $mean}] [expr {$port_high - $mean}] $verdict]
  lappend report "            farthest port register [lindex $worst 1], [format %.1f $worst_ps] ps from the mean; $over over the limit"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set lines [list \
  "Clock insertion delay, ps, midway between early and late (limit $limit_ps ps from the mean at port registers)" \
  [format "%-11s %-5s %6s %-9s %8s %8s %8s   %7s %7s" clock corner count registers min mean max "min-mean" "max-mean"] \
  {*}$report]
if {$misses} {
  lappend lines "PORT SKEW FAIL: $misses clocks with port registers over $limit_ps ps from the mean at $corner"
} else {
  lappend lines "PORT SKEW PASS at $corner"
}
puts [join $lines \n]
if {[info exists ::env(PORT_SKEW_REPORT)] && $::env(PORT_SKEW_REPORT) ne ""} {
  set handle [open $::env(PORT_SKEW_REPORT) w]
  puts $handle [join $lines \n]
  close $handle
}
if {$misses} {
  exit 1
}

} message]} {
  puts "PORT SKEW ERROR: $message"
  exit 2
}
exit 0
