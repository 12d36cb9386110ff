# Ulysses-MCR flow settings

export DESIGN_NAME = ulysses_mcr
export PLATFORM = asap7
export MCR_FLOW_DIR = $(MCR_ROOT)/flow
export VERILOG_FILES = $(MCR_RTL)
export SDC_FILE = $(MCR_ROOT)/constraints/flow.sdc
export MCR_SDC = $(MCR_ROOT)/constraints/flow.sdc

# SRAM macros, each with one typical view
MCR_MACROS = fakeram_256x128 fakeram_32x46 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MCR_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MCR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners for every repair, with the macros' views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The first flavour gives the flops and clock buffers. DONT_USE_CELLS comes from the make command line.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
# The three qualifier gates of the pick loop stay whole, so that the ECO finds each net.
# The front end names each instance's module after its path.
export SYNTH_KEEP_MODULES = $(foreach gate,consume push drop,mcr_decision_gate$$ulysses_mcr.u_pick.u_$(gate)_gate)

# Floorplan
export PRE_FLOORPLAN_TCL = $(MCR_FLOW_DIR)/scripts/floorplan_setup.tcl
export MCR_CORE_UTILIZATION = 0.54
export FOOTPRINT_TCL = $(MCR_FLOW_DIR)/scripts/place_pins.tcl
export POST_FLOORPLAN_TCL = $(MCR_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCR_FLOW_DIR)/scripts/place_macros.tcl
export MCR_LANE_CHANNEL = 12.0
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MCR_FLOW_DIR)/scripts/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(MCR_FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MCR_FLOW_DIR)/scripts/place_repair.tcl
export MCR_SCAN_AXIL_CHAINS = 1

# Clock tree and repair
# The tree is the project's own (trunk, H-tree, taps, one driver a leaf), built before the stock call, which
# it replaces with a report.
export PRE_CTS_TCL = $(MCR_FLOW_DIR)/scripts/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCR_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Repair works on the worst tenth of the failing endpoints in each stage. Every endpoint took about
# 6 s at this size, so a full pass over the 1,900 of the first tree would take hours.
export TNS_END_PERCENT = 10
export SETUP_SLACK_MARGIN = 0
# The last-gasp pass took 8 minutes after the tree for 0.8 ns of TNS.
export SKIP_LAST_GASP = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(MCR_FLOW_DIR)/scripts/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(MCR_FLOW_DIR)/scripts/row_congestion.tcl
# Repair after global routing, with its parasitics: run r9 had none, and setup went from -9.4 ps on
# placement parasitics to -116 ps at global route and -145.8 ps routed. route_setup.tcl sets the margin
# for this repair.
export SKIP_INCREMENTAL_REPAIR = 0
# Slew and capacitance repair keep a tenth of the limit in hand for the routed wires (run r9: 232 pins over
# the 320 ps slew limit after routing).
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# detailed routing
# Stop after 40 passes. Past that the router only retries a last marker tile for hours, and the ECO stage routes
# again anyway.
export DETAILED_ROUTE_END_ITERATION = 40

# Final report
export PRE_FINAL_REPORT_TCL = $(MCR_FLOW_DIR)/scripts/final_report.tcl
