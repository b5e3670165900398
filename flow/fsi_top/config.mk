FSI_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(FSI_ROOT)/flow/fsi_top

export DESIGN_NAME = fsi_top
export DESIGN_NICKNAME = fsi_top
export PLATFORM = ihp-sg13g2

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(FSI_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(FSI_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(FSI_ROOT)/constraints/fsi_top.func.sdc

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
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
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
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# Pads drive the ports, so no port gets a buffer of its own.
export DONT_BUFFER_PORTS = 1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl

# CLOCK TREE AND REPAIR
# The kit's fanout limit of 8 binds the tree too.
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# ROUTING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
