# ============================================================================
# scan.mk : shift simulation of every scan chain at both levels
# ============================================================================
SCAN_DIR         ?= $(BUILD)/scan
SCAN_THREADS     ?= 4
SCAN_LIBERTY     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_FAULT       ?=
CLUSTER_SCAN_ODB ?= $(BUILD)/dq_cluster/6_place.odb
BANK_SCAN_ODB    ?= $(BUILD)/dq_bank/full/6_place.odb
CLUSTER_NETLIST  ?= $(SCAN_DIR)/dq_cluster.v
BANK_NETLIST     ?= $(SCAN_DIR)/dq_bank.v

SCAN_RUN = $(PYTHON) scripts/scan/scan_shift.py --liberty $(SCAN_LIBERTY) \
           --threads $(SCAN_THREADS) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
SCAN_OUT = $(if $(SCAN_FAULT),_$(SCAN_FAULT))

.PHONY: scan-sim

# ----------------------------------------------------------------------------
# Netlists from the placed databases
# ----------------------------------------------------------------------------
# The netlists follow the content of each database through a stamp, so that
# scan-sim never starts the flow that builds the database.
$(SCAN_DIR)/stamps/dq_cluster: FORCE
	$(call stamp,$(CLUSTER_SCAN_ODB) scripts/scan/write_netlist.tcl,)

$(SCAN_DIR)/stamps/dq_bank: FORCE
	$(call stamp,$(BANK_SCAN_ODB) scripts/scan/write_netlist.tcl,)

# scan_netlist: database
define scan_netlist
	SCAN_ODB=$(1) SCAN_NETLIST=$@ openroad -no_init -exit scripts/scan/write_netlist.tcl \
	  > $@.log 2>&1 || (tail -20 $@.log; rm -f $@; exit 1)
endef

$(SCAN_DIR)/dq_cluster.v: $(SCAN_DIR)/stamps/dq_cluster
	$(call scan_netlist,$(CLUSTER_SCAN_ODB))

$(SCAN_DIR)/dq_bank.v: $(SCAN_DIR)/stamps/dq_bank
	$(call scan_netlist,$(BANK_SCAN_ODB))

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
# Both levels run even when the first one fails.
scan-sim: $(CLUSTER_NETLIST) $(BANK_NETLIST)
	@status=0; \
	$(SCAN_RUN) --top dq_cluster --netlist $(CLUSTER_NETLIST) \
	  --clock clk --high rst_n --out $(SCAN_DIR)/dq_cluster$(SCAN_OUT) || status=1; \
	$(SCAN_RUN) --top dq_bank --netlist $(BANK_NETLIST) --netlist $(CLUSTER_NETLIST) \
	  --clock clk --clock pclk --high rst_n --high presetn --out $(SCAN_DIR)/dq_bank$(SCAN_OUT) || status=1; \
	exit $$status
