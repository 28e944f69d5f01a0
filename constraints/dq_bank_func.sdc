# ============================================================================
# dq_bank_func.sdc : functional mode constraints of the dispatch queue bank
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 1250  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The group-buffer macro has a typical view only, so it gets twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports ren_ready]
set_load 10 [get_ports {ins_c*_valid[*] ins_c*_age[*] ins_c*_uop[*]}]
set_load 6  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 4  [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Rename link, west edge
set rename_inputs [get_ports {ren_valid ren_count[*] ren_uop[*]}]
set_input_delay  {*}$core_edge -max 500 $rename_inputs
set_input_delay  {*}$core_edge -min 0   $rename_inputs
set_output_delay {*}$core_edge -max 500 [get_ports ren_ready]
set_output_delay {*}$core_edge -min 0   [get_ports ren_ready]

# Insert packets and credit returns, east edge
set insert_outputs [get_ports {ins_c*_valid[*] ins_c*_age[*] ins_c*_uop[*]}]
set_output_delay {*}$core_edge -max 625 $insert_outputs
set_output_delay {*}$core_edge -min 0   $insert_outputs
set_input_delay  {*}$core_edge -max 625 [get_ports {crd_c*_return[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {crd_c*_return[*]}]

# APB3 slave, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 5000 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Scan ports, south edge, bit 20 on the APB chain
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_in  [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$core_edge -max 250  $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 250  $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_input_delay  {*}$apb_edge  -max 2000 [get_ports {scan_in[20]}]
set_input_delay  {*}$apb_edge  -min 0    [get_ports {scan_in[20]}]
set_output_delay {*}$apb_edge  -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$apb_edge  -min 0    [get_ports {scan_out[20]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$apb_edge  0 [get_ports presetn]

# rst_n asserts asynchronously and reaches the reset registers, the
# partitions' reset gates and the ren_ready and ins_ck_valid port gates
# through the synchronizers' clear. Bound it to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]

# An asynchronous input has no reference edge for a hold check
set_false_path -hold -from [get_ports rst_n]

# presetn reaches the APB reset register, the synchronizer on clk and the
# apb_pready gate through its own synchronizer's clear. Bound it as rst_n,
# so that the reset register takes it at a known pclk edge.
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn]

# An asynchronous input has no reference edge for a hold check
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Configuration crosses on a request/acknowledge handshake with two-flop
# synchronizers, and the held data is stable for two core cycles before the
# synchronized request samples it. Bound each path to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# clk and pclk are unrelated, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status and acknowledgements cross back the same way. Bound each path to
# one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# clk and pclk are unrelated, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
