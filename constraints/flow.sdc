# ==============================================================================
# flow.sdc    Implementation constraints, mode A with scan shift
# ==============================================================================

# The flow builds one layout for mode_a, mode_b and shift. It times mode A,
# with test_mode and scan_en left free so that shift paths on both trees get
# hold repair too. It is read once before the clock tree, and again after it
# with clock_tree_built set, which propagates the clocks and moves the port
# budgets to the registers' mean clock arrival.

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Neighbouring blocks
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The flow takes the synthesis target from the first period in this file.
create_clock -name clk_800  -period 9.375    [get_ports clk_800]
create_clock -name clk_640  -period 11.71875 [get_ports clk_640]
create_clock -name link_clk -period 8.0      [get_ports link_clk]
create_clock -name scan_clk -period 40.0     [get_ports scan_clk]

set clk_800_period  9.375
set clk_640_period  11.71875
set core_clk_period 9.375
set link_clk_period 8.0
set scan_clk_period 40.0

# The mux output follows the clk_800 leg, through its clock gate and the OR
# gate, as in mode_a.
create_generated_clock -name core_clk -source [get_ports clk_800] -master_clock clk_800 \
    -divide_by 1 -combinational [get_pins u_clock_select.u_clock_or.u_cell/X]

set_clock_uncertainty -setup 0.28125   [get_clocks {clk_800 core_clk}]
set_clock_uncertainty -setup 0.3515625 [get_clocks clk_640]
set_clock_uncertainty -setup 0.24      [get_clocks link_clk]
set_clock_uncertainty -setup 1.2       [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05      [all_clocks]

# Mode A times the clk_800 leg. The clk_640 leg's clock gate is held closed
# at its enable, so its clock never reaches the core tree.
set_case_analysis 0 [get_pins u_clock_select.u_gate_640.u_cell/GATE]

# The test muxes put scan_clk on both trees in place of core_clk and link_clk,
# and the two never run together. core_clk and link_clk stay in one group, so
# the FIFO bounds below hold.
set_clock_groups -physically_exclusive -group {core_clk link_clk} -group scan_clk

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Clock mux legs
# ------------------------------------------------------------------------------

set leg_800_first_stage [get_pins u_clock_select.u_sync_800.first_stage*/D]
set leg_640_first_stage [get_pins u_clock_select.u_sync_640.first_stage*/D]

# Each leg reads the other leg's enable through a two-flop synchronizer on its
# own clock, and the board clocks have no phase relation. The bound keeps the
# enable's path to the first stage within one period of the capturing clock.
set_max_delay $clk_640_period -ignore_clock_latency -from [get_clocks clk_800] -to $leg_640_first_stage
# No hold relation between the unrelated board clocks.
set_false_path -hold -from [get_clocks clk_800] -to $leg_640_first_stage

# The clk_640 leg's enable into the clk_800 leg, as above.
set_max_delay $clk_800_period -ignore_clock_latency -from [get_clocks clk_640] -to $leg_800_first_stage
# No hold relation between the unrelated board clocks.
set_false_path -hold -from [get_clocks clk_640] -to $leg_800_first_stage

# rate_sel is asynchronous and enters only the synchronizers of the two legs.
# Each path is bounded by one period of the leg's own clock.
set_max_delay $clk_800_period -ignore_clock_latency -from [get_ports rate_sel] -to $leg_800_first_stage
# rate_sel into the clk_640 leg, as above.
set_max_delay $clk_640_period -ignore_clock_latency -from [get_ports rate_sel] -to $leg_640_first_stage
# No hold relation to an asynchronous input.
set_false_path -hold -from [get_ports rate_sel]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through a synchronizer,
# so each path from a reset port is bounded by one period of the clock that
# captures it, and removal is not checked against a source that has no clock.
# With test_mode free, the synchronizers' bypass also carries the ports to
# every register of their trees, under the functional clocks and scan_clk.

# core_rst_n clears the clk_800 leg of the clock mux: its token and its
# reset synchronizer.
set_max_delay $clk_800_period  -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks clk_800]
# core_rst_n clears the clk_640 leg of the clock mux, as above.
set_max_delay $clk_640_period  -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks clk_640]
# core_rst_n into the core reset synchronizer and through its bypass.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
# core_rst_n through the bypass in shift.
set_max_delay $scan_clk_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks scan_clk]
# Removal against an asynchronous source.
set_false_path -hold -from [get_ports core_rst_n]

# link_rst_n into the link reset synchronizer and through its bypass.
set_max_delay $link_clk_period -ignore_clock_latency -from [get_ports link_rst_n] -to [get_clocks link_clk]
# link_rst_n through the bypass in shift.
set_max_delay $scan_clk_period -ignore_clock_latency -from [get_ports link_rst_n] -to [get_clocks scan_clk]
# Removal against an asynchronous source.
set_false_path -hold -from [get_ports link_rst_n]

# ------------------------------------------------------------------------------
# Link FIFO between core_clk and link_clk
# ------------------------------------------------------------------------------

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

# Gray write pointer into its link_clk synchronizer. One bit changes per
# write, so the bound only has to keep the skew between bits under a period.
set_max_delay $link_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to $write_pointer_seen
# No hold relation between unrelated edges.
set_false_path -hold -from [get_clocks core_clk] -to $write_pointer_seen

# Gray read pointer into its core_clk synchronizer, as above.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks link_clk] -to $read_pointer_seen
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
# releases first, core_clk is still stopped by the core reset, so no edge
# meets the release.
set_max_delay $core_clk_period -ignore_clock_latency -from $link_reset -to [get_clocks core_clk]
# Removal against an unrelated edge.
set_false_path -hold -from $link_reset -to [get_clocks core_clk]

# The link side's echo of the core reset into the core_clk synchronizer, a
# level bit.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks link_clk] -to $link_state_seen
# No hold relation between unrelated edges.
set_false_path -hold -from [get_clocks link_clk] -to $link_state_seen

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set link_edge [at_mean_arrival link_clk]
set scan_edge [at_mean_arrival scan_clk]

# Beamformer, west edge
set beamformer_inputs [get_ports {bf_data[*] bf_channel[*] bf_sample[*] bf_cfg bf_valid}]
set_input_delay  {*}$core_edge -max 4.2  $beamformer_inputs
# The hold budget here is 0.15 ns earlier than the mode files' 0.0. This
# session loads both corners, and the generated core_clk then takes the slow
# corner's latency up to the mux at the fast corner too, so the budget's
# reference moves. Sign-off, one corner at a time, read these inputs' hold
# 0.16 ns worse than the flow's last repair did (the record of run 008).
set_input_delay  {*}$core_edge -min -0.15 $beamformer_inputs
# Shift mode times the same inputs against scan_clk's mean arrival
# (shift.sdc), which comes earlier than core_clk's; the same budget here lets
# hold repair see them.
set_input_delay  {*}$scan_edge -max 20.0 -add_delay $beamformer_inputs
set_input_delay  {*}$scan_edge -min -0.15 -add_delay $beamformer_inputs

# Link, east edge
set link_outputs [get_ports {link_data[*] link_valid link_last}]
set_output_delay {*}$link_edge -max 3.2  $link_outputs
set_output_delay {*}$link_edge -min 0.0  $link_outputs
set_input_delay  {*}$link_edge -max 3.2  [get_ports link_ready]
set_input_delay  {*}$link_edge -min 0.0  [get_ports link_ready]

# In shift mode the link outputs count from scan_clk's mean arrival, which the
# core tree sets, while their registers hang on the shorter link tree. The
# same budget here lets hold repair see those outputs (shift mode's link port).
set_output_delay {*}$scan_edge -max 20.0 -add_delay $link_outputs
set_output_delay {*}$scan_edge -min 0.0  -add_delay $link_outputs

# Scan, south edge. scan_en is timed like a scan input, so that the shift
# enable's net is built for scan_clk.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_edge -max 20.0 $scan_inputs
set_input_delay  {*}$scan_edge -min 0.0  $scan_inputs
set_output_delay {*}$scan_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0  [get_ports {scan_out[*]}]
