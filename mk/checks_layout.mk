# LAYOUT CHECKS
CHECKS_DIR ?= build/checks_layout
CHECK_DB ?= $(BUILD)/3_place.odb
FLOORPLAN_DEF ?= $(BUILD)/2_floorplan.def
TM2_GDS ?= $(BUILD)/6_final.gds
PLACED_DEF ?= $(BUILD)/3_place.def
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-floorplan check-tm2 check-tm2-placed check-layout-faults

FLOORPLAN_CHECK = CHECK_DB=$(CHECK_DB) FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(PNR_RUN) scripts/check_floorplan.tcl
TM2_CHECK = $(PYTHON) scripts/check_tm2.py

# The router's log goes to a file, and only the check lines and their count are printed.
define check_lines
	status=0; $(1) >$(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)  |checks: ' $(2) || tail -5 $(2); \
	exit $$status
endef

# FLOORPLAN AND SCAN
check-floorplan: $(CHECK_DB) $(FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)
	@$(call check_lines,CHECK_CASE= $(FLOORPLAN_CHECK),$(CHECKS_DIR)/check_floorplan.log)

# TOPMETAL2 SPACING
check-tm2:
	@$(TM2_CHECK) --top $(TOP) $(TM2_GDS)

# The placed DEF already holds the grid, so it can stand in for the final GDS until that exists.
check-tm2-placed: $(CHECKS_DIR)/3_place.gds
	@$(TM2_CHECK) --top $(TOP) $<

comma := ,
empty :=
space := $(empty) $(empty)
$(CHECKS_DIR)/3_place.gds: $(PLACED_DEF)
	@mkdir -p $(@D)
	strm2gds --lefdef-no-implicit-lef --lefdef-map $(PLATFORM_DIR)/sg13g2.map \
		--lefdef-lefs $(subst $(space),$(comma),$(strip $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))) \
		--lefdef-lef-layouts $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds,$(SRAM_DIR)/gds/$(SRAM).gds \
		$< $@ >$(CHECKS_DIR)/stream.log 2>&1

# FAULTS
# Each case plants one fault, and passes only where the check fails on it with the check's own line.
FLOORPLAN_FAULTS := \
	fp_core_wide:utilization \
	fp_cell_in_halo:sram_halo \
	fp_hit_pin_moved:pin_sides \
	fp_macro_flipped:macro_orientation \
	fp_scan_link_cut:scan_chains \
	fp_wire_above_metal5:routing_layers
TM2_FAULTS := \
	tm2_wide_strap:TM2\.bR \
	tm2_missing:no.layer

check-layout-faults: $(CHECK_DB) $(FLOORPLAN_DEF)
	@mkdir -p $(CHECKS_DIR)/faults
	@$(PYTHON) tests/cases/tm2_layouts.py $(CHECKS_DIR)/faults
	@passed=0; failed=0; \
	for fault in $(FLOORPLAN_FAULTS) $(TM2_FAULTS); do \
	  name=$${fault%%:*}; expected=$${fault#*:}; log=$(CHECKS_DIR)/faults/$$name.log; \
	  case $$name in \
	    fp_*) CHECK_CASE=tests/cases/$$name.tcl $(FLOORPLAN_CHECK) >$$log 2>&1 ;; \
	    *) $(TM2_CHECK) $(CHECKS_DIR)/faults/$$name.gds >$$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  line=$$(grep -E "^FAIL  ($$expected|tm2_spacing +$$expected)" $$log | head -1 | cut -c1-140); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	    echo "PASS  $$name: $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name: exit $$status, no FAIL line for $$expected (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "layout faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
