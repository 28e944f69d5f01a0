# ============================================================================
# reset_sweep.mk : reset edge sweep on the top netlist with delays
# ============================================================================
RESET_SWEEP_REVISION          ?= full
RESET_SWEEP_NETLIST           ?= $(BUILD)/dq_bank/$(RESET_SWEEP_REVISION)/final.v
RESET_SWEEP_SPEF              ?= $(BUILD)/dq_bank/$(RESET_SWEEP_REVISION)/final.spef
RESET_SWEEP_PARTITION         ?=
RESET_SWEEP_LIBERTY           ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_SWEEP_PARTITION_LIBERTY ?= $(BUILD)/dq_cluster/views/dq_cluster_slow.lib
RESET_SWEEP_MACRO_LIBERTY     ?= $(RESET_SWEEP_LIBERTY)/fakeregfile_128x64.lib
RESET_SWEEP_OUT               ?= $(BUILD)/reset_sweep/$(RESET_SWEEP_REVISION)
RESET_SWEEP_JOBS              ?= 4
RESET_SWEEP_FLAGS             ?=

# The synthesized top with the partition's early views, until the routed
# netlists are there
RESET_SWEEP_SYNTH_NETLIST     ?= $(BUILD)/dq_bank/1_synth.v
RESET_SWEEP_EARLY_VIEWS       ?= $(BUILD)/dq_cluster/early_views

# The top as synthesized from the RTL before the reset registers, on which
# the sweep must fail
RESET_SWEEP_BAD_REVISION      ?= d5d6cc8
RESET_SWEEP_BAD_DIR            = $(BUILD)/reset_sweep/rtl_$(RESET_SWEEP_BAD_REVISION)
RESET_SWEEP_BAD_NETLIST       ?= $(RESET_SWEEP_BAD_DIR)/build/dq_bank/1_synth.v

reset_sweep_run = $(PYTHON) scripts/reset_sweep/reset_sweep.py \
  --liberty $(RESET_SWEEP_LIBERTY) --macro-liberty $(RESET_SWEEP_MACRO_LIBERTY) \
  --models models/fakeregfile_64x64.v --models models/fakeregfile_128x64.v \
  --jobs $(RESET_SWEEP_JOBS) $(if $(RESET_SWEEP_PARTITION),--partition $(RESET_SWEEP_PARTITION)) \
  $(RESET_SWEEP_FLAGS)

.PHONY: reset-sweep reset-sweep-synth reset-sweep-cases

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# The netlists are never built here. An empty RESET_SWEEP_SPEF runs the
# netlist without wire delays and with an ideal clock.
reset-sweep:
	$(reset_sweep_run) --netlist $(RESET_SWEEP_NETLIST) $(if $(RESET_SWEEP_SPEF),--spef $(RESET_SWEEP_SPEF)) \
	  --partition-liberty $(RESET_SWEEP_PARTITION_LIBERTY) --out $(RESET_SWEEP_OUT)

reset-sweep-synth:
	$(MAKE) --no-print-directory reset-sweep RESET_SWEEP_NETLIST=$(RESET_SWEEP_SYNTH_NETLIST) RESET_SWEEP_SPEF= \
	  RESET_SWEEP_PARTITION_LIBERTY=$(RESET_SWEEP_EARLY_VIEWS)/dq_cluster_slow.lib \
	  RESET_SWEEP_OUT=$(BUILD)/reset_sweep/synth

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each must fail in its own way. An SDF of another netlist (repair buffers
# that synthesis does not have) cannot be applied, and the top synthesized
# from the RTL before the reset registers has reset faults that the sweep
# must find. The second takes a synthesis and a whole sweep, so it runs
# outside CI.
.PHONY: reset-sweep-old-rtl

reset-sweep-cases:
	mkdir -p $(BUILD)/reset_sweep
	$(reset_sweep_run) --netlist $(RESET_SWEEP_SYNTH_NETLIST) --sdf tests/cases/reset_sweep_other_netlist.sdf \
	  --partition-liberty $(RESET_SWEEP_EARLY_VIEWS)/dq_cluster_slow.lib \
	  --out $(BUILD)/reset_sweep/other_sdf > $(BUILD)/reset_sweep/other_sdf.log 2>&1; \
	  status=$$?; tail -2 $(BUILD)/reset_sweep/other_sdf.log; \
	  test $$status -ne 0 && grep -q 'is not a cell of the netlist' $(BUILD)/reset_sweep/other_sdf.log

reset-sweep-old-rtl: $(RESET_SWEEP_BAD_NETLIST)
	mkdir -p $(BUILD)/reset_sweep
	$(reset_sweep_run) --netlist $(RESET_SWEEP_BAD_NETLIST) \
	  --partition-liberty $(RESET_SWEEP_EARLY_VIEWS)/dq_cluster_slow.lib \
	  --out $(BUILD)/reset_sweep/bad_rtl > $(BUILD)/reset_sweep/bad_rtl.log 2>&1; \
	  tail -1 $(BUILD)/reset_sweep/bad_rtl.log; \
	  tail -1 $(BUILD)/reset_sweep/bad_rtl.log | grep -q '^RESET SWEEP FAIL [1-9][0-9]* of'

# The old top is synthesized from its revision's RTL and settings, in a
# folder of its own, with the synthesis call of bank-synth. The partition's
# early views must already be there, since nothing here builds them.
RESET_SWEEP_BAD_ORFS = $(abspath $(RESET_SWEEP_BAD_DIR))/orfs

$(RESET_SWEEP_BAD_DIR)/build/dq_bank/1_synth.v:
	@test -s $(RESET_SWEEP_EARLY_VIEWS)/dq_cluster_slow.lib \
	  || (echo "$(RESET_SWEEP_EARLY_VIEWS) holds no partition views" >&2; exit 1)
	rm -rf $(RESET_SWEEP_BAD_DIR)
	mkdir -p $(RESET_SWEEP_BAD_DIR) $(RESET_SWEEP_BAD_ORFS) $(@D)
	git archive $(RESET_SWEEP_BAD_REVISION) rtl flow constraints | tar -x -C $(RESET_SWEEP_BAD_DIR)
	$(MAKE) --no-print-directory -C $(RESET_SWEEP_BAD_ORFS) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(RESET_SWEEP_BAD_DIR))/flow/dq_bank/config.mk WORK_HOME=$(RESET_SWEEP_BAD_ORFS) \
	  NUM_CORES=$(RESET_SWEEP_JOBS) CLUSTER_VIEWS=$(abspath $(RESET_SWEEP_EARLY_VIEWS)) \
	  DONT_USE_CELLS="$(BANK_DONT_USE)" \
	  BANK_VERILOG="$(addprefix $(abspath $(RESET_SWEEP_BAD_DIR))/,$(BANK_RTL))" clean_synth synth \
	  > $(RESET_SWEEP_BAD_DIR)/synth.log 2>&1 || (tail -40 $(RESET_SWEEP_BAD_DIR)/synth.log; exit 1)
	cp $(RESET_SWEEP_BAD_ORFS)/results/asap7/dq_bank/base/1_2_yosys.v $@
