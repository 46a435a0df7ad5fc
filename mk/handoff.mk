#==========================================================================
# handoff.mk  Hand-off views of csu and their read-back
#==========================================================================

# Included by the Makefile, which sets RESULTS and VARIANT.

HANDOFF_STAGE     ?= 7_eco
HANDOFF_AFTER     ?= final
HANDOFF_ODB       ?= $(RESULTS)/$(HANDOFF_STAGE).odb
HANDOFF_GDS       ?= $(RESULTS)/$(HANDOFF_STAGE).gds
HANDOFF_DIR       ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_LOGS      ?= build/handoff_logs
HANDOFF_RUN       ?= $(VARIANT) $(HANDOFF_STAGE)
HANDOFF_THREADS   ?= 3

# Names of the models in the extraction rules, in their order. ASAP7's
# rules hold one, which the SS and FF views both use.
HANDOFF_RC_CORNERS ?= nominal
HANDOFF_SPEF      ?= $(HANDOFF_DIR)/csu_$(firstword $(HANDOFF_RC_CORNERS)).spef

# placement writes estimates in place of the SPEF, to try the views on a
# placed database. Such views are not for hand-off.
HANDOFF_PARASITICS ?= extract

PYTHON_EXE        ?= python3
HANDOFF_OPENROAD  := openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_ENV       := HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
                     HANDOFF_RC_CORNERS="$(HANDOFF_RC_CORNERS)" HANDOFF_SPEF=$(HANDOFF_SPEF) \
                     HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

.PHONY: handoff handoff-check handoff-check-fault

#--------------------------------------------------------------------------
# Views
#--------------------------------------------------------------------------

# GDS, abstract, netlist and SPEF first, then one session per Liberty
# corner, which writes its early and late view, then the SDC with the
# reference registers of this database.
handoff: $(HANDOFF_AFTER)
	@test -r $(HANDOFF_ODB) || { echo "handoff: no database $(HANDOFF_ODB)"; exit 1; }
	@test -r $(HANDOFF_GDS) || { echo "handoff: no GDS $(HANDOFF_GDS)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/csu.gds
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_write.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_write.log
	HANDOFF_LEF=$(HANDOFF_DIR)/csu.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/csu.v HANDOFF_OUTLINE=$(HANDOFF_DIR)/outline.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)/csu.gds $(HANDOFF_DIR)/csu.lef
	@for corner in SS FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner \
	    HANDOFF_LIB_EARLY=$(HANDOFF_DIR)/csu_$${lower}_early.lib HANDOFF_LIB_LATE=$(HANDOFF_DIR)/csu_$${lower}_late.lib \
	    $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl 2>&1 | tee $(HANDOFF_LOGS)/handoff_liberty_$$lower.log \
	    || exit 1; \
	done
	$(HANDOFF_ENV) HANDOFF_SDC_OUT=$(HANDOFF_DIR)/csu.sdc $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl \
	  2>&1 | tee $(HANDOFF_LOGS)/handoff_sdc.log
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	  scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_ODB) "$(HANDOFF_RUN)"

#--------------------------------------------------------------------------
# Read-back
#--------------------------------------------------------------------------

# The Liberty views are linked as a top links them, the late view for max
# and the early view for min delays, and compared with the block's own
# timing at the same corner. comparison.rst holds the table of the
# integration notes.
handoff-check:
	HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  scripts/handoff_check.sh $(HANDOFF_DIR) --out $(HANDOFF_CHECK_DIR)/clean

# The check must fail on a shifted setup arc of the late view, on a late
# clock-to-output arc of the early view and on a pin dropped from the
# abstract, each in its step and on the damaged pin. The block's own
# timing is taken from the clean check.
HANDOFF_FAULTS := shift_arc:timing:SS.mesh_ready.setup \
                  early_arc:timing:SS.s_axil_wready.early \
                  drop_pin:lef:port.atom_valid

handoff-check-fault:
	@test -r $(HANDOFF_CHECK_DIR)/clean/block_ss.txt || $(MAKE) --no-print-directory handoff-check
	@for fault in $(HANDOFF_FAULTS); do \
	  kind=$${fault%%:*}; rest=$${fault#*:}; step=$${rest%%:*}; finding=$${rest#*:}; \
	  log=$(HANDOFF_CHECK_DIR)/fault_$$kind.log; \
	  if HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_THREADS=$(HANDOFF_THREADS) \
	       scripts/handoff_check.sh $(HANDOFF_DIR) --fault $$kind --out $(HANDOFF_CHECK_DIR)/fault_$$kind \
	       --reuse $(HANDOFF_CHECK_DIR)/clean > $$log 2>&1; then \
	    cat $$log; echo "handoff_check passed with fault $$kind"; exit 1; \
	  fi; \
	  grep -E "^handoff-check |^  " $$log; \
	  grep -qE "^handoff-check $$step +FAIL" $$log \
	    || { echo "handoff_check failed, but not in step $$step, with fault $$kind"; exit 1; }; \
	  grep -qE "^  $$finding" $$log \
	    || { echo "handoff_check failed, but not on $$finding, with fault $$kind"; exit 1; }; \
	done; echo "handoff_check failed on every fault, as it must"
