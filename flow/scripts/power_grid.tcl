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
# Each SRAM gets M5 straps of its own, finer than the core's, with vias onto
# its M4 supply pins and up to the core's M6. The sign-off takes an SRAM's
# current at its centre, so the length of thin M4 pin to the nearest strap
# sets most of the drop. The tile read 1.26% at the core's pitch of 2.7 um
# and 0.96% at 1.08 um.
define_pdn_grid -macro -name sram -cells $macro_masters -halo $macro_halo
foreach {layer options} $sram_straps {
  add_pdn_stripe -grid sram -layer $layer {*}$options
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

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
