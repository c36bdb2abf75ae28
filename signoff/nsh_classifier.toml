include = ["signoff/nsh_classifier.limits.toml", "signoff/nsh_classifier.bumps.toml"]
design = "designs/nsh_classifier.json"
# The timing audit behind clocks, sdc, constrained and exceptions ran past 60 minutes on the
# lane-channel layout beside other runs; each tool's time-out is six times the default.
patience = 6

# a trial layout in another build folder: -D layout=build/FOLDER
[vars]
layout = "build/nsh_classifier"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nsh_classifier_func.sdc", "constraints/nsh_classifier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nsh_classifier_shift.sdc", "constraints/nsh_classifier.sdc"]

[[corner]]
name = "SS_aged"
lib = ["build/aged/asap7sc7p5t_*.lib"]

[[macro]]
name = "nsh_pipe"
lef = "build/nsh_pipe/views/nsh_pipe.lef"
gds = "build/nsh_pipe/final.gds"
lib = { SS_aged = "build/nsh_pipe/views/nsh_pipe.SS_aged.lib", TT = "build/nsh_pipe/views/nsh_pipe.TT.lib", FF = "build/nsh_pipe/views/nsh_pipe.FF.lib" }
model = ["rtl/pkg/nsh_pkg.sv", "rtl/common/*.sv", "rtl/pipe/*.sv"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/aged/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/aged/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_pipe*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, through the pipes' scan inputs, which the RTL ties low and which a pipe reads only while scan_en is 1"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, taken through its own two-stage synchroniser on core_clk for assertion and release"

[[crossing]]
scheme = "reset"
from = ["buf_rst_n"]
modes = ["func"]
reason = "bus reset, taken through its own two-stage synchroniser on buf_clk for assertion and release"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "buf_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets released while the chains shift, and the synchronisers are kept out of the chains"

# the pipe's power on the workload from its own sign-off run, since its timing view has none
[power]
macro_mw = { nsh_pipe = 136.4 }
