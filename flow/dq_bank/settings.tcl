# ============================================================================
# settings.tcl : clock tree and routing settings of the dq_bank top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set macro_master        fakeregfile_128x64
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin        10
set hold_margin         12
set repair_iterations   0

# ----------------------------------------------------------------------------
# Routing stages
# ----------------------------------------------------------------------------
set layer_adjustment    0.10
# The first pass stops the detailed router at iteration 6, its seventh
# pass. Each pass took 16 to 26 minutes in B-RT-C, and three quarters of
# the markers after the second lay within 40 um of the west edge, among
# the input registers (two passes on B-RT-C's global route, recorded with
# B-RT-D).
set router_iterations   6
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
