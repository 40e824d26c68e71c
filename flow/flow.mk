BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad

LANE := $(BUILD)/aeq_lane
TOP := $(BUILD)/aeq_top
RTL_FILES := $(sort $(shell find rtl -name '*.sv' -not -path 'rtl/models/*'))
LANE_RTL_FILES := $(sort rtl/aeq_pkg.sv $(wildcard rtl/lane/*.sv rtl/ring/*.sv rtl/common/*.sv))

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The netlist depends on the kit and the cell list, and not on the thread count (a lane synthesized with 4 and 12 gave
# the same file), so the signatures below leave NUM_CORES out.
ORFS_ARGS = DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) $(ORFS_ARGS)

# GDS from the final DEF and the kit's cell layouts. KLayout finds the LEFs relative to the DEF's folder, so the DEF is named by its real path.
ASAP7_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
ASAP7_GDS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
stream = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(ASAP7_LEFS) $(3) --reference-dir $(1) \
	&& klayout -zz -rd design_name=$(2) -rd in_def=$$(realpath $(1)/final.def) -rd in_files="$(ASAP7_GDS) $(4)" \
		-rd seal_file= -rd layer_map= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
		-rm $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	|| (tail -n 30 $(1)/logs/gds.log; exit 1)

# A stage reruns when the content of its inputs changes: each signature file is rewritten only when its checksums differ.
# Only the checksums are kept, so a build folder can move.
signature = @mkdir -p $(dir $(1)) && md5sum $(2) > $(1).sums && cut -d ' ' -f 1 $(1).sums > $(1).new && rm -f $(1).sums \
	&& (cmp -s $(1).new $(1) || mv $(1).new $(1)) && rm -f $(1).new
openroad_stage = mkdir -p $(1)/logs && $(4) LEVEL_BUILD=$(1) $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) > $(1)/logs/$(3).log 2>&1 \
	|| (tail -n 30 $(1)/logs/$(3).log; exit 1)

.PHONY: FORCE lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-route lane-final lane-abstract lane-views lane-check \
	top-synth top-floorplan top-pdn top-scan top-place top-cts top-hold top-route top-eco top-eco-swap top-final top-views top-check sram-access
FORCE:

# LANE
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-scan: $(LANE)/scan.odb
lane-place: $(LANE)/placed.odb
lane-cts: $(LANE)/cts.odb
lane-route: $(LANE)/route.odb
lane-final: $(LANE)/final.odb $(LANE)/final.gds
lane-abstract: $(LANE)/aeq_lane.lef $(foreach corner,ss tt ff,$(LANE)/aeq_lane_$(corner).lib $(LANE)/aeq_lane_$(corner).spef)

# The ORFS command line is part of the netlist's inputs, so it goes into the signature as a file of its own.
$(LANE)/synth.sig: FORCE
	@mkdir -p $(LANE) && echo "$(FLOW_HOME) $(ORFS_ARGS)" > $(LANE)/synth_command.new \
		&& (cmp -s $(LANE)/synth_command.new $(LANE)/synth_command || mv $(LANE)/synth_command.new $(LANE)/synth_command) \
		&& rm -f $(LANE)/synth_command.new
	$(call signature,$@,$(LANE_RTL_FILES) flow/lane/config.mk $(LANE)/synth_command)

# ORFS does not rebuild on a change of its command line, so its netlist is removed first.
$(LANE)/synth.v: $(LANE)/synth.sig
	rm -f $(LANE)/orfs/results/asap7/aeq_lane/base/1_*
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
	$(call signature,$@,$< flow/asap7.tcl flow/lane/place.tcl flow/stitch.tcl flow/lockup.tcl flow/timing_report.tcl constraints/aeq_lane_func.sdc constraints/aeq_lane_ports.sdc)

$(LANE)/placed.odb: $(LANE)/place.sig
	$(call openroad_stage,$(LANE),flow/lane/place.tcl,place)
	@grep "^place\|^timing\|^scan chain" $(LANE)/logs/place.log

$(LANE)/cts.sig: $(LANE)/placed.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/lane/cts.tcl flow/timing_report.tcl constraints/aeq_lane_flow.sdc constraints/aeq_lane_func.sdc constraints/aeq_lane_ports.sdc)

$(LANE)/cts.odb: $(LANE)/cts.sig
	$(call openroad_stage,$(LANE),flow/lane/cts.tcl,cts)
	@grep "^clock\|^timing\|^cts" $(LANE)/logs/cts.log

$(LANE)/route.sig: $(LANE)/cts.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/route.tcl constraints/aeq_lane_flow.sdc constraints/aeq_lane_func.sdc constraints/aeq_lane_ports.sdc)

# The lane keeps its buffers in the repair at global route: with the clock root's gates, buffer removal stopped with
# the incremental global route's usage wrapped below zero (GRT-0229, usage 65535), as on the top.
$(LANE)/route.odb: $(LANE)/route.sig
	$(call openroad_stage,$(LANE),flow/route.tcl,route,ROUTE_TOP_LAYER=M6 ROUTE_KEEP_BUFFERS=1 FLOW_SDC=constraints/aeq_lane_flow.sdc)
	@grep "^route\|^timing\|GRT-0096\|GRT-0018\|Number of violations\|Total wire length =" $(LANE)/logs/route.log

$(LANE)/final.sig: $(LANE)/route.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/final.tcl)

$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v &: $(LANE)/final.sig
	$(call openroad_stage,$(LANE),flow/final.tcl,final,FLOW_SDC=constraints/aeq_lane_flow.sdc)
	@grep "^final\|^timing\|^clock" $(LANE)/logs/final.log

$(LANE)/final.gds: $(LANE)/final.def
	$(call stream,$(LANE),aeq_lane)

# One session for each corner, since a session with several corners gives every view the slow clock-to-output.
$(LANE)/abstract.sig: $(LANE)/final.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/lane/abstract.tcl constraints/aeq_lane_view.sdc)

$(LANE)/aeq_lane.lef $(LANE)/aeq_lane_ss.lib $(LANE)/aeq_lane_ss.spef $(LANE)/aeq_lane_ss.latency &: $(LANE)/abstract.sig
	$(call openroad_stage,$(LANE),flow/lane/abstract.tcl,abstract_ss,CORNER=ss)

$(LANE)/aeq_lane_%.lib $(LANE)/aeq_lane_%.spef $(LANE)/aeq_lane_%.latency &: $(LANE)/abstract.sig
	$(call openroad_stage,$(LANE),flow/lane/abstract.tcl,abstract_$*,CORNER=$*)

# Hand-off views. The abstract stage gives the LEF, Liberty and SPEF, and each mode's constraints are written again on
# the final database so that they read alone (flow/write_sdc.tcl).
LANE_COPIES := $(addprefix $(LANE)/views/,aeq_lane.lef $(foreach corner,ss tt ff,aeq_lane_$(corner).lib aeq_lane_$(corner).spef))
LANE_VIEWS := $(LANE_COPIES) $(addprefix $(LANE)/views/,aeq_lane.gds aeq_lane.v aeq_lane_pg.v aeq_lane_func.sdc aeq_lane_shift.sdc)

lane-views: $(LANE_VIEWS)

$(LANE)/views/aeq_lane.gds: $(LANE)/final.gds
	@mkdir -p $(dir $@) && cp $< $@

$(LANE)/views/aeq_lane.v: $(LANE)/final.v
	@mkdir -p $(dir $@) && cp $< $@

$(LANE_COPIES): $(LANE)/views/%: $(LANE)/%
	@mkdir -p $(dir $@) && cp $< $@

$(LANE)/views/aeq_lane_pg.v: $(LANE)/final.odb flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	$(call openroad_stage,$(LANE),flow/write_netlist.tcl,views_netlist)

$(LANE)/views/aeq_lane_%.sdc: $(LANE)/final.odb constraints/aeq_lane_%.sdc constraints/aeq_lane_ports.sdc flow/write_sdc.tcl
	$(call openroad_stage,$(LANE),flow/write_sdc.tcl,views_sdc_$*,SDC_MODE=$*)
	@grep "^views" $(LANE)/logs/views_sdc_$*.log

lane-check: $(LANE)/placed.odb
	LEVEL_BUILD=$(LANE) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl

# TOP
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/placed.odb
top-cts: $(TOP)/cts.odb
top-hold: $(TOP)/hold.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco_balance.odb
top-eco-swap: $(TOP)/eco_swap_check.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds

$(TOP)/synth.sig: FORCE
	@mkdir -p $(TOP) && echo "$(FLOW_HOME) $(ORFS_ARGS)" > $(TOP)/synth_command.new \
		&& (cmp -s $(TOP)/synth_command.new $(TOP)/synth_command || mv $(TOP)/synth_command.new $(TOP)/synth_command) \
		&& rm -f $(TOP)/synth_command.new
	$(call signature,$@,$(RTL_FILES) flow/top/config.mk flow/top/synth.tcl flow/top/adders.v $(TOP)/synth_command)

# ORFS does not track its synthesis script, so its netlist is removed first.
$(TOP)/synth.v: $(TOP)/synth.sig
	rm -f $(TOP)/orfs/results/asap7/aeq_top/base/1_2_yosys.v
	$(ORFS) DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
		$(abspath $(TOP)/orfs)/results/asap7/aeq_top/base/1_2_yosys.v > $(TOP)/synth.log 2>&1 \
		|| (tail -n 30 $(TOP)/synth.log; exit 1)
	cp $(TOP)/orfs/results/asap7/aeq_top/base/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/asap7/aeq_top/base/synth_stat.txt $(TOP)/synth_stat.txt
	cp $(TOP)/orfs/reports/asap7/aeq_top/base/synth_stat_units.txt $(TOP)/synth_stat_units.txt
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
	$(call signature,$@,$< flow/asap7.tcl flow/top/place.tcl flow/top/hub.tcl flow/stitch.tcl flow/lockup.tcl flow/timing_report.tcl constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/placed.odb: $(TOP)/place.sig
	$(call openroad_stage,$(TOP),flow/top/place.tcl,place)
	@grep "^place\|^timing\|^scan chain" $(TOP)/logs/place.log

$(TOP)/cts.sig: $(TOP)/placed.odb $(LANE)/aeq_lane_ss.lib $(LANE)/aeq_lane_ff.lib $(LANE)/aeq_lane_ss.latency FORCE
	$(call signature,$@,$(filter-out FORCE,$^) flow/asap7.tcl flow/corners.tcl flow/top/cts.tcl flow/timing_report.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/cts.odb: $(TOP)/cts.sig
	$(call openroad_stage,$(TOP),flow/top/cts.tcl,cts)
	@grep "^cts\|^timing" $(TOP)/logs/cts.log

$(TOP)/hold.sig: $(TOP)/cts.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/top/hold.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/hold.odb: $(TOP)/hold.sig
	$(call openroad_stage,$(TOP),flow/top/hold.tcl,hold)
	@grep "^timing" $(TOP)/logs/hold.log

# The top routes with the slow corner alone: with both loaded, its generated clocks mix their latencies.
$(TOP)/route.sig: $(TOP)/hold.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/top/route_rules.tcl flow/route.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

# The top's global route ends with overflow on M6 beside the SRAMs' pin edges (135 units after 50 iterations, runs/top_route.rst),
# so it stops after 30 and leaves the rest to the detailed router.
$(TOP)/route.odb: $(TOP)/route.sig
	$(call openroad_stage,$(TOP),flow/top/route_rules.tcl,route_rules)
	@grep "^route" $(TOP)/logs/route_rules.log
	$(call openroad_stage,$(TOP),flow/route.tcl,route,ROUTE_TOP_LAYER=M7 ROUTE_FROM=route_ready ROUTE_CORNERS=ss ROUTE_OVERFLOW_ITERATIONS=30 ROUTE_KEEP_BUFFERS=1 FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^route\|^timing\|GRT-0096\|GRT-0018\|Number of violations\|Total wire length =" $(TOP)/logs/route.log

# ECO on the routed database with extracted parasitics: setup at SS, then hold at FF. A detailed route takes the whole
# die on the top (runs/top_route.rst, ECO stage), so the setup round leaves its nets to the hold round's detailed route.
$(TOP)/eco_setup.sig: $(TOP)/route.odb $(LANE)/aeq_lane_ss.latency FORCE
	$(call signature,$@,$(filter-out FORCE,$^) flow/asap7.tcl flow/corners.tcl flow/eco.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/eco_setup.odb: $(TOP)/eco_setup.sig
	$(call openroad_stage,$(TOP),flow/eco.tcl,eco_setup,ECO_CORNER=ss ECO_FROM=route ECO_TO=eco_setup ECO_DETAILED_ROUTE=0 ROUTE_TOP_LAYER=M7 FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^eco\|^timing" $(TOP)/logs/eco_setup.log

$(TOP)/eco.sig: $(TOP)/eco_setup.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/eco.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/eco.odb: $(TOP)/eco.sig
	$(call openroad_stage,$(TOP),flow/eco.tcl,eco_hold,ECO_CORNER=ff ECO_FROM=eco_setup ECO_TO=eco ROUTE_TOP_LAYER=M7 FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^eco\|^timing" $(TOP)/logs/eco_hold.log

# The top's clock trees balanced to the lanes at SS on the hold round's routed extraction, setup repaired, and the die
# routed again (flow/eco_balance.tcl).
$(TOP)/eco_balance.sig: $(TOP)/eco.odb $(LANE)/aeq_lane_ss.latency FORCE
	$(call signature,$@,$(filter-out FORCE,$^) flow/asap7.tcl flow/corners.tcl flow/eco_balance.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/eco_balance.odb: $(TOP)/eco_balance.sig
	$(call openroad_stage,$(TOP),flow/eco_balance.tcl,eco_balance,ECO_FROM=eco ECO_TO=eco_balance ROUTE_TOP_LAYER=M7 FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^eco\|^timing" $(TOP)/logs/eco_balance.log

# Vt swaps on the balance round's wires, which move no wire (flow/eco_swap.tcl): setup at SS, then hold at FF.
$(TOP)/eco_swap_setup.sig: $(TOP)/eco_balance.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/eco_swap.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/eco_swap_setup.odb: $(TOP)/eco_swap_setup.sig
	$(call openroad_stage,$(TOP),flow/eco_swap.tcl,eco_swap_setup,ECO_CORNER=ss ECO_FROM=eco_balance ECO_TO=eco_swap_setup FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^eco\|^timing\|^electrical" $(TOP)/logs/eco_swap_setup.log

$(TOP)/eco_swap.sig: $(TOP)/eco_swap_setup.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/eco_swap.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/eco_swap.odb: $(TOP)/eco_swap.sig
	$(call openroad_stage,$(TOP),flow/eco_swap.tcl,eco_swap,ECO_CORNER=ff ECO_FROM=eco_swap_setup ECO_TO=eco_swap FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^eco\|^timing" $(TOP)/logs/eco_swap.log

# The hold swaps checked at SS: those on paths short of setup are given back.
$(TOP)/eco_swap_check.sig: $(TOP)/eco_swap.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/eco_swap.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/eco_swap_check.odb: $(TOP)/eco_swap_check.sig
	$(call openroad_stage,$(TOP),flow/eco_swap.tcl,eco_swap_check,ECO_CORNER=ss ECO_GIVE_BACK=1 ECO_FROM=eco_swap ECO_TO=eco_swap_check FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^eco\|^timing\|^electrical" $(TOP)/logs/eco_swap_check.log

# A second hold round at FF on the swapped database, whose nets are all routed. The first round repairs with the setup
# round's changed nets unrouted, clock nets among them, and its estimate read hold at +10.0 ps where the routed
# database read -31.9 ps (lane outputs into the capture registers).
$(TOP)/eco_hold_routed.sig: $(TOP)/eco_swap_check.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/eco.tcl constraints/aeq_top_flow.sdc constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc)

$(TOP)/eco_hold_routed.odb: $(TOP)/eco_hold_routed.sig
	$(call openroad_stage,$(TOP),flow/eco.tcl,eco_hold_routed,ECO_CORNER=ff ECO_FROM=eco_swap_check ECO_TO=eco_hold_routed ROUTE_TOP_LAYER=M7 FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^eco\|^timing" $(TOP)/logs/eco_hold_routed.log

$(TOP)/final.sig: $(TOP)/eco_hold_routed.odb FORCE
	$(call signature,$@,$< flow/asap7.tcl flow/corners.tcl flow/final.tcl)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/final.sig
	$(call openroad_stage,$(TOP),flow/final.tcl,final,FINAL_FROM=eco_hold_routed ROUTE_CORNERS=ss FLOW_SDC=constraints/aeq_top_flow.sdc)
	@grep "^final\|^timing\|^clock" $(TOP)/logs/final.log

# The SRAMs are abstracts with no layout, so their cells stay empty in the GDS.
$(TOP)/final.gds: export GDS_ALLOW_EMPTY = fakeram.*
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds $(LANE)/aeq_lane.lef
	$(call stream,$(TOP),aeq_top,$(foreach name,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef) $(abspath $(LANE)/aeq_lane.lef),$(abspath $(LANE)/final.gds))

# Hand-off views. The final GDS already holds the lanes' layout.
TOP_VIEWS := $(addprefix $(TOP)/views/,aeq_top.gds aeq_top.lef aeq_top.v aeq_top_pg.v \
	$(foreach corner,ss tt ff,aeq_top_$(corner).lib aeq_top_$(corner).spef) aeq_top_func.sdc aeq_top_shift.sdc)

top-views: $(TOP_VIEWS)

$(TOP)/views/aeq_top.gds: $(TOP)/final.gds
	@mkdir -p $(dir $@) && cp $< $@

$(TOP)/views/aeq_top.v: $(TOP)/final.v
	@mkdir -p $(dir $@) && cp $< $@

# The kit has one set of extraction rules, so every corner takes the final stage's SPEF.
$(TOP)/views/aeq_top_%.spef: $(TOP)/final.odb
	@mkdir -p $(dir $@) && cp $(TOP)/final.spef $@

$(TOP)/views/aeq_top_pg.v: $(TOP)/final.odb flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	$(call openroad_stage,$(TOP),flow/write_netlist.tcl,views_netlist)

# The timing views read the functional constraints without a driver on the clock ports (timing_model.sdc).
$(TOP)/views/aeq_top_func.sdc $(TOP)/timing_model.sdc &: $(TOP)/final.odb constraints/aeq_top_func.sdc constraints/aeq_top_ports.sdc flow/write_sdc.tcl
	$(call openroad_stage,$(TOP),flow/write_sdc.tcl,views_sdc_func,SDC_MODE=func MODEL_SDC=$(TOP)/timing_model.sdc)
	@grep "^views" $(TOP)/logs/views_sdc_func.log

$(TOP)/views/aeq_top_shift.sdc: $(TOP)/final.odb constraints/aeq_top_shift.sdc constraints/aeq_top_ports.sdc flow/write_sdc.tcl
	$(call openroad_stage,$(TOP),flow/write_sdc.tcl,views_sdc_shift,SDC_MODE=shift)
	@grep "^views" $(TOP)/logs/views_sdc_shift.log

# One session for each corner, as for the lane. The SS session also writes the LEF.
$(TOP)/views/aeq_top.lef $(TOP)/views/aeq_top_ss.lib &: $(TOP)/timing_model.sdc $(LANE)/aeq_lane_ss.lib flow/top/abstract.tcl
	$(call openroad_stage,$(TOP),flow/top/abstract.tcl,abstract_ss,CORNER=ss)
	@grep "^abstract" $(TOP)/logs/abstract_ss.log

$(TOP)/views/aeq_top_%.lib: $(TOP)/timing_model.sdc $(LANE)/aeq_lane_%.lib flow/top/abstract.tcl
	$(call openroad_stage,$(TOP),flow/top/abstract.tcl,abstract_$*,CORNER=$*)
	@grep "^abstract" $(TOP)/logs/abstract_$*.log

# VIEWS
# To write the views of a build as it stands, without rerunning the stages behind it, mark the last signatures old:
# make views -o BUILD/aeq_lane/final.sig -o BUILD/aeq_lane/abstract.sig -o BUILD/aeq_top/final.sig
.PHONY: views
views: lane-views top-views

top-check: $(TOP)/placed.odb
	LEVEL_BUILD=$(TOP) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_floorplan.tcl

# One capture SRAM routed alone, upright and turned, to prove its pin access.
sram-access:
	$(call openroad_stage,$(BUILD)/sram_access,flow/top/sram_access.tcl,sram_access_R0,ORIENTATION=R0)
	$(call openroad_stage,$(BUILD)/sram_access,flow/top/sram_access.tcl,sram_access_R90,ORIENTATION=R90)
	@grep -h "^sram" $(BUILD)/sram_access/logs/sram_access_R0.log $(BUILD)/sram_access/logs/sram_access_R90.log
