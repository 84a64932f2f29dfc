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

# each run beside a copy with one line damaged, which must fail it
define commands_damage
mkdir -p $(dir $(2))
sed $($(3)) $(1) > $(2)
grep -q $($(4)) $(2) && test $$(diff $(1) $(2) | grep -c '^[<>]') -eq 2 \
  || { echo "$(2): the line to damage is not found in $(1)"; rm -f $(2); exit 2; }
endef

commands_rtl = $(patsubst $(CURDIR)/rtl/$(notdir $(1)),$(1),$(COMMANDS_RTL))

.PHONY: drain-cpl-fails csr-reset-fails unread-registers-fails
unit: drain-cpl-fails csr-reset-fails unread-registers-fails

# the drain bit cleared only when the context is freed, which waits for room in the completion queue
DRAIN_CPL_SED = 's/^\( *drain <= drain & ~\)finished;$$/\1free_now;/'
DRAIN_CPL_LINE = '^ *drain <= drain & ~free_now;$$'

$(COMMANDS_DIR)/broken_drain/rpe_ctx_file.sv: rtl/rpe_ctx_file.sv
	$(call commands_damage,$<,$@,DRAIN_CPL_SED,DRAIN_CPL_LINE)

drain-cpl-fails: $(COMMANDS_DIR)/broken_drain/rpe_ctx_file.sv | drain-cpl
	@! ( $(call commands_run,$(COMMANDS_DIR)/broken_drain/run,drain_cpl_tb,$(call commands_rtl,$<),tests/drain_cpl/drain_cpl_tb.sv,drain_cpl on the RTL whose drain waits for a free context) )
	grep -q 'BENCH FAIL .*not acknowledged within' $(COMMANDS_DIR)/broken_drain/run/simulator.log

# the rx side takes the fields at every idle edge that sees the request, in reset too
CSR_RESET_SED = 's/^\( *if (rx_state == RX_IDLE && req_sync\) && !fields_held) begin$$/\1) begin/'
CSR_RESET_LINE = '^ *if (rx_state == RX_IDLE && req_sync) begin$$'

$(COMMANDS_DIR)/broken_capture/rpe_csr.sv: rtl/rpe_csr.sv
	$(call commands_damage,$<,$@,CSR_RESET_SED,CSR_RESET_LINE)

csr-reset-fails: $(COMMANDS_DIR)/broken_capture/rpe_csr.sv | csr-reset
	@! ( $(call commands_run,$(COMMANDS_DIR)/broken_capture/run,csr_reset_tb,$(call commands_rtl,$<),tests/csr_reset/csr_reset_tb.sv,csr_reset on the RTL that captures a command in reset) )
	grep -q 'BENCH FAIL .*with E - T' $(COMMANDS_DIR)/broken_capture/run/simulator.log

# the ingress's copy of the unused credit count two bits wider than the sum that reads it
UNREAD_SED = 's/^\( *logic \)\[5:0\]\( unused_seen;\)$$/\1[7:0]\2/'
UNREAD_LINE = '^ *logic \[7:0\] unused_seen;$$'

$(COMMANDS_DIR)/broken_unread/rpe_ingress.sv: rtl/rpe_ingress.sv
	$(call commands_damage,$<,$@,UNREAD_SED,UNREAD_LINE)

unread-registers-fails: $(COMMANDS_DIR)/broken_unread/rpe_ingress.sv | unread-registers
	mkdir -p $(COMMANDS_DIR)/broken_unread/run
	! sh tests/unread/run.sh $(COMMANDS_DIR)/broken_unread/run $(call commands_rtl,$<) > $(COMMANDS_DIR)/broken_unread/run/check.log 2>&1
	grep '^CHECK FAIL .*u_ingress.unused_seen\[6,7\]' $(COMMANDS_DIR)/broken_unread/run/check.log
