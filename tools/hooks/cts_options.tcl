# The tree builder spends skew on data paths unless a bound is given, so the specification's skew limit is
# passed as its own option.
set ::cts_options [list -max_skew $::cts_max_skew]
