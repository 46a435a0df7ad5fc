#==========================================================================
# revision.mk  Release 1.2: the REVISION register as an ECO on release 1.1
#==========================================================================

# Included by the Makefile after the ECO stage. Release 1.1's RTL, bench
# and flow stay as they are, so that make still rebuilds its database. The
# change is a patch to a copy of rtl/ and tb/ (eco/revision/), synthesised
# as flow variant "revision", and a script on release 1.1's routed
# database 7_eco (eco/revision/eco.tcl).

.PHONY: revision-src revision-synth revision-eco revision-signoff revision-fault

REV_DIR     := build/revision
REV_SRC     := $(REV_DIR)/src
REV_VARIANT := revision
REV_PATCHES := eco/revision/rtl.patch eco/revision/tb.patch

#--------------------------------------------------------------------------
# Patched sources
#--------------------------------------------------------------------------

# Copies of rtl/ and tb/ with the patches applied exactly (no fuzz, no
# offset allowed to go unnoticed), and the design description that names
# them (scripts/revision_design.py writes it from design.json).
revision-src:
	@rm -rf $(REV_SRC).new && mkdir -p $(REV_SRC).new
	@cp -r rtl tb $(REV_SRC).new/
	@for patch in $(REV_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(REV_SRC).new < $$patch \
	    || { echo "revision-src: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(REV_SRC) && mv $(REV_SRC).new $(REV_SRC)
	python3 scripts/revision_design.py design.json $(REV_SRC) $(REV_DIR)/design.json $(REV_DIR)/design_locked.json

#--------------------------------------------------------------------------
# Synthesis of the patched RTL
#--------------------------------------------------------------------------

# The same synthesis as release 1.1's, on the patched copy, as variant
# "revision". Its netlist is the ECO's reference (files.synth).
revision-synth: revision-src
	$(MAKE) --no-print-directory synth VARIANT=$(REV_VARIANT) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(REV_SRC)/rtl/*.sv | sort | tr '\n' ' ')"
