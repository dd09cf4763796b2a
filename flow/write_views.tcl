# ===========================================================================
# write_views.tcl    DEF and netlist of one stage's database
# ===========================================================================

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# Taps have no function and no model, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(DEF_FILE)].v
