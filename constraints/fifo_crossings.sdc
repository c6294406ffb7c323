# ==============================================================================
# fifo_crossings.sdc    Link FIFO paths between core_clk and link_clk
# ==============================================================================

# The two clocks are asynchronous, but no clock group is declared between
# them, because a group would remove the bounds below. Each crossing is held
# to one period of the capturing clock with the trees' latencies left out, and
# hold is not checked between unrelated edges.

set write_pointer_seen [get_pins u_async_fifo.u_write_pointer_sync.first_stage*/D]
set read_pointer_seen  [get_pins u_async_fifo.u_read_pointer_sync.first_stage*/D]
set link_state_seen    [get_pins u_async_fifo.u_link_reset_to_core.first_stage*/D]
set fifo_storage       [get_cells u_async_fifo.storage*]
set core_reset         [get_cells u_core_reset_sync.release_stage*]
set link_reset         [get_cells u_link_reset_sync.release_stage*]

# Each Gray pointer is bounded by the shorter of the two periods, less the
# skew that -ignore_clock_latency leaves out. The bits must arrive within one
# step of each other, and a step can follow the last after one launching
# period. The skew allowed is that of each tree, at both ends.
set tree_skew_limit    0.6
set gray_pointer_bound [expr { min($core_clk_period, $link_clk_period) - 2 * $tree_skew_limit }]

# Gray write pointer into its link_clk synchronizer
set_max_delay $gray_pointer_bound -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_seen
# No hold relation between unrelated edges.
set_false_path -hold -from [get_clocks core_clk] -to $write_pointer_seen

# Gray read pointer into its core_clk synchronizer
set_max_delay $gray_pointer_bound -ignore_clock_latency -from [get_clocks link_clk] -to $read_pointer_seen
# No hold relation between unrelated edges.
set_false_path -hold -from [get_clocks link_clk] -to $read_pointer_seen

# Storage to the link output register. An entry is selected only after its
# write pointer has passed both link_clk synchronizer stages, so its data has
# been stable for at least one link_clk period when it is captured.
set_max_delay $link_clk_period -ignore_clock_latency -from $fifo_storage -to [get_clocks link_clk]
# No hold relation: an entry stays unchanged until the read pointer passes it.
set_false_path -hold -from $fifo_storage -to [get_clocks link_clk]

# The core reset into the link domain: a level into its link_clk synchronizer,
# and the clear of the link side's pointer registers, which clear only while
# both resets are asserted. When the core reset releases first, the link reset
# still holds the read pointer on a write pointer of zero, so a release
# anywhere in a link_clk period changes no pointer bit.
set_max_delay $link_clk_period -ignore_clock_latency -from $core_reset -to [get_clocks link_clk]
# Removal against an unrelated edge.
set_false_path -hold -from $core_reset -to [get_clocks link_clk]

# The link reset into the core domain: a level into its core_clk synchronizer,
# and the clear of the core side's pointer registers. When the link reset
# releases first, core_clk may already run, but every register that the
# clear releases keeps its value on the next edges: the write pointer holds
# because the core reset keeps link_held set, and the read pointer
# synchronizer samples a read pointer of zero.
set_max_delay $core_clk_period -ignore_clock_latency -from $link_reset -to [get_clocks core_clk]
# Removal against an unrelated edge.
set_false_path -hold -from $link_reset -to [get_clocks core_clk]

# The link side's echo of the core reset into the core_clk synchronizer, a
# level bit.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks link_clk] -to $link_state_seen
# No hold relation between unrelated edges.
set_false_path -hold -from [get_clocks link_clk] -to $link_state_seen
