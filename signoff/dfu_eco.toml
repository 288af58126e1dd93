include = "signoff/dfu.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/backend/results/asap7/dfu/eco"
synthesized = "build/backend/results/asap7/dfu/base"   # the rehearsal changes connections and wires only

[files]
synth = "$synthesized/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Each rail is fed as from C4 bumps, 50 um apart in rows 50 um apart, the two rails' bumps alternating
# every 25 um along a row; each point lies on the M9 strap nearest its bump.
[power]
sources.VDD = [["M9", 30.08, 25.0], ["M9", 73.28, 25.0], ["M9", 127.28, 25.0],
               ["M9", 30.08, 75.0], ["M9", 73.28, 75.0], ["M9", 127.28, 75.0]]
sources.VSS = [["M9", 3.08, 25.0], ["M9", 46.28, 25.0], ["M9", 100.28, 25.0], ["M9", 143.48, 25.0],
               ["M9", 3.08, 75.0], ["M9", 46.28, 75.0], ["M9", 100.28, 75.0], ["M9", 143.48, 75.0]]

[[mode]]
name = "func"
sdc = ["flow/constraints/dfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dfu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64_nopower.lib", typical = "build/views/fakeregfile_128x64_nopower.lib", fast = "build/views/fakeregfile_128x64_nopower.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core's reset is asynchronous at the port and passes a three-stage synchronizer"

[frozen]
start = "$results/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "V5", "V6", "V7", "M7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells already placed are connected and only the changed nets are routed, on M5 and below, so the base layers and every mask from V5 up are those of the release"
