#==========================================================================
# revision.mk  Release 1.2: the REVISION register as an ECO on release 1.1
#==========================================================================

# Included by the Makefile after the ECO stage. Release 1.1's RTL, bench
# and flow stay as they are, so that make still rebuilds its database. The
# change is a patch to a copy of rtl/ and tb/ (eco/revision/), synthesised
# as flow variant "revision", and a script on release 1.1's routed
# database 7_eco (eco/revision/eco.tcl).

.PHONY: revision-src revision-src-locked revision-synth revision-eco

REV_DIR     := build/revision
REV_SRC     := $(REV_DIR)/src
REV_VARIANT := revision
REV_PATCHES := eco/revision/rtl.patch eco/revision/tb.patch

#--------------------------------------------------------------------------
# Patched sources
#--------------------------------------------------------------------------

# Copies of rtl/ and tb/ with the patches applied exactly (no fuzz), and
# the design descriptions that name them (scripts/revision_design.py
# writes them from design.json). Steps that run side by side all call
# this, so the copy is made under a lock and replaced only when its
# content changes.
revision-src:
	@mkdir -p $(REV_DIR)
	@flock $(REV_DIR)/src.lock $(MAKE) --no-print-directory revision-src-locked

revision-src-locked:
	@rm -rf $(REV_SRC).new && mkdir -p $(REV_SRC).new
	@cp -r rtl tb $(REV_SRC).new/
	@for patch in $(REV_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(REV_SRC).new < $$patch \
	    || { echo "revision-src: $$patch does not apply"; exit 1; }; \
	done
	@if diff -r -q $(REV_SRC) $(REV_SRC).new > /dev/null 2>&1; then \
	  rm -rf $(REV_SRC).new; \
	else \
	  rm -rf $(REV_SRC) && mv $(REV_SRC).new $(REV_SRC); \
	fi
	@python3 scripts/revision_design.py design.json $(REV_SRC) $(REV_DIR)/design.json.new $(REV_DIR)/design_locked.json.new
	@for file in design.json design_locked.json; do \
	  cmp -s $(REV_DIR)/$$file.new $(REV_DIR)/$$file && rm $(REV_DIR)/$$file.new || mv $(REV_DIR)/$$file.new $(REV_DIR)/$$file; \
	done

#--------------------------------------------------------------------------
# Synthesis of the patched RTL
#--------------------------------------------------------------------------

# The same synthesis as release 1.1's, on the patched copy, as variant
# "revision". Its netlist is the ECO's reference (files.synth).
revision-synth: revision-src
	$(MAKE) --no-print-directory synth VARIANT=$(REV_VARIANT) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(REV_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

#--------------------------------------------------------------------------
# ECO on release 1.1's routed database
#--------------------------------------------------------------------------

REV_ORFS    = $(subst FLOW_VARIANT=$(VARIANT),FLOW_VARIANT=$(REV_VARIANT),$(ORFS))
REV_RESULTS := $(FLOW_BUILD)/results/asap7/csu/$(REV_VARIANT)
REV_LOGS    := $(FLOW_BUILD)/logs/asap7/csu/$(REV_VARIANT)
REV_INPUTS  := mk/revision.mk eco/revision/eco.tcl flow/eco_route.tcl constraints/csu.sdc

$(eval $(call stage_hash,revision_eco,$(REV_INPUTS),eco))

# The flow's GDS merge, as for the ECO stage, on the ECO's DEF
REV_GDS_RULE = $(subst 7_eco,8_revision,$(ECO_GDS_RULE))

revision-eco: $(STAMPS)/revision_eco.done

$(STAMPS)/revision_eco.done: $(STAMPS)/revision_eco.hash $(STAMPS)/eco.done
	rm -f $(REV_RESULTS)/8_revision.gds
	mkdir -p $(REV_RESULTS) $(REV_LOGS)
	REVISION_INPUT=$(CURDIR)/$(RESULTS)/7_eco.odb ECO_SDC=$(CURDIR)/constraints/csu.sdc \
	  $(REV_ORFS) $(TWO_CORNERS) run RUN_SCRIPT=$(CURDIR)/eco/revision/eco.tcl RUN_LOG_NAME_STEM=8_revision
	$(REV_ORFS) do-klayout_tech do-klayout
	$(REV_ORFS) --eval='$(REV_GDS_RULE)' eco-gds 2>&1 | tee $(REV_LOGS)/8_revision_gds.log
	test -s $(REV_RESULTS)/8_revision.gds
	cp $< $@
