# release 1.3: a metal-only change on the frozen design of release 1.2. The RTL, testbench and scripts
# of the repository stay those of release 1.2, so that make builds its database again; the change to
# the RTL, the testbench and the reference model is a patch that make applies to a copy, and the
# layout change is a script on the frozen design's routed database.
ECO_DIR = $(abspath $(BUILD))/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCH = eco/zero_length.patch
ECO_FLOW_DIR = $(ECO_DIR)/flow
# the final DEF of release 1.2 (run r13), which the database must reproduce before it is changed
ECO_BASE_SHA = 9dfb935b8d9cc4b16eccb89fd33c375c9eed033e34ef0bf5a0959037b014fc76
ECO_COPIED = design.json $(RTL) $(wildcard tb/*.sv) $(wildcard models/*.sv) $(wildcard model/*.py) \
  $(wildcard tests/cases/*.hex)
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: eco-source eco-synth eco-layout

# the patched copy, with its cases generated again by its own reference model
eco-source: $(ECO_SOURCE)/stamp

$(ECO_SOURCE)/stamp: $(ECO_PATCH) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	tar -c $(ECO_COPIED) | tar -x -C $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 model/gen_cases.py
	touch $@

# the patched RTL synthesized, for the equivalence of the changed netlist
eco-synth: $(ECO_DIR)/synth/rpe.v

$(ECO_DIR)/synth/rpe.v: $(ECO_SOURCE)/stamp $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(@D)
	$(call RUN_SYNTHESIS,$(@D),constraints/func.sdc,$(ECO_RTL)) > $(@D)/synth.log 2>&1

# the change on the frozen design's routed database, which must be release 1.2's to the byte
eco-layout: $(ECO_FLOW_DIR)/6_final.odb

$(ECO_FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.odb flow/eco.tcl $(FLOW_COMMON)
	found=$$(sha256sum $(FLOW_DIR)/6_final.def | cut -d' ' -f1); \
	test "$$found" = $(ECO_BASE_SHA) \
	  || { echo "eco: the frozen design's final DEF is $$found, release 1.2's is $(ECO_BASE_SHA)"; exit 1; }
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.odb $(@D)/eco_base.odb
	FLOW_DIR=$(@D) $(call RUN_LAYOUT,flow/eco.tcl) > $(@D)/6_final.log 2>&1
