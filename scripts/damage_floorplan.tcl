source flow/settings.tcl
set build $::env(BUILD_DIR)
read_db $build/3_place.odb

# turn one macro of column B by 90 degrees, which the check must refuse
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master && [regexp {ram\D{0,2}4$|ram\D{0,2}4\D} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "damaged: [$inst getName] turned to R90"
  }
}
write_db $build/damaged/3_place.odb
