# EXTRACTION AS SIGN-OFF RUNS IT
# Run by OpenROAD, whose extraction sign-off runs too, on a DEF. On R16's layout the router's own
# extraction, with the same rules and cut resistances, read 3.7% more capacitance over all nets (the
# median net 5% more), which put the flow's slow-corner setup 60 ps under sign-off's on the longest
# paths. The repair of both ECO rounds, the final reports, the schedule table, the power estimate and
# the views take this SPEF; the ECO's reports after each round keep the router's own extraction.
source flow/settings.tcl
source flow/spef_corners.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The technology LEF's cut resistances, as for every extraction of the flow
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF)
write_corner_spefs $::env(SPEF)
