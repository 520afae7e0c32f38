# Instance traversal queue top
# The bump feed points are written by make top-sources from the floorplan
include = ["signoff/itq_top.limits.toml", "signoff/itq_top_sources.toml"]
design = "designs/itq_top.json"
name = "itq_top-$variant"

# Allow for the flat top
# Every check reads eight slices and the top flat, so each tool gets four times its time-out.
patience = 4

# Build variant, as the flow's FLOW_VARIANT
[vars]
variant = "base"

# Flow results
[files]
synth = "build/itq_top/results/asap7/itq_top/$variant/1_2_yosys.v"
odb = "build/itq_top/results/asap7/itq_top/$variant/6_final.odb"
gds = "build/itq_top/results/asap7/itq_top/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/itq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itq_top_shift.sdc"]

# Ring station, scan and reset budgets
[[timing.port]]
name = ["ring_station*", "scan_*", "rst_n", "ring_rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Shift budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Slice master
# Its views come from the routed slice, one Liberty file per corner, each written in a session of its own.
[[macro]]
name = "itq_slice"
lef = "build/itq_slice/views/itq_slice.lef"
gds = "build/itq_slice/results/asap7/itq_slice/$variant/6_final.gds"
lib = { slow = "build/itq_slice/views/itq_slice_WC.lib", typical = "build/itq_slice/views/itq_slice_TC.lib", fast = "build/itq_slice/views/itq_slice_BC.lib" }

# Register file
# The kit's model has other ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each raw reset asserts asynchronously and is released through its own two-flop itq_reset_sync"

# Register handshakes between clk and ring_clk
# Each word crosses in an itq_handshake_sync: its request, acknowledge, restart and hold lines each enter a two-flop
# itq_sync_bit of the other side, and the held word changes only with the request toggle and is captured only
# when the synchronized toggle differs from the acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["register_block.config_sync.destination_acknowledge", "register_block.config_sync.destination_hold",
  "register_block.config_sync.destination_restart", "register_block.config_sync.source_hold",
  "register_block.config_sync.source_request", "register_block.config_sync.source_restart",
  "register_block.status_sync.destination_acknowledge", "register_block.status_sync.destination_hold",
  "register_block.status_sync.destination_restart", "register_block.status_sync.source_hold",
  "register_block.status_sync.source_request", "register_block.status_sync.source_restart"]
reason = "toggle, restart and hold lines of the configuration and status word handshakes, each into a two-flop itq_sync_bit of the other clock"

[[crossing]]
scheme = "qualified"
from = ["register_block.config_sync.source_word", "register_block.status_sync.source_word"]
to = ["register_block.config_sync.destination_data", "register_block.status_sync.destination_data"]
reason = "held words, loaded only with the request toggle and captured only once the synchronized toggle differs from the acknowledge"

# Descriptor line addresses
[[allow]]
what = "constant_output"
names = ["desc_req_addr[0]", "desc_req_addr[1]", "desc_req_addr[2]", "desc_req_addr[3]", "desc_req_addr[4]", "desc_req_addr[5]"]
reason = "the interface specification makes desc_req_addr the descriptor line followed by six zero bits, since lines are 64 bytes"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low, and the flow stitches chains 0 to 3 on clk and chain 4 on ring_clk after placement"
