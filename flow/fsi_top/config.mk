FSI_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(FSI_ROOT)/flow/fsi_top
COMMON_FLOW = $(FSI_ROOT)/flow/common

export DESIGN_NAME = fsi_top
export DESIGN_NICKNAME = fsi_top
export PLATFORM = ihp-sg13g2

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(FSI_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FSI_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_FLOW)/flow.sdc

# MACRO VIEWS
# The partition's views come from its own flow; PART_VIEWS names their folder.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
PART_VIEWS ?= $(FSI_ROOT)/build/fsi_part

export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(PART_VIEWS)/fsi_part.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(PART_VIEWS)/fsi_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(PART_VIEWS)/fsi_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(PART_VIEWS)/fsi_part_typ.lib
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) $(PART_VIEWS)/final.gds
export CORNERS = slow fast

# Input pads as buffers would be picked by synthesis and repair, so every pad cell is barred.
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# Core of 5,500 sites by 699 rows (2,640 x 2,642.22 um) centred in the die. Each side: about
# 40 um for the core ring, 180 um pads, then the 70 um bond pads and the 70 um seal ring margin.
export DIE_AREA = 0 0 3360 3360
export CORE_AREA = 360 359.1 3000 3001.32
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Pads drive the ports, so no port gets a buffer of its own.
export DONT_BUFFER_PORTS = 1

# SCAN
# The pad cells stand between the scan ports and the chains. Chain 0 takes the flops behind the
# ring_clk scan clock mux, chain 1 those on core_clk.
export SCAN_ENABLE = u_pad_ring.u_pad_scan_en.u_cell/p2c
export SCAN_IN = u_pad_ring.u_pad_scan_in_0.u_cell/p2c u_pad_ring.u_pad_scan_in_1.u_cell/p2c
export SCAN_OUT = u_pad_ring.u_pad_scan_out_0.u_cell/c2p u_pad_ring.u_pad_scan_out_1.u_cell/c2p
export SCAN_CHAIN0_ROOT = u_clock_hub.u_ring_mux*

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE AND REPAIR
# The kit's fanout limit of 8 binds the tree too. The tree balances the partitions' clock pins
# by the insertion delay in their timing views. The setup margin follows the partition's. With a
# hold margin of 0.1 ns at the tree one scan path met hold by only -0.001 ns in flat timing at the
# fast corner, so the tree's repair keeps 0.15 ns in hand.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_SKEW_BOUND = 0.4
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets $(PNR_CTS_OPTIONS)
export REPAIR_SETUP_MARGIN = 0.1
export REPAIR_HOLD_MARGIN = 0.15
export SETUP_SLACK_MARGIN = $(REPAIR_SETUP_MARGIN)
export HOLD_SLACK_MARGIN = $(REPAIR_HOLD_MARGIN)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/cts_repair.tcl
export LEVEL_FLOW_SDC = $(TOP_FLOW)/flow.sdc

# ROUTING
# The last repair after detailed routing times both modes on extracted wires. Port nets join pad
# and bond pad where their pins abut, which extraction reads as open unless told to keep them.
# Diodes beside the gates on partition output nets and beside the hardened blocks' inputs go in
# before global routing, and again after the last repair where the repairs left one without.
# Then the antenna repair runs again with a margin of ROUTE_ANTENNA_MARGIN percent below the
# limits (antenna_margin.tcl says why), for at most ROUTE_ANTENNA_ROUNDS rounds.
export BLOCK_DIODES_COMMON_TCL = $(TOP_FLOW)/block_diodes_common.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/block_diodes.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_hook.tcl
export ROUTE_REPAIR_TCL = $(PNR_ROUTE_HOOK)
export BLOCK_DIODES_ROUTE_TCL = $(TOP_FLOW)/block_diodes_route.tcl
export ANTENNA_MARGIN_TCL = $(TOP_FLOW)/antenna_margin.tcl
export ROUTE_ANTENNA_MARGIN = 25
export ROUTE_ANTENNA_ROUNDS = 4
export ROUTE_MODES = func $(TOP_FLOW)/flow.sdc shift $(FSI_ROOT)/constraints/fsi_top.shift.sdc
export ROUTE_EXTRACT_OPTIONS = $(PNR_EXTRACT_ABUTTED)

# The tree's hold repair keeps 0.15 ns. Aiming for that again on the routed top took 1,595 delay
# cells that left its worst end where it was, and one of them drove an SRAM address pin at 0.70 ns
# against its 0.595 ns limit. Routed hold reads 0.10 ns or more, so the last repair aims for 0.1.
export ROUTE_HOLD_MARGIN = 0.1
export DETAILED_ROUTE_END_ITERATION = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
