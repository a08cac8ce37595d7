source flow/common.tcl
load_stage 2_1_floorplan

connect_supplies
set_voltage_domain -power VDD -ground VSS

# core grid
# The rails are tapped from the M9 straps by single-column via stacks, with
# their M7 landing snapped to the block's M7 tracks, which leave out the
# tracks reserved for the top. A stack is centred on the overlap of rail and
# strap, so straps are centred between two block tracks and the snap only
# matters where a rail ends under a strap beside a macro.
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set m7_group [expr {$m7_pitch * $m7_reserved_every}]
set strap_width 1.6
set m9_pitch [expr {30 * $m7_group}]
set strap_spacing [expr {$m9_pitch / 2 - $strap_width}]
set strap_centre [expr {$m7_offset + 1.5 * $m7_pitch}]
set m9_offset [expr {$strap_centre - $core_left}]
set m9_offset [expr {$m9_offset - floor($m9_offset / $m7_group) * $m7_group + 5 * $m7_group}]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -ongrid {M7}

# M8 mesh
# Thin M8 straps run midway between two rails, clear of the stacks' M8
# landings. They sit in a grid of their own because pdngen's channel repair
# fails on an M8 layer that runs parallel to the rails in the core grid.
set row_height 0.27
set m8_width 0.08
set m8_pitch [expr {20 * $row_height}]
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$row_height / 2}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro supply pins, M4 stripes tapped from the M9 straps above them
define_pdn_grid -name macros -macro -cells $macro_master -halo [lrepeat 4 $macro_halo] \
  -orient {R0 MY}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1 -ongrid {M7}

pdngen

check_supplies -floorplanning

write_db $build/2_2_pdn.odb
