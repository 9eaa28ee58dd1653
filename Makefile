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

.PHONY: all synth floorplan place cts route trunk-repair trunk-mend final eco eco-route eco-wires gds views signoff signoff-run scan-sim-final report-clock-final trunk-report trunk-report-test report-clock model ci ci-function ci-layout ci-flow ci-check-flow ci-check-targets ci-early \
        check-flow check-flow-test check-flow-run check-targets check-targets-test check-targets-run cell-count report-timing picture picture-units \
        fourstate fourstate-test depth48 whitebox whitebox-test scan-netlist scan-sim scan-sim-test gds-rules gds-rules-test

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
	$(MAKE) --no-print-directory trunk-repair

# Trunk nets that the whole-design route left with wire or vias below M6
# outside their pin windows are routed again over M6 and M7 in a scratch
# design in which every other net is held as special wiring and M2 to M5
# are open only in the windows, parted where two meet
# (flow/trunk_repair_plan.tcl, flow/trunk_repair_scratch.tcl). A net whose
# scratch route ends in a violation keeps its routed wire. The nets that the
# scratch route leaves with wire below M6 outside their windows are routed
# again in groups whose windows do not meet, with only the group's windows
# open, a group to a session (flow/trunk_repair_group.tcl), and take the
# new wire where it is better. The new wires are
# put into 5_route.odb (flow/trunk_repair_splice.tcl). The router's rule
# check then runs strip by strip over the die (flow/trunk_repair_check.tcl),
# and the nets that it marks beside a changed net are routed again round
# the held trunk wires (flow/trunk_repair_mend.tcl), in up to four passes
# of the check. An end-of-line marker between shapes of one net's own wire
# is acted on once, as the check says. Where the fourth pass still marks a
# changed net, the routed
# database stands without the repair; once for each detailed route. A pin
# window is the pin's box grown by TRUNK_WINDOW_UM on each side
# (specification, clock trunks), the figure that the trunk report judges
# by.
TRUNK_WINDOW_UM := 0.6
TRUNK_CHECK_STRIPS := 1 2 3 4
TRUNK_REPAIR = $(RESULTS)/trunk_repair

trunk-repair:
	if [ ! $(RESULTS)/5_4_trunks.done -nt $(RESULTS)/5_2_route.odb ]; then \
	    rm -rf $(TRUNK_REPAIR) && mkdir -p $(TRUNK_REPAIR) && \
	    cp $(RESULTS)/5_route.odb $(TRUNK_REPAIR)/5_route_input.odb && \
	    export TRUNK_REPAIR_WORK=$(TRUNK_REPAIR) TRUNK_WINDOW=$(TRUNK_WINDOW_UM) \
	        TRUNK_REPAIR_ODB=$(TRUNK_REPAIR)/5_route_input.odb TRUNK_REPAIR_OUT=$(RESULTS)/5_route.odb && \
	    $(ORFS) run RUN_SCRIPT=flow/trunk_repair_plan.tcl RUN_LOG_NAME_STEM=5_4_trunk_plan && \
	    if [ -f $(TRUNK_REPAIR)/scratch.def ]; then \
	        $(ORFS) run RUN_SCRIPT=flow/trunk_repair_scratch.tcl RUN_LOG_NAME_STEM=5_4_trunk_scratch && \
	        for group in $$(seq 1 $$(cat $(TRUNK_REPAIR)/groups.count)); do \
	            TRUNK_REPAIR_GROUP=$$group $(ORFS) run RUN_SCRIPT=flow/trunk_repair_group.tcl \
	                RUN_LOG_NAME_STEM=5_4_trunk_group_$$group || exit 1; \
	        done && \
	        $(ORFS) run RUN_SCRIPT=flow/trunk_repair_splice.tcl RUN_LOG_NAME_STEM=5_4_trunk_splice && \
	        for check in 1 2 3 4; do \
	            for strip in $(TRUNK_CHECK_STRIPS); do \
	                TRUNK_REPAIR_CHECK=$$check TRUNK_REPAIR_STRIP=$$strip TRUNK_REPAIR_STRIPS=$(words $(TRUNK_CHECK_STRIPS)) \
	                    $(ORFS) run RUN_SCRIPT=flow/trunk_repair_check.tcl \
	                    RUN_LOG_NAME_STEM=5_4_trunk_check_$${check}_$$strip || exit 1; \
	            done; \
	            if [ ! -f $(TRUNK_REPAIR)/marks_$$check.txt ]; then touch $(TRUNK_REPAIR)/check_clean; break; fi; \
	            [ $$check = 4 ] || TRUNK_REPAIR_CHECK=$$check $(MAKE) --no-print-directory trunk-mend || exit 1; \
	        done && \
	        if [ ! -f $(TRUNK_REPAIR)/check_clean ]; then \
	            echo "trunk repair: the router's check still marks changed nets after 3 mends, the routed database stands without the repair" | \
	                tee $(TRUNK_REPAIR)/abandoned.txt; \
	            cp $(TRUNK_REPAIR)/5_route_input.odb $(RESULTS)/5_route.odb; \
	        fi; \
	    else \
	        echo "trunk repair: no trunk net outside its pin windows, no trunk wire replaced"; \
	        cp $(TRUNK_REPAIR)/5_route_input.odb $(RESULTS)/5_route.odb; \
	    fi && \
	    touch $(RESULTS)/5_4_trunks.done; \
	fi

# The nets that a pass of the trunk repair's check marks are routed again
# (TRUNK_REPAIR_CHECK names the pass); an attempt that stops with DRT-1231
# lists the pins for the next, as make eco-route does
trunk-mend:
	for attempt in 1 2 3 4; do \
	    log=5_4_trunk_mend_$${TRUNK_REPAIR_CHECK}_$$attempt; \
	    if $(ORFS) run RUN_SCRIPT=flow/trunk_repair_mend.tcl RUN_LOG_NAME_STEM=$$log; then exit 0; fi; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/$$log.log); \
	    test -n "$$pins" || exit 1; \
	    echo "$$pins" >> $(TRUNK_REPAIR)/mend_unreached.txt; \
	done; \
	exit 1

# The post-route repair runs between the fill and the final report, once for
# each routed database: extraction in a session of its own, the repair, its
# detailed route, and threshold swaps on its final wires; with nothing to
# repair they leave the fill as it is. Where the swaps leave a setup or slew
# miss, the stages run once more on the repaired wires (6_eco_again.todo),
# and make eco-wires still compares the final wires with those before the
# first round
ECO_STAGES = \
	rm -f $(RESULTS)/6_eco_route.todo $(RESULTS)/6_eco_unreached.txt $(RESULTS)/6_eco_again.todo && \
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract && \
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	$(MAKE) --no-print-directory eco-route && \
	$(ORFS) run RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap && \
	$(ORFS) run RUN_SCRIPT=flow/apply_swaps.tcl RUN_LOG_NAME_STEM=6_eco_apply

final: route
	$(ORFS) 6_1_fill $(RESULTS)/6_1_fill.sdc
	if [ ! $(RESULTS)/6_eco.done -nt $(RESULTS)/5_route.odb ]; then \
	    cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_eco_input.odb && \
	    $(ECO_STAGES) && \
	    if [ -f $(RESULTS)/6_eco_again.todo ]; then \
	        cat $(RESULTS)/6_eco_again.todo && $(ECO_STAGES); \
	    fi && \
	    touch $(RESULTS)/6_eco.done; \
	fi
	$(ORFS) finish

gds: final
	$(ORFS) gds

# One more post-route repair round on the variant's 6_1_fill.odb, without
# checking what changed upstream, then make redo-6_report redo-gds
eco:
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_eco_input.odb
	$(ECO_STAGES)

# The repair's detailed route, when eco.tcl left one to do. An attempt that
# stops with DRT-1231 (a pin without access point) lists the pins for the
# next, which routes their nets again too; one that stops otherwise, or
# names no pin, ends the stage
eco-route:
	if [ -f $(RESULTS)/6_eco_route.todo ]; then \
	    for attempt in 1 2 3 4; do \
	        if $(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt; then exit 0; fi; \
	        pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/6_eco_route_$$attempt.log); \
	        test -n "$$pins" || exit 1; \
	        echo "$$pins" >> $(RESULTS)/6_eco_unreached.txt; \
	    done; \
	    exit 1; \
	fi

# Wires of the final database against those before the post-route repair:
# nets rerouted, and every trunk wire unchanged (fails otherwise); first seen
# to fail against the global routes, where no trunk has a wire
eco-wires: gds
	if [ -f $(RESULTS)/6_eco_input.odb ]; then \
	    ! openroad -python -exit flow/compare_wires.py $(RESULTS)/6_eco_input.odb $(RESULTS)/5_1_grt.odb \
	        $(REPORTS)/eco_wires_bad.txt > /dev/null 2>&1 && \
	    grep -q "^FAIL  trunk wires changed" $(REPORTS)/eco_wires_bad.txt && \
	    openroad -python -exit flow/compare_wires.py $(RESULTS)/6_eco_input.odb $(RESULTS)/6_final.odb \
	        $(REPORTS)/eco_wires.txt; \
	else \
	    echo "no post-route repair input, nothing to compare" > $(REPORTS)/eco_wires.txt; \
	fi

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

# Views for chip integration, each read back once by the tool that uses it.
# make handoff-views builds them from a final database that already exists,
# e.g. make -j3 handoff-views NUM_CORES=1 BUILD=/var/cache/NAME
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
FINAL        := $(RESULTS)/6_final
STA          := sta -no_init -no_splash -exit -threads $(NUM_CORES)
ORFS_VALUE    = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: handoff handoff-views handoff-gds handoff-lef handoff-lib handoff-lib-ss handoff-lib-tt handoff-lib-ff \
        handoff-netlist handoff-spef handoff-sdc handoff-pins handoff-trunks handoff-read-gds handoff-read-lef \
        handoff-read-abstract handoff-read-netlist handoff-read-powered handoff-read-func handoff-read-scan_shift \
        handoff-read-model handoff-read-pins handoff-read-sdc handoff-read-trunks

handoff: gds
	$(MAKE) --no-print-directory handoff-views

handoff-views: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins handoff-trunks
	rm -f $(HANDOFF)/readback.txt $(HANDOFF_WORK)/*.result
	-$(MAKE) --no-print-directory -k $(addprefix handoff-read-,gds lef abstract netlist powered func scan_shift model pins sdc trunks)
	python3 flow/handoff/summary.py $(HANDOFF_WORK) $(HANDOFF)/readback.txt

# ORFS merges the register files from their LEF alone, because the platform
# ships no layout for them (GDS_ALLOW_EMPTY)
handoff-gds:
	mkdir -p $(HANDOFF)
	cp $(FINAL).gds $(HANDOFF)/mullein_dmc.gds

handoff-lef:
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(abspath $(FINAL).odb) HANDOFF_LEF=$(abspath $(HANDOFF)/mullein_dmc.lef) \
	    $(OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1

# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, so the models are written from func.sdc without it
handoff-lib: handoff-lib-ss handoff-lib-tt handoff-lib-ff

handoff-lib-ss handoff-lib-tt handoff-lib-ff: handoff-lib-%: $(HANDOFF_WORK)/func_model.sdc
	HANDOFF_CORNER=$* HANDOFF_ODB=$(abspath $(FINAL).odb) HANDOFF_SPEF=$(abspath $(FINAL).spef) \
	    HANDOFF_SDC=$(abspath $<) HANDOFF_LIB=$(abspath $(HANDOFF)/mullein_dmc_$*.lib) \
	    $(ORFS) run RUN_SCRIPT=flow/handoff/timing_model.tcl RUN_LOG_NAME_STEM=handoff_model_$* \
	    > $(HANDOFF_WORK)/model_$*.log 2>&1

$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

handoff-netlist:
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(abspath $(FINAL).odb) HANDOFF_NETLIST=$(abspath $(HANDOFF)/mullein_dmc.v) \
	    HANDOFF_POWERED=$(abspath $(HANDOFF)/mullein_dmc_pwr.v) \
	    $(ORFS) run RUN_SCRIPT=flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist \
	    > $(HANDOFF_WORK)/netlist.log 2>&1

# The platform has one set of extraction rules, so the flow's extraction of
# the final database serves SS, TT and FF alike
handoff-spef:
	mkdir -p $(HANDOFF)
	cp $(FINAL).spef $(HANDOFF)/mullein_dmc.spef

# The SDCs keep the folder layout from which they source the grade script.
# Each names the budget reference flip-flops that the sign-off tool's
# procedure chooses on the final netlist and SPEF at SS, in place of the call
# to that procedure, so that it stands alone
handoff-sdc: handoff-netlist handoff-spef
	mkdir -p $(HANDOFF)/constraints $(HANDOFF_WORK)
	cp constraints/grade.tcl $(HANDOFF)/constraints/
	libraries="$(call ORFS_VALUE,SLOW_LIB_FILES)" && test -n "$$libraries" && cd $(HANDOFF) && \
	for mode in func scan_shift; do \
	    rm -f constraints/$$mode.sdc; \
	    HANDOFF_LIBRARIES="$$libraries" HANDOFF_SOURCE_SDC=$(abspath constraints)/$$mode.sdc \
	        HANDOFF_OUT=constraints/$$mode.sdc $(STA) $(abspath flow/handoff/standalone_sdc.tcl) \
	        > $(abspath $(HANDOFF_WORK))/sdc_$$mode.log 2>&1 || exit 1; \
	done

handoff-pins:
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(abspath $(FINAL).odb) HANDOFF_PINS=$(abspath $(HANDOFF)/mullein_dmc_pins.txt) \
	    $(OPENROAD) flow/handoff/pin_order.tcl > $(HANDOFF_WORK)/pins.log 2>&1

# The trunk report fails while trunk wire stands below M6 (DR-14); its
# verdict goes into the read-back summary instead of stopping the views
handoff-trunks:
	mkdir -p $(HANDOFF)
	rm -f $(REPORTS)/trunk_report.txt
	-$(MAKE) --no-print-directory trunk-report ROUTED=$(FINAL).odb
	cp $(REPORTS)/trunk_report.txt $(HANDOFF)/mullein_dmc_trunks.txt

# ============================================================================
# Hand-off read-back
# ============================================================================

# Each read-back leaves its last line in $(HANDOFF_WORK)/NAME.result, failed
# or not, and each check of the project's own is first seen to fail on a
# broken copy of its view

handoff-read-gds:
	rm -f $(HANDOFF_WORK)/gds.txt
	! $(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF)/mullein_dmc.gds $(HANDOFF)/mullein_dmc.lef "" \
	    > $(HANDOFF_WORK)/gds_bad.txt
	grep -q "^FAIL  fakeregfile_32x46: 6 instances without layout" $(HANDOFF_WORK)/gds_bad.txt
	$(PYTHON_EXE) flow/handoff/check_gds.py $(HANDOFF)/mullein_dmc.gds $(HANDOFF)/mullein_dmc.lef "fakeregfile.*" \
	    > $(HANDOFF_WORK)/gds.txt; status=$$?; tail -1 $(HANDOFF_WORK)/gds.txt > $(HANDOFF_WORK)/gds.result; exit $$status

handoff-read-lef:
	rm -f $(HANDOFF_WORK)/lef.txt
	awk '/^  PIN VDD/ { supply = 1 } supply && /LAYER M9/ { sub("M9", "M8") } /^  END VDD/ { supply = 0 } \
	    /^  PIN fault_config/ { skip = 1 } !skip { print } /^  END fault_config/ { skip = 0 }' \
	    $(HANDOFF)/mullein_dmc.lef > $(HANDOFF_WORK)/bad.lef
	! openroad -python -exit -no_splash -threads $(NUM_CORES) flow/handoff/check_abstract.py $(abspath $(FINAL).odb) \
	    $(HANDOFF_WORK)/bad.lef > $(HANDOFF_WORK)/lef_bad.txt 2>&1
	grep -q "^FAIL  fault_config missing" $(HANDOFF_WORK)/lef_bad.txt
	grep -q "^FAIL  VDD POWER on M8" $(HANDOFF_WORK)/lef_bad.txt
	openroad -python -exit -no_splash -threads $(NUM_CORES) flow/handoff/check_abstract.py $(abspath $(FINAL).odb) \
	    $(HANDOFF)/mullein_dmc.lef > $(HANDOFF_WORK)/lef.txt 2>&1; \
	    status=$$?; tail -1 $(HANDOFF_WORK)/lef.txt > $(HANDOFF_WORK)/lef.result; exit $$status

handoff-read-abstract: $(HANDOFF_WORK)/handoff_top.v
	rm -f $(HANDOFF_WORK)/abstract_read.log
	HANDOFF_TECH_LEF=$(call ORFS_VALUE,TECH_LEF) HANDOFF_LEF=$(HANDOFF)/mullein_dmc.lef HANDOFF_TOP=$< \
	    HANDOFF_MODELS="$(foreach corner,ss tt ff,$(HANDOFF)/mullein_dmc_$(corner).lib)" \
	    $(OPENROAD) flow/handoff/readback_abstract.tcl > $(HANDOFF_WORK)/abstract_read.log 2>&1; \
	    status=$$?; tail -1 $(HANDOFF_WORK)/abstract_read.log > $(HANDOFF_WORK)/abstract.result; exit $$status

$(HANDOFF_WORK)/handoff_top.v: $(HANDOFF)/mullein_dmc.lef
	python3 flow/handoff/tiny_top.py $< $@

handoff-read-netlist handoff-read-powered: handoff-read-%:
	rm -f $(HANDOFF_WORK)/$*_read.log
	HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(if $(filter powered,$*),mullein_dmc_pwr.v,mullein_dmc.v)) \
	    $(ORFS) run RUN_SCRIPT=flow/handoff/readback_netlist.tcl RUN_LOG_NAME_STEM=handoff_read_$* \
	    > $(HANDOFF_WORK)/$*_read.log 2>&1; \
	    status=$$?; tail -1 $(HANDOFF_WORK)/$*_read.log > $(HANDOFF_WORK)/$*.result; exit $$status

handoff-read-func handoff-read-scan_shift: handoff-read-%:
	rm -f $(HANDOFF_WORK)/$*_read.log
	libraries="$(call ORFS_VALUE,SLOW_LIB_FILES)" && test -n "$$libraries" && cd $(HANDOFF) && \
	    HANDOFF_LIBRARIES="$$libraries" HANDOFF_SDC=constraints/$*.sdc \
	    $(STA) $(abspath flow/handoff/readback_timing.tcl) > $(abspath $(HANDOFF_WORK))/$*_read.log 2>&1; \
	    status=$$?; tail -1 $(abspath $(HANDOFF_WORK))/$*_read.log > $(abspath $(HANDOFF_WORK))/$*.result; exit $$status

# Flat timing against the SS model under compare.sdc, first with one setup
# arc of the model moved by 50 ps, which must fail. The tolerance is 1% of
# the clk_core period; on r10 the model's clock-to-output read up to 11.5 ps
# late, since it takes the port's load as a lumped capacitance.
HANDOFF_MODEL_TOLERANCE := 12.5

handoff-read-model: $(HANDOFF_WORK)/handoff_top.v
	rm -f $(HANDOFF_WORK)/model.txt
	libraries="$(call ORFS_VALUE,SLOW_LIB_FILES)" && test -n "$$libraries" && \
	    HANDOFF_LIBRARIES="$$libraries" HANDOFF_NETLIST=$(HANDOFF)/mullein_dmc.v \
	    HANDOFF_SPEF=$(HANDOFF)/mullein_dmc.spef HANDOFF_SDC=flow/handoff/compare.sdc \
	    HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks_flat.txt \
	    $(STA) flow/handoff/port_slacks.tcl > $(HANDOFF_WORK)/slacks_flat.log 2>&1
	for corner in ss tt ff; do \
	    HANDOFF_MODEL=$(HANDOFF)/mullein_dmc_$$corner.lib HANDOFF_TOP=$< HANDOFF_SDC=flow/handoff/compare.sdc \
	        HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks_$$corner.txt \
	        $(STA) flow/handoff/port_slacks.tcl > $(HANDOFF_WORK)/slacks_$$corner.log 2>&1 || exit 1; \
	done
	awk '/^ *pin\("/ { pin = $$0; gsub(/^ *pin\("|"\).*$$/, "", pin) } \
	    /timing_type : setup_rising/ && !done { armed = 1 } \
	    armed && /values\(/ { match($$0, /"[-0-9.]+"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	    sub(/"[-0-9.]+"/, "\"" value + 50 "\""); armed = 0; done = 1; print pin > "$(HANDOFF_WORK)/bad_pin.txt" } \
	    { print }' $(HANDOFF)/mullein_dmc_ss.lib > $(HANDOFF_WORK)/bad_ss.lib
	! cmp -s $(HANDOFF)/mullein_dmc_ss.lib $(HANDOFF_WORK)/bad_ss.lib
	HANDOFF_MODEL=$(HANDOFF_WORK)/bad_ss.lib HANDOFF_TOP=$< HANDOFF_SDC=flow/handoff/compare.sdc \
	    HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks_bad.txt \
	    $(STA) flow/handoff/port_slacks.tcl > $(HANDOFF_WORK)/slacks_bad.log 2>&1
	! python3 flow/handoff/compare_model.py $(HANDOFF_WORK)/slacks_flat.txt $(HANDOFF_WORK)/slacks_bad.txt \
	    $(HANDOFF_MODEL_TOLERANCE) > $(HANDOFF_WORK)/model_bad.txt
	grep -q "^$$(cat $(HANDOFF_WORK)/bad_pin.txt | sed 's/\[/\\[/g') *setup *rise .* FAIL$$" $(HANDOFF_WORK)/model_bad.txt
	python3 flow/handoff/compare_model.py $(HANDOFF_WORK)/slacks_flat.txt $(HANDOFF_WORK)/slacks_ss.txt \
	    $(HANDOFF_MODEL_TOLERANCE) > $(HANDOFF_WORK)/model.txt; \
	    status=$$?; tail -1 $(HANDOFF_WORK)/model.txt > $(HANDOFF_WORK)/model.result; exit $$status

handoff-read-pins:
	rm -f $(HANDOFF_WORK)/pins.txt
	sed -e 's/ tag_wr_err / swapped /' -e 's/ dfi_cs\[0\] / tag_wr_err /' -e 's/ swapped / dfi_cs[0] /' \
	    $(HANDOFF)/mullein_dmc_pins.txt > $(HANDOFF_WORK)/bad_pins.txt
	! python3 flow/handoff/check_pin_order.py $(HANDOFF_WORK)/bad_pins.txt $(HANDOFF)/mullein_dmc.lef \
	    > $(HANDOFF_WORK)/pins_bad.txt
	grep -q "^FAIL  south groups west to east: req_ tag_ dfi_ tag_ dfi_ dp_" $(HANDOFF_WORK)/pins_bad.txt
	python3 flow/handoff/check_pin_order.py $(HANDOFF)/mullein_dmc_pins.txt $(HANDOFF)/mullein_dmc.lef \
	    > $(HANDOFF_WORK)/pins.txt; status=$$?; tail -1 $(HANDOFF_WORK)/pins.txt > $(HANDOFF_WORK)/pins.result; exit $$status

# An SDC stands alone only if every file that it sources is in the hand-off
# and it calls none of the sign-off tool's procedures: first seen to fail on
# the project's own SDCs, and the reference guard on a misspelt flip-flop
handoff-read-sdc:
	rm -rf $(HANDOFF_WORK)/sdc.txt $(HANDOFF_WORK)/bad_sdc
	mkdir -p $(HANDOFF_WORK)/bad_sdc/constraints
	cp constraints/func.sdc constraints/scan_shift.sdc constraints/grade.tcl $(HANDOFF_WORK)/bad_sdc/constraints/
	! python3 flow/handoff/check_sdc.py $(HANDOFF_WORK)/bad_sdc > $(HANDOFF_WORK)/sdc_bad.txt
	grep -q "^FAIL  constraints/func.sdc:[0-9]* sources /opt/signoff/sdc.tcl, which is not in the hand-off" \
	    $(HANDOFF_WORK)/sdc_bad.txt
	grep -q "^FAIL  constraints/scan_shift.sdc:[0-9]* calls a sign-off procedure" $(HANDOFF_WORK)/sdc_bad.txt
	sed 's/-reference_pin \[get_pins -quiet {\([^}]*\)}/-reference_pin [get_pins -quiet {\1_misspelt}/' \
	    $(HANDOFF)/constraints/func.sdc > $(HANDOFF_WORK)/bad_reference.sdc
	grep -q "_misspelt}" $(HANDOFF_WORK)/bad_reference.sdc
	libraries="$(call ORFS_VALUE,SLOW_LIB_FILES)" && test -n "$$libraries" && cd $(HANDOFF) && \
	    ! HANDOFF_LIBRARIES="$$libraries" HANDOFF_SDC=work/bad_reference.sdc \
	    $(STA) $(abspath flow/handoff/readback_timing.tcl) > $(abspath $(HANDOFF_WORK))/sdc_bad_reference.log 2>&1
	grep -q "budget reference of clk_core not found" $(HANDOFF_WORK)/sdc_bad_reference.log
	python3 flow/handoff/check_sdc.py $(HANDOFF) > $(HANDOFF_WORK)/sdc.txt; \
	    status=$$?; tail -1 $(HANDOFF_WORK)/sdc.txt > $(HANDOFF_WORK)/sdc.result; exit $$status

handoff-read-trunks:
	tail -1 $(HANDOFF)/mullein_dmc_trunks.txt > $(HANDOFF_WORK)/trunks.result

# ============================================================================
# Sign-off and models
# ============================================================================

# The project's own scripts on the build, then every check of the sign-off
# command in both modes; a failing step does not stop the others under
# make -k. The scripts come first, so that signoff/pending can be read
# against their results before the command runs. The command records its
# main figures in runs/signoff.csv.
signoff: views trunk-report report-clock-final gds-rules check-targets cell-count fourstate scan-sim-final eco-wires handoff signoff-run

signoff-run: views
	signoff run signoff/mullein_dmc.toml --record

scan-sim-final: gds
	$(MAKE) --no-print-directory scan-sim ODB=$(RESULTS)/6_final.odb

report-clock-final: gds
	$(MAKE) --no-print-directory report-clock CLOCK_ODB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_CHECK=1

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

# The test command: function checks beside the flow, then the floorplan and
# scan targets and the early sign-off of the placed design, and the GDS rule
# check on its broken and clean layouts (make -j2 ci)
ci: ci-function ci-layout gds-rules-test

ci-function:
	mkdir -p $(BUILD)/ci
	signoff run signoff/mullein_dmc.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/ci/function

# The checks of the placed design and their runs on broken inputs read it
# side by side
ci-layout: ci-flow
	$(MAKE) --no-print-directory -j5 ci-check-flow ci-check-targets ci-early

ci-check-flow ci-check-targets: ci-%:
	$(MAKE) --no-print-directory $* $(CI_ARGS)

ci-early:
	signoff run signoff/mullein_dmc.toml --early $(BUILD)/flow/ci/3_place.odb --out $(BUILD)/ci/early

# ============================================================================
# Checks
# ============================================================================

PLACED     ?= $(RESULTS)/3_place.odb
FLOORPLAN  ?= $(RESULTS)/2_1_floorplan.odb

# Each check and its run on a broken input are independent, so make -j runs
# them side by side
check-flow: check-flow-test check-flow-run

check-flow-run:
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

check-targets: check-targets-test check-targets-run

check-targets-run:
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

# The config and ordering runs of the bench at QUEUE_DEPTH 48, the largest
# depth of the requirement, on copies of the RTL and testbench, since the
# bench may not override parameters. DEPTH48_RTL names another RTL folder.
DEPTH48_RTL ?= rtl

depth48:
	bash tests/depth48/run.sh $(DEPTH48_RTL) $(BUILD)/depth48

# The reset_safe run with the cases that write the scheduler's state by
# hierarchical reference, which the sign-off bench may not hold. It is
# first run on a copy of the RTL whose checker holds 255 in place of 511
# during a safe reset, and must fail there.
WHITEBOX_BAD = $(BUILD)/whitebox-test

whitebox: whitebox-test
	bash tests/whitebox/run.sh rtl $(BUILD)/whitebox

whitebox-test:
	rm -rf $(WHITEBOX_BAD) && mkdir -p $(WHITEBOX_BAD)/rtl
	cp rtl/*.sv $(WHITEBOX_BAD)/rtl/
	sed -i "s/SAFE_REFRESH           = 9'd511;/SAFE_REFRESH           = 9'd255;/" $(WHITEBOX_BAD)/rtl/dmc_checker.sv
	! cmp -s rtl/dmc_checker.sv $(WHITEBOX_BAD)/rtl/dmc_checker.sv
	! bash tests/whitebox/run.sh $(WHITEBOX_BAD)/rtl $(WHITEBOX_BAD) > $(WHITEBOX_BAD)/run.log 2>&1
	grep -q "PREab rank 0 passed" $(WHITEBOX_BAD)/run.log
	@echo "whitebox fails on the RTL whose checker holds 255 during a safe reset"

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
	mkdir -p $(BUILD)/flow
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

# Clock latency, skew and transition, one corner a session, with each clock
# net's driver, loads, capacitance, wire and transition in
# $(REPORTS)/clock_nets_<corner>_<stage>.txt
CLOCK_ODB ?= $(RESULTS)/4_cts.odb

# With CLOCK_CHECK=1 each corner fails where a clock-net pin is over 45 ps,
# and both corners run before the target fails
report-clock:
	mkdir -p $(REPORTS)
	status=0; \
	for corner in slow fast; do \
	    CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) \
	        CLOCK_CHECK=$(CLOCK_CHECK) CLOCK_NETS_FILE=$(REPORTS)/clock_nets_$${corner}_$(notdir $(basename $(CLOCK_ODB))).txt \
	        $(ORFS) run RUN_SCRIPT=flow/report_clock.tcl RUN_LOG_NAME_STEM=clock_$${corner}_$(notdir $(basename $(CLOCK_ODB))) \
	        || status=1; \
	done; \
	exit $$status

# Kit rules that the flow's KLayout deck does not measure in full, over the
# whole die of the final GDS (flow/gds_rules.py): the width of M4 to M7 shapes
# across their direction (Mn.W.3) at any length, and the M2 and M3 gaps by the
# lengths of the facing edges and corner to corner (Mn.S.1 to Mn.S.6)
FINAL_GDS ?= $(RESULTS)/6_final.gds

gds-rules: gds-rules-test gds
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) flow/gds_rules.py $(FINAL_GDS) mullein_dmc $(REPORTS)/gds_rules.txt

# The check is first run on the broken layout of tests/cases/gds_rules_cases.py
# and must report each rule listed in tests/cases/gds_rules.expected with its
# count, then pass the clean layout
GDS_RULES_TEST = $(BUILD)/flow/check-test/gds_rules

gds-rules-test:
	mkdir -p $(GDS_RULES_TEST)
	$(PYTHON_EXE) tests/cases/gds_rules_cases.py $(GDS_RULES_TEST)/bad.gds $(GDS_RULES_TEST)/good.gds
	! $(PYTHON_EXE) flow/gds_rules.py $(GDS_RULES_TEST)/bad.gds cases $(GDS_RULES_TEST)/bad.txt > $(GDS_RULES_TEST)/bad.log 2>&1
	while read -r expected; do \
	    grep -q "^$$expected$$" $(GDS_RULES_TEST)/bad.txt || { echo "the check missed: $$expected"; exit 1; }; \
	done < tests/cases/gds_rules.expected
	$(PYTHON_EXE) flow/gds_rules.py $(GDS_RULES_TEST)/good.gds cases $(GDS_RULES_TEST)/good.txt > $(GDS_RULES_TEST)/good.log 2>&1
	@echo "gds-rules fails on each broken shape and passes the clean layout"

# Clock trunk wire length by layer on the routed database (DR-14)
ROUTED ?= $(RESULTS)/6_final.odb

trunk-report: trunk-report-test
	mkdir -p $(REPORTS)
	openroad -python -exit -no_splash flow/trunk_report.py $(abspath $(ROUTED)) $(REPORTS)/trunk_report.txt $(TRUNK_WINDOW_UM)

# The report is first run on a copy of the routed design in which
# tests/cases/bad_trunk.py draws one trunk on M3 and gives another a 0.5 um
# jog on M5 away from its pins, and must fail on both
trunk-report-test:
	mkdir -p $(BUILD)/flow/check-test
	openroad -python -exit -no_splash tests/cases/bad_trunk.py $(abspath $(ROUTED)) \
	    $(abspath $(BUILD)/flow/check-test/bad_trunk.odb) > $(BUILD)/flow/check-test/bad_trunk.log 2>&1
	! openroad -python -exit -no_splash flow/trunk_report.py $(abspath $(BUILD)/flow/check-test/bad_trunk.odb) \
	    $(BUILD)/flow/check-test/trunk_report_bad.txt $(TRUNK_WINDOW_UM) >> $(BUILD)/flow/check-test/bad_trunk.log 2>&1
	grep -q "^FAIL  .*: M3 10.0;.* outside: M3 10.0" $(BUILD)/flow/check-test/trunk_report_bad.txt
	grep -q "^FAIL  .*: M5 0.5 M6 10.0;.* outside: M5 0.5" $(BUILD)/flow/check-test/trunk_report_bad.txt
	@echo "trunk-report fails on a trunk drawn on M3 and on a 0.5 um M5 jog outside the pin windows"
