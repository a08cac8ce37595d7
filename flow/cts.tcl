set corners {SS FF}
source flow/common.tcl
load_stage 4_1_side

set block [ord::get_db_block]
set reports $build/reports
set primary [lindex $vt_flavors 0]
set_routing_layers -signal M2-M7 -clock M2-M7

# clock wires on M5 and M6
# The platform estimates clock wires with a mean of all layers. The tree is
# routed on M5 and M6, so it is estimated as M5. Trunks get double spacing at
# the minimum width, because a double-width wire on M5 or M6 breaks the
# kit's width and bend rules.
set_wire_rc -clock -layer M5
set tech [ord::get_db_tech]
set ndr_width {}
set ndr_spacing {}
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  lappend ndr_width $name [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  lappend ndr_spacing $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_spacing -width $ndr_width -spacing $ndr_spacing

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced
# coarsely against the flops, and would hang the clock gates on it too.
# Their clock pins are taken off the clock net here and get a tree of their
# own after the register tree is built.
set core_clock_net [$block findNet core_clk_root]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $core_clock_net} {
      error "[$inst getName]/$pin is not on core_clk"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}
if {[llength $macro_clock_pins] != 16} {
  error "expected 16 macro clock pins, found [llength $macro_clock_pins]"
}

# core tree
# The gated branches are balanced against the ungated flops. The lane and
# ring trees were built in the previous stage, in a session of their own,
# because the tree builder fails on a second run in one session.
set gated_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [[[$inst findITerm CLK] getNet] getName] eq "core_clk_root"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set buffers [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12_ASAP7_75t_$primary]
# Leaves are driven by BUFx12: the 416 BUFx16f leaves of release 1.4 drew
# 6.0 mW, half of it their own internal power, and a BUFx12 takes a quarter
# less for each edge. A BUFx8 with 25 flops took 80 ps. Leaves 45 um across
# reached 73 ps of slew at TT once routed, so they are kept to 30 um.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$primary -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_$primary \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -clk_nets [join [list core_clk_root {*}$gated_nets] " "]
log_time

# clock buffers in LVT
# The tree builder's long-wire repair picks buffers of any flavor, and put
# an SLVT buffer on the ring clock's trunk in the first routed run.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF\w+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> cell]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_$primary]
    incr swapped
  }
}
puts "clock buffers swapped to LVT: $swapped"

# leaves: nets of the ungated register tree that reach flops
set leaf_drivers {}
foreach net [$block getNets] {
  if {![string match "clknet_*_[$core_clock_net getName]*" [$net getName]]} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops} {
    lappend leaf_drivers [list $net $driver]
  }
}
if {![llength $leaf_drivers]} {
  error "no leaf nets of core_clk found"
}

# trunk nets under the spacing rule, leaf nets as drawn
set ndr [$block findNonDefaultRule clock_spacing]
set clock_roots {}
foreach port {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk} {
  lappend clock_roots ${port}_root
}
set trunk_nets 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] && [$net getName] ni $clock_roots} {
    continue
  }
  if {[string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set drives_buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffers 1
    }
  }
  if {$drives_buffers} {
    $net setNonDefaultRule $ndr
    incr trunk_nets
  }
}
puts "clock trunk nets under clock_spacing: $trunk_nets"

# propagated clocks, budgets at the built tree
set clock_tree_built 1
read_constraints constraints/func.sdc
detailed_placement
estimate_parasitics -placement

# gated branches delayed to the ungated flops
# The tree builder hangs the core clock gates high in the tree, so
# their flops are clocked up to 100 ps before the others. Buffers ahead of
# each gate's clock pin move its whole branch to the mean arrival of the
# ungated flops.
proc branch_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set ungated {}
foreach entry $leaf_drivers {
  lappend ungated {*}[branch_clock_pins [lindex $entry 0]]
}
set target [mean_arrival $ungated]
set delay_master BUFx4_ASAP7_75t_$primary
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match clknet_* [[[$inst findITerm CLK] getNet] getName]]} {
    continue
  }
  if {[lsearch -exact $gated_nets [[[$inst findITerm GCLK] getNet] getName]] < 0} {
    continue
  }
  set pins [branch_clock_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $pins]} {
    continue
  }
  set added 0
  for {set step 0} {$step < 8} {incr step} {
    set early [expr {$target - [mean_arrival $pins]}]
    if {$early < 15.0} {
      break
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set dbu [$block getDefUnits]
    set name [string map {. _ \\ {} [ {} ] {}} [$inst getName]]_delay$step
    insert_buffer -buffer_cell $delay_master -net [get_nets [[$clock_pin getNet] getName]] \
      -load_pins [get_pins [$inst getName]/CLK] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    incr added
    estimate_parasitics -placement
  }
  puts [format "%s: %d buffers, branch mean %.1f ps against %.1f ps" [$inst getName] $added \
    [mean_arrival $pins] $target]
}
# macro clock tree on its schedule
# Each macro clock pin is to be clocked macro_clock_advance ahead of the mean
# arrival of the registers that drive and capture its macro, at the slow
# corner, so that clock arrival rather than hold buffers covers the 50 ps
# hold at the macro inputs (specification, Macro clock schedule). Taps on the
# register tree came 20 to 80 ps too late, because its upper levels pass far
# from the macros. So the macros get a short tree from the clock port: a
# buffer beside the port's buffer on the port's net, one for each macro
# column, and one beside each macro's clock pins. It arrives early, and buffers ahead of each pin
# then bring it to the schedule, one a round for every pin that a buffer
# brings nearer its target. All pins are timed together, since each
# estimate of the parasitics takes the whole block.
set dbu [$block getDefUnits]
set tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$primary]
set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary]
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# The macro tree starts beside the port's buffer, in parallel with it. Its
# column wires on the port buffer's own net slowed the flops' tree as well,
# and a buffer after the port's buffer made the macros 12 to 26 ps late.
set port_driver [$block findInst clock_root_core_clk]
if {$port_driver eq "NULL"} {
  error "clock_root_core_clk not found"
}
set port_net [[$port_driver findITerm A] getNet]
lassign [$port_driver getLocation] root_x root_y
set root_net [clock_buffer macro_clock_root $tree_master $root_x [expr {$root_y + 2 * $dbu}] $port_net]
$root_net setNonDefaultRule $ndr

# macros by column, from the x of their clock pins
set columns [dict create]
foreach iterm $macro_clock_pins {
  if {[[$iterm getMTerm] getName] ne "wclk"} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [[$iterm getInst] getBBox]
  set side [expr {$x > ([$outline xMin] + [$outline xMax]) / 2 ? 1 : -1}]
  dict lappend columns [expr {round($x / $dbu)}] [list [$iterm getInst] [expr {$x + $side * 3 * $dbu}] $y]
}
if {[dict size $columns] != 2} {
  error "expected two macro columns, found [dict size $columns]"
}
set column_index 0
foreach column [lsort -integer [dict keys $columns]] {
  set macros [dict get $columns $column]
  set ys [lmap entry $macros {lindex $entry 2}]
  set cx [lindex [lindex $macros 0] 1]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set column_net [clock_buffer macro_clock_column$column_index $tree_master $cx $cy $root_net]
  $column_net setNonDefaultRule $ndr
  foreach entry $macros {
    lassign $entry inst x y
    set net [clock_buffer [string map {. _} [$inst getName]]_clock $macro_master $x $y $column_net]
    foreach pin {wclk rclk} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr column_index
}
estimate_parasitics -placement

proc pin_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival at $pin_name"
  }
  return $value
}
set macro_pins [lmap iterm $macro_clock_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set macro_targets [dict create]
foreach pin $macro_pins {
  set macro [file dirname $pin]
  if {![dict exists $macro_targets $macro]} {
    set total 0.0
    set registers [wrapper_clock_pins $macro]
    foreach register $registers {
      set total [expr {$total + [pin_arrival [get_full_name $register]]}]
    }
    dict set macro_targets $macro [expr {$total / [llength $registers] - $macro_clock_advance}]
  }
}
# trims
# A BUFx4 ahead of a macro clock pin (25 fF) adds 41 to 43 ps at SS, more
# than twice the window. A pin early by more than half of that gets one, and
# the trim is taken out again unless the pin's measured arrival after it is
# nearer the schedule than before.
set trim_master BUFx4_ASAP7_75t_$primary
set trim_delay 40.0
set settled {}
for {set round 0} {$round < 12} {incr round} {
  # every pin is measured before any trim of the round goes in, because
  # wclk and rclk share their buffer's net
  set misses [dict create]
  foreach pin $macro_pins {
    set miss [expr {[pin_arrival $pin] - [dict get $macro_targets [file dirname $pin]]}]
    dict set misses $pin $miss
    if {$round == 0} {
      puts [format "%s: %.1f ps from its scheduled arrival before trimming" $pin $miss]
    }
  }

  set trials {}
  foreach pin $macro_pins {
    set macro [file dirname $pin]
    set miss [dict get $misses $pin]
    if {$miss > -$trim_delay / 2 || $pin in $settled} {
      continue
    }
    set iterm [[$block findInst $macro] findITerm [file tail $pin]]
    set box [$iterm getBBox]
    set name [string map {. _} $macro]_[file tail $pin]_delay$round
    insert_buffer -buffer_cell $trim_master -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $pin] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    lappend trials [list $pin $iterm $miss]
  }
  if {![llength $trials]} {
    break
  }
  estimate_parasitics -placement

  # all trials are read before any is taken out, for the same reason
  set afters [lmap trial $trials {
    set pin [lindex $trial 0]
    expr {[pin_arrival $pin] - [dict get $macro_targets [file dirname $pin]]}
  }]
  set undone 0
  foreach trial $trials after $afters {
    lassign $trial pin iterm before
    set output [$iterm getNet]
    set trim NULL
    foreach other [$output getITerms] {
      if {[$other isOutputSignal]} {
        set trim [$other getInst]
      }
    }
    if {$trim eq "NULL"} {
      error "no trim drives $pin"
    }
    if {abs($after) < abs($before)} {
      puts [format "%s: trim %s, %.1f ps to %.1f ps" $pin [$trim getName] $before $after]
      continue
    }
    puts [format "%s: trim %s taken out, %.1f ps would become %.1f ps" $pin [$trim getName] $before $after]
    set input [[$trim findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $output
    lappend settled $pin
    incr undone
  }
  if {$undone} {
    estimate_parasitics -placement
  }
}
set outside {}
foreach pin $macro_pins {
  set macro [file dirname $pin]
  set miss [expr {[pin_arrival $pin] - [dict get $macro_targets $macro]}]
  puts [format "%s: %.1f ps from its scheduled arrival%s" $pin $miss \
    [expr {abs($miss) > $macro_clock_window ? ", outside the window" : ""}]]
  if {abs($miss) > $macro_clock_window} {
    lappend outside $pin
  }
}
if {[llength $outside]} {
  error "macro clock pins outside the +-$macro_clock_window ps window: $outside"
}

# chains by clock leaf
set chain_in $build/scan_chains.txt
set chain_out $build/scan_chains_cts.txt
source flow/scan_reorder.tcl

detailed_placement
estimate_parasitics -placement
report_clock_slack $reports/4_tree_slack.txt
report_clock_skew -setup -digits 1 > $reports/4_tree_skew.txt
log_time

# setup at the slow corner, hold at both
# scan_en is released for hold repair, so the shift paths from each flop to
# the next one in its chain are repaired too. Hold does not depend on the
# clock period, so the functional clocks time them as shift mode would.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp
log_time
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
log_time

detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
check_constraints

write_db $build/4_cts.odb
log_time

# reports
report_stage 4_cts
report_clock_skew -setup -digits 1 > $reports/4_cts_skew.txt
report_design_area
