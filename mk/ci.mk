#==========================================================================
# ci.mk  CI steps side by side, one log each
#==========================================================================

# Included by the Makefile. The source checks run beside the flow to global
# placement, and the four placed checks start together once it is built.
# Each step keeps the thread count that its own target pins.

CI_SOURCE_STEPS := model-test power-ratio-test power-split-fault four-state signoff-function \
                   revision-function revision-bench-locked revision-bench-fault four-state-revision \
                   revision-lanes8 revision-lanes8-fault
CI_PLACED_STEPS := ci-place check-floorplan-fault utilization-floorplan scan-shift-placed \
                   revision-cones-ci
CI_STEPS        := $(CI_SOURCE_STEPS) place-gp $(CI_PLACED_STEPS)
CI_LOGS         := build/ci
CI_TAIL_LINES   := 40

.PHONY: ci

#--------------------------------------------------------------------------
# One step
#--------------------------------------------------------------------------

# The log is printed under a lock, so that two steps ending together do
# not interleave their lines.
ci-step-%:
	@mkdir -p $(CI_LOGS)
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; seconds=$$((SECONDS - start)); \
	if [ $$status -eq 0 ]; then result=passed; else result=FAILED; fi; \
	echo "$$result $$seconds" > $(CI_LOGS)/$*.status; \
	{ \
	  flock 9; \
	  echo "==== ci step $*: log ===="; \
	  cat $(CI_LOGS)/$*.log; \
	  echo "==== ci step $*: $$result after $$seconds s ===="; \
	} 9> $(CI_LOGS)/print.lock; \
	exit $$status

#--------------------------------------------------------------------------
# All steps
#--------------------------------------------------------------------------

# Two makes must never run the same flow stage, so place-gp is built once
# before the placed checks start. If it fails they are not run, and count
# as failed, as does any step that leaves no result.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$SECONDS; \
	for step in $(CI_SOURCE_STEPS); do \
	  $(MAKE) --no-print-directory ci-step-$$step & \
	done; \
	{ \
	  $(MAKE) --no-print-directory ci-step-place-gp && \
	  for step in $(CI_PLACED_STEPS); do \
	    $(MAKE) --no-print-directory ci-step-$$step & \
	  done; \
	  wait; \
	} & \
	wait; \
	\
	passed=0; failed=0; summary=""; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.status ]; then \
	    read result seconds < $(CI_LOGS)/$$step.status; \
	    line="$$result in $$((seconds / 60)) min $$((seconds % 60)) s"; \
	  else \
	    result="NOT RUN"; line="NOT RUN"; \
	  fi; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  if [ "$$result" = FAILED ]; then \
	    echo; echo "==== ci step $$step: last $(CI_TAIL_LINES) lines of $(CI_LOGS)/$$step.log ===="; \
	    tail -n $(CI_TAIL_LINES) $(CI_LOGS)/$$step.log; \
	  fi; \
	  summary="$$summary\n  $$step: $$line"; \
	done; \
	seconds=$$((SECONDS - start)); \
	echo; echo "ci on $$(git rev-parse --short HEAD 2>/dev/null || echo 'no commit') in $$((seconds / 60)) min $$((seconds % 60)) s:"; \
	echo -e "$$summary"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
