# ============================================================================
# survivors.mk : late-cluster bench and proof for the chip's mutant 12
# ============================================================================
# Mutant 12 (bit 0 of the receive front's held tick forced to 1 after a hit)
# changes no hit written into the input FIFO, which a proof on the receive
# front shows. The late-cluster bench sends a cluster whose root lies far
# past a stopped close time and requires it as one record. Copies go to
# build/checks/survivor_tests.

SURVIVOR_DIR   := $(CHECKS_DIR)/survivor_tests
SURVIVOR_CASES := $(PROJECT_DIR)/tests/cases/survivors
SBY            ?= sby

.PHONY: check-survivor-proof check-survivor-proof-fault

# ---------------------------------------------------------------- early close
# The late cluster must leave as the reference model's single record. On
# release 1.3, which compared ticks by the sign of their difference, it left
# as two records.
.PHONY: check-early-close
check-early-close:
	mkdir -p $(SURVIVOR_DIR)
	status=0; \
	$(call check_sim,$(SURVIVOR_DIR)/early_close.log,free_slot_read_tb,$(CHIP_SIM_RTL) \
	  tests/cases/survivors/free_slot_read_tb.sv -notimingchecks +one_record) || status=$$?; \
	grep -E 'wires 200 to 202|^BENCH' $(SURVIVOR_DIR)/early_close.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(SURVIVOR_DIR)/early_close.log; then \
	  echo "the late cluster is not closed as one record"; exit 1; \
	fi

# ---------------------------------------------------------------- mutant 12
# $(1) folder, $(2) sed script that makes the copy under test from the front
define survivor_proof_folder
	rm -rf $(1) && mkdir -p $(1)
	cp $(SURVIVOR_CASES)/rx_tick.sby $(SURVIVOR_CASES)/rx_tick_miter.sv $(PROJECT_DIR)/rtl/mobara_rx_front.sv $(1)/
	sed -e "s/^module mobara_rx_front /module mobara_rx_front_mutant /" -e $(2) \
	  $(PROJECT_DIR)/rtl/mobara_rx_front.sv > $(1)/mobara_rx_front_mutant.sv
endef

SURVIVOR_MUTANT_12 := "s/^\( *\)state <= EXPECT_FIRST;/&\n\1tick[0] <= 1'b1;/"
SURVIVOR_LOADED_1  := "s/^\( *tick  <= data_q\[13:0\]\);/\1 | 14'd1;/"

check-survivor-proof:
	$(call survivor_proof_folder,$(SURVIVOR_DIR)/tick,$(SURVIVOR_MUTANT_12))
	grep -q "tick\[0\] <= 1'b1;" $(SURVIVOR_DIR)/tick/mobara_rx_front_mutant.sv
	cd $(SURVIVOR_DIR)/tick && $(SBY) -f rx_tick.sby -d proof prove > proof.log 2>&1 \
	  || { tail -20 $(SURVIVOR_DIR)/tick/proof.log; exit 1; }
	grep -E 'summary: engine|DONE' $(SURVIVOR_DIR)/tick/proof.log

# The same proof against a copy that loads the tick with bit 0 at 1, which
# reaches every hit written, must fail.
check-survivor-proof-fault:
	$(call survivor_proof_folder,$(SURVIVOR_DIR)/tick_fault,$(SURVIVOR_LOADED_1))
	grep -q "data_q\[13:0\] | 14'd1;" $(SURVIVOR_DIR)/tick_fault/mobara_rx_front_mutant.sv
	status=0; \
	(cd $(SURVIVOR_DIR)/tick_fault && $(SBY) -f rx_tick.sby -d proof prove) \
	  > $(SURVIVOR_DIR)/tick_fault/proof.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  tail -20 $(SURVIVOR_DIR)/tick_fault/proof.log; echo "the proof ended with status $$status on the loaded bit"; exit 1; \
	fi
	grep -E 'engine_0 \(abc pdr\) returned FAIL|failed assertion' $(SURVIVOR_DIR)/tick_fault/proof.log
