BME_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
BME_FLOW := $(BME_ROOT)/flow

export DESIGN_NAME = bme
export DESIGN_NICKNAME = bme
export PLATFORM = asap7

# every stage
export SKIP_REPORT_METRICS = 1

# sources
export VERILOG_FILES = $(addprefix $(BME_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(BME_ROOT)/design.json"))["files"]))'))
export BME_FUNC_SDC = $(BME_ROOT)/constraints/bme_func.sdc
export SDC_FILE = $(BME_FLOW)/constraints.tcl
export BME_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
# Both SRAM views are the one typical view, which the SDC derates by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT gives the flops and clock buffers. RVT is loaded for the instantiated ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_SCRIPT = $(BME_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export BME_CLOCK_GATE = ICGx1_ASAP7_75t_R
export BME_GATE_MIN_FLOPS = 2
export BME_ABC_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_SL

# floorplan
# The core is 1.5:1 at 52% of the core less the keep-out. With 9,105 um2 of cells after
# the scan swap and 13,853 um2 of macros it is 44,551 um2, so 638 rows of 4,789 sites.
export DIE_AREA = 0 0 262.926 176.58
export CORE_AREA = 2.16 2.16 260.766 174.42
export BME_KEEPOUT = 20 20
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export BME_CTU_INSET = 4.32
export BME_CTU_CHANNEL = 8
export BME_BANK_CHANNEL = 28
export POST_FLOORPLAN_TCL = $(BME_FLOW)/floorplan.tcl
export BME_SCAN_EXCLUDE = reset_sync/*
export MACRO_PLACEMENT_TCL = $(BME_FLOW)/macros.tcl
export PDN_TCL = $(BME_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BME_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(BME_FLOW)/place_pre.tcl
export BME_STRIP_MARGIN = 2
# improve_placement ignores placement regions: it moved 7 result port cells out of
# theirs (DPL-0008), so the detailed placer runs without it.
export ENABLE_DPO = 0
export PRE_IO_PLACEMENT_TCL = $(BME_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(BME_FLOW)/place_post.tcl
export BME_SCAN_CHAINS = 16

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BME_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BME_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The tree over the drivers is built without sink clustering. Clusters of 20 drivers
# left 11 cluster buffers on each unbalanced net of the second level, whose inputs
# spread by 46 ps, while an H-tree down to 15 drivers a leaf balances every level.
export CTS_ARGS = -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}
# At 20 fF the full groups, on ICGx5 at the top of the ladder, arrived up to 30 ps
# after the median flop, so groups are split at 16 fF.
export BME_GATE_LOAD = 16
export BME_GATE_SPAN = 30
export BME_GATE_CELLS = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
# leaf nets with more wire delay than this are split (flow/cts_post.tcl)
export BME_LEAF_WIRE_PS = 15
export BME_UNGATED_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
export BME_MEMORY_GATE = ICGx8DC_ASAP7_75t_L
export BME_MEMORY_GATE_OFFSET = 2.5
export BME_MEMORY_CELL = BUFx16f_ASAP7_75t_L
export BME_MEMORY_SPACING = 100
# The lead is aimed at 65 ps at FF, well over the 40 ps that the macros' hold needs,
# because the routed tree took 6 to 10 ps of it in R4.
export BME_MEMORY_LEAD_PS = 65
export BME_DELAY_CELL = BUFx2_ASAP7_75t_L
export BME_CLOCK_SLEW_PS = 60
export BME_SKEW_STEP_PS = 8

# repair
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# detailed routing
# The router runs to its default end and stops early only at zero violations.
export DETAILED_ROUTE_END_ITERATION = 64

# ECO
# Repair on the detail-routed database, 1 or 0. The margins (slew and capacitance
# in percent, setup and hold in ps) cover the nets that the ECO reroutes, whose
# parasitics are estimated during the repair and extracted only afterwards. On R4's
# database a repair to +10.4 ps with 5% slew margin came out at -33.1 ps and 85 slew
# pins once the new wires were extracted, so setup is repaired to 45 ps and slew and
# capacitance to 20% under their limits.
export ECO_REPAIR = 1
export ECO_FIGURES = $(BME_FLOW)/eco_figures.tcl
export ECO_SLEW_MARGIN = 20
export ECO_CAP_MARGIN = 20
export ECO_SETUP_MARGIN = 45
export ECO_HOLD_MARGIN = 5
# signal wire RC of the nets that the ECO's slew and capacitance repair changes, over the
# platform's (flow/eco.tcl)
export ECO_WIRE_RES_SCALE = 1.5
export ECO_WIRE_CAP_SCALE = 2.0
# R5's single round repaired setup to +45.5 ps on estimated wires and came out at
# -28.3 ps (sign-off -6.5) with one slew pin once extracted. A second round repairs
# on that extracted result, a third on the second's (R6's second left 13 slew pins
# in the flow's reading); a round routes nothing when the one before left no miss.
export ECO_ROUNDS = 3
# The router's markers after an ECO route are checked again on the written database,
# in a process of its own (flow/eco_drc.tcl): each in a window of ECO_MARKER_WINDOW um
# around it, when the report holds at most ECO_MARKER_CHECKS of them; a longer report
# stands as it is. On R7's round 1 database, writing a copy and checking its one marker
# in a new process took 17 s together with a second check on a damaged copy.
export ECO_DRC = $(BME_FLOW)/eco_drc.tcl
export ECO_MARKER_WINDOW = 0.5
export ECO_MARKER_CHECKS = 10

# routing and final report
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(BME_FLOW)/route_pre.tcl
export PRE_FINAL_REPORT_TCL = $(BME_FLOW)/final_pre.tcl
