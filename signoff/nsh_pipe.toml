include = "signoff/nsh_pipe.limits.toml"
design = "designs/nsh_pipe.json"

[files]
synth = "build/nsh_pipe/synth.v"
def = "build/nsh_pipe/final.def"
gds = "build/nsh_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsh_pipe_func.sdc", "constraints/nsh_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsh_pipe_shift.sdc", "constraints/nsh_pipe.sdc"]

# every port is registered on both sides of the boundary, half the period each side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[corner]]
name = "SS_aged"
lib = ["build/aged/asap7sc7p5t_*.lib"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/aged/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/aged/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 1.0 }
