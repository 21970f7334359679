# ------------------------------------------------------------------
# Makefile   snowfinch_det flow from synthesis to hand-off views
# ------------------------------------------------------------------

THREADS      ?= 8
BUILD_ROOT   ?= build
RTL_FILELIST ?= rtl/files.f

DESIGN       := snowfinch_det
BUILD_DIR    := $(BUILD_ROOT)/$(DESIGN)
STAMPS       := $(BUILD_DIR)/stamps
ORFS_WORK    := $(BUILD_ROOT)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base

include flow/config.mk

export BUILD_DIR
export SYNTH_ODB := $(ORFS_RESULTS)/1_synth.odb
NETLIST          := $(ORFS_RESULTS)/1_2_yosys.v

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
ORFS     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
           WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) RTL_FILELIST=$(RTL_FILELIST)

.PHONY: synth floorplan global_place place scan cts global_route route eco edit touch final gds picture views \
        signoff signoff-run base-checks-run ci-flow clean clock_pins sram_diodes FORCE
.DELETE_ON_ERROR:

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes, so a stage reruns on new content, never on new dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAGE_TCL = flow/open.tcl flow/settings.tcl flow/report.tcl constraints/snowfinch_det.sdc \
            constraints/func.sdc constraints/shift.sdc $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(SYNTH_ODB)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILELIST) $(VERILOG_FILES) flow/config.mk $(SDC_FILE) \
	    constraints/snowfinch_det.sdc $(LIB_FILES) $(ADDITIONAL_LEFS))

# Sign-off reads the netlist from build/flow/synth.
$(SYNTH_ODB): $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	@mkdir -p $(BUILD_ROOT)/flow/synth
	cp $(NETLIST) $(BUILD_ROOT)/flow/synth/$(DESIGN).v

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(SYNTH_ODB) FORCE
	$(call stamp,$(NETLIST) $(STAGE_TCL) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(OPENROAD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_place: $(BUILD_DIR)/3_1_global_place.odb

$(STAMPS)/global_place.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD_DIR)/2_floorplan.odb $(STAGE_TCL) flow/global_place.tcl)

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_1_global_place.log flow/global_place.tcl
	STAGE=3_1_global_place MODE=shift $(OPENROAD) \
	    -log $(BUILD_DIR)/logs/3_1_global_place.shift.log flow/report_mode.tcl

place: $(BUILD_DIR)/3_4_place.odb $(BUILD_DIR)/reports/3_4_place.png
	CHECK_DB=$< $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.place.log scripts/check_floorplan.tcl

$(STAMPS)/place.sha: $(BUILD_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_1_global_place.odb $(STAGE_TCL) flow/place.tcl)

$(BUILD_DIR)/3_4_place.odb: $(STAMPS)/place.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/3_4_place.log flow/place.tcl
	STAGE=3_4_place MODE=shift $(OPENROAD) \
	    -log $(BUILD_DIR)/logs/3_4_place.shift.log flow/report_mode.tcl

$(STAMPS)/picture.sha: $(BUILD_DIR)/3_4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_4_place.odb flow/picture.tcl flow/picture.py)

$(BUILD_DIR)/reports/3_4_place.png: $(STAMPS)/picture.sha
	STAGE=3_4_place $(OPENROAD) -log $(BUILD_DIR)/logs/3_4_picture.log flow/picture.tcl
	klayout -b -r flow/picture.py -rd def_file=$(BUILD_DIR)/reports/3_4_place.def -rd png_file=$@

# ------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------

FINISH_TCL = $(STAGE_TCL) flow/finish_settings.tcl

scan: $(BUILD_DIR)/4_1_scan.odb

$(STAMPS)/scan.sha: $(BUILD_DIR)/3_4_place.odb FORCE
	$(call stamp,$(BUILD_DIR)/3_4_place.odb $(FINISH_TCL) flow/scan.tcl)

$(BUILD_DIR)/4_1_scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_1_scan.log flow/scan.tcl

# ------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------

cts: $(BUILD_DIR)/4_3_cts_repair.odb

$(STAMPS)/cts.sha: $(BUILD_DIR)/4_1_scan.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_1_scan.odb $(FINISH_TCL) flow/clock_tree.tcl flow/cts.tcl)

$(BUILD_DIR)/4_2_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_2_cts.log flow/cts.tcl

$(STAMPS)/cts_repair.sha: $(BUILD_DIR)/4_2_cts.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_2_cts.odb $(FINISH_TCL) flow/clock_tree.tcl flow/cts_repair.tcl)

$(BUILD_DIR)/4_3_cts_repair.odb: $(STAMPS)/cts_repair.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/4_3_cts_repair.log flow/cts_repair.tcl
	STAGE=4_3_cts_repair MODE=shift PARASITICS=placement $(OPENROAD) \
	    -log $(BUILD_DIR)/logs/4_3_cts_repair.shift.log flow/report_built.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

FINAL_DIR := $(BUILD_ROOT)/flow/final
VIEWS_DIR := $(BUILD_ROOT)/flow/views
FINAL_DB  := $(FINAL_DIR)/$(DESIGN).odb
export FINAL_DIR VIEWS_DIR

# Stages that draw pictures open OpenROAD's GUI without a display.
GUI = QT_QPA_PLATFORM=offscreen

global_route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/5_3_antenna.odb

$(STAMPS)/global_route.sha: $(BUILD_DIR)/4_3_cts_repair.odb FORCE
	$(call stamp,$(BUILD_DIR)/4_3_cts_repair.odb $(FINISH_TCL) flow/clock_tree.tcl \
	    flow/route_settings.tcl flow/corner_rc.tcl flow/global_route.tcl flow/picture_congestion.tcl)

$(BUILD_DIR)/5_1_global_route.odb: $(STAMPS)/global_route.sha
	$(GUI) $(OPENROAD) -log $(BUILD_DIR)/logs/5_1_global_route.log flow/global_route.tcl
	STAGE=5_1_global_route MODE=shift PARASITICS=global_routing $(OPENROAD) \
	    -log $(BUILD_DIR)/logs/5_1_global_route.shift.log flow/report_built.tcl

$(STAMPS)/detail_route.sha: $(BUILD_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_1_global_route.odb $(FINISH_TCL) flow/detail_route.tcl)

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/detail_route.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_2_route.log flow/detail_route.tcl

$(STAMPS)/antenna.sha: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_2_route.odb $(FINISH_TCL) flow/antenna.tcl)

$(BUILD_DIR)/5_3_antenna.odb: $(STAMPS)/antenna.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_3_antenna.log flow/antenna.tcl

# Timing ECO on the routed database, from its own extraction at the
# slow and the fast corner
eco: $(BUILD_DIR)/5_4_eco.odb

$(STAMPS)/eco.sha: $(BUILD_DIR)/5_3_antenna.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_3_antenna.odb $(FINISH_TCL) flow/corner_rc.tcl flow/extract.tcl flow/eco_extract.tcl flow/eco_chains.tcl flow/eco.tcl)

$(BUILD_DIR)/5_4_eco.odb: $(STAMPS)/eco.sha
	CORNER=slow $(OPENROAD) -log $(BUILD_DIR)/logs/5_4_eco_extract.slow.log flow/eco_extract.tcl
	CORNER=fast $(OPENROAD) -log $(BUILD_DIR)/logs/5_4_eco_extract.fast.log flow/eco_extract.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_4_eco.log flow/eco.tcl

# Edits that repair does not make (clock pins, scan outputs, SRAM
# outputs, hold delays, antenna diodes), from the ECO's own extraction
edit: $(BUILD_DIR)/5_5_edit.odb

$(STAMPS)/edit.sha: $(BUILD_DIR)/5_4_eco.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_4_eco.odb $(FINISH_TCL) flow/corner_rc.tcl flow/extract.tcl flow/edit_extract.tcl flow/eco_nets.tcl flow/edit_settings.tcl flow/clock_stages.tcl flow/edit_fixes.tcl flow/eco_edit.tcl)

$(BUILD_DIR)/5_5_edit.odb: $(STAMPS)/edit.sha
	CORNER=slow $(OPENROAD) -log $(BUILD_DIR)/logs/5_5_edit_extract.slow.log flow/edit_extract.tcl
	CORNER=fast $(OPENROAD) -log $(BUILD_DIR)/logs/5_5_edit_extract.fast.log flow/edit_extract.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_5_edit.log flow/eco_edit.tcl

# Last hold, slew and capacitance repairs, from the edit stage's own
# extraction
touch: $(BUILD_DIR)/5_6_touch.odb

$(STAMPS)/touch.sha: $(BUILD_DIR)/5_5_edit.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_5_edit.odb $(FINISH_TCL) flow/corner_rc.tcl flow/extract.tcl flow/touch_extract.tcl flow/eco_nets.tcl flow/edit_settings.tcl flow/touch_settings.tcl flow/clock_stages.tcl flow/edit_fixes.tcl flow/touch_fixes.tcl flow/eco_touch.tcl)

$(BUILD_DIR)/5_6_touch.odb: $(STAMPS)/touch.sha
	CORNER=slow $(OPENROAD) -log $(BUILD_DIR)/logs/5_6_touch_extract.slow.log flow/touch_extract.tcl
	CORNER=fast $(OPENROAD) -log $(BUILD_DIR)/logs/5_6_touch_extract.fast.log flow/touch_extract.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_6_touch.log flow/eco_touch.tcl

# Far clock pins back onto leaf buffers
clock_pins: $(BUILD_DIR)/5_7_clock_pins.odb

$(STAMPS)/clock_pins.sha: $(BUILD_DIR)/5_6_touch.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_6_touch.odb $(FINISH_TCL) flow/corner_rc.tcl flow/extract.tcl flow/clock_pins_extract.tcl flow/eco_nets.tcl flow/edit_settings.tcl flow/clock_stages.tcl flow/edit_fixes.tcl flow/eco_clock_pins.tcl)

$(BUILD_DIR)/5_7_clock_pins.odb: $(STAMPS)/clock_pins.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_7_clock_pins_extract.log flow/clock_pins_extract.tcl
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_7_clock_pins.log flow/eco_clock_pins.tcl

# Antenna diodes at the SRAMs' signal pins
sram_diodes: $(BUILD_DIR)/5_8_sram_diodes.odb

$(STAMPS)/sram_diodes.sha: $(BUILD_DIR)/5_7_clock_pins.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_7_clock_pins.odb $(FINISH_TCL) flow/corner_rc.tcl flow/edit_fixes.tcl flow/eco_sram_diodes.tcl)

$(BUILD_DIR)/5_8_sram_diodes.odb: $(STAMPS)/sram_diodes.sha
	$(OPENROAD) -log $(BUILD_DIR)/logs/5_8_sram_diodes.log flow/eco_sram_diodes.tcl

# ------------------------------------------------------------------
# Final database, GDS and reports
# ------------------------------------------------------------------

final: $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).gds \
       $(BUILD_DIR)/reports/6_final.func.rpt $(BUILD_DIR)/reports/6_final.shift.rpt
gds: $(FINAL_DIR)/$(DESIGN).gds

$(STAMPS)/final.sha: $(BUILD_DIR)/5_8_sram_diodes.odb FORCE
	$(call stamp,$(BUILD_DIR)/5_8_sram_diodes.odb $(FINISH_TCL) flow/final.tcl flow/picture_routed.tcl)

$(FINAL_DB): $(STAMPS)/final.sha
	@mkdir -p $(FINAL_DIR)
	$(GUI) $(OPENROAD) -log $(BUILD_DIR)/logs/6_final.log flow/final.tcl

$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DB)

$(STAMPS)/gds.sha: $(FINAL_DIR)/$(DESIGN).def FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).def flow/stream.py $(ADDITIONAL_LEFS) $(ADDITIONAL_GDS))

$(FINAL_DIR)/$(DESIGN).gds: $(STAMPS)/gds.sha
	klayout -b -r flow/stream.py -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd gds_file=$@ \
	    > $(BUILD_DIR)/logs/6_stream.log

# Overview picture of the final database
picture: $(BUILD_DIR)/reports/overview.png

$(STAMPS)/overview.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/picture_overview.tcl)

$(BUILD_DIR)/reports/overview.png: $(STAMPS)/overview.sha
	@mkdir -p $(@D)
	$(GUI) PICTURE_DB=$(FINAL_DB) PICTURE_PNG=$@ $(OPENROAD) \
	    -log $(BUILD_DIR)/logs/6_overview.log flow/picture_overview.tcl

# Timing on the extracted views, with the clock tree report in func
$(BUILD_DIR)/reports/6_final.%.rpt: $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	STAGE=6_final STAGE_DB=$(FINAL_DB) MODE=$* PARASITICS=$(VIEWS_DIR)/$(DESIGN)_%s.spef \
	    $(OPENROAD) -log $(BUILD_DIR)/logs/6_final.$*.log flow/report_built.tcl

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
VIEW_FILES   := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .pins) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEW = $(OPENROAD) -log $(BUILD_DIR)/logs/view_$(notdir $@).log flow/views.tcl

views: $(VIEW_FILES)

$(STAMPS)/views.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(STAGE_TCL) flow/finish_settings.tcl flow/extract.tcl flow/views.tcl $(TYP_LIB_FILES))

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=lef $(VIEW)

$(VIEWS_DIR)/$(DESIGN).v: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=netlist $(VIEW)

$(VIEWS_DIR)/$(DESIGN).pins: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=pins $(VIEW)

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	VIEW=spef CORNER=$* $(VIEW)

# Each corner's Liberty in a session of its own
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef
	VIEW=liberty CORNER=$* $(VIEW)

$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	VIEW=sdc MODE=$* $(VIEW)

# ------------------------------------------------------------------
# Sign-off: the whole flow, the sign-off command, the own checks
# ------------------------------------------------------------------

# The own checks are kept in their own file.
-include scripts/checks.mk
-include formal/formal.mk
-include scripts/handoff.mk

OWN_CHECKS := check-clock-tree check-scan check-reset check-topmetal2 check-floorplan check-antenna-gds

# Each sign-off run takes eight job slots. Two runs side by side, each in
# its DRC with up to four of the kit's extra rules at once, held 45.6 GB of
# this machine's 48.3 GB on four slots each, and ran it out on seven (run
# record "Sign-off of both revisions"), so make signoff runs them one after
# the other.
SIGNOFF_THREADS ?= 8

# Revision B, the north-edge ECO on the base's final database
-include eco/revb/revb.mk

# The sign-off command reads the final database, its GDS and the
# synthesised netlist, not the hand-off views, so each run starts as
# soon as its GDS is streamed and the views are built beside it. Its
# status is kept, so that make signoff reads it after every other step
# whatever its verdict. Each run writes its rows of runs/signoff.csv,
# which are then committed.
signoff-run: $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(BUILD_ROOT)/signoff
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_THREADS) --out $(BUILD_ROOT)/signoff/full; \
	    echo $$? > $(BUILD_ROOT)/signoff/full.status

# The base's own checks on its hand-off views, the four-state reset
# check on the hand-off netlist as well as the RTL, each to its end even
# where one fails (-k), with the status kept. They run beside the two
# sign-off runs, on few threads.
BASE_CHECKS_STATUS := $(BUILD_ROOT)/checks/base.status
OWN_CHECK_THREADS  ?= 2

base-checks-run: $(VIEW_FILES) $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(BUILD_ROOT)/checks
	$(MAKE) -j 1 -k THREADS=$(OWN_CHECK_THREADS) FINAL_NETLIST=$(VIEWS_DIR)/$(DESIGN).v $(OWN_CHECKS); \
	    echo $$? > $(BASE_CHECKS_STATUS)

# The base is built first on THREADS. Its sign-off run then starts beside
# revision B's ECO, the views, the final timing reports and the own checks
# of both revisions (make -j 4). Revision B's sign-off run follows alone,
# since two runs at once do not fit in memory. Revision B's change count
# reads both sign-off reports, so it runs last.
SIGNOFF_GOALS := signoff-run $(REVB_FINAL)/snowfinch_det.gds base-checks-run revb-checks-run \
                 $(BUILD_DIR)/reports/6_final.func.rpt $(BUILD_DIR)/reports/6_final.shift.rpt

signoff: $(FINAL_DIR)/$(DESIGN).gds
	$(MAKE) -j 4 $(SIGNOFF_GOALS)
	$(MAKE) revb-signoff-run
	$(MAKE) revb-changes; changes=$$?; \
	    failed=0; \
	    test "$$(cat $(BUILD_ROOT)/signoff/full.status)" = 0 || \
	        { echo "signoff run of the base failed, see $(BUILD_ROOT)/signoff/full"; failed=1; }; \
	    test "$$(cat $(REVB_SIGNOFF).status)" = 0 || \
	        { echo "signoff run of revision B failed, see $(REVB_SIGNOFF)"; failed=1; }; \
	    test "$$(cat $(BASE_CHECKS_STATUS))" = 0 || { echo "an own check of the base failed"; failed=1; }; \
	    test "$$(cat $(REVB_CHECKS_STATUS))" = 0 || { echo "an own check of revision B failed"; failed=1; }; \
	    test $$changes = 0 || { echo "revision B's change count or frozen structures failed"; failed=1; }; \
	    test $$failed = 0

# ------------------------------------------------------------------
# CI: synthesis through global placement, then the checks
# ------------------------------------------------------------------

ci-flow: $(BUILD_DIR)/3_1_global_place.odb
	CHECK_DB=$< CHECK_MODE=func $(OPENROAD) -log $(BUILD_DIR)/logs/check_flow.func.log scripts/check_flow.tcl
	CHECK_DB=$< CHECK_MODE=shift $(OPENROAD) -log $(BUILD_DIR)/logs/check_flow.shift.log scripts/check_flow.tcl
	CHECK_DB=$< $(OPENROAD) -log $(BUILD_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl
	$(MAKE) -f scripts/checks.mk BUILD_ROOT=$(BUILD_ROOT) check-antenna-gds-broken

clean:
	rm -rf $(BUILD_DIR) $(ORFS_WORK) $(FINAL_DIR) $(VIEWS_DIR)

FORCE:

# ------------------------------------------------------------------
# Tests: the command that the README gives and CI calls
# ------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/snowfinch_det.toml

# CI has the machine to itself. The checks of the RTL run in one line
# and the flow with its early check in another, side by side, each on a
# fixed share of 14 of the 15 cores, so that runs repeat.
CI_LOGIC          := model function mutants coverage
CI_LAYOUT         := flow early
CI_CHECKS         := $(CI_LOGIC) $(CI_LAYOUT)
CI_LOGIC_THREADS  := 8
CI_LAYOUT_THREADS := 6
CI_DIR            := $(BUILD_ROOT)/ci

# Mutants and coverage run on a fixed number of cores, so that their
# time stays as measured.
CHECK_THREADS  ?= 3

.PHONY: ci ci-model ci-function ci-mutants ci-coverage ci-early

# Each check's output goes to its log, printed once both lines end,
# with its status and time.
define ci_line
	for check in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory THREADS=$(2) CHECK_THREADS=$(2) ci-$$check \
	      > $(CI_DIR)/$$check.log 2>&1; \
	  echo "$$check $$? $$(( $$(date +%s) - start ))"; \
	done > $(CI_DIR)/$(3).status
endef

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); \
	( $(call ci_line,$(CI_LOGIC),$(CI_LOGIC_THREADS),logic) ) & \
	( $(call ci_line,$(CI_LAYOUT),$(CI_LAYOUT_THREADS),layout) ) & \
	wait; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	  echo "=== ci-$$check"; cat $(CI_DIR)/$$check.log 2>/dev/null; \
	  line=$$(grep -h "^$$check " $(CI_DIR)/logic.status $(CI_DIR)/layout.status 2>/dev/null); \
	  set -- $$line; \
	  if [ "$$2" = 0 ]; then passed=$$((passed + 1)); echo "CI check $$check passed in $$3 s"; \
	  else failed=$$((failed + 1)); echo "CI check $$check failed (status $${2:-none}, $${3:-?} s)"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$passed -eq $(words $(CI_CHECKS))

ci-model:
	python3 -m model.checks

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) \
	    --out $(BUILD_ROOT)/signoff/ci_function

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CHECK_THREADS) \
	    --out $(BUILD_ROOT)/signoff/ci_mutants

ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(CHECK_THREADS) \
	    --out $(BUILD_ROOT)/signoff/ci_coverage

ci-early: $(BUILD_DIR)/3_1_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_1_global_place.odb -j $(THREADS) \
	    --out $(BUILD_ROOT)/signoff/ci_early
