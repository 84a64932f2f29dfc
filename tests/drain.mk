# directed runs of the drain rule, the stray count and M10 at the ports of rpe, each a sweep of the
# answer's timing over a window of rx_clk cycles with a clean reset at every point. DRAIN_RTL can be
# set to the RTL with one file taken from a damaged or mended copy.
DRAIN_DIR = $(abspath $(BUILD))/drain
DRAIN_CASES = ack-idle ack-rx ack-reg stray fresh shared
DRAIN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
DRAIN_RTL = $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
DRAIN_BENCH = $(abspath $(wildcard models/*.sv)) $(DRAIN_CELLS) $(abspath tb/rpe_tb_pkg.sv tb/rpe_tb_rules.sv \
  tests/drain/rpe_drain_tb.sv)

.PHONY: drain $(DRAIN_CASES:%=drain-%)
unit: drain
drain: $(DRAIN_CASES:%=drain-%)

# run folder, test name and RTL files; a run passes only if it swept every point and ends in BENCH PASS
define drain_run
rm -rf $(1) && mkdir -p $(1) && \
start=$$(date +%s) && status=0 && tools/simulate_bench.sh $(1) rpe_drain_tb 1ns/1ps $(3) $(DRAIN_BENCH) \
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
	@$(call drain_run,$(DRAIN_DIR)/$*,$(subst -,_,$*),$(DRAIN_RTL))

# each run beside a copy of the miss handler with its mend undone, which must fail it
DRAIN_MISS = $(CURDIR)/rtl/rpe_miss.sv

# the snapshot keeps a tag whose answer is taken in the marking cycle
DRAIN_SNAPSHOT_SED = 's/^\( *drain_mask <= \)(outstanding & ~tag_answered)\( | tag_requested;\)$$/\1outstanding\2/'
DRAIN_SNAPSHOT_LINE = '^ *drain_mask <= outstanding | tag_requested;$$'
# a slot's request is loaded while its only waiter leaves the replay
DRAIN_LEAVING_SED = 's/^\( *&& \)!slot_leaving\[slot\] && \(!twin_open\[slot\]) begin\)$$/\1\2/'
DRAIN_LEAVING_LINE = '^ *&& !twin_open\[slot\]) begin$$'
# a slot asked again after a stale answer ignores a fresh request of its twin
DRAIN_TWIN_SED = 's/^\( *&& !slot_leaving\[slot\]\) && !twin_open\[slot\]\() begin\)$$/\1\2/'
DRAIN_TWIN_LINE = '^ *&& !slot_leaving\[slot\]) begin$$'

define drain_damage
mkdir -p $(dir $(2))
sed $($(3)) $(1) > $(2)
grep -q $($(4)) $(2) && test $$(diff $(1) $(2) | grep -c '^[<>]') -eq 2 \
  || { echo "$(2): the line to damage is not found in $(1)"; rm -f $(2); exit 2; }
endef

# sign-off's mutant 23: the examiner matches free or stale slots of the page instead of open ones
DRAIN_SHARED_SED = 's/^\( *if (\)\(slot_state\[slot\] != SLOT_FREE && !slot_stale\[slot\]\)\( && examine_same\[slot\]) begin\)$$/\1!(\2)\3/'
DRAIN_SHARED_LINE = '^ *if (!(slot_state\[slot\] != SLOT_FREE && !slot_stale\[slot\]) && examine_same\[slot\]) begin$$'

$(DRAIN_DIR)/broken_shared/rpe_miss.sv: rtl/rpe_miss.sv
	$(call drain_damage,$<,$@,DRAIN_SHARED_SED,DRAIN_SHARED_LINE)

$(DRAIN_DIR)/broken_snapshot/rpe_miss.sv: rtl/rpe_miss.sv
	$(call drain_damage,$<,$@,DRAIN_SNAPSHOT_SED,DRAIN_SNAPSHOT_LINE)

$(DRAIN_DIR)/broken_leaving/rpe_miss.sv: rtl/rpe_miss.sv
	$(call drain_damage,$<,$@,DRAIN_LEAVING_SED,DRAIN_LEAVING_LINE)

$(DRAIN_DIR)/broken_twin/rpe_miss.sv: rtl/rpe_miss.sv
	$(call drain_damage,$<,$@,DRAIN_TWIN_SED,DRAIN_TWIN_LINE)

# run folder, test name, damaged copy and the failure that the run must report
define drain_fails
@! ( $(call drain_run,$(1),$(2),$(patsubst $(DRAIN_MISS),$(3),$(DRAIN_RTL))) )
grep -q 'BENCH FAIL .*$(4)' $(1)/simulator.log
endef

.PHONY: drain-fails $(DRAIN_CASES:%=drain-%-fails)
unit: drain-fails
drain-fails: $(DRAIN_CASES:%=drain-%-fails)

drain-ack-idle-fails: $(DRAIN_DIR)/broken_snapshot/rpe_miss.sv | drain-ack-idle
	$(call drain_fails,$(DRAIN_DIR)/broken_snapshot/ack_idle,ack_idle,$<,not acknowledged)

drain-ack-rx-fails: $(DRAIN_DIR)/broken_snapshot/rpe_miss.sv | drain-ack-rx
	$(call drain_fails,$(DRAIN_DIR)/broken_snapshot/ack_rx,ack_rx,$<,not acknowledged)

drain-ack-reg-fails: $(DRAIN_DIR)/broken_snapshot/rpe_miss.sv | drain-ack-reg
	$(call drain_fails,$(DRAIN_DIR)/broken_snapshot/ack_reg,ack_reg,$<,not acknowledged)

drain-stray-fails: $(DRAIN_DIR)/broken_leaving/rpe_miss.sv | drain-stray
	$(call drain_fails,$(DRAIN_DIR)/broken_leaving/stray,stray,$<,stray_rsp reads [1-9])

drain-fresh-fails: $(DRAIN_DIR)/broken_twin/rpe_miss.sv | drain-fresh
	$(call drain_fails,$(DRAIN_DIR)/broken_twin/fresh,fresh,$<,second request for page)

drain-shared-fails: $(DRAIN_DIR)/broken_shared/rpe_miss.sv | drain-shared
	$(call drain_fails,$(DRAIN_DIR)/broken_shared/shared,shared,$<,not completed within 1000 cycles while eight lists wait)
