# sign-off's mutant 25 (rpe_miss.sv: list_drop without its busy and examined terms for list 39), which
# reset_host must catch; the same run must pass on the RTL unchanged
MUTANT_DIR = $(abspath $(BUILD))/mutants
MUTANT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
MUTANT_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
MUTANT_BENCH = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")) \
  $(abspath $(wildcard models/*.sv)) $(MUTANT_CELLS)

# the mutant as sign-off draws it: the term stuck at 1 for list 39 alone
MUTANT_25_SED = 's/^\( *list_drop\[list\] = \)\(list_busy\[list\] && list_seen\[list\]\)\( && list_rest\[list\] && list_aborted\[list\];\)$$/\1(list == 39 || (\2))\3/'
MUTANT_25_LINE = '^ *list_drop\[list\] = (list == 39 || (list_busy\[list\] && list_seen\[list\])) && list_rest\[list\] && list_aborted\[list\];$$'
MUTANT_25_FAILURE = BENCH FAIL .*\(matches no open frame\|belongs to no frame\|STATUS reads\)

.PHONY: mutant-25 mutant-25-fails
unit: mutant-25 mutant-25-fails

# run folder, case folder, design and bench files, run name and label; a run passes only if it loaded
# the case and ends in BENCH PASS
define mutant_run
test -s $(2)/$(4)_prog.hex || { echo "$(4): no case files in $(2)"; exit 2; }; \
rm -rf $(1) && mkdir -p $(1)/tests && ln -s $(2) $(1)/tests/cases && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) rpe_tb 1ns/1ps $(3) +test=$(4) || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^test $(4), .* [1-9][0-9]* frames' $(1)/simulator.log \
  && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log; then \
  echo "$(4) on $(5): pass ($$seconds s)"; \
else \
  echo "$(4) on $(5): FAIL ($$seconds s, simulator status $$status, see $(1)/simulator.log)"; \
  grep 'BENCH FAIL' $(1)/simulator.log | head -3; \
  false; \
fi
endef

# file, its copy; exactly one line may change
define mutant_apply
mkdir -p $(dir $(2))
sed $(MUTANT_25_SED) $(1) > $(2)
grep -q $(MUTANT_25_LINE) $(2) && test $$(diff $(1) $(2) | grep -c '^[<>]') -eq 2 \
  || { echo "$(2): the list_drop line is not found in $(1)"; rm -f $(2); exit 2; }
endef

$(MUTANT_DIR)/broken_25/rpe_miss.sv: rtl/rpe_miss.sv
	$(call mutant_apply,$<,$@)

mutant-25:
	@$(call mutant_run,$(MUTANT_DIR)/rtl,$(CURDIR)/tests/cases,$(MUTANT_RTL) $(MUTANT_BENCH),reset_host,the RTL)

mutant-25-fails: $(MUTANT_DIR)/broken_25/rpe_miss.sv | mutant-25
	@! ( $(call mutant_run,$(MUTANT_DIR)/broken_25/run,$(CURDIR)/tests/cases,$(patsubst $(CURDIR)/rtl/rpe_miss.sv,$<,$(MUTANT_RTL)) $(MUTANT_BENCH),reset_host,the RTL with mutant 25) )
	grep -q '$(MUTANT_25_FAILURE)' $(MUTANT_DIR)/broken_25/run/simulator.log
