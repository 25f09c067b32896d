# router settings of the top, read by each of its stages
# The router's cures of crosstalk buffer reset nets and nets over blocks that switching neighbours
# could disturb, and no sign-off limit asks for them. On the routed top each round of them strung
# the reset nets through chains of up to a hundred buffers.
set_signoff_parts -noise_cures 0

# repair on extracted wires: rounds of repair, routing and extraction, each kept only if it gains;
# the extraction's late capacitance rises by the share given as pessimism
proc repair_on_extracted {rules pessimism setup_margin hold_margin limit_margin route_iterations} {
  repair_routed_timing -extract_args [list -ext_model_file $rules -roughly $pessimism] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -route_args [list -droute_end_iter $route_iterations]
}
