# Functional ECO settings

# placement of the new cells
# A new cell that shares eco_match_inputs input nets with a swept cell takes
# its place. The others are averaged over their neighbours eco_place_passes
# times, a link between two new cells weighing eco_new_link_weight times a
# link to a base cell, and nets of more than eco_net_limit pins left out.
set eco_match_inputs 2
set eco_place_passes 40
set eco_new_link_weight 4.0
set eco_net_limit 24
# sites kept free beside each new cell
set eco_padding 0

# timing repair
# Estimates read the new logic 0.3 to 0.6 ns faster than extraction did in
# the trial runs of revision 1.2 (run record "ECO 1"), so the repair on
# estimated wires aims further. At 0.3 its peak decisions ended 0.03 ns short
# after extraction, at 0.5 above release 1.1's own worst path.
set eco_estimate_margin 0.5
# Rounds of repair on extracted wires after the first route
set eco_timing_rounds 3
# The flow's ECO weighs 10% of area against 1% of the period, which
# declined every step on the few new paths; their area is small.
set eco_area_per_period 100
