# hand-off views of the final layout, each written in a session of its own
VIEWS := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture
VIEW_COPIES := $(addprefix $(VIEWS)/rpe.,odb def gds v)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rpe_$(corner).lib)
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/rpe_$(mode).sdc)
VIEW_PINS := $(VIEWS)/rpe_pins.csv $(VIEWS)/rpe_pins.rst
VIEW_ENDPOINTS := $(VIEWS)/rpe_endpoints.txt $(VIEWS)/rpe_endpoints.tsv

# one parasitics file for each model of the extraction rules
EXTRACTION_RULES := $(PLATFORM)/rcx_patterns.rules
EXTRACTION_MODELS := $(shell awk '$$1 == "DensityModel" { print $$2 }' $(EXTRACTION_RULES) 2> /dev/null)
VIEW_PARASITICS := $(foreach model,$(EXTRACTION_MODELS),$(VIEWS)/rpe_rc$(model).spef)

VIEW_SESSION := $(FLOW_DIR)/6_final.odb flow/settings.tcl flow/setup.tcl

.PHONY: views views-check views-check-fails

views: $(VIEW_COPIES) $(VIEW_LIBERTY) $(VIEW_CONSTRAINTS) $(VIEWS)/rpe.lef $(VIEW_PARASITICS) $(VIEW_PINS) \
  $(VIEW_ENDPOINTS)
	@test -n "$(EXTRACTION_MODELS)" || { echo "views: no model in $(EXTRACTION_RULES)"; exit 1; }

$(foreach corner,$(VIEW_CORNERS),$(STAMPS)/view_$(corner).hash): $(VIEW_SESSION) $(CONSTRAINTS) flow/timing_view.tcl flow/budgets.tcl
$(foreach model,$(EXTRACTION_MODELS),$(STAMPS)/view_rc$(model).hash): $(VIEW_SESSION) $(EXTRACTION_RULES) \
  flow/views_spef.tcl
$(STAMPS)/view_sdc.hash: $(VIEW_SESSION) $(CONSTRAINTS) flow/views.tcl flow/budgets.tcl
$(STAMPS)/view_pins.hash: $(VIEW_SESSION) flow/pin_order.tcl
$(STAMPS)/view_endpoints.hash: $(VIEW_SESSION) $(CONSTRAINTS) flow/endpoints.tcl scripts/endpoints.py

# database, DEF, GDS and netlist as the final stage left them
$(VIEW_COPIES): $(VIEWS)/rpe.%: $(FLOW_DIR)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# timing models, one corner loaded in each session
$(VIEWS)/rpe_%.lib: $(STAMPS)/view_%.hash
	VIEW_CORNER=$* $(call RUN_LAYOUT,flow/timing_view.tcl) > $(FLOW_DIR)/view_$*.log 2>&1

$(VIEWS)/rpe_rc%.spef: $(STAMPS)/view_rc%.hash
	EXTRACTION_MODEL=$* $(call RUN_LAYOUT,flow/views_spef.tcl) > $(FLOW_DIR)/view_rc$*.log 2>&1

# constraints of every mode, timed as the flow times them, and the abstract
$(VIEW_CONSTRAINTS) $(VIEWS)/rpe.lef &: $(STAMPS)/view_sdc.hash
	$(call RUN_LAYOUT,flow/views.tcl) > $(FLOW_DIR)/view_sdc.log 2>&1

$(VIEW_PINS) &: $(STAMPS)/view_pins.hash
	$(call RUN_LAYOUT,flow/pin_order.tcl) > $(FLOW_DIR)/view_pins.log 2>&1
	cat $(VIEWS)/rpe_pins.rst

$(VIEW_ENDPOINTS) &: $(STAMPS)/view_endpoints.hash
	python3 scripts/endpoints.py --db $(FLOW_DIR)/6_final.odb --out $(BUILD)/endpoints \
	  --view $(VIEWS)/rpe_endpoints > $(FLOW_DIR)/view_endpoints.log 2>&1 || { tail -n 5 $(FLOW_DIR)/view_endpoints.log; exit 1; }
	head -n 12 $(VIEWS)/rpe_endpoints.txt

# every view read back against the final netlist, and the same check on damaged copies
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS) --flow $(FLOW_DIR) --out $(BUILD)/viewcheck

views-check: views
	$(CHECK_VIEWS)

views-check-fails: views | views-check
	$(CHECK_VIEWS) --break > $(BUILD)/viewcheck_broken.log 2>&1; status=$$?; cat $(BUILD)/viewcheck_broken.log; \
	  test $$status -eq 1
	grep -q '^FAIL LEF: direction of 1 pins' $(BUILD)/viewcheck_broken.log
	grep -q '^FAIL LEF: missing 1 ports' $(BUILD)/viewcheck_broken.log
	grep -q '^FAIL LEF: M7 obstruction covers 52 reserved tracks' $(BUILD)/viewcheck_broken.log
	grep -q '^FAIL Liberty SS: missing 1 ports' $(BUILD)/viewcheck_broken.log
	grep -q '^FAIL Liberty FF: nom_voltage 0.7,' $(BUILD)/viewcheck_broken.log
	grep -q '^FAIL SDC func: sources 1 files' $(BUILD)/viewcheck_broken.log
	grep -q '^FAIL SDC capture at SS: [1-9]' $(BUILD)/viewcheck_broken.log
