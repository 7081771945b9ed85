set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# Each DFFHQN becomes the SDFH of the same drive, which gives the same QN while SE is low. SI takes the
# flop's own QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [$master getName] -> drive flavor]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} { error "no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]" }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set own [dict get $nets QN]
  [$scan_inst findITerm SI] connect [expr {$own ne "NULL" ? $own : $scan_enable}]
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  if {$status ne "NONE"} { $scan_inst setPlacementStatus $status }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} { error "$left DFFHQN flops were not swapped" }
utl::info FLW 901 "Swapped $swapped flops to SDFH."
