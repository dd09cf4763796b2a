# ===========================================================================
# free_scan_enable.tcl    scan_en seen by the layout's repairs
# ===========================================================================

# The functional constraints hold scan_en at 0, which leaves its tree a
# constant net that repair neither times nor buffers: routed, ten of its
# pins had 0.42 to 0.45 ns of slew against the 0.32 ns limit (sign-off of
# the layouts of 2d5f516). The layout's repairs therefore see it free. Its
# paths are false here because scan_en is static in the functional mode,
# and sign-off times them in scan shift.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
