# ===========================================================================
# pdn.tcl    supply grid: rails, macro straps, M8 and M9 mesh
# ===========================================================================

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The mesh on M8 and M9 is fed through the M9 straps, which are the block's
# supply pins. M5 to M7 carry signals too. With M6 at 10.8 um and M7 at
# 21.6 um, the regfile macros dropped 12% and cells beside the staging stacks
# 6%, mostly along the thin M5 and M6 straps, so M6 and M7 now stand twice
# as dense.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Strap offsets count from the die's corner, not the core's, so that the
# straps, their track alignment and the bump points of the sign-off settings
# stay put when the core margin changes.
proc strap_offset {from_die} {
  return [expr {$from_die - $::env(FP_CORE_MARGIN)}]
}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset [strap_offset 1.380]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset [strap_offset 1.593]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset [strap_offset 3.080]
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.4  -offset [strap_offset 3.080]
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.4  -offset [strap_offset 3.080]

# Cut pitches keep the generated via arrays inside the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their whole width. Dense M5
# straps, nearly twice as wide as the core's, cross every bar and meet the
# core grid's M6 straps above. The macro grid stops at the macro's edge, so
# that its vias never meet the core grid's.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY MX R180} -halo {0 0 0 0}

add_pdn_stripe -grid macro -layer M5 -width 0.216 -spacing 0.096 -pitch 1.35 -offset 0.6

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
