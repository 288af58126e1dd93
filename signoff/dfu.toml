include = "signoff/dfu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dfu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dfu/base/6_final.odb"
gds = "build/flow/results/asap7/dfu/base/6_final.gds"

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
