read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(BUILD)/6_final.odb

set views $::env(VIEWS_DIR)
set top $::env(TOP)

# ABSTRACT
write_abstract_lef $views/$top.lef

# NETLISTS
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pg.v
