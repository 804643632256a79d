# functional mode, scan pins held by case analysis
[[mode]]
name = "func"
sdc = ["constraints/garret_npd_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/garret_npd_shift.sdc"]
