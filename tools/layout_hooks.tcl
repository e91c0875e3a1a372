# Layout hooks of the tool layer, sourced at the end of flow/common.tcl
# through LAYOUT_HOOKS (set in tools.mk). Each proc here replaces the
# OpenROAD version of the same name and arguments in flow/common.tcl.

# Routed repair: the layout tool's own command repairs on extracted
# parasitics, routes and extracts again, and undoes a round that made
# timing worse. Slew and capacitance are repaired with a margin of 15%.
proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args {-slew_margin 15 -cap_margin 15} \
    -extract_args [list -ext_model_file $rules] \
    -route_args {-bottom_routing_layer Metal2 -top_routing_layer TopMetal1}
}

# Functional ECO: the layout tool's netlist update gives registers, macros
# and ports the logic of the new netlist, keeps every cell that still
# serves, and puts new cells near their pins without legalizing them.
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Hold repair that pads only the ends below the margin: the layout tool's
# repair otherwise also pads ends that meet hold narrowly, more so near
# registers with skew on purpose.
proc repair_hold_missed {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
