# A written SDC in a fresh session at one corner, with nothing but that corner's Liberty and
# the netlist loaded. Every message after the marker line counts against it.
foreach lib $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

puts "handoff sdc: reading $::env(HANDOFF_SDC)"
if {[catch {read_sdc $::env(HANDOFF_SDC)} error]} {
  puts "Error: [regsub {^Error: } $error {}]"
  exit 1
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "Error: no clock defined"
  exit 1
}
puts "handoff sdc: $clocks clocks, [llength [get_ports]] ports"
