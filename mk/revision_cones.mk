#==========================================================================
# revision_cones.mk  Registers changed by the REVISION patch
#==========================================================================

.PHONY: revision-cones revision-cones-list revision-cones-fault

CONES_MAIN     ?= build/flow/results/asap7/csu/main/1_2_yosys.v
CONES_REVISION ?= build/flow/results/asap7/csu/revision/1_2_yosys.v
CONES_MODULE   ?= csu_regs
CONES_LIST     := eco/revision/changed_registers.txt
CONES_DIR      ?= build/revision
CONES          := python3 scripts/netlist_cones.py --module $(CONES_MODULE)

#--------------------------------------------------------------------------
# Comparison of the two syntheses
#--------------------------------------------------------------------------

# The netlists come from make synth and make revision-synth. Neither is
# rebuilt here, so that a comparison never starts a synthesis run.
revision-cones: $(CONES_MAIN) $(CONES_REVISION)
	@mkdir -p $(CONES_DIR)
	@$(CONES) $(CONES_MAIN) $(CONES_REVISION) --expect $(CONES_LIST) > $(CONES_DIR)/cones.txt; \
	  status=$$?; cat $(CONES_DIR)/cones.txt; exit $$status

revision-cones-list: $(CONES_MAIN) $(CONES_REVISION)
	$(CONES) $(CONES_MAIN) $(CONES_REVISION) --write $(CONES_LIST)

#--------------------------------------------------------------------------
# Fault case
#--------------------------------------------------------------------------

# Release 1.1's netlist against itself has no differing register, so the
# expected list must be refused with exit status 1.
revision-cones-fault: $(CONES_MAIN)
	@mkdir -p $(CONES_DIR)
	@$(CONES) $(CONES_MAIN) $(CONES_MAIN) --expect $(CONES_LIST) > $(CONES_DIR)/cones_fault.txt; \
	  status=$$?; cat $(CONES_DIR)/cones_fault.txt; \
	  if [ $$status -eq 0 ]; then echo "netlist_cones.py passed with the same netlist twice"; exit 1; fi; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL expect" $(CONES_DIR)/cones_fault.txt; then \
	    echo "netlist_cones.py failed, but not on the expected list (status $$status)"; exit 1; fi; \
	  echo "netlist_cones.py refused the expected list, as it must"
