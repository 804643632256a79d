# garret_npd_hist256_1ghz: settings that differ from the memory derivative's,
# which the flow reads first

# clock tree: at 1.0 ns the placed registers stand farther apart, and BUFx4
# leaves drove 7 registers on average, 1,127 leaves that took the tree to 9
# levels and 371 ps of insertion at SS; BUFx8 leaves drive twice as many, in
# 8 levels
set cts(leaf_buffer) BUFx8_ASAP7_75t_L
