# ------------------------------------------------------------------
# handoff.mk   the hand-off package of both revisions
# ------------------------------------------------------------------
#
# make views and make revb-views build every view from each revision's
# final database. make handoff then measures each revision's clock
# latency by corner and mode from those views, and copies the views that
# chip integration reads as text into views/base and views/revb, with
# the SHA-256 of every view, the GDS, the netlist and the SPEF too, which
# are not committed for their size. Run it after make signoff; it builds
# nothing else and fails on a missing view.

BUILD_ROOT ?= build
ifndef SLOW_LIB_FILES
include flow/config.mk
endif

HANDOFF_WORK := $(BUILD_ROOT)/handoff
HANDOFF_DIR  := views
LATENCY       = python3 scripts/clock_latency.py --jobs $(or $(LATENCY_JOBS),2)

# Each revision: its final database, its views' folder, its constraints
BASE_HANDOFF := $(BUILD_ROOT)/flow/final/snowfinch_det.odb $(BUILD_ROOT)/flow/views constraints
REVB_HANDOFF := $(BUILD_ROOT)/revb/final/snowfinch_det.odb $(BUILD_ROOT)/revb/views constraints/revb

.PHONY: clock-latency revb-clock-latency clock-latency-broken handoff

clock-latency:
	$(LATENCY) --title "the base" --db $(word 1,$(BASE_HANDOFF)) \
	    --spef '$(word 2,$(BASE_HANDOFF))/snowfinch_det_{corner}.spef' --constraints $(word 3,$(BASE_HANDOFF)) \
	    --work $(HANDOFF_WORK)/base

revb-clock-latency:
	$(LATENCY) --title "revision B" --db $(word 1,$(REVB_HANDOFF)) \
	    --spef '$(word 2,$(REVB_HANDOFF))/snowfinch_det_{corner}.spef' --constraints $(word 3,$(REVB_HANDOFF)) \
	    --work $(HANDOFF_WORK)/revb

# Bad input: a SPEF that is not there
clock-latency-broken:
	scripts/expect_failure.sh clock-latency "missing SPEF $(HANDOFF_WORK)/broken/none_slow.spef" -- \
	    $(LATENCY) --title "a broken case" --db $(word 1,$(BASE_HANDOFF)) \
	    --spef '$(HANDOFF_WORK)/broken/none_{corner}.spef' --constraints constraints --work $(HANDOFF_WORK)/broken

# The committed package: text views, the latency table, the scan chains
# (the same in both revisions, which add no flop) and the hashes
HANDOFF_SCAN := $(BUILD_ROOT)/snowfinch_det/reports/scan_chains.txt
HANDOFF_TEXT := snowfinch_det.lef snowfinch_det.pins snowfinch_det_slow.lib snowfinch_det_typ.lib \
                snowfinch_det_fast.lib snowfinch_det.func.sdc snowfinch_det.shift.sdc
HANDOFF_ALL  := $(HANDOFF_TEXT) snowfinch_det.gds snowfinch_det.v snowfinch_det_slow.spef \
                snowfinch_det_typ.spef snowfinch_det_fast.spef

handoff: clock-latency revb-clock-latency
	python3 scripts/handoff.py --out $(HANDOFF_DIR) \
	    --revision base $(word 2,$(BASE_HANDOFF)) $(HANDOFF_WORK)/base/clock_latency.rpt \
	    --revision revb $(word 2,$(REVB_HANDOFF)) $(HANDOFF_WORK)/revb/clock_latency.rpt \
	    --text $(HANDOFF_TEXT) --all $(HANDOFF_ALL) --common $(HANDOFF_SCAN)
