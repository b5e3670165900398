FSI_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
PART_FLOW = $(FSI_ROOT)/flow/fsi_part
COMMON_FLOW = $(FSI_ROOT)/flow/common

export DESIGN_NAME = fsi_part
export DESIGN_NICKNAME = fsi_part
export PLATFORM = ihp-sg13g2

# DESIGN
# The flow starts from our own synthesized netlist (build/fsi_part/synth.v), and VERILOG_FILES
# only names the sources.
export VERILOG_FILES = $(sort $(wildcard $(FSI_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FSI_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(PART_FLOW)/flow.sdc

# MACRO VIEWS
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(PART_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(PART_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(PART_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(PART_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(PART_SRAM).gds
export CORNERS = slow fast

# Delay cells stay free for hold repair. Latches, three-state drivers and the pads are barred,
# and repair may not trade a scan flop for another master than sg13g2_sdfrbp_1.
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn*
export DONT_USE_CELLS += sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1

# FLOORPLAN
# The die is 1,300 um wide, and its height holds the cells at 64% after the tree and repair.
# Synthesis gives 480,000 um2 of cells, 591,000 once they are scan flops and placed, and
# 607,000 after the tree and its repair in a trial run. With the four SRAMs (198,000 um2) that
# is 805,000 um2, so 64% needs a core of 1,258,000 um2, 972 um high over the core's 1,294.24 um,
# which rounds up to 258 rows. The core is inset by 6 sites and one row, and the die stays
# below the 1,095 um that the spine leaves.
export DIE_AREA = 0 0 1300 982.8
export CORE_AREA = 2.88 3.78 1297.12 979.02
export MAKE_TRACKS = $(PART_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PART_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export TAPCELL_TCL = $(PART_FLOW)/rows.tcl
export MACRO_PLACE_HALO = 4.8 3.78
export PDN_TCL = $(PART_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PINS
export PRE_IO_PLACEMENT_TCL = $(PART_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# PLACEMENT
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(PART_FLOW)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(PART_FLOW)/detail_place.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE AND REPAIR
# Liberty's fanout limit of 8 binds the tree's leaves too. The skew bound keeps the tree from
# spending skew on data paths, and leaves 0.1 ns of the 0.5 ns target to routing. Hold into the
# SRAMs needs 0.1 ns. The router's last setup figure came out up to 0.08 ns better than
# sign-off's, so repairs keep 0.1 ns in hand.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_SKEW_BOUND = 0.4
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets $(PNR_CTS_OPTIONS)
export REPAIR_SETUP_MARGIN = 0.1
export REPAIR_HOLD_MARGIN = 0.1
export SETUP_SLACK_MARGIN = $(REPAIR_SETUP_MARGIN)
export HOLD_SLACK_MARGIN = $(REPAIR_HOLD_MARGIN)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/cts_repair.tcl
export LEVEL_FLOW_SDC = $(PART_FLOW)/flow.sdc

# ROUTING
# The last repair after detailed routing times shift mode too. No decap cells among the fill,
# because they break Metal1 spacing (M1.b).
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/port_diodes.tcl
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTE_HOOK)
export ROUTE_MODES = func $(PART_FLOW)/flow.sdc shift $(FSI_ROOT)/constraints/fsi_part.shift.sdc
export DETAILED_ROUTE_END_ITERATION = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
