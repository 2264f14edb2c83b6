export DESIGN_NAME = gordes_itu
export DESIGN_NICKNAME = gordes_itu
export PLATFORM = asap7

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_VARIANT ?= base
FLOW_OBJECTS = $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

# SOURCES
export VERILOG_FILES = $(addprefix $(FLOW_REPO)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_REPO)/design.json))
export SDC_FILE = $(FLOW_REPO)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT. RVT and SLVT serve the mapper where they pay.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_REPO)/flow/synth.tcl
# Every storage array is either a macro or a register file, so no array is read as a memory.
export SYNTH_SLANG_ARGS = --no-implicit-memories
# The mapper sees no wires. At the real 943 ps it turned log-depth adders back into ripple chains that placement
# then missed by hundreds of picoseconds, so it maps against 700 ps.
export ABC_CLOCK_PERIOD_IN_PS = 700
# The kit's adder map gives FAx1 chains, which were slower at this period than the mapper's own adders.
export ADDER_MAP_FILE =
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# The outline was fixed at RTL freeze by the synthesized area at the planned utilization of 53%, which gave a core of
# 269.892 x 179.820 um inside a 273.132 x 181.980 um die. flow/outline.py writes it from these figures; without
# OUTLINE_CORE it sizes the core from the synthesized area at OUTLINE_UTILIZATION.
export OUTLINE_UTILIZATION = 0.53
export OUTLINE_CORE = 269.892 179.820
-include $(FLOW_OBJECTS)/outline.mk
export FOOTPRINT_TCL = $(FLOW_REPO)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_REPO)/flow/scan_replace.tcl
# The floorplan-stage repair works without wires and swaps thousands of cells to SLVT; placement repairs instead.
export REMOVE_ABC_BUFFERS = 1

# MACRO PLACEMENT
export MACRO_PLACEMENT_TCL = $(FLOW_REPO)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(FLOW_REPO)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_REPO)/flow/pdn_vias.tcl

# PLACEMENT
# Just above the utilization at global placement (51%), so that the cells spread over the whole core. At 0.62 they
# left the south-west, south-east and east of the core empty, and the tree, hold and repair buffers then packed the
# rest to about 75%.
export PLACE_DENSITY = 0.55
# The timing-driven placer's virtual repair made no progress in 16 minutes on 139,000 cells, so placement is
# wirelength-driven and setup is repaired once the cells are legal.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
# Every repair_design of the flow (after placement and at global route) works to 20% under the slew limit and 10% under
# the capacitance limit. Run 40 left 813 pins over the slew limit at SS with the extracted parasitics, 573 of them
# within 6% of it and 730 within 12%, and two drivers 8% over the capacitance limit: the global route's estimate,
# against which the stage repaired, reads those nets lighter than the routed wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export PRE_GLOBAL_PLACE_TCL = $(FLOW_REPO)/flow/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_REPO)/flow/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_REPO)/flow/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_REPO)/flow/place_repair.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_REPO)/flow/final_report.tcl

# CLOCK TREE
# SLVT clock buffers, as chosen by the trial tree at placement.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export PRE_CTS_TCL = $(FLOW_REPO)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_REPO)/flow/cts.tcl
# The stock repair after the tree times the ports against the ideal clock, so the tree hook repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/flow/route.tcl
# The kit's LEF has no antenna rules, so there is nothing to repair, and the stock check alone takes minutes.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
