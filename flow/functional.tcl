set corners {SS TT FF}
set clock_tree_built 1
source flow/common.tcl
source flow/outputs.tcl
load_stage 6_1_eco
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M5-M6
report_clock_slack $reports/6_2_functional_before_slack.txt

# added logic, mapped as synthesis maps the block
set cell_libs {}
foreach flavor $vt_flavors {
  foreach family {INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${slow_corner}_nldm_2*.lib*]
  }
}
set abc_args {}
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
  lappend abc_args -dont_use $cell
}
set mapped $build/functional_logic.v
exec yosys -q -l $build/logs/6_2_functional_synth.log -p "read_slang --top functional_logic flow/functional_logic.sv; \
  synth -top functional_logic -flatten -noabc; abc $abc_args -D $core_period; opt_clean -purge; \
  write_verilog -noattr -noexpr -nohex -nodec $mapped"

# the database keeps the netlist's escaped brackets in instance names
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc register_output {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the block"
  }
  return [[$inst findITerm QN] getNet]
}

proc pin_net {name pin} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the block"
  }
  return [[$inst findITerm $pin] getNet]
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# inputs of the added logic
set inputs [dict create]
foreach {port register count} {
  best_cycle_n u_picker.best_cycle 5
  best_slot_n u_picker.best_slot 4
  group_lag_n u_canceller.group_lag 40
  removal_request_n u_picker.removal_request 4
  group_write_lag_n u_registers.coef_write_value 10
} {
  for {set bit 0} {$bit < $count} {incr bit} {
    dict set inputs "$port\[$bit\]" [register_output "$register\[$bit\]_reg"]
  }
}
for {set group 0} {$group < 4} {incr group} {
  dict set inputs "group_placed_n\[$group\]" [register_output "u_canceller.g_group\[$group\].placed_reg"]
}
dict set inputs group_write_n [register_output u_registers.group_write_reg]
dict set inputs group_write_placed_n [register_output u_registers.group_write_placed_reg]
dict set inputs resync_n [register_output u_registers.resync_reg]
dict set inputs resync_request_n [register_output u_word.resync_request_reg]

# loads that move to the added logic's outputs
# The update's turn is formed by _107858_ (port free and no removal queued)
# and update_waiting's hold term by _108810_; the update is issued by
# _107862_ and its inverse by _107866_, both from the all-placed net. The
# removal side of the same queue-empty net (_107871_, removal_queued) stays.
set queue_empty [pin_net _107858_ B]
set all_placed [pin_net _107862_ B]
set queued {}
for {set group 0} {$group < 4} {incr group} {
  lappend queued [register_output "u_picker.queued\[$group\]_reg"]
}
set queue_driver ""
foreach iterm [$queue_empty getITerms] {
  if {[$iterm isOutputSignal]} {
    set queue_driver [$iterm getInst]
  }
}
set queue_inputs {}
foreach pin {A B C D} {
  lappend queue_inputs [[$queue_driver findITerm $pin] getNet]
}
if {![string match AND4* [[$queue_driver getMaster] getName]] || [lsort $queue_inputs] ne [lsort $queued]} {
  error "_107858_/B is not the queue-empty AND of the queued registers"
}
if {[pin_net _107858_ A] ne [register_output u_picker.offer_valid_reg]} {
  error "_107858_/A is not the port-free net"
}
if {[pin_net _108810_ A2] ne $queue_empty || [pin_net _108810_ A1] ne [register_output u_picker.offer_valid_reg]} {
  error "_108810_ is not update_waiting's hold term"
}
if {[pin_net _107866_ C] ne $all_placed || ![string match AND3* [driver_master $all_placed]]} {
  error "_107862_/B and _107866_/C are not the all-placed net"
}
# _109638_ holds place_group[1] unless the update's turn has come. Synthesis
# could take the turn there, because a turn without a free group left the
# register alone either way. A dropped overlap now comes with a free group,
# so the pin takes the issue's inverse from _107866_.
set turn_inverse [pin_net _107859_ Y]
if {[pin_net _109638_ A1] ne $turn_inverse || [pin_net _107862_ A] ne $turn_inverse} {
  error "_109638_/A1 is not the inverse of the update's turn"
}
dict set inputs queue_empty $queue_empty
dict set inputs all_placed $all_placed
dict set inputs issue_inverse [pin_net _107866_ Y]
set rewired {
  {_109638_ A1 issue_inverse}
  {_107858_ B update_queue_empty}
  {_108810_ A2 update_queue_empty}
  {_107862_ B update_blocked}
  {_107866_ C update_blocked}
}
for {set bit 0} {$bit < 4} {incr bit} {
  set register "u_history.word_count\[$bit\]_reg"
  dict set inputs "word_count_next\[$bit\]" [pin_net $register D]
  lappend rewired [list $register D "word_count_cleared\[$bit\]"]
}

# cells and nets as routed, to find what changes
array set was {}
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The global router routes only nets that change between its incremental
# start and end, so the new nets are made inside that window.
global_route -start_incremental
set changed {}
set added {}

# register outputs buffered
# Each register output that the added logic reads gets one buffer beside its
# register, so that the register's own paths see one small load. Without
# them, the added loads on the group lag registers cost the canceller's
# window paths 70 ps, where the release had 13 ps to spare.
array set position {}
set buffers {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
dict for {port net} $inputs {
  if {$port in {queue_empty all_placed issue_inverse} || [string match word_count_next* $port]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master functional_input_[expr {[llength $buffers] + 1}]]
  set buffered [odb::dbNet_create $block "functional_[string map {[ _ ] {}} $port]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  dict set inputs $port $buffered
  lappend changed $net $buffered
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      set position($buffer) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  lappend buffers $buffer
  lappend added $buffer
}

# The group lag registers start the canceller's window paths, which have the
# least setup slack of the block once the top's buses couple into M7, and
# each now drives one more pin. They take the fastest flavor, which has the
# same footprint and pins, so their wires stay.
set swapped {}
for {set bit 0} {$bit < 40} {incr bit} {
  set inst [find_inst "u_canceller.group_lag\[$bit\]_reg"]
  set master_name [[$inst getMaster] getName]
  if {![string match *_SL $master_name]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} $master_name _ASAP7_75t_SL]]
    lappend swapped $inst
  }
}
puts "functional ECO: [llength $swapped] group lag registers swapped to the SL flavor"

# the mapped netlist, instance by instance
set file [open $mapped]
set text [read $file]
close $file
set aliases [dict create]
foreach {- left right} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
  dict set aliases $left $right
}
proc resolve {name} {
  while {[dict exists $::aliases $name]} {
    set name [dict get $::aliases $name]
  }
  return $name
}
set new_nets [dict create]
proc logic_net {name} {
  set name [resolve $name]
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  if {![dict exists $::new_nets $name]} {
    set net_name "functional_[string map {[ _ ] {} \\ {}} $name]"
    dict set ::new_nets $name [odb::dbNet_create $::block $net_name]
  }
  return [dict get $::new_nets $name]
}
set count 0
# The added cells take the fastest flavor, because they lengthen the path
# from the pick to the tap-update registers.
foreach {- mapped_name - pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set master_name [regsub {_ASAP7_75t_\w+$} $mapped_name _ASAP7_75t_SL]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master functional_[incr count]]
  foreach {- pin name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net [logic_net [string trim $name]]
    [$inst findITerm $pin] connect $net
    lappend changed $net
  }
  lappend added $inst
}
foreach entry $rewired {
  lassign $entry name pin output
  set iterm [[find_inst $name] findITerm $pin]
  lappend changed [$iterm getNet] [logic_net $output]
  $iterm disconnect
  $iterm connect [logic_net $output]
}
connect_supplies
puts "functional ECO: [llength $added] cells added, [llength $buffers] of them input buffers, [llength $rewired] pins rewired"
foreach inst $added {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}

# new cells beside their cones
# Each cell starts at the mean of the pins on its nets, a few passes so that
# chains settle between their ends. Fill within a few microns of each start
# gives way, and the legalizer moves only the new cells.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::position($inst)]} {
    return $::position($inst)
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach pass {1 2 3 4 5 6} {
  foreach inst $added {
    if {[lsearch $buffers $inst] >= 0} {
      continue
    }
    set x 0
    set y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([lsearch $added $other_inst] >= 0 && ![info exists position($other_inst)])} {
          continue
        }
        lassign [pin_center $other] px py
        incr x $px
        incr y $py
        incr pins
      }
    }
    if {$pins} {
      set position($inst) [list [expr {$x / $pins}] [expr {$y / $pins}]]
    }
  }
}
set window [expr {round(2.0 * [$block getDefUnits])}]
set removed 0
foreach inst $added {
  lassign $position($inst) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach cell $added {
    lassign $position($cell) x y
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window &&
        [$box yMax] > $y - $window / 3 && [$box yMin] < $y + $window / 3} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "functional ECO: $removed fill cells taken out"
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set units [$block getDefUnits]
foreach inst $added {
  set location [$inst getLocation]
  lassign $position($inst) x y
  puts [format "  %s at (%.3f, %.3f) um, %.2f um from its start" [$inst getName] \
    [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}] \
    [expr {hypot([lindex $location 0] - $x, [lindex $location 1] - $y) / $units}]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists was($name)] && [lindex $was($name) 0] ne [$inst getLocation]} {
    error "$name moved in the functional ECO"
  }
}
log_time

# wires of every changed net taken up and routed again
set changed [lsort -unique $changed]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "functional ECO: [llength $changed] nets routed again"
global_route -end_incremental -congestion_report_file $reports/6_2_functional_congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $reports/6_2_functional_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $threads
log_time

write_stage_outputs 6_2_functional
report_stage 6_2_functional
report_checks -path_delay max -through [get_pins -of_objects [get_cells functional_*]] -group_path_count 5 \
  -format end -digits 1 > $reports/6_2_functional_added_setup.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells functional_*]] -group_path_count 5 \
  -format end -digits 1 > $reports/6_2_functional_added_hold.txt
report_design_area
log_time
