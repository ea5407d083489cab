# The routed top still has shorts at the table macro column, so extraction is told to
# go on past them instead of stopping.
set ::extract_options {-allow_connection_faults}
# Hold repair stops at its buffer cap with a warning instead of an error.
set ::hold_repair_options {-warn_on_max_buffer_count}
# The tree builder trades skew for timing unless a bound is given, in ps.
set ::cts_skew_options(20) {-max_skew 20}
set ::cts_skew_options(30) {-max_skew 30}
