# ===========================================================================
# scan_order.tcl    chain order read from another layout's chains
# ===========================================================================

# The B stepping takes the chains of the base layout flop for flop, so that
# both revisions hold one netlist. Each flop of the file must exist, sit in
# the domain of its chain, and every scan flop must be on a chain.
set domain_of {}
foreach item $fabric_flops {
  dict set domain_of [[lindex $item 0] getName] fabric
}
foreach item $dma_flops {
  dict set domain_of [[lindex $item 0] getName] dma
}

for {set chain 0} {$chain <= $dma_chains} {incr chain} {
  set chains($chain) {}
}
set placed 0
set file [open $::env(SCAN_CHAIN_ORDER)]
while {[gets $file line] >= 0} {
  if {![regexp {^([0-9]+) (\S+)$} $line -> chain name] || $chain > $dma_chains} {
    error "scan_order: unparsed line in $::env(SCAN_CHAIN_ORDER): $line"
  }
  if {![dict exists $domain_of $name]} {
    error "scan_order: $name is no scan flop of this netlist"
  }
  set domain [expr {$chain == 0 ? "fabric" : "dma"}]
  if {[dict get $domain_of $name] ne $domain} {
    error "scan_order: $name is on chain $chain but in the [dict get $domain_of $name] domain"
  }
  dict unset domain_of $name
  lappend chains($chain) [$block findInst $name]
  incr placed
}
close $file
if {[dict size $domain_of] > 0} {
  error "scan_order: [dict size $domain_of] scan flops are on no chain, [lindex [dict keys $domain_of] 0] first"
}
puts "scan_order: $placed flops in the order of $::env(SCAN_CHAIN_ORDER)"
