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

# Groups per region of the placed design
check-scan-regions: $(FLOW_RESULTS)/3_place.odb
	NETLIST=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit scripts/scan_groups.tcl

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

# One work folder per netlist, since the test reuses its build when the netlist is older
test-mbist-netlist: $(MBIST_NETLIST)
	tests/mbist_netlist/run.sh $(MBIST_NETLIST) build/mbist_netlist/$(basename $(notdir $(MBIST_NETLIST)))

# OWN CHECKS ON THEIR BAD INPUTS
# Each check must fail on its case in tests/cases.
test-bad-inputs-placed: $(FLOW_RESULTS)/3_place.odb
	tests/bad_inputs.sh placed $(FLOW_RESULTS) build/bad_inputs/placed

test-bad-inputs-final: $(FINAL_NETLIST)
	tests/bad_inputs.sh final $(FLOW_RESULTS) build/bad_inputs/final $(SCAN_CHAIN_TABLE)

.PHONY: check-scan-regions test-bist-guard test-scan-flush test-mbist-netlist test-bad-inputs-placed test-bad-inputs-final

# CLOCK REPORT
# Latency and skew of every clock, one openroad session for each mode and corner.
CLOCK_DESIGN ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(FLOW_RESULTS)/5_6_routed.spef
CLOCK_REPORT = build/clock_report

clock-report: $(CLOCK_DESIGN)
	rm -rf $(CLOCK_REPORT)
	mkdir -p $(CLOCK_REPORT)
	printf '%-8s %-6s %-11s %6s %8s %8s %8s %s\n' mode corner clock pins min_ns max_ns skew_ns verdict > $(CLOCK_REPORT)/summary.txt
	failed=0; \
	for mode in func mbist shift capture; do \
	  for corner in slow typ fast; do \
	    report=$(CLOCK_REPORT)/$${mode}_$${corner}.txt; \
	    env -u CLOCK_EDIT DESIGN=$(CLOCK_DESIGN) SPEF=$(CLOCK_SPEF) MODE=$$mode CORNER=$$corner \
	      openroad -no_splash -exit scripts/clock_report.tcl > $$report 2>&1 || failed=1; \
	    grep -q '^SUMMARY' $$report || echo "$$mode $$corner: no result, see $$report" >> $(CLOCK_REPORT)/summary.txt; \
	    sed -n 's/^SUMMARY //p' $$report >> $(CLOCK_REPORT)/summary.txt; \
	  done; \
	done; \
	cat $(CLOCK_REPORT)/summary.txt; \
	exit $$failed

.PHONY: clock-report

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# CONTINUOUS INTEGRATION
ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,goals
	$(MAKE) place
	$(MAKE) test-bist-guard
	$(MAKE) checks
	$(MAKE) test-bad-inputs-placed
	$(MAKE) early

# FULL SIGN-OFF
# Every level to GDS, the sign-off run with the peak workload, power and IR drop
# with the shift workload, then the project's own checks and reports.
SHIFT_VARIANT = -D variant=shift -D power_mode=shift -D workload=test=shift

signoff: $(FLOW_RESULTS)/6_final.gds
	signoff run $(CONFIG)
	signoff run $(CONFIG) $(SHIFT_VARIANT) --only power,ir
	$(MAKE) ir-maps
	$(MAKE) checks
	$(MAKE) check-scan-regions
	$(MAKE) check-scan-chains
	$(MAKE) clock-report
	$(MAKE) test-bist-guard
	$(MAKE) test-scan-flush
	$(MAKE) test-mbist-netlist
	$(MAKE) test-bad-inputs-final
	$(MAKE) views

# Chains of the final database
check-scan-chains: $(FLOW_RESULTS)/6_final.odb
	DESIGN=$(FLOW_RESULTS)/6_final.odb openroad -no_splash -exit scripts/scan_chains.tcl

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
# a timing model per corner and each mode's constraints, into build/views.
VIEWS = build/views

views: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
	  DESIGN=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/5_6_routed.spef OUT=$(VIEWS) CORNER=$$corner MODE=func \
	    openroad -no_splash -exit scripts/views.tcl || exit 1; \
	done
	for mode in mbist shift capture; do \
	  DESIGN=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/5_6_routed.spef OUT=$(VIEWS) CORNER=slow MODE=$$mode \
	    openroad -no_splash -exit scripts/views.tcl || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/piave_pec.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/piave_pec.v
	cp $(FLOW_RESULTS)/5_6_routed.spef $(VIEWS)/piave_pec.spef
	ls -l $(VIEWS)

.PHONY: views

clean:
	rm -rf build/flow build/signoff
