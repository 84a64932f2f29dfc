# directed runs of the register commands: the drain with the completion port stalled, the command
# crossing against both register port resets, and the RTL's registers that drive nothing. Each takes
# its RTL from a variable, so a later target can give it a damaged copy of one file.
COMMANDS_DIR = $(abspath $(BUILD))/commands
COMMANDS_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
COMMANDS_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
COMMANDS_MODELS = $(abspath $(wildcard models/*.sv))

DRAIN_CPL_RTL = $(COMMANDS_RTL)
CSR_RESET_RTL = $(COMMANDS_RTL)
UNREAD_RTL = $(COMMANDS_RTL)

.PHONY: drain-cpl csr-reset unread-registers
unit: drain-cpl csr-reset unread-registers

# run folder, bench top, RTL files, bench file and label; a run passes only on BENCH PASS
define commands_run
rm -rf $(1) && mkdir -p $(1) && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) $(2) 1ns/1ps $(3) $(COMMANDS_MODELS) \
  $(COMMANDS_CELLS) $(abspath $(4)) || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log; then \
  echo "$(5): pass ($$seconds s)"; \
else \
  echo "$(5): FAIL ($$seconds s, simulator status $$status, see $(1)/simulator.log)"; \
  grep 'BENCH FAIL' $(1)/simulator.log | head -4; \
  false; \
fi
endef

drain-cpl:
	@$(call commands_run,$(COMMANDS_DIR)/drain_cpl,drain_cpl_tb,$(DRAIN_CPL_RTL),tests/drain_cpl/drain_cpl_tb.sv,drain_cpl)

csr-reset:
	@$(call commands_run,$(COMMANDS_DIR)/csr_reset,csr_reset_tb,$(CSR_RESET_RTL),tests/csr_reset/csr_reset_tb.sv,csr_reset)

unread-registers:
	@mkdir -p $(COMMANDS_DIR)/unread; start=$$(date +%s); status=0; \
	sh tests/unread/run.sh $(COMMANDS_DIR)/unread $(UNREAD_RTL) > $(COMMANDS_DIR)/unread/check.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep '^unread: \|^CHECK' $(COMMANDS_DIR)/unread/check.log; \
	if [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(COMMANDS_DIR)/unread/check.log; then \
	  echo "unread_registers: pass ($$seconds s)"; \
	else \
	  echo "unread_registers: FAIL ($$seconds s, see $(COMMANDS_DIR)/unread/check.log)"; \
	  false; \
	fi
