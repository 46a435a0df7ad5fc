#==========================================================================
# clock_reports.mk  Gated clock branches and hold buffer pairs
#==========================================================================

# Included by the Makefile, which sets RESULTS, REPORTS, FINAL_STAGE,
# MEASURE and CLOCK_SPEF.

CLOCK_AFTER   ?= final
CLOCK_ODB     ?= $(RESULTS)/$(FINAL_STAGE).odb
CLOCK_REPORTS ?= $(REPORTS)
CLOCK_FAULTS  ?= build/clock_faults

# The SS session reads the FF session's report, so its report holds both
# corners. Hold buffers are mapped on their worst hold path at FF.
BRANCH_REPORT := $(CLOCK_REPORTS)/clock_branches_SS.txt
HOLD_CORNER   ?= FF

CLOCK_BRANCHES_RUN = REPORT_ODB=$(CLOCK_ODB) REPORT_SPEF=$(CLOCK_SPEF)/FF.spef REPORT_CORNER=FF \
    $(MEASURE) scripts/clock_branches.tcl | tee $(CLOCK_REPORTS)/clock_branches_FF.txt && \
  REPORT_ODB=$(CLOCK_ODB) REPORT_SPEF=$(CLOCK_SPEF)/SS.spef REPORT_CORNER=SS \
    REPORT_EARLIER=$(CLOCK_REPORTS)/clock_branches_FF.txt \
    $(MEASURE) scripts/clock_branches.tcl | tee $(BRANCH_REPORT)

HOLD_BUFFERS_ENV = REPORT_ODB=$(CLOCK_ODB) REPORT_SPEF=$(CLOCK_SPEF)/$(HOLD_CORNER).spef \
  REPORT_CORNER=$(HOLD_CORNER) REPORT_BRANCHES=$(BRANCH_REPORT)

HOLD_BUFFERS_RUN = $(HOLD_BUFFERS_ENV) $(MEASURE) scripts/hold_buffers.tcl | tee $(CLOCK_REPORTS)/hold_buffers.txt

.PHONY: clock-branches clock-branches-fault hold-buffers-fault

#--------------------------------------------------------------------------
# Reports
#--------------------------------------------------------------------------

clock-branches: $(CLOCK_AFTER)
	@mkdir -p $(CLOCK_REPORTS)
	$(CLOCK_BRANCHES_RUN)

#--------------------------------------------------------------------------
# Fault cases
#--------------------------------------------------------------------------

# $(1) case, $(2) settings, $(3) script, $(4) words that its FAIL line
# must hold. A case that fails for another reason fails the target.
define expect_failure
	@if env $(2) $(MEASURE) $(3) > $(CLOCK_FAULTS)/$(1).log 2>&1; then \
	  cat $(CLOCK_FAULTS)/$(1).log; echo "$(3) passed with fault $(1)"; exit 1; fi
	@grep -q '^FAIL .*$(4)' $(CLOCK_FAULTS)/$(1).log || { tail -n 5 $(CLOCK_FAULTS)/$(1).log; \
	  echo "$(3) failed without catching fault $(1)"; exit 1; }
	@echo "fault $(1): $$(grep '^FAIL ' $(CLOCK_FAULTS)/$(1).log | tail -n 1)"

endef

BRANCH_BASE := REPORT_ODB=$(CLOCK_ODB) REPORT_SPEF=$(CLOCK_SPEF)/FF.spef REPORT_CORNER=FF

# A wrong SPEF path, an empty database, and an FF report that lacks one
# slice's row offered to the SS session
clock-branches-fault: $(CLOCK_AFTER) $(if $(wildcard $(CLOCK_REPORTS)/clock_branches_FF.txt),,clock-branches)
	@mkdir -p $(CLOCK_FAULTS)
	@: > $(CLOCK_FAULTS)/empty.odb
	@awk '!cut && /^  u_slice/ { cut = 1; next } { print }' $(CLOCK_REPORTS)/clock_branches_FF.txt \
	  > $(CLOCK_FAULTS)/clock_branches_FF_cut.txt
	$(call expect_failure,branch_spef,$(BRANCH_BASE) REPORT_SPEF=$(CLOCK_FAULTS)/missing.spef,scripts/clock_branches.tcl,cannot read)
	$(call expect_failure,branch_database,$(BRANCH_BASE) REPORT_ODB=$(CLOCK_FAULTS)/empty.odb,scripts/clock_branches.tcl,empty)
	$(call expect_failure,branch_join,REPORT_ODB=$(CLOCK_ODB) REPORT_SPEF=$(CLOCK_SPEF)/SS.spef REPORT_CORNER=SS \
	  REPORT_EARLIER=$(CLOCK_FAULTS)/clock_branches_FF_cut.txt,scripts/clock_branches.tcl,is missing from)
	@echo "clock_branches.tcl failed on every fault, as it must"

# A wrong SPEF path, a buffer with its loads cut, and the FF report in
# place of the one that joins both corners
hold-buffers-fault: $(CLOCK_AFTER) $(if $(wildcard $(BRANCH_REPORT)),,clock-branches)
	@mkdir -p $(CLOCK_FAULTS)
	$(call expect_failure,hold_spef,$(HOLD_BUFFERS_ENV) REPORT_SPEF=$(CLOCK_FAULTS)/missing.spef,scripts/hold_buffers.tcl,cannot read)
	$(call expect_failure,hold_dangling,$(HOLD_BUFFERS_ENV) REPORT_FAULT=dangling,scripts/hold_buffers.tcl,class unknown)
	$(call expect_failure,hold_one_corner,$(HOLD_BUFFERS_ENV) REPORT_BRANCHES=$(CLOCK_REPORTS)/clock_branches_FF.txt,scripts/hold_buffers.tcl,lacks the SS or FF mean)
	@echo "hold_buffers.tcl failed on every fault, as it must"
