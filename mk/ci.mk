# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STAGE ?= cts
CI_DATABASE ?= 4_cts
CI_ROUTED ?= 0
SIGNOFF_CONFIG := signoff/tds_core.toml
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci check-tools ci-function ci-flow ci-gate ci-early ci-layout ci-equiv

check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/ci_function

ci-flow:
	$(MAKE) $(CI_STAGE)

ci-gate:
	STAGE=$(CI_DATABASE) ROUTED=$(CI_ROUTED) $(PNR_RUN) -log $(BUILD)/logs/gate_$(CI_DATABASE).log flow/gate_metrics.tcl >/dev/null
	python3 scripts/flow_gate.py $(BUILD)/reports $(CI_DATABASE) $(CI_STAGE) signoff/pending

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/ci_early

ci-layout:
	$(MAKE) check-floorplan check-layout-faults

ci-equiv:
	$(MAKE) equiv

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-flow ci-gate ci-early ci-layout ci-equiv; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step passed"; \
	  else failed=$$((failed + 1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
