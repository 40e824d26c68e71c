BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad

LANE := $(BUILD)/aeq_lane
TOP := $(BUILD)/aeq_top
RTL_FILES := $(sort $(shell find rtl -name '*.sv' -not -path 'rtl/models/*'))

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# A stage reruns when the content of its inputs changes: each signature file is rewritten only when its checksums differ.
signature = @mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && (cmp -s $(1).new $(1) || mv $(1).new $(1)) && rm -f $(1).new
openroad_stage = mkdir -p $(1)/logs && $(4) LEVEL_BUILD=$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) > $(1)/logs/$(3).log 2>&1 \
	|| (tail -n 30 $(1)/logs/$(3).log; exit 1)

.PHONY: FORCE lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-abstract lane-check \
	top-synth top-floorplan top-pdn top-scan top-place top-check sram-access
FORCE:

# LANE
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-scan: $(LANE)/scan.odb
lane-place: $(LANE)/placed.odb
lane-abstract: $(LANE)/aeq_lane.lef $(LANE)/aeq_lane_ss.lib $(LANE)/aeq_lane_tt.lib $(LANE)/aeq_lane_ff.lib

$(LANE)/synth.sig: FORCE
	$(call signature,$@,$(RTL_FILES) flow/lane/config.mk)

$(LANE)/synth.v: $(LANE)/synth.sig
	$(ORFS) DESIGN_CONFIG=$(abspath flow/lane/config.mk) WORK_HOME=$(abspath $(LANE)/orfs) \
		$(abspath $(LANE)/orfs)/results/asap7/aeq_lane/base/1_2_yosys.v > $(LANE)/synth.log 2>&1 \
		|| (tail -n 30 $(LANE)/synth.log; exit 1)
	cp $(LANE)/orfs/results/asap7/aeq_lane/base/1_2_yosys.v $@
	cp $(LANE)/orfs/reports/asap7/aeq_lane/base/synth_stat.txt $(LANE)/synth_stat.txt
	@grep -m1 "cells$$" $(LANE)/synth_stat.txt

$(LANE)/floorplan.sig: $(LANE)/synth.v FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/lane/floorplan.tcl)

$(LANE)/floorplan.odb: $(LANE)/floorplan.sig
	$(call openroad_stage,$(LANE),flow/lane/floorplan.tcl,floorplan)
	@grep "^outline\|^pins" $(LANE)/logs/floorplan.log

$(LANE)/pdn.sig: $(LANE)/floorplan.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/lane/pdn.tcl)

$(LANE)/pdn.odb: $(LANE)/pdn.sig
	$(call openroad_stage,$(LANE),flow/lane/pdn.tcl,pdn)

$(LANE)/scan.sig: $(LANE)/pdn.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/scan.tcl)

$(LANE)/scan.odb: $(LANE)/scan.sig
	$(call openroad_stage,$(LANE),flow/scan.tcl,scan)
	@grep "^scan" $(LANE)/logs/scan.log

$(LANE)/place.sig: $(LANE)/scan.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/lane/place.tcl flow/stitch.tcl flow/timing_report.tcl constraints/aeq_lane_func.sdc constraints/aeq_lane_ports.sdc)

$(LANE)/placed.odb: $(LANE)/place.sig
	$(call openroad_stage,$(LANE),flow/lane/place.tcl,place)
	@grep "^place\|^timing\|^scan chain" $(LANE)/logs/place.log

# One session for each corner, since a session with several corners gives every view the slow clock-to-output.
$(LANE)/abstract.sig: $(LANE)/placed.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/lane/abstract.tcl constraints/aeq_lane_func.sdc constraints/aeq_lane_ports.sdc)

$(LANE)/aeq_lane.lef $(LANE)/aeq_lane_ss.lib &: $(LANE)/abstract.sig
	$(call openroad_stage,$(LANE),flow/lane/abstract.tcl,abstract_ss,CORNER=ss)

$(LANE)/aeq_lane_%.lib: $(LANE)/abstract.sig
	$(call openroad_stage,$(LANE),flow/lane/abstract.tcl,abstract_$*,CORNER=$*)

lane-check: $(LANE)/placed.odb
	LEVEL_BUILD=$(LANE) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl

# TOP
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/placed.odb

$(TOP)/synth.sig: FORCE
	$(call signature,$@,$(RTL_FILES) flow/top/config.mk)

$(TOP)/synth.v: $(TOP)/synth.sig
	$(ORFS) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
		$(abspath $(TOP)/orfs)/results/asap7/aeq_top/base/1_2_yosys.v > $(TOP)/synth.log 2>&1 \
		|| (tail -n 30 $(TOP)/synth.log; exit 1)
	cp $(TOP)/orfs/results/asap7/aeq_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/aeq_top/base/synth_stat.txt $(TOP)/synth_stat.txt
	@grep -m1 "cells$$" $(TOP)/synth_stat.txt

$(TOP)/floorplan.sig: $(TOP)/synth.v $(LANE)/aeq_lane.lef $(LANE)/aeq_lane_ss.lib FORCE
	$(call signature,$@,$(filter-out FORCE,$^) flow/asap7.tcl flow/top/floorplan.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sig
	$(call openroad_stage,$(TOP),flow/top/floorplan.tcl,floorplan)
	@grep "^outline\|^pins\|^macro" $(TOP)/logs/floorplan.log

$(TOP)/pdn.sig: $(TOP)/floorplan.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/top/pdn.tcl)

$(TOP)/pdn.odb: $(TOP)/pdn.sig
	$(call openroad_stage,$(TOP),flow/top/pdn.tcl,pdn)

$(TOP)/scan.sig: $(TOP)/pdn.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/scan.tcl)

$(TOP)/scan.odb: $(TOP)/scan.sig
	$(call openroad_stage,$(TOP),flow/scan.tcl,scan)
	@grep "^scan" $(TOP)/logs/scan.log

$(TOP)/place.sig: $(TOP)/scan.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/top/place.tcl flow/stitch.tcl flow/timing_report.tcl constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/placed.odb: $(TOP)/place.sig
	$(call openroad_stage,$(TOP),flow/top/place.tcl,place)
	@grep "^place\|^timing\|^scan chain" $(TOP)/logs/place.log

top-check: $(TOP)/placed.odb
	LEVEL_BUILD=$(TOP) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl

# One capture SRAM routed alone, upright and turned, to prove its pin access.
sram-access:
	$(call openroad_stage,$(BUILD)/sram_access,flow/top/sram_access.tcl,sram_access_R0,ORIENTATION=R0)
	$(call openroad_stage,$(BUILD)/sram_access,flow/top/sram_access.tcl,sram_access_R90,ORIENTATION=R90)
	@grep -h "^sram" $(BUILD)/sram_access/logs/sram_access_R0.log $(BUILD)/sram_access/logs/sram_access_R90.log
