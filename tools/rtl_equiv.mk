# ============================================================================
# rtl_equiv.mk : chip RTL against the routed chip netlist
# ============================================================================
# Sign-off's rtl check cannot read the chip's RTL, so eqcheck proves it
# against the routed netlist here, through the synthesized netlist. One job
# from the RTL straight to the routed netlist stays undecided within its
# budget, with and without gatesyn's stages as hints, while each half
# proves in seconds:
#
#   rtl_synthesized      gatesyn's reference of the RTL against the
#                        synthesized netlist, with its stages as hints
#   synthesized_routed   the synthesized netlist against the routed one
#
# The reference is read from design.json's files less the slice's own, and
# the slice is a box from its slow timing view everywhere. Every clock is
# listed with control_rule off, so glitches and crossings are left to
# sign-off's crossings check. eqcheck reads a pad as a box with a free
# output, so a constant on the scan_en port would stop at its pad. The copy
# script holds the scan flip-flops' SCE low instead, and leaves the clock
# gates' test enable on the pad, as the RTL has it. scan_out goes from the
# reference by --remove-port and from the netlist copies with its pads' c2p
# tied low, and the copies' slice scan inputs are tied low as the RTL ties
# them. Both links must end in exit 0. The fault target inverts one
# flip-flop's data pin in the candidate of each link, the synthesized copy
# against the RTL and the routed copy against the clean synthesized one,
# and passes only when both links end in exit 1.

RTL_EQUIV_DIR       := $(CHECKS_DIR)/rtl_equiv
RTL_EQUIV_FAULT_DIR := $(CHECKS_DIR)/rtl_equiv_fault
RTL_EQUIV_STAGES    := $(chip_BUILD)/synth/stages
RTL_EQUIV_COPY      := python3 $(PROJECT_DIR)/scripts/rtl_equiv_copy.py
RTL_EQUIV_CLOCKS    := clk rx_clk spi_sclk
RTL_EQUIV_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                       $(SLICE_VIEWS)/mobara_slice_slow.lib

# Each link's budget, so that both fit in half an hour. The outer timeout
# only catches a checker that overruns its own budget.
RTL_EQUIV_WALL      := 900
RTL_EQUIV_TIMEOUT   := 1000

.PHONY: check-rtl-equiv check-rtl-equiv-fault

rtl_equiv_inputs = \
  for input in $(CHIP_FINAL) $(chip_NETLIST) $(RTL_EQUIV_STAGES)/ladder.txt $(RTL_EQUIV_LIBS); do \
    test -f $$input || { echo "no $$input: the chip's synthesis and layout and the slice views come first"; exit 1; }; \
  done

# $(1) link folder with in/ref.v and in/net.v, $(2) golden_x, $(3) hints.
# The checker's exit status is left in $(1)/status.
rtl_equiv_proof = \
  printf '%s\n' \
    "input_paths: [in/ref.v, in/net.v]" \
    "verilog_design1_top: mobara_chip" \
    "verilog_design2_top: mobara_chip" \
    "liberty_files: [$$(realpath $(RTL_EQUIV_LIBS) | paste -sd , | sed 's/,/, /g')]" \
    "mode: replace" \
    "golden_x: $(2)" \
    "coarse_cells: true" \
    "clock: [$(subst $(eval) ,$(comma) ,$(RTL_EQUIV_CLOCKS))]" \
    "control_rule: off" \
    $(if $(3),"hints: [$(3)]") \
    "budget_wall_s: $(RTL_EQUIV_WALL)" \
    "threads: 4" \
    "report_json: report.json" \
    > $(1)/job.yaml && \
  cd $$(realpath $(1)) && status=0 && start=$$(date +%s) && \
  { timeout $(RTL_EQUIV_TIMEOUT) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; } && \
  echo $$status > status && \
  { grep -E 'diagnosis|Verdict' eqcheck.log || tail -20 eqcheck.log; } | cut -c 1-400 | tail -20 && \
  echo "$(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"

# $(1) output folder, $(2) options of the candidates' copies
rtl_equiv_chain = \
  rm -rf $(1)/rtl_synthesized $(1)/synthesized_routed && \
  mkdir -p $(1)/rtl_synthesized/in $(1)/synthesized_routed/in && \
  cd $(PROJECT_DIR) && \
  { $(GATESYN) ref --top mobara_chip $(addprefix --lib ,$(RTL_EQUIV_LIBS)) --remove-port scan_out \
      --findings $(1)/rtl_synthesized/ref.found -o $(1)/rtl_synthesized/in/ref.v $(chip_RTL) \
      > $(1)/rtl_synthesized/ref.log 2>&1 \
    || { tail -20 $(1)/rtl_synthesized/ref.log; exit 1; }; } && \
  $(RTL_EQUIV_COPY) $(chip_NETLIST) $(1)/rtl_synthesized/in/net.v --synthesized $(2) && \
  $(RTL_EQUIV_COPY) $(chip_NETLIST) $(1)/synthesized_routed/in/ref.v --synthesized && \
  $(RTL_EQUIV_COPY) $(CHIP_FINAL) $(1)/synthesized_routed/in/net.v $(2) && \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/rtl_synthesized/ref.found; \
    then golden_x=dont_care; else golden_x=free; fi && \
  $(call rtl_equiv_proof,$(1)/rtl_synthesized,$$golden_x,$$(realpath $(RTL_EQUIV_STAGES))) && \
  $(call rtl_equiv_proof,$(1)/synthesized_routed,free,)

# $(1) output folder, $(2) and $(3) the exit status that each link must end in
rtl_equiv_verdict = \
  first=$$(cat $(1)/rtl_synthesized/status); second=$$(cat $(1)/synthesized_routed/status); \
  echo "rtl_synthesized $$first, synthesized_routed $$second"; \
  [ "$$first" = $(2) ] && [ "$$second" = $(3) ] \
    || { echo "the links must end in $(2) and $(3)"; exit 1; }

check-rtl-equiv:
	$(rtl_equiv_inputs)
	$(call rtl_equiv_chain,$(RTL_EQUIV_DIR),)
	$(call rtl_equiv_verdict,$(RTL_EQUIV_DIR),0,0)

check-rtl-equiv-fault:
	$(rtl_equiv_inputs)
	$(call rtl_equiv_chain,$(RTL_EQUIV_FAULT_DIR),--invert-data)
	$(call rtl_equiv_verdict,$(RTL_EQUIV_FAULT_DIR),1,1)
