# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# SYNTHESIS
SYNTH_RUN = $(GATESYN) --run-record $(BUILD)/reports/synth.run.json tools/synth.tcl \
	>$(BUILD)/logs/1_synth.log 2>&1

# LAYOUT
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit

# The router's tree builder spends skew on timing and picks weak inverters unless told, so the tree is
# built of buffers with sharp edges and no copied gates, and the schedule is then built by the flow.
# -max_skew stops it from delaying whole branches for data paths, which had made every sink later.
# Sink clusters stay under 100 um across, less than an SRAM is tall, so that no leaf net joins a
# channel's registers to cells in the gap beyond the macro: such a net went round the macro, and its
# 29 register clock pins had 0.27 ns edges at the typical corner against the limit of 0.15 ns.
# A hook that evens out the tree right after it is built
export CTS_TREE_HOOK = tools/cts_tree.tcl

export CTS_TOOL_ARGS = -no_inverters -max_slew 0.15 -no_gate_clones -max_skew 0.3 -sink_clustering_max_diameter 100

# The router's repair prices cell area against period. The core has room, so period is worth ten times
# the default, and where the worst endpoint cannot meet, repair still closes those within reach.
export REPAIR_TOOL_CONFIG = -area_per_period 10 -close_reachable 1

# EQUIVALENCE
# The reference keeps scan_out, which the RTL drives low, so the proof covers it too.
EQUIV_REF = $(GATESYN) ref --top $(TOP) --threads $(THREADS) \
	--lib $(SLOW_LIB) $(addprefix --lib ,$(MACRO_SLOW_LIBS)) \
	--findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES))
EQUIV_RUN = cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml
EQUIV_TEMPLATE = tools/equiv.yaml.in

# A difference ends in exit 1 with these lines in the log. Exit 2 is no answer, never a difference.
EQUIV_DIFFERENT_STATUS = exit 1
EQUIV_DIFFERENT_VERDICT = Verdict: NOT-EQUIVALENT
EQUIV_DIFFERENCE_LINES = Found difference for|diagnosis: suspect:

# TOOLS THAT CI NEEDS
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY)

# ROUTED NETLIST EQUIVALENCE
# The scan outputs carry chain data in the layout and are taken off both designs.
EQUIV_REF_ROUTED = $(EQUIV_REF) --remove-port scan_out
