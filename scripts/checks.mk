# ============================================================================
# checks.mk : scan, reset, clock and top equivalence checks
# ============================================================================

# The netlist checks read CHECK_DB, the placed database until the final one
# exists. The clock check needs a database with clock trees.
CHECK_DB ?= $(BUILD)/placed.odb
CLOCK_DB ?= $(BUILD)/final.odb
CHECKS   := $(BUILD)/checks

.PHONY: clock-path check-scan-flush check-scan-flush-faults check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-global-place check-reset-x-faults \
        check-clocks check-clocks-faults check-equiv-top check-equiv-top-faults check-eco-vt-faults

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

check-scan-flush: $(CHECK_DB)
	scripts/scan_flush.sh $< $(CHECKS)/scan_flush

# A flop with SE tied low (chain 0) and one on a foreign clock (chain 7)
# leave the traced chains as they were, so only the shift can find them.
check-scan-flush-faults: $(CHECK_DB)
	@mkdir -p $(CHECKS)/scan_flush_faults
	PLACED_DB=$< FAULTY_DB=$(CHECKS)/scan_flush_faults/faulty.odb \
	    $(OPENROAD) tests/cases/scan_flush_faults.tcl > $(CHECKS)/scan_flush_faults/faults.log 2>&1
	! scripts/scan_flush.sh $(CHECKS)/scan_flush_faults/faulty.odb $(CHECKS)/scan_flush_faults/run
	@for chain in 0 7; do \
	    grep -q "^FAIL scan_flush: chain $$chain on" $(CHECKS)/scan_flush_faults/run/flush.log \
	        || { echo "not detected: chain $$chain"; exit 1; }; \
	done
	@! grep -E "^FAIL scan_flush: chain [1-6] " $(CHECKS)/scan_flush_faults/run/flush.log
	@echo "check-scan-flush-faults: both broken chains were detected, and only they"

# ----------------------------------------------------------------------------
# Reset from unknown flops
# ----------------------------------------------------------------------------

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	scripts/reset_x.sh rtl $(CHECKS)/reset_x_rtl

check-reset-x-netlist: $(CHECK_DB)
	scripts/reset_x.sh $< $(CHECKS)/reset_x_netlist

check-reset-x-global-place: $(GLOBAL_PLACE_DB)
	scripts/reset_x.sh $< $(CHECKS)/reset_x_global_place

check-reset-x-faults:
	FAULTY_RTL=$(CHECKS)/reset_x_faults/rtl tclsh tests/cases/reset_x_faults.tcl
	! RTL_SOURCES="$(subst rtl/input_port.sv,$(CHECKS)/reset_x_faults/rtl/input_port.sv,$(RTL))" \
	    scripts/reset_x.sh rtl $(CHECKS)/reset_x_faults
	@grep -q "^FAIL reset_x: lnk[0-5]_rx_credit unknown" $(CHECKS)/reset_x_faults/reset_x.log \
	    || { echo "not detected: unknown rx_credit"; exit 1; }
	@echo "check-reset-x-faults: the lost credit reset was detected"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

check-clocks: $(CLOCK_DB)
	@mkdir -p $(CHECKS)
	CLOCK_DB=$< TRUNK_PLAN=$(CHECKS)/trunk_plan.rst $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(CHECKS)/check_clocks.log \
	    | $(call show,^(PASS|FAIL|check_clocks| +utilization))

# Report, no check: the clock path to the latest sinks of CLOCK (clk_core by
# default) stage by stage, and the latest leaves with their feeds. It reads
# the clock SPEF that check-clocks writes beside a routed CLOCK_DB.
clock-path: $(CLOCK_DB)
	@mkdir -p $(CHECKS)
	CLOCK_DB=$< $(OPENROAD) scripts/clock_path.tcl 2>&1 | tee $(CHECKS)/clock_path.log | $(call show,^(clock_path|  ))

# The placed database has no tree. A copy of CLOCK_DB, or of the placed one
# until a tree exists, gets a bypassed allocator gate and a third of its LVT
# cells in SLVT.
PLACED_DB       ?= $(BUILD)/placed.odb
CLOCK_FAULTS_DB  = $(if $(wildcard $(CLOCK_DB)),$(CLOCK_DB),$(PLACED_DB))
check-clocks-faults: $(PLACED_DB)
	@mkdir -p $(CHECKS)/clock_faults
	! CLOCK_DB=$< $(OPENROAD) scripts/check_clocks.tcl > $(CHECKS)/clock_faults/placed.log 2>&1
	@grep -q "^FAIL tree: " $(CHECKS)/clock_faults/placed.log || { echo "not detected: no tree"; exit 1; }
	CLOCK_DB=$(CLOCK_FAULTS_DB) FAULTY_DB=$(CHECKS)/clock_faults/faulty.odb \
	    $(OPENROAD) tests/cases/clock_faults.tcl > $(CHECKS)/clock_faults/faults.log 2>&1
	! CLOCK_DB=$(CHECKS)/clock_faults/faulty.odb $(OPENROAD) scripts/check_clocks.tcl \
	    > $(CHECKS)/clock_faults/faulty.log 2>&1
	@for fault in "gates: 8 clock gates on clk_core" "SLVT share"; do \
	    grep -q "^FAIL $$fault" $(CHECKS)/clock_faults/faulty.log || { echo "not detected: $$fault"; exit 1; }; \
	done
	@grep -h "^FAIL" $(CHECKS)/clock_faults/placed.log $(CHECKS)/clock_faults/faulty.log | sort -u
	@echo "check-clocks-faults: the missing tree, the bypassed gate and the SLVT share were detected"

# ----------------------------------------------------------------------------
# Top level against the RTL freeze
# ----------------------------------------------------------------------------

EQUIV_REVISION ?= 4f8fa13
EQUIV_FAULTS   := $(CHECKS)/equiv_top_faults

# The allocator change for the line rate and the wait bound rewrote the
# allocator and the input port and added pins between them, and its timing
# fix changed the route unit. The ring reset mend changed the ring target
# inside, with its pins kept. All of them are read as changed units.
EQUIV_CHANGED  := allocator.sv input_port.sv route_unit.sv config_handshake.sv ring_registers.sv ring_target.sv

check-equiv-top:
	scripts/equiv_top.sh $(EQUIV_REVISION) $(CHECKS)/equiv_top rtl $(EQUIV_CHANGED)

# Swapped tx_credit pins of links 2 and 3 must fail on their eight points
# and on no other, the allocator's skip_head pin on skip_valid on its 32
# points, and an edited crossbar on the unit sources alone.
check-equiv-top-faults:
	FAULTY_RTL=$(EQUIV_FAULTS)/rtl tclsh tests/cases/equiv_top_faults.tcl
	! scripts/equiv_top.sh $(EQUIV_REVISION) $(EQUIV_FAULTS)/credit $(EQUIV_FAULTS)/rtl/credit $(EQUIV_CHANGED) | tee $(EQUIV_FAULTS)/credit.log
	@grep -q "^FAIL equiv_top: 8 of [0-9]* points unproven" $(EQUIV_FAULTS)/credit.log || { echo "not detected: swapped credit pins"; exit 1; }
	@test $$(grep -cE "^equiv_top: unproven (output_ports\[[23]\].port.tx_credit\[[0-2]\]|regions.tx_credit_valid\[[23]\])$$" \
	    $(EQUIV_FAULTS)/credit.log) -eq 8 || { echo "not detected: swapped credit pins"; exit 1; }
	! scripts/equiv_top.sh $(EQUIV_REVISION) $(EQUIV_FAULTS)/wiring $(EQUIV_FAULTS)/rtl/wiring $(EQUIV_CHANGED) | tee $(EQUIV_FAULTS)/wiring.log
	@grep -q "^FAIL equiv_top: 32 of [0-9]* points unproven" $(EQUIV_FAULTS)/wiring.log || { echo "not detected: crossed new wiring"; exit 1; }
	! scripts/equiv_top.sh $(EQUIV_REVISION) $(EQUIV_FAULTS)/unit $(EQUIV_FAULTS)/rtl/unit $(EQUIV_CHANGED) | tee $(EQUIV_FAULTS)/unit.log
	@grep -q "^equiv_top: rtl/crossbar.sv differs" $(EQUIV_FAULTS)/unit.log || { echo "not detected: edited crossbar"; exit 1; }
	@grep -q "^FAIL equiv_top: unit sources differ" $(EQUIV_FAULTS)/unit.log || { echo "not detected: edited crossbar"; exit 1; }
	@echo "check-equiv-top-faults: the swapped credit pins, the crossed new wiring and the edited unit were detected"

# ----------------------------------------------------------------------------
# Checks of the Vt-only repair
# ----------------------------------------------------------------------------

# The layout and wire capacitance checks of eco_vt_steps.tcl, each on a
# case that must pass and one that must fail, and the register fallback of
# its setup passes, on the floorplan database.
check-eco-vt-faults: $(BUILD)/floorplan.odb
	@mkdir -p $(CHECKS)/eco_vt_faults
	ECO_VT_DB=$< $(OPENROAD) tests/cases/eco_vt_faults.tcl 2>&1 | tee $(CHECKS)/eco_vt_faults/faults.log | grep "^eco_vt_faults"
	@grep -q "^eco_vt_faults: 9 of 9 cases as expected" $(CHECKS)/eco_vt_faults/faults.log
