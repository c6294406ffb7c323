# ==============================================================================
# ishizuchi_ct.toml    Sign-off configuration of the block
# ==============================================================================

include = "signoff/ishizuchi_ct.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Flow outputs
# ------------------------------------------------------------------------------

# The layout is the ECO round's by default: -D variant=base for the routed
# database before it
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/ishizuchi_ct/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/ishizuchi_ct/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/ishizuchi_ct/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "mode_a"
sdc  = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc  = ["constraints/mode_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the locked limits
# ------------------------------------------------------------------------------

# Neighbouring blocks on the chip: a mid-size kit buffer drives every input,
# and every output sees about one buffer input and a short wire.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# link_ready has the link port's budget, against link_clk
[[timing.port]]
name     = "link_ready"
modes    = ["mode_a", "mode_b"]
input_ns = [0.0, 3.2]

# During shift the functional ports keep still and are timed against scan_clk
# at half its period, like the scan ports.
[[timing.port]]
name     = "bf_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name     = "link_ready"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = "link_data*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "link_valid"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "link_last"
modes     = ["shift"]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Test mode, ahead of the functional entries
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "link_rst_n"]
reason = "in test mode each reset synchronizer passes its port straight to the registers, so that no shifted value can reach a reset pin; the resets stay inactive during shift"

# Clock mux
[[crossing]]
scheme = "synchroniser"
from   = ["rate_sel"]
to     = ["u_clock_select.u_sync_800.first_stage*", "u_clock_select.u_sync_640.first_stage*"]
reason = "asynchronous rate select, taken into each leg of the clock mux by a two-flop synchronizer on the leg's own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_select.pass_800", "u_clock_select.pass_640"]
reason = "the token bit of each leg, taken into the other leg by a two-flop synchronizer on that leg's clock"

[[crossing]]
scheme = "other"
modes  = ["mode_a", "mode_b"]
from   = ["core_rst_n"]
to     = ["u_clock_select.pass_800", "u_clock_select.pass_640"]
reason = "the token flops are released straight from the reset port, so that the selected leg starts on the first edge after release; a release near an edge only moves the hand-over one edge later, while the gate enables are still held by the legs' synchronized resets"

# Resets
[[crossing]]
scheme = "reset"
modes  = ["mode_a", "mode_b"]
from   = ["core_rst_n", "link_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer on every clock that it clears"

# Link FIFO
[[crossing]]
scheme   = "synchroniser"
from     = ["u_async_fifo.*"]
to       = ["u_async_fifo.u_write_pointer_sync.first_stage", "u_async_fifo.u_read_pointer_sync.first_stage"]
gated_by = ["u_async_fifo.pointer_reset_n"]
reason   = "Gray-coded FIFO pointers, one bit changing per step, each taken into the other domain by a two-flop synchronizer; the synchronizers clear with the pointers"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core_reset_sync.release_stage", "u_link_reset_sync.release_stage", "u_async_fifo.core_running"]
to       = ["u_async_fifo.u_core_reset_to_link.first_stage", "u_async_fifo.u_link_reset_to_core.first_stage"]
gated_by = ["u_async_fifo.pointer_reset_n"]
reason   = "each domain's synchronized reset, and the link side's echo of the core reset, taken into the other domain by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_async_fifo.storage*"]
reason = "FIFO entries, read only after the entry's write pointer has passed the link side's pointer synchronizer"

[[crossing]]
scheme = "other"
modes  = ["mode_a", "mode_b"]
from   = ["u_core_reset_sync.release_stage", "u_link_reset_sync.release_stage"]
to     = ["u_async_fifo.*"]
reason = "the FIFO pointers clear only while both resets are asserted; when the core reset releases first the link reset still holds the read pointer on a write pointer of zero, and when the link reset releases first the core reset still holds link_held, so the write pointer keeps its value, and the read pointer synchronizer samples a read pointer of zero, so no release changes a pointer bit"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers replace the mapped ones after the floorplan, and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "mode_a"
