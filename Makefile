BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS)
KLAYOUT_PYTHON ?= /opt/eda/bin/python3

# kit views that the stream reads where they lie
PLATFORM := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MEMORY_LEFS := $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_32x46,$(PLATFORM)/lef/$(memory).lef)
CELL_GDS := $(foreach flavour,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.DEFAULT_GOAL := all

-include model/model.mk
include tools/tools.mk

NETLIST := $(SYNTH_DIR)/rpe.v
export FLOW_DIR NETLIST SYNTH_DIR

include views.mk
include tests/occ_sdf.mk
include tests/contexts8.mk
include tests/reset_request.mk
include tests/meet.mk
include tests/zero_length.mk
include tests/mutants.mk
include tests/commands.mk
include tests/host_reset.mk
include tests/drain.mk
include tests/kept_size.mk

.PHONY: all synth floorplan place cts global-route route final views reports picture check-floorplan check-floorplan-fails ir-estimate ir-split check-pins check-pins-fails release-layout frozen-start early equivalence equivalence-layout equivalence-final route-check route-check-fails check-clocks check-clocks-fails check-layout-figures check-layout-figures-fails scan-shift scan-shift-fails reset-x reset-x-fails occ-netlist occ-netlist-fails latency latency-fails endpoints endpoints-fails unit signoff ci ci-function ci-layout clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place reports check-floorplan

# stamps hold the hash of each stage's inputs and change only with their content
$(STAMPS)/%.hash: FORCE
	@python3 scripts/stamp.py $@ $(filter-out FORCE,$^)

$(STAMPS)/synth.hash: $(RTL) $(CONSTRAINTS) tools/synth.tcl
$(STAMPS)/floorplan.hash: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/grid.tcl floorplan/pins_release_1_1.def
$(STAMPS)/scan_swap.hash: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
$(STAMPS)/global.hash: $(FLOW_DIR)/2_1_scan.odb $(FLOW_COMMON) flow/global.tcl flow/guides.tcl
$(STAMPS)/scan_stitch.hash: $(FLOW_DIR)/2_2_global.odb $(FLOW_COMMON) flow/domains.tcl flow/scan_stitch.tcl
$(STAMPS)/place.hash: $(FLOW_DIR)/2_3_stitched.odb $(FLOW_COMMON) flow/domains.tcl flow/guides.tcl flow/spares.tcl flow/place.tcl flow/check_layout.tcl
$(STAMPS)/reports.hash: $(FLOW_DIR)/3_place.odb $(FLOW_COMMON) flow/report.tcl
$(STAMPS)/cts.hash: $(FLOW_DIR)/3_place.odb $(FLOW_COMMON) flow/domains.tcl flow/cts.tcl flow/check_layout.tcl
$(STAMPS)/global_route.hash: $(FLOW_DIR)/4_cts.odb $(FLOW_COMMON) flow/global_route.tcl flow/check_layout.tcl
$(STAMPS)/detail_route.hash: $(FLOW_DIR)/5_1_grt.odb $(FLOW_COMMON) flow/detail_route.tcl
$(STAMPS)/fill.hash: $(FLOW_DIR)/5_2_route.odb $(FLOW_COMMON) flow/fill.tcl flow/budgets.tcl flow/check_layout.tcl
$(STAMPS)/final.hash: $(FLOW_DIR)/5_3_fill.odb $(FLOW_COMMON) flow/final.tcl
$(STAMPS)/gds.hash: $(FLOW_DIR)/6_final.odb scripts/merge_gds.py
$(STAMPS)/route_report.hash: $(FLOW_DIR)/6_final.odb $(FLOW_COMMON) flow/route_report.tcl flow/budgets.tcl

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
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_3_fill.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds views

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

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts.hash
	$(call RUN_LAYOUT,flow/cts.tcl) > $(FLOW_DIR)/4_cts.log 2>&1

$(FLOW_DIR)/5_1_grt.odb: $(STAMPS)/global_route.hash
	$(call RUN_LAYOUT,flow/global_route.tcl) > $(FLOW_DIR)/5_1_grt.log 2>&1

$(FLOW_DIR)/5_2_route.odb: $(STAMPS)/detail_route.hash
	$(call RUN_LAYOUT,flow/detail_route.tcl) > $(FLOW_DIR)/5_2_route.log 2>&1

$(FLOW_DIR)/5_3_fill.odb: $(STAMPS)/fill.hash
	$(call RUN_LAYOUT,flow/fill.tcl) > $(FLOW_DIR)/5_3_fill.log 2>&1

$(FLOW_DIR)/6_final.odb: $(STAMPS)/final.hash
	$(call RUN_LAYOUT,flow/final.tcl) > $(FLOW_DIR)/6_final.log 2>&1

$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# the memories have no layout in the kit and stay black boxes in the stream
$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds.hash
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --black-box 'fake.*' --out $@ > $(FLOW_DIR)/6_final_gds.log 2>&1
	tail -n 1 $(FLOW_DIR)/6_final_gds.log

# timing after placement, slow corner, func and capture
reports: $(FLOW_DIR)/timing_func.txt $(FLOW_DIR)/timing_capture.txt

$(FLOW_DIR)/timing_%.txt: $(STAMPS)/reports.hash
	MODE=$* $(call RUN_LAYOUT,flow/report.tcl) > $(FLOW_DIR)/report_$*.log 2>&1
	cat $@

picture: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE=doc/layout_placed.png \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE=doc/layout_routed.png PICTURE_ROUTED=1 \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py --def $(FLOW_DIR)/6_final.def \
	  --lef $(CELL_LEFS) $(MEMORY_LEFS) --out doc/layout_floorplan.png

# floorplan and scan targets, and the same check on a layout broken on purpose
check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def

# each damage must fail its own check, and a crash is no failure
check-floorplan-fails: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/3_place.def --break all > $(FLOW_DIR)/3_place_damaged.txt; test $$? -eq 1
	for check in keepouts macros pins m7 chains; do \
	  grep -q "^$$check *FAIL " $(FLOW_DIR)/3_place_damaged.txt || { echo "damage not caught: $$check"; exit 1; }; \
	done

# signal pins against the frozen pin file and the port bands, and the same check with one pin moved
check-pins: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_pins.py $(FLOW_DIR)/6_final.def

check-pins-fails: $(FLOW_DIR)/6_final.odb
	! python3 scripts/check_pins.py $(FLOW_DIR)/6_final.def --break move > $(FLOW_DIR)/6_final_pins_moved.txt
	grep -q '^frozen *FAIL .* 1 differ' $(FLOW_DIR)/6_final_pins_moved.txt
	! python3 scripts/check_pins.py $(FLOW_DIR)/6_final.def --break band > $(FLOW_DIR)/6_final_pins_band.txt
	grep -q '^bands *FAIL .* 1 outside' $(FLOW_DIR)/6_final_pins_band.txt

# the layout of a release, built again from its commit in a folder of its own, so that a later
# commit can still start a metal-only change from it: make release-layout RELEASE=commit
RELEASE_DIR := $(abspath $(BUILD))/release

$(RELEASE_DIR)/%/flow/6_final.odb:
	rm -rf $(RELEASE_DIR)/$* && mkdir -p $(RELEASE_DIR)/$*/source
	git archive $* | tar -x -C $(RELEASE_DIR)/$*/source
	$(MAKE) -C $(RELEASE_DIR)/$*/source BUILD=$(RELEASE_DIR)/$* $@ > $(RELEASE_DIR)/$*/make.log 2>&1

release-layout: $(RELEASE_DIR)/$(RELEASE)/flow/6_final.odb

# the start of the sign-off's frozen check is release 1.1's layout, since the check takes a whole
# layout and not a pin file; it must be the layout whose pins the frozen pin file holds
FROZEN_RELEASE := 4eea0a9
FROZEN_PINS := floorplan/pins_release_1_1.def

frozen-start: $(RELEASE_DIR)/$(FROZEN_RELEASE)/flow/6_final.odb
	wanted=$$(sed -n 's/^# .*SHA-256 \([0-9a-f]*\).*/\1/p' $(FROZEN_PINS)); \
	found=$$(sha256sum $(RELEASE_DIR)/$(FROZEN_RELEASE)/flow/6_final.def | cut -d' ' -f1); \
	test -n "$$wanted" && test "$$wanted" = "$$found" \
	  || { echo "release $(FROZEN_RELEASE) built again with final DEF $$found, the frozen pins come from $$wanted"; exit 1; }

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/rpe.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

# routed timing at every scene, the router's design rules and untimed ends, against signoff/pending
UNTIMED := $(foreach mode,func capture shift,$(FLOW_DIR)/6_final_unconstrained_$(mode).txt)

$(FLOW_DIR)/6_final_timing.tsv: $(STAMPS)/route_report.hash
	STAGE=6_final $(call RUN_LAYOUT,flow/route_report.tcl) > $(FLOW_DIR)/route_report.log 2>&1

route-check: $(FLOW_DIR)/6_final_timing.tsv
	python3 scripts/check_route.py --timing $< --drc $(FLOW_DIR)/6_final_drc.rpt --untimed $(UNTIMED) \
	  --unused $(FLOW_DIR)/6_final_unused_inputs.txt

# the same check on a timing table with one failing scene that no pending row lists
route-check-fails: $(FLOW_DIR)/6_final_timing.tsv | route-check
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$3 = -1.0; $$5 = 1 } { print }' $< > $(FLOW_DIR)/6_final_timing_broken.tsv
	! python3 scripts/check_route.py --timing $(FLOW_DIR)/6_final_timing_broken.tsv \
	  --drc $(FLOW_DIR)/6_final_drc.rpt --untimed $(UNTIMED) --unused $(FLOW_DIR)/6_final_unused_inputs.txt \
	  --pending /dev/null

# equivalence with the RTL, of the synthesized netlist and of the placed one with its chains
equivalence: $(NETLIST)
	$(call RUN_EQUIVALENCE,synth,$(NETLIST))

$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb flow/netlist.tcl
	$(call RUN_LAYOUT,flow/netlist.tcl) > $(FLOW_DIR)/netlist.log 2>&1

equivalence-layout: $(FLOW_DIR)/3_place.v
	$(call RUN_EQUIVALENCE,layout,$(realpath $(FLOW_DIR))/3_place.v)

equivalence-final: $(FLOW_DIR)/6_final.v
	$(call RUN_EQUIVALENCE,final,$(realpath $(FLOW_DIR))/6_final.v)

# static drop estimate on the final layout, with the instance powers of the last sign-off run; the
# split takes the levels from the M9 pins downwards as ideal conductors, one after another
IR_POWER ?= $(BUILD)/signoff/rpe/power/instances.tsv
IR_DIR := $(BUILD)/ir
IR_LEVELS := M9 V8 M8 V7 M7 V6 M6 V5 M5 V4,V3,V2 V1 M2,M1

ir-estimate: $(FLOW_DIR)/6_final.odb flow/ir_estimate.tcl $(FLOW_COMMON)
	test -s $(IR_POWER)
	mkdir -p $(IR_DIR)
	for net in VDD VSS; do \
	  IR_DATABASE=$< IR_NET=$$net IR_OUT=$(IR_DIR)/$$net IR_POWER=$(IR_POWER) \
	    $(call RUN_LAYOUT,flow/ir_estimate.tcl) > $(IR_DIR)/$$net.log 2>&1 || exit 1; \
	  grep -A9 'IR report' $(IR_DIR)/$$net.log | grep 'Net\|Worstcase IR\|Percentage'; \
	done

ir-split: $(FLOW_DIR)/6_final.odb flow/ir_estimate.tcl scripts/ir_split.py $(FLOW_COMMON)
	test -s $(IR_POWER)
	mkdir -p $(IR_DIR)/split
	ideal=""; index=0; for level in "" $(IR_LEVELS); do \
	  ideal="$$ideal $$(echo $$level | tr , ' ')"; \
	  echo "$$(printf %02d $$index) $$ideal"; index=$$((index + 1)); \
	done | xargs -P 4 -L 1 sh -c 'IR_IDEAL="$$*" IR_DATABASE=$(FLOW_DIR)/6_final.odb IR_NET=VDD \
	  IR_OUT=$(IR_DIR)/split/VDD_$$0 IR_POWER=$(IR_POWER) $(call RUN_LAYOUT,flow/ir_estimate.tcl) \
	  > $(IR_DIR)/split/VDD_$$0.log 2>&1'
	python3 scripts/ir_split.py $(IR_DIR)/split VDD M9 V8 M8 V7 M7 V6 M6 V5 M5 V2-V4 V1 M1+M2

# clock trees by mode and corner, and the utilization and SLVT share
CLOCK_DIR := $(BUILD)/clockcheck
CLOCK_STAGE ?= 6_final
CLOCK_STAGES := 4_cts 5_3_fill 6_final
clock_reports = $(foreach mode,func shift capture,$(foreach corner,SS TT FF,$(CLOCK_DIR)/$(1)/$(mode)_$(corner).tsv))

define clock_stage
$(call clock_reports,$(1)): $(CLOCK_DIR)/$(1)/%.tsv: $(FLOW_DIR)/$(1).odb flow/clock_report.tcl $(FLOW_COMMON)
	mkdir -p $$(@D)
	DATABASE=$(FLOW_DIR)/$(1).odb MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) CLOCK_REPORT=$$@ \
	  $$(call RUN_LAYOUT,flow/clock_report.tcl) > $$(@:.tsv=.log) 2>&1
endef
$(foreach stage,$(CLOCK_STAGES),$(eval $(call clock_stage,$(stage))))

check-clocks: $(call clock_reports,$(CLOCK_STAGE))
	python3 scripts/check_clocks.py $(CLOCK_DIR)/$(CLOCK_STAGE)

# the same check on two damaged sessions: heavy loads on leaf nets of each tree, and constraints
# without the clock slew limit
check-clocks-fails: $(FLOW_DIR)/$(CLOCK_STAGE).odb flow/clock_report.tcl $(FLOW_COMMON)
	for damage in leaf_load slew_limit; do \
	  mkdir -p $(CLOCK_DIR)/damaged/$$damage && \
	  DATABASE=$(FLOW_DIR)/$(CLOCK_STAGE).odb MODE=func CORNER=SS CLOCK_DAMAGE=$$damage \
	    CLOCK_REPORT=$(CLOCK_DIR)/damaged/$$damage/func_SS.tsv \
	    $(call RUN_LAYOUT,flow/clock_report.tcl) > $(CLOCK_DIR)/damaged/$$damage.log 2>&1 || exit 1; \
	done
	python3 scripts/check_clocks.py $(CLOCK_DIR)/damaged/leaf_load --modes func --corners SS \
	  --expect-failure "rx: skew" "host: skew" "reg: skew"
	python3 scripts/check_clocks.py $(CLOCK_DIR)/damaged/slew_limit --modes func --corners SS \
	  --expect-failure "no clock-path max transition"

LAYOUT_FIGURES = python3 scripts/check_layout_figures.py --netlist $(NETLIST) --floorplan $(FLOW_DIR)/1_floorplan.def \
  --layout $(FLOW_DIR)/$(CLOCK_STAGE).def --out $(CLOCK_DIR)/figures

check-layout-figures: $(NETLIST) $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/$(CLOCK_STAGE).def
	$(LAYOUT_FIGURES)

check-layout-figures-fails: $(NETLIST) $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/$(CLOCK_STAGE).def
	$(LAYOUT_FIGURES) --break slvt --expect-failure "SLVT share"
	$(LAYOUT_FIGURES) --break utilization --expect-failure "starting utilization"

# netlist simulations of the final layout: every scan chain shifted, no control output unknown after
# reset, and the clock controllers' pulses; each beside a run on a damaged copy that must fail
SIM_NETLIST ?= $(FLOW_DIR)/6_final.v

scan-shift: $(SIM_NETLIST)
	sh tests/scan/run.sh $(SIM_NETLIST)

scan-shift-fails: $(SIM_NETLIST) | scan-shift
	BREAK=cut sh tests/scan/run.sh $(SIM_NETLIST) | grep -q '^shift: chain 0 '
	BREAK=swap sh tests/scan/run.sh $(SIM_NETLIST) | grep -q '^shift: chain 1 '

reset-x: $(SIM_NETLIST)
	sh tests/reset_x/run.sh $(SIM_NETLIST)

reset-x-fails: $(SIM_NETLIST) | reset-x
	BREAK=1 sh tests/reset_x/run.sh $(SIM_NETLIST) | grep -q '^cpl_valid .* FAIL$$'

occ-netlist: $(SIM_NETLIST)
	sh tests/occ_netlist/run.sh $(SIM_NETLIST)

occ-netlist-fails: $(SIM_NETLIST) | occ-netlist
	sh tests/occ_netlist/run.sh --break $(SIM_NETLIST); test $$? -eq 1

# latency from a frame's first beat to its first crossing fifo write, on the RTL
latency:
	sh tests/latency/run.sh

latency-fails: | latency
	sh tests/latency/run.sh --break framerate; test $$? -eq 1

# every fast-domain endpoint timed in func is timed at full rate in capture
endpoints: $(FLOW_DIR)/6_final.odb
	python3 scripts/endpoints.py --db $(FLOW_DIR)/6_final.odb

endpoints-fails: $(FLOW_DIR)/6_final.odb | endpoints
	python3 scripts/endpoints.py --db $(FLOW_DIR)/6_final.odb --break; test $$? -eq 1

# unit testbenches of the controllers, the register port, the host path and the rx core
unit:
	sh tests/occ/run.sh
	sh tests/csr/run.sh
	sh tests/host/run.sh
	sh tests/core/run.sh

# the whole sign-off of the final layout, then the project's own checks; the hand-off views take
# their parasitics from the sign-off extraction
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-pins check-pins-fails check-clocks check-clocks-fails check-layout-figures check-layout-figures-fails \
  route-check route-check-fails scan-shift scan-shift-fails reset-x reset-x-fails \
  occ-netlist occ-netlist-fails latency latency-fails endpoints endpoints-fails

# the checks that sign-off's bench leaves to make: runs beyond its twelve, and the zero-length run on
# both netlists
RELEASE_CHECKS := zero-length-synth zero-length-final

signoff: final frozen-start
	status=0; \
	signoff run signoff/rpe.toml -D build=$(BUILD) --out $(BUILD)/signoff/rpe -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	mkdir -p $(FLOW_DIR)/views; \
	cp $(BUILD)/signoff/rpe/parasitics/*.spef $(FLOW_DIR)/views/ || status=1; \
	$(MAKE) -k $(OWN_CHECKS) $(RELEASE_CHECKS) unit || status=1; \
	exit $$status

# continuous integration
ci: ci-function unit ci-layout

ci-function:
	signoff run signoff/rpe.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j 8

ci-layout: place reports check-floorplan check-floorplan-fails early route-check route-check-fails check-pins check-pins-fails \
  check-clocks check-clocks-fails check-layout-figures check-layout-figures-fails \
  equivalence-final scan-shift scan-shift-fails reset-x reset-x-fails occ-netlist occ-netlist-fails \
  latency latency-fails endpoints endpoints-fails

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(EQUIVALENCE_DIR)
