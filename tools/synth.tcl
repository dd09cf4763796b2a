# ===========================================================================
# synth.tcl    gatesyn synthesis of tdma at the slow corner
# ===========================================================================

# Words: output folder, functional SDC, then the RTL files
set out_dir  [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources  [lrange $argv 2 end]

file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# SYNTH_LIBS lists the slow-corner cells, RVT first since the first file
# sets the units (ps, fF), and the macros' typical views last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Plain flops must have a scan twin for the swap after floorplan, so the
# flops with a Q output, latches and the scan flops themselves are barred.
# The asynchronous-clear flop stays for the reset synchronizers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 8

# ---------------------------------------------------------------------------
# Design rules and hierarchy
# ---------------------------------------------------------------------------

# Units, wrappers and synchronizers stay as modules, so the layout finds the
# macros under their instance names and cells are counted by unit.
set_keep_hierarchy -in_place {
  tdma_frontend tdma_walker tdma_xlate tdma_issuer tdma_staging tdma_replay
  tdma_resets tdma_reset_sync tdma_sync tdma_clock_gate
  tdma_sram_256x128 tdma_sram_64x256 tdma_sram_256x64 tdma_rf_64x64 tdma_rf_32x46
}

# Registers pair by name with the RTL for the equivalence and gate checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tdma $sources

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates come only from the RTL, through its clock gate wrapper, whose
# test enable opens them in scan. Inferred gates would have that pin tied low,
# and they race the RTL's own gates in the equivalence check, so none are
# added. Those of the RTL stay, also where a constant holds one open.
set_dont_touch [get_cells -hierarchical *u_icg*]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/tdma.v
write_register_record $out_dir/tdma_registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                        > $out_dir/tdma_results.txt
report_cell_usage                     > $out_dir/tdma_cell_usage.txt
report_estimate -path_count 4         > $out_dir/tdma_estimate.txt
report_checks -path_count 20          > $out_dir/tdma_paths.txt
report_check_types -violators         > $out_dir/tdma_checks.txt

# Cells by unit, and the share of SLVT cells
set units {u_frontend u_walker u_xlate u_issuer u_staging u_replay u_resets}
foreach unit $units {
  set count($unit) 0
}
set count(top) 0
set total 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  regexp {^(u_[a-z]+)[/.]} $name -> unit
  if {![info exists count($unit)]} {
    set unit top
  }
  incr count($unit)
  incr total
  set master [get_property $cell ref_name]
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[string match fake* $master]} {
    incr macros
  }
}

set report [open $out_dir/tdma_units.txt w]
puts $report [format "%-12s %8s" unit cells]
foreach unit [concat $units top] {
  puts $report [format "%-12s %8d" $unit $count($unit)]
}
puts $report [format "%-12s %8d" total $total]
puts $report [format "%-12s %8d  %.1f%%" slvt $slvt [expr {100.0 * $slvt / $total}]]
puts $report [format "%-12s %8d" macros $macros]
close $report

# A macro whose outputs nothing reads is dropped, which shrinks the design.
if {$macros != 24} {
  error "the netlist holds $macros macros, not 24"
}
