# ------------------------------------------------------------------
# checks.mk   project checks beside sign-off, and their failure runs
# ------------------------------------------------------------------
#
# Each check-NAME prints one PASS or FAIL line and fails on a missing or
# unreadable input. Each check-NAME-broken runs the same check on a bad
# input and passes only if the check failed for the expected reason.
#
# Through the Makefile the checks wait for the whole sign-off run. To
# run one alone: make -f scripts/checks.mk check-NAME

BUILD_ROOT ?= build
BUILD_DIR  ?= $(BUILD_ROOT)/snowfinch_det
THREADS    ?= 2
ifndef SLOW_LIB_FILES
include flow/config.mk
endif

PYTHON_EXE  ?= python3
CHECKS_DIR  := $(BUILD_ROOT)/checks
FLOW_FINAL  := $(BUILD_ROOT)/flow/final
FLOW_VIEWS  := $(BUILD_ROOT)/flow/views
EXPECT_FAIL := scripts/expect_failure.sh
CHECKS_TCL  := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: checks checks-broken \
        check-reset check-reset-broken \
        check-topmetal2 check-topmetal2-broken \
        check-clock-tree check-clock-tree-broken \
        check-scan check-scan-broken check-scan-sram-broken check-scan-test-mode-broken \
        check-scan-test-mode-fanout-broken \
        check-floorplan check-floorplan-broken \
        check-antenna-gds check-antenna-gds-broken

checks: check-reset check-topmetal2 check-clock-tree check-scan check-floorplan check-antenna-gds

checks-broken: check-reset-broken check-topmetal2-broken check-clock-tree-broken check-scan-broken \
               check-scan-sram-broken check-scan-test-mode-broken check-scan-test-mode-fanout-broken \
               check-floorplan-broken check-antenna-gds-broken

# ------------------------------------------------------------------
# Control outputs after reset, four-state
# ------------------------------------------------------------------

# The RTL always, the netlist when FINAL_NETLIST names one
check-reset:
	python3 scripts/check_reset.py --work $(CHECKS_DIR)/reset --jobs $(THREADS) \
	    $(if $(FINAL_NETLIST),--netlist $(FINAL_NETLIST))

# Bad input: a copy of the RTL in which the smp_ready flop has lost its
# reset, so that the port keeps its power-up X through the reset.
RESET_BROKEN := $(CHECKS_DIR)/reset_broken

check-reset-broken:
	rm -rf $(RESET_BROKEN)
	mkdir -p $(RESET_BROKEN)/source
	cp rtl/*.sv $(RESET_BROKEN)/source/
	sed -i "/^ *smp_ready *<= *1'b0;$$/d" $(RESET_BROKEN)/source/smp_in.sv
	! cmp -s rtl/smp_in.sv $(RESET_BROKEN)/source/smp_in.sv
	$(EXPECT_FAIL) check-reset "smp_ready=x" -- \
	    python3 scripts/check_reset.py --work $(RESET_BROKEN) --rtl-dir $(RESET_BROKEN)/source \
	    --sequences both --jobs 1

# ------------------------------------------------------------------
# Nothing on TopMetal2
# ------------------------------------------------------------------

TOPMETAL_GDS ?= $(FLOW_FINAL)/snowfinch_det.gds
TOPMETAL_DB  ?= $(FLOW_FINAL)/snowfinch_det.odb

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py --gds $(TOPMETAL_GDS) --db $(TOPMETAL_DB) --threads $(THREADS)

# Bad input: a GDS with one TopMetal2 box, and a database with a
# TopMetal2 strap, wire, via and pin.
TOPMETAL_BROKEN := $(CHECKS_DIR)/topmetal2_broken

check-topmetal2-broken:
	rm -rf $(TOPMETAL_BROKEN)
	mkdir -p $(TOPMETAL_BROKEN)
	$(PYTHON_EXE) tests/topmetal2_sample.py $(TOPMETAL_BROKEN)/sample.gds
	SAMPLE_DB=$(TOPMETAL_BROKEN)/sample.odb $(CHECKS_TCL) \
	    -log $(TOPMETAL_BROKEN)/sample.log tests/topmetal2_sample.tcl
	$(EXPECT_FAIL) check-topmetal2 "GDS: 1 shapes on layer 134" "database: 4 on TopMetal2" -- \
	    $(PYTHON_EXE) scripts/check_topmetal2.py --gds $(TOPMETAL_BROKEN)/sample.gds \
	    --db $(TOPMETAL_BROKEN)/sample.odb

# ------------------------------------------------------------------
# Insertion delay, skew and clock slew
# ------------------------------------------------------------------

# Limits of the specification, section Floorplan, at the slow corner
CLOCK_LATENCY_MAX_NS := 3.0
CLOCK_SKEW_MAX_NS    := 0.6

# The final database is timed with the views' SPEF; any other database
# needs CLOCK_ESTIMATE=1, for parasitics estimated from its placement.
CLOCK_DB          ?= $(FLOW_FINAL)/snowfinch_det.odb
CLOCK_SPEF        ?= $(FLOW_VIEWS)/snowfinch_det_{corner}.spef
CLOCK_CONSTRAINTS ?= constraints

CLOCK_TREE = python3 scripts/check_clock_tree.py --latency-max $(CLOCK_LATENCY_MAX_NS) \
             --skew-max $(CLOCK_SKEW_MAX_NS) --constraints $(CLOCK_CONSTRAINTS) --threads $(THREADS)

check-clock-tree:
	$(CLOCK_TREE) --db $(CLOCK_DB) $(if $(CLOCK_ESTIMATE),--estimate,--spef '$(CLOCK_SPEF)') \
	    --work $(CHECKS_DIR)/clock_tree

# Bad inputs: the placed database, which has no clock tree yet, then the
# final database with a SPEF that is not there, then with a mode that
# has no constraints
CLOCK_BROKEN := $(CHECKS_DIR)/clock_tree_broken

check-clock-tree-broken:
	$(EXPECT_FAIL) check-clock-tree "no clock tree" -- \
	    $(CLOCK_TREE) --db $(BUILD_DIR)/3_4_place.odb --estimate --work $(CLOCK_BROKEN)
	$(EXPECT_FAIL) check-clock-tree "missing SPEF $(CLOCK_BROKEN)/none_slow.spef" -- \
	    $(CLOCK_TREE) --db $(CLOCK_DB) --spef '$(CLOCK_BROKEN)/none_{corner}.spef' --work $(CLOCK_BROKEN)
	$(EXPECT_FAIL) check-clock-tree "missing constraints constraints/capture.sdc" -- \
	    $(CLOCK_TREE) --db $(CLOCK_DB) --spef '$(CLOCK_SPEF)' --modes func,capture --work $(CLOCK_BROKEN)

# ------------------------------------------------------------------
# Floorplan, utilisation, pins and layers
# ------------------------------------------------------------------

# The placed database, where the cells' share of the core is the
# specification's utilisation; fill and the tree come later.
FLOORPLAN_DB ?= $(BUILD_DIR)/3_4_place.odb

check-floorplan:
	@mkdir -p $(CHECKS_DIR)/floorplan
	CHECK_DB=$(FLOORPLAN_DB) $(CHECKS_TCL) -log $(CHECKS_DIR)/floorplan/check_floorplan.log \
	    scripts/check_floorplan.tcl

# Bad input: revision B's final database, whose LLR pins stand on the
# north edge and not on the east edge of the base's floorplan
check-floorplan-broken:
	@mkdir -p $(CHECKS_DIR)/floorplan_broken
	$(EXPECT_FAIL) check-floorplan "pin llr_" "not right" -- \
	    env CHECK_DB=$(BUILD_ROOT)/revb/final/snowfinch_det.odb $(CHECKS_TCL) \
	    -log $(CHECKS_DIR)/floorplan_broken/check_floorplan.log scripts/check_floorplan.tcl

# ------------------------------------------------------------------
# Scan flush through every chain
# ------------------------------------------------------------------

# The hand-off netlist, from which chip integration takes the chains
FINAL_NETLIST_SCAN := $(or $(FINAL_NETLIST),$(FLOW_VIEWS)/snowfinch_det.v)
SCAN_REPORT        ?= $(BUILD_DIR)/reports/scan_chains.txt

check-scan:
	python3 scripts/check_scan.py --netlist $(FINAL_NETLIST_SCAN) --report $(SCAN_REPORT) \
	    --work $(CHECKS_DIR)/scan

# Bad input: a copy of the netlist in which the scan inputs of the
# middle flops of two chains are swapped, which breaks both chains.
SCAN_BROKEN := $(CHECKS_DIR)/scan_broken

check-scan-broken:
	rm -rf $(SCAN_BROKEN)
	mkdir -p $(SCAN_BROKEN)
	python3 tests/scan_broken_netlist.py $(FINAL_NETLIST_SCAN) $(SCAN_REPORT) $(SCAN_BROKEN)/snowfinch_det.v
	$(EXPECT_FAIL) check-scan "came back wrong at scan_out" -- \
	    python3 scripts/check_scan.py --netlist $(SCAN_BROKEN)/snowfinch_det.v --report $(SCAN_REPORT) \
	    --work $(SCAN_BROKEN)

# Bad input: a copy of the netlist in which the first scan_out gate
# takes test_mode from the port net instead of its buffer.
SCAN_TEST_MODE_BROKEN := $(CHECKS_DIR)/scan_test_mode_broken

check-scan-test-mode-broken:
	rm -rf $(SCAN_TEST_MODE_BROKEN)
	mkdir -p $(SCAN_TEST_MODE_BROKEN)
	python3 tests/test_mode_broken_netlist.py $(FINAL_NETLIST_SCAN) $(SCAN_TEST_MODE_BROKEN)/snowfinch_det.v
	$(EXPECT_FAIL) check-scan "test_mode port net drives 2 loads besides antenna diodes" -- \
	    python3 scripts/check_scan.py --netlist $(SCAN_TEST_MODE_BROKEN)/snowfinch_det.v --report $(SCAN_REPORT) \
	    --work $(SCAN_TEST_MODE_BROKEN)

# Bad input: a copy of the netlist in which every load of the test_mode
# buffer tree hangs on the port buffer's output net again.
SCAN_TEST_MODE_FANOUT_BROKEN := $(CHECKS_DIR)/scan_test_mode_fanout_broken

check-scan-test-mode-fanout-broken:
	rm -rf $(SCAN_TEST_MODE_FANOUT_BROKEN)
	mkdir -p $(SCAN_TEST_MODE_FANOUT_BROKEN)
	python3 tests/test_mode_fanout_broken_netlist.py $(FINAL_NETLIST_SCAN) \
	    $(SCAN_TEST_MODE_FANOUT_BROKEN)/snowfinch_det.v
	$(EXPECT_FAIL) check-scan "has a fanout of" "above 8" -- \
	    python3 scripts/check_scan.py --netlist $(SCAN_TEST_MODE_FANOUT_BROKEN)/snowfinch_det.v \
	    --report $(SCAN_REPORT) --work $(SCAN_TEST_MODE_FANOUT_BROKEN)

# Bad input: a copy of the netlist in which A_MEN of one SRAM takes the
# net of its A_WEN, which test_mode does not gate, so that the memory is
# written in shift whenever the scanned write enable is high.
SCAN_SRAM_BROKEN := $(CHECKS_DIR)/scan_sram_broken
SCAN_SRAM        := rev_buf1.sram

check-scan-sram-broken:
	rm -rf $(SCAN_SRAM_BROKEN)
	mkdir -p $(SCAN_SRAM_BROKEN)
	python3 tests/scan_sram_broken_netlist.py $(FINAL_NETLIST_SCAN) $(SCAN_SRAM_BROKEN)/snowfinch_det.v $(SCAN_SRAM)
	$(EXPECT_FAIL) check-scan "words of $(SCAN_SRAM) changed during shift" -- \
	    python3 scripts/check_scan.py --netlist $(SCAN_SRAM_BROKEN)/snowfinch_det.v --report $(SCAN_REPORT) \
	    --work $(SCAN_SRAM_BROKEN)

# ------------------------------------------------------------------
# Antenna ratios in the GDS, SRAMs included
# ------------------------------------------------------------------

# The kit's deck takes over half an hour on the block, on THREADS.
ANTENNA_GDS ?= $(FLOW_FINAL)/snowfinch_det.gds
ANTENNA_DEF ?= $(FLOW_FINAL)/snowfinch_det.def
ANTENNA_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

check-antenna-gds:
	python3 scripts/check_antenna_gds.py --gds $(ANTENNA_GDS) --def $(ANTENNA_DEF) --lef $(ANTENNA_LEF) \
	    --threads $(THREADS) --work $(CHECKS_DIR)/antenna_gds

# Bad input: a gate under a Metal4 plate of 300 times its area, whose
# diode joins the plate only through Metal5. The kit's deck passes it.
ANTENNA_BROKEN := $(CHECKS_DIR)/antenna_gds_broken

check-antenna-gds-broken:
	rm -rf $(ANTENNA_BROKEN)
	mkdir -p $(ANTENNA_BROKEN)
	$(PYTHON_EXE) tests/antenna_gds_sample.py $(ANTENNA_BROKEN)/sample.gds
	$(EXPECT_FAIL) check-antenna-gds "Ant.b_Metal4 ratio 303.8" -- \
	    python3 scripts/check_antenna_gds.py --gds $(ANTENNA_BROKEN)/sample.gds --work $(ANTENNA_BROKEN)
