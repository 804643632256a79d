# garret_npd_hist256_1ghz: settings that differ from the memory derivative's,
# which the flow reads first
