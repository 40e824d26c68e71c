BUILD ?= build
SIGNOFF ?= signoff
THREADS ?= 4
export BUILD THREADS

.PHONY: all ci test bench mutants early divider-phase four-state pictures clean

all: lane-place top-place

-include flow/flow.mk

# FUNCTION
bench:
	$(SIGNOFF) run signoff/aeq_lane.toml --only lock,design,bench --out $(BUILD)/signoff/aeq_lane.bench
	$(SIGNOFF) run signoff/aeq_top.toml --only lock,design,bench --out $(BUILD)/signoff/aeq_top.bench

mutants:
	$(SIGNOFF) run signoff/aeq_lane.toml --only mutants,coverage --out $(BUILD)/signoff/aeq_lane.mutants
	$(SIGNOFF) run signoff/aeq_top.toml --only mutants,coverage --out $(BUILD)/signoff/aeq_top.mutants

divider-phase:
	BUILD_DIR=$(BUILD)/sim/divider_phase sim/divider_phase/run.sh

four-state:
	sim/four_state/run.sh $(BUILD)/sim/four_state

# EARLY SIGN-OFF
early: lane-place top-synth
	$(SIGNOFF) run signoff/aeq_lane.toml --early $(BUILD)/aeq_lane/placed.odb --out $(BUILD)/signoff/aeq_lane.early
	$(SIGNOFF) run signoff/aeq_top.toml --early $(BUILD)/aeq_top/synth.v --out $(BUILD)/signoff/aeq_top.early

# CONTINUOUS INTEGRATION
ci: bench mutants divider-phase four-state lane-place lane-check early

test: ci

clean:
	rm -rf $(BUILD)/*

# LAYOUT PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen PICTURE_PIXELS=600 openroad -no_init -exit flow/picture.tcl

runs/aeq_lane_placed.png: $(BUILD)/aeq_lane/placed.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ $(PICTURE)

runs/aeq_top_placed.png: $(BUILD)/aeq_top/placed.odb flow/picture.tcl flow/picture_view.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ $(PICTURE)

pictures: runs/aeq_lane_placed.png runs/aeq_top_placed.png
