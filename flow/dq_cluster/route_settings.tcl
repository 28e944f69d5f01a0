# ============================================================================
# route_settings.tcl : partition settings from the clock tree on
# ============================================================================

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin        10
set hold_margin         12
set rc_scale_global_route 1.18

# Moves of each repair after global route
set repair_iterations   200

# Hold repair after the tree: a pass over 1,009 endpoints took about 6
# minutes on C-RT-E's tree stage, so it runs in full.
set hold_repair         1
set hold_delay_cells    {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_cell_padding   1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each payload macro's clock pins get a buffer of their own, fed from the
# net above their nearest leaf. On C-RT-E's tree the leaf, loaded by the
# macro pins, put the macro 113 ps after the lane registers that write it,
# and the write data missed hold by 115 ps against the macro's 50 ps hold
# time at FF. Hanging the pins on the upper net itself (first try of C-RT-F)
# loaded it to 129 fF and 157 ps of slew.
set macro_clock_buffer  BUFx4_ASAP7_75t_L
set clock_gate_cell     ICGx2_ASAP7_75t_L
set balance_buffer      BUFx4_ASAP7_75t_L
set balance_wide_buffer BUFx8_ASAP7_75t_L
set balance_tolerance   5.0
set macro_clock_lead    40.0
# A leaf buffer further than this from the centre of its registers is moved
# there (move_far_leaf_buffers).
set leaf_buffer_reach   25.0

# ----------------------------------------------------------------------------
# Routing stages
# ----------------------------------------------------------------------------
set layer_adjustment    0.10
# C-RT-F's router fell from 34,469 markers to 582 in nine iterations and
# then worked on one dense patch; the cap keeps a stalled route bounded.
set router_iterations   24
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
