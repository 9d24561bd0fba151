# ============================================================================
# config.mk : layout settings of the hardened slice
# ============================================================================

SLICE_FLOW   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW  := $(abspath $(SLICE_FLOW)/../common)
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)

# ---------------------------------------------------------------- design
export DESIGN_NAME     = mobara_slice
export DESIGN_NICKNAME = mobara_slice
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/mobara_slice.json))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/mobara_slice_flow.sdc

# SDC_FILE is not passed to the later stages, so the hooks read this one.
export FLOW_SDC_FILE  = $(SDC_FILE)

# ---------------------------------------------------------------- libraries
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------- floorplan
# Core width: the window macro (784.48 um, 1635 sites) and 24 sites east of
# it. A 4-site margin on each side keeps the rail and strap ends off the
# block edge, where they would become pins. Height: both macros (118.78 and
# 136.97 um) and a channel of 133.59 um between them, 103 rows of 3.78 um.
export DIE_AREA  = 0 0 800.16 389.34
export CORE_AREA = 1.92 0 798.24 389.34

# The macros' halos are the row cuts of floorplan.tcl.
export MACRO_PLACE_HALO = 0 0

export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/floorplan.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export MAKE_TRACKS         = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(SLICE_FLOW)/fastroute.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------- scan
export POST_FLOORPLAN_TCL            = $(COMMON_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

export SCAN_ENABLE = scan_en
export SCAN_IN     = scan_in
export SCAN_OUT    = scan_out

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/enable_report.tcl

# ---------------------------------------------------------------- clock tree
export CTS_CLUSTER_SIZE       = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_FLOW)/post_cts.tcl

# ---------------------------------------------------------------- repair
# The SRAM inputs need hold repair with a margin over sign-off's figure.
# Setup is repaired with 0.3 ns to spare: the kit's later cell Liberty times
# the slice's longest paths (probe stage to write buffer, 6.9 ns of logic)
# 0.19 ns slower than the layout platform's copy that the flow reads.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.4

# The kit's later Liberty parts most from the platform's copy at high slew.
# A weak gate driving a long net reached 1.09 ns of slew on that path, so
# repair keeps slews within a fifth of the cells' 2.5 ns limit.
export SLEW_MARGIN = 80

# ---------------------------------------------------------------- finish
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/clock_report.tcl
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
