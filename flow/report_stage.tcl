# ===========================================================================
# report_stage.tcl    slack by clock and corner, area and utilization
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set stage [string index [file tail $::env(STAGE_ODB)] 0]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# A trial global route of the placed design gives its congestion, and
# leaves the database as it was.
if {$stage == 3} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file \
    [file rootname $::env(STAGE_REPORT)]_congestion.rpt
}

set report [open $::env(STAGE_REPORT) w]

proc slack_summary {clock corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e30 -to [get_clocks $clock]]
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts $report [format "%-12s %-6s %-6s %10s %12s %8s %8s" clock corner check wns_ps tns_ps failing ends]
foreach corner {slow fast} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach {check delay} {setup max hold min} {
      lassign [slack_summary $name $corner $delay] worst total failing ends
      puts $report [format "%-12s %-6s %-6s %10.1f %12.1f %8d %8d" \
        $name $corner $check $worst $total $failing $ends]
    }
  }
}

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $report ""
puts $report [format "cells            %d" $cells]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "core_area_um2    %.1f" $core_area]
puts $report [format "utilization_pct  %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $report

puts [exec cat $::env(STAGE_REPORT)]
