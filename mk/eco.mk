#==========================================================================
# eco.mk  ECO stage on the routed database of csu
#==========================================================================

# Included by the Makefile after its flow stages. The stage writes its
# files also when nothing needs repair, so that it is always the last one.

.PHONY: eco eco-fault

#--------------------------------------------------------------------------
# Settings
#--------------------------------------------------------------------------

# Margins of repair_design in percent of the Liberty limits. Repair sees a
# placement estimate, and routed nets came out slower than their estimate
# (run record R5).
ECO_SLEW_MARGIN := 10
ECO_CAP_MARGIN  := 10

# Threshold swaps go on until the worst setup slack of each corner reaches
# ECO_SETUP_MARGIN, on cells whose pins keep ECO_HOLD_GUARD of hold slack
# (ps). The flow's extraction and sign-off's read the same setup slack in
# run R6, so the margin covers rounding, not a different extraction.
ECO_SETUP_MARGIN := 3
ECO_HOLD_GUARD   := 10
ECO_SWAP         := 1

# Delay-cell swaps go on until the worst hold slack of each corner reaches
# ECO_HOLD_MARGIN (ps), which covers rounding between the two extractions.
ECO_HOLD_MARGIN  := 2

ECO_INPUTS      := mk/eco.mk flow/eco.tcl flow/eco_route.tcl flow/clock_route.mk constraints/csu.sdc

ECO_RUN = ECO_SDC=$(CURDIR)/constraints/csu.sdc \
          ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_GUARD=$(ECO_HOLD_GUARD) \
          ECO_SWAP=$(ECO_SWAP) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
          $(ORFS) $(TWO_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# The flow's GDS merge reads 6_final.def by name. The same script is run on
# the ECO's DEF by a rule handed to the flow's make, so that it takes the
# flow's cell and bank GDS lists. The DEF stays in the results folder,
# because the layer file finds its LEFs from there.
ECO_GDS_RULE = eco-gds: ; $$(SCRIPTS_DIR)/klayout.sh -zz \
  -rd design_name=$$(DESIGN_NAME) \
  -rd in_def=$$(RESULTS_DIR)/7_eco.def \
  -rd in_files="$$(GDSOAS_FILES) $$(WRAPPED_GDSOAS)" \
  -rd seal_file="$$(SEAL_GDSOAS)" \
  -rd out_file=$$(RESULTS_DIR)/7_eco.gds \
  -rd tech_file=$$(OBJECTS_DIR)/klayout.lyt \
  -rd layer_map=$$(GDS_LAYER_MAP) \
  -r $$(UTILS_DIR)/def2stream.py

$(eval $(call stage_hash,eco,$(ECO_INPUTS),final))

#--------------------------------------------------------------------------
# Stage
#--------------------------------------------------------------------------

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/final.done
	rm -f $(RESULTS)/7_eco.gds
	$(ECO_RUN) RUN_LOG_NAME_STEM=7_eco
	$(ORFS) do-klayout_tech do-klayout
	$(ORFS) --eval='$(ECO_GDS_RULE)' eco-gds 2>&1 | tee $(LOGS)/7_eco_gds.log
	test -s $(RESULTS)/7_eco.gds
	cp $< $@

# The stage must fail when detailed routing stops after its first
# iteration with violations left. It writes 7_eco_fault-failed.odb and
# leaves the files of the stage alone. Threshold swaps are off, so that a
# setup miss goes to placement and routing repair; on a database without
# a miss the run routes nothing and the target fails.
eco-fault: ECO_SWAP := 0
eco-fault: $(STAMPS)/final.done
	@if ECO_NAME=7_eco_fault $(ECO_RUN) RUN_LOG_NAME_STEM=7_eco_fault DETAILED_ROUTE_END_ITERATION=0; then \
	  echo "eco passed with routing cut short"; exit 1; \
	fi; \
	grep -q "FLW-0973" $(LOGS)/7_eco_fault.log \
	  || { echo "eco failed, but not on the routing check"; exit 1; }; \
	echo "eco failed on routing cut short, as it must"
