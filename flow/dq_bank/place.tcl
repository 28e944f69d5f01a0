# ============================================================================
# place.tcl : placement and repair of the dq_bank top level
# ============================================================================
source $::env(PROJECT_DIR)/flow/dq_bank/setup.tcl
source $::env(PROJECT_DIR)/flow/common/stage.tcl
source $::env(PROJECT_DIR)/flow/common/scan.tcl
read_db $::env(STAGE_DIR)/5_pdn.odb
read_constraints $::env(PROJECT_DIR)/flow/dq_bank/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# buffer_ports skips scan_mode, which the mode constraints hold by case
# analysis, and the port's driving cell then drove its seven loads across
# the die with 753 ps of slew (B-RT-G).
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# ren_ready and every ins_ck_valid are ANDed with the core reset
# synchronizer's output, whose net also feeds the reset register and the
# partitions' reset gates. Before placement buffers that net, the
# port gates get a buffer of their own on it, so that their port budgets
# are not spent in its tree. Each gate is found behind its port buffer, and
# its reset input is the one with the most loads.
proc signal_inputs {iterm} {
  set inputs {}
  foreach input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal]} {
      lappend inputs $input
    }
  }
  return $inputs
}

set block [ord::get_db_block]
set reset_loads [dict create]
foreach port [get_ports {ren_ready ins_c*_valid[*]}] {
  set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
  while {[llength [signal_inputs $driver]] == 1} {
    set driver [[[lindex [signal_inputs $driver] 0] getNet] getFirstOutput]
  }
  set reset ""
  foreach input [signal_inputs $driver] {
    if {$reset eq "" || [[$input getNet] getITermCount] > [[$reset getNet] getITermCount]} {
      set reset $input
    }
  }
  dict lappend reset_loads [[$reset getNet] getName] [get_pins [[$reset getInst] getName]/[[$reset getMTerm] getName]]
}
set index 0
dict for {net pins} $reset_loads {
  if {[llength [get_pins -of_objects [get_nets $net]]] <= [llength $pins] + 1} continue
  insert_buffer -net $net -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_R \
    -buffer_name port_reset_buffer$index -net_name port_reset$index
  incr index
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Synthesis leaves one tie-high and one tie-low cell for the whole top, and
# the tie-high net alone reached 522 pins across the die, with a slew of
# 10.7 ns at the reset synchronizer (B-RT-F). Each load gets a tie cell of
# its own next to it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
}

# scan_en reaches every scan flop and clock gate. The buffering inside
# timing-driven placement stops on a net of that fanout (RSZ-2008), so the
# net is held out of it and repair_design buffers it afterwards.
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [get_nets [[[$scan_enable_buffer findITerm Y] getNet] getName]]
set_dont_touch $scan_enable_net

# The timing-driven rounds buffer the netlist only to weigh its nets, and
# the buffers are removed again (-keep_resize_below_overflow 0): repair
# after placement buffers the legal placement. Every placement from B-RT-M
# to B-RT-W kept the buffers of both rounds, and after the second (at 19%
# overflow) the placer diverged and went back to that snapshot, so the
# legalizer moved cells three times as far (58,368 um against 19,910 um in
# B-RT-L) and piled them against the fences' edges, where the router's
# markers lay.
global_placement \
  -density     0.60 \
  -pad_left    1 \
  -pad_right   1 \
  -timing_driven \
  -keep_resize_below_overflow 0
unset_dont_touch $scan_enable_net

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Four chains on clk and one on pclk, each stitched by location. The stitch
# numbers its chain buffers and nets from 0 in every call, so they are
# renamed after the scan port that each chain serves.
proc rename_chain {from to} {
  set block [ord::get_db_block]
  [$block findInst scan_chain${from}_buffer] rename scan_chain${to}_buffer
  [$block findNet scan_chain${from}_out] rename scan_chain${to}_out
}

set apb_flops [dict create]
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_chain {}
set apb_chain  {}
foreach inst [scan_flops] {
  if {[dict exists $apb_flops [$inst getName]]} {
    lappend apb_chain $inst
  } else {
    lappend core_chain $inst
  }
}

stitch_scan_chains $core_chain \
  {scan_in[16] scan_in[17] scan_in[18] scan_in[19]} \
  {scan_out[16] scan_out[17] scan_out[18] scan_out[19]} \
  BUFx2_ASAP7_75t_L
foreach chain {3 2 1 0} {
  rename_chain $chain [expr {$chain + 16}]
}

stitch_scan_chains $apb_chain {scan_in[20]} {scan_out[20]} BUFx2_ASAP7_75t_L
rename_chain 0 20
global_connect

# ----------------------------------------------------------------------------
# Supply pins and constrained endpoints
# ----------------------------------------------------------------------------
# Only func is judged here. In shift every clock gate has SE held at 1, so
# OpenSTA leaves its registers unclocked. Sign-off times shift.
check_supply_pins
if {![check_setup -verbose]} {
  utl::error FLW 20 "func mode has unconstrained endpoints or other check_setup findings"
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# repair_design buffers the reset net as a whole, with the port gates'
# buffers among its loads, so they can end deep in its tree: in B-RT-X the
# path from the reset synchronizer to ins_c3_valid[3] passed eight buffers
# and the root inverter before port_reset_buffer and missed by 181.2 ps at
# the repair stage after the tree.
# Each port reset buffer is put back on the net that its chain of
# repeaters starts from. That net's driver, the reset tree's root inverter,
# drives thousands of loads before repair, and global placement left it at
# (23.2, 22.1) um, 170 um from the synchronizer that feeds it, so the path
# ran south and back (B-RT-Z, -137.1 ps at the repair stage). A root
# with a single input is moved beside the first cell ahead of it that is not
# a buffer, and fed by that cell directly: with the root moved alone, the
# path still passed four buffers of that cell's own net before the root
# (B-RT-AA, -68.8 ps at placement).
proc hoist_port_reset_buffers {} {
  set hoisted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match port_reset_buffer* [$inst getName]]} continue
    set input [lindex [signal_inputs [$inst getFirstOutput]] 0]
    set net [$input getNet]
    set levels 0
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[lindex [signal_inputs $driver] 0] getNet]
      incr levels
    }
    if {$levels > 0} {
      $input disconnect
      $input connect $net
      incr hoisted
    }
    puts [format "port reset buffer %s: %d repeaters skipped, on %s" [$inst getName] $levels [$net getName]]
    set root [$net getFirstOutput]
    if {$root eq "NULL" || [llength [signal_inputs $root]] != 1} continue
    set feed [[[lindex [signal_inputs $root] 0] getNet] getFirstOutput]
    while {$feed ne "NULL" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
      set feed [[[lindex [signal_inputs $feed] 0] getNet] getFirstOutput]
    }
    if {$feed eq "NULL"} continue
    lassign [[$root getInst] getLocation] x0 y0
    lassign [[$feed getInst] getLocation] x y
    [$root getInst] setLocation $x $y
    set root_input [lindex [signal_inputs $root] 0]
    if {[[$root_input getNet] getFirstOutput] ne $feed} {
      $root_input disconnect
      $root_input connect [$feed getNet]
    }
    puts [format "reset root %s moved %.1f um to %s" [[$root getInst] getName] \
      [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] [[$feed getInst] getName]]
  }
  puts [format "figure %-14s %d" port_reset_hoisted $hoisted]
}
hoist_port_reset_buffers

# ----------------------------------------------------------------------------
# Legalization and timing repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 50 -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 \
  -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/6_place.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -fields {fanout capacitance slew} -format full_clock_expanded -digits 1 > $reports/6_place.hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
  -format end > $reports/6_place.endpoints.rpt

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
foreach {name value} [list \
  cells          $cells \
  cell_area_um2  [format %.1f $cell_area] \
  setup_wns_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]] \
  setup_tns_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]] \
  hold_wns_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]] {
  puts [format "figure %-14s %s" $name $value]
}

write_db $::env(STAGE_DIR)/6_place.odb
