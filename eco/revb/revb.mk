# ------------------------------------------------------------------
# revb.mk   revision B ECO targets on the routed base
# ------------------------------------------------------------------

REVB_THREADS ?= 6
BUILD_ROOT   ?= build
BASE_DB      ?= $(BUILD_ROOT)/flow/final/snowfinch_det.odb
BASE_SPEF    ?= $(BUILD_ROOT)/flow/views/snowfinch_det_{corner}.spef
REVB_DIR     ?= $(BUILD_ROOT)/revb

ifndef SLOW_LIB_FILES
include flow/config.mk
endif

REVB_OPENROAD := openroad -no_init -no_splash -exit -threads $(REVB_THREADS)

.PHONY: revb-trial revb revb-picture revb-views revb-signoff-run revb-checks revb-checks-run revb-changes revb-changes-broken FORCE
.DELETE_ON_ERROR:

# A stage's stamp holds the hash of its inputs, as in the Makefile
define revb_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------
# Trial: LLR ports at the north pins, timed before any edit
# ------------------------------------------------------------------

TRIAL_DIR     := $(REVB_DIR)/trial
TRIAL_INPUTS  := $(BASE_DB) $(subst {corner},slow,$(BASE_SPEF)) $(subst {corner},fast,$(BASE_SPEF)) \
                 eco/revb/trial.tcl eco/revb/north_pins.tcl constraints/snowfinch_det.sdc constraints/func.sdc \
                 constraints/revb/func.sdc flow/settings.tcl flow/finish_settings.tcl flow/clock_tree.tcl
TRIAL_SESSION  = BASE_DB=$(BASE_DB) BASE_SPEF='$(BASE_SPEF)' TRIAL_DIR=$(TRIAL_DIR)

revb-trial: $(TRIAL_DIR)/trial.rpt

# One session for each case and corner: the base at its own pins and
# budgets, and the north pins at revision B's budgets.
$(TRIAL_DIR)/%.slack: $(TRIAL_INPUTS)
	@mkdir -p $(@D)
	$(TRIAL_SESSION) TRIAL_CASE=$(basename $*) TRIAL_CORNER=$(subst .,,$(suffix $*)) \
	    $(REVB_OPENROAD) -log $(TRIAL_DIR)/$*.log eco/revb/trial.tcl

$(TRIAL_DIR)/trial.rpt: $(foreach case,base north,$(foreach corner,slow fast,$(TRIAL_DIR)/$(case).$(corner).slack))
	$(TRIAL_SESSION) TRIAL_CASE=summary $(REVB_OPENROAD) -log $(TRIAL_DIR)/summary.log eco/revb/trial.tcl
	cat $@

# ------------------------------------------------------------------
# ECO: pins north, port nets routed again
# ------------------------------------------------------------------

REVB_FINAL  := $(REVB_DIR)/final
REVB_VIEWS  := $(REVB_DIR)/views
REVB_STAMPS := $(REVB_DIR)/stamps
REVB_DB     := $(REVB_FINAL)/snowfinch_det.odb

revb: $(REVB_FINAL)/snowfinch_det.gds

$(REVB_STAMPS)/eco.sha: $(BASE_DB) FORCE
	$(call revb_stamp,$(BASE_DB) eco/revb/eco.tcl eco/revb/north_pins.tcl flow/settings.tcl \
	    flow/finish_settings.tcl flow/clock_tree.tcl)

$(REVB_DB): $(REVB_STAMPS)/eco.sha
	@mkdir -p $(REVB_DIR)/logs
	REVB_DIR=$(REVB_DIR) BASE_DB=$(BASE_DB) $(REVB_OPENROAD) -log $(REVB_DIR)/logs/eco.log eco/revb/eco.tcl

$(REVB_FINAL)/snowfinch_det.def: $(REVB_DB)

$(REVB_STAMPS)/gds.sha: $(REVB_FINAL)/snowfinch_det.def FORCE
	$(call revb_stamp,$(REVB_FINAL)/snowfinch_det.def flow/stream.py $(ADDITIONAL_LEFS) $(ADDITIONAL_GDS))

$(REVB_FINAL)/snowfinch_det.gds: $(REVB_STAMPS)/gds.sha
	klayout -b -r flow/stream.py -rd def_file=$(REVB_FINAL)/snowfinch_det.def -rd gds_file=$@ \
	    > $(REVB_DIR)/logs/stream.log

# Overview picture, drawn as the base's
revb-picture: $(REVB_DIR)/reports/overview.png

$(REVB_DIR)/reports/overview.png: $(REVB_DB) flow/picture_overview.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(REVB_DB) PICTURE_PNG=$@ $(REVB_OPENROAD) \
	    -log $(REVB_DIR)/logs/overview.log flow/picture_overview.tcl

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# The base's view script serves, with revision B's folders; only the
# SDC views need revision B's constraints.
REVB_VIEW_FILES := $(addprefix $(REVB_VIEWS)/snowfinch_det,.gds .lef .v .pins) \
                   $(foreach corner,slow typ fast,$(REVB_VIEWS)/snowfinch_det_$(corner).lib) \
                   $(foreach corner,slow typ fast,$(REVB_VIEWS)/snowfinch_det_$(corner).spef) \
                   $(foreach mode,func shift,$(REVB_VIEWS)/snowfinch_det.$(mode).sdc)
REVB_VIEW = BUILD_DIR=$(REVB_DIR) FINAL_DIR=$(REVB_FINAL) VIEWS_DIR=$(REVB_VIEWS) \
            $(REVB_OPENROAD) -log $(REVB_DIR)/logs/view_$(notdir $@).log

revb-views: $(REVB_VIEW_FILES)

$(REVB_STAMPS)/views.sha: $(REVB_DB) FORCE
	$(call revb_stamp,$(REVB_DB) flow/settings.tcl flow/finish_settings.tcl flow/extract.tcl flow/views.tcl \
	    eco/revb/views_sdc.tcl constraints/snowfinch_det.sdc constraints/func.sdc constraints/revb/func.sdc \
	    constraints/revb/shift.sdc $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES))

$(REVB_VIEWS)/snowfinch_det.gds: $(REVB_FINAL)/snowfinch_det.gds
	@mkdir -p $(@D)
	cp $< $@

$(REVB_VIEWS)/snowfinch_det.lef: $(REVB_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=lef $(REVB_VIEW) flow/views.tcl

$(REVB_VIEWS)/snowfinch_det.v: $(REVB_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=netlist $(REVB_VIEW) flow/views.tcl

$(REVB_VIEWS)/snowfinch_det.pins: $(REVB_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=pins $(REVB_VIEW) flow/views.tcl

$(REVB_VIEWS)/snowfinch_det_%.spef: $(REVB_STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=spef CORNER=$* $(REVB_VIEW) flow/views.tcl

$(REVB_VIEWS)/snowfinch_det_%.lib: $(REVB_VIEWS)/snowfinch_det_%.spef
	VIEW=liberty CORNER=$* $(REVB_VIEW) flow/views.tcl

$(REVB_VIEWS)/snowfinch_det.%.sdc: $(REVB_VIEWS)/snowfinch_det_slow.spef $(REVB_VIEWS)/snowfinch_det_fast.spef
	MODE=$* $(REVB_VIEW) eco/revb/views_sdc.tcl

# ------------------------------------------------------------------
# Sign-off and own checks of revision B
# ------------------------------------------------------------------

REVB_CONFIG      := signoff/snowfinch_det_revb.toml
SIGNOFF_THREADS  ?= 8
REVB_SIGNOFF     := $(BUILD_ROOT)/signoff/revb
BASE_SIGNOFF     ?= $(BUILD_ROOT)/signoff/full
REVB_CHECKS      := $(BUILD_ROOT)/checks/revb
REVB_CHECK_VARS  := CHECKS_DIR=$(REVB_CHECKS) FINAL_NETLIST=$(REVB_VIEWS)/snowfinch_det.v \
                    CLOCK_DB=$(REVB_DB) CLOCK_SPEF='$(REVB_VIEWS)/snowfinch_det_{corner}.spef' \
                    CLOCK_CONSTRAINTS=constraints/revb TOPMETAL_GDS=$(REVB_FINAL)/snowfinch_det.gds \
                    TOPMETAL_DB=$(REVB_DB) ANTENNA_GDS=$(REVB_FINAL)/snowfinch_det.gds \
                    ANTENNA_DEF=$(REVB_FINAL)/snowfinch_det.def

# The command's status is kept, as for the base, so that the own checks
# run whatever its verdict. As for the base, the command reads the
# database and its GDS, not the views.
revb-signoff-run: $(REVB_FINAL)/snowfinch_det.gds
	@mkdir -p $(BUILD_ROOT)/signoff
	signoff run $(REVB_CONFIG) --record -j $(SIGNOFF_THREADS) --out $(REVB_SIGNOFF); \
	    echo $$? > $(REVB_SIGNOFF).status

revb-checks:
	$(MAKE) -f scripts/checks.mk -j 1 -k $(REVB_CHECK_VARS) check-clock-tree check-scan check-reset check-topmetal2 check-antenna-gds

# The same on revision B's views, with the status kept, for make signoff
REVB_CHECKS_STATUS := $(REVB_CHECKS).status
OWN_CHECK_THREADS  ?= 2

revb-checks-run: $(REVB_VIEW_FILES) $(REVB_FINAL)/snowfinch_det.gds
	@mkdir -p $(dir $(REVB_CHECKS_STATUS))
	$(MAKE) -f scripts/checks.mk -j 1 -k THREADS=$(OWN_CHECK_THREADS) $(REVB_CHECK_VARS) check-clock-tree check-scan check-reset check-topmetal2 check-antenna-gds; \
	    echo $$? > $(REVB_CHECKS_STATUS)

# Change count and frozen structures, from both sign-off reports
REVB_CHANGES = python3 scripts/revb_changes.py --base-db $(BASE_DB) --revb-db $(REVB_DB) \
               --threads $(REVB_THREADS)

revb-changes:
	$(REVB_CHANGES) --revb-report $(REVB_SIGNOFF)/report.json --base-report $(BASE_SIGNOFF)/report.json \
	    --work $(REVB_CHECKS)/changes

# Bad inputs: revision B's report with its moved-cell count raised past
# 2% of the base's placed cells, then revision B's database with one
# SRAM moved by a site and one supply shape taken out
REVB_CHANGES_BROKEN := $(REVB_CHECKS)/changes_broken

revb-changes-broken:
	rm -rf $(REVB_CHANGES_BROKEN)
	mkdir -p $(REVB_CHANGES_BROKEN)
	python3 tests/revb_report_broken.py $(REVB_SIGNOFF)/report.json $(BASE_SIGNOFF)/report.json \
	    $(REVB_CHANGES_BROKEN)/report.json
	scripts/expect_failure.sh check-revb-changes "cells added or moved" "over 2.0%" -- \
	    $(REVB_CHANGES) --revb-report $(REVB_CHANGES_BROKEN)/report.json \
	    --base-report $(BASE_SIGNOFF)/report.json --work $(REVB_CHANGES_BROKEN)
	BROKEN_FROM=$(REVB_DB) BROKEN_TO=$(REVB_CHANGES_BROKEN)/snowfinch_det.odb \
	    $(REVB_OPENROAD) -log $(REVB_CHANGES_BROKEN)/database.log tests/revb_db_broken.tcl
	scripts/expect_failure.sh check-revb-changes "supply shapes differ" "SRAM places differ" -- \
	    python3 scripts/revb_changes.py --base-db $(BASE_DB) --revb-db $(REVB_CHANGES_BROKEN)/snowfinch_det.odb \
	    --revb-report $(REVB_SIGNOFF)/report.json --base-report $(BASE_SIGNOFF)/report.json \
	    --work $(REVB_CHANGES_BROKEN)/database

FORCE:
