# ECO stage, second part, in a fresh session on the ECO's routed database
# flow/eco.tcl writes 6_1_eco_routed.odb and runs this file. The nets that
# the router's remaining markers name are routed again once, and the stage's
# database, DEF, netlist and SPEF are written with their reports.
set corners {SS TT FF}
set clock_tree_built 1
source flow/common.tcl
source flow/outputs.tcl
load_stage 6_1_eco_routed
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M5-M6

proc marker_count {report_file} {
  set count 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# signal nets that the router's markers name
# Names are split on white space, not as Tcl lists, which would drop the
# backslashes of escaped names. A marker beside a supply strap names the
# signal net alone.
proc marker_nets {report_file} {
  set nets {}
  if {![file exists $report_file]} {
    return $nets
  }
  set report [open $report_file]
  set text [read $report]
  close $report
  foreach {- srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $srcs] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "router marker names net $name, which is not in the block"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# the markers' nets routed again
# The global router's guides stay in the database, and the detailed router
# routes each net without a wire along them.
set drc $reports/6_1_eco_drc.rpt
set named [marker_nets $drc]
if {[llength $named]} {
  puts "router markers [marker_count $drc] on [llength $named] nets, their wires taken up"
  file copy -force $drc $reports/6_1_eco_drc_before_reroute.rpt
  foreach net $named {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_thread_count $route_threads
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  set_thread_count $threads
  log_time
}
puts "eco detailed route violations [marker_count $drc]"

# slew on the final wires
# The repair rounds cannot mend a slew that only the extraction of the final
# wires shows: in a rerun of rec-2's ECO an INVx1 driving 75 um to an output
# buffer read 321 ps against 320, and repair_design found it and changed
# nothing. The driver of each pin over its limit takes the next faster
# flavor of its cell, which keeps its footprint and pins, so no wire moves.
# The wires are extracted in a session of their own: a DEF written after an
# extraction in this session lost the patches of 19 wires (run cand-1.5).
write_db $build/6_1_eco_slew.odb
set work $build/6_1_eco_slew
set ::env(EXTRACT_DB) $build/6_1_eco_slew.odb
set ::env(EXTRACT_WORK) $work
exec openroad -exit -no_init flow/extract.tcl > $work.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $work/empty_tracks.spef
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex [regexp -all -inline {\S+} $line] 0]
    }
  }
  return $pins
}

set faster {R L L SL}
set swapped 0
foreach round {1 2} {
  set drivers {}
  foreach name [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
  }
  foreach inst [lsort -unique $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
      puts "slew: [$inst getName] ($master) has no faster flavor"
      continue
    }
    set new [[ord::get_db] findMaster $base[dict get $faster $flavor]]
    puts "slew: [$inst getName] $master to [$new getName]"
    $inst swapMaster $new
    incr swapped
  }
}
puts "slew: $swapped drivers swapped, [llength [slew_violators]] pins over the limit"

# setup with the top's buses, on the final wires
# The repair rounds time setup on the wires of the round before, and the
# second round's reroute can take a few ps from a path: cand-1.5 ended at
# -0.1 ps in make coupling on a picker endpoint that the ECO had left at
# +5. Every cell on a path below the floor takes the next faster flavor,
# which moves no wire, for at most three rounds.
read_spef -corner SS $work/with_buses_opposite.spef
set setup_floor 2.0

proc slow_path_cells {floor} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner SS -slack_max $floor -group_path_count 100 \
    -endpoint_path_count 1 -format full
  set report [sta::redirect_string_end]
  set cells {}
  foreach line [split $report "\n"] {
    if {[regexp {\s(\S+)/\S+ \((\S+_ASAP7_75t_(?:R|L))\)} $line -> name master]} {
      lappend cells $name
    }
  }
  return [lsort -unique $cells]
}

set swapped 0
foreach round {1 2 3} {
  set worst [worst_slack -max -corner SS]
  puts "setup: round $round, coupled worst slack [format %.1f $worst] ps"
  if {$worst >= $setup_floor} {
    break
  }
  foreach name [slow_path_cells $setup_floor] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "setup: cell $name of a slow path not found"
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
      continue
    }
    set new [[ord::get_db] findMaster $base[dict get $faster $flavor]]
    puts "setup: $name $master to [$new getName]"
    $inst swapMaster $new
    incr swapped
  }
}
puts "setup: $swapped cells swapped, coupled worst slack [format %.1f [worst_slack -max -corner SS]] ps,\
  hold worst slack [format %.1f [worst_slack -min -corner FF]] ps"

# fill, database and reports of the patched block
write_stage_outputs 6_1_eco
report_stage 6_1_eco
report_design_area
log_time
