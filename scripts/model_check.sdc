# ============================================================================
# model_check.sdc : partition against its timing model, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_propagated_clock [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Boundary drive and load
# ----------------------------------------------------------------------------
# Drive and load are those of the partition's sign-off. Both sides see the
# same driver, so that its slew into the partition is part of the figure.
# MODEL_CHECK_DRIVER and MODEL_CHECK_LOAD_FF set others, for a check of a
# calibrated model away from the drive and load it was calibrated at.
set model_check_driver BUFx2_ASAP7_75t_R
set model_check_load   10
if {[info exists ::env(MODEL_CHECK_DRIVER)]} {
  set model_check_driver $::env(MODEL_CHECK_DRIVER)
}
if {[info exists ::env(MODEL_CHECK_LOAD_FF)]} {
  set model_check_load $::env(MODEL_CHECK_LOAD_FF)
}
set_driving_cell -lib_cell $model_check_driver -pin Y [all_inputs]
set_load $model_check_load [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
# The top derates the model's delay arcs as it derates its own cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The payload macro has only a typical view, so it gets 10% each way. The
# model session has no such cell, and an empty list would derate every cell.
set payload_macros [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $payload_macros] > 0} {
  set_timing_derate -early 0.90 -cell_delay $payload_macros
  set_timing_derate -late  1.10 -cell_delay $payload_macros
}

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
# Every port counts from the clock port with no delay of its own. The model
# has no registers to take a mean clock arrival from, so the slack at each
# port is the partition's own figure on both sides.
set_input_delay  0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
