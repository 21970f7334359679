# ------------------------------------------------------------------
# revb.mk   revision B ECO targets on the routed base
# ------------------------------------------------------------------

THREADS    ?= 3
BUILD_ROOT ?= build
BASE_DB    ?= $(BUILD_ROOT)/flow/final/snowfinch_det.odb
BASE_SPEF  ?= $(BUILD_ROOT)/flow/views/snowfinch_det_{corner}.spef
REVB_DIR   ?= build/revb

include flow/config.mk

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: revb-trial
.DELETE_ON_ERROR:

# ------------------------------------------------------------------
# Trial: LLR ports at the north pins, timed before any edit
# ------------------------------------------------------------------

TRIAL_DIR     := $(REVB_DIR)/trial
TRIAL_INPUTS  := $(BASE_DB) $(subst {corner},slow,$(BASE_SPEF)) $(subst {corner},fast,$(BASE_SPEF)) \
                 eco/revb/trial.tcl constraints/snowfinch_det.sdc constraints/func.sdc \
                 constraints/revb/func.sdc flow/settings.tcl flow/finish_settings.tcl flow/clock_tree.tcl
TRIAL_SESSION  = BASE_DB=$(BASE_DB) BASE_SPEF='$(BASE_SPEF)' TRIAL_DIR=$(TRIAL_DIR)

revb-trial: $(TRIAL_DIR)/trial.rpt

# One session for each case and corner: the base at its own pins and
# budgets, and the north pins at revision B's budgets.
$(TRIAL_DIR)/%.slack: $(TRIAL_INPUTS)
	@mkdir -p $(@D)
	$(TRIAL_SESSION) TRIAL_CASE=$(basename $*) TRIAL_CORNER=$(subst .,,$(suffix $*)) \
	    $(OPENROAD) -log $(TRIAL_DIR)/$*.log eco/revb/trial.tcl

$(TRIAL_DIR)/trial.rpt: $(foreach case,base north,$(foreach corner,slow fast,$(TRIAL_DIR)/$(case).$(corner).slack))
	$(TRIAL_SESSION) TRIAL_CASE=summary $(OPENROAD) -log $(TRIAL_DIR)/summary.log eco/revb/trial.tcl
	cat $@
