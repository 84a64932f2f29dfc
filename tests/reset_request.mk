# the reset_request run on the RTL, and on a copy whose request port again forgets a tag taken at the
# first edge of an rx_clk reset, which must fail it; sign-off takes twelve bench runs at most, so this
# one runs here
REQUEST_DIR = $(abspath $(BUILD))/reset_request
REQUEST_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
REQUEST_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
REQUEST_BENCH = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")) \
  $(abspath $(wildcard models/*.sv)) $(REQUEST_CELLS)
REQUEST_BROKEN_RTL = $(patsubst $(CURDIR)/rtl/rpe_miss.sv,$(REQUEST_DIR)/broken_rtl/rpe_miss.sv,$(REQUEST_RTL))

.PHONY: reset-request reset-request-fails
unit: reset-request reset-request-fails

# run folder, RTL files and label; a run passes only if it loaded the case and ends in BENCH PASS
define reset_request_run
test -s tests/cases/reset_request_prog.hex || { echo "reset_request: no case files in tests/cases"; exit 2; }; \
rm -rf $(1) && mkdir -p $(1)/tests && ln -s $(CURDIR)/tests/cases $(1)/tests/cases && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) rpe_tb 1ns/1ps $(2) $(REQUEST_BENCH) \
  +test=reset_request || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^test reset_request, .* [1-9][0-9]* frames' $(1)/simulator.log \
  && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log; then \
  echo "reset_request on $(3): pass ($$seconds s)"; \
else \
  echo "reset_request on $(3): FAIL ($$seconds s, simulator status $$status, see $(1)/simulator.log)"; \
  grep 'BENCH FAIL' $(1)/simulator.log | head -3; \
  false; \
fi
endef

reset-request:
	@$(call reset_request_run,$(REQUEST_DIR)/rtl_run,$(REQUEST_RTL),the RTL)

# the reset term goes back into the line that sets an outstanding tag
$(REQUEST_DIR)/broken_rtl/rpe_miss.sv: rtl/rpe_miss.sv
	mkdir -p $(@D)
	sed 's/^\( *if (\)\(xlt_req_valid && xlt_req_ready && xlt_req_data\[114:112\] == 3.(slot))\)$$/\1!rst \&\& \2/' $< > $@
	grep -q '^ *if (!rst && xlt_req_valid && xlt_req_ready && xlt_req_data\[114:112\] == 3.(slot))$$' $@ \
	  && test $$(diff $< $@ | grep -c '^[<>]') -eq 2 \
	  || { echo "reset-request-fails: the outstanding tag line is not found in $<"; rm -f $@; exit 2; }

reset-request-fails: $(REQUEST_DIR)/broken_rtl/rpe_miss.sv | reset-request
	@! ( $(call reset_request_run,$(REQUEST_DIR)/broken_run,$(REQUEST_BROKEN_RTL),the RTL with the reset term) )
	grep -q 'BENCH FAIL .*translation request tag [0-7] reused while open' $(REQUEST_DIR)/broken_run/simulator.log
