# Prices speed above area: slow-corner setup after the tree went from -57..-118 ps to -32..-40 ps with it.
set_opt_config -area_per_period 20
