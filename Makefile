PYTHON ?= /usr/bin/python3
CONFIG = signoff/piave_pec.toml
export TMPDIR ?= /tmp

include flow/flow.mk

.PHONY: all vectors ci checks early signoff clean

all: place

# MODEL AND VECTORS
vectors:
	$(PYTHON) model/gen_vectors.py

# OWN CHECKS
checks: $(FLOW_RESULTS)/3_place.odb
	NETLIST=$(FLOW_RESULTS)/1_2_yosys.v openroad -no_splash -exit scripts/scan_groups.tcl
	DESIGN=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit scripts/floorplan_check.tcl
	DESIGN=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit scripts/scan_chains.tcl
	DESIGN=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit scripts/scan_select.tcl
	DESIGN=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit scripts/gate_enables.tcl

# Groups per region of the placed design, and of the final one
check-scan-regions: $(FLOW_RESULTS)/3_place.odb
	NETLIST=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit scripts/scan_groups.tcl

check-scan-regions-final: $(FLOW_RESULTS)/6_final.odb
	NETLIST=$(FLOW_RESULTS)/6_final.odb openroad -no_splash -exit scripts/scan_groups.tcl

# BIST ENABLE GUARD ON THE RTL
test-bist-guard:
	tests/bist_guard/run.sh build/bist_guard

# NETLIST TESTS
# The final netlist is written together with the GDS.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SCAN_CHAIN_TABLE = $(FLOW_WORK)/reports/ihp-sg13g2/piave_pec/base/scan_chains.txt
MBIST_NETLIST ?= $(FINAL_NETLIST)

$(FINAL_NETLIST): $(FLOW_RESULTS)/6_final.gds

test-scan-flush: $(FINAL_NETLIST)
	tests/scan_flush/run.sh $(FINAL_NETLIST) $(SCAN_CHAIN_TABLE) build/scan_flush

# The same flush with the routed delays of one corner (CORNER=slow or fast), in Icarus
CORNER ?= slow
test-scan-flush-sdf: $(FINAL_NETLIST)
	tests/scan_flush/run_sdf.sh $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/5_6_routed_$(CORNER).spef $(FINAL_NETLIST) \
	  $(SCAN_CHAIN_TABLE) $(CORNER) build/scan_flush_sdf/$(CORNER)

# One work folder per netlist, since the test reuses its build when the netlist is older
test-mbist-netlist: $(MBIST_NETLIST)
	tests/mbist_netlist/run.sh $(MBIST_NETLIST) build/mbist_netlist/$(basename $(notdir $(MBIST_NETLIST)))

# INTERFACE CASES
# The bench's concurrency run on the RTL, then on each case in tests/cases that
# breaks one of its outcomes, which must fail at that check.
test-interface-cases:
	tests/interface_cases.sh build/interface_cases

.PHONY: test-interface-cases

# FOUR-STATE SIMULATION AFTER RESET
# Icarus Verilog from the Debian package. The RTL run is followed by one on a
# copy with a register left without reset, which must fail with an unknown output.
XPROP_NETLIST ?= $(FINAL_NETLIST)
XPROP_CASE = tests/cases/xprop_skid_count_no_reset.patch
XPROP_WORK ?= build/xprop

test-xprop-rtl:
	tests/xprop/run.sh rtl $(XPROP_WORK)/rtl
	mkdir -p $(XPROP_WORK)
	if tests/xprop/run.sh rtl $(XPROP_WORK)/rtl_no_reset $(XPROP_CASE) > $(XPROP_WORK)/rtl_no_reset.log 2>&1; then \
	  echo "MISSED: the RTL run passed on $(XPROP_CASE), see $(XPROP_WORK)/rtl_no_reset.log"; exit 1; \
	fi
	grep '^xprop: .* unknown (' $(XPROP_WORK)/rtl_no_reset.log \
	  || { echo "MISSED: the RTL run on $(XPROP_CASE) failed without an unknown output, see $(XPROP_WORK)/rtl_no_reset.log"; exit 1; }
	@echo "caught: $(XPROP_CASE)"

test-xprop-netlist: $(XPROP_NETLIST)
	tests/xprop/run.sh netlist $(XPROP_NETLIST) $(XPROP_WORK)/netlist/$(basename $(notdir $(XPROP_NETLIST)))

.PHONY: test-xprop-rtl test-xprop-netlist

# OWN CHECKS ON THEIR BAD INPUTS
# Each check must fail on its case in tests/cases.
test-bad-inputs-placed: $(FLOW_RESULTS)/3_place.odb
	tests/bad_inputs.sh placed $(FLOW_RESULTS) build/bad_inputs/placed

test-bad-inputs-final: $(FINAL_NETLIST)
	tests/bad_inputs.sh final $(FLOW_RESULTS) build/bad_inputs/final $(SCAN_CHAIN_TABLE)

.PHONY: check-scan-regions check-scan-regions-final test-bist-guard test-scan-flush test-scan-flush-sdf test-mbist-netlist test-bad-inputs-placed test-bad-inputs-final

# CLOCK REPORT
# Latency and skew of every clock, one openroad session for each mode and corner.
CLOCK_DESIGN ?= $(FLOW_RESULTS)/6_final.odb
# The routed wires' extraction, one copy per corner with the sign-off's scale (flow/extract.tcl)
CLOCK_SPEF_STEM ?= $(FLOW_RESULTS)/5_6_routed
CLOCK_REPORT = build/clock_report

clock-report: $(CLOCK_DESIGN)
	rm -rf $(CLOCK_REPORT)
	mkdir -p $(CLOCK_REPORT)
	printf '%-8s %-6s %-11s %6s %8s %8s %8s %s\n' mode corner clock pins min_ns max_ns skew_ns verdict > $(CLOCK_REPORT)/summary.txt
	failed=0; \
	for mode in func mbist shift capture; do \
	  for corner in slow typ fast; do \
	    report=$(CLOCK_REPORT)/$${mode}_$${corner}.txt; \
	    env -u CLOCK_EDIT DESIGN=$(CLOCK_DESIGN) SPEF=$(CLOCK_SPEF_STEM)_$$corner.spef MODE=$$mode CORNER=$$corner \
	      openroad -no_splash -exit scripts/clock_report.tcl > $$report 2>&1 || failed=1; \
	    grep -q '^SUMMARY' $$report || echo "$$mode $$corner: no result, see $$report" >> $(CLOCK_REPORT)/summary.txt; \
	    sed -n 's/^SUMMARY //p' $$report >> $(CLOCK_REPORT)/summary.txt; \
	  done; \
	done; \
	cat $(CLOCK_REPORT)/summary.txt; \
	exit $$failed

.PHONY: clock-report

# RESET ASSERTION
# The fall of rst_n through the synchronizer's clear arc to every register's
# reset pin, against 4.6 ns, in the two modes that pass the reset through the
# synchronizer, at the slow corner (scripts/reset_assertion.tcl says why the
# sign-off's timer does not bound it).
RESET_REPORT = build/reset_assertion

check-reset-assertion: $(CLOCK_DESIGN)
	rm -rf $(RESET_REPORT)
	mkdir -p $(RESET_REPORT)
	failed=0; \
	for mode in func mbist; do \
	  report=$(RESET_REPORT)/$${mode}_slow.txt; \
	  env -u EDIT DESIGN=$(CLOCK_DESIGN) SPEF=$(CLOCK_SPEF_STEM)_slow.spef MODE=$$mode CORNER=slow \
	    openroad -no_splash -exit scripts/reset_assertion.tcl > $$report 2>&1 || failed=1; \
	  grep -q '^SUMMARY' $$report || { echo "$$mode slow: no result, see $$report"; failed=1; }; \
	  sed -n 's/^SUMMARY //p' $$report; \
	done; \
	exit $$failed

.PHONY: check-reset-assertion

# ANTENNAS ON THE GDS
# The antenna rule on the final GDS, inside the macros too, with each driver and
# diode counted only from the layer on which it joins the net (scripts/antenna_gds.py).
ANTENNA_GDS = build/antenna_gds

check-antenna-gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p build
	python3 scripts/antenna_gds.py --gds $(FLOW_RESULTS)/6_final.gds --top piave_pec --work $(ANTENNA_GDS) \
	  --threads $(FLOW_CORES) > $(ANTENNA_GDS).txt 2>&1; status=$$?; cat $(ANTENNA_GDS).txt; exit $$status

.PHONY: check-antenna-gds

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# CONTINUOUS INTEGRATION
# The outline goal is measured by the placement check, so the goals are judged
# on the placed database, with the bench figures of the same run.
ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) place
	signoff run $(CONFIG) --only placement,bench,goals -D layout=3_place.odb --out build/signoff/ci-goals
	$(MAKE) test-bist-guard
	$(MAKE) test-xprop-rtl
	$(MAKE) checks
	$(MAKE) test-bad-inputs-placed
	$(MAKE) early

# FULL SIGN-OFF
# Every level to GDS, the sign-off run with the peak workload, power and IR drop
# with the shift workload, then the project's own checks and reports.
SHIFT_VARIANT = -D variant=shift -D power_mode=shift -D workload=test=shift

# Every step runs even when an earlier one fails, so that one run gives every
# result; the target fails at the end if any step failed, and names them.
# The whole sign-off run and the shift workload's run write their figures to
# runs/signoff.csv (--record).
SIGNOFF_STEPS = ir-maps checks check-scan-regions check-scan-regions-final check-scan-chains clock-report test-bist-guard \
	test-scan-flush test-scan-flush-sdf-slow test-scan-flush-sdf-fast test-mbist-netlist test-xprop-rtl \
	test-xprop-netlist test-interface-cases test-bad-inputs-final check-reset-assertion check-antenna-gds views integration-tables

signoff: $(FLOW_RESULTS)/6_final.gds
	failed=""; \
	signoff run $(CONFIG) --record || failed="$$failed signoff"; \
	signoff run $(CONFIG) $(SHIFT_VARIANT) --only power,ir --record || failed="$$failed signoff-shift"; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; \
	echo "every step passed"

test-scan-flush-sdf-slow test-scan-flush-sdf-fast: test-scan-flush-sdf-%:
	$(MAKE) test-scan-flush-sdf CORNER=$*

.PHONY: test-scan-flush-sdf-slow test-scan-flush-sdf-fast

# Chains and clock gate test pins of the final database
check-scan-chains: $(FLOW_RESULTS)/6_final.odb
	DESIGN=$(FLOW_RESULTS)/6_final.odb openroad -no_splash -exit scripts/scan_chains.tcl
	DESIGN=$(FLOW_RESULTS)/6_final.odb openroad -no_splash -exit scripts/gate_enables.tcl

# IR DROP MAPS
# From the sign-off runs' drop files, one picture per rail and workload.
# The die and the taps (the rails' TopMetal1 pins) are those of the floorplan, as in
# the sign-off configuration.
IR_DIE = --die 1583.52,2484.72
IR_TAPS = --taps "VDD=278.04,2.79;779.64,2.79;1281.24,2.79;278.04,2481.93;779.64,2481.93;1281.24,2481.93" \
	--taps "VSS=303.12,11.79;804.72,11.79;1306.32,11.79;303.12,2472.93;804.72,2472.93;1306.32,2472.93"

ir-maps:
	python3 scripts/ir_map.py --voltage build/signoff/piave_pec-peak/ir --supply 1.08 --out build/ir_maps/peak \
	  --title "peak workload" $(IR_DIE) $(IR_TAPS)
	python3 scripts/ir_map.py --voltage build/signoff/piave_pec-shift/ir --supply 1.08 --out build/ir_maps/shift \
	  --title "shift workload" $(IR_DIE) $(IR_TAPS)

.PHONY: signoff check-scan-chains ir-maps

# HAND-OFF VIEWS
# For chip integration: GDS, abstract LEF, the final netlist, the routed wires' SPEF,
# a late and an early timing model per corner and each mode's constraints, into
# build/views. The abstract and the models are then checked against the database.
VIEWS = build/views
VIEWS_DESIGN ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(FLOW_RESULTS)/5_6_routed.spef
# Per-corner copies of it, with the sign-off's capacitance scale (flow/extract.tcl)
VIEWS_SPEF_STEM = $(basename $(VIEWS_SPEF))
VIEWS_CHECK = build/views_check
VIEWS_SDC ?= $(VIEWS)/piave_pec_*.sdc
# Paths of this machine, which no written constraint file may hold
MACHINE_PATHS = (/var/|/work/|/opt/|/home/|/tmp/|/usr/|/root/)

views: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(VIEWS) $(VIEWS)_work $(VIEWS_CHECK)
	mkdir -p $(VIEWS)
	DESIGN=$(VIEWS_DESIGN) OUT=$(VIEWS) VIEW=lef openroad -no_splash -exit scripts/views.tcl
	for mode in func mbist shift capture; do \
	  DESIGN=$(VIEWS_DESIGN) SPEF=$(VIEWS_SPEF_STEM)_slow.spef OUT=$(VIEWS) VIEW=sdc MODE=$$mode CORNER=slow \
	    openroad -no_splash -exit scripts/views.tcl || exit 1; \
	done
	for corner in slow typ fast; do \
	  DESIGN=$(VIEWS_DESIGN) SPEF=$(VIEWS_SPEF_STEM)_$$corner.spef OUT=$(VIEWS) VIEW=model MODE=func CORNER=$$corner \
	    openroad -no_splash -exit scripts/views.tcl || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/piave_pec.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/piave_pec.v
	cp $(VIEWS_SPEF) $(VIEWS)/piave_pec.spef
	$(MAKE) check-views-sdc
	LEF=$(VIEWS)/piave_pec.lef WORK=$(VIEWS_CHECK)/lef openroad -no_splash -exit scripts/check_lef.tcl
	for corner in slow typ fast; do \
	  SIDE=block DESIGN=$(VIEWS_DESIGN) SPEF=$(VIEWS_SPEF_STEM)_$$corner.spef CORNER=$$corner WORK=$(VIEWS_CHECK)/model_$$corner \
	    openroad -no_splash -exit scripts/compare_model.tcl || exit 1; \
	  SIDE=model LIBERTY=$(VIEWS)/piave_pec_$$corner.lib LIBERTY_EARLY=$(VIEWS)/piave_pec_$${corner}_early.lib \
	    CORNER=$$corner WORK=$(VIEWS_CHECK)/model_$$corner sta -no_init -no_splash -exit scripts/compare_model.tcl \
	    > $(VIEWS_CHECK)/model_$$corner/compare.txt 2>&1 || { cat $(VIEWS_CHECK)/model_$$corner/compare.txt; exit 1; }; \
	  cat $(VIEWS_CHECK)/model_$$corner/compare.txt; \
	done
	ls -l $(VIEWS)

# Tables of the integration notes (pins, the models' port timing, scan chains),
# written from the views and the final database's chain table into
# doc/generated, which doc/integration.rst includes. INTEGRATION_RUN names the
# run in each table's header; by default the commit that the run was made at.
INTEGRATION_RUN ?= at $(shell git rev-parse --short HEAD)
integration-tables: $(FLOW_RESULTS)/6_final.gds
	python3 scripts/integration_tables.py --run "$(INTEGRATION_RUN)" --lef $(VIEWS)/piave_pec.lef \
	  --chains $(SCAN_CHAIN_TABLE) --compare $(VIEWS_CHECK) --out doc/generated

.PHONY: integration-tables

# The written constraints must read on another machine
check-views-sdc:
	@ls $(VIEWS_SDC) > /dev/null || exit 1
	@if grep -nE '$(MACHINE_PATHS)' $(VIEWS_SDC); then echo "FAIL: a path of this machine in the constraints above"; exit 1; fi
	@echo "PASS: no path of this machine in $(VIEWS_SDC)"

.PHONY: views check-views-sdc

clean:
	rm -rf build/flow build/signoff
