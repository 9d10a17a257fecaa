SIM_CHECKS_DIR ?= build/checks_sim
PYTHON ?= python3

SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_DIR)/verilog/$(SRAM).v

.PHONY: scan-sim xprop power-idle sim-check-faults stitched-netlist bench-faults bench-undefined bench-upset \
	bench-powerup

# STITCHED NETLIST
# Taken from the newest layout database, so that the checks follow the flow from placement to the
# final database. A later stage left from an older run is passed over once placement is redone.
STITCHED_DB ?= $(firstword $(shell ls -t $(wildcard $(BUILD)/3_place.odb $(BUILD)/4_cts.odb \
	$(BUILD)/5_route.odb $(BUILD)/6_final.odb) 2>/dev/null))
STITCHED_NETLIST = $(SIM_CHECKS_DIR)/$(if $(STITCHED_DB),$(notdir $(STITCHED_DB:.odb=.v)),no_layout.v)
CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt

stitched-netlist: $(STITCHED_NETLIST)

$(SIM_CHECKS_DIR)/%.v: $(BUILD)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(SIM_CHECKS_DIR)
	NETLIST_DB=$< NETLIST_OUT=$@ $(NETLIST_WRITE) >$(SIM_CHECKS_DIR)/$*_netlist.log 2>&1

$(SIM_CHECKS_DIR)/no_layout.v:
	@echo "no layout database in $(BUILD): run make place first"; exit 1

# SCAN SHIFT
scan_shift = $(SIM_RUN) $(1) tb/scan_shift_tb.sv $(call sim_top,scan_shift_tb) $(call sim_args_file,$(2)) $(3)

$(SIM_CHECKS_DIR)/chain_lengths.f: $(CHAIN_REPORT)
	@mkdir -p $(SIM_CHECKS_DIR)
	awk '/^chain/ {for (i = 3; i < NF; i++) if ($$(i + 1) == "flops") printf "+chain_length%d=%d\n", $$2, $$i}' \
		$< >$@

# Shift runs once with the resets released and once with them asserted, since test_mode must hold
# them off.
scan-sim: $(STITCHED_NETLIST) $(SIM_CHECKS_DIR)/chain_lengths.f
	$(call scan_shift,$<,$(SIM_CHECKS_DIR)/chain_lengths.f) >$(SIM_CHECKS_DIR)/scan_shift.log 2>&1 \
		|| { tail -20 $(SIM_CHECKS_DIR)/scan_shift.log; exit 1; }
	$(call scan_shift,$<,$(SIM_CHECKS_DIR)/chain_lengths.f,+resets_active) >$(SIM_CHECKS_DIR)/scan_shift_resets.log 2>&1 \
		|| { tail -20 $(SIM_CHECKS_DIR)/scan_shift_resets.log; exit 1; }
	grep -h 'SCAN PASS' $(SIM_CHECKS_DIR)/scan_shift.log $(SIM_CHECKS_DIR)/scan_shift_resets.log

# FOUR-STATE RESET CHECK
XPROP_NETLISTS ?= $(BUILD)/1_synth.v $(wildcard $(STITCHED_NETLIST))
xprop_run = $(SIM_RUN) $(1) tb/xprop_tb.sv $(call sim_top,xprop_tb) $(2)

xprop: $(XPROP_NETLISTS)
	@mkdir -p $(SIM_CHECKS_DIR)
	$(call xprop_run,$(RTL_FILES)) >$(SIM_CHECKS_DIR)/xprop_rtl.log 2>&1 \
		&& grep -q '^XPROP PASS' $(SIM_CHECKS_DIR)/xprop_rtl.log || { tail -20 $(SIM_CHECKS_DIR)/xprop_rtl.log; exit 1; }
	for netlist in $(XPROP_NETLISTS); do \
		log=$(SIM_CHECKS_DIR)/xprop_$$(basename $$netlist .v).log; \
		$(call xprop_run,$$netlist) >$$log 2>&1 && grep -q '^XPROP PASS' $$log || { tail -20 $$log; exit 1; }; \
	done
	grep -H '^XPROP' $(SIM_CHECKS_DIR)/xprop_rtl.log $(foreach netlist,$(XPROP_NETLISTS),$(SIM_CHECKS_DIR)/xprop_$(notdir $(basename $(netlist))).log)

# IDLE AND FULL-LOAD POWER
# The workload runs once to the end for BENCH PASS and its window figures, and then once for each
# window with activity recorded. The bench and the simulation are deterministic, so the windows line
# up. The synthesized netlist serves until the final database exists.
POWER_NETLIST ?= $(if $(wildcard $(BUILD)/6_final.odb),$(SIM_CHECKS_DIR)/6_final.v,$(BUILD)/1_synth.v)
POWER_DEF ?= $(if $(filter $(SIM_CHECKS_DIR)/%,$(POWER_NETLIST)),$(wildcard $(BUILD)/$(notdir $(POWER_NETLIST:.v=.def))))
POWER_SPEF ?= $(if $(POWER_DEF),$(wildcard $(POWER_DEF:.def=.spef)))
POWER_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
POWER_SDC ?= constraints/func.sdc
POWER_SCOPE := tds_core_tb/dut
POWER_DIR = $(SIM_CHECKS_DIR)/power_$(notdir $(basename $(POWER_NETLIST)))
POWER_BASIS = typical corner (1.20 V, 25 C), $(if $(POWER_SPEF),extracted parasitics,$(if $(POWER_DEF),wires estimated from placement,no wire load)), estimate
BENCH_FILES := tb/tds_model_pkg.sv tb/tds_core_tb.sv
workload_run = $(SIM_RUN) $(1) $(BENCH_FILES) $(call sim_top,tds_core_tb) +test=workload +period_ns=6.237
figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" {print $$3}' $(1))

export POWER_DEF POWER_SPEF POWER_LIBS POWER_SDC POWER_SCOPE

$(POWER_DIR)/workload.log: $(POWER_NETLIST) $(BENCH_FILES)
	@mkdir -p $(POWER_DIR)
	$(call workload_run,$<) >$@.run 2>&1 || { tail -20 $@.run; exit 1; }
	grep -q '^BENCH PASS' $@.run || { tail -20 $@.run; exit 1; }
	mv $@.run $@

$(POWER_DIR)/%.saif: $(POWER_DIR)/workload.log scripts/saif_pins.py scripts/netlist.py
	start=$(call figure,$<,$*_start_ns); end=$(call figure,$<,$*_end_ns); \
	test -n "$$start" -a -n "$$end" || { echo "$<: no $* window"; exit 1; }; \
	$(call workload_run,$(POWER_NETLIST)) \
		$(call sim_activity_run,$@.raw,tds_core_tb.dut,$${start}000,$${end}000,$(POWER_DIR)/$*_sim.log) \
		|| { tail -20 $(POWER_DIR)/$*_sim.log; exit 1; }; \
	$(PYTHON) scripts/saif_pins.py --netlist $(POWER_NETLIST) --activity $@.raw --scope $(POWER_SCOPE) \
		--window-ns $$((end - start)) --out $@

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif scripts/power_window.tcl
	POWER_NETLIST=$(POWER_NETLIST) POWER_SAIF=$< $(POWER_RUN) >$@.run 2>&1 || { tail -20 $@.run; exit 1; }
	mv $@.run $@

.SECONDARY: $(POWER_DIR)/full.saif $(POWER_DIR)/idle.saif

$(POWER_DIR)/gating.txt: $(POWER_NETLIST) scripts/gated_flops.py scripts/netlist.py
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/gated_flops.py --netlist $< --liberty $(firstword $(POWER_LIBS)) --out $@

power-idle: $(POWER_DIR)/full.power $(POWER_DIR)/idle.power $(POWER_DIR)/gating.txt
	$(PYTHON) scripts/power_summary.py --workload $(POWER_DIR)/workload.log --full $(POWER_DIR)/full.power \
		--idle $(POWER_DIR)/idle.power --gating $(POWER_DIR)/gating.txt --netlist $(POWER_NETLIST) \
		--basis "$(POWER_BASIS)" --out $(POWER_DIR)/summary.txt

# FAULT CASES
# Each check must fail once on a known bad input, and for the expected reason.
SIM_FAULT_DIR = $(SIM_CHECKS_DIR)/faults

sim-check-faults: $(STITCHED_NETLIST) $(SIM_CHECKS_DIR)/chain_lengths.f $(POWER_DIR)/full.power $(POWER_DIR)/gating.txt
	@mkdir -p $(SIM_FAULT_DIR)
	$(PYTHON) tests/cases/break_chain.py --netlist $(STITCHED_NETLIST) --out $(SIM_FAULT_DIR)/broken_chain.v
	! $(call scan_shift,$(SIM_FAULT_DIR)/broken_chain.v,$(SIM_CHECKS_DIR)/chain_lengths.f) >$(SIM_FAULT_DIR)/broken_chain.log 2>&1
	grep -q 'marker not seen' $(SIM_FAULT_DIR)/broken_chain.log
	awk -F= '/chain_length3=/ {print $$1 "=" $$2 + 1; next} {print}' $(SIM_CHECKS_DIR)/chain_lengths.f \
		>$(SIM_FAULT_DIR)/wrong_length.f
	! $(call scan_shift,$(STITCHED_NETLIST),$(SIM_FAULT_DIR)/wrong_length.f) >$(SIM_FAULT_DIR)/wrong_length.log 2>&1
	grep -q 'chain 3: length' $(SIM_FAULT_DIR)/wrong_length.log
	$(PYTHON) tests/cases/drop_reset.py --rtl rtl --out $(SIM_FAULT_DIR)/rtl_no_reset
	! $(call xprop_run,$(addprefix $(SIM_FAULT_DIR)/rtl_no_reset/,$(notdir $(RTL_FILES)))) \
		>$(SIM_FAULT_DIR)/xprop_no_reset.log 2>&1
	grep -q 'unknown link' $(SIM_FAULT_DIR)/xprop_no_reset.log
	$(PYTHON) tests/cases/ungate_clocks.py --netlist $(POWER_NETLIST) --out $(SIM_FAULT_DIR)/ungated.v
	$(PYTHON) scripts/gated_flops.py --netlist $(SIM_FAULT_DIR)/ungated.v --liberty $(firstword $(POWER_LIBS)) \
		--out $(SIM_FAULT_DIR)/ungated_gating.txt
	! $(PYTHON) scripts/power_summary.py --workload $(POWER_DIR)/workload.log --full $(POWER_DIR)/full.power \
		--idle $(POWER_DIR)/full.power --gating $(SIM_FAULT_DIR)/ungated_gating.txt --netlist $(SIM_FAULT_DIR)/ungated.v \
		--basis "full-load window given as idle" --out $(SIM_FAULT_DIR)/power_summary.txt
	grep -q 'idle share over its limit, gated share under its limit' $(SIM_FAULT_DIR)/power_summary.txt
	@echo "SIM CHECK FAULTS CAUGHT"

# BENCH FAULT CASES
# What the bench checks inside the block without seeing it: each planted fault in a copy of the
# RTL must make the named run fail on a link word or an APB read, and the faults that no port can
# show (a fixed lane pointer, a store read in every phase) must leave it passing. Runs on the RTL
# alone, in about a minute.
BENCH_FAULT_DIR = $(SIM_CHECKS_DIR)/bench_faults
BENCH_FAULTS_CAUGHT = lane0:groups lane1:groups lane2:groups lane3:groups lane4:groups \
	start0:groups start1:groups start2:groups start3:groups start4:groups lane_order:groups \
	rx_sync_one:rx_reset rx_sync_three:rx_reset write_held:apb toggle_late_clear:core_reset read_hold_late:rx_reset
BENCH_FAULTS_UNSEEN = turn_fixed:groups read_every_phase:workload
bench_fault_run = $(SIM_RUN) $(addprefix $(BENCH_FAULT_DIR)/$(1)/,$(notdir $(RTL_FILES))) $(BENCH_FILES) \
	$(call sim_top,tds_core_tb) +test=$(2) +seed=1 +period_ns=6.237 >$(BENCH_FAULT_DIR)/$(1).log 2>&1

bench-faults:
	@mkdir -p $(BENCH_FAULT_DIR)
	@for entry in $(BENCH_FAULTS_CAUGHT) $(BENCH_FAULTS_UNSEEN); do \
	  $(PYTHON) tests/cases/bench_faults.py --rtl rtl --out $(BENCH_FAULT_DIR)/$${entry%%:*} --case $${entry%%:*} >/dev/null || exit 1; \
	done
	@for entry in $(BENCH_FAULTS_CAUGHT); do \
	  case=$${entry%%:*}; run=$${entry#*:}; \
	  if $(call bench_fault_run,$$case,$$run); then echo "$$case: run $$run passed"; exit 1; fi; \
	  grep -q -e 'link words differ' -e 'APB read of' $(BENCH_FAULT_DIR)/$$case.log \
	    || { echo "$$case: run $$run failed for another reason"; tail -5 $(BENCH_FAULT_DIR)/$$case.log; exit 1; }; \
	  echo "$$case: caught by $$run"; \
	done
	@for entry in $(BENCH_FAULTS_UNSEEN); do \
	  case=$${entry%%:*}; run=$${entry#*:}; \
	  $(call bench_fault_run,$$case,$$run) || { echo "$$case: run $$run failed"; exit 1; }; \
	  echo "$$case: not seen at the ports, run $$run passes"; \
	done
	@echo "BENCH FAULTS AS EXPECTED"

# UNDEFINED REQUESTS
# Requests go on through the edges around the first req_bcr whose results the interface leaves
# undefined, and the frames of the groups after them must still be right. These runs failed until
# the lanes and the framer queue were flushed at that req_bcr.
BENCH_OPEN_DIR = $(SIM_CHECKS_DIR)/bench_undefined
BENCH_OPEN_RUNS = groups:1 groups:2 first_bcr:1

bench-undefined:
	@mkdir -p $(BENCH_OPEN_DIR)
	@failed=0; for entry in $(BENCH_OPEN_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry#*:}; log=$(BENCH_OPEN_DIR)/$$run.$$seed.log; \
	  if $(SIM_RUN) $(RTL_FILES) $(BENCH_FILES) $(call sim_top,tds_core_tb) +test=$$run +seed=$$seed \
	       +undefined_requests +period_ns=6.237 >$$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "$$run seed $$seed with undefined requests: passes"; \
	  else echo "$$run seed $$seed with undefined requests: FAILS, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# SRAM UPSETS
# The errors run inside a testbench that flips single bits of stored slots in the SRAM models
# between their write and their read: charge bits, charge parity bits and valid bits, both of hits
# and of empty slots. The sign-off bench must stay out of the design, so this runs outside it.
# Every upset slot must be dropped and counted in PARITY, and the run must fail with the charge
# parity check removed (mutant 3 of the sign-off draw) and with only valid slots checked.
BENCH_UPSET_DIR = $(SIM_CHECKS_DIR)/bench_upset
BENCH_UPSETS = 24
BENCH_UPSET_FAULTS = charge_parity valid_slots_only
bench_upset_run = $(SIM_RUN) $(1) $(BENCH_FILES) tb/tds_upset_tb.sv $(call sim_top,tds_upset_tb) \
	+test=errors +seed=1 +period_ns=6.237 >$(BENCH_UPSET_DIR)/$(2).log 2>&1

bench-upset:
	@mkdir -p $(BENCH_UPSET_DIR)
	@$(call bench_upset_run,$(RTL_FILES),errors) && grep -q '^BENCH PASS' $(BENCH_UPSET_DIR)/errors.log \
	  || { echo "errors run with upsets: FAILS"; tail -20 $(BENCH_UPSET_DIR)/errors.log; exit 1; }
	@grep -q '^FIGURE sram_upsets $(BENCH_UPSETS)$$' $(BENCH_UPSET_DIR)/errors.log \
	  || { echo "errors run with upsets: not every planned upset was made"; exit 1; }
	@echo "errors run with upsets: passes, $$(awk '$$2 == "upsets_in_frames" {print $$3; exit}' \
	  $(BENCH_UPSET_DIR)/errors.log) of $(BENCH_UPSETS) upset hits in checked frames"
	@for case in $(BENCH_UPSET_FAULTS); do \
	  $(PYTHON) tests/cases/bench_faults.py --rtl rtl --out $(BENCH_UPSET_DIR)/$$case --case $$case >/dev/null || exit 1; \
	  if $(call bench_upset_run,$(addprefix $(BENCH_UPSET_DIR)/$$case/,$(notdir $(RTL_FILES))),$$case); then \
	    echo "$$case: errors run with upsets passed"; exit 1; fi; \
	  grep -q -e 'link words differ' -e 'APB read of 0x1[67]' $(BENCH_UPSET_DIR)/$$case.log \
	    || { echo "$$case: failed for another reason"; tail -5 $(BENCH_UPSET_DIR)/$$case.log; exit 1; }; \
	  echo "$$case: caught by the errors run with upsets"; \
	done
	@echo "BENCH UPSETS AS EXPECTED"

# POWER-UP FROM RANDOM STARTS
# The APB block starts from random values in every register, drawn from each seed in turn, and the
# rest of the design starts unknown as in the other runs. pclk stands and presetn is held until the
# first core reset has ended, and every register and band entry must then read its reset value. A
# stale transfer shows only where the start leaves a register write in the request payload, about
# one start in 200: on e52acc4, before the APB toggle fix, seeds 123, 152 and 408 of these failed
# and no other below 450. Each seed runs on one thread, THREADS seeds at a time, about 100 s on 8.
BENCH_POWERUP_DIR = $(SIM_CHECKS_DIR)/bench_powerup
BENCH_POWERUP_SEEDS = 450
bench_powerup_run = $(SIM_RUN) $(call sim_random_start,$(1),apb_config) $(RTL_FILES) $(BENCH_FILES) \
	$(call sim_top,tds_core_tb) +test=powerup +seed=$(1) +period_ns=6.237 >$(BENCH_POWERUP_DIR)/$(1).log 2>&1; \
	echo $$? >$(BENCH_POWERUP_DIR)/$(1).status

bench-powerup: SIM_THREADS = 1
bench-powerup:
	@rm -rf $(BENCH_POWERUP_DIR) && mkdir -p $(BENCH_POWERUP_DIR)
	@seq 1 $(BENCH_POWERUP_SEEDS) | xargs -P $(THREADS) -n 1 sh -c '$(call bench_powerup_run,$$1)' sh
	@failed=0; for seed in $$(seq 1 $(BENCH_POWERUP_SEEDS)); do \
	  log=$(BENCH_POWERUP_DIR)/$$seed.log; \
	  if [ "$$(cat $(BENCH_POWERUP_DIR)/$$seed.status 2>/dev/null)" = 0 ] && [ "$$(tail -n 1 $$log 2>/dev/null)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $$log; then continue; fi; \
	  failed=$$((failed + 1)); \
	  echo "seed $$seed: FAILS, $$(grep -m 1 -e 'APB read of' -e 'link words differ' -e ERROR $$log 2>/dev/null || echo 'no result'), see $$log"; \
	done; \
	echo "power-up from random starts: $$(( $(BENCH_POWERUP_SEEDS) - failed )) of $(BENCH_POWERUP_SEEDS) seeds pass"; \
	test $$failed -eq 0
