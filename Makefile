# ============================================================================
# Makefile : implementation flow of sagebrush_gw
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN   := sagebrush_gw
BUILD    := build/$(DESIGN)
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
OPENROAD := openroad -no_init -exit

RTL := rtl/sagebrush_pkg.sv $(filter-out rtl/sagebrush_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export BUILD_DIR   := $(BUILD)
export RTL_SOURCES := $(RTL)

# Runs repeat exactly only at a fixed thread count, so every stage runs on
# the same count unless it is given on the command line.
FLOW_THREADS ?= 12
export FLOW_THREADS

COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl flow/padding.tcl

# Stage summary lines on the terminal, the whole log in $(LOGS)
show = { grep -E '$(1)' || true; }

# Kit views for the GDS merge. The register files have no layout.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_VIEWS := $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: all synth floorplan tap pdn scan global_place place clock_tree global_route detail_route eco eco2 eco_vt final gds \
        handoff check-handoff signoff signoff-run check-final-floorplan power-sources check-power-sources picture ci early function check-floorplan check-global-place check-floorplan-faults \
        clean FORCE
all: place check-floorplan

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the hashes of its inputs and the tool versions. It is
# rewritten only when they change, so a stage is redone for new content and
# never for a new date alone.
TOOLS = { yosys -V; openroad -version; }

define stamp
$(STAMPS)/$(1).sha: FORCE | $(3)
	@mkdir -p $$(@D)
	@{ $$(TOOLS); sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/settings.tcl,))
$(eval $(call stamp,floorplan,$(COMMON) flow/keepout.tcl flow/floorplan.tcl constraints/func.sdc,$(BUILD)/synth.v))
$(eval $(call stamp,tap,$(COMMON) flow/tap.tcl,$(BUILD)/floorplan.odb))
$(eval $(call stamp,pdn,$(COMMON) flow/pdn.tcl,$(BUILD)/tap.odb))
$(eval $(call stamp,scan,$(COMMON) flow/scan.tcl,$(BUILD)/pdn.odb))
$(eval $(call stamp,global_place,$(COMMON) flow/figures.tcl flow/clock_source.tcl flow/global_place.tcl constraints/func.sdc,$(BUILD)/scan.odb))
$(eval $(call stamp,detail_place,$(COMMON) flow/figures.tcl flow/detail_place.tcl constraints/func.sdc,$(BUILD)/global_place.odb))
$(eval $(call stamp,clock_tree,$(COMMON) flow/figures.tcl flow/clock_tree.tcl constraints/func.sdc,$(BUILD)/placed.odb))
$(eval $(call stamp,global_route,$(COMMON) flow/figures.tcl flow/global_route.tcl constraints/func.sdc,$(BUILD)/clock_tree.odb))
$(eval $(call stamp,detail_route,$(COMMON) flow/detail_route.tcl,$(BUILD)/global_route.odb))
$(eval $(call stamp,eco,$(COMMON) flow/figures.tcl flow/eco_common.tcl flow/eco_steps.tcl flow/eco.tcl flow/eco_route.tcl constraints/func.sdc,$(BUILD)/routed.odb))
$(eval $(call stamp,eco_route,$(COMMON) flow/figures.tcl flow/eco_common.tcl flow/eco_route.tcl constraints/func.sdc,$(BUILD)/eco_global_route.odb))
$(eval $(call stamp,eco2,$(COMMON) flow/figures.tcl flow/eco_common.tcl flow/eco_steps.tcl flow/eco2.tcl flow/eco_route.tcl constraints/func.sdc,$(BUILD)/eco.odb))
$(eval $(call stamp,eco_vt,$(COMMON) flow/figures.tcl flow/eco_common.tcl flow/eco_steps.tcl flow/eco_vt_steps.tcl flow/eco_vt.tcl constraints/func.sdc,$(BUILD)/eco2/eco.odb))
$(eval $(call stamp,final,$(COMMON) flow/final.tcl constraints/func.sdc,$(BUILD)/eco_vt.odb))
$(eval $(call stamp,gds,$(GDS_VIEWS),$(BUILD)/final.def))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log | $(call show,^floorplan:|ERROR|Error)

$(BUILD)/tap.odb: $(STAMPS)/tap.sha
	$(OPENROAD) flow/tap.tcl 2>&1 | tee $(LOGS)/tap.log | $(call show,^tap:|TAP-000|ERROR|Error)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log | $(call show,PSM-0040|ERROR|Error)

$(BUILD)/scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log | $(call show,^scan:|ERROR|Error)

$(BUILD)/global_place.odb: $(STAMPS)/global_place.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log | $(call show,^scan:|^global_place:|ERROR|Error)

$(BUILD)/placed.odb: $(STAMPS)/detail_place.sha
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/detail_place.log | $(call show,^(design_repair|placed):|ERROR|Error)

$(BUILD)/clock_tree.odb: $(STAMPS)/clock_tree.sha
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/clock_tree.log | $(call show,^(clock_tree|tree_built|repaired):|ERROR|Error)

$(BUILD)/global_route.odb: $(STAMPS)/global_route.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/global_route.log | $(call show,^global_route:|overflow|ERROR|Error)

$(BUILD)/routed.odb: $(STAMPS)/detail_route.sha
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/detail_route.log | $(call show,^detail_route:|ERROR|Error)

# The first round's repair and its route are stages of their own, so that
# a route that was stopped starts again from the repaired database.
$(BUILD)/eco_global_route.odb: $(STAMPS)/eco.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log | $(call show,^eco|ERROR|Error)

$(BUILD)/eco.odb: $(STAMPS)/eco_route.sha
	$(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/eco_route.log | $(call show,^eco|ERROR|Error)

# The second round repairs on the first round's extraction, and its route
# runs the first round's route script in a folder of its own. Where the
# first round's route left hold met, the round passes the block on and
# writes no global route, so nothing is routed again. The copy keeps the
# first round's date, so the target is touched.
$(BUILD)/eco2/eco.odb: $(STAMPS)/eco2.sha
	rm -f $(BUILD)/eco2/eco_global_route.odb $(BUILD)/eco2/eco.odb
	$(OPENROAD) flow/eco2.tcl 2>&1 | tee $(LOGS)/eco2.log | $(call show,^eco2|ERROR|Error)
	if [ -f $(BUILD)/eco2/eco_global_route.odb ]; then \
	    BUILD_DIR=$(BUILD)/eco2 $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/eco2_route.log | $(call show,^eco|ERROR|Error); \
	fi
	test -f $@ && touch $@

# Vt swaps on the second round's routed wires and extraction: no cell
# moves and no wire changes.
$(BUILD)/eco_vt.odb: $(STAMPS)/eco_vt.sha
	$(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(LOGS)/eco_vt.log | $(call show,^eco_vt|ERROR|Error)

$(BUILD)/final.odb $(BUILD)/final.def &: $(STAMPS)/final.sha
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log | $(call show,^final:|ERROR|Error)

# The technology file's LEF paths count from the DEF's folder, and KLayout
# drops the vias with a warning only if they are wrong.
$(BUILD)/final.gds: $(STAMPS)/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log | $(call show,ERROR|Error)

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
tap:          $(BUILD)/tap.odb
pdn:          $(BUILD)/pdn.odb
scan:         $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place:        $(BUILD)/placed.odb
clock_tree:   $(BUILD)/clock_tree.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/routed.odb
eco:          $(BUILD)/eco.odb
eco2:         $(BUILD)/eco2/eco.odb
eco_vt:       $(BUILD)/eco_vt.odb
final:        $(BUILD)/final.odb
gds:          $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each view is written from the final database. A corner's SPEF and Liberty
# model come from one session that loads that corner alone, and each
# mode's SDC is written with the clocks propagated over both SPEFs.
HANDOFF       := $(BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
                 $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_supplies.v \
                 $(foreach corner,slow fast,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
                 $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
                 $(HANDOFF)/$(DESIGN)_pin_order.txt

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final.odb scripts/write_abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_DB=$< LEF=$@ $(OPENROAD) scripts/write_abstract.tcl 2>&1 | tee $(LOGS)/handoff_lef.log | $(call show,^write_abstract:|ERROR|Error)

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_DB=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl 2>&1 | tee $(LOGS)/handoff_netlist.log \
	    | $(call show,^(FAIL|write_netlist:)|ERROR|Error)

$(HANDOFF)/$(DESIGN)_supplies.v: $(BUILD)/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	NETLIST_DB=$< NETLIST=$@ NETLIST_SUPPLIES=1 $(OPENROAD) scripts/write_netlist.tcl 2>&1 | tee $(LOGS)/handoff_supplies.log \
	    | $(call show,^(FAIL|write_netlist:)|ERROR|Error)

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/final.odb scripts/write_timing_views.tcl scripts/liberty_files.tcl \
                                                        constraints/func.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEW_DB=$< CORNER=$* HANDOFF=$(HANDOFF) $(OPENROAD) scripts/write_timing_views.tcl 2>&1 \
	    | tee $(LOGS)/handoff_$*.log | $(call show,^write_timing_views:|ERROR|Error)

$(HANDOFF)/$(DESIGN)_%.sdc: $(BUILD)/final.odb constraints/%.sdc scripts/write_constraints.tcl \
                            $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN)_fast.spef
	VIEW_DB=$< MODE=$* SPEF_SLOW=$(HANDOFF)/$(DESIGN)_slow.spef SPEF_FAST=$(HANDOFF)/$(DESIGN)_fast.spef SDC=$@ \
	    $(OPENROAD) scripts/write_constraints.tcl 2>&1 | tee $(LOGS)/handoff_$*_sdc.log | $(call show,^write_constraints:|ERROR|Error)

$(HANDOFF)/$(DESIGN)_pin_order.txt: $(BUILD)/final.odb scripts/pin_order.tcl constraints/func.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEW_DB=$< PIN_ORDER=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(LOGS)/handoff_pin_order.log \
	    | $(call show,^pin_order:|ERROR|Error)

# Each view read back by a tool: LEF and Liberty in OpenROAD, both
# netlists in Yosys, the GDS in KLayout, each SDC in OpenSTA with the
# netlist and both SPEFs
check-handoff: $(HANDOFF_VIEWS)
	scripts/check_handoff.sh $(HANDOFF) $(BUILD)/checks/handoff

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/placed.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | $(call show,^(FAIL|utilization|scan:|check_floorplan))

# The checks on the globally placed database read GLOBAL_PLACE_DB, the
# flow's placement unless CI names its own.
GLOBAL_PLACE_DB ?= $(BUILD)/global_place.odb
check-global-place: $(GLOBAL_PLACE_DB)
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_global_place.log | $(call show,^(FAIL|utilization|scan:|check_floorplan))

# The check must reject a placed design with known faults and settings off
# the specification, and name each fault.
check-floorplan-faults: $(GLOBAL_PLACE_DB)
	PLACED_DB=$< FAULTY_DB=$(BUILD)/faulty.odb $(OPENROAD) tests/cases/floorplan_faults.tcl > $(LOGS)/floorplan_faults.log 2>&1
	! FLOORPLAN_DB=$(BUILD)/faulty.odb FLOW_SETTINGS=tests/cases/faulty_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_faults.log 2>&1
	@for fault in "settings: utilization" "settings: signal routing reaches M8" "keep-out: .* lies in it" \
	    "pins: lnk0_rx_valid is not on the north edge" "macros: input_ports.* faces the back of input_ports" \
	    "macros: .* has no M4 approach" "scan: chain 6 on clk_gl holds"; do \
	    grep -q "FAIL $$fault" $(LOGS)/check_floorplan_faults.log || { echo "not detected: $$fault"; exit 1; }; \
	done
	@grep "^FAIL" $(LOGS)/check_floorplan_faults.log
	@echo "check-floorplan-faults: every injected fault was detected"

# Bump feed points for the sign-off's IR analysis, generated from the grid.
# The check fails when the committed file no longer matches the grid.
power-sources: $(BUILD)/pdn.odb
	GRID_DB=$< SOURCES=signoff/$(DESIGN).power.toml $(OPENROAD) scripts/power_sources.tcl 2>&1 \
	    | tee $(LOGS)/power_sources.log | $(call show,^power_sources:|ERROR|Error)

check-power-sources: $(BUILD)/pdn.odb
	@mkdir -p $(BUILD)/checks
	GRID_DB=$< SOURCES=$(BUILD)/checks/$(DESIGN).power.toml $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/check_power_sources.log 2>&1
	@diff -q $(BUILD)/checks/$(DESIGN).power.toml signoff/$(DESIGN).power.toml > /dev/null \
	    || { echo "FAIL check-power-sources: signoff/$(DESIGN).power.toml does not match the grid; run make power-sources"; exit 1; }
	@echo "check-power-sources: the feed points match the grid"

# Picture of the placed layout for the README
picture: $(BUILD)/placed.odb
	DEF_DB=$< DEF=$(BUILD)/placed.def $(OPENROAD) scripts/write_def.tcl > $(LOGS)/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/placed.def runs/images/placed.png

# Whole sign-off of the final layout, both modes, then the project's own
# checks of the final database and netlist. Every step runs, and the last
# line counts them. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-run check-final-floorplan check-clocks check-scan-flush check-reset-x check-handoff
signoff-run: $(BUILD)/final.gds $(BUILD)/final.odb
	signoff run signoff/$(DESIGN).toml --out build/signoff/full $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log | tail -40

check-final-floorplan: $(BUILD)/final.odb
	FLOORPLAN_DB=$< FLOORPLAN_DEF=$(BUILD)/final.def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_final_floorplan.log | $(call show,^(FAIL|utilization|scan:|check_floorplan))

# The steps run side by side, each with its own log. The final database is
# built first, and -o keeps the steps from looking at its stamps, which
# they would otherwise rewrite at the same time.
signoff: $(BUILD)/final.gds $(BUILD)/final.odb
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory -o $(BUILD)/final.odb -o $(BUILD)/final.gds -o $(BUILD)/final.def \
	        $$step CHECK_DB=$(BUILD)/final.odb CLOCK_DB=$(BUILD)/final.odb > $(LOGS)/signoff_$$step.log 2>&1 & \
	    eval "pid_$${step//-/_}=$$!"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
	    pid=pid_$${step//-/_}; \
	    if wait $${!pid}; then status=passed; passed=$$((passed + 1)); else status=failed; failed=$$((failed + 1)); fi; \
	    tail -n 25 $(LOGS)/signoff_$$step.log; \
	    echo "signoff: step $$step $$status"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

early: $(GLOBAL_PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $<

# Testbench, its coverage, mutants and the copies of the locked limits
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# CI stops at global placement: the function checks, the floorplan and scan
# check with its fault case, the four-state reset run on the RTL and on the
# globally placed netlist with its fault case, the bump feed points against
# the grid, the early sign-off run, the top's proof against the RTL freeze
# with its fault case, and the Vt-only repair's fault case. Its placement
# is for wirelength alone (flow/global_place_ci.tcl), in a folder of its
# own that no later stage reads. The function checks run beside the other
# steps. Every step runs, and the last line counts them.
CI_BUILD := $(BUILD)/ci
$(eval $(call stamp,global_place_ci,$(COMMON) flow/figures.tcl flow/clock_source.tcl flow/global_place.tcl flow/global_place_ci.tcl constraints/func.sdc,$(BUILD)/scan.odb))
$(CI_BUILD)/global_place.odb: $(STAMPS)/global_place_ci.sha
	@mkdir -p $(CI_BUILD)
	ln -sfn ../scan.odb $(CI_BUILD)/scan.odb
	BUILD_DIR=$(CI_BUILD) $(OPENROAD) flow/global_place_ci.tcl 2>&1 | tee $(LOGS)/global_place_ci.log | $(call show,^scan:|^global_place:|ERROR|Error)

CI_STEPS := check-global-place check-floorplan-faults check-reset-x-rtl check-reset-x-global-place \
            check-reset-x-faults check-power-sources early check-equiv-top check-equiv-top-faults check-eco-vt-faults
ci:
	@mkdir -p $(LOGS)
	@$(MAKE) --no-print-directory function > $(LOGS)/ci_function.log 2>&1 & function_job=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step GLOBAL_PLACE_DB=$(CI_BUILD)/global_place.odb; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	wait $$function_job; function_status=$$?; \
	tail -n 40 $(LOGS)/ci_function.log; \
	if [ $$function_status -eq 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: step function failed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include model/model.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)

FORCE:
