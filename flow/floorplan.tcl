source flow/common.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/func.sdc
check_constraints
set_dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# macros by query, numbered as in their instance names
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    if {![regexp {ram\D{0,2}(\d+)} [$inst getName] -> index]} {
      error "cannot number macro [$inst getName]"
    }
    lappend macros [list $index $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8 || [lindex $macros 0 0] != 0 || [lindex $macros end 0] != 7} {
  error "expected u_ram0 to u_ram7, found [llength $macros] macros"
}
set macro_master_db [[lindex $macros 0 1] getMaster]
set macro_width [um [$macro_master_db getWidth]]
set macro_height [um [$macro_master_db getHeight]]

# area from the netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area [expr {8 * $macro_width * $macro_height}]

# Macros sit on a 2.16 um grid in y, which puts their M4 pins on the M4
# tracks and their edges on row boundaries.
set row_height 0.27
set macro_grid 2.16
set macro_pitch [expr {ceil(($macro_height + $macro_gap) / $macro_grid) * $macro_grid}]
set column_height [expr {3 * $macro_pitch + $macro_height}]

# The outline is fixed by the specification's limits (die_area_um2): the die
# of the first routed run, 1.25:1, its width on three M7 pitches. The
# starting utilization is reported against it, not used to size it.
set m7_group [expr {$m7_pitch * $m7_reserved_every}]
set die_width $die_fixed_width
set die_height $die_fixed_height
if {abs($die_width / $m7_group - round($die_width / $m7_group)) > 1e-6} {
  error "die width $die_width is not a multiple of the M7 group $m7_group"
}
if {$die_width * $die_height > $die_area_max} {
  error "die $die_width x $die_height exceeds $die_area_max um2"
}
set die_width_min [expr {($column_height + 2 * $macro_grid + 2 * $core_margin) / $aspect_ratio}]
if {$die_width < $die_width_min} {
  error "die width $die_width leaves no room for the macro columns ($die_width_min)"
}
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set core_right [expr {$core_margin + floor(($die_width - 2 * $core_margin) / 0.054) * 0.054}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
set core_area_um2 [expr {($core_right - $core_margin) * ($core_top - $core_margin)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %s x %s um, starting utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]

# tracks, with the top's M7 tracks left out of the block's grid
source $platform/openRoad/make_tracks.tcl
set tech_m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $tech_m7]
set m7_grid [odb::dbTrackGrid_create $block $tech_m7]
set die_width_dbu [expr {round($die_width * $dbu)}]
set die_height_dbu [expr {round($die_height * $dbu)}]
set group_dbu [expr {round($m7_group * $dbu)}]
for {set track 1} {$track < $m7_reserved_every} {incr track} {
  set origin [expr {round(($m7_offset + $track * $m7_pitch) * $dbu)}]
  $m7_grid addGridPatternX $origin [expr {($die_width_dbu - $origin) / $group_dbu + 1}] $group_dbu
}
set pitch_dbu [expr {round($m7_pitch * $dbu)}]
set origin [expr {round($m7_offset * $dbu)}]
$m7_grid addGridPatternY $origin [expr {($die_height_dbu - $origin) / $pitch_dbu + 1}] $pitch_dbu

# macro columns
# Column B is flush with the east edge of the core, column A leaves the
# accumulator channel between them. Both face their pins into the channel.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set column_b [expr {$core_right - $macro_width}]
set column_a [expr {$column_b - $accumulator_channel - $macro_width}]
set column_a [expr {$core_left + floor(($column_a - $core_left) / 0.054) * 0.054}]
set column_bottom [expr {floor((($core_bottom + $core_top - $column_height) / 2) / $macro_grid) * $macro_grid}]

foreach entry $macros {
  lassign $entry index inst
  set row [expr {3 - $index % 4}]
  set y [expr {$column_bottom + $row * $macro_pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $column_a $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $column_b $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# rows cut around the macros, taps and end caps
set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc place_side {pins layer side first step} {
  set position $first
  foreach pin $pins {
    set next [expr {$position + ($side eq "west" ? -$step : $step)}]
    if {$pin eq "gap"} {
      set position $next
      continue
    }
    switch $side {
      west  { place_pin -pin_name $pin -layer $layer -location [list 0.12 $position] -pin_size {0.24 0.024} }
      north { place_pin -pin_name $pin -layer $layer -location [list $position [expr {$::die_height - 0.12}]] -pin_size {0.024 0.24} }
      south { place_pin -pin_name $pin -layer $layer -location [list $position 0.12] -pin_size {0.024 0.24} }
    }
    set position $next
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# West, north to south: each lane with its clock amid its data, then the
# tap-update port. Four empty slots separate the groups.
set west {}
foreach lane {0 1 2 3} {
  lappend west {*}[bus lane${lane}_data 0 27] lane_clk$lane lane${lane}_valid {*}[bus lane${lane}_data 28 55]
  lappend west gap gap gap gap
}
lappend west tap_valid tap_ready {*}[bus tap_data 0 63]
set m4_pitch 0.048
set west_span [expr {$die_height - 2 * $core_margin - 2.0}]
set west_step [expr {floor($west_span / ([llength $west] - 1) / $m4_pitch) * $m4_pitch}]
set west_first [expr {0.012 + $m4_pitch * floor(($die_height - $core_margin - 1.0 - 0.012) / $m4_pitch)}]
place_side $west $pin_layer_west west $west_first $west_step

# north: ring, centred; south: core clock at the centre, then reset and scan
set m5_pitch 0.048
set pin_step [expr {20 * $m5_pitch}]
set centre [expr {0.012 + $m5_pitch * round(($die_width / 2 - 0.012) / $m5_pitch)}]
set north [list ring_clk {*}[bus ring_in 0 3] {*}[bus ring_out 0 3]]
place_side $north $pin_layer_north_south north [expr {$centre - 4 * $pin_step}] $pin_step
set south [list core_clk rst_n scan_en {*}[bus scan_in 0 15] {*}[bus scan_out 0 15]]
place_side $south $pin_layer_north_south south $centre $pin_step

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# constants, one tie cell per load
set primary [lindex $vt_flavors 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$primary/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$primary/H] 0]

# but one for eight write mask pins
# The macros' write masks are tied high, 64 pins in a row at 0.096 um on
# each macro's pin edge. One tie cell per pin put 512 tie cells in front of
# the pin edges, where the macro inputs' hold buffers also have to go. Eight
# neighbouring mask pins share the tie cell of the first of them.
set tie_high_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_$primary]
set mask_pins_per_tie 8
set ties_removed 0
foreach entry $macros {
  set inst [lindex $entry 1]
  set mask {}
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set tie ""
    if {$net ne "NULL" && [llength [$net getITerms]] == 2} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getMaster] eq $tie_high_master} {
          set tie [$other getInst]
        }
      }
    }
    if {$tie eq ""} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell of its own"
    }
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    lappend mask [list [$box yMin] $iterm $tie]
  }
  if {[llength $mask] != 64} {
    error "[$inst getName]: [llength $mask] write mask pins tied high, expected 64"
  }
  set mask [lsort -integer -index 0 $mask]
  for {set first 0} {$first < 64} {incr first $mask_pins_per_tie} {
    set shared [[[lindex $mask $first 2] findITerm H] getNet]
    foreach pin [lrange $mask [expr {$first + 1}] [expr {$first + $mask_pins_per_tie - 1}]] {
      lassign $pin y iterm tie
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
puts "floorplan: write mask tie cells shared, $ties_removed removed"

write_db $build/2_1_floorplan.odb
