#==========================================================================
# revision_signoff.mk  Checks and sign-off of release 1.2
#==========================================================================

# Included by the Makefile after mk/revision.mk, which builds the patched
# sources, their synthesis and the ECO. Kept apart, so that a change here
# does not run the ECO again.

.PHONY: revision-function revision-bench-locked revision-bench-fault revision-start-check \
        revision-start-check-fault revision-signoff-full revision-power-idle revision-power-ratio \
        revision-utilization revision-scan-shift revision-clock-report revision-release \
        revision-handoff revision-handoff-check revision-handoff-check-fault revision-lef-check \
        revision-lef-check-fault four-state-revision revision-cones-ci revision-handoff-all \
        revision-lanes8 revision-lanes8-fault

#--------------------------------------------------------------------------
# Start database
#--------------------------------------------------------------------------

# The ECO starts from release 1.1's 7_eco. Its DEF and netlist, written by
# the ECO stage, must equal those of run R10 byte for byte; the database
# file itself is not compared, because its bytes differ between equal
# runs (the DEFs of two equal global routes matched where the .odb files
# did not). The sums were written by sha256sum from run R10's 7_eco.def
# and 7_eco.v.
REV_START_SUMS := eco/revision/release_1_1.sha256

revision-start-check: eco
	cd $(RESULTS) && sha256sum --check --strict $(CURDIR)/$(REV_START_SUMS)

# The check must fail on a DEF with one via moved.
revision-start-check-fault: eco
	@mkdir -p $(REV_DIR)/start_fault
	@sed '0,/ROUTED M2/s/ROUTED M2 ( \([0-9]*\) /ROUTED M2 ( 1\1 /' $(RESULTS)/7_eco.def > $(REV_DIR)/start_fault/7_eco.def
	@cp $(RESULTS)/7_eco.v $(REV_DIR)/start_fault/
	@if (cd $(REV_DIR)/start_fault && sha256sum --check --strict --quiet $(CURDIR)/$(REV_START_SUMS)); then \
	  echo "revision-start-check passed a changed DEF"; exit 1; fi; \
	echo "revision-start-check failed on a changed DEF, as it must"

#--------------------------------------------------------------------------
# Function
#--------------------------------------------------------------------------

REV_SIGNOFF := signoff run signoff/csu_revision.toml

# lock, design and bench on the patched copies
revision-function: revision-src
	$(REV_SIGNOFF) --only lock,design,bench --out build/signoff/revision_function

# The locked bench, unchanged, on the patched RTL
revision-bench-locked: revision-src
	$(REV_SIGNOFF) --only bench -D description=design_locked.json --out build/signoff/revision_locked

# The patched bench must fail on release 1.1's RTL, which answers SLVERR
# at 0x03C, in the regs run and on REVISION.
revision-bench-fault:
	@$(MAKE) --no-print-directory revision-src REV_DIR=$(REV_DIR)_fault REV_PATCHES=eco/revision/tb.patch
	@if $(REV_SIGNOFF) --only bench -D rev=$(REV_DIR)_fault --out build/signoff/revision_bench_fault \
	     > $(REV_DIR)_fault/bench.log 2>&1; then \
	  cat $(REV_DIR)_fault/bench.log; echo "the REVISION bench passed on release 1.1's RTL"; exit 1; fi
	@grep -E "^(PASS|FAIL)|fail run" $(REV_DIR)_fault/bench.log
	@grep -qE "fail run/test=regs: BENCH FAIL \[regs\].*revision" $(REV_DIR)_fault/bench.log \
	  || { echo "the bench failed, but not on REVISION in the regs run"; exit 1; }
	@echo "the REVISION bench failed on release 1.1's RTL, as it must"

# The patched bench on copies of the patched RTL and bench built at
# LANES = 8 (scripts/revision_lanes.py sets the top's default and the
# bench's setting, since the bench does not override parameters). Every run
# but vectors, whose files hold the conflict counts of LANES = 4. The regs
# run checks REVISION bits 23:16 against LANES and against the rate at
# which atoms enter.
REV8_DIR := build/revision_lanes8

revision-lanes8:
	@$(MAKE) --no-print-directory revision-src REV_DIR=$(REV8_DIR)
	@python3 scripts/revision_lanes.py $(REV8_DIR) 8
	$(REV_SIGNOFF) --only bench -D rev=$(REV8_DIR) --out build/signoff/revision_lanes8

# The LANES = 8 build whose register file is instantiated without LANES,
# and so reads 4 grid updates per cycle, must fail in the regs run, on
# REVISION.
revision-lanes8-fault:
	@$(MAKE) --no-print-directory revision-src REV_DIR=$(REV8_DIR)_fault
	@python3 scripts/revision_lanes.py $(REV8_DIR)_fault 8 --drop-regs-lanes
	@if $(REV_SIGNOFF) --only bench -D rev=$(REV8_DIR)_fault --out build/signoff/revision_lanes8_fault \
	     > $(REV8_DIR)_fault/bench.log 2>&1; then \
	  cat $(REV8_DIR)_fault/bench.log; \
	  echo "the REVISION test passed at LANES = 8 with the register file at LANES = 4"; exit 1; fi
	@grep -E "^(PASS|FAIL)|fail run" $(REV8_DIR)_fault/bench.log
	@grep -qE "fail run/test=regs: BENCH FAIL \[regs\].*revision" $(REV8_DIR)_fault/bench.log \
	  || { echo "the bench failed, but not on REVISION in the regs run"; exit 1; }
	@echo "the LANES = 8 bench failed on REVISION with the register file at LANES = 4, as it must"

four-state-revision: revision-src
	FOUR_STATE_DESIGN=$(REV_DIR)/design.json FOUR_STATE_DIR=build/tb/four_state_revision scripts/four_state.sh

#--------------------------------------------------------------------------
# Layout checks and sign-off
#--------------------------------------------------------------------------

REV_ODB  := $(REV_RESULTS)/8_revision.odb
REV_FULL := build/signoff/revision

# Every check of the ECO's configuration, with its figures recorded
revision-signoff-full: revision-eco revision-synth macro-power-lib
	$(REV_SIGNOFF) --record --out $(REV_FULL)

revision-power-idle: revision-eco revision-src macro-power-lib
	$(REV_SIGNOFF) --only power -D workload=test=idle \
	  -D from=idle_start_ns -D to=idle_end_ns --out $(REV_FULL)_idle

revision-power-ratio:
	python3 scripts/power_ratio.py $(REV_FULL)/report.json $(REV_FULL)_idle/report.json

revision-utilization: revision-eco
	REPORT_ODB=$(REV_ODB) $(MEASURE) scripts/utilization.tcl | tee $(REV_DIR)/utilization.txt

revision-scan-shift: revision-eco
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REV_RESULTS)/8_revision.v

revision-clock-report: revision-eco
	@for corner in SS TT FF; do \
	  REPORT_ODB=$(REV_ODB) REPORT_SPEF=$(REV_FULL)/parasitics/$$corner.spef REPORT_CORNER=$$corner \
	    $(MEASURE) scripts/clock_report.tcl | tee $(REV_DIR)/clock_report_$$corner.txt || exit 1; \
	done

# The release bars of the ECO's configuration
revision-release: revision-eco revision-synth macro-power-lib
	$(REV_SIGNOFF) --release --out $(REV_FULL)_release

# Hand-off views from the ECO's database
REV_HANDOFF := HANDOFF_ODB=$(REV_ODB) HANDOFF_GDS=$(REV_RESULTS)/8_revision.gds \
               HANDOFF_AFTER=revision-eco HANDOFF_RUN="$(REV_VARIANT) 8_revision" \
               HANDOFF_DIR=build/handoff_revision HANDOFF_CHECK_DIR=build/handoff_check_revision \
               HANDOFF_LOGS=build/handoff_logs_revision

revision-handoff:
	$(MAKE) --no-print-directory handoff $(REV_HANDOFF)

revision-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(REV_HANDOFF)

revision-handoff-check-fault:
	$(MAKE) --no-print-directory handoff-check-fault $(REV_HANDOFF)

# The abstract of the ECO's database equals release 1.1's, pins and
# obstructions alike.
REV_LEF_DIR := $(REV_DIR)/lef

revision-lef-check: revision-eco
	@mkdir -p $(REV_LEF_DIR)
	HANDOFF_ODB=$(RESULTS)/7_eco.odb HANDOFF_LEF_OUT=$(REV_LEF_DIR)/release_1_1.lef \
	  $(HANDOFF_OPENROAD) scripts/revision_lef.tcl > $(REV_LEF_DIR)/release_1_1.log 2>&1
	HANDOFF_ODB=$(REV_ODB) HANDOFF_LEF_OUT=$(REV_LEF_DIR)/release_1_2.lef \
	  $(HANDOFF_OPENROAD) scripts/revision_lef.tcl > $(REV_LEF_DIR)/release_1_2.log 2>&1
	cmp $(REV_LEF_DIR)/release_1_1.lef $(REV_LEF_DIR)/release_1_2.lef
	@echo "the abstracts of releases 1.1 and 1.2 are equal"

# The comparison must fail on a pin moved by one grid step.
revision-lef-check-fault: revision-lef-check
	@sed '0,/^\s*RECT /s/RECT \([0-9.]*\) /RECT 1\1 /' $(REV_LEF_DIR)/release_1_2.lef > $(REV_LEF_DIR)/moved_pin.lef
	@if cmp -s $(REV_LEF_DIR)/release_1_1.lef $(REV_LEF_DIR)/moved_pin.lef; then \
	  echo "the abstract comparison passed a moved pin"; exit 1; fi; \
	echo "the abstract comparison failed on a moved pin, as it must"

# The hand-off views, their read-back and its fault cases, one after the
# other, as one step
revision-handoff-all:
	$(MAKE) --no-print-directory revision-handoff
	$(MAKE) --no-print-directory revision-handoff-check
	$(MAKE) --no-print-directory revision-handoff-check-fault

# make signoff: release 1.1's stages, the ECO, and every check of the
# ECO's configuration and the hand-off views side by side, then the steps
# that read the full run's parasitics and reports, and the release bars
REV_SIGNOFF_FIRST := revision-signoff-full revision-power-idle revision-start-check \
                     revision-start-check-fault revision-cones revision-cones-fault \
                     revision-bench-locked revision-bench-fault revision-lanes8 \
                     revision-lanes8-fault revision-utilization \
                     revision-scan-shift four-state-revision revision-lef-check-fault \
                     revision-handoff-all
REV_SIGNOFF_THEN  := revision-clock-report revision-power-ratio revision-release
REV_SIGNOFF_AFTER := revision-eco revision-synth macro-power-lib

signoff: $(REV_SIGNOFF_AFTER)
	$(MAKE) --no-print-directory signoff-steps SIGNOFF_FIRST="$(REV_SIGNOFF_FIRST)" \
	  SIGNOFF_THEN="$(REV_SIGNOFF_THEN)" SIGNOFF_AFTER="$(REV_SIGNOFF_AFTER)" \
	  SIGNOFF_VERDICT=revision-signoff-full

# CI: the patched RTL's synthesis and the comparison of the two syntheses
revision-cones-ci: revision-synth
	$(MAKE) --no-print-directory revision-cones revision-cones-fault

# Picture of the ECO's cells and their output nets in the routed block,
# committed as runs/images/revision_eco.png (run record R13)
.PHONY: revision-image
revision-image: revision-eco
	IMAGE_ODB=$(REV_ODB) IMAGE_FILE=runs/images/revision_eco.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_splash -gui scripts/revision_image.tcl
