# ROUTED NETLIST AGAINST THE RTL
# The netlist of the final routed database is proved equal to the RTL in the functional mode, with
# scan_en and test_mode held low and the scan outputs taken off both sides.
ROUTED_EQUIV_DIR = $(abspath $(realpath $(BUILD)))/equiv_routed

.PHONY: equiv-routed

equiv-routed: EQUIV_DIR = $(ROUTED_EQUIV_DIR)
equiv-routed: $(BUILD)/6_final.odb
	rm -rf $(ROUTED_EQUIV_DIR) && mkdir -p $(ROUTED_EQUIV_DIR)/in
	NETLIST_DB=$(BUILD)/6_final.odb NETLIST_OUT=$(ROUTED_EQUIV_DIR)/routed.v $(NETLIST_WRITE) \
		>$(BUILD)/logs/equiv_routed_netlist.log 2>&1
	python3 scripts/drop_port.py scan_out $(ROUTED_EQUIV_DIR)/routed.v $(ROUTED_EQUIV_DIR)/in/net.v
	cp -r $(STAGES_DIR) $(ROUTED_EQUIV_DIR)/in/stages
	$(EQUIV_REF_ROUTED) >$(BUILD)/logs/equiv_routed_ref.log 2>&1
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|g' -e 's|@MACRO_LIB@|$(MACRO_SLOW_LIBS)|g' \
		-e 's|@THREADS@|$(THREADS)|g' $(EQUIV_TEMPLATE) >$(ROUTED_EQUIV_DIR)/job.yaml
	$(EQUIV_RUN) >$(abspath $(BUILD))/logs/equiv_routed.log 2>&1; \
		echo "exit $$?" >$(ROUTED_EQUIV_DIR)/status.txt
	tail -5 $(BUILD)/logs/equiv_routed.log
	grep -qx 'exit 0' $(ROUTED_EQUIV_DIR)/status.txt

# FAULT CASES
# Each case changes one cell of the routed netlist, found from a register's RTL name, and passes only
# where the proof ends with a difference. No answer or a time-out fails the case as a pass would.
ROUTED_FAULTS := \
	gate:u_config.response_error \
	input:u_timer.locked_q \
	hold:* \
	clock:u_config.response_error
ROUTED_FAULT_DIR = $(ROUTED_EQUIV_DIR)_faults

.PHONY: equiv-routed-faults

equiv-routed-faults: private EQUIV_DIR = $$case_dir
equiv-routed-faults: equiv-routed
	@rm -rf $(ROUTED_FAULT_DIR) && mkdir -p $(ROUTED_FAULT_DIR)
	@passed=0; failed=0; \
	for fault in $(ROUTED_FAULTS); do \
	  change=$${fault%%:*}; register=$${fault#*:}; case_dir=$(ROUTED_FAULT_DIR)/$$change; \
	  log=$(abspath $(BUILD))/logs/equiv_fault_$$change.log; \
	  mkdir -p $$case_dir/in; \
	  cp -r $(ROUTED_EQUIV_DIR)/in/ref.v $(ROUTED_EQUIV_DIR)/in/ref.v.boxes $(ROUTED_EQUIV_DIR)/in/stages $$case_dir/in/; \
	  cp $(ROUTED_EQUIV_DIR)/job.yaml $$case_dir/; \
	  if ! what=$$(python3 tests/cases/equiv_cell_changed.py --netlist $(ROUTED_EQUIV_DIR)/in/net.v \
	      --out $$case_dir/in/net.v --change $$change --register "$$register" --liberty $(SLOW_LIB) 2>&1); then \
	    echo "FAIL  $$change: $$what"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  ( $(EQUIV_RUN) ) >$$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "exit $$status" = "$(EQUIV_DIFFERENT_STATUS)" ] && grep -q '$(EQUIV_DIFFERENT_VERDICT)' $$log; then \
	    echo "PASS  $$change: $$what, exit $$status after $$seconds s"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$change: $$what, exit $$status after $$seconds s (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	  grep -oE '($(EQUIV_DIFFERENT_VERDICT)|$(EQUIV_DIFFERENCE_LINES)).*' $$log | awk '!seen[$$0]++' | cut -c1-150 | sed 's/^/      /'; \
	done; \
	echo "routed proof faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
