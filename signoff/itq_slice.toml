# Instance traversal queue slice
include = "signoff/itq_slice.limits.toml"
design = "designs/itq_slice.json"
name = "itq_slice-$variant"

# Build variant, as the flow's FLOW_VARIANT
[vars]
variant = "base"

# Flow results
[files]
synth = "build/itq_slice/results/asap7/itq_slice/$variant/1_2_yosys.v"
odb = "build/itq_slice/results/asap7/itq_slice/$variant/6_final.odb"
gds = "build/itq_slice/results/asap7/itq_slice/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/itq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itq_slice_shift.sdc"]

# Port budgets
# The top takes 60% of the period outside the slice, and every port has a flop at its pin.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register file
# The kit's model has other ports, so the project's own model stands in.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low, and the flow stitches four chains on clk after placement"
