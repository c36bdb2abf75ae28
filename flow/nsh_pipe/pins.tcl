set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die_width [expr {[[$block getDieArea] dx] * $to_um}]
set die_height [expr {[[$block getDieArea] dy] * $to_um}]

# the central column lies between two SRAM halves of four SRAMs and two channels
set ram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] * $to_um}]
set column_left [expr {4 * $ram_width + 2 * $::env(MATCH_CHANNEL_WIDTH)}]
set column_right [expr {$die_width - $column_left}]
set column_width [expr {$column_right - $column_left}]

# clock at the middle of the north edge
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary

# Each chain's two pins sit together, one pair in each eighth of the column, so that the
# chain's first and last flops can be the registers under them.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$column_left + ($chain + 0.5) * $column_width / $chains}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.6}] $die_height] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.6}] $die_height] \
    -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [expr {$die_width / 2 - 3.0}] $die_height] \
  -force_to_die_boundary
place_pin -pin_name scan_mode -layer M5 -location [list [expr {$die_width / 2 + 3.0}] $die_height] \
  -force_to_die_boundary

# every other port over the central column, placed by the pin placer after a first placement
set column_region "top:[format %.3f $column_left]-[format %.3f $column_right]"
set_io_pin_constraint -direction input -region $column_region
set_io_pin_constraint -direction output -region $column_region
