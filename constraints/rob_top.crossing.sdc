# The control port crosses by a synchronized four-phase handshake, and its address, data and
# read data stay stable while the handshake is in flight. One functional core cycle bounds the
# skew between those buses and the synchronized request or acknowledge. The bound holds in
# shift mode too, because chains never mix the two clocks and the two trees are not balanced
# against each other.
set crossing_bound 909
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same bound holds for the acknowledge and read data going back to cfg_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
