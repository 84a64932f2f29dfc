# directed runs of the rpe ports: an rx reset while the slave holds a write burst, and a host reset held
# while a split frame's remainder waits to replay; sign-off takes twelve bench runs at most, so these
# run here
HOST_RESET_DIR = $(abspath $(BUILD))/host_reset
HOST_RESET_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
HOST_RESET_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
HOST_RESET_BENCH = $(abspath $(wildcard models/*.sv)) $(HOST_RESET_CELLS) $(abspath tests/host_reset/host_reset_tb.sv)

# the RTL of each run; a later target can take one file from a damaged copy with host_reset_rtl
FLUSH_BURST_RTL = $(HOST_RESET_RTL)
ABORT_REMAINDER_RTL = $(HOST_RESET_RTL)
host_reset_rtl = $(patsubst $(CURDIR)/rtl/$(notdir $(1)),$(1),$(HOST_RESET_RTL))

# the abort sweep reports the replay step that each host reset met, read inside rpe_miss; set this
# empty if that state register is renamed
HOST_RESET_PROBE = +define+REPLAY_PROBE

.PHONY: flush-burst abort-remainder
unit: flush-burst abort-remainder

# run folder, RTL files, test name and label; a run passes only if it ends in BENCH PASS
define host_reset_run
rm -rf $(1) && mkdir -p $(1) && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) host_reset_tb 1ns/1ps $(HOST_RESET_PROBE) $(2) \
  $(HOST_RESET_BENCH) +test=$(3) || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log; then \
  echo "$(3) on $(4): pass ($$seconds s)"; \
else \
  echo "$(3) on $(4): FAIL ($$seconds s, simulator status $$status, see $(1)/simulator.log)"; \
  grep 'BENCH FAIL' $(1)/simulator.log | head -3; \
  false; \
fi
endef

flush-burst:
	@$(call host_reset_run,$(HOST_RESET_DIR)/flush_burst,$(FLUSH_BURST_RTL),flush_burst,the RTL)

abort-remainder:
	@$(call host_reset_run,$(HOST_RESET_DIR)/abort_remainder,$(ABORT_REMAINDER_RTL),abort_remainder,the RTL)

# each run beside a copy with its mend undone, which must fail it
define host_reset_damage
mkdir -p $(dir $(2))
sed $($(3)) $(1) > $(2)
grep -q $($(4)) $(2) && test $$(diff $(1) $(2) | grep -c '^[<>]') -eq 2 \
  || { echo "$(2): the line to damage is not found in $(1)"; rm -f $(2); exit 2; }
endef

.PHONY: flush-burst-fails abort-remainder-fails
unit: flush-burst-fails abort-remainder-fails

# the flush with strobes low lasts only while the rx reset is seen
FLUSH_SED = 's/^\( *assign flush = rx_rst_h\) | flush_held;$$/\1;/'
FLUSH_LINE = '^ *assign flush = rx_rst_h;$$'

$(HOST_RESET_DIR)/broken_flush/rpe_axi_wr.sv: rtl/rpe_axi_wr.sv
	$(call host_reset_damage,$<,$@,FLUSH_SED,FLUSH_LINE)

flush-burst-fails: $(HOST_RESET_DIR)/broken_flush/rpe_axi_wr.sv | flush-burst
	@! ( $(call host_reset_run,$(HOST_RESET_DIR)/broken_flush/run,$(call host_reset_rtl,$<),flush_burst,the RTL whose flush ends with the rx reset) )
	grep -q 'BENCH FAIL .*wvalid fell inside the burst' $(HOST_RESET_DIR)/broken_flush/run/simulator.log

# a replay offer waits for its grant through a host reset
ABORT_SED = 's/^\( *end else if (host_rst_r\)) begin$$/\1 \&\& 0) begin/'
ABORT_LINE = '^ *end else if (host_rst_r && 0) begin$$'

$(HOST_RESET_DIR)/broken_abort/rpe_miss.sv: rtl/rpe_miss.sv
	$(call host_reset_damage,$<,$@,ABORT_SED,ABORT_LINE)

abort-remainder-fails: $(HOST_RESET_DIR)/broken_abort/rpe_miss.sv | abort-remainder
	@! ( $(call host_reset_run,$(HOST_RESET_DIR)/broken_abort/run,$(call host_reset_rtl,$<),abort_remainder,the RTL whose replay offer waits through a host reset) )
	grep -q 'BENCH FAIL .*not acknowledged within 3000 rx_clk cycles while host_rst_n is low' $(HOST_RESET_DIR)/broken_abort/run/simulator.log
