# CLOCK PORT DRIVERS
# The timing models take the functional constraints with the clock ports undriven, so that no driving
# cell is counted into their arcs. The top drives these ports from its own tree.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set data_ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set ports [lmap port [lindex $args end] { expr {[get_full_name $port] in $data_ports ? $port : [continue]} }]
  set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

# FUNCTIONAL MODE
source constraints/func.sdc

rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
