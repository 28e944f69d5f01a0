# ============================================================================
# settings.tcl : clock tree and routing settings of the dq_bank top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set macro_master        fakeregfile_128x64
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_gate_cell     ICGx2_ASAP7_75t_L
set partition_master    dq_cluster
set partition_clock_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer        BUFx12f_ASAP7_75t_L
set balance_buffer      BUFx4_ASAP7_75t_L
set balance_wide_buffer BUFx8_ASAP7_75t_L
set balance_tolerance   5.0
# A clock gate with at most this many registers drives them without a tree
# (collapse_small_gate_trees in tree.tcl).
set small_gate_sinks    4
set macro_clock_lead    40.0
# The crossbars' clock gate branches arrive this much after the balanced
# registers (delay_gate_branches in tree.tcl).
set crossbar_gate_pins  {g_crossbar*u_gate.u_icg/CLK}
set crossbar_clock_delay 25.0
# Each macro has a clock buffer of its own, and their driver is fed from a
# net of the tree within the reach, which arrives by the registers' mean less
# the lead, the branch's delay and the margin (hang_macro_clocks in
# tree.tcl). The branch took 166 to 190 ps at SS from the driver's input to
# the macro pins on B-RT-O's placement.
set macro_clock_buffer  BUFx12f_ASAP7_75t_L
set macro_clock_reach   60.0
set macro_clock_branch  180.0
set macro_clock_margin  30.0
# The macro write data of each rename input gets a buffer of its own beside
# the macro (split_macro_loads in ports.tcl).
set macro_write_buffer  BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set rc_scale_global_route 1.0
set setup_margin        10
set hold_margin         12
set vt_swap_slack       10.0
set slvt_budget_pct     25.0
set setup_repair_moves  600
# Moves of each repair after global route
set repair_iterations   200
# Hold is repaired after the tree in full, as in the partition: the HB
# delay cells, which the platform's *xp* pattern bars, are freed for it
# alone. The partition pads the new cells by a site on each side so that
# legalisation could spread them. B-RT-D, with no hold repair, ended at
# -303.2 ps at FF, mostly on the scan inputs of the head queue and group
# buffer. The padded legalization crashed at the top until the fences were
# put on whole sites.
set hold_repair         1
set hold_delay_cells    {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set hold_cell_padding   1

# ----------------------------------------------------------------------------
# Routing stages
# ----------------------------------------------------------------------------
set layer_adjustment    0.10
# The route stage gives the repair stage a routed design to extract, and
# the repair stage routes the whole design again on its own guides, so the
# route stage stops after its third pass (iteration 2). Its passes took 20
# to 30 minutes each on the top in B-RT-U and B-RT-X. The repair stage's
# route ends when no marker is left or after 30 passes; the partition's took
# 15 to 17.
set router_iterations   2
set eco_router_iterations 30
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
