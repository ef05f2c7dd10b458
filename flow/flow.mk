FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/piave_pec/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
OPENROAD = openroad -no_splash -exit
STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

RTL_INPUTS = $(wildcard rtl/*.sv) design.json flow/synthesis.mk
SDC_INPUTS = constraints/flow.sdc constraints/pixel_ports.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/corner_scale.tcl flow/layer_rc.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/tracks.tcl flow/route_layers.tcl flow/pins.tcl \
	flow/macros.tcl flow/pdn.tcl flow/supply_taps.tcl
PLACE_INPUTS = flow/column_channels.tcl flow/global_place_done.tcl flow/scan_stitch.tcl flow/repair_place.tcl
CTS_INPUTS = flow/clock_balance.tcl flow/column_channels.tcl flow/clock_leaf_span.tcl flow/clock_tree_done.tcl $(SDC_INPUTS)
ROUTE_INPUTS = flow/column_channels.tcl flow/macro_diodes.tcl flow/route_layers.tcl flow/global_route.tcl flow/global_route_done.tcl flow/detail_route.tcl $(SDC_INPUTS)
ECO_INPUTS = flow/corner_scale.tcl flow/macro_diodes.tcl flow/eco_diodes.tcl flow/route_eco.tcl flow/eco_select.tcl flow/eco_drive.tcl flow/eco_macro_clock.tcl flow/column_channels.tcl flow/extract.tcl flow/eco_report.tcl $(SDC_INPUTS)

.PHONY: synth floorplan place cts route eco final check-scan-groups check-floorplan FORCE

# SYNTHESIS
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth
	tclsh scripts/unit_cells.tcl $@ piave_pec $(STDCELL_SLOW) > $(FLOW_WORK)/unit_cells.txt
	cat $(FLOW_WORK)/unit_cells.txt

# A change of constraints alone restarts from the netlist.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/constraints.sha256
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

synth: $(FLOW_RESULTS)/1_synth.odb

# FLOORPLAN
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha256
	$(ORFS) do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha256
	$(ORFS) do-place

place: $(FLOW_RESULTS)/3_place.odb

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha256
	$(ORFS) do-cts

cts: $(FLOW_RESULTS)/4_cts.odb

# ROUTING
# Global route, with the antenna repair on the global routes (flow/global_route.tcl);
# the check that no layer's capacities wrapped round in it (scripts/route_resources.py);
# detailed route with at most three rounds of antenna repair after it
# (flow/detail_route.tcl), and fill cells. Those rounds were left out until the
# diodes went in on the global routes: on r40 they had 374 diodes to route and
# stood at 395 violations after nine passes of six minutes; with 37 nets left
# after routing (c3), a round took 7 minutes on c3's database.
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/piave_pec/base
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha256
	$(ORFS) do-5_1_grt
	python3 scripts/route_resources.py $(FLOW_LOGS)/5_1_grt.log
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb

# ECO ON THE ROUTED DATABASE
# Rounds of repair on parasitics extracted from the routed wires (flow/route_eco.tcl):
# slew and capacitance by resizing drivers, setup by resizing and pin swaps,
# hold, at both corners; legalization of the changed cells with the channel
# rule, and routing of the changed nets only. Each round appends its figures to
# eco_rounds.txt in the reports folder, and the last round's output is measured
# on its own extraction. The ECO's result is the best of the routed database
# and the rounds' outputs, by router and antenna violations, then failing
# figures, then setup slack (flow/eco_select.tcl, written to eco_choice.txt),
# so that the stage never leaves a database worse than the routed one on those
# figures; a round whose session fails is recorded and ends the rounds. The
# chosen database stands in for the fill step's, and its wires are extracted
# into 5_6_routed.spef for the final report and the own clock report.
# PEC_ECO=0 takes the routed database as it is.
#
# History: the earlier rounds buffered for setup and lost more than they
# mended (c1: setup -2.602 to -2.728 ns; c2: -0.669 to -1.783 ns;
# runs/route_r37.rst). On run h1 a round that routed a resized cell's nets
# again brought its 490 um input net back at 565 fF (160 fF before), and setup
# went from -0.837 to -7.803 ns (runs/route_h.rst). Since a cell resized in
# place keeps its nets' wires, two rounds on h1's routed database routed to no
# violation and took setup from -0.837 to -0.460 ns, hold from +0.003 to +0.050
# ns and the antenna nets from 1 to 0 (experiment e3); the first round alone
# read hold -0.161 ns, which the choice among the rounds guards against.
PEC_ECO ?= 1
# Two rounds. On runs p1 and p2 the choice among the rounds took round 2
# (p1: setup -0.168, +0.063, +0.062, +0.063 ns after rounds 1 to 4), and
# rounds 3 and 4 gained nothing. On run q1, the first with the diodes at the
# macros, a round's routing took over an hour at 12 threads (67 minutes to 0
# violations in its first round, then its antenna rounds), against 10 to 20
# minutes on earlier runs, so two more rounds that gain nothing would cost two
# hours or more. Run k1 still gained in its later rounds (setup -1.141, -0.511, -0.177 ns
# after rounds 1 to 3); PEC_ECO_ROUNDS=4 on the command line gives them back.
PEC_ECO_ROUNDS ?= 2
# The repairs that each round runs, of: clock (a second buffer on clock leaves
# longer than 600 um), macro (delay buffers taken out ahead of the gate of a
# macro that is clocked less than 0.01 ns before its earliest read register),
# drive (slew and capacitance by resizing the drivers, and a buffer where a
# driver has no larger size),
# design (slew and capacitance with buffering), size (setup by resizing and pin
# swaps alone), setup (with buffering), hold. design is left out: on f4's
# database its fanout buffers took setup from +0.308 to -9.597 ns (runs/route_g.rst).
# macro is left out: taking out u_sram1's delay buffer made it later, not
# earlier (experiment e3, lead -0.032 to -0.175 ns), since the gate's new
# input net was routed again too (runs/route_h.rst).
# early (delay buffers ahead of the gate of a macro clocked so early that it
# alone would set the clock's skew, while its lead stays 0.10 ns or more;
# flow/eco_macro_clock.tcl): on k1's routed wires u_sram6 and u_sram7 led by
# 0.389 and 0.296 ns and set clk_pix's skew of 0.719 ns (runs/route_k.rst).
# late (delay buffers ahead of the gates of read registers clocked before their
# macro; flow/eco_macro_clock.tcl): on p1's final database u_sram7 was clocked
# 0.111 ns after its group 3 read registers, the earliest pins of clk_pix
# (runs/route_p.rst).
export PEC_ECO_REPAIRS ?= early late drive size hold
export PEC_ECO_DRT_ITERATIONS ?= 20
ifeq ($(PEC_ECO),1)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/piave_pec/base
ECO_RECORD = $(FLOW_REPORTS)/eco_rounds.txt
ECO_CHOICE = $(FLOW_REPORTS)/eco_choice.txt
$(FLOW_RESULTS)/5_5_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco.sha256
	rm -f $(ECO_RECORD) $(ECO_CHOICE)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco0.odb
	rounds=0; \
	for round in $$(seq 1 $(PEC_ECO_ROUNDS)); do \
	  previous=$$((round - 1)); \
	  EXTRACT_DB=5_4_eco$$previous.odb EXTRACT_SPEF=5_4_eco$$previous.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract$$previous || exit 1; \
	  if ECO_INPUT=5_4_eco$$previous.odb ECO_SPEF=5_4_eco$$previous.spef ECO_OUTPUT=5_4_eco$$round.odb ECO_ROUND=$$round \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_5_eco$$round; then \
	    rounds=$$round; \
	  else \
	    echo "$$round failed" >> $(ECO_RECORD); \
	    echo "ECO round $$round failed (log 5_5_eco$$round.log); it and later rounds do not count."; \
	    break; \
	  fi; \
	done; \
	if [ $$rounds -eq $(PEC_ECO_ROUNDS) ]; then \
	  EXTRACT_DB=5_4_eco$$rounds.odb EXTRACT_SPEF=5_4_eco$$rounds.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract$$rounds || exit 1; \
	  ECO_MEASURE=1 ECO_INPUT=5_4_eco$$rounds.odb ECO_SPEF=5_4_eco$$rounds.spef ECO_OUTPUT=5_4_eco_unused.odb \
	    ECO_ROUND=$$((rounds + 1)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_5_eco_last || exit 1; \
	fi
	cat $(ECO_RECORD)
	tclsh flow/eco_select.tcl $(ECO_RECORD) > $(ECO_CHOICE)
	cat $(ECO_CHOICE)
	cp $(FLOW_RESULTS)/5_4_eco$$(tail -n 1 $(ECO_CHOICE)).odb $@

# LAST SLEW AND CAPACITANCE PINS
# The rounds' choice can leave a database with a few pins over their slew or
# capacitance limit: on run q1 the choice, round 1 (round 2 broke hold),
# kept u_stripe_buffer/u_sram4's A_DIN[31] over its slew limit at every corner
# (0.6034 against 0.5952 ns at the slow corner, sign-off's reading) and one
# buffer output over its capacitance limit at the slow corner (604.5 against
# 600 fF). One more round on the chosen database, flow/eco_fix.tcl, runs the
# drive repair alone and gives each pin over its limit a buffer of its own,
# resizing no driver (resizing had moved that macro input's driver in round 2
# and its net came back from routing at twice its length), with its records in
# a reports folder of its own, eco_fix. Its output stands only where the same
# choice (flow/eco_select.tcl) takes it over its input, whose row '0' holds the
# router violations that the ECO left on it.
ECO_FIX_REPORTS = $(FLOW_REPORTS)/eco_fix
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_STAMPS)/eco_fix.sha256
	rm -rf $(ECO_FIX_REPORTS)
	mkdir -p $(ECO_FIX_REPORTS)
	chosen=$$(tail -n 1 $(ECO_CHOICE)); \
	if [ "$$chosen" = 0 ]; then report=5_route_drc.rpt; else report=eco$${chosen}_drc.rpt; fi; \
	cp $(FLOW_REPORTS)/$$report $(ECO_FIX_REPORTS)/5_route_drc.rpt
	EXTRACT_DB=5_5_eco.odb EXTRACT_SPEF=5_5_eco.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract_eco
	if ECO_INPUT=5_5_eco.odb ECO_SPEF=5_5_eco.spef ECO_OUTPUT=5_5_fix.odb ECO_ROUND=1 PEC_ECO_REPAIRS=drive \
	  $(ORFS) REPORTS_DIR=$(ECO_FIX_REPORTS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_fix; then \
	  EXTRACT_DB=5_5_fix.odb EXTRACT_SPEF=5_5_fix.spef \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract_fix || exit 1; \
	  ECO_MEASURE=1 ECO_INPUT=5_5_fix.odb ECO_SPEF=5_5_fix.spef ECO_OUTPUT=5_5_fix_unused.odb ECO_ROUND=2 \
	    $(ORFS) REPORTS_DIR=$(ECO_FIX_REPORTS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_5_fix_measure || exit 1; \
	else \
	  echo "1 failed" >> $(ECO_FIX_REPORTS)/eco_rounds.txt; \
	  echo "The last round on the chosen database failed (log 5_5_fix.log); the chosen database stands."; \
	fi
	cat $(ECO_FIX_REPORTS)/eco_rounds.txt
	tclsh flow/eco_select.tcl $(ECO_FIX_REPORTS)/eco_rounds.txt > $(ECO_FIX_REPORTS)/eco_choice.txt
	cat $(ECO_FIX_REPORTS)/eco_choice.txt
	if [ "$$(tail -n 1 $(ECO_FIX_REPORTS)/eco_choice.txt)" = 1 ]; then \
	  cp $(FLOW_RESULTS)/5_5_fix.odb $@; \
	else \
	  cp $(FLOW_RESULTS)/5_5_eco.odb $@; \
	fi
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=5_6_routed.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract
	SPEF=$(FLOW_RESULTS)/5_6_routed.spef $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=5_7_eco_report
else
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	EXTRACT_DB=6_1_fill.odb EXTRACT_SPEF=5_6_routed.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract
endif

eco: $(FLOW_RESULTS)/6_1_fill.odb

# FINAL DATABASE AND GDS
# The final report opens the GUI to save pictures, which needs a display platform.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc
	QT_QPA_PLATFORM=offscreen $(ORFS) do-6_report
	$(ORFS) do-gds

final: $(FLOW_RESULTS)/6_final.gds

# OWN CHECKS
check-scan-groups: $(FLOW_RESULTS)/1_2_yosys.v
	NETLIST=$< $(OPENROAD) scripts/scan_groups.tcl

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	DESIGN=$< FLOW_CONFIG=flow/config.mk $(OPENROAD) scripts/floorplan_check.tcl

# INPUT STAMPS
# A stage restarts when the content of its inputs changes, not their dates. Each
# stamp holds the checksums of one stage's inputs and is rewritten only when they differ.
define input_stamp
$(FLOW_STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call input_stamp,synth,$(RTL_INPUTS)))
$(eval $(call input_stamp,constraints,$(SDC_INPUTS)))
$(eval $(call input_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call input_stamp,place,$(PLACE_INPUTS)))
$(eval $(call input_stamp,cts,$(CTS_INPUTS)))
$(eval $(call input_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call input_stamp,eco,$(ECO_INPUTS)))
$(eval $(call input_stamp,eco_fix,$(ECO_INPUTS) flow/eco_fix.tcl))
