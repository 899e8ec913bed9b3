# the repair after routing prices area against period; at the default price it takes back every
# setup change on extracted wires, so a percent of period is worth 20 percent of area here
set_opt_config -area_per_period 20
