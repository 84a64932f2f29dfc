# directed run of the kept answer's page size: replays that miss the translation cache take the kept
# copy of a 2 MB answer and of a 4 KB answer whose address has bit 63 set. Beside it runs a copy of the
# miss handler that keeps bit 51 of the answer as the page size, which must fail it. The run and damage
# macros are the meeting cases' (tests/meet.mk).
KEPT_SIZE_DIR = $(abspath $(BUILD))/kept_size

.PHONY: kept-size kept-size-fails
unit: kept-size kept-size-fails

kept-size:
	@$(call meet_run,$(KEPT_SIZE_DIR)/run,$(CURDIR)/tests/cases,$(MEET_RTL),kept_size,the RTL)

KEPT_SIZE_SED = 's/^\( *slot_size\[response_tag\] <= response_data\[\)52\(\];\)$$/\151\2/'
KEPT_SIZE_LINE = '^ *slot_size\[response_tag\] <= response_data\[51\];$$'

$(KEPT_SIZE_DIR)/broken/rpe_miss.sv: rtl/rpe_miss.sv
	$(call meet_damage,$<,$@,KEPT_SIZE_SED,KEPT_SIZE_LINE)

# each of the two answers must send a burst to an address of no frame
kept-size-fails: $(KEPT_SIZE_DIR)/broken/rpe_miss.sv | kept-size
	$(call meet_fails,$(KEPT_SIZE_DIR)/broken/run,$<,kept_size,the RTL that keeps bit 51 as the page size,BENCH FAIL .*burst at 00000040[0-9a-f]* belongs to no frame)
	grep -q 'BENCH FAIL .*burst at 80000051[0-9a-f]* belongs to no frame' $(KEPT_SIZE_DIR)/broken/run/simulator.log
