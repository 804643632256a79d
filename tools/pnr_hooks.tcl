# The router's tree builder spends skew on timing unless a bound is given.
set cts(tool_options) [list -max_skew $cts(max_skew)]
