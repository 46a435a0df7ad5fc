#==========================================================================
# reports.mk  Power by cause and units of a signed-off database
#==========================================================================

.PHONY: power-split power-split-fault

# The sign-off run folders and the database of the units table. They
# default to this checkout's build and can name another release's folders.
POWER_FULL    ?= build/signoff/full
POWER_IDLE    ?= build/signoff/idle
ODB           ?= $(RESULTS)/$(FINAL_STAGE).odb
POWER_REPORTS ?= build/reports

POWER_SPLIT = python3 scripts/power_split.py --limits signoff/csu.limits.toml
CLOCK_PINS  = POWER_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM $(MEASURE) scripts/power_clock_pins.tcl

#--------------------------------------------------------------------------
# Power by cause
#--------------------------------------------------------------------------

# $(1) run name, $(2) sign-off run folder
define clock_pins
	POWER_RUN=$(2) POWER_OUT=$(POWER_REPORTS)/power_$(1) $(CLOCK_PINS) > $(POWER_REPORTS)/power_$(1).log \
	  || { tail -n 5 $(POWER_REPORTS)/power_$(1).log; exit 1; }
	grep -E '^(Registers|Clock-net|PASS)' $(POWER_REPORTS)/power_$(1).log
endef

# $(1) run name, $(2) sign-off run folder, $(3) title
define power_split
	$(POWER_SPLIT) --name "$(3)" --table $(2)/power/instances.tsv --report $(2)/report.json \
	  --clock-cells $(POWER_REPORTS)/power_$(1)/clock_cells.tsv \
	  --clock-pins $(POWER_REPORTS)/power_$(1)/clock_pins.tsv
endef

# One openroad session per run, one after the other, as each holds the
# whole database with its parasitics.
power-split:
	@mkdir -p $(POWER_REPORTS)
	$(call clock_pins,full,$(POWER_FULL))
	$(call clock_pins,idle,$(POWER_IDLE))
	$(call power_split,full,$(POWER_FULL),full load) --leakage > $(POWER_REPORTS)/power_split.txt \
	  || { cat $(POWER_REPORTS)/power_split.txt; exit 1; }
	echo >> $(POWER_REPORTS)/power_split.txt
	$(call power_split,idle,$(POWER_IDLE),idle) >> $(POWER_REPORTS)/power_split.txt \
	  || { cat $(POWER_REPORTS)/power_split.txt; exit 1; }
	{ echo; echo "Units of $(ODB)"; \
	  REPORT_ODB=$(ODB) openroad -no_splash -exit -threads 4 flow/report_units.tcl; } >> $(POWER_REPORTS)/power_split.txt
	cat $(POWER_REPORTS)/power_split.txt

# The split must pass on the small table and fail on an unknown cell, a
# missing column and a run folder without its files.
POWER_CASE = --table tests/cases/power_split_$(1).tsv --report tests/cases/power_split_report.json \
             --clock-cells tests/cases/power_split_clock_cells.tsv \
             --clock-pins tests/cases/power_split_clock_pins.tsv

power-split-fault:
	@mkdir -p $(POWER_REPORTS)
	$(POWER_SPLIT) --name "test table" $(call POWER_CASE,table) --leakage
	@for fault in "unknown_cell:unknown cells" "no_column:header"; do \
	  name=$${fault%%:*}; reason=$${fault#*:}; \
	  if $(POWER_SPLIT) --name "fault $$name" $(call POWER_CASE,$$name) > $(POWER_REPORTS)/power_split_$$name.txt; then \
	    cat $(POWER_REPORTS)/power_split_$$name.txt; echo "power_split.py passed with fault $$name"; exit 1; \
	  fi; \
	  cat $(POWER_REPORTS)/power_split_$$name.txt; \
	  grep -q "^FAIL .*$$reason" $(POWER_REPORTS)/power_split_$$name.txt \
	    || { echo "power_split.py failed without naming fault $$name"; exit 1; }; \
	done
	@if POWER_RUN=tests/cases POWER_OUT=$(POWER_REPORTS)/power_fault $(CLOCK_PINS) > $(POWER_REPORTS)/power_fault.log; then \
	  cat $(POWER_REPORTS)/power_fault.log; echo "power_clock_pins.tcl passed on a folder without a run"; exit 1; \
	fi; grep "^FAIL" $(POWER_REPORTS)/power_fault.log
	@echo "power split failed on every fault, as it must"
