# directed runs of the meeting cases M3, M8, M12, M18 and M24, each beside a run on a damaged copy of one
# RTL line or of its expected image that must fail it; sign-off takes twelve bench runs at most, so
# these run here
MEET_DIR = $(abspath $(BUILD))/meet
MEET_CASES = remainder kept overlap power host
MEET_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
MEET_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
MEET_BENCH = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")) \
  $(abspath $(wildcard models/*.sv)) $(MEET_CELLS)

# the RTL with one file taken from a damaged copy
meet_rtl = $(patsubst $(CURDIR)/rtl/$(notdir $(1)),$(1),$(MEET_RTL))

.PHONY: meet meet-fails $(MEET_CASES:%=meet-%) $(MEET_CASES:%=meet-%-fails)
unit: meet meet-fails
meet: $(MEET_CASES:%=meet-%)
meet-fails: $(MEET_CASES:%=meet-%-fails)

# run folder, case folder, RTL files, run name and label; a run passes only if it loaded the case and
# ends in BENCH PASS
define meet_run
test -s $(2)/$(4)_prog.hex || { echo "$(4): no case files in $(2)"; exit 2; }; \
rm -rf $(1) && mkdir -p $(1)/tests && ln -s $(2) $(1)/tests/cases && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) rpe_tb 1ns/1ps $(3) $(MEET_BENCH) \
  +test=$(4) || status=$$?; \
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

$(MEET_CASES:%=meet-%): meet-%:
	@$(call meet_run,$(MEET_DIR)/$*,$(CURDIR)/tests/cases,$(MEET_RTL),meet_$*,the RTL)

# run folder, damaged file, run name, label and the failure that the run must report
define meet_fails
@! ( $(call meet_run,$(1),$(CURDIR)/tests/cases,$(call meet_rtl,$(2)),$(3),$(4)) )
grep -q '$(5)' $(1)/simulator.log
endef

# file, its copy, and the names of the sed expression and of the line that it must leave, with their
# quotes; exactly one line may change
define meet_damage
mkdir -p $(dir $(2))
sed $($(3)) $(1) > $(2)
grep -q $($(4)) $(2) && test $$(diff $(1) $(2) | grep -c '^[<>]') -eq 2 \
  || { echo "$(2): the line to damage is not found in $(1)"; rm -f $(2); exit 2; }
endef

# M3: contexts with a parked remainder are left out of the drain
MEET_REMAINDER_SED = 's/^\( *drain <= busy & ~free_now\);$$/\1 \& ~rest;/'
MEET_REMAINDER_LINE = '^ *drain <= busy & ~free_now & ~rest;$$'

$(MEET_DIR)/broken_remainder/rpe_ctx_file.sv: rtl/rpe_ctx_file.sv
	$(call meet_damage,$<,$@,MEET_REMAINDER_SED,MEET_REMAINDER_LINE)

meet-remainder-fails: $(MEET_DIR)/broken_remainder/rpe_ctx_file.sv | meet-remainder
	$(call meet_fails,$(MEET_DIR)/broken_remainder/run,$<,meet_remainder,the RTL without the remainder in the drain,BENCH FAIL .*lands in memory revoked)

# M8: an invalidation leaves kept answers in place
MEET_KEPT_SED = "s/^\( *if (inv_match\[slot\] && slot_state\[slot\] == SLOT_ANSWERED\)) begin$$/\1 \&\& 1'b0) begin/"
MEET_KEPT_LINE = "^ *if (inv_match\[slot\] && slot_state\[slot\] == SLOT_ANSWERED && 1'b0) begin$$"

$(MEET_DIR)/broken_kept/rpe_miss.sv: rtl/rpe_miss.sv
	$(call meet_damage,$<,$@,MEET_KEPT_SED,MEET_KEPT_LINE)

meet-kept-fails: $(MEET_DIR)/broken_kept/rpe_miss.sv | meet-kept
	$(call meet_fails,$(MEET_DIR)/broken_kept/run,$<,meet_kept,the RTL that keeps answers across an invalidation,BENCH FAIL .*answered before the command at .* was not asked for again)
	grep -q 'BENCH FAIL .*completed XLT_FAIL. expected mask' $(MEET_DIR)/broken_kept/run/simulator.log

# M12: the expected image holds only the later frame's bytes, as for one queue pair. The first frame of
# the third pair (frame 13) lies inside the second and is answered late, so its bytes land last.
MEET_OVERLAP_FRAME = 000d

meet-overlap-fails: | meet-overlap
	rm -rf $(MEET_DIR)/broken_overlap/cases
	mkdir -p $(MEET_DIR)/broken_overlap/cases
	cp tests/cases/meet_overlap_* $(MEET_DIR)/broken_overlap/cases/
	grep -v '^02$(MEET_OVERLAP_FRAME)' tests/cases/meet_overlap_mem.hex > $(MEET_DIR)/broken_overlap/cases/meet_overlap_mem.hex
	! cmp -s tests/cases/meet_overlap_mem.hex $(MEET_DIR)/broken_overlap/cases/meet_overlap_mem.hex
	@! ( $(call meet_run,$(MEET_DIR)/broken_overlap/run,$(MEET_DIR)/broken_overlap/cases,$(MEET_RTL),meet_overlap,the image of one queue pair) )
	grep -q 'BENCH FAIL .*which no frame may write there' $(MEET_DIR)/broken_overlap/run/simulator.log

# M18: outstanding tags, and a request offered at the port, are cleared by a reset only while they are
# unknown, at power-on
MEET_POWER_SED = 's/^\( *if (rst && reg_rst_r\)) begin$$/\1 \&\& $$isunknown(outstanding)) begin/'
MEET_POWER_LINE = '^ *if (rst && reg_rst_r && $$isunknown(outstanding)) begin$$'
MEET_OFFER_SED = "s/^\(      xlt_req_valid <= \)1'b0;$$/\1\$$isunknown(xlt_req_valid) ? 1'b0 : xlt_req_valid;/"
MEET_OFFER_LINE = "^      xlt_req_valid <= .isunknown(xlt_req_valid) ? 1'b0 : xlt_req_valid;$$"

$(MEET_DIR)/broken_power/rpe_miss.sv: rtl/rpe_miss.sv
	$(call meet_damage,$<,$@,MEET_POWER_SED,MEET_POWER_LINE)

$(MEET_DIR)/broken_offer/rpe_miss.sv: rtl/rpe_miss.sv
	$(call meet_damage,$<,$@,MEET_OFFER_SED,MEET_OFFER_LINE)

meet-power-fails: $(MEET_DIR)/broken_power/rpe_miss.sv $(MEET_DIR)/broken_offer/rpe_miss.sv | meet-power
	$(call meet_fails,$(MEET_DIR)/broken_power/run,$(MEET_DIR)/broken_power/rpe_miss.sv,meet_power,the RTL that keeps tags at a power-on reset,BENCH FAIL .*watchdog: test meet_power)
	$(call meet_fails,$(MEET_DIR)/broken_offer/run,$(MEET_DIR)/broken_offer/rpe_miss.sv,meet_power,the RTL that keeps an offered request at a reset,BENCH FAIL .*queue pair 0014f0 asked for page)

# M24: the command waits for the host reset to end, and a command with no drain at all
MEET_HOST_SED = "s/^\( *if (drain == '0 && request_drained && !old_open\)) begin$$/\1 \&\& !host_hold) begin/"
MEET_HOST_LINE = "^ *if (drain == '0 && request_drained && !old_open && !host_hold) begin$$"
MEET_DRAIN_SED = "s/^\( *drain <= \)busy & ~free_now;$$/\1'0;/"
MEET_DRAIN_LINE = "^ *drain <= '0;$$"

$(MEET_DIR)/broken_host/rpe_ctx_file.sv: rtl/rpe_ctx_file.sv
	$(call meet_damage,$<,$@,MEET_HOST_SED,MEET_HOST_LINE)

$(MEET_DIR)/broken_drain/rpe_ctx_file.sv: rtl/rpe_ctx_file.sv
	$(call meet_damage,$<,$@,MEET_DRAIN_SED,MEET_DRAIN_LINE)

meet-host-fails: $(MEET_DIR)/broken_host/rpe_ctx_file.sv $(MEET_DIR)/broken_drain/rpe_ctx_file.sv | meet-host
	$(call meet_fails,$(MEET_DIR)/broken_host/run,$(MEET_DIR)/broken_host/rpe_ctx_file.sv,meet_host,the RTL that holds commands in a host reset,BENCH FAIL .*after host_rst_n rose)
	$(call meet_fails,$(MEET_DIR)/broken_drain/run,$(MEET_DIR)/broken_drain/rpe_ctx_file.sv,meet_host,the RTL without a drain,BENCH FAIL .*before frame [0-9]*. accepted before its request. ended)
