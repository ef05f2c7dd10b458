PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

include $(PROJECT_ROOT)/flow/synthesis.mk

# FLOORPLAN
# The outline follows the synthesized area, see floorplan.tcl.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 40
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/route_layers.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
# Wire parasitics of every estimate, scaled per corner as the sign-off scales
# its extraction, with the kit's cut resistances (see layer_rc.tcl).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supply_taps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_done.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/repair_place.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05
# Slew and capacitance are repaired with 30% to spare at placement and at
# global route: on run d1 the routed wires left 25 slew and 13 capacitance
# pins over at the slow corner that the estimates had passed (worst 383 fF
# against 300 on a write-data register of the stripe buffer), since long nets
# route 1.13 to 1.30 times longer than their estimates (runs/route_d.rst).
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# Setup is repaired with a margin, since the stripe buffer's long nets come out
# of detailed routing longer than their global routes: on run c3, 924 stripe-
# buffer nets over 30 fF had 1.30 times the wire capacitance of the global-route
# estimate once extracted (other nets 0.94), and its worst path lost 0.7 ns to it.
# Run e1, repaired with 0.5 ns, lost up to 0.9 ns between global route and the
# extracted wires on the column registers' paths (+0.10 ns at global route on
# experiment xl, -0.84 ns after routing on e1); 1.0 ns covers most of that loss.
export SETUP_SLACK_MARGIN = 1.0
# Timing is repaired once the constraints are read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree_done.tcl
export PEC_FLOW_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

# REPORTS
# The stock reports time paths from all registers, which never ends once the
# reference pins that the constraints set after the tree are in place.
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
# Antennas that detailed routing leaves: at most three rounds of repair.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL
# Decap cells break the kit's rule M1.b, so the rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
