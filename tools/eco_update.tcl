# NETLIST UPDATE
# Cells and wires that still serve stay, and the solver pairs equal nets, so
# only the changed cones are rebuilt. New cells are placed near their pins
# but not legalized.
set changed_nets [update_netlist $::env(ECO_TARGET)]
puts "netlist update: $changed_nets nets with other pins"
