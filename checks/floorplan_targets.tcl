# Floorplan and scan targets by level, each with the section of the design plan that
# states it. Lengths in um, shares of the core area as fractions.

# pipe
dict set floorplan_targets nsh_pipe utilization 0.62            ;# Floorplan: 62% at the first floorplan
dict set floorplan_targets nsh_pipe placement_allowance 0.03    ;# this check's own allowance for port, tie and repair buffers
dict set floorplan_targets nsh_pipe match_rams 16               ;# Memories
dict set floorplan_targets nsh_pipe action_rams 1               ;# Memories
dict set floorplan_targets nsh_pipe match_channel 10.0          ;# Floorplan: pin edges face a 10 um channel
dict set floorplan_targets nsh_pipe column_width 93.0           ;# Floorplan: central column about 93 um wide
dict set floorplan_targets nsh_pipe column_tolerance 1.0
dict set floorplan_targets nsh_pipe flush_tolerance 0.05        ;# Floorplan: SRAMs flush with the north and south edges
dict set floorplan_targets nsh_pipe pin_edge north              ;# Floorplan: ports on the north edge on M5
dict set floorplan_targets nsh_pipe pin_layer M5
dict set floorplan_targets nsh_pipe max_routing_layer M6        ;# Floorplan: signals on M1 to M6
dict set floorplan_targets nsh_pipe scan_chains 8               ;# Test: eight chains a pipe
dict set floorplan_targets nsh_pipe chain_flops 1000            ;# Test: at most about 1,000 flops a chain

# top
dict set floorplan_targets nsh_classifier row_density 0.55      ;# this check's own: the plan sizes the spine by routing, not by cells
dict set floorplan_targets nsh_classifier pipes 8               ;# Floorplan: two rows of four pipes
dict set floorplan_targets nsh_classifier south_orientation R0  ;# Floorplan: south pipe row
dict set floorplan_targets nsh_classifier north_orientation MX  ;# Floorplan: north pipe row
dict set floorplan_targets nsh_classifier channels {48.0 8.0 48.0} ;# Floorplan: lane channel, clock channel, lane channel
dict set floorplan_targets nsh_classifier channel_tolerance 0.2
dict set floorplan_targets nsh_classifier island_height 10.8    ;# Floorplan: island at mid-height of the clock channel's south half (height as floorplanned)
dict set floorplan_targets nsh_classifier foot_width 64.0       ;# Floorplan: lane pins in a 64 um foot centred on their channel
dict set floorplan_targets nsh_classifier max_routing_layer M7  ;# Floorplan: signals on M1 to M7
dict set floorplan_targets nsh_classifier scan_chains 88        ;# Test, with TOP_SCAN_CHAINS of the package
dict set floorplan_targets nsh_classifier chain_flops 1000      ;# Test: at most about 1,000 flops a chain

# Top ports by edge: Floorplan (lanes south at their channel's foot, results north at its
# head), Clocks (clocks enter at the centre of the south edge), and the bus entering west
# and leaving east. Scan inputs enter west with the bus and scan outputs leave east.
dict set floorplan_targets nsh_classifier pin_edges {
  south {hdr* core_clk buf_clk core_rst_n buf_rst_n}
  north {res*}
  west {pb_in* scan_in* scan_en scan_mode}
  east {pb_out* scan_out*}
}
