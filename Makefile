# ============================================================================
# Makefile : build, test and sign-off of Mobara-CLS
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
SIGNOFF      ?= signoff

.DEFAULT_GOAL := help

# Stage databases, DEFs and pictures are kept, not removed as intermediates.
.PRECIOUS: %.odb %.def %.v
# No stage output is an intermediate file that make may delete.
.SECONDARY:

# Tool commands, synthesis and layout stages
include tools/flow.mk

.PHONY: help
help:
	@echo "make ci        checks of every landing (README, section Test)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make release   the release bars at both levels, after make signoff"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of each level"

# ============================================================================
# Continuous integration
# ============================================================================
# Function checks of both levels, the slice through global placement with
# its equivalence proof, the early sign-off of every level and the
# floorplan and scan targets.

CI_OUT       := $(BUILD)/ci
CI_CHECKS    ?= lock,design,bench,coverage,mutants
CI_THREADS   ?= 8
KIT_LEFS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef

.PHONY: ci ci-function ci-slice ci-early ci-floorplan ci-floorplan-fault

ci: ci-function ci-slice ci-early ci-floorplan ci-floorplan-fault check-deck-cases

ci-function:
	$(SIGNOFF) run signoff/mobara_slice.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/mobara_chip.toml --only $(CI_CHECKS) -j $(CI_THREADS) --out $(CI_OUT)/chip_function

ci-slice: slice-place $(slice_RESULTS)/3_place.v
	$(MAKE) slice-equiv NETLIST=$(slice_RESULTS)/3_place.v

ci-early: slice-place chip-place $(slice_RESULTS)/3_place.def $(chip_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/mobara_slice.toml --early $(slice_RESULTS)/3_place.def -j $(CI_THREADS) --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/mobara_chip.toml --early $(chip_RESULTS)/3_place.def -j $(CI_THREADS) --out $(CI_OUT)/chip_early

ci-floorplan: slice-place chip-place $(slice_RESULTS)/3_place.def $(chip_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py slice --def $(slice_RESULTS)/3_place.def \
	  --config flow/slice/config.mk $(addprefix --lef ,$(KIT_LEFS))
	python3 scripts/check_floorplan.py chip --def $(chip_RESULTS)/3_place.def \
	  --slice-def $(BUILD)/slice/final/mobara_slice.def --config flow/chip/config.mk \
	  $(addprefix --lef ,$(KIT_LEFS) $(BUILD)/slice/views/mobara_slice.lef)

# The same check must fail on a layout whose window macro is turned over.
ci-floorplan-fault: slice-place $(slice_RESULTS)/3_place.def
	mkdir -p $(CI_OUT)
	sed -E '/RM_IHPSG13_1P_256x64_c2_bm_bist/ s/\) N ;/) FS ;/' $(slice_RESULTS)/3_place.def > $(CI_OUT)/flipped.def
	if python3 scripts/check_floorplan.py slice --def $(CI_OUT)/flipped.def \
	  --config flow/slice/config.mk $(addprefix --lef ,$(KIT_LEFS)); then \
	  echo "floorplan check passed a turned-over macro"; exit 1; fi

# The chip's own design-rule deck (TopMetal2 space beside wide lines) on
# drawn layouts of known answer: it must mark each that breaks the rule and
# none of those that keep it.
.PHONY: check-deck-cases
check-deck-cases:
	python3 scripts/check_deck_cases.py --deck signoff/rules/topmetal2_wide_space.drc \
	  --out $(BUILD)/checks/deck_cases --klayout $(KLAYOUT)

# ============================================================================
# Sign-off and hand-off
# ============================================================================
# Every level from the checkout to GDS, the sign-off command at each level,
# then the project's own checks. A failure stops nothing before the end, and
# the status is the worst of them.

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?=
OWN_CHECKS      := check-capture check-capture-fault check-scan-slice check-scan-slice-fault \
                   check-scan-chip check-scan-chip-fault check-reset-x check-reset-x-fault \
                   check-bist-fault check-bist-fault-fault check-exceptions-fault \
                   check-routed-floorplan check-flat-timing check-flat-timing-kit check-flat-timing-fault \
                   check-board-timing check-board-timing-fault check-capture-timing check-capture-timing-fault \
                   check-em check-em-fault check-pad-list check-pad-list-fault check-survivors check-survivors-fault \
                   check-table-assertion check-table-assertion-fault check-scan-capture check-scan-capture-fault \
                   check-hold-assertion check-hold-assertion-fault \
                   check-gating-equiv-slice check-gating-equiv-slice-fault check-gating-names-slice-fault \
                   check-early-close check-survivor-proof check-survivor-proof-fault \
                   check-rx-reset check-rx-reset-fault check-deck-cases

.PHONY: signoff handoff handoff-views check-routed-floorplan

signoff: slice-views chip-gds
	status=0; \
	$(MAKE) pad-list || status=1; \
	$(SIGNOFF) run signoff/mobara_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/mobara_chip.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# The release bars at both levels, on the layouts that make signoff built
# and judged. The chip's run reads the slice's sign-off report.
RELEASE_OUT := $(BUILD)/release

.PHONY: release
release:
	status=0; \
	$(SIGNOFF) run signoff/mobara_slice.toml --release -j $(SIGNOFF_THREADS) \
	  --out $(RELEASE_OUT)/mobara_slice || status=1; \
	$(SIGNOFF) run signoff/mobara_chip.toml --release -j $(SIGNOFF_THREADS) \
	  -D slice_report=$(RELEASE_OUT)/mobara_slice/report.json \
	  --out $(RELEASE_OUT)/mobara_chip || status=1; \
	exit $$status

# The routed chip against the floorplan targets: utilization, keep-out, pad
# sides, macro orientation, chains and routing layers.
check-routed-floorplan: $(chip_RESULTS)/6_final.def
	python3 scripts/check_floorplan.py chip --def $(chip_RESULTS)/6_final.def \
	  --slice-def $(BUILD)/slice/final/mobara_slice.def --config flow/chip/config.mk \
	  $(addprefix --lef ,$(KIT_LEFS) $(BUILD)/slice/views/mobara_slice.lef)

# GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of each level,
# the chip's pad list, the board-timing, memory-test and scan logs, a
# README and a manifest, in build/handoff. A missing view or log fails the
# target.

# The chip testbench's memory-test runs, March C- on the twelve macros and a
# stuck read-data bit in each in turn, are run again here. Their logs
# (build/chip/sim/NAME_1.log) go to logs/bist_bench, and each must end in
# BENCH PASS.
# The fault run is the sign-off configuration's extra bench.
HANDOFF_BENCH_LOGS := $(BUILD)/chip/sim/bist_1.log $(BUILD)/chip/sim/bist_fault_1.log
MACRO_FAULTS       := tests/cases/bist/macro_fault.sv -D MOBARA_MACRO_FAULTS

.PHONY: handoff-bench
handoff-bench:
	$(MAKE) chip-sim TEST=bist SEED=1
	$(MAKE) chip-sim TEST=bist_fault SEED=1 SIM_EXTRA="$(MACRO_FAULTS)"

handoff-views: $(slice_VIEWS) $(chip_VIEWS) $(CHIP_GDS) pad-list extracted handoff-bench
	scripts/handoff.sh $(BUILD) $(HANDOFF_BENCH_LOGS)

handoff: handoff-views

# ============================================================================
# Chip GDS
# ============================================================================
# The kit's seal ring goes round the routed chip's stream, then the density
# fill in tiles, which keeps inside the ring.

KLAYOUT      ?= klayout
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_DIE_UM  := $(word 3,$(shell sed -n 's/^export DIE_AREA *= *//p' flow/chip/config.mk))
CHIP_GDS     := $(BUILD)/chip/final/mobara_chip.gds
SEAL_DIR     := $(BUILD)/chip/seal

.PHONY: chip-gds
chip-gds: chip-final $(CHIP_GDS)

$(chip_RESULTS)/6_final.gds: $(chip_RESULTS)/6_final.odb ;

$(SEAL_DIR)/mobara_chip_sealed.gds: $(chip_RESULTS)/6_final.gds
	mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(KLAYOUT) -n sg13g2 -zz \
	  -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(CHIP_DIE_UM) -rd height=$(CHIP_DIE_UM) \
	  -rd input=$< -rd output=$@ > $(@D)/sealring.log 2>&1 || { tail -20 $(@D)/sealring.log; exit 1; }
	test -s $@

$(CHIP_GDS): $(SEAL_DIR)/mobara_chip_sealed.gds $(chip_RESULTS)/6_final.def flow/chip/fill.py
	mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/chip/fill.py -rd input=$< -rd placement=$(chip_RESULTS)/6_final.def \
	  -rd output=$@ > $(SEAL_DIR)/fill.log 2>&1 || { tail -20 $(SEAL_DIR)/fill.log; exit 1; }
	tail -3 $(SEAL_DIR)/fill.log

# ============================================================================
# Own checks
# ============================================================================
# The routed slice must feed every SRAM read data pin straight into the data
# pin of one flip-flop. The simulation checks are in tools/flow.mk.

SLICE_OUT       := $(BUILD)/slice/final
CAPTURE_OUT     := $(BUILD)/checks/capture
CAPTURE_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-capture check-capture-fault

check-capture: $(SLICE_OUT)/mobara_slice.v $(SLICE_OUT)/mobara_slice.def
	python3 scripts/check_capture.py --netlist $(SLICE_OUT)/mobara_slice.v --liberty $(CAPTURE_LIBERTY)
	python3 scripts/check_capture.py --def $(SLICE_OUT)/mobara_slice.def --liberty $(CAPTURE_LIBERTY)

# The same check must fail, with status 1, on a copy with a buffer in one read data net.
check-capture-fault: $(SLICE_OUT)/mobara_slice.v
	mkdir -p $(CAPTURE_OUT)
	python3 scripts/plant_fault.py buffer $< $(CAPTURE_OUT)/buffered.v --driver 'u_window.u_macro/A_DOUT[17]'
	status=0; python3 scripts/check_capture.py --netlist $(CAPTURE_OUT)/buffered.v \
	  --liberty $(CAPTURE_LIBERTY) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "capture check ended with status $$status on a buffered read data net"; exit 1; fi

# ============================================================================
# Flat timing, board timing and electromigration
# ============================================================================
# Each check passes or fails by its exit status. Each fault target runs the
# check on a bad input and fails unless the check does.

STA         ?= sta
CHIP_OUT    := $(BUILD)/chip/final
CHECKS_OUT  := $(BUILD)/checks
TIMING_IN   := $(CHIP_OUT)/mobara_chip.v $(SLICE_OUT)/mobara_slice.v

# Both timing checks read the sign-off run's extraction of each level, max
# RC at the slow corner and min RC at the fast one. The flow's own SPEF puts
# 1.62 pF on each bond pad's port net, because its extraction counts the
# bond pad's six stacked pin plates against the pad's own blockages. The
# pad's bottom plate holds about 0.07 pF. At the slow corner the flow's SPEF
# moves the receive setup need by 1.2 ns and spi_miso by 2.5 ns.
SIGNOFF_RUNS := $(BUILD)/signoff
EXTRACTED    := $(CHECKS_OUT)/extracted
SPEF_SETTINGS = FLAT_CHIP_SPEF=$(EXTRACTED)/mobara_chip_CORNER.spef \
                FLAT_SLICE_SPEF=$(EXTRACTED)/mobara_slice_CORNER.spef \
                BOARD_CHIP_SPEF=$(EXTRACTED)/mobara_chip_CORNER.spef \
                BOARD_SLICE_SPEF=$(EXTRACTED)/mobara_slice_CORNER.spef

CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: extracted
extracted:
	mkdir -p $(EXTRACTED)
	for level in mobara_chip mobara_slice; do \
	  for corner in $(CORNER_NAMES); do \
	    ln -sfn $(abspath $(SIGNOFF_RUNS))/$$level/parasitics/$${corner#*:}.spef $(EXTRACTED)/$${level}_$${corner%%:*}.spef; \
	    test -s $(EXTRACTED)/$${level}_$${corner%%:*}.spef \
	      || { echo "no $${corner#*:} extraction of $$level: run the sign-off command on it first"; exit 1; }; \
	  done; \
	done

# The chip's own timing views are made after its sign-off run, from the
# same extraction, because the flow's puts about 1.6 pF on every bond pad.
chip_VIEWS_SPEF := $(EXTRACTED)/mobara_chip_CORNER.spef
$(chip_VIEWS): | extracted

TECH_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IO_LEFS     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
STD_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
EM_THREADS  ?= 4

# ---------------------------------------------------------------- picture
# The README's picture of the routed chip, before seal ring and fill
.PHONY: picture
picture: $(CHIP_OUT)/mobara_chip.def
	mkdir -p $(CHECKS_OUT)
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 IMAGE_DEF=$< IMAGE_PNG=doc/images/chip_routed.png \
	  IMAGE_LEFS="$(TECH_LEF) $(STD_LEF) $(IO_LEFS) $(BUILD)/slice/views/mobara_slice.lef" \
	  openroad -no_init -exit flow/common/save_image.tcl > $(CHECKS_OUT)/picture.log 2>&1

.PHONY: check-flat-timing check-flat-timing-kit check-flat-timing-fault check-board-timing check-board-timing-fault \
        check-capture-timing check-capture-timing-fault \
        check-em check-em-fault

# Both levels as one netlist, every mode at the slow and fast corners
check-flat-timing: $(TIMING_IN) extracted
	$(SPEF_SETTINGS) FLAT_OUT=$(CHECKS_OUT)/flat_timing $(STA) -no_splash -exit scripts/flat_timing.tcl

# The same, with the cells timed from the kit's later Liberty revision
check-flat-timing-kit: $(TIMING_IN) extracted
	$(SPEF_SETTINGS) FLAT_CELL_LIBERTY=kit FLAT_OUT=$(CHECKS_OUT)/flat_timing_kit \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl

# The same check must fail on constraints with the core clock at 5.0 ns.
check-flat-timing-fault: $(TIMING_IN) extracted
	rm -rf $(CHECKS_OUT)/fast_clock && mkdir -p $(CHECKS_OUT)/fast_clock/constraints
	cp constraints/mobara_chip_*.sdc $(CHECKS_OUT)/fast_clock/constraints/
	sed -i 's/^set clk_period 7.5$$/set clk_period 5.0/' $(CHECKS_OUT)/fast_clock/constraints/mobara_chip_flow.sdc
	grep -q '^set clk_period 5.0$$' $(CHECKS_OUT)/fast_clock/constraints/mobara_chip_flow.sdc
	status=0; $(SPEF_SETTINGS) FLAT_OUT=$(CHECKS_OUT)/fast_clock FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_CONSTRAINTS=$(CHECKS_OUT)/fast_clock/constraints \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "flat timing ended with status $$status at a 5.0 ns clock"; exit 1; fi

# Capture mode at each level: the worst setup and hold, and the worst paths
# from scan_en and rst_n, which the tester moves from 4 to 30 ns after the
# clk edge. The slice is timed alone, the chip flat with its slices.
CAPTURE_RUN = CAPTURE_CHIP_SPEF=$(EXTRACTED)/mobara_chip_CORNER.spef \
              CAPTURE_SLICE_SPEF=$(EXTRACTED)/mobara_slice_CORNER.spef

check-capture-timing: $(TIMING_IN) extracted
	mkdir -p $(CHECKS_OUT)/capture_timing
	scripts/log_head.sh $@ $(CAPTURE_RUN) $(STA) -no_splash -exit scripts/capture_timing.tcl \
	  > $(CHECKS_OUT)/capture_timing/summary.log
	$(CAPTURE_RUN) CAPTURE_OUT=$(CHECKS_OUT)/capture_timing $(STA) -no_splash -exit scripts/capture_timing.tcl \
	  | tee -a $(CHECKS_OUT)/capture_timing/summary.log

# The same check must fail when the tester moves scan_en as late as 39 ns.
check-capture-timing-fault: $(TIMING_IN) extracted
	rm -rf $(CHECKS_OUT)/late_scan_en && mkdir -p $(CHECKS_OUT)/late_scan_en/constraints
	cp constraints/mobara_chip_*.sdc $(CHECKS_OUT)/late_scan_en/constraints/
	printf 'set_input_delay -clock clk -max 39.0 [get_ports scan_en]\n' \
	  >> $(CHECKS_OUT)/late_scan_en/constraints/mobara_chip_capture.sdc
	status=0; $(CAPTURE_RUN) CAPTURE_OUT=$(CHECKS_OUT)/late_scan_en CAPTURE_LEVELS=chip CAPTURE_CORNERS=slow \
	  CAPTURE_CONSTRAINTS=$(CHECKS_OUT)/late_scan_en/constraints \
	  $(STA) -no_splash -exit scripts/capture_timing.tcl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "capture timing ended with status $$status with scan_en at 39 ns"; exit 1; fi

# Transmit, receive and SPI windows at the pins. The table of both corners
# is kept in summary.log, after the command and the commit.
BOARD_RUN := $(SPEF_SETTINGS) BOARD_OUT=$(CHECKS_OUT)/board_timing $(STA) -no_splash -exit scripts/board_timing.tcl

check-board-timing: $(TIMING_IN) extracted
	mkdir -p $(CHECKS_OUT)/board_timing
	scripts/log_head.sh $@ $(BOARD_RUN) > $(CHECKS_OUT)/board_timing/summary.log
	$(BOARD_RUN) | tee -a $(CHECKS_OUT)/board_timing/summary.log

# The same check must fail when the transmit outputs drive 40 pF in place of 10 pF.
check-board-timing-fault: $(TIMING_IN) extracted
	rm -rf $(CHECKS_OUT)/heavy_load && mkdir -p $(CHECKS_OUT)/heavy_load/constraints
	cp constraints/mobara_chip_*.sdc $(CHECKS_OUT)/heavy_load/constraints/
	printf 'set_load 40.0 [get_ports {tx_data* tx_valid tx_first}]\n' \
	  >> $(CHECKS_OUT)/heavy_load/constraints/mobara_chip_func.sdc
	status=0; $(SPEF_SETTINGS) BOARD_OUT=$(CHECKS_OUT)/heavy_load BOARD_CORNERS=slow \
	  BOARD_CONSTRAINTS=$(CHECKS_OUT)/heavy_load/constraints \
	  $(STA) -no_splash -exit scripts/board_timing.tcl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "board timing ended with status $$status at 40 pF"; exit 1; fi

# Supply currents of the static IR analysis of each level against the
# technology's DC limits. The sign-off run's verdict is left to sign-off: it
# empties its folder first, so the check fails on missing currents instead.
check-em: $(SLICE_OUT)/mobara_slice.def $(CHIP_OUT)/mobara_chip.def
	-$(SIGNOFF) run signoff/mobara_slice.toml --only ir -j $(EM_THREADS) --out $(CHECKS_OUT)/slice_ir
	python3 scripts/check_em.py --ir $(CHECKS_OUT)/slice_ir/ir --def $(SLICE_OUT)/mobara_slice.def \
	  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(SRAM_LEFS) $(STD_LEF))
	-$(SIGNOFF) run signoff/mobara_chip.toml --only ir -j $(EM_THREADS) --out $(CHECKS_OUT)/chip_ir
	python3 scripts/check_em.py --ir $(CHECKS_OUT)/chip_ir/ir --def $(CHIP_OUT)/mobara_chip.def \
	  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(STD_LEF) $(IO_LEFS) $(BUILD)/slice/views/mobara_slice.lef)

# The same check must fail, with status 1, on the slice's currents taken twenty times.
check-em-fault: $(SLICE_OUT)/mobara_slice.def
	test -s $(CHECKS_OUT)/slice_ir/ir/VDD.current.csv || $(MAKE) check-em
	rm -rf $(CHECKS_OUT)/em_fault && mkdir -p $(CHECKS_OUT)/em_fault
	for net in VDD VSS; do \
	  awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = sprintf("%.3e", $$7 * 20) } { print }' \
	    $(CHECKS_OUT)/slice_ir/ir/$$net.current.csv > $(CHECKS_OUT)/em_fault/$$net.current.csv || exit 1; \
	done
	status=0; python3 scripts/check_em.py --ir $(CHECKS_OUT)/em_fault --def $(SLICE_OUT)/mobara_slice.def \
	  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(SRAM_LEFS) $(STD_LEF)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "EM check ended with status $$status at twenty times the current"; exit 1; fi

# ============================================================================
# Scan capture
# ============================================================================
# Routed delays of each level at the slow and fast corners, written from the
# sign-off extraction for the capture simulation (check-scan-capture in
# tools/flow.mk). The chip's SDF holds its six slices as well.

CAPTURE_SDF_DIR := $(CHECKS_OUT)/scan_capture
CAPTURE_SDF_RUN  = SDF_LEVEL=$(1) SDF_CORNER=$(2) SDF_OUT=$(CAPTURE_SDF_DIR)/mobara_$(1)_$(2).sdf \
  SDF_CHIP_SPEF=$(EXTRACTED)/mobara_chip_CORNER.spef SDF_SLICE_SPEF=$(EXTRACTED)/mobara_slice_CORNER.spef \
  $(STA) -no_splash -exit scripts/capture_sdf.tcl > $(CAPTURE_SDF_DIR)/sdf_$(1)_$(2).log 2>&1 \
  || { tail -20 $(CAPTURE_SDF_DIR)/sdf_$(1)_$(2).log; exit 1; }; \
  tail -2 $(CAPTURE_SDF_DIR)/sdf_$(1)_$(2).log

.PHONY: capture-sdf
capture-sdf: $(TIMING_IN) extracted
	mkdir -p $(CAPTURE_SDF_DIR)
	$(call CAPTURE_SDF_RUN,slice,slow)
	$(call CAPTURE_SDF_RUN,slice,fast)
	$(call CAPTURE_SDF_RUN,chip,slow)
	$(call CAPTURE_SDF_RUN,chip,fast)

# ============================================================================
# Pad list
# ============================================================================
# The pads of the routed chip, as doc/pad_list.rst and a CSV. Sign-off
# compares the committed copies with those built here, and the check holds
# the list to the specification's pin table and the interface's ports.

PADS_OUT := $(BUILD)/pads
PAD_LIST := python3 scripts/pad_list.py

.PHONY: pad-list check-pad-list check-pad-list-fault

pad-list: $(CHIP_OUT)/mobara_chip.def
	mkdir -p $(PADS_OUT)
	$(PAD_LIST) list --def $< $(addprefix --lef ,$(IO_LEFS)) \
	  --rst $(PADS_OUT)/pad_list.rst --csv $(PADS_OUT)/pad_list.csv

check-pad-list: pad-list
	$(PAD_LIST) check --list $(PADS_OUT)/pad_list.csv --spec doc/plan.rst --interface doc/interface.rst

# The same check must fail, with status 1, on a copy of the chip with the
# clk and rst_n pads exchanged, and name both places. The log is searched
# because other places may disagree as well.
PADS_FAULT := $(CHECKS_OUT)/pads

check-pad-list-fault: $(CHIP_OUT)/mobara_chip.def
	rm -rf $(PADS_FAULT) && mkdir -p $(PADS_FAULT)
	python3 scripts/plant_fault.py pad-swap $< $(PADS_FAULT)/swapped.def --pads u_pad_clk u_pad_rst_n
	$(PAD_LIST) list --def $(PADS_FAULT)/swapped.def $(addprefix --lef ,$(IO_LEFS)) \
	  --rst $(PADS_FAULT)/pad_list.rst --csv $(PADS_FAULT)/pad_list.csv
	status=0; $(PAD_LIST) check --list $(PADS_FAULT)/pad_list.csv --spec doc/plan.rst \
	  --interface doc/interface.rst > $(PADS_FAULT)/check.log || status=$$?; \
	cat $(PADS_FAULT)/check.log; \
	if [ $$status -ne 1 ]; then echo "pad list check ended with status $$status on exchanged pads"; exit 1; fi
	grep -q 'specified rst_n (u_pad_rst_n), layout u_pad_clk$$' $(PADS_FAULT)/check.log \
	  && grep -q 'specified clk (u_pad_clk), layout u_pad_rst_n$$' $(PADS_FAULT)/check.log \
	  || { echo "pad list check did not name the exchanged pads"; exit 1; }

# ============================================================================
# Surviving mutants
# ============================================================================
# The decision's bank bound is proved on the spine, with every other input
# free. Any result but a proof fails, a counterexample and a time-out too.

FORMAL_OUT   := $(abspath $(BUILD))/formal
FORMAL_FAULT := $(FORMAL_OUT)/fault
SBY          ?= sby

.PHONY: check-survivors check-survivors-fault

check-survivors:
	rm -rf $(FORMAL_OUT)/decision && mkdir -p $(FORMAL_OUT)
	cd formal && $(SBY) -f mobara_decision.sby -d $(FORMAL_OUT)/decision prove \
	  > $(FORMAL_OUT)/decision.log 2>&1 || { tail -20 $(FORMAL_OUT)/decision.log; exit 1; }
	grep -E 'summary: engine|DONE' $(FORMAL_OUT)/decision.log

# The same proof must fail on a copy whose bank decode takes the wire less
# five times its index. With the clock gates' model the bounded search for a
# trace ran past ten minutes, so the failed proof alone is required.
check-survivors-fault:
	rm -rf $(FORMAL_FAULT) && mkdir -p $(FORMAL_FAULT)
	cp -r rtl formal $(FORMAL_FAULT)/
	sed -i "s/- 9'(fifo_index) \* 9'd6);/- 9'(fifo_index) * 9'd5);/" $(FORMAL_FAULT)/rtl/mobara_tick_extend.sv
	! cmp -s rtl/mobara_tick_extend.sv $(FORMAL_FAULT)/rtl/mobara_tick_extend.sv
	status=0; \
	(cd $(FORMAL_FAULT)/formal && $(SBY) -f mobara_decision.sby -d $(FORMAL_FAULT)/prove prove) \
	  > $(FORMAL_FAULT)/prove.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  tail -20 $(FORMAL_FAULT)/prove.log; echo "prove ended with status $$status on the broken bank decode"; exit 1; \
	fi
	grep -E 'engine_0 \(abc pdr\) returned FAIL' $(FORMAL_FAULT)/prove.log
