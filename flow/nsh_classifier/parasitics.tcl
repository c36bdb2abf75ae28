source $::env(PLATFORM_DIR)/setRC.tcl

# Long wires run up the lane channels on M5 and M7 and along the spine on M4 and M6, so
# repair buffers them for the mean of each pair rather than the platform's lower layers.
set_wire_rc -signal -h_resistance 1.60851E-02 -h_capacitance 1.82790E-01 \
  -v_resistance 1.59158E-02 -v_capacitance 1.59312E-01

# clock trunks run on M6 and M7
set_wire_rc -clock -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 \
  -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01

# the platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
