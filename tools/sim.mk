# SIMULATION
# Four states, every register from X, kit cells without their specify blocks.
SIM_THREADS ?= 8
SIM_RUN = $(POPPY) sim --threads $(SIM_THREADS) -nospecify $(addprefix -v ,$(SIM_MODELS))
sim_top = --top $(1)
sim_args_file = -f $(1)

# RANDOM START
# Arguments: seed, module. Every instance of the module starts from two-state values drawn from the
# seed, and the rest of the design runs in four states. The simulator calls this mode a trial and
# says so in each log.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# ACTIVITY WINDOW
# Arguments: SAIF file, scope, first and last tick (ps), log. The run is cut at the window's end and
# then exits 1, so the status line tells that stop from a failure.
sim_activity_run = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4) \
	--status $(1).status --status-ended >$(5) 2>&1; grep -q '^timeout' $(1).status

# NETLIST FROM A LAYOUT DATABASE
NETLIST_WRITE = $(PNR_RUN) scripts/write_netlist.tcl

# POWER
POWER_RUN = $(PNR_RUN) scripts/power_window.tcl
