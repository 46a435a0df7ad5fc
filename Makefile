#==========================================================================
# Makefile  Build, check and hand-off targets of csu
#==========================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME  ?= /opt/orfs/flow
VARIANT    ?= main

FLOW_BUILD := build/flow
RESULTS    := $(FLOW_BUILD)/results/asap7/csu/$(VARIANT)
LOGS       := $(FLOW_BUILD)/logs/asap7/csu/$(VARIANT)
REPORTS    := $(FLOW_BUILD)/reports/asap7/csu/$(VARIANT)
STAMPS     := $(FLOW_BUILD)/stamps/$(VARIANT)
FINAL_STAGE := 7_eco

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list goes on the command line.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Runs repeat exactly only at a fixed thread count.
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
              FLOW_VARIANT=$(VARIANT) \
              NUM_CORES=8 \
              DONT_USE_CELLS="$(DONT_USE)" \
              $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

# From the clock tree on, setup is repaired at SS and hold at FF in one
# session. The bank has a typical view only, which both corners read.
TWO_CORNERS = CORNERS="slow fast" \
              'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
              'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

OPENROAD   := openroad -no_splash -exit -threads 8

.PHONY: all synth floorplan place-gp place cts grt route finish final eco signoff \
        ci-place check-placed check-floorplan check-floorplan-fault place-report \
        handoff macro-power-lib clean-flow FORCE signoff-base signoff-steps final-images utilization-floorplan utilization-final \
        clock-report hold-buffers power-idle power-ratio power-ratio-test scan-shift scan-shift-fault scan-shift-placed signoff-full \
        ci model model-test four-state signoff-function

all: final

#--------------------------------------------------------------------------
# Stage inputs
#--------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes. Dates are not
# used, because the checkout is laid anew while build/ may be kept.
RTL_FILES       := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(sort $(wildcard rtl/*.sv rtl/*.svh)))
SYNTH_INPUTS    := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := flow/config.mk constraints/csu.sdc flow/floorplan.tcl flow/scan_replace.tcl flow/gate_flatten.tcl \
                    flow/macros.tcl flow/pdn.tcl flow/rc.tcl
PLACE_GP_INPUTS := flow/config.mk flow/pins.tcl flow/supply_connect.tcl flow/scan_stitch.tcl
PLACE_INPUTS    := flow/config.mk flow/scan_enable_tree.tcl
CTS_INPUTS      := flow/clock_route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl \
                   constraints/csu.sdc
ROUTE_INPUTS    := flow/clock_route.mk flow/grt_pre.tcl
FINAL_INPUTS    := flow/clock_route.mk

# Synthesis reads only the design and synthesis settings of config.mk.
SYNTH_SETTINGS  := sed -n '/^\# Design/,/^\# Floorplan/p' flow/config.mk

# $(1) stage, $(2) inputs, $(3) previous stage, $(4) command whose output counts too
define stage_hash
$(STAMPS)/$(1).hash: FORCE $(if $(3),$(STAMPS)/$(3).hash)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) ; echo "VARIANT=$(VARIANT)" ; $(if $(3),cat $(STAMPS)/$(3).hash ;) $(if $(4),$(4) ;) } \
	  | sha256sum > $$@.$$$$$$$$.new && \
	  if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi
endef

$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),,$(SYNTH_SETTINGS)))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),synth))
$(eval $(call stage_hash,place_gp,$(PLACE_GP_INPUTS),floorplan))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),place_gp))
$(eval $(call stage_hash,cts,$(CTS_INPUTS),place))
$(eval $(call stage_hash,grt,$(ROUTE_INPUTS),cts))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),grt))
$(eval $(call stage_hash,final,$(FINAL_INPUTS),route))

#--------------------------------------------------------------------------
# Flow stages
#--------------------------------------------------------------------------

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place-gp:  $(STAMPS)/place_gp.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
finish:    $(STAMPS)/final.done

# The ECO stage (mk/eco.mk) is the last stage of every full build, so that
# make rebuilds exactly what is signed off.
final:     eco

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $< $@

# The constraints enter here, so that a change to them keeps the netlist.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	cp constraints/csu.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $< $@

$(STAMPS)/place_gp.done: $(STAMPS)/place_gp.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/place_gp.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) $(TWO_CORNERS) do-cts
	cp $< $@

# Detailed routing starts from a global route that is judged first.
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) $(TWO_CORNERS) do-5_1_grt
	cp $< $@

# Detailed routing is most of a run and alone on the machine, so it takes
# twelve threads.
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) $(TWO_CORNERS) NUM_CORES=12 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/route.done
	$(ORFS) $(TWO_CORNERS) do-finish do-gds
	cp $< $@

#--------------------------------------------------------------------------
# Checks after global placement
#--------------------------------------------------------------------------

PLACED_ODB := $(RESULTS)/3_3_place_gp.odb

# Every mode of the constraints is read on the placed database.
check-placed: place-gp
	@for mode in flow func shift; do \
	  CHECK_ODB=$(CURDIR)/$(PLACED_ODB) CHECK_SDC=$(CURDIR)/constraints/csu.sdc SIGNOFF_MODE=$$mode \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    || exit 1; \
	done

check-floorplan: place-gp
	CHECK_ODB=$(PLACED_ODB) CHECK_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb \
	CHECK_FAULT=$(FAULT) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan$(if $(FAULT),_$(FAULT)).log

# The check must fail on a turned bank and on a moved pin.
check-floorplan-fault: place-gp
	@for fault in turn_bank move_pin; do \
	  if $(MAKE) --no-print-directory check-floorplan FAULT=$$fault; then \
	    echo "check_floorplan passed with fault $$fault"; exit 1; \
	  fi; \
	done; echo "check_floorplan failed on every fault, as it must"

# Timing, unit places, density and pictures of the placed design
place-report: place-gp
	REPORT_ODB=$(CURDIR)/$(PLACED_ODB) REPORT_SDC=$(CURDIR)/constraints/csu.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_place_gp
	REPORT_ODB=$(PLACED_ODB) $(OPENROAD) flow/report_units.tcl | tee $(REPORTS)/units_place_gp.txt
	mkdir -p $(FLOW_BUILD)/images/$(VARIANT)
	IMAGE_ODB=$(PLACED_ODB) IMAGE_DIR=$(FLOW_BUILD)/images/$(VARIANT) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_splash -gui flow/images.tcl

# Pictures of the routed design
final-images: final
	mkdir -p $(FLOW_BUILD)/images/$(VARIANT)_final
	IMAGE_ODB=$(RESULTS)/$(FINAL_STAGE).odb IMAGE_DIR=$(FLOW_BUILD)/images/$(VARIANT)_final QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -no_splash -gui flow/images.tcl

ci-place: check-placed check-floorplan macro-power-lib
	signoff run signoff/csu.toml --early $(PLACED_ODB)

#--------------------------------------------------------------------------
# Measurements
#--------------------------------------------------------------------------

MEASURE := scripts/openroad_measure.sh

utilization-floorplan: floorplan
	REPORT_ODB=$(RESULTS)/2_floorplan.odb UTILIZATION_TARGET=47 UTILIZATION_TOLERANCE=1 \
	  $(MEASURE) scripts/utilization.tcl | tee $(REPORTS)/utilization_floorplan.txt

utilization-final: final
	REPORT_ODB=$(RESULTS)/$(FINAL_STAGE).odb $(MEASURE) scripts/utilization.tcl | tee $(REPORTS)/utilization_final.txt

# Skew, insertion, port registers and SLVT share, one session per corner,
# on the parasitics that the full sign-off run extracted
CLOCK_SPEF ?= build/signoff/full/parasitics

clock-report: final
	@for corner in SS TT FF; do \
	  REPORT_ODB=$(RESULTS)/$(FINAL_STAGE).odb REPORT_SPEF=$(CLOCK_SPEF)/$$corner.spef REPORT_CORNER=$$corner \
	    $(MEASURE) scripts/clock_report.tcl | tee $(REPORTS)/clock_report_$$corner.txt || exit 1; \
	done

# Hold and repair buffers by class, and functional ones by branch pair
hold-buffers: clock-branches
	$(HOLD_BUFFERS_RUN)

# The idle run's power, from the same analysis as the sign-off's own
power-idle: final macro-power-lib
	signoff run signoff/csu.toml --only power -D workload=test=idle \
	  -D from=idle_start_ns -D to=idle_end_ns --out build/signoff/idle

# Standard-cell power of the idle run over that of the sustained workload
# in the full sign-off run
power-ratio:
	python3 scripts/power_ratio.py build/signoff/full/report.json build/signoff/idle/report.json

# The ratio script must fail on an idle figure over the limit.
power-ratio-test:
	python3 scripts/power_ratio.py tests/cases/power_sustained.json tests/cases/power_idle.json
	@if python3 scripts/power_ratio.py tests/cases/power_sustained.json tests/cases/power_idle_high.json; then \
	  echo "power_ratio.py passed an idle figure over the limit"; exit 1; fi

#--------------------------------------------------------------------------
# Scan shift
#--------------------------------------------------------------------------

SCAN_NETLIST ?= $(RESULTS)/$(FINAL_STAGE).v
SCAN_SHIFT   := build/scan_shift

# Every chain on the final netlist, or on the netlist or database that
# SCAN_NETLIST names
scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST)

# The check must fail on a flop that leaves shift, an open chain and a
# flop dropped from its chain.
scan-shift-fault:
	@mkdir -p $(SCAN_SHIFT)
	@for fault in se cut swap; do \
	  if scripts/scan_shift.sh $(SCAN_NETLIST) --break-chain 5 --fault $$fault > $(SCAN_SHIFT)/fault_$$fault.log; then \
	    cat $(SCAN_SHIFT)/fault_$$fault.log; echo "scan_shift passed with fault $$fault"; exit 1; \
	  fi; \
	  grep -v ": PASS," $(SCAN_SHIFT)/fault_$$fault.log; \
	  grep -qE "caught by: (simulation|trace|flop-count)" $(SCAN_SHIFT)/fault_$$fault.log \
	    || { echo "scan_shift failed without catching fault $$fault"; exit 1; }; \
	done; echo "scan_shift failed on every fault, as it must"

# Chains of the placed database, as CI has no routed one
scan-shift-placed: place-gp
	$(MAKE) --no-print-directory scan-shift scan-shift-fault SCAN_NETLIST=$(PLACED_ODB)

#--------------------------------------------------------------------------
# Sign-off
#--------------------------------------------------------------------------

# Every check on the final layout, with the run's figures recorded in
# runs/signoff.csv
signoff-full: final macro-power-lib
	signoff run signoff/csu.toml --record --out build/signoff/full

# From the sources to GDS, then every check of the sign-off and every
# script of the project's own. The steps of the first group run side by
# side; the steps of the second read the first group's parasitics and
# reports, so they follow, one at a time. Each step runs, and the summary
# counts them. make signoff signs off release 1.2, the REVISION ECO
# (mk/revision.mk sets its steps); make signoff-base signs off release
# 1.1's database with these steps.
SIGNOFF_FIRST   := signoff-full power-idle utilization-floorplan utilization-final \
                   scan-shift four-state
SIGNOFF_THEN    := clock-report hold-buffers power-ratio power-split
SIGNOFF_AFTER   := final macro-power-lib
SIGNOFF_VERDICT := signoff-full
SIGNOFF_LOGS    := build/signoff/steps

signoff-base:
	$(MAKE) --no-print-directory signoff-steps SIGNOFF_LOGS=build/signoff/steps_base

signoff-steps: $(SIGNOFF_AFTER)
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_FIRST); do \
	  { $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$step.status; } & \
	done; wait
	@for step in $(SIGNOFF_THEN); do \
	  $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/$$step.status; \
	done
	@passed=0; failed=0; \
	for step in $(SIGNOFF_FIRST) $(SIGNOFF_THEN); do \
	  echo "==== $$step ===="; tail -n 25 $(SIGNOFF_LOGS)/$$step.log; \
	done; \
	echo; echo "make signoff on $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes'):"; \
	for step in $(SIGNOFF_FIRST) $(SIGNOFF_THEN); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "  $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "  $$step: FAILED"; \
	  fi; \
	done; \
	grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$(SIGNOFF_VERDICT).log | tail -n 1 | sed 's/^/  verdict: /'; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

#--------------------------------------------------------------------------
# Hand-off views and ECO stage
#--------------------------------------------------------------------------

include mk/eco.mk
include mk/handoff.mk
include mk/reports.mk
include mk/clock_reports.mk
include mk/revision.mk
include mk/revision_cones.mk
include mk/revision_signoff.mk

#--------------------------------------------------------------------------
# Bank Liberty for power
#--------------------------------------------------------------------------

# The kit's clock-pin energy of the bank is a placeholder. Power and drop
# use a copy without its internal power tables and count the bank apart.
macro-power-lib: $(FLOW_BUILD)/lib/fakeregfile_128x64.lib

$(FLOW_BUILD)/lib/fakeregfile_128x64.lib: flow/strip_internal_power.tcl
	mkdir -p $(dir $@)
	tclsh flow/strip_internal_power.tcl \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

#--------------------------------------------------------------------------
# Verification
#--------------------------------------------------------------------------

# Murphi models of the slice and the timestep sequence, outside CI
model:
	model/murphi/run.sh

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

four-state:
	scripts/four_state.sh

# lock, design, bench, coverage and mutants need only the sources
signoff-function:
	signoff run signoff/csu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

include mk/ci.mk

clean-flow:
	rm -rf $(FLOW_BUILD)/results/asap7/csu/$(VARIANT) $(LOGS) $(REPORTS) $(STAMPS) \
	  $(FLOW_BUILD)/objects/asap7/csu/$(VARIANT)

FORCE:
