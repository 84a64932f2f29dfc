# synthesis, layout, equivalence and simulation tools of the flow
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

RUN_SYNTHESIS = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)
RUN_LAYOUT = $(LAYOUT) -exit $(1)

# equivalence of the synthesized netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below
EQUIVALENCE_DIR = $(realpath $(BUILD))/eqcheck
RUN_EQUIVALENCE = tools/eqcheck.sh $(EQUIVALENCE_DIR)/$(1) $(2) $(SYNTH_DIR)/stages $(RTL)
# the same with the hints and RTL given: work folder, netlist, hints, RTL files
RUN_EQUIVALENCE_WITH = tools/eqcheck.sh $(EQUIVALENCE_DIR)/$(1) $(2) $(3) $(4)
# the same with the registers paired one to one by name, for two netlists of one RTL
RUN_EQUIVALENCE_PAIRED = PAIRED=1 tools/eqcheck.sh $(EQUIVALENCE_DIR)/$(1) $(2) $(3) $(4)
