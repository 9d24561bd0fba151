# ============================================================================
# rx_reset.mk : receive reset through a skewed reset tree
# ============================================================================
# The bench wires the receive front, the input FIFO, the register file and
# their reset synchronizers as the core does, and delays one branch of the
# receive reset by 0.3 ns. The reset arrives 0.15 ns ahead of an rx_clk edge,
# and no case may move the drop toggle or HITS_DROPPED. The fault copy is
# the design's RTL with tests/cases/rx_reset/drop_unregistered.patch, whose
# front toggles on the unregistered drop as release 1.3 did. It must pass
# without skew and fail with the front's branch late.

RX_RESET_DIR   := $(CHECKS_DIR)/rx_reset
RX_RESET_FAULT := $(RX_RESET_DIR)/fault
RX_RESET_FILES := mobara_pkg.sv mobara_clock_gate.sv mobara_sync.sv mobara_reset_sync.sv \
                  mobara_rx_front.sv mobara_input_fifo.sv mobara_regfile.sv

# $(1) log, $(2) RTL folder, $(3) plusargs
rx_reset_sim = $(call check_sim,$(1),rx_reset_skew_tb,$(addprefix $(2)/,$(RX_RESET_FILES)) \
  tests/cases/rx_reset/rx_reset_skew_tb.sv -nospecify $(3))

# $(1) log
rx_reset_pass = grep -q '^BENCH PASS' $(1) || { tail -20 $(1); exit 1; }; grep -E '^(rx_reset_skew:|BENCH)' $(1)

.PHONY: check-rx-reset check-rx-reset-fault

check-rx-reset:
	mkdir -p $(RX_RESET_DIR)
	$(call rx_reset_sim,$(RX_RESET_DIR)/front_late.log,rtl,+front_delay_ns=0.3 +fifo_delay_ns=0) \
	  || { tail -20 $(RX_RESET_DIR)/front_late.log; exit 1; }
	$(call rx_reset_pass,$(RX_RESET_DIR)/front_late.log)
	$(call rx_reset_sim,$(RX_RESET_DIR)/fifo_late.log,rtl,+front_delay_ns=0 +fifo_delay_ns=0.3) \
	  || { tail -20 $(RX_RESET_DIR)/fifo_late.log; exit 1; }
	$(call rx_reset_pass,$(RX_RESET_DIR)/fifo_late.log)

check-rx-reset-fault:
	rm -rf $(RX_RESET_FAULT) && mkdir -p $(RX_RESET_FAULT)
	cp -r $(PROJECT_DIR)/rtl $(RX_RESET_FAULT)/
	patch -p1 -s -d $(RX_RESET_FAULT) < $(PROJECT_DIR)/tests/cases/rx_reset/drop_unregistered.patch
	! cmp -s $(PROJECT_DIR)/rtl/mobara_rx_front.sv $(RX_RESET_FAULT)/rtl/mobara_rx_front.sv
	$(call rx_reset_sim,$(RX_RESET_FAULT)/no_skew.log,$(RX_RESET_FAULT)/rtl,+front_delay_ns=0 +fifo_delay_ns=0) \
	  || { tail -20 $(RX_RESET_FAULT)/no_skew.log; exit 1; }
	$(call rx_reset_pass,$(RX_RESET_FAULT)/no_skew.log)
	$(call expect_bench_fail,$(RX_RESET_FAULT)/front_late.log, \
	  $(call rx_reset_sim,$(RX_RESET_FAULT)/front_late.log,$(RX_RESET_FAULT)/rtl,+front_delay_ns=0.3 +fifo_delay_ns=0))
	grep -E '^(rx_reset_skew:|BENCH)|the reset counted a drop' $(RX_RESET_FAULT)/front_late.log
	grep -q 'the reset counted a drop' $(RX_RESET_FAULT)/front_late.log
