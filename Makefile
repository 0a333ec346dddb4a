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

COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl

# Stage summary lines on the terminal, the whole log in $(LOGS)
show = { grep -E '$(1)' || true; }

.PHONY: all synth floorplan tap pdn scan global_place place ci early function \
        check-floorplan check-global-place check-floorplan-faults check-reset-x-ci clean FORCE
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
$(eval $(call stamp,floorplan,$(COMMON) flow/floorplan.tcl constraints/func.sdc,$(BUILD)/synth.v))
$(eval $(call stamp,tap,$(COMMON) flow/tap.tcl,$(BUILD)/floorplan.odb))
$(eval $(call stamp,pdn,$(COMMON) flow/pdn.tcl,$(BUILD)/tap.odb))
$(eval $(call stamp,scan,$(COMMON) flow/scan.tcl,$(BUILD)/pdn.odb))
$(eval $(call stamp,global_place,$(COMMON) flow/figures.tcl flow/global_place.tcl constraints/func.sdc,$(BUILD)/scan.odb))
$(eval $(call stamp,detail_place,$(COMMON) flow/figures.tcl flow/detail_place.tcl constraints/func.sdc,$(BUILD)/global_place.odb))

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

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/floorplan.odb
tap:          $(BUILD)/tap.odb
pdn:          $(BUILD)/pdn.odb
scan:         $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place:        $(BUILD)/placed.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/placed.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | $(call show,^(FAIL|utilization|scan:|check_floorplan))

check-global-place: $(BUILD)/global_place.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_global_place.log | $(call show,^(FAIL|utilization|scan:|check_floorplan))

# The check must reject a placed design with known faults and settings off
# the specification, and name each fault.
check-floorplan-faults: $(BUILD)/global_place.odb
	PLACED_DB=$< FAULTY_DB=$(BUILD)/faulty.odb $(OPENROAD) tests/cases/floorplan_faults.tcl > $(LOGS)/floorplan_faults.log 2>&1
	! FLOORPLAN_DB=$(BUILD)/faulty.odb FLOW_SETTINGS=tests/cases/faulty_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_faults.log 2>&1
	@for fault in "settings: utilization" "settings: signal routing reaches M8" "keep-out: .* lies in it" \
	    "pins: lnk0_rx_valid is not on the north edge" "macros: .* faces the back of" "scan: chain 6 on clk_gl holds"; do \
	    grep -q "FAIL $$fault" $(LOGS)/check_floorplan_faults.log || { echo "not detected: $$fault"; exit 1; }; \
	done
	@grep "^FAIL" $(LOGS)/check_floorplan_faults.log
	@echo "check-floorplan-faults: every injected fault was detected"

early: $(BUILD)/global_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# Testbench, mutants and the copies of the locked limits
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/function

# CI stops at global placement: the function checks, the floorplan and scan
# check with its fault case, the four-state reset run on the RTL and the
# globally placed netlist with its fault case, and the early sign-off run.
# Every step runs, and the last line counts them.
CI_STEPS := function check-global-place check-floorplan-faults check-reset-x-ci check-reset-x-faults early

check-reset-x-ci: $(BUILD)/global_place.odb
	$(MAKE) --no-print-directory check-reset-x CHECK_DB=$<
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include model/model.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)

FORCE:
