# SIGN-OFF
# Builds the layout to GDS, runs the sign-off command on it, then the project's own checks. Each
# step runs even after a failure, and the last line counts them.
.PHONY: signoff own-checks

OWN_CHECKS ?= schedule check-floorplan check-tm2 scan-sim xprop power-idle views check-views

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "own check $$check passed"; \
	  else failed=$$((failed + 1)); echo "own check $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
