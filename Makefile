BUILD ?= build
SIGNOFF ?= signoff
THREADS ?= 4
export BUILD THREADS

.PHONY: all ci test bench mutants early divider-phase four-state scan-shift flat-timing clock-report flat-annotation-test targets \
	lane-clock-report own-checks views-check signoff pictures clean

all: lane-place top-place

-include flow/flow.mk

# FUNCTION
bench:
	$(SIGNOFF) run signoff/aeq_lane.toml --only lock,design,bench --out $(BUILD)/signoff/aeq_lane.bench
	$(SIGNOFF) run signoff/aeq_top.toml --only lock,design,bench --out $(BUILD)/signoff/aeq_top.bench

# The error window after a core reset, swept over 1,405 resets on the top bench that make bench built. Not one of the
# sign-off bench's runs, which has its full count of tests.
.PHONY: error-window
error-window:
	@bench=$(BUILD)/signoff/aeq_top.bench/bench/obj/bench; \
	test -x $$bench || { echo "error window: no bench binary at $$bench, run make bench first"; exit 1; }; \
	$$bench +verilator+seed+1 +test=error_window +period_ns=0.941 > $(BUILD)/error_window.log 2>&1; \
	grep "^NOTE error_window\|^ERROR" $(BUILD)/error_window.log; \
	grep -qx "BENCH PASS" $(BUILD)/error_window.log || { echo "error window: FAIL"; exit 1; }; \
	echo "error window: PASS"

mutants:
	$(SIGNOFF) run signoff/aeq_lane.toml --only mutants,coverage --out $(BUILD)/signoff/aeq_lane.mutants
	$(SIGNOFF) run signoff/aeq_top.toml --only mutants,coverage --out $(BUILD)/signoff/aeq_top.mutants

# The five clock gate sets of the block against clk_core over every reset, test_mode and a long run, each lane's
# grad_data against its own clk_div2, and two copies that must fail: lanes that take the divider phase a cycle late,
# and a lane whose grad_data register is on clk_core.
divider-phase:
	BUILD_DIR=$(BUILD)/sim/divider_phase sim/divider_phase/run.sh

four-state:
	sim/four_state/run.sh $(BUILD)/sim/four_state

# The lock state alone against the specification's rules, and a copy that ignores the decision sum, which must fail.
.PHONY: lock-state
lock-state:
	sim/lock_state/run.sh $(BUILD)/sim/lock_state

# STATUS reads on every clk_core edge around 16 losses of lock, and a copy whose lock state leads the count, which must fail.
.PHONY: status
status:
	sim/status/run.sh $(BUILD)/sim/status

# The SRAM macros' input cones on the RTL, and a copy whose enable comes from the reset synchronizer, which must fail.
.PHONY: sram-inputs
sram-inputs:
	scripts/sram_inputs_check.sh $(BUILD)/sram_inputs

# The reference model from reset over the specification's list of channels, and two wrong lock rules that must fail.
.PHONY: acquisition
acquisition:
	BUILD_DIR=$(BUILD)/sim/acquisition JOBS=$(THREADS) sim/acquisition/run.sh

scan-shift: $(LANE)/final.v $(TOP)/final.v
	sim/scan_shift/run.sh lane $(LANE)/final.v $(BUILD)/sim/scan_shift/aeq_lane
	sim/scan_shift/run.sh top $(TOP)/final.v $(LANE)/final.v $(BUILD)/sim/scan_shift/aeq_top

# FLAT TIMING, CLOCKS AND TARGETS
# Read from each level's sign-off run: its final netlist and its extracted parasitics.
LANE_RUN ?= $(BUILD)/signoff/aeq_lane
TOP_RUN ?= $(BUILD)/signoff/aeq_top

flat-timing:
	FLAT_REPORTS=$(BUILD)/flat_timing THREADS=$(THREADS) scripts/flat_timing.sh timing $(TOP_RUN) $(LANE_RUN)

clock-report:
	FLAT_REPORTS=$(BUILD)/clock_report THREADS=$(THREADS) scripts/flat_timing.sh clocks $(TOP_RUN) $(LANE_RUN)

# The parasitic count of both checks above, on the sign-off runs' SPEF and on a copy with 20 nets cut out, which must fail.
flat-annotation-test:
	THREADS=$(THREADS) scripts/flat_annotation_test.sh $(TOP_RUN) $(LANE_RUN) $(BUILD)/flat_annotation_test

targets:
	BUILD=$(BUILD) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/targets.tcl

# The lane's trees alone, with parasitics estimated from its placement.
lane-clock-report: $(LANE)/cts.odb
	FLAT_DESIGN=aeq_lane FLAT_REPORTS=$(LANE)/clock_report THREADS=$(THREADS) scripts/flat_timing.sh clocks $<

own-checks:
	@failed=""; for target in flat-timing clock-report flat-annotation-test targets; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# HAND-OFF VIEWS
# Each mode file as written is read back in sta on the final netlist and SPEF (flow/check_views.tcl), at SS and FF.
VIEWS_CHECK_CORNERS := ss ff
views-check: views
	@failed=""; for level in $(LANE) $(TOP); do for mode in func shift; do for corner in $(VIEWS_CHECK_CORNERS); do \
	  log=$$level/logs/views_check_$${mode}_$$corner.log; \
	  LEVEL_BUILD=$$level SDC_MODE=$$mode CORNER=$$corner sta -no_init -no_splash -threads $(THREADS) -exit flow/check_views.tcl > $$log 2>&1; \
	  status=$$?; grep "^views" $$log || tail -n 5 $$log; \
	  [ $$status -eq 0 ] || failed="$$failed $$log"; \
	done; done; done; \
	if [ -n "$$failed" ]; then echo "views check failed:$$failed"; exit 1; fi

# EARLY SIGN-OFF
early: lane-place top-synth
	$(SIGNOFF) run signoff/aeq_lane.toml --early $(BUILD)/aeq_lane/placed.odb --out $(BUILD)/signoff/aeq_lane.early
	$(SIGNOFF) run signoff/aeq_top.toml --early $(BUILD)/aeq_top/synth.v --out $(BUILD)/signoff/aeq_top.early

# SIGN-OFF
# Every level from the checkout to GDS, the sign-off command on each level in both modes, and the own checks.
# The configurations name build/, so this target runs with the default BUILD. Each step runs even when an earlier one
# fails, and the target fails if any did.
SIGNOFF_STEPS = \
	"$(SIGNOFF) run signoff/aeq_lane.toml" \
	"$(SIGNOFF) run signoff/aeq_top.toml" \
	"$(MAKE) --no-print-directory divider-phase" \
	"$(MAKE) --no-print-directory four-state" \
	"$(MAKE) --no-print-directory scan-shift" \
	"$(MAKE) --no-print-directory views-check" \
	"$(MAKE) --no-print-directory own-checks"

signoff: lane-final lane-abstract top-final
	@test "$(BUILD)" = build || (echo "make signoff runs with BUILD=build, which the sign-off configurations name"; exit 1)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "make signoff: failed steps:$$failed\n"; exit 1; fi

# CONTINUOUS INTEGRATION
ci: bench error-window mutants divider-phase four-state lock-state status sram-inputs acquisition lane-place lane-check early

test: ci

clean:
	rm -rf $(BUILD)/*

# LAYOUT PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_PIXELS=600 openroad -no_init -exit flow/picture.tcl

runs/aeq_lane_placed.png: $(BUILD)/aeq_lane/placed.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ $(PICTURE)

runs/aeq_top_placed.png: $(BUILD)/aeq_top/placed.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ $(PICTURE)

runs/aeq_lane_routed.png: $(BUILD)/aeq_lane/final.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_ROUTED=1 PICTURE_DB=$< PICTURE_PNG=$@ $(PICTURE)

runs/aeq_top_routed.png: $(BUILD)/aeq_top/final.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_ROUTED=1 PICTURE_DB=$< PICTURE_PNG=$@ $(PICTURE)

pictures: runs/aeq_lane_placed.png runs/aeq_top_placed.png runs/aeq_lane_routed.png runs/aeq_top_routed.png
