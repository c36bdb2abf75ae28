source $::env(PLATFORM_DIR)/setRC.tcl

# long vertical wires at the top are the M7 crossings over the pipes, so vertical
# wire is taken at M7's values; otherwise repair would buffer them over the pipes
set_wire_rc -signal -h_resistance 3.23151E-02 -h_capacitance 1.73323E-01 \
  -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# clock trunks run on M6 and M7
set_wire_rc -clock -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 \
  -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
