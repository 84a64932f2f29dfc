# directed runs of the drain rule, the stray count and M10 at the ports of rpe, each a sweep of the
# answer's timing over a window of rx_clk cycles with a clean reset at every point. DRAIN_RTL can be
# set to the RTL with one file taken from a damaged or mended copy.
DRAIN_DIR = $(abspath $(BUILD))/drain
DRAIN_CASES = ack-idle ack-rx ack-reg stray fresh
DRAIN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
DRAIN_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
DRAIN_BENCH = $(abspath $(wildcard models/*.sv)) $(DRAIN_CELLS) $(abspath tb/rpe_tb_pkg.sv tb/rpe_tb_rules.sv \
  tests/drain/rpe_drain_tb.sv)

.PHONY: drain $(DRAIN_CASES:%=drain-%)
unit: drain
drain: $(DRAIN_CASES:%=drain-%)

# run folder and test name; a run passes only if it swept every point and ends in BENCH PASS
define drain_run
rm -rf $(1) && mkdir -p $(1) && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) rpe_drain_tb 1ns/1ps $(DRAIN_RTL) $(DRAIN_BENCH) \
  +test=$(2) || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^test $(2): [1-9][0-9]* sweep points, 0 missed' $(1)/simulator.log \
  && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log; then \
  echo "drain $(2): pass ($$seconds s)"; \
else \
  echo "drain $(2): FAIL ($$seconds s, simulator status $$status, see $(1)/simulator.log)"; \
  grep 'BENCH FAIL at' $(1)/simulator.log | head -3; \
  grep 'BENCH FAIL $(2):' $(1)/simulator.log; \
  false; \
fi
endef

$(DRAIN_CASES:%=drain-%): drain-%:
	@$(call drain_run,$(DRAIN_DIR)/$*,$(subst -,_,$*))
