# ===========================================================================
# tdma_shift.sdc    scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester runs both clocks at 100 MHz in shift.
create_clock -name dma_clk    -period 10000 [get_ports dma_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 60 [get_clocks {dma_clk fabric_clk}]
set_clock_uncertainty -hold  10 [get_clocks {dma_clk fabric_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan shift with test mode on, so the reset pins bypass the synchronizers
# and every clock gate is held open. scan_en is left free on its port budget
# below, so its tree to the scan-enable pins, and with it the step from shift
# to capture, is timed here and in no other mode.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file views are typical only, so their arcs carry 10%
# on each side in place of the cells' 5%.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set dma_outside    [at_mean_arrival dma_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Every data, scan and reset port, on the clock of its domain
set fabric_in  [get_ports -filter "direction == input"  {ahb_* scan_in[0] fabric_rst_n}]
set fabric_out [get_ports -filter "direction == output" {ahb_* irq scan_out[0]}]
set dma_in     [get_ports -filter "direction == input"  {spw_* spr_* axi_* ats_* prq_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode dma_rst_n}]
set dma_out    [get_ports -filter "direction == output" {spw_* spr_* axi_* ats_* prq_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$fabric_outside -max 4000 $fabric_in
set_input_delay  {*}$fabric_outside -min 0    $fabric_in
set_output_delay {*}$fabric_outside -max 4000 $fabric_out
set_output_delay {*}$fabric_outside -min 0    $fabric_out
set_input_delay  {*}$dma_outside    -max 4000 $dma_in
set_input_delay  {*}$dma_outside    -min 0    $dma_in
set_output_delay {*}$dma_outside    -max 4000 $dma_out
set_output_delay {*}$dma_outside    -min 0    $dma_out

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# Data pins of the synchronizer first stages that a clock captures
proc sync_first_stages {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    if {[string match *sync_meta* $name] && ![string match *u_resets* $name]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no synchronizer first stage is clocked by $clock"
  }
  return $pins
}

# A first stage takes the other domain's signal, which has no phase relation
# to its clock. The path from the other domain's registers is held to 1 ns,
# the functional DMA period, so that the second stage sees a settled value,
# and it has no hold check. The bound starts at registers, not at the clock:
# in test mode the reset pins reach the first stages' resets through the
# bypass, and those paths keep their 4 ns port budget in a 10 ns cycle.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock fabric_clk] -to [sync_first_stages dma_clk]
set_false_path -hold -from [all_registers -clock fabric_clk] -to [sync_first_stages dma_clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock dma_clk] -to [sync_first_stages fabric_clk]
set_false_path -hold -from [all_registers -clock dma_clk] -to [sync_first_stages fabric_clk]

# Held words of the submission and completion handshakes. Each is written
# before its request toggles and is read only after the toggle has passed a
# synchronizer, so it is stable when read. Its paths get the bound of a first
# stage and no hold check.
set fabric_held [get_cells {u_frontend/hold_id* u_frontend/hold_word*}]
set dma_held    [get_cells {u_frontend/cpl_hold*}]
set_max_delay 1000 -ignore_clock_latency -from $fabric_held -to [get_clocks dma_clk]
set_false_path -hold -from $fabric_held -to [get_clocks dma_clk]
set_max_delay 1000 -ignore_clock_latency -from $dma_held -to [get_clocks fabric_clk]
set_false_path -hold -from $dma_held -to [get_clocks fabric_clk]
