# ============================================================================
# Makefile
# Synthesis, layout, views and checks of Mullein-DMC
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
VARIANT    ?= base

BUILD      := build
FLOW_WORK  := $(abspath $(BUILD)/flow)
RESULTS    := $(FLOW_WORK)/results/asap7/mullein_dmc/$(VARIANT)
LOGS       := $(FLOW_WORK)/logs/asap7/mullein_dmc/$(VARIANT)
REPORTS    := $(FLOW_WORK)/reports/asap7/mullein_dmc/$(VARIANT)
OPENROAD   := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# The platform sets its own list, so the scan-less DFFHQx4 is barred here
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs serially even under make -j: its rule for the synthesized netlist
# and SDC names two targets, and make -j would run the synthesis twice at once
ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)

export FLOW_HOME

.PHONY: all synth floorplan place cts route final eco gds views signoff signoff-run scan-sim-final report-clock-final trunk-report trunk-report-test report-clock model ci ci-function ci-layout ci-flow \
        check-flow check-flow-test check-targets check-targets-test cell-count report-timing picture picture-units \
        fourstate fourstate-test scan-netlist scan-sim scan-sim-test

all: final

# ============================================================================
# Layout stages
# ============================================================================

synth:
	mkdir -p $(BUILD)
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# The post-route repair runs between the fill and the final report, once for
# each routed database; with nothing to repair it leaves the fill as it is
final: route
	$(ORFS) 6_1_fill $(RESULTS)/6_1_fill.sdc
	if [ ! $(RESULTS)/6_eco.done -nt $(RESULTS)/5_route.odb ]; then \
	    $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && touch $(RESULTS)/6_eco.done; \
	fi
	$(ORFS) finish

gds: final
	$(ORFS) gds

# One more post-route repair round on the variant's 6_1_fill.odb, without
# checking what changed upstream, then make redo-6_report redo-gds
eco:
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco

# Rerun one stage from the database that the stage before it saved, without
# checking what changed upstream, e.g. make redo-place
redo-%:
	$(ORFS) do-$*

# ============================================================================
# Hand-off views
# ============================================================================

# Each corner's timing view is written in a session of its own, because with
# both corners loaded the fast view takes the slow clock-to-output
VIEWS := $(BUILD)/views

views: gds
	$(ORFS) do-generate_abstract CORNERS=slow
	$(ORFS) do-generate_abstract CORNERS=fast
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(VIEWS)/
	cp $(RESULTS)/mullein_dmc.lef $(RESULTS)/mullein_dmc_slow.lib $(RESULTS)/mullein_dmc_fast.lib $(VIEWS)/
	cp constraints/func.sdc constraints/scan_shift.sdc constraints/grade.tcl $(VIEWS)/

# ============================================================================
# Sign-off and models
# ============================================================================

# Every check of the sign-off command in both modes, then the project's own
# scripts on the same build; a failing step does not stop the others under
# make -k. The command records its main figures in runs/signoff.csv.
signoff: views signoff-run check-targets cell-count fourstate scan-sim-final trunk-report report-clock-final

signoff-run: views
	signoff run signoff/mullein_dmc.toml --record

scan-sim-final: gds
	$(MAKE) --no-print-directory scan-sim ODB=$(RESULTS)/6_final.odb

report-clock-final: gds
	$(MAKE) --no-print-directory report-clock CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef

model:
	bash model/run_models.sh

# ============================================================================
# Continuous integration
# ============================================================================

# Synthesis and the flow through placement, then the checks of constraints,
# macros and supplies; build/flow/ci is where CI's early sign-off looks.
# CI places without the timing- and routability-driven passes, which took
# 23 of the 37 minutes of a full placement and change none of these checks.
CI_ARGS := VARIANT=ci FLOW_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

ci-flow:
	$(MAKE) --no-print-directory place $(CI_ARGS)
	ln -sfn results/asap7/mullein_dmc/ci $(BUILD)/flow/ci
	$(MAKE) --no-print-directory check-flow $(CI_ARGS)

# The test command: function checks beside the flow, then the floorplan and
# scan targets and the early sign-off of the placed design (make -j2 ci)
ci: ci-function ci-layout

ci-function:
	mkdir -p $(BUILD)/ci
	signoff run signoff/mullein_dmc.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/ci/function

ci-layout: ci-flow
	$(MAKE) --no-print-directory check-targets $(CI_ARGS)
	signoff run signoff/mullein_dmc.toml --early $(BUILD)/flow/ci/3_place.odb --out $(BUILD)/ci/early

# ============================================================================
# Checks
# ============================================================================

PLACED     ?= $(RESULTS)/3_place.odb
FLOORPLAN  ?= $(RESULTS)/2_1_floorplan.odb

check-flow: check-flow-test
	CHECK_ODB=$(abspath $(PLACED)) $(ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

# The check is first run on a copy of the placed design that
# tests/cases/bad_flow.tcl breaks, with tests/cases/bad_flow.sdc, and must
# report each fault listed in tests/cases/bad_flow.expected
check-flow-test:
	mkdir -p $(BUILD)/flow/check-test
	CHECK_ODB=$(abspath $(PLACED)) BAD_ODB=$(abspath $(BUILD)/flow/check-test/bad_flow.odb) \
	    $(OPENROAD) tests/cases/bad_flow.tcl > $(BUILD)/flow/check-test/break_flow.log 2>&1
	! CHECK_ODB=$(abspath $(BUILD)/flow/check-test/bad_flow.odb) CHECK_SDCS=tests/cases/bad_flow.sdc \
	    $(ORFS) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_bad \
	    > $(BUILD)/flow/check-test/check_flow.log 2>&1
	while read -r expected; do \
	    grep -q "^FAIL: .*$$expected" $(BUILD)/flow/check-test/check_flow.log || \
	        { echo "the check missed: $$expected"; exit 1; }; \
	done < tests/cases/bad_flow.expected
	@echo "check-flow fails on each broken input"

check-targets: check-targets-test
	CHECK_ODB=$(abspath $(PLACED)) FLOORPLAN_ODB=$(abspath $(FLOORPLAN)) \
	    $(ORFS) run RUN_SCRIPT=flow/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

# The check is first run on a copy of the placed design that
# tests/cases/bad_targets.tcl breaks, and must fail there on each target
# listed in tests/cases/bad_targets.expected
check-targets-test:
	mkdir -p $(BUILD)/flow/check-test
	CHECK_ODB=$(abspath $(PLACED)) BAD_ODB=$(abspath $(BUILD)/flow/check-test/bad.odb) \
	    $(OPENROAD) tests/cases/bad_targets.tcl > $(BUILD)/flow/check-test/break.log 2>&1
	! CHECK_ODB=$(abspath $(BUILD)/flow/check-test/bad.odb) FLOORPLAN_ODB=$(abspath $(FLOORPLAN)) \
	    $(ORFS) run RUN_SCRIPT=flow/check_targets.tcl RUN_LOG_NAME_STEM=check_targets_bad \
	    MAX_ROUTING_LAYER=M8 > $(BUILD)/flow/check-test/check.log 2>&1
	while read -r expected; do \
	    grep -q "^FAIL  $$expected" $(BUILD)/flow/check-test/check.log || \
	        { echo "the check missed: $$expected"; exit 1; }; \
	done < tests/cases/bad_targets.expected
	@echo "check-targets fails on each broken target"

# Cold start from unknown flops: no control output may be unknown after reset
fourstate: fourstate-test
	bash tests/fourstate/run.sh rtl $(BUILD)/fourstate

# The simulation is first run on a copy of the RTL in which the checker's
# block flag has lost its reset, and must fail on dfi_cs and fault_illegal
FOURSTATE_BAD := $(BUILD)/fourstate-test

fourstate-test:
	rm -rf $(FOURSTATE_BAD)
	mkdir -p $(FOURSTATE_BAD)/rtl
	cp rtl/*.sv $(FOURSTATE_BAD)/rtl/
	sed -i "/^ *blocked <= 1'b0;/d" $(FOURSTATE_BAD)/rtl/dmc_checker.sv
	! cmp -s rtl/dmc_checker.sv $(FOURSTATE_BAD)/rtl/dmc_checker.sv
	! bash tests/fourstate/run.sh $(FOURSTATE_BAD)/rtl $(FOURSTATE_BAD) > $(FOURSTATE_BAD)/run.log 2>&1
	grep -q "^FAIL: dfi_cs unknown" $(FOURSTATE_BAD)/run.log
	grep -q "^FAIL: fault_illegal is x" $(FOURSTATE_BAD)/run.log
	@echo "fourstate fails on the RTL without the reset of the block flag"

# Scan shift through the chains of a placed or final database, e.g.
# make scan-sim ODB=build/flow/results/asap7/mullein_dmc/base/6_final.odb
ODB       ?= $(PLACED)
SCAN_DIR  := $(BUILD)/scan/$(notdir $(basename $(ODB)))
SCAN_RECORD = $(subst /results/,/reports/,$(dir $(abspath $(ODB))))scan_chains.txt

scan-netlist:
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(abspath $(ODB)) SCAN_NETLIST=$(abspath $(SCAN_DIR)/netlist.v) SCAN_CHAINS=$(abspath $(SCAN_DIR)/chains.txt) \
	    $(ORFS) run RUN_SCRIPT=flow/scan_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist > $(SCAN_DIR)/netlist.log 2>&1
	grep "^chain" $(SCAN_DIR)/chains.txt
	awk '/^chain/ { chain = $$2; next } { print chain, $$1 }' $(SCAN_DIR)/chains.txt > $(SCAN_DIR)/traced.lst
	if [ -f $(SCAN_RECORD) ]; then \
	    awk '/^chain/ { chain = $$2; next } { print chain, $$1 }' $(SCAN_RECORD) > $(SCAN_DIR)/record.lst; \
	    cmp $(SCAN_DIR)/traced.lst $(SCAN_DIR)/record.lst; \
	    echo "traced chains match the stitch record"; \
	else \
	    echo "no stitch record at $(SCAN_RECORD)"; \
	fi

scan-sim: scan-sim-test
	bash tests/scan/run.sh $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/sim

# The simulation is first run on a copy of the netlist in which chain 3 is
# cut and chain 5 skips a flip-flop, and must fail on both chains alone
scan-sim-test: scan-netlist
	mkdir -p $(SCAN_DIR)/bad
	python3 tests/scan/break_netlist.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/bad/netlist.v
	! bash tests/scan/run.sh $(SCAN_DIR)/bad/netlist.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/bad > $(SCAN_DIR)/bad/run.log 2>&1
	grep -q "^3 .* FAIL$$" $(SCAN_DIR)/bad/run.log
	grep -q "^5 .* FAIL$$" $(SCAN_DIR)/bad/run.log
	test "$$(grep -c '^[0-7] .* pass$$' $(SCAN_DIR)/bad/run.log)" -eq 6
	@echo "scan-sim fails on a cut chain and on a chain one flip-flop short"

# ============================================================================
# Reports
# ============================================================================

# Adds the final database's column once it exists
cell-count:
	SYNTH_ODB=$(RESULTS)/1_synth.odb PLACED_ODB=$(abspath $(PLACED)) COUNT_REPORT=$(REPORTS)/cell_count.txt \
	    FINAL_ODB=$(wildcard $(RESULTS)/6_final.odb) \
	    $(OPENROAD) flow/count_cells.tcl

report-timing:
	TIMING_ODB=$(abspath $(PLACED)) TIMING_SDC=constraints/func.sdc \
	    $(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(notdir $(basename $(PLACED)))

picture:
	PICTURE_ODB=$(abspath $(PLACED)) PICTURE_PNG=$(abspath $(BUILD)/flow/mullein_dmc_$(VARIANT)_$(notdir $(basename $(PLACED))).png) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Placed cells coloured by unit, with the cells and area of each unit in a
# table beside the picture, e.g. make picture-units PLACED=<odb> PICTURE_RUN=r10
PICTURE_RUN ?= $(VARIANT)
PYTHON_EXE  ?= python3
UNITS_STEM   = $(abspath $(BUILD)/flow/mullein_dmc_$(VARIANT)_$(notdir $(basename $(PLACED)))_units)

picture-units:
	mkdir -p $(BUILD)/flow
	PICTURE_ODB=$(abspath $(PLACED)) PICTURE_RUN=$(PICTURE_RUN) PICTURE_TABLE=$(UNITS_STEM).txt \
	    PICTURE_BOXES=$(UNITS_STEM).boxes $(OPENROAD) flow/picture_units.tcl
	$(PYTHON_EXE) flow/picture_units.py $(UNITS_STEM).boxes $(UNITS_STEM).png

# Clock latency, skew and transition, one corner a session
CLOCK_ODB ?= $(RESULTS)/4_cts.odb

report-clock:
	for corner in slow fast; do \
	    CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) \
	        $(ORFS) run RUN_SCRIPT=flow/report_clock.tcl RUN_LOG_NAME_STEM=clock_$${corner}_$(notdir $(basename $(CLOCK_ODB))) \
	        || exit 1; \
	done

# Clock trunk wire length by layer on the routed database (DR-14)
ROUTED ?= $(RESULTS)/6_final.odb

trunk-report: trunk-report-test
	mkdir -p $(REPORTS)
	openroad -python -exit -no_splash flow/trunk_report.py $(abspath $(ROUTED)) $(REPORTS)/trunk_report.txt

# The report is first run on a copy of the routed design in which
# tests/cases/bad_trunk.py draws one trunk on M3, and must fail there
trunk-report-test:
	mkdir -p $(BUILD)/flow/check-test
	openroad -python -exit -no_splash tests/cases/bad_trunk.py $(abspath $(ROUTED)) \
	    $(abspath $(BUILD)/flow/check-test/bad_trunk.odb) > $(BUILD)/flow/check-test/bad_trunk.log 2>&1
	! openroad -python -exit -no_splash flow/trunk_report.py $(abspath $(BUILD)/flow/check-test/bad_trunk.odb) \
	    $(BUILD)/flow/check-test/trunk_report_bad.txt >> $(BUILD)/flow/check-test/bad_trunk.log 2>&1
	grep -q "^FAIL  .*M3" $(BUILD)/flow/check-test/trunk_report_bad.txt
	@echo "trunk-report fails on a trunk drawn on M3"
