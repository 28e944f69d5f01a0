# ============================================================================
# Makefile : build, test and sign-off targets of the dispatch queue bank
# ============================================================================
export BUILD ?= build
PYTHON       ?= python3

.PHONY: all test test-model test-sweep-reader clean
all: test

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# The reset sweep's log reader on cut-short and incomplete logs
test-sweep-reader:
	$(PYTHON) -m pytest -q tests/test_reset_sweep.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
SIGNOFF_OUT = $(BUILD)/signoff
CI_JOBS    ?= 8

.PHONY: ci ci-function ci-flow ci-early ci-cases ci-reset
ci: test-model test-sweep-reader xcheck ci-function ci-flow ci-early ci-cases ci-reset

ci-function:
	signoff run signoff/dq_bank.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci-bank-function
	signoff run signoff/dq_cluster.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci-cluster-function

ci-flow: cluster-place cluster-check

ci-early: cluster-place cluster-early-views
	$(MAKE) bank-synth CLUSTER_VIEWS=$(abspath $(BUILD)/dq_cluster/early_views)
	signoff run signoff/dq_cluster.toml --early $(BUILD)/dq_cluster/6_place.odb -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci-cluster-early
	signoff run signoff/dq_bank.toml --early $(BUILD)/dq_bank/1_synth.v -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci-bank-early

# The project's own checks, each on its bad inputs.
ci-cases: | ci-early
	$(MAKE) bank-compare-pins-cases sizing-cases flat-reference-cases model-calibrate-cases

# The reset sweep on the top synthesized in ci-early, without wires and with
# an ideal clock, and on an SDF that does not fit the netlist.
ci-reset: | ci-early
	$(MAKE) reset-sweep-synth reset-sweep-cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels are built to GDS and signed off, the partition first, since
# the top's levels check reads the partition's run. The ceded outline of the
# top follows the full one, from the same netlist and partition files, and
# its pins are compared with the full outline's. The project's own checks
# follow on the final netlists and databases of each outline. Each sign-off
# run and each script leaves its exit status in build/signoff, so that a
# failing level does not stop the next one from being built and run (an
# order-only prerequisite that fails stops its dependents even under
# make -k); the signoff target then fails unless every status is 0, and a
# status that is missing fails too.
SIGNOFF_JOBS  ?= 8
# Further options of every sign-off run of the three levels. The release is
# made with the release bars, which compare each level's figures with
# runs/signoff.csv (signoff records only in a run of its own, --record):
#   make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=
CEDED_SCRIPTS  = scan-sim-ceded flat-timing-ceded targets-ceded
SIGNOFF_STEPS  = dq_cluster dq_bank dq_bank-ceded compare-pins model-check latency scan-sim flat-timing targets \
                 $(CEDED_SCRIPTS) latency-ceded views reset-sweep reset-sweep-ceded

.PHONY: signoff signoff-cluster signoff-bank signoff-bank-ceded signoff-scripts
signoff: signoff-cluster signoff-bank signoff-bank-ceded signoff-scripts
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  file=$(SIGNOFF_OUT)/$$step.status; \
	  if [ ! -s $$file ]; then echo "$$step: no exit status"; failed=1; \
	  elif [ "$$(cat $$file)" != 0 ]; then echo "$$step: exit status $$(cat $$file)"; failed=1; \
	  else echo "$$step: exit status 0"; fi; \
	done; exit $$failed

signoff-cluster: cluster-gds cluster-views
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/dq_cluster.status
	signoff run signoff/dq_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_OUT)/dq_cluster.status

signoff-bank: bank-gds | signoff-cluster
	rm -f $(SIGNOFF_OUT)/dq_bank.status
	signoff run signoff/dq_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_OUT)/dq_bank.status

# The ceded outline is a make of its own, since BANK_OUTLINE names the
# stage folder of every top-level rule.
signoff-bank-ceded: | signoff-bank
	rm -f $(SIGNOFF_OUT)/dq_bank-ceded.status
	$(MAKE) bank-gds BANK_OUTLINE=ceded && \
	  signoff run signoff/dq_bank.toml -D outline=ceded -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  echo $$? > $(SIGNOFF_OUT)/dq_bank-ceded.status

signoff-scripts: | signoff-bank signoff-bank-ceded
	rm -f $(addprefix $(SIGNOFF_OUT)/,$(addsuffix .status,compare-pins model-check latency latency-ceded views \
	  scan-sim flat-timing targets $(CEDED_SCRIPTS) reset-sweep reset-sweep-ceded))
	$(MAKE) bank-compare-pins; echo $$? > $(SIGNOFF_OUT)/compare-pins.status
	$(MAKE) model-check; echo $$? > $(SIGNOFF_OUT)/model-check.status
	$(MAKE) latency LATENCY_REVISION=full; echo $$? > $(SIGNOFF_OUT)/latency.status
	$(MAKE) latency LATENCY_REVISION=ceded; echo $$? > $(SIGNOFF_OUT)/latency-ceded.status
	$(MAKE) views; echo $$? > $(SIGNOFF_OUT)/views.status
	$(MAKE) scan-sim CLUSTER_SCAN_ODB=$(BUILD)/dq_cluster/final.odb BANK_SCAN_ODB=$(BUILD)/dq_bank/full/final.odb; \
	  echo $$? > $(SIGNOFF_OUT)/scan-sim.status
	$(MAKE) flat-timing; echo $$? > $(SIGNOFF_OUT)/flat-timing.status
	$(MAKE) targets; echo $$? > $(SIGNOFF_OUT)/targets.status
	$(MAKE) scan-sim SCAN_DIR=$(BUILD)/scan/ceded \
	  CLUSTER_SCAN_ODB=$(BUILD)/dq_cluster/final.odb BANK_SCAN_ODB=$(BUILD)/dq_bank/ceded/final.odb; \
	  echo $$? > $(SIGNOFF_OUT)/scan-sim-ceded.status
	$(MAKE) flat-timing TARGETS_DIR=$(BUILD)/targets/ceded BANK_SIGNOFF=$(SIGNOFF_OUT)/dq_bank-ceded; \
	  echo $$? > $(SIGNOFF_OUT)/flat-timing-ceded.status
	$(MAKE) targets TARGETS_DIR=$(BUILD)/targets/ceded BANK_SIGNOFF=$(SIGNOFF_OUT)/dq_bank-ceded \
	  TARGETS_BANK_ODB=$(BUILD)/dq_bank/ceded/final.odb; \
	  echo $$? > $(SIGNOFF_OUT)/targets-ceded.status
	$(MAKE) reset-sweep RESET_SWEEP_REVISION=full; echo $$? > $(SIGNOFF_OUT)/reset-sweep.status
	$(MAKE) reset-sweep RESET_SWEEP_REVISION=ceded; echo $$? > $(SIGNOFF_OUT)/reset-sweep-ceded.status

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
PICTURE_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PICTURE_LEF)/asap7_tech_1x_201209.lef,$(PICTURE_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$\
               $(PICTURE_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(PICTURE_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$\
               $(PICTURE_LEF)/fakeregfile_64x64.lef,$(PICTURE_LEF)/fakeregfile_128x64.lef

# picture: database, PNG, width, height, further LEF files, further klayout
# options
define picture
	mkdir -p $(BUILD)/pictures doc/images
	PICTURE_ODB=$(1) PICTURE_DEF=$(BUILD)/pictures/$(notdir $(2)).def \
	  openroad -no_init -exit scripts/write_def.tcl > $(BUILD)/pictures/$(notdir $(2)).log 2>&1
	klayout -zz -rd def_file=$(BUILD)/pictures/$(notdir $(2)).def -rd lefs=$(PICTURE_LEFS)$(5) \
	  -rd out=$(2) -rd width=$(3) -rd height=$(4) $(6) -r scripts/layout_picture.py
endef

.PHONY: pictures pictures-final
pictures:
	$(call picture,$(BUILD)/dq_cluster/6_place.odb,doc/images/dq_cluster_place.png,1600,400,)
	$(call picture,$(BUILD)/dq_bank/full/6_place.odb,doc/images/dq_bank_place.png,900,600,$(COMMA)$(abspath $(BUILD)/dq_cluster/views/dq_cluster.lef))

pictures-final:
	$(call picture,$(BUILD)/dq_cluster/final.odb,doc/images/dq_cluster_final.png,1600,400,,-rd metals=1)
	$(call picture,$(BUILD)/dq_bank/full/final.odb,doc/images/dq_bank_final.png,900,600,$(COMMA)$(abspath $(BUILD)/dq_cluster/views/dq_cluster.lef),-rd metals=1)
	$(call picture,$(BUILD)/dq_bank/full/8_2_markers.odb,doc/images/dq_bank_route.png,900,600,$(COMMA)$(abspath $(BUILD)/dq_cluster/views/dq_cluster.lef),-rd metals=1)

COMMA := ,

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Supply bump feed points
# ----------------------------------------------------------------------------
# Prints the [power] table of the top's sign-off configuration.
.PHONY: bump-sources
bump-sources: $(BANK_STAGES)/5_pdn.odb
	BUMP_ODB=$< openroad -no_init -exit scripts/bump_sources.tcl | sed -n '/^\[power\]/,$$p'
