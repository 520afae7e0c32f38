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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low, and the flow stitches chains 0 to 3 on clk and chain 4 on ring_clk after placement"
