# ============================================================================
# config.mk : layout settings of the chip top level
# ============================================================================

CHIP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW  := $(abspath $(CHIP_FLOW)/../common)
PROJECT_ROOT := $(abspath $(CHIP_FLOW)/../..)

# ---------------------------------------------------------------- design
export DESIGN_NAME     = mobara_chip
export DESIGN_NICKNAME = mobara_chip
export PLATFORM        = ihp-sg13g2

# The slice is hardened on its own, so its RTL stays out of the top level's
# synthesis, all but the package and the clock gate wrapper that both use.
SHARED_FILES = rtl/mobara_pkg.sv rtl/mobara_clock_gate.sv
LIST_FILES   = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
SLICE_FILES := $(filter-out $(SHARED_FILES),$(shell $(LIST_FILES) $(PROJECT_ROOT)/designs/mobara_slice.json))
CHIP_FILES  := $(filter-out $(SLICE_FILES),$(shell $(LIST_FILES) $(PROJECT_ROOT)/design.json))

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(CHIP_FILES))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/mobara_chip_flow.sdc

# SDC_FILE is not passed to the later stages, so the hooks read this one.
export FLOW_SDC_FILE  = $(SDC_FILE)

export NUM_CORES = 4

# ---------------------------------------------------------------- libraries
# The slice comes in as an abstract with one timing view a corner, and the
# pads and SRAMs are named here in place of the platform's defaults. Its
# final GDS already holds its SRAMs, so theirs are not merged again.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
SLICE_GDS   ?= $(PROJECT_ROOT)/build/slice/final/mobara_slice.gds
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_2P_256x32_c2_bm_bist

export LOAD_ADDITIONAL_FILES = 0

export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
                         $(SLICE_VIEWS)/mobara_slice.lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                         $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                         $(SLICE_GDS)
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                         $(SLICE_VIEWS)/mobara_slice_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                         $(SLICE_VIEWS)/mobara_slice_fast.lib
# The typical corner serves only the chip's own timing views.
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                         $(SLICE_VIEWS)/mobara_slice_typ.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/mobara_slice_slow.lib

# Synthesis would otherwise take input pads for buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# ---------------------------------------------------------------- floorplan
# Core: 2016.00 by 2014.74 um on the site grid (4200 sites, 533 rows), 53 %
# for the placed design, scan flops and repair included: 0.600 mm2 of
# standard cells at the top, 0.415 in the six final slices and 1.137 mm2 of
# SRAMs. Die: the core, 30 um of core ring and 320 um of pads, bond pads and
# seal ring on each side, rounded up to a whole micron.
export DIE_AREA  = 0 0 2717 2717
export CORE_AREA = 350.40 351.54 2366.40 2366.28

# The pad-side cells are placed once the rows are cut, which passes over
# any row that already holds a cell.
export FOOTPRINT_TCL       = $(CHIP_FLOW)/pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW)/floorplan.tcl
export POST_TAPCELL_TCL    = $(CHIP_FLOW)/pad_cells.tcl
export PDN_TCL             = $(CHIP_FLOW)/pdn.tcl

# The slices' pins stand on this grid too.
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The pads are the ports' drivers and loads.
export DONT_BUFFER_PORTS = 1

# ---------------------------------------------------------------- scan
# Four chains run from the scan_in pads to the scan_out pads through the
# top-level flops and one segment in each slice, whose length is the flop
# count of the slice's final netlist.
SLICE_NETLIST ?= $(PROJECT_ROOT)/build/slice/final/mobara_slice.v

export POST_FLOORPLAN_TCL            = $(COMMON_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

scan_pins = $(foreach bit,0 1 2 3,u_pad_$(1)_$(bit)/$(2))

export SCAN_ENABLE         = u_pad_scan_en/p2c
export SCAN_IN             = $(call scan_pins,scan_in,p2c)
export SCAN_OUT            = $(call scan_pins,scan_out,c2p)
export SCAN_SEGMENTS       = u_core.u_slice[0-5]
export SCAN_SEGMENT_LENGTH = $(shell grep -cE '^ *sg13g2_sdf' $(SLICE_NETLIST) 2>/dev/null)
export SCAN_SYNC_FIRST     = *u_sync_*.stage* *u_rst_*.stage*

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.65
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/enable_report.tcl

# Spare groups for metal-only changes, placed after global placement: seven
# along the spine between the slice columns and four in each of the bands
# south and north of the slices, clear of the keep-out square (um).
export POST_GLOBAL_PLACE_TCL = $(CHIP_FLOW)/spares.tcl
export SPARE_SITES = 1358:420 1358:700 1358:1000 1358:1300 1358:1600 1358:1900 1358:2250 \
                     500:560 1000:560 1700:560 2200:560 \
                     500:2150 1000:2150 1700:2150 2000:2000
export SPARE_KINDS = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 \
                     sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_sdfrbpq_1

# ---------------------------------------------------------------- clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE       = 8
export PRE_CTS_TCL            = $(CHIP_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHIP_FLOW)/post_cts.tcl

# ---------------------------------------------------------------- repair
# The flow times wires at nominal RC and sign-off at 1.12 times it for
# setup. Run 8 at a 0.05 ns setup margin left one spine path (a NAND4
# into 39 fF) 0.036 ns short at sign-off, so setup was repaired with 0.15 ns.
# The kit's later cell Liberty times the spine's longest paths (6 to 7 ns
# of logic) about 0.22 ns slower than the platform's copy, and at 0.15 ns
# the tick scheduler's head index missed flat timing with it by 0.094 ns.
# The same Liberty leaves scan paths into the SCD pin up to 0.092 ns less
# hold slack at the fast corner. At a 0.05 ns hold margin, twelve
# scan paths between the table's gated sums missed flat hold with it by up
# to 0.014 ns, so hold is repaired with 0.12 ns.
export HOLD_SLACK_MARGIN  = 0.12
export SETUP_SLACK_MARGIN = 0.3

# As in the slice, slews stay within a fifth of the cells' 2.5 ns limit, for
# the kit's later Liberty: a spine path between two slices ran through
# three cells at 0.5 to 0.6 ns of slew and missed flat timing there.
export SLEW_MARGIN = 80

# ---------------------------------------------------------------- routing
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_FLOW)/global_route.tcl

# OpenROAD's antenna check, the one sign-off makes, judges the routed nets
# before the rows are filled.
export PRE_FILLCELL_TCL   = $(CHIP_FLOW)/antenna_repair.tcl
export ANTENNA_CHECK_EXE ?= $(shell command -v openroad)

# ---------------------------------------------------------------- finish
export POST_FINAL_REPORT_TCL = $(COMMON_FLOW)/clock_report.tcl

# Decap cells break the kit's Metal1 spacing rule (M1.b), so rows are
# filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
