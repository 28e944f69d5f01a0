# ============================================================================
# settings.tcl : physical settings of the cluster partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 140 rows of 0.27 um give the 37.8 um slot of each partition in the column.
set core_utilization    0.50
set core_rows           140
set core_margin_x       1.08
set core_margin_y       1.08

# ----------------------------------------------------------------------------
# Payload macros
# ----------------------------------------------------------------------------
set macro_master        fakeregfile_64x64
set macro_orientation   R0
set macro_channel       14.04
set macro_east_strip    14.04
set macro_row_halo      1.08
set macro_pin_keepout   4.32

# In C-RT-E the placer spread the queue's logic evenly into the channels
# between the macros and over them, and 1,072 nets then crossed the first
# macro's west edge, where only M6 passes over the macro: all global-route
# overflow lay there. The macro region, from the first pin keep-out to the
# last macro's halo, takes cells up to this density only.
set macro_region_density 0.35

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_sides {
  west  {xbar_* pick_* stat_* cfg_* clk rst_n}
  east  {ins_* crd_*}
  south {scan_*}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_layer_bottom M2
set routing_layer_top    M6
set clock_layer_bottom   M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density   0.62
