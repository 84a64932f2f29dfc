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
