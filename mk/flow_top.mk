# ============================================================================
# flow_top.mk : implementation targets of the dq_bank top level
# ============================================================================
BANK_DIR       = $(BUILD)/dq_bank
BANK_OUTLINE  ?= full
BANK_STAGES    = $(BANK_DIR)/$(BANK_OUTLINE)
BANK_STAMPS    = $(BANK_STAGES)/stamps
BANK_ORFS      = $(abspath $(BANK_DIR))/orfs
BANK_CONFIG    = $(abspath flow/dq_bank/config.mk)
BANK_THREADS  ?= 8
CLUSTER_VIEWS ?= $(abspath $(BUILD)/dq_cluster/views)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
BANK_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

BANK_ORFS_MAKE = $(MAKE) --no-print-directory -C $(BANK_ORFS) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(BANK_CONFIG) \
                 WORK_HOME=$(BANK_ORFS) \
                 NUM_CORES=$(BANK_THREADS) \
                 CLUSTER_VIEWS=$(CLUSTER_VIEWS) \
                 DONT_USE_CELLS="$(BANK_DONT_USE)"

# bank_run: Tcl script, log name, further variables. The script runs in
# openroad with the ORFS settings of the top in its environment, and with
# those that the shared stage procedures read.
define bank_run
	mkdir -p $(BANK_STAGES)/logs $(BANK_ORFS)
	$(BANK_ORFS_MAKE) run \
	  BANK_DIR=$(abspath $(BANK_DIR)) \
	  STAGE_DIR=$(abspath $(BANK_STAGES)) \
	  PROJECT_DIR=$(CURDIR) \
	  FLOW_DIR=$(abspath $(BANK_STAGES)) \
	  FLOW_DESIGN=dq_bank \
	  FLOW_OUTLINE=$(BANK_OUTLINE) \
	  FLOW_THREADS=$(BANK_THREADS) \
	  FLOW_VT="LVT RVT SLVT" \
	  FLOW_MACROS=fakeregfile_128x64 \
	  RUN_LOG_NAME_STEM=$(2) \
	  RUN_SCRIPT=$(CURDIR)/$(1) $(3) > $(BANK_STAGES)/logs/$(2).log 2>&1; \
	  status=$$?; grep -E '^(figure|PASS|FAIL|[0-9]+ passed|\[ERROR)' $(BANK_STAGES)/logs/$(2).log; exit $$status
endef

BANK_RTL       = rtl/dq_sync.sv rtl/dq_reset_sync.sv rtl/dq_clock_gate.sv rtl/dq_sram_128x64.sv \
                 rtl/dq_group_buffer.sv rtl/dq_head_queue.sv rtl/dq_steering.sv rtl/dq_crossbar.sv \
                 rtl/dq_occupancy.sv rtl/dq_bridge_apb.sv rtl/dq_bridge_core.sv rtl/dq_apb.sv \
                 rtl/dq_bank_registers.sv rtl/dq_bank.sv
BANK_VIEWS     = $(CLUSTER_VIEWS)/dq_cluster.lef $(CLUSTER_VIEWS)/dq_cluster_slow.lib \
                 $(CLUSTER_VIEWS)/dq_cluster_fast.lib
BANK_SCRIPTS   = flow/dq_bank/setup.tcl flow/dq_bank/flow.sdc constraints/dq_bank_func.sdc
BANK_EARLY     = flow/dq_bank/config.mk flow/common/stage.tcl flow/common/platform.tcl $(BANK_SCRIPTS)
BANK_LATE      = flow/dq_bank/open.tcl flow/dq_bank/settings.tcl $(BANK_EARLY)

.PHONY: bank-synth bank-floorplan bank-pins bank-scan bank-pdn bank-place bank-tree bank-cts bank-grt bank-reroot bank-markers \
        bank-route bank-eco bank-final bank-gds bank-check clean-bank

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
bank-synth: $(BANK_DIR)/1_synth.v

# The partition is a black box to synthesis and to the floorplan, whose
# ports and size do not move when its views are written again. The views are
# read for timing from the clock tree on, so that stage depends on them.
BANK_SETTINGS = BANK_THREADS=$(BANK_THREADS) BANK_OUTLINE=$(BANK_OUTLINE) $(FLOW_HOME)

$(BANK_DIR)/stamps/1_synth: FORCE
	$(call stamp,$(BANK_RTL) flow/dq_bank/config.mk constraints/dq_bank_func.sdc flow/common/orfs.mk,$(FLOW_HOME))

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/stamps/1_synth | $(BANK_VIEWS)
	mkdir -p $(BANK_ORFS) $(BANK_DIR)/reports
	$(BANK_ORFS_MAKE) BANK_VERILOG="$(abspath $(BANK_RTL))" clean_synth synth \
	  > $(BANK_DIR)/1_synth.log 2>&1 || (tail -40 $(BANK_DIR)/1_synth.log; exit 1)
	cp $(BANK_ORFS)/results/asap7/dq_bank/base/1_2_yosys.v $@
	cp $(BANK_ORFS)/reports/asap7/dq_bank/base/synth_stat.txt $(BANK_DIR)/reports/1_synth.stat
	grep -E 'Chip area|cells$$' $(BANK_DIR)/reports/1_synth.stat | head -4

# ----------------------------------------------------------------------------
# Frozen inputs of the ceded outline
# ----------------------------------------------------------------------------
# The ceded outline is built from the full outline's netlist and the
# partition's views and GDS exactly as they stand. Its stages depend on a
# stamp of those files instead of on the rules that make them, so that
# building it never synthesizes the top or rebuilds the partition, whatever
# the dates of the RTL and scripts. A missing file stops the build.
BANK_FROZEN_FILES = $(BANK_DIR)/1_synth.v $(BANK_VIEWS) $(CLUSTER_VIEWS)/dq_cluster_typical.lib \
                    $(BUILD)/dq_cluster/final.gds

BANK_PIN_CHECK    = scripts/compare_pins.tcl

ifeq ($(BANK_OUTLINE),full)
BANK_SYNTH_INPUT     = $(BANK_DIR)/1_synth.v
BANK_PARTITION_INPUT = $(BANK_VIEWS)
BANK_PARTITION_GDS   = $(BUILD)/dq_cluster/final.gds
else ifeq ($(BANK_OUTLINE),ceded)
BANK_SYNTH_INPUT     = $(BANK_STAGES)/stamps/frozen
BANK_PARTITION_INPUT = $(BANK_STAGES)/stamps/frozen
BANK_PARTITION_GDS   = $(BANK_STAGES)/stamps/frozen
else
$(error BANK_OUTLINE is $(BANK_OUTLINE), expected full or ceded)
endif

$(BANK_STAGES)/stamps/frozen: FORCE
	@for file in $(BANK_FROZEN_FILES); do \
	  if [ ! -s $$file ]; then echo "$$file is missing: build the full outline first"; exit 1; fi; \
	done
	$(call stamp,$(BANK_FROZEN_FILES),)

# ----------------------------------------------------------------------------
# Own stages, one database each
# ----------------------------------------------------------------------------
bank-floorplan: $(BANK_STAGES)/2_floorplan.odb
bank-pins:      $(BANK_STAGES)/3_pins.odb
bank-scan:      $(BANK_STAGES)/4_scan.odb
bank-pdn:       $(BANK_STAGES)/5_pdn.odb
bank-place:     $(BANK_STAGES)/6_place.odb

$(BANK_STAMPS)/2_floorplan: FORCE
	$(call stamp,flow/dq_bank/floorplan.tcl $(BANK_EARLY),$(BANK_SETTINGS))

$(BANK_STAGES)/2_floorplan.odb: $(BANK_SYNTH_INPUT) $(BANK_STAMPS)/2_floorplan
	$(call bank_run,flow/dq_bank/floorplan.tcl,2_floorplan)

# The ceded outline's pins are held to the full outline's as soon as they
# are placed. The reference database is read as it stands and never built
# from here, and a missing one fails the stage.
$(BANK_STAMPS)/3_pins: FORCE
	$(call stamp,flow/dq_bank/pins.tcl $(BANK_EARLY),$(BANK_SETTINGS))

$(BANK_STAGES)/3_pins.odb: $(BANK_STAGES)/2_floorplan.odb $(BANK_STAMPS)/3_pins
	$(call bank_run,flow/dq_bank/pins.tcl,3_pins)
ifeq ($(BANK_OUTLINE),ceded)
	( $(call compare_pins,$(BANK_DIR)/full/3_pins.odb,$@,$(BANK_STAGES)/logs/3_pins_compare.log) ) \
	  || (rm -f $@; exit 1)
endif

$(BANK_STAMPS)/4_scan: FORCE
	$(call stamp,flow/dq_bank/scan.tcl flow/common/scan.tcl $(BANK_EARLY),$(BANK_SETTINGS))

$(BANK_STAGES)/4_scan.odb: $(BANK_STAGES)/3_pins.odb $(BANK_STAMPS)/4_scan
	$(call bank_run,flow/dq_bank/scan.tcl,4_scan)

$(BANK_STAMPS)/5_pdn: FORCE
	$(call stamp,flow/dq_bank/pdn.tcl $(BANK_EARLY),$(BANK_SETTINGS))

$(BANK_STAGES)/5_pdn.odb: $(BANK_STAGES)/4_scan.odb $(BANK_STAMPS)/5_pdn
	$(call bank_run,flow/dq_bank/pdn.tcl,5_pdn)

$(BANK_STAMPS)/6_place: FORCE
	$(call stamp,flow/dq_bank/place.tcl flow/common/scan.tcl $(BANK_EARLY),$(BANK_SETTINGS))

$(BANK_STAGES)/6_place.odb: $(BANK_STAGES)/5_pdn.odb $(BANK_STAMPS)/6_place
	$(call bank_run,flow/dq_bank/place.tcl,6_place)

# ----------------------------------------------------------------------------
# Clock trees and routing
# ----------------------------------------------------------------------------
bank-tree:      $(BANK_STAGES)/7_1_tree.odb
bank-cts:       $(BANK_STAGES)/7_cts.odb
bank-grt:       $(BANK_STAGES)/8_1_grt.odb
bank-route:     $(BANK_STAGES)/8_route.odb
bank-eco:       $(BANK_STAGES)/8_2_eco.odb
bank-reroot:    $(BANK_STAGES)/8_2_reroot.odb
bank-markers:   $(BANK_STAGES)/8_2_markers.odb
bank-final:     $(BANK_STAGES)/final.odb
bank-gds:       $(BANK_STAGES)/final.gds

$(BANK_STAMPS)/7_1_tree: FORCE
	$(call stamp,flow/dq_bank/tree.tcl flow/common/tree.tcl flow/dq_bank/macro_clocks.tcl $(BANK_LATE) $(BANK_PARTITION_INPUT),$(BANK_SETTINGS))

$(BANK_STAGES)/7_1_tree.odb: $(BANK_STAGES)/6_place.odb $(BANK_STAMPS)/7_1_tree
	$(call bank_run,flow/dq_bank/tree.tcl,7_1_tree)

$(BANK_STAMPS)/7_cts: FORCE
	$(call stamp,flow/dq_bank/cts.tcl flow/dq_bank/ports.tcl flow/common/repair.tcl flow/common/tree.tcl flow/dq_bank/macro_clocks.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/7_cts.odb: $(BANK_STAGES)/7_1_tree.odb $(BANK_STAMPS)/7_cts
	$(call bank_run,flow/dq_bank/cts.tcl,7_cts)

$(BANK_STAMPS)/8_1_grt: FORCE
	$(call stamp,flow/dq_bank/grt.tcl flow/dq_bank/ports.tcl flow/common/route.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/8_1_grt.odb: $(BANK_STAGES)/7_cts.odb $(BANK_STAMPS)/8_1_grt
	$(call bank_run,flow/dq_bank/grt.tcl,8_1_grt)

$(BANK_STAMPS)/8_route: FORCE
	$(call stamp,flow/dq_bank/route.tcl flow/common/route.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/8_route.odb: $(BANK_STAGES)/8_1_grt.odb $(BANK_STAMPS)/8_route
	$(call bank_run,flow/dq_bank/route.tcl,8_route)

# The repair round on the routed database mends the slew and hold misses
# that extraction shows, and routes the design again.
$(BANK_STAMPS)/8_2_eco: FORCE
	$(call stamp,flow/dq_bank/eco.tcl flow/dq_bank/ports.tcl flow/common/eco.tcl flow/common/route.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/8_2_eco.odb: $(BANK_STAGES)/8_route.odb $(BANK_STAMPS)/8_2_eco
	$(call bank_run,flow/dq_bank/eco.tcl,8_2_eco)

# Inverters on failing paths that lie far from their trees' loads are
# moved to them and their trees buffered again, on the repair stage's route.
$(BANK_STAMPS)/8_2_reroot: FORCE
	$(call stamp,flow/dq_bank/reroot.tcl flow/dq_bank/ports.tcl flow/common/eco.tcl flow/common/route.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/8_2_reroot.odb: $(BANK_STAGES)/8_2_eco.odb $(BANK_STAMPS)/8_2_reroot
	$(call bank_run,flow/dq_bank/reroot.tcl,8_2_reroot)

# The pins over their slew limit on the extraction of the re-root stage's
# route, listed in a session of their own.
$(BANK_STAMPS)/8_2_slew: FORCE
	$(call stamp,flow/dq_bank/slew.tcl flow/common/eco.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/8_2_slew.txt: $(BANK_STAGES)/8_2_reroot.odb $(BANK_STAMPS)/8_2_slew
	$(call bank_run,flow/dq_bank/slew.tcl,8_2_slew)

# Those pins get buffers and the cells at the re-root stage's last markers
# move; only their nets are routed again.
$(BANK_STAMPS)/8_2_markers: FORCE
	$(call stamp,flow/dq_bank/markers.tcl flow/common/route.tcl flow/common/eco.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/8_2_markers.odb: $(BANK_STAGES)/8_2_reroot.odb $(BANK_STAGES)/8_2_slew.txt $(BANK_STAMPS)/8_2_markers
	$(call bank_run,flow/dq_bank/markers.tcl,8_2_markers)

# The threshold swaps of the final stage are chosen on the extraction of
# the finished route, in a session of their own.
$(BANK_STAMPS)/8_3_swaps: FORCE
	$(call stamp,flow/dq_bank/swap.tcl flow/dq_bank/swap_list.tcl flow/common/route.tcl flow/common/eco.tcl flow/common/repair.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/8_3_swaps.txt: $(BANK_STAGES)/8_2_markers.odb $(BANK_STAMPS)/8_3_swaps
	$(call bank_run,flow/dq_bank/swap.tcl,8_3_swaps)

$(BANK_STAMPS)/9_final: FORCE
	$(call stamp,flow/dq_bank/final.tcl flow/dq_bank/swap_list.tcl flow/common/route.tcl $(BANK_LATE),$(BANK_SETTINGS))

$(BANK_STAGES)/final.odb: $(BANK_STAGES)/8_2_markers.odb $(BANK_STAGES)/8_3_swaps.txt $(BANK_STAMPS)/9_final
	$(call bank_run,flow/dq_bank/final.tcl,9_final)

$(BANK_STAGES)/final.def: $(BANK_STAGES)/final.odb

$(BANK_STAGES)/final.gds: $(BANK_STAGES)/final.def $(BANK_STAGES)/final.odb $(BANK_PARTITION_GDS)
	$(call stream_gds,$(abspath $<),dq_bank,$(PLATFORM_DIR_ASAP7)/lef/fakeregfile_128x64.lef $(CLUSTER_VIEWS)/dq_cluster.lef,$(abspath $(BUILD)/dq_cluster/final.gds))

# ----------------------------------------------------------------------------
# Pin comparison of the two outlines
# ----------------------------------------------------------------------------
# bank-compare-pins reads the final databases as they stand. The DEF files
# in tests/cases hold a few pins of each edge, once as the ceded outline
# places them and once with a west pin moved by one track, which the
# comparison must reject.
BANK_COMPARE_STAGE     ?= final
BANK_COMPARE_REFERENCE ?= $(BANK_DIR)/full/$(BANK_COMPARE_STAGE).odb
BANK_COMPARE_REVISION  ?= $(BANK_DIR)/ceded/$(BANK_COMPARE_STAGE).odb

# compare_pins: reference layout, revised layout, log
define compare_pins
	COMPARE_REFERENCE=$(1) COMPARE_REVISION=$(2) \
	COMPARE_TECH_LEF=$(PLATFORM_DIR_ASAP7)/lef/asap7_tech_1x_201209.lef \
	  openroad -no_init -exit $(BANK_PIN_CHECK) > $(3) 2>&1; \
	  status=$$?; grep -E '^(die|differ|pins|PASS|FAIL|\[ERROR)' $(3) | head -24; \
	  if [ $$status -eq 0 ] && ! grep -q '^PASS compare_pins' $(3); then status=1; fi; exit $$status
endef

.PHONY: bank-compare-pins bank-compare-pins-cases

bank-compare-pins:
	mkdir -p $(BANK_DIR)/compare
	$(call compare_pins,$(BANK_COMPARE_REFERENCE),$(BANK_COMPARE_REVISION),$(BANK_DIR)/compare/pins.log)

bank-compare-pins-cases:
	mkdir -p $(BANK_DIR)/compare
	$(call compare_pins,tests/cases/pins_full.def,tests/cases/pins_ceded.def,$(BANK_DIR)/compare/cases_match.log)
	! ( $(call compare_pins,tests/cases/pins_full.def,tests/cases/pins_ceded_moved.def,$(BANK_DIR)/compare/cases_moved.log) )
	grep -q '^differ ren_uop\[0\]: ' $(BANK_DIR)/compare/cases_moved.log

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
BANK_CHECK_ODB ?= $(BANK_STAGES)/6_place.odb

bank-check: $(BANK_CHECK_ODB) scripts/check_bank_floorplan.tcl
	$(call bank_run,scripts/check_bank_floorplan.tcl,check_bank_floorplan,BANK_ODB=$(abspath $<))

clean-bank:
	rm -rf $(BANK_DIR)
