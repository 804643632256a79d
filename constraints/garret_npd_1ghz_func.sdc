# speed grade garret_npd_1ghz: clk_core at 1 GHz, which also sets the reset and
# crossing bounds
set func_core_period 1000
source [file join [file dirname [info script]] garret_npd_func.sdc]
