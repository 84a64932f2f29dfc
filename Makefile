BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS)

.DEFAULT_GOAL := all

-include model/model.mk
include tools/tools.mk

NETLIST := $(SYNTH_DIR)/rpe.v
export FLOW_DIR NETLIST SYNTH_DIR

.PHONY: all synth floorplan place reports picture check-floorplan check-floorplan-fails early equivalence equivalence-layout unit ci ci-function ci-layout clean FORCE
.DELETE_ON_ERROR:

all: place reports check-floorplan

# stamps hold the hash of each stage's inputs and change only with their content
$(STAMPS)/%.hash: FORCE
	@python3 scripts/stamp.py $@ $(filter-out FORCE,$^)

$(STAMPS)/synth.hash: $(RTL) $(CONSTRAINTS) tools/synth.tcl
$(STAMPS)/floorplan.hash: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/grid.tcl
$(STAMPS)/scan_swap.hash: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
$(STAMPS)/global.hash: $(FLOW_DIR)/2_1_scan.odb $(FLOW_COMMON) flow/global.tcl
$(STAMPS)/scan_stitch.hash: $(FLOW_DIR)/2_2_global.odb $(FLOW_COMMON) flow/domains.tcl flow/scan_stitch.tcl
$(STAMPS)/place.hash: $(FLOW_DIR)/2_3_stitched.odb $(FLOW_COMMON) flow/domains.tcl flow/place.tcl flow/check_layout.tcl
$(STAMPS)/reports.hash: $(FLOW_DIR)/3_place.odb $(FLOW_COMMON) flow/report.tcl

# synthesis
synth: $(SYNTH_DIR)/report.txt

$(NETLIST): $(STAMPS)/synth.hash
	mkdir -p $(SYNTH_DIR)
	$(call RUN_SYNTHESIS,$(SYNTH_DIR),constraints/func.sdc,$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1

$(SYNTH_DIR)/report.txt: $(NETLIST) flow/synth_report.tcl flow/domains.tcl
	$(call RUN_LAYOUT,flow/synth_report.tcl) > $(SYNTH_DIR)/report.log 2>&1
	cat $@

# layout
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.hash
	mkdir -p $(FLOW_DIR)
	$(call RUN_LAYOUT,flow/floorplan.tcl) > $(FLOW_DIR)/1_floorplan.log 2>&1

$(FLOW_DIR)/2_1_scan.odb: $(STAMPS)/scan_swap.hash
	$(call RUN_LAYOUT,flow/scan_swap.tcl) > $(FLOW_DIR)/2_1_scan.log 2>&1

$(FLOW_DIR)/2_2_global.odb: $(STAMPS)/global.hash
	$(call RUN_LAYOUT,flow/global.tcl) > $(FLOW_DIR)/2_2_global.log 2>&1

$(FLOW_DIR)/2_3_stitched.odb: $(STAMPS)/scan_stitch.hash
	$(call RUN_LAYOUT,flow/scan_stitch.tcl) > $(FLOW_DIR)/2_3_stitched.log 2>&1

$(FLOW_DIR)/3_place.odb: $(STAMPS)/place.hash
	$(call RUN_LAYOUT,flow/place.tcl) > $(FLOW_DIR)/3_place.log 2>&1

# timing after placement, slow corner, func and capture
reports: $(FLOW_DIR)/timing_func.txt $(FLOW_DIR)/timing_capture.txt

$(FLOW_DIR)/timing_%.txt: $(STAMPS)/reports.hash
	MODE=$* $(call RUN_LAYOUT,flow/report.tcl) > $(FLOW_DIR)/report_$*.log 2>&1
	cat $@

picture: $(FLOW_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE=doc/layout_placed.png \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# floorplan and scan targets, and the same check on a layout broken on purpose
check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def

check-floorplan-fails: $(FLOW_DIR)/3_place.odb
	! python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def --break all

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/rpe.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

# equivalence with the RTL, of the synthesized netlist and of the placed one with its chains
equivalence: $(NETLIST)
	$(call RUN_EQUIVALENCE,synth,$(NETLIST))

$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb flow/netlist.tcl
	$(call RUN_LAYOUT,flow/netlist.tcl) > $(FLOW_DIR)/netlist.log 2>&1

equivalence-layout: $(FLOW_DIR)/3_place.v
	$(call RUN_EQUIVALENCE,layout,$(realpath $(FLOW_DIR))/3_place.v)

# unit testbenches of the controllers, the register port, the host path and the rx core
unit:
	sh tests/occ/run.sh
	sh tests/csr/run.sh
	sh tests/host/run.sh
	sh tests/core/run.sh

# continuous integration
ci: ci-function unit ci-layout

ci-function:
	signoff run signoff/rpe.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-function -j 8

ci-layout: place reports check-floorplan check-floorplan-fails early equivalence-layout

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(EQUIVALENCE_DIR)
