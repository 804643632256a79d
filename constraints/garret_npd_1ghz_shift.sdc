# speed grade garret_npd_1ghz: scan shift as in every release, with the
# crossing bounds at the grade's functional clk_core period
set func_core_period 1000
source [file join [file dirname [info script]] garret_npd_shift.sdc]
