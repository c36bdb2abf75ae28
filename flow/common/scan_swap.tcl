# The platform has no scan_replace for asap7, so each DFFHQNx<n> becomes SDFHx<n> here,
# in LVT like every flop, whatever threshold the floorplan's repair gave the plain one.
# SDFH stores the complement like DFFHQN, so QN keeps its loads. Flops named in
# SCAN_KEEP_OUT (glob patterns) stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set keep_out [expr {[info exists ::env(SCAN_KEEP_OUT)] ? $::env(SCAN_KEEP_OUT) : ""}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_[A-Z]+$} $master_name -> drive]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $keep_out {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for $master_name"
  }
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 912 "scan swap: $swapped flops to SDFH, $kept kept plain"
