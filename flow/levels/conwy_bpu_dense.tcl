# The dense outline: the first stepping's netlist at 937.5 MHz in an outline
# about a fifth smaller (the specification, section Dense outline).

# FLOORPLAN
# At 65% the row step gives a core of 143.10 x 114.48 um, 65.8% of it
# taken by the synthesized cells and the macros.
set utilization 0.65

# MACROS
# The rows and tables of the first stepping, with each channel as wide as
# the nets that it carries out to the band need (the specification,
# section Dense outline). Level 0 gets what the north row has to spare,
# because the nets that its pairs share cross the second pair on M6 and
# come down at the pin edges of its channels.
set macro_rows {
  south {
    {u_t1 {MY 10.6 R0 0}}
    {u_t2 {MY 10.6 R0 0}}
    {u_t3 {MY 10.6 R0 0}}
    {u_t4 {MY 10.6 R0 0}}
    {u_t5 {MY 10.6 R0 0}}
  }
  north {
    {u_t6 {MY 7.6 R0 0}}
    {u_l0 {MY 11.3 R0 0}}
    {u_l0 {MY 11.3 R0 0}}
    {u_btb {MY 9.2 R0 0}}
    {u_bim {MY 5.2}}
  }
}

# PLACEMENT
set place_density 0.75
# With timing alone, the first global route left one edge at capacity in
# the band under the first level-0 pair, where the loop's select gathers,
# and level 0's first channel at 96% of what detailed routing can fill,
# while placement's own estimate put its fullest 1% of bins at 0.94 of the
# target and so never swelled a cell. Cells now swell from 0.9.
set place_options {-routability_driven -routability_target_rc_metric 0.9}
set place_repair_setup 1

# CLOCK TREE
set cts_early_leaf_ps 20

# ROUTING
# With the critical nets routed without priority, every overflow left stood
# on M6 at the pin edges of the level-0 pairs, seven nets against a capacity
# of six: the nets that the pairs share cross the second pair's macros on M6,
# the only signal layer over them that runs east to west. M6 holds no cell
# pins, so it keeps a reserve of 12% where the other layers keep 25%; at
# 15% the global route of run 15 left single edges one track over their
# reserve (run 15's record).
set groute_layer_adjustments {M6 0.12}
