# Munia-ME flow settings

export DESIGN_NAME     = munia_me
export DESIGN_NICKNAME = munia_me
export PLATFORM        = asap7
export NUM_CORES       = 8

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Take the sources from design.json
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
DESIGN_INCS  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['inc']))")
export VERILOG_FILES        ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_INCS))
export SDC_FILE             ?= $(PROJECT_DIR)/constraints/flow.sdc

# SRAM macros
MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and the ABC pass inside synth give slow arithmetic at
# 1 GHz, so adders go to ABC's speed script with the rest of the logic.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_SCRIPT            = $(FLOW_DIR)/synth.tcl

# Floorplan
# Timing repair waits for placement, because wire-load estimates at this
# size only slow it down.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scan.tcl
export REMOVE_ABC_BUFFERS  = 1

# The outline is fixed at RTL freeze, from the frozen netlist at 46%
# utilization with a 2 um margin and aspect 1.25 (doc/plan.rst, Outline).
export DIE_AREA            = 0 0 205.152 164.922
export CORE_AREA           = 2 2 203.152 162.922

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
# Pins stay at release 1.1's places, from the pin file. With every pin
# placed, the flow skips the pin placer and its first global placement.
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl

export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare cells and the revision tie pairs go in after global placement, and
# the detailed placement legalizes them (doc/plan.rst, Spare cells).
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/spares.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# Clock buffers are LVT, because an RVT tree from the south root misses the
# insertion limit at the far SRAMs. Timing repair waits for POST_CTS_TCL,
# which reads the constraints again once the tree is built.
# Trees are built on the two clock ports alone, because every clock gate
# drives its own local register group directly. Gates are clustered 12 at
# most within 40 um, so that no leaf buffer drives gates across the array.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -clk_nets {clk cfg_clk} \
                                -distance_between_buffers 40 \
                                -macro_clustering_size 12 -macro_clustering_max_diameter 40 \
                                -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC_FILE         = $(SDC_FILE)
# Hold margins cover the measured gap between the flow's hold at global
# route and sign-off's on extracted wires (doc/plan.rst, Hold repair). The
# read-channel inputs get 15 ps more, to keep that much at sign-off.
export HOLD_SLACK_MARGIN      = 12
export INPUT_HOLD_MARGIN      = 35

# Global route
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/hold_cells.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_finish.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
