read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Micrometres per pixel: 2 for the review picture, coarser for the README.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
file delete -force $::env(IMAGE)

# The display controls work only inside the GUI, so the drawing runs there, offscreen. Run outside
# it, they are skipped with a note and every layer is drawn.
gui::show {
  # CELLS AND MACROS, NO WIRES
  # The detailed view outlines every cell in grey, so the clock tree, hold and repair cells and the
  # unnamed logic stay neutral. Fill cells are hidden.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # UNITS BY COLUMN
  # Only registers and their tie cells keep a unit's name in the flat netlist.
  select -type Inst -name {*u_rx.*} -highlight 0            ;# green
  select -type Inst -name {*u_align.*} -highlight 1         ;# yellow
  select -type Inst -name {*u_store.*$*} -highlight 1       ;# store registers, not the SRAMs
  select -type Inst -name {u_window.*} -highlight 2         ;# cyan
  select -type Inst -name {g_lane*} -highlight 3            ;# magenta
  select -type Inst -name {u_dispatch.*} -highlight 3
  select -type Inst -name {u_framer.*} -highlight 4         ;# red
  select -type Inst -name {u_config.*} -highlight 4
  select -type Inst -name {u_timer.*} -highlight 4
  select -type Inst -name {u_*reset_sync.*} -highlight 4
  select -type Inst -name {*u_macro} -highlight 7           ;# dark blue
  gui::clear_selections

  save_image -resolution $::resolution $::env(IMAGE)
} false

if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
