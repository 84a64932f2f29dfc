# release 1.3: a metal-only change on the frozen design of release 1.2. The RTL, testbench and scripts
# of the repository stay those of release 1.2, so that make builds its database again; the change to
# the RTL, the testbench and the reference model is a patch that make applies to a copy, and the
# layout change is a script on the frozen design's routed database.
ECO_DIR = $(abspath $(BUILD))/eco
ECO_SOURCE = $(ECO_DIR)/source
# the RTL's change, and the testbench's and reference model's, each in a patch of its own
ECO_PATCHES = eco/zero_length_rtl.patch eco/zero_length.patch
ECO_FLOW_DIR = $(ECO_DIR)/flow
# the final DEF of release 1.2 (run r13), which the database must reproduce before it is changed
ECO_BASE_SHA = 9dfb935b8d9cc4b16eccb89fd33c375c9eed033e34ef0bf5a0959037b014fc76
ECO_COPIED = design.json $(RTL) $(wildcard tb/*.sv) $(wildcard models/*.sv) $(wildcard model/*.py) \
  $(wildcard tests/cases/*.hex)
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: eco-source eco-synth eco-layout

# the patched copy, with its cases generated again by its own reference model
eco-source: $(ECO_SOURCE)/stamp

$(ECO_SOURCE)/stamp: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	tar -c $(ECO_COPIED) | tar -x -C $(ECO_SOURCE)
	for file in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$file || exit 1; done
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

# the change's own database, its stream and its chains: no flop is added, so the chains are release
# 1.2's, and the scan run checks them on the changed netlist
$(ECO_FLOW_DIR)/6_final.v $(ECO_FLOW_DIR)/6_final.def: $(ECO_FLOW_DIR)/6_final.odb ;

$(ECO_FLOW_DIR)/chains.tsv: $(ECO_FLOW_DIR)/6_final.odb $(FLOW_DIR)/chains.tsv
	cp $(FLOW_DIR)/chains.tsv $@

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_FLOW_DIR)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --black-box 'fake.*' --out $@ > $(ECO_FLOW_DIR)/6_final_gds.log 2>&1
	tail -n 1 $(ECO_FLOW_DIR)/6_final_gds.log

# a copy with first_hit's own hold path moved to the change's net, netlist only, for the proof to reject
$(ECO_DIR)/damaged/6_final.v: $(FLOW_DIR)/6_final.odb flow/eco.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.odb $(@D)/eco_base.odb
	ECO_BREAK=hold_path FLOW_DIR=$(@D) $(call RUN_LAYOUT,flow/eco.tcl) > $(@D)/6_final.log 2>&1

.PHONY: eco-route-check eco-route-check-fails eco-equivalence eco-equivalence-frozen-fails eco-equivalence-hold-fails \
  eco-check-clocks eco-netlist-checks eco-gds eco-picture

eco-gds: $(ECO_FLOW_DIR)/6_final.gds

# routed timing in every scene, router markers and untimed ends of the changed layout
$(ECO_FLOW_DIR)/6_final_timing.tsv: $(ECO_FLOW_DIR)/6_final.odb flow/route_report.tcl flow/budgets.tcl $(FLOW_COMMON)
	STAGE=6_final FLOW_DIR=$(ECO_FLOW_DIR) $(call RUN_LAYOUT,flow/route_report.tcl) > $(ECO_FLOW_DIR)/route_report.log 2>&1

ECO_UNTIMED = $(foreach mode,func capture shift,$(ECO_FLOW_DIR)/6_final_unconstrained_$(mode).txt)

eco-route-check: $(ECO_FLOW_DIR)/6_final_timing.tsv
	python3 scripts/check_route.py --timing $< --drc $(ECO_FLOW_DIR)/6_final_drc.rpt --untimed $(ECO_UNTIMED) \
	  --unused $(ECO_FLOW_DIR)/6_final_unused_inputs.txt

eco-route-check-fails: $(ECO_FLOW_DIR)/6_final_timing.tsv | eco-route-check
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$3 = -1.0; $$5 = 1 } { print }' $< > $(ECO_FLOW_DIR)/6_final_timing_broken.tsv
	! python3 scripts/check_route.py --timing $(ECO_FLOW_DIR)/6_final_timing_broken.tsv \
	  --drc $(ECO_FLOW_DIR)/6_final_drc.rpt --untimed $(ECO_UNTIMED) --unused $(ECO_FLOW_DIR)/6_final_unused_inputs.txt \
	  --pending /dev/null

# the changed netlist against the patched RTL, in two proofs: the patched RTL against its own
# synthesized netlist, and that netlist against the changed final netlist register by register, since
# both keep the RTL's register names. A direct proof ends undecided, because the synthesis stages
# that guide it lead from the patched RTL to a netlist other than the frozen one. Against release
# 1.2's RTL, and with first_hit's hold path moved, the proof must find a difference (exit 1), not
# merely give up.
eco-equivalence: $(ECO_FLOW_DIR)/6_final.v $(ECO_DIR)/synth/rpe.v
	$(call RUN_EQUIVALENCE_WITH,eco_synth,$(ECO_DIR)/synth/rpe.v,$(ECO_DIR)/synth/stages,$(ECO_RTL))
	$(call RUN_EQUIVALENCE_PAIRED,eco_final,$(realpath $(ECO_FLOW_DIR))/6_final.v,$(ECO_DIR)/synth/stages,$(ECO_DIR)/synth/rpe.v)

eco-equivalence-frozen-fails: $(ECO_FLOW_DIR)/6_final.v | eco-equivalence
	status=0; $(call RUN_EQUIVALENCE_WITH,eco_frozen,$(realpath $(ECO_FLOW_DIR))/6_final.v,$(SYNTH_DIR)/stages,$(abspath $(RTL))) \
	  > $(ECO_DIR)/equivalence_frozen.log 2>&1 || status=$$?; \
	tail -n 1 $(ECO_DIR)/equivalence_frozen.log; \
	test $$status -eq 1 || { echo "eco: the changed netlist against release 1.2's RTL ended $$status, not 1"; exit 1; }

eco-equivalence-hold-fails: $(ECO_DIR)/damaged/6_final.v $(ECO_DIR)/synth/rpe.v | eco-equivalence
	status=0; $(call RUN_EQUIVALENCE_PAIRED,eco_damaged,$(realpath $(ECO_DIR))/damaged/6_final.v,$(ECO_DIR)/synth/stages,$(ECO_DIR)/synth/rpe.v) \
	  > $(ECO_DIR)/equivalence_damaged.log 2>&1 || status=$$?; \
	tail -n 1 $(ECO_DIR)/equivalence_damaged.log; \
	test $$status -eq 1 || { echo "eco: the netlist with the hold path moved ended $$status, not 1"; exit 1; }

# clock trees of the changed layout, every mode and corner, and the checks of release 1.2
ECO_CLOCK_DIR = $(ECO_DIR)/clockcheck
ECO_CLOCK_REPORTS = $(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(ECO_CLOCK_DIR)/$(mode)_$(corner).tsv))

$(ECO_CLOCK_REPORTS): $(ECO_CLOCK_DIR)/%.tsv: $(ECO_FLOW_DIR)/6_final.odb flow/clock_report.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	DATABASE=$(ECO_FLOW_DIR)/6_final.odb MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CLOCK_REPORT=$@ \
	  $(call RUN_LAYOUT,flow/clock_report.tcl) > $(@:.tsv=.log) 2>&1

eco-check-clocks: $(ECO_CLOCK_REPORTS)
	python3 scripts/check_clocks.py $(ECO_CLOCK_DIR)

# scan shift, reset and the clock controllers on the changed netlist, each beside its damaged twin
eco-netlist-checks: $(ECO_FLOW_DIR)/6_final.v $(ECO_FLOW_DIR)/chains.tsv
	$(MAKE) scan-shift scan-shift-fails reset-x reset-x-fails occ-netlist occ-netlist-fails \
	  SIM_NETLIST=$(abspath $(ECO_FLOW_DIR))/6_final.v

# the changed layout's floorplan with the spare cells in use marked
eco-picture: $(ECO_FLOW_DIR)/6_final.odb scripts/floorplan_picture.py
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(ECO_FLOW_DIR)/6_final.def \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) --used $(ECO_FLOW_DIR)/6_final_spares.txt --out doc/layout_eco.png
