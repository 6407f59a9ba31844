# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins $grid_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer options} $grid_straps {
  add_pdn_stripe -grid core -layer $layer {*}$options
}
foreach {layers options} $grid_connects {
  add_pdn_connect -grid core -layers $layers {*}$options
}

# SRAM GRID
# The core M5 straps cross every SRAM, and this grid drops the vias onto its
# M4 supply pins.
define_pdn_grid -macro -name sram -cells $macro_masters -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# BLOCK GRID
# Straps on each hardened block keep one pitch and offset from its own origin,
# so every copy is fed at the same points of its M6 pins.
if {[llength $block_masters]} {
  define_pdn_grid -macro -name block -cells $block_masters -halo $macro_halo
  add_pdn_stripe -grid block -layer M7 {*}$block_straps
  add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid block -layers {M7 M8}
}

pdngen
