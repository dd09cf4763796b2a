# ===========================================================================
# free_scan_enable.tcl    scan_en seen by the layout's repairs
# ===========================================================================

# The functional constraints hold scan_en at 0, which leaves its tree a
# constant net that repair neither times nor buffers for slew. The layout's
# repairs therefore see it free, with its paths false because scan_en is
# static in the functional mode. The scan-shift constraints time those paths
# on the port's 4 ns budget.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
