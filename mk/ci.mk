# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
CI_TARGET ?= final
CI_STAGE ?= 6_final
CI_DATABASE ?= 6_final
CI_ROUTED ?= 1
SIGNOFF_CONFIG := signoff/tds_core.toml
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci check-tools ci-function ci-bench ci-flow ci-gate ci-gate-faults ci-early ci-layout ci-scan ci-equiv ci-equiv-routed

check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/ci_function

# The bench's planted faults, the requests around the first req_bcr, the SRAM upsets and the
# power-up from random starts, outside the twelve sign-off runs.
ci-bench:
	$(MAKE) bench-faults bench-undefined bench-upset bench-powerup

ci-flow:
	$(MAKE) $(CI_TARGET)

ci-gate:
	STAGE=$(CI_DATABASE) ROUTED=$(CI_ROUTED) $(PNR_RUN) -log $(BUILD)/logs/gate_$(CI_DATABASE).log flow/gate_metrics.tcl >/dev/null
	python3 scripts/flow_gate.py $(BUILD)/reports $(CI_DATABASE) $(CI_STAGE) signoff/pending $(CI_ROUTED)

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/ci_early

ci-layout:
	$(MAKE) check-floorplan check-layout-faults

ci-equiv:
	$(MAKE) equiv

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-bench ci-flow ci-gate ci-gate-faults ci-early ci-layout ci-scan ci-equiv ci-equiv-routed; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step passed"; \
	  else failed=$$((failed + 1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The gate must fail on a report with an unconnected supply, negative setup slack and router
# violations, and name each of them.
ci-gate-faults:
	@out=$$(python3 scripts/flow_gate.py tests/cases/gate 5_route 5_route tests/cases/gate/pending_empty 1); status=$$?; \
	echo "$$out"; test $$status -ne 0 && echo "$$out" | grep -q "FAIL flow_supply_unconnected" \
	  && echo "$$out" | grep -q "FAIL flow_setup_slack" && echo "$$out" | grep -q "FAIL flow_router_violations"
	@out=$$(python3 scripts/flow_gate.py tests/cases/gate 5_route 5_route tests/cases/gate/pending_setup 1); \
	echo "$$out"; echo "$$out" | grep -q "PENDING flow_setup_slack"

# The fault cases need the passing proof's inputs, so both run in one step.
ci-equiv-routed:
	$(MAKE) equiv-routed equiv-routed-faults

# Shift through every chain of the final routed netlist.
ci-scan:
	$(MAKE) scan-sim
