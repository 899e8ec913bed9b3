# repairs size and buffer but rebuild no logic, since rebuilt cones land where the placer's
# pull across the srams' walls puts them
set_opt_config -keep_logic 1
