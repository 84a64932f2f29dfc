# clock controllers in the final netlist with the routed layout's delays, at the slow and the fast corner,
# beside two damaged runs that must fail for the rx controller: its pll gate replaced by an and cell, and
# the gate's fall delay with its enable low cut to 1 ps in the SDF
SDF_DIR = $(BUILD)/sdf
SDF_CORNERS := SS FF
SDF_THREADS ?= 2
SDF_NETLIST = $(FLOW_DIR)/6_final.v
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/rpe/parasitics
OCC_SDF_DIR = $(BUILD)/occ_sdf

.PHONY: sdf occ-sdf occ-sdf-fails

sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/rpe_$(corner).sdf)

# one corner a session; the sign-off extraction is read only when it is newer than the database, and
# the wires are extracted in the session otherwise
$(SDF_DIR)/rpe_%.sdf: $(FLOW_DIR)/6_final.odb flow/sdf.tcl $(FLOW_COMMON)
	mkdir -p $(SDF_DIR)
	spef=$(SIGNOFF_PARASITICS)/$*.spef; \
	if [ ! "$$spef" -nt $(FLOW_DIR)/6_final.odb ]; then spef=; fi; \
	echo "sdf: corner $* from $${spef:-wires extracted in the session}"; \
	CORNER=$* SPEF=$$spef SDF_FILE=$@ THREADS=$(SDF_THREADS) $(call RUN_LAYOUT,flow/sdf.tcl) > $(SDF_DIR)/$*.log 2>&1

# the result goes into the views only when both corners pass
occ-sdf: $(SDF_NETLIST) sdf
	mkdir -p $(OCC_SDF_DIR)
	status=0; \
	for corner in $(SDF_CORNERS); do \
	  sh tests/occ_sdf/run.sh --out $(OCC_SDF_DIR) $$corner $(SDF_NETLIST) $(SDF_DIR)/rpe_$$corner.sdf || status=1; \
	done > $(OCC_SDF_DIR)/result.txt 2>&1; \
	cat $(OCC_SDF_DIR)/result.txt; \
	if [ $$status -eq 0 ]; then \
	  mkdir -p $(VIEWS) && grep '^OCC \|^PHASE \|^TCHK PASS\|^occ sdf: both' $(OCC_SDF_DIR)/result.txt > $(VIEWS)/rpe_controllers.txt; \
	fi; \
	exit $$status

occ-sdf-fails: $(SDF_NETLIST) $(SDF_DIR)/rpe_SS.sdf | occ-sdf
	mkdir -p $(OCC_SDF_DIR)
	for damage in gate delay; do \
	  sh tests/occ_sdf/run.sh --out $(OCC_SDF_DIR) --break $$damage SS $(SDF_NETLIST) $(SDF_DIR)/rpe_SS.sdf \
	    > $(OCC_SDF_DIR)/SS_$$damage.txt 2>&1; \
	  result=$$?; \
	  grep "^occ sdf: \|^OCC " $(OCC_SDF_DIR)/SS_$$damage.txt; \
	  test $$result -eq 1 || exit 1; \
	  grep -q "^occ sdf: controller rx FAIL at its out" $(OCC_SDF_DIR)/SS_$$damage.txt || exit 1; \
	  grep -q "^occ sdf: controller rx FAIL at its leaf" $(OCC_SDF_DIR)/SS_$$damage.txt || exit 1; \
	  ! grep -q "^occ sdf: controller host FAIL" $(OCC_SDF_DIR)/SS_$$damage.txt || exit 1; \
	done
