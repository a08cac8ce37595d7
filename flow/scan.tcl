source flow/common.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set primary [lindex $vt_flavors 0]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary]

# plain flops, in name order so that neighbours in a bus share a tie cell
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
set plain [lsort $plain]

# Each DFFHQN is replaced by the SDFH of the same size and flavor, keeping its
# name and nets. Flops with an asynchronous clear have no scan twin and stay.
# SI is tied low, eight flops to a tie cell, until the chains are stitched.
set group_size 8
set swapped 0
foreach name $plain {
  set inst [$block findInst $name]
  regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavor
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable

  if {$swapped % $group_size == 0} {
    set tie_name scan_tie_[expr {$swapped / $group_size}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block ${tie_name}_low]
    [$tie findITerm L] connect $tie_net
  }
  [$inst findITerm SI] connect $tie_net
  incr swapped
}

set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    if {![string match DFFASRHQN* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    incr kept
  }
}
puts "scan: $swapped flops replaced by scan flops, $kept with an asynchronous clear kept"

connect_supplies
check_supplies -floorplanning

write_db $build/2_3_scan.odb
