# Cells that the floorplan stage adds to the synthesized netlist, by master,
# and the masters whose Liberty area differs from their LEF footprint.
# Synthesis reports Liberty areas, the floorplan and the layout check count
# footprints.

source flow/common.tcl

proc fail {message} {
  puts "floorplan_cells: FAIL $message"
  exit 1
}

foreach name {SYNTH_NETLIST FLOORPLAN_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "set $name to a readable file"
  }
}

proc tally {block} {
  set dbu [$block getDefUnits]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts [list [$master getName] [$master getType] $area]
  }
  return $counts
}

# floorplan, in a database of its own
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(FLOORPLAN_DB)} message]} {
  fail "$::env(FLOORPLAN_DB) not read: $message"
}
set floorplan [tally [[$floorplan_db getChip] getBlock]]

# synthesized netlist
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]
set synthesized [tally $block]

# added cells
set added 0.0
foreach key [lsort [dict keys $floorplan]] {
  lassign $key master type area
  set after [dict get $floorplan $key]
  set before [expr {[dict exists $synthesized $key] ? [dict get $synthesized $key] : 0}]
  if {$after != $before} {
    set delta [expr {($after - $before) * $area}]
    puts [format "added %-28s %-14s %6d -> %6d %8.2f um2" $master $type $before $after $delta]
    if {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]} {
      set added [expr {$added + $delta}]
    }
  }
}
foreach key [dict keys $synthesized] {
  if {![dict exists $floorplan $key]} {
    puts "removed [lindex $key 0] [dict get $synthesized $key]"
  }
}
puts [format "added logic cells %.2f um2 (taps and end caps not counted)" $added]

# Liberty against LEF
set liberty_total 0.0
set footprint_total 0.0
set differences [dict create]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set footprint [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    fail "no Liberty cell for [$master getName]"
  }
  set liberty [get_property $cell area]
  set liberty_total [expr {$liberty_total + $liberty}]
  set footprint_total [expr {$footprint_total + $footprint}]
  if {abs($liberty - $footprint) > 1e-4} {
    dict incr differences [format "%s Liberty %.3f LEF %.3f" [$master getName] $liberty $footprint]
  }
}
dict for {key count} $differences {
  puts "differs $key, $count instances"
}
puts [format "netlist area, Liberty %.1f um2, LEF %.1f um2" $liberty_total $footprint_total]
