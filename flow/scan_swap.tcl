# ===========================================================================
# scan_swap.tcl    plain flops replaced by scan flops
# ===========================================================================

# Every rising-edge flop with QN becomes SDFH of the same drive and Vt, and
# keeps its name. SE and SI stay open until scan_stitch.tcl joins the chains
# after global placement. The reset synchronizers' flops have an
# asynchronous set and no scan twin, so they stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFLQN|DFFHQ)x([0-9])_ASAP7_75t_(R|L|SL)$} $name -> kind drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      incr kept($name)
    }
    continue
  }
  if {$kind eq "DFFHQ"} {
    error "scan_swap: [$inst getName] is $name, which has no scan twin with Q"
  }
  set scan_kind [expr {$kind eq "DFFHQN" ? "SDFH" : "SDFL"}]
  set scan_master [$db findMaster "${scan_kind}x${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no ${scan_kind}x${drive} for [$inst getName]"
  }

  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${inst_name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

# Timing exceptions on the replaced flops' pins went with the old instances,
# so the stage's constraints are read again onto the new ones.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

puts "scan_swap: $swapped flops replaced by scan flops"
foreach name [lsort [array names kept]] {
  puts "scan_swap: kept $kept($name) of $name"
}
