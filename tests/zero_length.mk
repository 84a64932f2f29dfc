# the zero_length run (a zero-length frame is neither checked nor translated) on the RTL, the
# synthesized netlist and the final netlist, and the runs zero_reset and zero_status (design review
# Z3 and Z4), each beside a run on a copy with one line damaged that must fail; sign-off takes twelve
# bench runs at most, so these run here
ZL_DIR = $(abspath $(BUILD))/zero_length
ZL_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ZL_CELLS = $(ZL_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ZL_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
ZL_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ZL_TB = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")) \
  $(abspath $(wildcard models/*.sv))
# the most rx_clk cycles a frame that the mixed stream may take on average
ZL_FRAME_RATE = 2.0

.PHONY: zero-length zero-length-fails zero-length-synth zero-length-final
unit: zero-length zero-length-fails

# run folder, files, label and simulation script; a run passes only if it loaded the case, ends in
# BENCH PASS and measured the mixed stream at one frame every ZL_FRAME_RATE cycles or better
define zl_run
test -s tests/cases/zero_length_prog.hex || { echo "zero_length: no case files in tests/cases"; exit 2; }; \
rm -rf $(1) && mkdir -p $(1)/tests && ln -s $(CURDIR)/tests/cases $(1)/tests/cases && \
start=$$(date +%s) && status=0 && tools/$(4).sh $(1) rpe_tb 1ns/1ps $(2) +test=zero_length || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
rate=$$(sed -n 's/^FIGURE rx_cycles_per_frame \([0-9.]*\)$$/\1/p' $(1)/simulator.log | tail -1); \
if [ $$status -eq 0 ] && grep -q '^test zero_length, .* [1-9][0-9]* frames' $(1)/simulator.log \
  && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log \
  && [ -n "$$rate" ] && awk -v r="$$rate" 'BEGIN { exit !(r <= $(ZL_FRAME_RATE)) }'; then \
  echo "zero_length on $(3): pass, $$rate rx_clk cycles per frame ($$seconds s)"; \
else \
  echo "zero_length on $(3): FAIL ($$seconds s, simulator status $$status, cycles per frame '$$rate', see $(1)/simulator.log)"; \
  grep 'BENCH FAIL' $(1)/simulator.log | head -3; \
  false; \
fi
endef

# file, its copy, and the names of the sed expression and of the line that it must leave; exactly
# one line may change
define zl_damage
mkdir -p $(dir $(2))
sed $($(3)) $(1) > $(2)
grep -q $($(4)) $(2) && test $$(diff $(1) $(2) | grep -c '^[<>]') -eq 2 \
  || { echo "$(2): the line to damage is not found in $(1)"; rm -f $(2); exit 2; }
endef

# cell models for a netlist: the kit has behavioural models of the RVT cells only, so the LVT and SLVT
# names are made from them
$(ZL_DIR)/cells/stamp:
	rm -rf $(@D) && mkdir -p $(@D)
	for file in asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
	  asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 empty; do \
	  test -f $(ZL_CELL_DIR)/$$file.v || { echo "no cell models $(ZL_CELL_DIR)/$$file.v"; exit 2; }; \
	  cp $(ZL_CELL_DIR)/$$file.v $(@D)/R_$$file.v; \
	  for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(ZL_CELL_DIR)/$$file.v > $(@D)/$${flavour}_$$file.v; done; \
	done
	touch $@

zero-length:
	@$(call zl_run,$(ZL_DIR)/rtl,$(ZL_RTL) $(ZL_TB) $(ZL_CELLS),the RTL,simulate_bench)

# the zero detect at D1 tied low, so a frame of length zero is checked and translated again
ZL_DETECT_SED = "s/^\( *assign zero_length = \).*;$$/\11'b0;/"
ZL_DETECT_LINE = "^ *assign zero_length = 1'b0;$$"
ZL_DETECT_FAILURE = BENCH FAIL .*completed \(KEY_MISS\|PD_ERR\|RIGHTS_ERR\|BOUNDS_ERR\|XLT_FAIL\)

$(ZL_DIR)/broken_detect/rpe_decide.sv: rtl/rpe_decide.sv
	$(call zl_damage,$<,$@,ZL_DETECT_SED,ZL_DETECT_LINE)

zero-length-fails: $(ZL_DIR)/broken_detect/rpe_decide.sv | zero-length
	@! ( $(call zl_run,$(ZL_DIR)/broken_detect/run,$(patsubst $(CURDIR)/rtl/rpe_decide.sv,$<,$(ZL_RTL)) $(ZL_TB) $(ZL_CELLS),the RTL without the zero detect,simulate_bench) )
	grep -q '$(ZL_DETECT_FAILURE)' $(ZL_DIR)/broken_detect/run/simulator.log

zero-length-synth: $(NETLIST) $(ZL_DIR)/cells/stamp
	@$(call zl_run,$(ZL_DIR)/synth,$(abspath $(NETLIST)) $(ZL_TB) $(ZL_DIR)/cells/*.v,the synthesized netlist,simulate_netlist_bench)

zero-length-final: $(FLOW_DIR)/6_final.odb $(ZL_DIR)/cells/stamp
	@$(call zl_run,$(ZL_DIR)/final,$(abspath $(FLOW_DIR)/6_final.v) $(ZL_TB) $(ZL_DIR)/cells/*.v,the final netlist,simulate_netlist_bench)

# design review Z3 and Z4: a host reset swept across a frame of length zero (zero_reset), and STATUS
# read while one waits behind another queue pair of its parking list (zero_status)
ZL_RULES = reset status

.PHONY: $(ZL_RULES:%=zero-%) $(ZL_RULES:%=zero-%-fails)
unit: $(ZL_RULES:%=zero-%) $(ZL_RULES:%=zero-%-fails)

# run folder, RTL files, run name and label; a run passes only if it loaded the case and ends in BENCH
# PASS
define zl_rule_run
test -s tests/cases/$(3)_prog.hex || { echo "$(3): no case files in tests/cases"; exit 2; }; \
rm -rf $(1) && mkdir -p $(1)/tests && ln -s $(CURDIR)/tests/cases $(1)/tests/cases && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) rpe_tb 1ns/1ps $(2) $(ZL_TB) $(ZL_CELLS) +test=$(3) \
  || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && grep -q '^test $(3), .* [1-9][0-9]* frames' $(1)/simulator.log \
  && grep -q '^BENCH PASS' $(1)/simulator.log && ! grep -q 'BENCH FAIL' $(1)/simulator.log; then \
  echo "$(3) on $(4): pass ($$seconds s)"; \
else \
  echo "$(3) on $(4): FAIL ($$seconds s, simulator status $$status, see $(1)/simulator.log)"; \
  grep 'BENCH FAIL' $(1)/simulator.log | head -3; \
  false; \
fi
endef

$(ZL_RULES:%=zero-%): zero-%:
	@$(call zl_rule_run,$(ZL_DIR)/$*,$(ZL_RTL),zero_$*,the RTL)

# Z3: a host reset aborts every busy context with writes, even one whose frame has nothing left to
# write, so a frame of length zero placed behind an open frame of its queue pair ends ABORTED
ZL_RESET_SED = "s/^\( *&& (\)\(bursts\[ctx\] != '0 || rest\[ctx\] || passes\[ctx\] != '0);\)$$/\11'b1 || \2/"
ZL_RESET_LINE = "^ *&& (1'b1 || bursts\[ctx\] != '0 || rest\[ctx\] || passes\[ctx\] != '0);$$"

$(ZL_DIR)/broken_reset/rpe_ctx_file.sv: rtl/rpe_ctx_file.sv
	$(call zl_damage,$<,$@,ZL_RESET_SED,ZL_RESET_LINE)

zero-reset-fails: $(ZL_DIR)/broken_reset/rpe_ctx_file.sv | zero-reset
	@! ( $(call zl_rule_run,$(ZL_DIR)/broken_reset/run,$(patsubst $(CURDIR)/rtl/rpe_ctx_file.sv,$<,$(ZL_RTL)),zero_reset,the RTL that aborts placed frames) )
	grep -q 'BENCH FAIL .*completed ABORTED, expected mask 00000001' $(ZL_DIR)/broken_reset/run/simulator.log

# Z4: a frame of length zero passes the parking filter, so it does not wait behind the record of its
# list and STATUS counts one record too few
ZL_STATUS_SED = "s/^\( *if (\)\(filter_busy\)\( || !free_valid) begin\)$$/\1(\2 \&\& d2_length != '0)\3/"
ZL_STATUS_LINE = "^ *if ((filter_busy && d2_length != '0) || !free_valid) begin$$"

$(ZL_DIR)/broken_status/rpe_decide.sv: rtl/rpe_decide.sv
	$(call zl_damage,$<,$@,ZL_STATUS_SED,ZL_STATUS_LINE)

zero-status-fails: $(ZL_DIR)/broken_status/rpe_decide.sv | zero-status
	@! ( $(call zl_rule_run,$(ZL_DIR)/broken_status/run,$(patsubst $(CURDIR)/rtl/rpe_decide.sv,$<,$(ZL_RTL)),zero_status,the RTL whose filter lets frames of length zero pass) )
	grep -q 'BENCH FAIL .*register 00000008 reads 0000..00, expected 00000300' $(ZL_DIR)/broken_status/run/simulator.log
