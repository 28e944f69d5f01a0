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
set router_iterations   64
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
