# ============================================================================
# views.mk : hand-off views of the partition and both top outlines
# ============================================================================
VIEWS_DIR      = $(BUILD)/views
VIEWS_THREADS ?= 1
VIEWS_CORNERS  = slow typical fast
VIEWS_MODES    = func shift
VIEW_LEVELS    = dq_cluster dq_bank-full dq_bank-ceded

.PHONY: views $(addprefix views-,$(VIEW_LEVELS))
views: $(addprefix views-,$(VIEW_LEVELS))

# The partition's abstract and models are taken from the folder that the
# top's flow reads.
ifeq ($(abspath $(CLUSTER_DIR)/views),$(abspath $(CLUSTER_VIEWS)))
VIEWS_PARTITION_SOURCE = $(CLUSTER_DIR)/views
else
VIEWS_PARTITION_SOURCE = $(CLUSTER_VIEWS)
endif
VIEWS_PARTITION_FILES = dq_cluster.lef $(VIEWS_CORNERS:%=dq_cluster_%.lib)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# view_session: level, design, stage folder, macros, database, log name,
# further environment
define view_session
	mkdir -p $(VIEWS_DIR)/$(1)/logs
	FLOW_DIR=$(3) FLOW_DESIGN=$(2) FLOW_VT="LVT RVT SLVT" FLOW_MACROS=$(4) FLOW_THREADS=$(VIEWS_THREADS) \
	VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_ODB=$(5) VIEW_SPEF=$(dir $(5))final.spef $(7) \
	  openroad -no_init -exit -threads $(VIEWS_THREADS) flow/common/views.tcl \
	  > $(VIEWS_DIR)/$(1)/logs/$(6).log 2>&1; \
	  status=$$$$?; grep -E '^(figure|\[ERROR)' $(VIEWS_DIR)/$(1)/logs/$(6).log; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@; fi; exit $$$$status
endef

# level_views: level, design, stage folder, macros, SDC prefix, further
# inputs and environment of the constraints sessions. The netlists, GDS,
# SPEF and constraints are made alike at every level.
define level_views
VIEWS_FILES_$(1) = \
  $(VIEWS_DIR)/$(1)/$(2).gds \
  $(VIEWS_DIR)/$(1)/$(2).lef \
  $(VIEWS_DIR)/$(1)/$(2).v \
  $(VIEWS_DIR)/$(1)/$(2)_supply.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(2)_$(corner).lib) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)/$(2)_$(mode).sdc)

views-$(1): $(VIEWS_DIR)/$(1)/SHA256SUMS

$(VIEWS_DIR)/$(1)/SHA256SUMS: $$(VIEWS_FILES_$(1))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)

$(VIEWS_DIR)/$(1)/$(2).gds: $(3)/final.gds
	mkdir -p $$(@D)
	cp -p $$< $$@

# ASAP7 has one set of extraction rules, so every corner takes the final
# stage's extraction.
$(VIEWS_DIR)/$(1)/$(2)_%.spef: $(3)/final.odb $(3)/final.spef
	mkdir -p $$(@D)
	cp -p $(3)/final.spef $$@

$(VIEWS_DIR)/$(1)/$(2).v: $(3)/final.odb
	$(call view_session,$(1),$(2),$(3),$(4),$(3)/final.odb,netlist,VIEW_TASK=netlist)

$(VIEWS_DIR)/$(1)/$(2)_supply.v: $(VIEWS_DIR)/$(1)/$(2).v

$(VIEWS_DIR)/$(1)/$(2)_%.sdc: $(3)/final.odb $(3)/final.spef $(5)_%.sdc $(6)
	$(call view_session,$(1),$(2),$(3),$(4),$(3)/final.odb,constraints_$$*,VIEW_TASK=constraints VIEW_MODE=$$* VIEW_SDC=$(5)_$$*.sdc $(7))
endef

# ----------------------------------------------------------------------------
# Partition dq_cluster
# ----------------------------------------------------------------------------
$(eval $(call level_views,dq_cluster,dq_cluster,$(CLUSTER_DIR),fakeregfile_64x64,constraints/dq_cluster,,))

# The abstract and models are the very files that the top was built with.
# Each copy is compared with its source byte for byte.
$(addprefix $(VIEWS_DIR)/dq_cluster/,$(VIEWS_PARTITION_FILES)): \
  $(VIEWS_DIR)/dq_cluster/%: $(VIEWS_PARTITION_SOURCE)/%
	mkdir -p $(@D)
	cp -p $< $@
	test "$$(sha256sum < $<)" = "$$(sha256sum < $@)"

# ----------------------------------------------------------------------------
# Top dq_bank, full and ceded outlines
# ----------------------------------------------------------------------------
# The top's models are written against the partition's models at the same
# corner.
define bank_views
$(BANK_DIR)/$(1)/final.spef: $(BANK_DIR)/$(1)/final.odb

$(eval $(call level_views,dq_bank-$(1),dq_bank,$(BANK_DIR)/$(1),fakeregfile_128x64,constraints/dq_bank,$(VIEWS_PARTITION_FILES:%=$(VIEWS_PARTITION_SOURCE)/%),VIEW_PARTITION_VIEWS=$(VIEWS_PARTITION_SOURCE)))

$(VIEWS_DIR)/dq_bank-$(1)/dq_bank_%.lib: $(BANK_DIR)/$(1)/final.odb $(BANK_DIR)/$(1)/final.spef \
  constraints/dq_bank_func.sdc $(VIEWS_PARTITION_FILES:%=$(VIEWS_PARTITION_SOURCE)/%)
	$(call view_session,dq_bank-$(1),dq_bank,$(BANK_DIR)/$(1),fakeregfile_128x64,$(BANK_DIR)/$(1)/final.odb,model_$$*,VIEW_TASK=model VIEW_CORNER=$$* VIEW_SDC=constraints/dq_bank_func.sdc VIEW_PARTITION_VIEWS=$(VIEWS_PARTITION_SOURCE))

$(VIEWS_DIR)/dq_bank-$(1)/dq_bank.lef: $(VIEWS_DIR)/dq_bank-$(1)/dq_bank_slow.lib

# Checksums of the partition's views that the top's models were written
# against. They must hold for the partition's own hand-off copies.
views-dq_bank-$(1): $(VIEWS_DIR)/dq_bank-$(1)/dq_cluster.sha256

$(VIEWS_DIR)/dq_bank-$(1)/dq_cluster.sha256: $(VIEWS_DIR)/dq_bank-$(1)/SHA256SUMS \
  $(VIEWS_PARTITION_FILES:%=$(VIEWS_DIR)/dq_cluster/%)
	cd $(VIEWS_PARTITION_SOURCE) && sha256sum $(VIEWS_PARTITION_FILES) > $$(abspath $$@).new
	cd $(VIEWS_DIR)/dq_cluster && sha256sum --quiet -c $$(abspath $$@).new
	mv $$@.new $$@
endef

$(eval $(call bank_views,full))

# BANK_OUTLINE names the stage folder of every rule of the top's flow, so
# the ceded outline's views are made by a make of its own.
ifeq ($(BANK_OUTLINE),ceded)
$(eval $(call bank_views,ceded))
else
views-dq_bank-ceded:
	$(MAKE) --no-print-directory views-dq_bank-ceded BANK_OUTLINE=ceded
endif

# ----------------------------------------------------------------------------
# Model agreement
# ----------------------------------------------------------------------------
# The partition's slack at every port, timed flat on its routed database and
# through its timing model under the same boundary constraints, one corner a
# session. A figure fails when the two differ by more than the tolerance.
# At 5 ps a model error stays below the top's 8 ps hold uncertainty.
MODEL_CHECK_DIR          ?= $(BUILD)/model_check
MODEL_CHECK_ODB          ?= $(CLUSTER_DIR)/final.odb
MODEL_CHECK_SPEF         ?= $(CLUSTER_DIR)/final.spef
MODEL_CHECK_VIEWS        ?= $(VIEWS_DIR)/dq_cluster
MODEL_CHECK_SDC          ?= scripts/model_check.sdc
MODEL_CHECK_TOLERANCE_PS ?= 5
MODEL_CHECK_THREADS      ?= 3
MODEL_CHECK_CORNERS       = slow fast
MODEL_CHECK_SESSIONS      = $(foreach view,flat model,$(MODEL_CHECK_CORNERS:%=$(view)_%))

# model_check_run: view, corner, Liberty model, output file, further
# settings
define model_check_run
	mkdir -p $(dir $(4))
	PROJECT_DIR=$(CURDIR) \
	MODEL_CHECK_VIEW=$(1) \
	MODEL_CHECK_CORNER=$(2) \
	MODEL_CHECK_OUT=$(4) \
	MODEL_CHECK_SDC=$(MODEL_CHECK_SDC) \
	MODEL_CHECK_ODB=$(MODEL_CHECK_ODB) \
	MODEL_CHECK_SPEF=$(MODEL_CHECK_SPEF) \
	MODEL_CHECK_LIBERTY=$(3) \
	$(5) \
	  $(if $(filter flat,$(1)),openroad -no_init -exit -threads 1,sta -no_init -exit) \
	  scripts/model_check.tcl > $(basename $(4)).log 2>&1 \
	  || (tail -n 5 $(basename $(4)).log; exit 1)
endef

.PHONY: model-check model-check-bad
model-check: $(MODEL_CHECK_CORNERS:%=$(MODEL_CHECK_VIEWS)/dq_cluster_%.lib)
	rm -f $(MODEL_CHECK_SESSIONS:%=$(MODEL_CHECK_DIR)/%.tsv) $(MODEL_CHECK_DIR)/model_check.txt
	$(MAKE) --no-print-directory -j $(MODEL_CHECK_THREADS) $(MODEL_CHECK_SESSIONS:%=$(MODEL_CHECK_DIR)/%.tsv)
	tclsh scripts/model_check_compare.tcl $(MODEL_CHECK_DIR) $(MODEL_CHECK_TOLERANCE_PS) $(MODEL_CHECK_CORNERS)

$(MODEL_CHECK_DIR)/flat_%.tsv:
	$(call model_check_run,flat,$*,,$@)

$(MODEL_CHECK_DIR)/model_%.tsv:
	$(call model_check_run,model,$*,$(MODEL_CHECK_VIEWS)/dq_cluster_$*.lib,$@)

# The bad case removes the setup arc of rst_n from the slow model and moves
# that of xbar_valid[0] by 100 ps. The comparison must fail and name both.
# It reuses the flat figures of the last model-check run.
MODEL_CHECK_BAD_DIR = $(MODEL_CHECK_DIR)/bad

model-check-bad: $(MODEL_CHECK_VIEWS)/dq_cluster_slow.lib
	test -s $(MODEL_CHECK_DIR)/flat_slow.tsv
	mkdir -p $(MODEL_CHECK_BAD_DIR)
	rm -f $(MODEL_CHECK_BAD_DIR)/*.tsv
	cp $(MODEL_CHECK_DIR)/flat_slow.tsv $(MODEL_CHECK_BAD_DIR)/
	tclsh tests/cases/model_check_bad_model.tcl $< $(MODEL_CHECK_BAD_DIR)/dq_cluster_slow.lib
	$(call model_check_run,model,slow,$(MODEL_CHECK_BAD_DIR)/dq_cluster_slow.lib,$(MODEL_CHECK_BAD_DIR)/model_slow.tsv)
	if tclsh scripts/model_check_compare.tcl $(MODEL_CHECK_BAD_DIR) $(MODEL_CHECK_TOLERANCE_PS) slow \
	  > $(MODEL_CHECK_BAD_DIR)/compare.log; then echo "model check passed a bad model"; exit 1; fi
	grep -E 'setup input rst_n: flat only|^slow +setup +input +xbar_valid\[0\] ' $(MODEL_CHECK_BAD_DIR)/compare.log
	test $$(grep -cE 'setup input rst_n: flat only|^slow +setup +input +xbar_valid\[0\] ' $(MODEL_CHECK_BAD_DIR)/compare.log) -eq 2

# ----------------------------------------------------------------------------
# Calibrated models
# ----------------------------------------------------------------------------
# Each corner's model shifted, port by port, onto the flat figures of the
# last model-check run (scripts/calibrate_model.tcl), then checked twice: at
# the drive and load it was calibrated at, and at a held-out drive and load
# (BUFx6f into every input, 20 fF on every output), both flat and through
# the calibrated model. Either comparison beyond the tolerance fails. The
# calibrated models are not the views that the top was built and signed off
# with; they are written beside them in the model check's folder.
MODEL_CALIBRATED_DIR   = $(MODEL_CHECK_DIR)/calibrated
MODEL_CALIBRATE_LATE   = 1.05
MODEL_CALIBRATE_EARLY  = 0.95
MODEL_HELD_OUT         = MODEL_CHECK_DRIVER=BUFx6f_ASAP7_75t_R MODEL_CHECK_LOAD_FF=20
MODEL_CALIBRATED_LIBS  = $(MODEL_CHECK_CORNERS:%=$(MODEL_CALIBRATED_DIR)/dq_cluster_%.lib)
MODEL_CALIBRATED_TSVS  = $(MODEL_CHECK_CORNERS:%=$(MODEL_CALIBRATED_DIR)/check/model_%.tsv) \
                         $(foreach view,flat model,$(MODEL_CHECK_CORNERS:%=$(MODEL_CALIBRATED_DIR)/held_out/$(view)_%.tsv))

.PHONY: model-calibrate model-calibrate-cases
model-calibrate:
	$(foreach corner,$(MODEL_CHECK_CORNERS),test -s $(MODEL_CHECK_DIR)/flat_$(corner).tsv && \
	  test -s $(MODEL_CHECK_DIR)/model_$(corner).tsv || (echo "run make model-check first"; exit 1);)
	rm -rf $(MODEL_CALIBRATED_DIR)
	mkdir -p $(MODEL_CALIBRATED_DIR)/check $(MODEL_CALIBRATED_DIR)/held_out
	$(foreach corner,$(MODEL_CHECK_CORNERS),tclsh scripts/calibrate_model.tcl \
	  $(MODEL_CHECK_VIEWS)/dq_cluster_$(corner).lib $(MODEL_CHECK_DIR)/flat_$(corner).tsv \
	  $(MODEL_CHECK_DIR)/model_$(corner).tsv $(MODEL_CALIBRATED_DIR)/dq_cluster_$(corner).lib \
	  $(MODEL_CALIBRATE_LATE) $(MODEL_CALIBRATE_EARLY) &&) true
	cp $(MODEL_CHECK_CORNERS:%=$(MODEL_CHECK_DIR)/flat_%.tsv) $(MODEL_CALIBRATED_DIR)/check/
	$(MAKE) --no-print-directory -j $(MODEL_CHECK_THREADS) $(MODEL_CALIBRATED_TSVS)
	tclsh scripts/model_check_compare.tcl $(MODEL_CALIBRATED_DIR)/check $(MODEL_CHECK_TOLERANCE_PS) $(MODEL_CHECK_CORNERS) \
	  > $(MODEL_CALIBRATED_DIR)/check.txt; status=$$?; sed -n '5,14p;$$p' $(MODEL_CALIBRATED_DIR)/check.txt; \
	  tclsh scripts/model_check_compare.tcl $(MODEL_CALIBRATED_DIR)/held_out $(MODEL_CHECK_TOLERANCE_PS) $(MODEL_CHECK_CORNERS) \
	  > $(MODEL_CALIBRATED_DIR)/held_out.txt || status=1; sed -n '5,14p;$$p' $(MODEL_CALIBRATED_DIR)/held_out.txt; exit $$status

$(MODEL_CALIBRATED_DIR)/check/model_%.tsv:
	$(call model_check_run,model,$*,$(MODEL_CALIBRATED_DIR)/dq_cluster_$*.lib,$@)

$(MODEL_CALIBRATED_DIR)/held_out/flat_%.tsv:
	$(call model_check_run,flat,$*,,$@,$(MODEL_HELD_OUT))

$(MODEL_CALIBRATED_DIR)/held_out/model_%.tsv:
	$(call model_check_run,model,$*,$(MODEL_CALIBRATED_DIR)/dq_cluster_$*.lib,$@,$(MODEL_HELD_OUT))

# The calibration on a small model of two inputs and one output: the good
# case must give the shifted tables, and each bad input must stop it.
# calibrated.lib is the script's output on model.lib, generated by it and
# checked value by value against the figures: +30 ps on both of a's checks,
# q's late arc +20 ps (21 ps / 1.05) and its early arc -20 ps (19 ps / 0.95),
# and se, which has no figure, as written. OpenSTA then takes q's late arc
# in a max analysis (520 ps at 1 fF, 522.78 ps with q's own 0.5 fF) and its
# early arc in a min analysis (the fall, 470 ps, 472.78 ps); without the
# arcs' conditions it keeps the first arc alone for both (512.78 ps).
CALIBRATE_CASES = tests/cases/calibrate
CALIBRATE_OUT   = $(BUILD)/calibrate_cases

model-calibrate-cases:
	mkdir -p $(CALIBRATE_OUT)
	tclsh scripts/calibrate_model.tcl $(CALIBRATE_CASES)/model.lib $(CALIBRATE_CASES)/flat.tsv \
	  $(CALIBRATE_CASES)/model.tsv $(CALIBRATE_OUT)/calibrated.lib 1.05 0.95
	diff $(CALIBRATE_CASES)/calibrated.lib $(CALIBRATE_OUT)/calibrated.lib
	! tclsh scripts/calibrate_model.tcl $(CALIBRATE_CASES)/model.lib $(CALIBRATE_CASES)/flat_unreadable.tsv \
	  $(CALIBRATE_CASES)/model.tsv $(CALIBRATE_OUT)/bad.lib 1.05 0.95
	! tclsh scripts/calibrate_model.tcl $(CALIBRATE_CASES)/model.lib $(CALIBRATE_CASES)/flat_missing_port.tsv \
	  $(CALIBRATE_CASES)/model.tsv $(CALIBRATE_OUT)/bad.lib 1.05 0.95
	! tclsh scripts/calibrate_model.tcl $(CALIBRATE_CASES)/model_other_pin.lib $(CALIBRATE_CASES)/flat.tsv \
	  $(CALIBRATE_CASES)/model.tsv $(CALIBRATE_OUT)/bad.lib 1.05 0.95
	test ! -e $(CALIBRATE_OUT)/bad.lib
	ARCS_LIB=$(CALIBRATE_CASES)/calibrated.lib ARCS_DIR=$(CALIBRATE_CASES) \
	  sta -no_init -exit $(CALIBRATE_CASES)/arcs.tcl > $(CALIBRATE_OUT)/arcs.log 2>&1
	grep -E '^(max|min) ' $(CALIBRATE_OUT)/arcs.log | tr '\n' ' ' | grep -qx 'max 522.78 min 472.78 '
	sed -e '/when : /d' $(CALIBRATE_CASES)/calibrated.lib > $(CALIBRATE_OUT)/unconditional.lib
	ARCS_LIB=$(CALIBRATE_OUT)/unconditional.lib ARCS_DIR=$(CALIBRATE_CASES) \
	  sta -no_init -exit $(CALIBRATE_CASES)/arcs.tcl > $(CALIBRATE_OUT)/unconditional.log 2>&1
	grep -E '^(max|min) ' $(CALIBRATE_OUT)/unconditional.log | tr '\n' ' ' | grep -qx 'max 522.78 min 512.78 '
