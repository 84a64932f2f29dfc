# top-level testbench runs with CONTEXTS at 8, the low end of the accepted range, on a copy of the RTL
CONTEXTS8_DIR = $(abspath $(BUILD))/contexts8
CONTEXTS8_RUNS ?= reset_host
CONTEXTS8_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
CONTEXTS8_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONTEXTS8_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
CONTEXTS8_SOURCES = $(patsubst $(CURDIR)/rtl/rpe.sv,$(CONTEXTS8_DIR)/rtl/rpe.sv,$(abspath $(CONTEXTS8_RTL))) \
  $(abspath $(CONTEXTS8_BENCH)) $(abspath $(wildcard models/*.sv)) $(CONTEXTS8_CELLS)

.PHONY: contexts8 contexts8-fails
unit: contexts8 contexts8-fails

$(CONTEXTS8_DIR)/rtl/rpe.sv: rtl/rpe.sv
	mkdir -p $(@D)
	sed 's/^\(  parameter int CONTEXTS *= *\)16,/\18,/' $< > $@
	grep -q '^  parameter int CONTEXTS = 8,' $@ || { echo "contexts8: CONTEXTS is not set in $@"; rm -f $@; exit 2; }

# run folder, case folder and run name; a run passes only if it reports 8 contexts and ends in BENCH PASS
define contexts8_run
rm -rf $(1) && mkdir -p $(1)/tests && ln -s $(2) $(1)/tests/cases && \
status=0 && tools/simulate_bench.sh $(1) rpe_tb 1ns/1ps $(CONTEXTS8_SOURCES) +test=$(3) || status=$$?; \
if [ $$status -eq 0 ] && grep -q "^test $(3), .* 8 contexts" $(1)/simulator.log \
  && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log; then \
  echo "$(3) at 8 contexts: pass"; \
else \
  echo "$(3) at 8 contexts: FAIL (simulator status $$status, see $(1)/simulator.log)"; \
  grep 'BENCH FAIL' $(1)/simulator.log | head -5; \
  false; \
fi
endef

contexts8: $(CONTEXTS8_DIR)/rtl/rpe.sv
	@failed=""; \
	for run in $(CONTEXTS8_RUNS); do \
	  ( $(call contexts8_run,$(CONTEXTS8_DIR)/$$run,$(CURDIR)/tests/cases,$$run) ) || failed="$$failed $$run"; \
	done; \
	test -z "$$failed"

# the expectations from before the parked-whole rule: without the rest segments of its cut frames the
# reset_host run must fail on their replayed remainders
contexts8-fails: $(CONTEXTS8_DIR)/rtl/rpe.sv | contexts8
	rm -rf $(CONTEXTS8_DIR)/broken_cases
	cp -r tests/cases $(CONTEXTS8_DIR)/broken_cases
	grep -v '^03' tests/cases/reset_host_mem.hex > $(CONTEXTS8_DIR)/broken_cases/reset_host_mem.hex
	! cmp -s tests/cases/reset_host_mem.hex $(CONTEXTS8_DIR)/broken_cases/reset_host_mem.hex
	@! ( $(call contexts8_run,$(CONTEXTS8_DIR)/broken,$(CONTEXTS8_DIR)/broken_cases,reset_host) )
	grep -q 'BENCH FAIL .*belongs to no frame' $(CONTEXTS8_DIR)/broken/simulator.log
