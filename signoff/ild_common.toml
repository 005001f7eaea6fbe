# =============================================================================
# ild_common.toml : sign-off settings shared by every release
# (the modes stand in each configuration, since an included file can't be
# overridden and a speed grade sets its own clk period in func mode)
# =============================================================================

# =============================================================================
# Macros
# =============================================================================

# The kit's behavioural model ORs each write into the old word; the project's
# model replaces it and carries the bench's soft-error hook.
[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================

# Shift mode keeps the functional budgets of the functional ports
[[timing.port]]
name = "fetch_ready"
modes = ["shift"]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fetch_bytes*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.565]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "restart_*"
modes = ["shift"]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slot_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports: 40% of the chain clock's period; chain 7 runs on ring_clk
[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test controls carry a driver only
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, released by a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["ring_reset_sync.release_stage2"]
reason = "the ring's synchronized reset clears the core's copy of it through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.config_sync.held_toggle", "ring_node.config_sync.core_request"]
reason = "CONFIG toggle into the core and the core's request for CONFIG back to the ring"

[[crossing]]
scheme = "qualified"
from = ["ring_node.config_sync.held_config"]
reason = "CONFIG word held for two ring_clk cycles and loaded after the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.error_counters.snapshot_request", "ring_node.error_counters.acknowledge", "ring_node.error_counters.clear_sequence"]
reason = "four-phase snapshot handshake and per-counter clear toggles"

[[crossing]]
scheme = "qualified"
from = ["ring_node.error_counters.snapshot_count", "ring_node.error_counters.snapshot_sequence"]
reason = "counter snapshot held until the synchronized acknowledge"
