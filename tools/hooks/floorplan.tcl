# Crosstalk. Sign-off times on plain tables, but the routed block broke setup at SS by 28.4 ps and hold
# at FF by 11.9 ps once switching neighbours were timed (the crosstalk analysis of the design of
# record). So every step from the floorplan on times with the neighbours and cures the nets they throw.
# The aim is held to that one term: its share and early factors stay at one, its fitted terms are off,
# and the layout parts that it would also turn on keep the stock flow's behaviour.
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0 -pins 0
set_signoff_parts -layout 0 -tight_blocks 0 -solid_blocks 0 -timecheck_fences 0 \
  -fitted_terms 0 -crosstalk_terms 1 -noise_cures 1
