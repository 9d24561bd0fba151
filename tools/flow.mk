# ============================================================================
# flow.mk : synthesis, layout, equivalence and simulation targets
# ============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
POPPY        ?= poppy
EQCHECK      ?= eqcheck
OPENROAD     ?= openroad
YOSYS        ?= yosys
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_THREADS ?= 8

# laypnr's results follow its thread count, so each level's layout is built
# at the count at which the release's layouts were judged.
slice_THREADS ?= 5
chip_THREADS  ?= 8

TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOOLS_DIR)/..)
BUILD_DIR    := $(PROJECT_DIR)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# A field of a design file, as words: $(call design_field,designs/NAME.json,bench.files)
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); \
  [value := value[key] for key in sys.argv[2].split(".")]; \
  print(" ".join(value) if isinstance(value, list) else value)' \
  $(PROJECT_DIR)/$(1) $(2))

SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SIM_MODELS  := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
STAGE_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# ============================================================================
# Levels
# ============================================================================
# $(1) level and build folder, $(2) design, $(3) its design file if not
# designs/DESIGN.json. Each stage saves its database (laypnr's .odb) and a
# DEF with a picture for the open tools.

define LEVEL_RULES

$(1)_DESIGN  := $(2)
$(1)_JSON    := $(if $(3),$(3),designs/$(2).json)
$(1)_BUILD   := $(BUILD_DIR)/$(1)
$(1)_RESULTS := $(BUILD_DIR)/$(1)/results/ihp-sg13g2/$(2)/base
$(1)_REPORTS := $(BUILD_DIR)/$(1)/reports/ihp-sg13g2/$(2)/base
$(1)_SDC     ?= $(PROJECT_DIR)/constraints/$(2)_flow.sdc
$(1)_RTL      = $$(addprefix $(PROJECT_DIR)/,$$(call design_field,$$($(1)_JSON),files))
$(1)_NETLIST := $(BUILD_DIR)/$(1)/synth/$(2).v
$(1)_FINAL_KINDS ?= def gds v spef sdc
$(1)_SCRIPTS  = $$(filter-out %/fill.py,$$(wildcard $(PROJECT_DIR)/flow/$(1)/*)) \
                $$(addprefix $(PROJECT_DIR)/flow/common/,scan_replace.tcl scan_stitch.tcl post_cts.tcl tracks.tcl)

$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1) \
  OPENROAD_EXE=$(LAYPNR) YOSYS_EXE=$$(shell command -v $(YOSYS)) \
  NUM_CORES=$$($(1)_THREADS) \
  SDC_FILE=$$($(1)_SDC) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST)

# ---------------------------------------------------------------- synthesis
.PHONY: $(1)-synth
$(1)-synth: $$($(1)_RESULTS)/1_synth.odb

$$($(1)_NETLIST): $$($(1)_RTL) $$($(1)_SDC) $(TOOLS_DIR)/synth_$(1).tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	cd $(PROJECT_DIR) && $(GATESYN) $(TOOLS_DIR)/synth_$(1).tcl $$(@D) $$($(1)_SDC) $$($(1)_RTL) \
	  > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]|^(area|cells|registers|worst slack) ' $$(@D)/synth.log

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST)
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ---------------------------------------------------------------- layout
# A stage target also leaves the DEF, netlist and picture of every stage
# before it.
.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.png
$(1)-place:     $(1)-floorplan $$($(1)_RESULTS)/3_place.png
$(1)-cts:       $(1)-place $$($(1)_RESULTS)/4_cts.png
$(1)-route:     $(1)-cts $$($(1)_RESULTS)/5_route.png
$(1)-final:     $(1)-route $$($(1)_RESULTS)/6_final.png

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_SCRIPTS)
	$$($(1)_ORFS) do-floorplan
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_ORFS) do-place
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_ORFS) do-cts
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_ORFS) do-route
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish do-gds
	mkdir -p $$($(1)_BUILD)/final
	for kind in $$($(1)_FINAL_KINDS); do \
	  cp $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_BUILD)/final/$(2).$$$$kind || exit 1; done

# The final stage writes its own DEF and netlist.
$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_final.odb ;

$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/stage_def.tcl \
	  RUN_LOG_NAME_STEM=$$*_def STAGE=$$*

$$($(1)_RESULTS)/%.png: $$($(1)_RESULTS)/%.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(STAGE_LEFS)" IMAGE_DEF=$$< IMAGE_PNG=$$@ \
	  $(OPENROAD) -no_init -exit $(PROJECT_DIR)/flow/common/save_image.tcl > $$(@:.png=_image.log) 2>&1

# ---------------------------------------------------------------- timing
# make slice-timing STAGE=3_place CORNER=slow
STAGE  ?= 3_place
CORNER ?= slow

.PHONY: $(1)-timing
$(1)-timing: $$($(1)_RESULTS)/$$(STAGE).odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=$$(STAGE)_$$(CORNER)_timing STAGE=$$(STAGE) CORNERS=$$(CORNER)

# ---------------------------------------------------------------- views
# One session for each corner, because with several corners loaded every
# view gets the slow corner's clock-to-output. The views' constraints leave
# the clock port undriven, as the abstract would count its driving cell into
# every arc. A level may time its views with other parasitics, one file a
# corner, CORNER standing for slow, typ or fast in LEVEL_VIEWS_SPEF.
$(1)_VIEWS := $$(addprefix $(BUILD_DIR)/$(1)/views/$(2),.lef _slow.lib _typ.lib _fast.lib)
$(1)_VIEWS_SPEF ?= $$($(1)_RESULTS)/6_final.spef

.PHONY: $(1)-views
$(1)-views: $(1)-final $$($(1)_VIEWS)

$$($(1)_VIEWS) &: $$($(1)_RESULTS)/6_final.odb $(PROJECT_DIR)/constraints/$(2)_views.sdc
	printf 'set ::clock_tree_built 1\nsource %s\n' $(PROJECT_DIR)/constraints/$(2)_views.sdc \
	  > $$($(1)_RESULTS)/6_views.sdc
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_views.odb
	for corner in slow typ fast; do \
	  cp $$(subst CORNER,$$$$corner,$$($(1)_VIEWS_SPEF)) $$($(1)_RESULTS)/6_views.spef || exit 1; \
	  $$($(1)_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$$$corner || exit 1; \
	done
	mkdir -p $$($(1)_BUILD)/views
	cp $$(addprefix $$($(1)_RESULTS)/$(2),.lef _slow.lib _typ.lib _fast.lib) $$($(1)_BUILD)/views/

# ---------------------------------------------------------------- equivalence
# make slice-equiv NETLIST=build/slice/.../3_place.v
# The scan output is taken off both sides, and scan enable is held low.
$(1)_EQCHECK := $(BUILD_DIR)/$(1)/eqcheck

.PHONY: $(1)-equiv
$(1)-equiv: NETLIST ?= $$($(1)_NETLIST)
$(1)-equiv: $$($(1)_NETLIST)
	rm -rf $$($(1)_EQCHECK) && mkdir -p $$($(1)_EQCHECK)/in
	cd $(PROJECT_DIR) && $(GATESYN) ref --top $(2) $$(foreach lib,$$(SLOW_LIBS),--lib $$(lib)) \
	  --remove-port scan_out --findings $$($(1)_EQCHECK)/in/ref.found \
	  -o $$($(1)_EQCHECK)/in/ref.v $$($(1)_RTL) > $$($(1)_EQCHECK)/ref.log 2>&1
	sed -e '/^ *output *scan_out *;/d' -e 's/\bscan_out *,//' -e 's/( *scan_out *)/()/' \
	  $$(NETLIST) > $$($(1)_EQCHECK)/in/net.v
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$($(1)_EQCHECK)/in/ref.found; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	printf '%s\n' \
	  "input_paths: [in/ref.v, in/net.v]" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)" \
	  "liberty_files: [$$(subst $$(eval) ,$$(comma) ,$$(strip $$(SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$$$golden_x" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: [$$($(1)_BUILD)/synth/stages]" \
	  "budget_wall_s: 1800" \
	  "threads: $(FLOW_THREADS)" \
	  "report_json: report.json" \
	  > $$($(1)_EQCHECK)/job.yaml
	cd $$$$(realpath $$($(1)_EQCHECK)); status=0; \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$$$?; \
	  tail -20 eqcheck.log; exit $$$$status

# ---------------------------------------------------------------- simulation
# make slice-sim TEST=workload SEED=1
# SIM_EXTRA adds files and defines ahead of the bench's own files.
TEST      ?= workload
SEED      ?= 1
SIM_EXTRA ?=

.PHONY: $(1)-sim
$(1)-sim:
	mkdir -p $$($(1)_BUILD)/sim
	cd $(PROJECT_DIR) && simulation=($(POPPY) sim $$(call design_field,$$($(1)_JSON),files) \
	  $$(SIM_EXTRA) $$(call design_field,$$($(1)_JSON),bench.files) $(addprefix -v ,$(SIM_MODELS)) \
	  --top $$(call design_field,$$($(1)_JSON),bench.top) -notimingchecks --seed $$(SEED) +test=$$(TEST)) && \
	  { scripts/log_head.sh "$$@ TEST=$$(TEST) SEED=$$(SEED)" "$$$${simulation[@]}" && "$$$${simulation[@]}"; } \
	  > $$($(1)_BUILD)/sim/$$(TEST)_$$(SEED).log 2>&1 || status=$$$$?; \
	  tail -20 $$($(1)_BUILD)/sim/$$(TEST)_$$(SEED).log; exit $$$${status:-0}

endef

comma := ,

$(eval $(call LEVEL_RULES,slice,mobara_slice))

# ============================================================================
# chip
# ============================================================================
# The top level takes the slice as a black box from its abstract and timing
# views, so its RTL is design.json's list less the slice's own files. The
# package and the clock gate wrapper serve both levels.

SLICE_VIEWS ?= $(BUILD_DIR)/slice/views
export SLICE_VIEWS

chip_json_files = $(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/$(1))
CHIP_SLICE_FILES := $(filter-out rtl/mobara_pkg.sv rtl/mobara_clock_gate.sv,$(call chip_json_files,designs/mobara_slice.json))
override chip_RTL = $(addprefix $(PROJECT_DIR)/,$(filter-out $(CHIP_SLICE_FILES), \
                      $(call chip_json_files,design.json)))

# The chip's pictures need the pads and the slice as well.
LEVEL_LEFS := $(STAGE_LEFS)
STAGE_LEFS += $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
              $(SLICE_VIEWS)/mobara_slice.lef

# The chip's GDS gets its seal ring and fill in the Makefile.
chip_FINAL_KINDS := def v spef sdc
$(eval $(call LEVEL_RULES,chip,mobara_chip,design.json))

STAGE_LEFS := $(LEVEL_LEFS)

$(chip_NETLIST): $(SLICE_VIEWS)/mobara_slice_slow.lib $(SLICE_VIEWS)/mobara_slice.lef

# ============================================================================
# Own checks
# ============================================================================
# Simulations that sign-off does not run. Each *-fault target plants a fault
# in a copy under build/checks and passes only when its check fails in the
# bench (BENCH FAIL), not in the compile.

CHECKS_DIR    := $(BUILD_DIR)/checks
CHECK_THREADS := 3
SLICE_FINAL   := $(BUILD_DIR)/slice/final/mobara_slice.v
CHIP_FINAL    := $(BUILD_DIR)/chip/final/mobara_chip.v
STATE_MODEL   := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CHIP_SIM_RTL   = $(call design_field,design.json,files)

.PHONY: check-scan-slice check-scan-slice-fault check-scan-chip check-scan-chip-fault \
        check-reset-x check-reset-x-fault check-bist-fault check-bist-fault-fault

# $(1) log, $(2) bench top, $(3) sources, options and plusargs
# The log starts with the target, the simulator's command and the commit.
check_sim = cd $(PROJECT_DIR) && simulation=($(POPPY) sim $(3) $(addprefix -v ,$(SIM_MODELS)) --top $(2) \
  --threads $(CHECK_THREADS) --seed 1) && \
  { scripts/log_head.sh $@ "$${simulation[@]}" && "$${simulation[@]}"; } > $(1) 2>&1

# $(1) log, $(2) simulation that must end in BENCH FAIL
# The simulator's exit status does not tell a bench failure from a pass, so
# the log decides.
expect_bench_fail = $(2) || true; \
  if grep -q '^BENCH PASS' $(1); then echo "the check passed on a planted fault"; exit 1; fi; \
  grep -q '^BENCH FAIL' $(1) || { tail -20 $(1); echo "the simulation failed before the bench"; exit 1; }

# ---------------------------------------------------------------- scan shift
# Netlists run with the kit's cell models and no delays. The pattern is
# flops + 100 bits long, so each chain passes at least 100 bits through.
# Spare flip-flops (spare_*) stand outside the chains, every input tied low.
scan_flops = $$(( $$(grep -E '^ *sg13g2_sdf' $(1) | grep -cvE '^ *[^ ]+ spare_' || true) + $(if $(2),$$(grep -cE '^ *mobara_slice ' $(2)) * $$(grep -cE '^ *sg13g2_sdf' $(SLICE_FINAL)),0) ))

# Falling-edge flip-flops keep the synthesis names of their kind.
falling_flops = $$(( $$(grep -E '^ *sg13g2_sdf' $(1) | grep -cE '_DFFE?_N' || true) + $(if $(2),$$(grep -cE '^ *mobara_slice ' $(2)) * $$(grep -E '^ *sg13g2_sdf' $(SLICE_FINAL) | grep -cE '_DFFE?_N' || true),0) ))

# $(1) log, $(2) netlists, $(3) chains, $(4) total scan flip-flops, $(5) defines,
# $(6) falling-edge flip-flops
scan_sim = $(call check_sim,$(1),scan_shift_tb,tests/cases/scan/scan_shift_tb.sv $(2) -nospecify $(5) \
  +chains=$(3) +flops=$(4) +falling=$(or $(6),0) +extra=100)

check-scan-slice: $(SLICE_FINAL)
	mkdir -p $(CHECKS_DIR)/scan
	$(call scan_sim,$(CHECKS_DIR)/scan/slice.log,$<,1,$(call scan_flops,$<)) || { tail -20 $(CHECKS_DIR)/scan/slice.log; exit 1; }
	grep -E '^(scan:|BENCH)' $(CHECKS_DIR)/scan/slice.log

check-scan-slice-fault: $(SLICE_FINAL)
	mkdir -p $(CHECKS_DIR)/scan
	python3 $(PROJECT_DIR)/scripts/plant_fault.py scan-swap $< $(CHECKS_DIR)/scan/slice_swapped.v
	$(call expect_bench_fail,$(CHECKS_DIR)/scan/slice_fault.log, \
	  $(call scan_sim,$(CHECKS_DIR)/scan/slice_fault.log,$(CHECKS_DIR)/scan/slice_swapped.v,1,$(call scan_flops,$<)))
	grep -E '^(scan:|BENCH)|ERROR' $(CHECKS_DIR)/scan/slice_fault.log

# The chip's chains run through the slice netlist six times.
check-scan-chip:
	test -f $(CHIP_FINAL) || { echo "no $(CHIP_FINAL): run make chip-final first"; exit 1; }
	mkdir -p $(CHECKS_DIR)/scan
	$(call scan_sim,$(CHECKS_DIR)/scan/chip.log,$(CHIP_FINAL) $(SLICE_FINAL),4,$(call scan_flops,$(CHIP_FINAL),$(CHIP_FINAL)),-DSCAN_CHIP,$(call falling_flops,$(CHIP_FINAL),$(CHIP_FINAL))) \
	  || { tail -20 $(CHECKS_DIR)/scan/chip.log; exit 1; }
	grep -E '^(scan:|BENCH)' $(CHECKS_DIR)/scan/chip.log

check-scan-chip-fault:
	test -f $(CHIP_FINAL) || { echo "no $(CHIP_FINAL): run make chip-final first"; exit 1; }
	mkdir -p $(CHECKS_DIR)/scan
	python3 $(PROJECT_DIR)/scripts/plant_fault.py scan-swap $(CHIP_FINAL) $(CHECKS_DIR)/scan/chip_swapped.v --scan-in 'scan_in[0]'
	$(call expect_bench_fail,$(CHECKS_DIR)/scan/chip_fault.log, \
	  $(call scan_sim,$(CHECKS_DIR)/scan/chip_fault.log,$(CHECKS_DIR)/scan/chip_swapped.v $(SLICE_FINAL),4,$(call scan_flops,$(CHIP_FINAL),$(CHIP_FINAL)),-DSCAN_CHIP,$(call falling_flops,$(CHIP_FINAL),$(CHIP_FINAL))))
	grep -E '^(scan:|BENCH)|ERROR' $(CHECKS_DIR)/scan/chip_fault.log

# ---------------------------------------------------------------- scan capture
# The reference run simulates the unbroken routed netlist with the kit's cell
# models and no delays, and its strobes become the pattern file's expected
# values. The test runs drive that file into a netlist as a tester would:
# without delays, with the slow corner's SDF and every input changing 30 ns
# after the clk edge, and with the fast corner's SDF and every input changing
# at 4 ns. A timing-check violation makes its flip-flop unknown, and any
# violation fails the run. The SDF comes from the Makefile (capture-sdf).
CAPTURE_DIR     := $(CHECKS_DIR)/scan_capture
CAPTURE_BENCH   := tests/cases/scan/scan_capture_tb.sv
CAPTURE_SCRIPT  := python3 $(PROJECT_DIR)/scripts/scan_patterns.py
CAPTURE_TIMEOUT := 1500
CAPTURE_SEED    := 1

# level: netlists, the pattern script's netlist options, read data
# flip-flops behind the macros, patterns, defines
CAPTURE_NETLISTS_slice := $(SLICE_FINAL)
CAPTURE_OPTIONS_slice  := --netlist $(SLICE_FINAL)
CAPTURE_MASKED_slice   := 96
CAPTURE_COUNT_slice    := 12
CAPTURE_DEFINES_slice  :=
CAPTURE_NETLISTS_chip  := $(CHIP_FINAL) $(SLICE_FINAL)
CAPTURE_OPTIONS_chip   := --netlist $(CHIP_FINAL) --slice $(SLICE_FINAL)
CAPTURE_MASKED_chip    := 576
CAPTURE_COUNT_chip     := 8
CAPTURE_DEFINES_chip   := -DSCAN_CHIP

.PHONY: check-scan-capture check-scan-capture-fault capture-patterns

# $(1) log, $(2) netlists, options and plusargs
# A run past CAPTURE_TIMEOUT seconds is stopped, and fails.
capture_sim = cd $(PROJECT_DIR) && simulation=(timeout $(CAPTURE_TIMEOUT) $(POPPY) sim $(CAPTURE_BENCH) $(2) \
  $(addprefix -v ,$(SIM_MODELS)) --top scan_capture_tb --threads $(CHECK_THREADS) --seed 1) && \
  { scripts/log_head.sh $@ "$${simulation[@]}" && "$${simulation[@]}"; } > $(1) 2>&1

# $(1) SDF, $(2) min or max, $(3) timing-check report
capture_delays = -sdf $(2):scan_capture_tb.dut=$(1) -sdf_port_wires -tchk_xgen -tchk_report $(3)

# $(1) log, $(2) timing-check report of an annotated run, or nothing. The
# simulator's status is in $$status. An annotated run also needs every SDF
# entry applied and no timing check violated. The summary ends the log too.
capture_verdict = { \
  verdict=PASS; \
  case $$status in \
    0) ;; \
    structure) echo "capture: the netlist under test fails its structure check"; verdict=FAIL ;; \
    *) echo "capture: the simulator ended with status $$status"; verdict=FAIL ;; \
  esac; \
  grep -E '^capture: [0-9]+ patterns' $(1) || true; \
  grep -q '^BENCH PASS' $(1) || { grep -E '^ERROR|^BENCH' $(1) | head -5 || true; verdict=FAIL; }; \
  if [ -n "$(2)" ]; then \
    grep -qE '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT ([0-9]+) \(\3 applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\4 applied\);.* parse errors 0;' $(1) \
      || { echo "capture: the SDF is not applied in full"; grep -E '^\[sdf\]' $(1) || true; verdict=FAIL; }; \
    if [ -f $(2) ]; then \
      violations=$$(tail -n +2 $(2) | wc -l); \
      awk -F'\t' 'NR > 1 && NR <= 21 { sub(/^scan_capture_tb\.dut\./, "", $$2); \
        print "capture: " $$4 " violated at " $$1 " ps on " $$2 " (" $$3 ")" }' $(2); \
    else \
      violations=unknown; \
      echo "capture: no timing-check report $(2)"; \
    fi; \
    echo "capture: $$violations timing-check violations"; \
    [ "$$violations" = 0 ] || verdict=FAIL; \
  fi; \
  echo "CAPTURE $$verdict"; \
  [ $$verdict = PASS ]; } 2>&1 | tee -a $(1)

# ---------------------------------------------------------------- patterns
# $(1) level, $(2) design
define CAPTURE_PATTERNS
$(CAPTURE_DIR)/$(2).patterns: $$(CAPTURE_NETLISTS_$(1)) $(PROJECT_DIR)/$(CAPTURE_BENCH) \
    $(PROJECT_DIR)/scripts/scan_patterns.py $(PROJECT_DIR)/scripts/check_capture.py
	mkdir -p $(CAPTURE_DIR)
	$(CAPTURE_SCRIPT) stimulus $(1) $$(CAPTURE_OPTIONS_$(1)) --read-data-flops $$(CAPTURE_MASKED_$(1)) \
	  --patterns $$(CAPTURE_COUNT_$(1)) --seed $(CAPTURE_SEED) --out $(CAPTURE_DIR)/$(1).stimulus \
	  | tee $(CAPTURE_DIR)/$(1)_stimulus.log
	status=0; $$(call capture_sim,$(CAPTURE_DIR)/$(1)_reference.log,$$(CAPTURE_NETLISTS_$(1)) -nospecify \
	  $$(CAPTURE_DEFINES_$(1)) +patterns=$(CAPTURE_DIR)/$(1).stimulus +response=$(CAPTURE_DIR)/$(1).response \
	  +change_ns=4) || status=$$$$?; \
	$$(call capture_verdict,$(CAPTURE_DIR)/$(1)_reference.log,)
	$(CAPTURE_SCRIPT) patterns --stimulus $(CAPTURE_DIR)/$(1).stimulus --response $(CAPTURE_DIR)/$(1).response \
	  --out $$@.new | tee -a $(CAPTURE_DIR)/$(1)_stimulus.log
	mv $$@.new $$@
endef

$(eval $(call CAPTURE_PATTERNS,slice,mobara_slice))
$(eval $(call CAPTURE_PATTERNS,chip,mobara_chip))

CAPTURE_PATTERN_FILES := $(CAPTURE_DIR)/mobara_slice.patterns $(CAPTURE_DIR)/mobara_chip.patterns
capture-patterns: $(CAPTURE_PATTERN_FILES)

# ---------------------------------------------------------------- test runs
# $(1) level, $(2) design, $(3) netlists under test, $(4) run name, $(5)
# options. Each run first holds the netlist under test to the pattern
# file's masks.
capture_test = \
  status=0; \
  $(CAPTURE_SCRIPT) structure $(1) --netlist $(firstword $(3)) $(if $(word 2,$(3)),--slice $(word 2,$(3))) \
    --read-data-flops $(CAPTURE_MASKED_$(1)) --patterns $(CAPTURE_DIR)/$(2).patterns \
    | tee $(CAPTURE_DIR)/$(1)_$(4)_structure.log || status=structure; \
  $(call capture_sim,$(CAPTURE_DIR)/$(1)_$(4).log,$(3) $(CAPTURE_DEFINES_$(1)) \
    +patterns=$(CAPTURE_DIR)/$(2).patterns $(5)) || { code=$$?; [ $$status != 0 ] || status=$$code; }

# $(1) level, $(2) design. Each run is a target of its own, so that make -k
# runs all three when one fails.
define CAPTURE_LEVEL
.PHONY: capture-$(1) capture-$(1)-zero capture-$(1)-slow capture-$(1)-fast
capture-$(1): capture-$(1)-zero capture-$(1)-slow capture-$(1)-fast

capture-$(1)-zero: $(CAPTURE_DIR)/$(2).patterns
	$$(call capture_test,$(1),$(2),$$(CAPTURE_NETLISTS_$(1)),zero,-nospecify +change_ns=4); \
	$$(call capture_verdict,$(CAPTURE_DIR)/$(1)_zero.log,)

# The slow run lowers rst_n at 4 ns. Lowered at 30 ns, the clears reach the
# data pins of registers without a reset 1.7 ns after the last shift edge,
# where scan_en selects the scan input. The kit's cell model checks the data
# pin there all the same and turns those registers X (11 at the chip), so a
# late fall is judged by make check-capture-timing instead.
capture-$(1)-slow: $(CAPTURE_DIR)/$(2).patterns
	rm -f $(CAPTURE_DIR)/$(1)_slow.tchk
	$$(call capture_test,$(1),$(2),$$(CAPTURE_NETLISTS_$(1)),slow,+change_ns=30 +reset_fall_ns=4 \
	  $$(call capture_delays,$(CAPTURE_DIR)/$(2)_slow.sdf,max,$(CAPTURE_DIR)/$(1)_slow.tchk)); \
	$$(call capture_verdict,$(CAPTURE_DIR)/$(1)_slow.log,$(CAPTURE_DIR)/$(1)_slow.tchk)

capture-$(1)-fast: $(CAPTURE_DIR)/$(2).patterns
	rm -f $(CAPTURE_DIR)/$(1)_fast.tchk
	$$(call capture_test,$(1),$(2),$$(CAPTURE_NETLISTS_$(1)),fast,+change_ns=4 \
	  $$(call capture_delays,$(CAPTURE_DIR)/$(2)_fast.sdf,min,$(CAPTURE_DIR)/$(1)_fast.tchk)); \
	$$(call capture_verdict,$(CAPTURE_DIR)/$(1)_fast.log,$(CAPTURE_DIR)/$(1)_fast.tchk)
endef

$(eval $(call CAPTURE_LEVEL,slice,mobara_slice))
$(eval $(call CAPTURE_LEVEL,chip,mobara_chip))

# Both levels and all runs go ahead when one fails, one at a time, and the
# status is the worst of them. The SDF is written first.
CAPTURE_RUNS := $(foreach level,slice chip,$(foreach run,zero slow fast,$(level)_$(run)))

check-scan-capture:
	test -f $(CHIP_FINAL) || { echo "no $(CHIP_FINAL): run make chip-final first"; exit 1; }
	rm -f $(addprefix $(CAPTURE_DIR)/,$(addsuffix .log,$(CAPTURE_RUNS)))
	$(MAKE) --no-print-directory capture-sdf
	status=0; $(MAKE) --no-print-directory -k -j1 capture-slice capture-chip || status=1; \
	for run in $(CAPTURE_RUNS); do \
	  printf '%-12s %s\n' $$run "$$(grep -h '^CAPTURE ' $(CAPTURE_DIR)/$$run.log 2>/dev/null || echo 'did not run')"; \
	done; \
	exit $$status

# ---------------------------------------------------------------- capture faults
# Copies of each level with one flip-flop's data pin inverted and with two
# scan inputs exchanged, each tested without delays against the unbroken
# netlist's pattern file. Every copy must end in BENCH FAIL with compare
# mismatches. A run that lowers rst_n in the capture cycle, not in the last
# shift cycle, must fail on the bench's check of the tester sequence.
CAPTURE_FAULTS := data-invert scan-swap

# $(1) level, $(2) design, $(3) fault, $(4) the fault script's options
capture_fault = \
  python3 $(PROJECT_DIR)/scripts/plant_fault.py $(3) $(firstword $(CAPTURE_NETLISTS_$(1))) \
    $(CAPTURE_DIR)/$(1)_$(3).v $(4); \
  $(call capture_test,$(1),$(2),$(CAPTURE_DIR)/$(1)_$(3).v $(wordlist 2,2,$(CAPTURE_NETLISTS_$(1))),$(3),-nospecify +change_ns=4); \
  if grep -q '^BENCH PASS' $(CAPTURE_DIR)/$(1)_$(3).log; then echo "the capture check passed with $(3) on the $(1)"; exit 1; fi; \
  grep -q '^capture: mismatch' $(CAPTURE_DIR)/$(1)_$(3).log \
    || { tail -20 $(CAPTURE_DIR)/$(1)_$(3).log; echo "the $(1) with $(3) failed before the compare"; exit 1; }; \
  grep -E '^capture: [0-9]+ patterns|^BENCH' $(CAPTURE_DIR)/$(1)_$(3).log; \
  grep -m3 '^capture: mismatch' $(CAPTURE_DIR)/$(1)_$(3).log

check-scan-capture-fault: $(CAPTURE_PATTERN_FILES)
	test -f $(CHIP_FINAL) || { echo "no $(CHIP_FINAL): run make chip-final first"; exit 1; }
	$(call capture_fault,slice,mobara_slice,data-invert,)
	$(call capture_fault,slice,mobara_slice,scan-swap,)
	$(call capture_fault,chip,mobara_chip,data-invert,--scan-in 'scan_in[0]')
	$(call capture_fault,chip,mobara_chip,scan-swap,--scan-in 'scan_in[0]')
	$(call capture_test,slice,mobara_slice,$(CAPTURE_NETLISTS_slice),late_reset,-nospecify +change_ns=4 +late_reset); \
	if grep -q '^BENCH PASS' $(CAPTURE_DIR)/slice_late_reset.log; then echo "the capture check passed rst_n falling in a capture cycle"; exit 1; fi; \
	grep -m1 'rst_n changes in a capture cycle' $(CAPTURE_DIR)/slice_late_reset.log

# ---------------------------------------------------------------- reset
# The fault copy of the transmitter loses the reset of its sending flag.
RESET_X_FAULT := $(CHECKS_DIR)/reset_x/mobara_transmitter.sv

check-reset-x:
	mkdir -p $(CHECKS_DIR)/reset_x
	$(call check_sim,$(CHECKS_DIR)/reset_x/rtl.log,reset_x_tb,$(CHIP_SIM_RTL) tests/cases/xcheck/reset_x_tb.sv -notimingchecks) \
	  || { tail -20 $(CHECKS_DIR)/reset_x/rtl.log; exit 1; }
	grep -E '^(reset_x:|BENCH)' $(CHECKS_DIR)/reset_x/rtl.log

check-reset-x-fault:
	mkdir -p $(CHECKS_DIR)/reset_x
	sed '/^ *sending *<= *1.b0;/d' $(PROJECT_DIR)/rtl/mobara_transmitter.sv > $(RESET_X_FAULT)
	! cmp -s $(PROJECT_DIR)/rtl/mobara_transmitter.sv $(RESET_X_FAULT)
	$(call expect_bench_fail,$(CHECKS_DIR)/reset_x/fault.log, \
	  $(call check_sim,$(CHECKS_DIR)/reset_x/fault.log,reset_x_tb,$(patsubst rtl/mobara_transmitter.sv,$(RESET_X_FAULT),$(CHIP_SIM_RTL)) tests/cases/xcheck/reset_x_tb.sv -notimingchecks))
	grep -E '^(reset_x:|BENCH)|ERROR' $(CHECKS_DIR)/reset_x/fault.log

# ---------------------------------------------------------------- memory test
# The faulty run replaces the kit's state macro model with one whose slice 3
# copy reads bit 5 of word 37 as 1, which only BIST_RESULT bit 9 may show.
BIST_FAULT := +fault_macro=u_slice3.u_state.u_macro +fault_word=37 +fault_bit=5 +fault_value=1

# $(1) log, $(2) models in place of the kit's state macro, $(3) plusargs
bist_sim = $(call check_sim,$(1),bist_fault_tb,$(CHIP_SIM_RTL) tests/cases/bist/bist_fault_tb.sv $(2) -notimingchecks $(3))

check-bist-fault: SIM_MODELS := $(filter-out $(STATE_MODEL),$(SIM_MODELS))
check-bist-fault:
	mkdir -p $(CHECKS_DIR)/bist
	$(call bist_sim,$(CHECKS_DIR)/bist/kit.log,-v $(STATE_MODEL),+expect_result=0) \
	  || { tail -20 $(CHECKS_DIR)/bist/kit.log; exit 1; }
	grep -E '^(bist:|BENCH)' $(CHECKS_DIR)/bist/kit.log
	$(call bist_sim,$(CHECKS_DIR)/bist/faulty.log,tests/cases/bist/faulty_ram.sv,$(BIST_FAULT) +expect_result=200) \
	  || { tail -20 $(CHECKS_DIR)/bist/faulty.log; exit 1; }
	grep -E '^(faulty_ram:|bist:|BENCH)' $(CHECKS_DIR)/bist/faulty.log

# The plain test, expecting every macro to pass, must fail on the faulty model.
check-bist-fault-fault: SIM_MODELS := $(filter-out $(STATE_MODEL),$(SIM_MODELS))
check-bist-fault-fault:
	mkdir -p $(CHECKS_DIR)/bist
	$(call expect_bench_fail,$(CHECKS_DIR)/bist/fault.log, \
	  $(call bist_sim,$(CHECKS_DIR)/bist/fault.log,tests/cases/bist/faulty_ram.sv,$(BIST_FAULT) +expect_result=0))
	grep -E '^(faulty_ram:|bist:|BENCH)|ERROR' $(CHECKS_DIR)/bist/fault.log

# ---------------------------------------------------------------- bench exceptions
# The bench holds two timing exceptions by assertion. Each must fail once:
# a frame that starts with spi_sclk high, and a transmitter whose outputs
# change on the clk edge on which tx_clk falls.
EXCEPTION_FAULT := $(CHECKS_DIR)/exceptions/mobara_transmitter.sv
BENCH_SOURCES    = $(call design_field,design.json,files) $(call design_field,design.json,bench.files)

.PHONY: check-exceptions-fault
check-exceptions-fault:
	mkdir -p $(CHECKS_DIR)/exceptions
	$(call expect_bench_fail,$(CHECKS_DIR)/exceptions/spi.log, \
	  $(call check_sim,$(CHECKS_DIR)/exceptions/spi.log,mobara_chip_tb,$(BENCH_SOURCES) -notimingchecks +test=spi +bad_spi_mode))
	grep -m1 'spi_cs_n fell while spi_sclk was high' $(CHECKS_DIR)/exceptions/spi.log
	sed 's/assign rising     = !tx_clk;/assign rising     = tx_clk;/' $(PROJECT_DIR)/rtl/mobara_transmitter.sv > $(EXCEPTION_FAULT)
	! cmp -s $(PROJECT_DIR)/rtl/mobara_transmitter.sv $(EXCEPTION_FAULT)
	$(call expect_bench_fail,$(CHECKS_DIR)/exceptions/transmit.log, \
	  $(call check_sim,$(CHECKS_DIR)/exceptions/transmit.log,mobara_chip_tb,$(patsubst rtl/mobara_transmitter.sv,$(EXCEPTION_FAULT),$(BENCH_SOURCES)) -notimingchecks +test=clusters))
	grep -m1 'without a rising tx_clk' $(CHECKS_DIR)/exceptions/transmit.log

# ---------------------------------------------------------------- bench assertions
# The cluster table's assertion is bound in by the bench cases run here, not
# by the sign-off bench, whose design check refuses a bind into the design.
# Every case must pass with it. The fault copy's allocation leaves the slot
# free, which the bench itself passes, so the simulator's status and the
# assertion's message decide there.
ASSERTION_SOURCES = $(BENCH_SOURCES) tb/mobara_chip_assertions.sv
TABLE_FAULT      := $(CHECKS_DIR)/table/mobara_cluster_table.sv

.PHONY: check-table-assertion check-table-assertion-fault
check-table-assertion:
	mkdir -p $(CHECKS_DIR)/table
	for case in $(call design_field,design.json,bench.plusargs); do \
	  log=$(CHECKS_DIR)/table/$${case#+test=}.log; status=0; \
	  $(call check_sim,$$log,mobara_chip_tb,$(ASSERTION_SOURCES) -notimingchecks $$case) || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    tail -20 $$log; echo "$$case failed with the table's assertion bound in"; exit 1; \
	  fi; \
	  echo "$$case: $$(tail -1 $$log)"; \
	done

check-table-assertion-fault:
	mkdir -p $(CHECKS_DIR)/table
	sed 's/state\[s\] <= SLOT_FRESH;/state[s] <= SLOT_FREE;/' $(PROJECT_DIR)/rtl/mobara_cluster_table.sv > $(TABLE_FAULT)
	! cmp -s $(PROJECT_DIR)/rtl/mobara_cluster_table.sv $(TABLE_FAULT)
	status=0; \
	$(call check_sim,$(CHECKS_DIR)/table/fault.log,mobara_chip_tb,$(patsubst rtl/mobara_cluster_table.sv,$(TABLE_FAULT),$(ASSERTION_SOURCES)) -notimingchecks +test=clusters) \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -20 $(CHECKS_DIR)/table/fault.log; echo "the simulator ended with status $$status on a slot left free"; exit 1; \
	fi
	grep -m1 -A1 'cluster table: free slot .* read' $(CHECKS_DIR)/table/fault.log

# ---------------------------------------------------------------- hold assertions
# From release 1.2 every bench case also runs with the epoch-step hold's
# assertions bound in: a held head ends, no step comes before each slice's
# pass, and each slice's pass report follows its walk. The fault copies are
# the patches in tests/cases/scrub, applied to a copy of the RTL: slice 3's
# pass pin held low, and a spine that steps without waiting. Each must end
# with its assertion's message.
HOLD_SOURCES = $(ASSERTION_SOURCES) tb/mobara_hold_assertions.sv
HOLD_FAULTS  := pass_pin_low:'head held for over' step_unheld:'before every slice reported a pass'

.PHONY: check-hold-assertion check-hold-assertion-fault
check-hold-assertion:
	mkdir -p $(CHECKS_DIR)/hold
	for case in $(call design_field,design.json,bench.plusargs); do \
	  log=$(CHECKS_DIR)/hold/$${case#+test=}.log; status=0; \
	  $(call check_sim,$$log,mobara_chip_tb,$(HOLD_SOURCES) -notimingchecks $$case) || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	    tail -20 $$log; echo "$$case failed with the hold's assertions bound in"; exit 1; \
	  fi; \
	  echo "$$case: $$(tail -1 $$log)"; \
	done

check-hold-assertion-fault:
	for fault in $(HOLD_FAULTS); do \
	  name=$${fault%%:*}; message=$${fault#*:}; copy=$(CHECKS_DIR)/hold/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(PROJECT_DIR)/rtl $$copy/ || exit 1; \
	  patch -p1 -s -d $$copy < tests/cases/scrub/$$name.patch || exit 1; \
	  status=0; \
	  $(call check_sim,$$copy/fault.log,mobara_chip_tb,$$(echo $(HOLD_SOURCES) | sed "s#\brtl/#$$copy/rtl/#g") -notimingchecks +test=epoch) \
	    || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    tail -20 $$copy/fault.log; echo "the simulator ended with status $$status on $$name"; exit 1; \
	  fi; \
	  grep -m1 "$$message" $$copy/fault.log || { echo "$$name failed without the hold's message"; exit 1; }; \
	done

# ============================================================================
# Register duty
# ============================================================================
# The workload case runs with the dump module as a second top, which dumps
# the core (without the macro models) over the [power] window of the chip's
# sign-off configuration. The duty script then reads the dump with the RTL.
DUTY_DIR      := $(BUILD_DIR)/chip/duty
DUTY_VCD      := $(DUTY_DIR)/workload.vcd
DUTY_SOURCES   = $(BENCH_SOURCES) tests/cases/power/power_dump.sv
DUTY_SCRIPT   := python3 $(PROJECT_DIR)/scripts/register_duty.py
DUTY_SCOPE    := --root mobara_chip_tb.dut.u_core --root-module mobara_core --clock clk \
                 --partition-module mobara_slice
power_window   = $(shell python3 -c 'import sys, tomllib; \
  print(tomllib.load(open(sys.argv[1], "rb"))["power"][sys.argv[2]])' \
  $(PROJECT_DIR)/signoff/mobara_chip.common.toml $(1))

.PHONY: power-duty power-duty-fault

power-duty:
	mkdir -p $(DUTY_DIR)
	rm -f $(DUTY_VCD) $(DUTY_VCD).gz
	$(call check_sim,$(DUTY_DIR)/workload.log,mobara_chip_tb --top power_dump,$(DUTY_SOURCES) \
	  -notimingchecks +test=workload +vcd_arrays +dump_file=$(DUTY_VCD) \
	  +dump_from_ns=$(call power_window,from_ns) +dump_to_ns=$(call power_window,to_ns)) \
	  || { tail -20 $(DUTY_DIR)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(DUTY_DIR)/workload.log || { tail -20 $(DUTY_DIR)/workload.log; exit 1; }
	gzip -1 $(DUTY_VCD)
	cd $(PROJECT_DIR) && $(DUTY_SCRIPT) --vcd $(DUTY_VCD).gz $(DUTY_SCOPE) \
	  --from-ns $(call power_window,from_ns) --to-ns $(call power_window,to_ns) \
	  --table $(DUTY_DIR)/register_duty.txt --csv $(DUTY_DIR)/register_duty.csv $(CHIP_SIM_RTL) > /dev/null
	sed -n '1,/^Registers/p' $(DUTY_DIR)/register_duty.txt

# $(1) dump, $(2) window, $(3) log, $(4) message that the script must give
expect_duty_fail = status=0; \
  cd $(PROJECT_DIR) && $(DUTY_SCRIPT) --vcd $(1) $(DUTY_SCOPE) $(2) $(CHIP_SIM_RTL) > $(3) 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then tail -5 $(3); echo "the duty script ended with status $$status"; exit 1; fi; \
  grep -m1 '$(4)' $(3) || { tail -5 $(3); echo "the duty script failed for another reason"; exit 1; }

# The dump's window moved past the end of the run, and a copy of the dump
# whose core clock never changes, must both fail.
power-duty-fault:
	test -f $(DUTY_VCD).gz || { echo "no $(DUTY_VCD).gz: run make power-duty first"; exit 1; }
	$(call expect_duty_fail,$(DUTY_VCD).gz,--from-ns 330000 --to-ns 340000,$(DUTY_DIR)/fault_window.log,not inside the dumped run)
	zcat $(DUTY_VCD).gz | awk '/^\$$scope/ { scope = scope "." $$3 } /^\$$upscope/ { sub(/\.[^.]*$$/, "", scope) } \
	  /^\$$var/ && $$5 == "clk" && scope ~ /\.u_core$$/ && clock == "" { clock = $$4 } \
	  !(clock != "" && index("01xzXZ", substr($$0, 1, 1)) && substr($$0, 2) == clock)' \
	  | gzip -1 > $(DUTY_DIR)/stopped_clock.vcd.gz
	$(call expect_duty_fail,$(DUTY_DIR)/stopped_clock.vcd.gz,--from-ns $(call power_window,from_ns) \
	  --to-ns $(call power_window,to_ns),$(DUTY_DIR)/fault_clock.log,has no rising edge in the window)

# ============================================================================
# Clock gating proof
# ============================================================================
# Release 1.3's synthesized netlist of each level against release 1.2's,
# register by register, each clock gate taken as the load enable of its
# flip-flops, with scan_en held low and scan_out taken off both sides.
# Release 1.2's netlist comes from its own RTL through the same synthesis
# script and constraints, so that both sides hold the same complemented
# preset registers and drop the same dead ones. The chip takes the slice as
# a box from its timing view on both sides. Only exit 0 of the equivalence
# checker passes, and the flip-flop names of the two netlists must match
# first, because the checker pairs by behaviour where a name differs. The
# fault targets prove a copy whose first clock gate (or
# GATING_FAULT_GATE_LEVEL) opens a cycle late, which must end in exit 1
# naming a flip-flop behind that gate, and check the names of a copy with
# one flip-flop renamed, which must fail.
GATING_COMMIT := 1cc7e4e
GATING_DIR    := $(BUILD_DIR)/gating
GATING_GOLDEN := $(GATING_DIR)/release_1_2
GATING_CELLS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

GATING_DESIGN_slice  := mobara_slice
GATING_NETLIST_slice := $(slice_NETLIST)
GATING_LIBS_slice    := $(SLOW_LIBS)
GATING_CLOCKS_slice  := clk
GATING_DESIGN_chip   := mobara_chip
GATING_NETLIST_chip  := $(chip_NETLIST)
GATING_LIBS_chip     := $(GATING_CELLS) \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SLICE_VIEWS)/mobara_slice_slow.lib
GATING_CLOCKS_chip   := clk rx_clk spi_sclk

GATING_FAULT_GATE_slice ?= u_buffer.g_bank[0].u_gate_tag.u_gate
GATING_FAULT_GATE_chip  ?= u_core.u_fifo.g_entry[0].u_gate_entry.u_gate

# Release 1.2 stands at its own commit, which folded its patch into rtl/.
$(GATING_GOLDEN)/design.json:
	git -C $(PROJECT_DIR) rev-parse --verify --quiet '$(GATING_COMMIT)^{commit}' > /dev/null \
	  || { echo "commit $(GATING_COMMIT) (release 1.2) is not in this checkout"; exit 1; }
	rm -rf $(GATING_GOLDEN) && mkdir -p $(GATING_GOLDEN)
	git -C $(PROJECT_DIR) archive $(GATING_COMMIT) rtl design.json designs | tar -x -C $(GATING_GOLDEN)

# Release 1.2's files of a level. The chip's are design.json's less the
# slice's own, the package excepted.
gating_files = $$(python3 -c 'import json, sys; \
  slice = json.load(open("designs/mobara_slice.json"))["files"]; \
  chip = json.load(open("design.json"))["files"]; \
  files = slice if sys.argv[1] == "slice" else [name for name in chip if name not in slice or name.endswith("_pkg.sv")]; \
  print(" ".join(files))' $(1))

# $(1) netlist, $(2) copy for the proof, without the scan_out port
# The input pad of scan_en becomes a plain wire in the copy, because the
# equivalence checker reads a pad as a box whose output is free, and the
# constant on scan_en would then never reach the clock gates' test enable.
gating_copy = sed -E -e 's/^( *)output +(\[[0-9]+:[0-9]+\] +)?scan_out *;/\1wire \2scan_out;/' \
    -e 's/\bscan_out *,//' -e 's/, *scan_out *\)/)/' $(1) \
  | perl -0pe 's/^( *)sg13g2_IOPadIn +\\?\S+ *\(\s*\.p2c\(([^()]*)\),\s*\.pad\(scan_en\)\s*\);/$$1assign $$2 = scan_en;/m' \
  > $(2) && \
  ! grep -q '\.pad(scan_en)' $(2)

# $(1) level, $(2) run folder, $(3) candidate netlist. The status of the
# checker is left in $(2)/status.
gating_proof = \
  rm -rf $(2) && mkdir -p $(2)/in && \
  $(call gating_copy,$(GATING_REFERENCE_$(1)),$(2)/in/ref.v) && \
  $(call gating_copy,$(3),$(2)/in/net.v) && \
  printf '%s\n' \
    "input_paths: [in/ref.v, in/net.v]" \
    "verilog_design1_top: $(GATING_DESIGN_$(1))" \
    "verilog_design2_top: $(GATING_DESIGN_$(1))" \
    "liberty_files: [$$(realpath $(GATING_LIBS_$(1)) | paste -sd , | sed 's/,/, /g')]" \
    "registers: paired" \
    "clock_gates: as_enables" \
    "clock: [$(subst $(eval) ,$(comma) ,$(GATING_CLOCKS_$(1)))]" \
    $(if $(word 2,$(GATING_CLOCKS_$(1))),"control_rule: off") \
    "constants: {scan_en: 0}" \
    "hints: [$$(realpath $(BUILD_DIR)/$(1)/synth/stages), $$(realpath $(dir $(GATING_REFERENCE_$(1)))stages)]" \
    "budget_wall_s: 1800" \
    "threads: 4" \
    "report_json: report.json" \
    > $(2)/job.yaml; \
  cd $$(realpath $(2)); status=0; \
  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
  echo $$status > status; \
  grep -E 'diagnosis|Verdict' eqcheck.log | cut -c 1-400 | tail -12

# $(1) level, $(2) candidate netlist
gating_names = python3 $(PROJECT_DIR)/scripts/check_flop_names.py $(GATING_REFERENCE_$(1)) $(2) \
  --liberty $(GATING_CELLS) $(if $(wildcard $(GATING_NEW_FLOPS_$(1))),--new $(GATING_NEW_FLOPS_$(1)))

.PHONY: check-gating-equiv check-gating-equiv-fault check-gating-names-fault
check-gating-equiv: check-gating-equiv-slice check-gating-equiv-chip
check-gating-equiv-fault: check-gating-equiv-slice-fault check-gating-equiv-chip-fault check-gating-names-fault
check-gating-names-fault: check-gating-names-slice-fault check-gating-names-chip-fault

# $(1) level
define GATING_LEVEL
GATING_REFERENCE_$(1) := $(GATING_DIR)/release_1_2_$(1)/$(GATING_DESIGN_$(1)).v
GATING_NEW_FLOPS_$(1) := $(PROJECT_DIR)/tests/cases/gating/$(1)_new_flops.txt

$$(GATING_REFERENCE_$(1)): $(GATING_GOLDEN)/design.json $$($(1)_SDC) $(TOOLS_DIR)/synth_$(1).tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	cd $(GATING_GOLDEN) && $(GATESYN) $(TOOLS_DIR)/synth_$(1).tcl $$(@D) $$($(1)_SDC) $$(call gating_files,$(1)) \
	  > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }
	grep -E '^(area|cells|registers|worst slack) ' $$(@D)/synth.log

.PHONY: check-gating-equiv-$(1) check-gating-equiv-$(1)-fault check-gating-names-$(1)-fault
check-gating-equiv-$(1): $$(GATING_REFERENCE_$(1)) $$(GATING_NETLIST_$(1))
	$$(call gating_names,$(1),$$(GATING_NETLIST_$(1)))
	$$(call gating_proof,$(1),$(GATING_DIR)/$(1),$$(GATING_NETLIST_$(1)))
	status=$$$$(cat $(GATING_DIR)/$(1)/status); \
	[ "$$$$status" = 0 ] || { echo "$(1): the equivalence checker ended with status $$$$status"; exit 1; }

check-gating-equiv-$(1)-fault: $$(GATING_REFERENCE_$(1)) $$(GATING_NETLIST_$(1))
	mkdir -p $(GATING_DIR)
	python3 $(PROJECT_DIR)/scripts/late_gate_enable.py $$(GATING_NETLIST_$(1)) $(GATING_DIR)/$(1)_late.v \
	  --registers $(GATING_DIR)/$(1)_late.registers \
	  $$(if $$(GATING_FAULT_GATE_$(1)),--gate '$$(GATING_FAULT_GATE_$(1))')
	$$(call gating_proof,$(1),$(GATING_DIR)/$(1)_fault,$(GATING_DIR)/$(1)_late.v)
	status=$$$$(cat $(GATING_DIR)/$(1)_fault/status); \
	[ "$$$$status" = 1 ] || { echo "$(1): the late gate ended with status $$$$status, not 1"; exit 1; }
	python3 -c 'import json, sys; \
	  behind = set(open(sys.argv[2]).read().split()); \
	  failing = json.load(open(sys.argv[1])).get("diagnosis", {}).get("failing", []); \
	  named = sorted({point["candidate"].rsplit(":", 1)[0] for point in failing} & behind); \
	  print("$(1): differing flip-flops behind the late gate:", ", ".join(named) or "none"); \
	  sys.exit(0 if named else 1)' $(GATING_DIR)/$(1)_fault/report.json $(GATING_DIR)/$(1)_late.registers

# The first kit flip-flop of the candidate gets a name that release 1.2 lacks.
check-gating-names-$(1)-fault: $$(GATING_REFERENCE_$(1)) $$(GATING_NETLIST_$(1))
	mkdir -p $(GATING_DIR)
	sed -E '0,/^( *sg13g2_s?df[a-z0-9_]* +\\?)([^ $$$$[]+)/s//\1\2_renamed/' $$(GATING_NETLIST_$(1)) \
	  > $(GATING_DIR)/$(1)_renamed.v
	grep -m1 -E '^ *sg13g2_s?df[a-z0-9_]* +[^ ]+_renamed' $(GATING_DIR)/$(1)_renamed.v
	status=0; $$(call gating_names,$(1),$(GATING_DIR)/$(1)_renamed.v) > $(GATING_DIR)/$(1)_renamed.log 2>&1 || status=$$$$?; \
	cat $(GATING_DIR)/$(1)_renamed.log; \
	[ "$$$$status" = 1 ] || { echo "$(1): the name check ended with status $$$$status on a renamed flip-flop, not 1"; exit 1; }; \
	grep -q '_renamed' $(GATING_DIR)/$(1)_renamed.log || { echo "$(1): the name check did not name the renamed flip-flop"; exit 1; }
endef

$(eval $(call GATING_LEVEL,slice))
$(eval $(call GATING_LEVEL,chip))

$(GATING_REFERENCE_chip): $(SLICE_VIEWS)/mobara_slice_slow.lib $(SLICE_VIEWS)/mobara_slice.lef

include $(TOOLS_DIR)/survivors.mk
include $(TOOLS_DIR)/rx_reset.mk
