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
