# The router's tree builder spends skew on timing unless a bound is given, and
# aims its slew at the constraints' clock-path limit unless given its own.
set cts(tool_options) [list -max_skew $cts(max_skew) -max_slew $cts(max_slew)]
# Repair in an engineering change leaves the placed cells where they stand.
set eco(tool_options) [list -skip_cell_moves]
# Estimates follow the router's extraction rules. The platform's per-layer
# values price a long clock leaf on M2 and M3 at about three times its routed
# delay, and a tree balanced on them clocked the history macros, whose pins lie
# 30 to 90 um from the nearest row, up to 45 ps early once routed.
set_extraction_rules_file $::env(PD_PLATFORM)/rcx_patterns.rules
