# Hold repair on global routes stops at its buffer cap with a warning, since the ECO
# repairs on extracted wires what is left. The route stage prints the buffers it added and
# the hold it left, and stops there when hold is more than 10 ps short.
set ::hold_repair_options {-warn_on_max_buffer_count}
# Setup repair also repairs the hold that it finds, up to its buffer cap. Where hold must
# wait, the cap goes to its floor: in the top's clock stage it had added 1,552 hold
# buffers against clocks that are estimated 140 ps late.
set ::setup_only_options {-max_buffer_percent 0}
# The tree builder trades skew for timing unless a bound is given, in ps.
set ::cts_skew_options(12) {-max_skew 12}
set ::cts_skew_options(20) {-max_skew 20}
set ::cts_skew_options(30) {-max_skew 30}
