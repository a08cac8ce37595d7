source flow/common.tcl
set_thread_count 4
set failures 0
set estimated [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"}]

# An estimated figure within its limit is printed as ESTIMATE, never PASS,
# because only the extracted parasitics of the routed block sign it off.
proc result {name value limit} {
  if {$value > $limit} {
    puts [format "FAIL %s %.1f %s" $name $value $limit]
    incr ::failures
  } elseif {$::estimated} {
    puts [format "ESTIMATE %s %.1f %s" $name $value $limit]
  } else {
    puts [format "PASS %s %.1f %s" $name $value $limit]
  }
}

proc unmeasured {name limit reason} {
  puts "FAIL $name none $limit ($reason)"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "check_clocks: $::failures failed"
    exit 1
  }
  puts "check_clocks: all within limits"
  exit 0
}

# database, constraints with propagated clocks, parasitics
if {![info exists ::env(CHECK_DB)]} {
  unmeasured database - "CHECK_DB not set"
  finish
}
if {![file exists $::env(CHECK_DB)]} {
  unmeasured database - "$::env(CHECK_DB) not found"
  finish
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    unmeasured parasitics - "$::env(CHECK_SPEF) not found"
    finish
  }
  read_spef $::env(CHECK_SPEF)
  set estimated 0
  puts "note: parasitics from $::env(CHECK_SPEF)"
} elseif {$estimated} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, so no figure below is a routed one"
} else {
  unmeasured parasitics - "set CHECK_SPEF to the extracted parasitics, or CHECK_ESTIMATE=1 for an estimate"
  finish
}

if {!$estimated} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    unmeasured parasitics - "report_parasitic_annotation not understood"
    finish
  }
  puts "INFO unannotated_drivers $unannotated"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Spread and insertion over a list of clock pins, or the reason they fail.
# Every arrival is the late one of the rising edge, with the constraints'
# derate. It counts from the edge at the port, so it includes the delay of
# the constraints' driving cell into the net behind the port.
proc measure {pins} {
  set arrivals {}
  foreach pin $pins {
    dict set ::leaf_nets [get_full_name $pin] [$pin net]
    set value [arrival $pin]
    if {$value eq ""} {
      return [list error "no arrival at [get_full_name $pin]"]
    }
    lappend arrivals $value
  }
  if {![llength $arrivals]} {
    return [list error "no sinks"]
  }
  set arrivals [lsort -real $arrivals]
  return [list ok [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $arrivals end]]
}

set leaf_nets [dict create]

# register pins, for the trace from the lane ports
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

proc net_loads {pin} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {[$load is_load] && ![$load is_top_level_port]} {
      lappend loads $load
    }
  }
  $iterator finish
  return $loads
}

# Registers loaded from a port, through the port buffers and any repeater
# that repair put between, and nothing else.
proc port_registers {port} {
  set registers {}
  set frontier [list [[sta::top_instance] find_pin $port]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier driver]
    foreach load [net_loads $driver] {
      set instance [$load instance]
      set cell [$instance liberty_cell]
      if {[dict exists $::data_pins [get_full_name $load]]} {
        lappend registers $instance
      } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set iterator [$instance pin_iterator]
        while {[$iterator has_next]} {
          set pin [$iterator next]
          if {[$pin is_driver]} {
            lappend frontier $pin
          }
        }
        $iterator finish
      }
    }
  }
  return $registers
}

proc clock_pin {instance} {
  set iterator [$instance pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[get_property $pin is_register_clock]} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

# lane capture registers
set spread_limit 20
set lane_insertion_limit 150
foreach lane {0 1 2 3} {
  set clock lane_clk$lane
  if {![llength [get_clocks -quiet $clock]]} {
    unmeasured ${clock}_capture_spread_ps $spread_limit "clock $clock not found"
    continue
  }
  set ports [list lane${lane}_valid]
  for {set bit 0} {$bit < 56} {incr bit} {
    lappend ports "lane${lane}_data\[$bit\]"
  }
  set registers {}
  foreach port $ports {
    lappend registers {*}[port_registers $port]
  }
  set clock_pins {}
  set foreign {}
  foreach instance [lsort -unique $registers] {
    set pin [clock_pin $instance]
    if {$pin eq "" || [get_full_name [get_property $pin clocks]] ne $clock} {
      lappend foreign [get_full_name $instance]
      continue
    }
    lappend clock_pins $pin
  }
  set count [llength $clock_pins]
  set expected [llength $ports]
  if {[llength $foreign]} {
    puts "FAIL ${clock}_capture_registers $count $expected ([llength $foreign] not clocked by $clock: [lrange $foreign 0 2])"
    incr failures
  } elseif {$count != $expected} {
    puts "FAIL ${clock}_capture_registers $count $expected"
    incr failures
  } else {
    puts "PASS ${clock}_capture_registers $count $expected"
  }

  lassign [measure $clock_pins] status spread insertion
  if {$status ne "ok"} {
    unmeasured ${clock}_capture_spread_ps $spread_limit $spread
    continue
  }
  result ${clock}_capture_spread_ps $spread $spread_limit
  result ${clock}_capture_insertion_ps $insertion $lane_insertion_limit

  lassign [measure [all_registers -clock $clock -clock_pins]] status spread insertion
  if {$status eq "ok"} {
    puts [format "INFO %s_insertion_all_sinks_ps %.1f" $clock $insertion]
  } else {
    unmeasured ${clock}_insertion_all_sinks_ps - $spread
  }
}

# core clock, flops behind the clock gates and both clock pins of every macro
# The macro pins are scheduled macro_clock_advance ahead of the mean arrival
# of the registers that drive and capture them (specification, Macro clock
# schedule). Each macro pin must lie within macro_clock_window of that
# arrival. The skew limit holds over every sink at its own arrival, and the
# flops alone are held to it as well. Insertion is the latest arrival of any
# sink. All at the slow corner.
set skew_limit 80
set core_insertion_limit 350
if {![llength [get_clocks -quiet core_clk]]} {
  unmeasured core_clk_skew_ps $skew_limit "clock core_clk not found"
  finish
}
# the macros' own clock pins are counted apart, against their schedule
set flop_pins [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  dict set flop_pins [get_full_name $pin] $pin
}
set flop_pins [dict values $flop_pins]
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
set macro_pins {}
foreach macro [get_cells -filter is_memory *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock] && [get_full_name [get_property $pin clocks]] eq "core_clk"} {
      lappend macro_pins $pin
    }
  }
}
if {!$blocks || [llength $macro_pins] != 2 * $blocks} {
  puts "FAIL core_clk_macro_clock_pins [llength $macro_pins] [expr {2 * $blocks}]"
  incr failures
} else {
  puts "PASS core_clk_macro_clock_pins [llength $macro_pins] [expr {2 * $blocks}]"
}
puts "INFO core_clk_sinks [expr {[llength $flop_pins] + [llength $macro_pins]}]"

lassign [measure $flop_pins] status flop_spread flop_latest
if {$status ne "ok"} {
  unmeasured core_clk_skew_ps $skew_limit $flop_spread
  finish
}
set total 0.0
set flop_earliest $flop_latest
foreach pin $flop_pins {
  set value [arrival $pin]
  set total [expr {$total + $value}]
  set flop_earliest [expr {min($flop_earliest, $value)}]
}
set flop_mean [expr {$total / [llength $flop_pins]}]
set macro_latest 0.0
set scheduled {}
set offsets {}
foreach macro [get_cells -filter is_memory *] {
  set name [get_full_name $macro]
  if {[catch {wrapper_clock_pins $name} wrapper]} {
    unmeasured ${name}_clock_offset_ps $macro_clock_window $wrapper
    continue
  }
  set total 0.0
  foreach pin $wrapper {
    set value [arrival $pin]
    if {$value eq ""} {
      unmeasured ${name}_clock_offset_ps $macro_clock_window "no arrival at [get_full_name $pin]"
      finish
    }
    set total [expr {$total + $value}]
  }
  set wrapper_mean [expr {$total / [llength $wrapper]}]
  foreach pin [get_pins -of_objects $macro] {
    if {[lsearch -exact $macro_pins $pin] < 0} {
      continue
    }
    dict set ::leaf_nets [get_full_name $pin] [$pin net]
    set value [arrival $pin]
    if {$value eq ""} {
      unmeasured core_clk_skew_ps $skew_limit "no arrival at [get_full_name $pin]"
      finish
    }
    lappend scheduled [expr {$value + $macro_clock_advance}]
    lappend offsets [expr {$flop_mean - $value}]
    set macro_latest [expr {max($macro_latest, $value)}]
    # held to its own registers, within the window around the advance
    set offset [expr {$wrapper_mean - $value}]
    puts [format "INFO macro_clock_offset_ps %s %.1f from %d registers" [get_full_name $pin] $offset [llength $wrapper]]
    result [get_full_name $pin]_schedule_miss_ps [expr {abs($offset - $macro_clock_advance)}] $macro_clock_window
  }
}
if {[llength $scheduled] != [llength $macro_pins]} {
  unmeasured core_clk_skew_ps $skew_limit "[llength $scheduled] of [llength $macro_pins] macro clock pins measured"
  finish
}

# skew over every sink and over the flops alone, and for information with
# the macro pins moved by their advance
set arrivals {}
foreach pin $macro_pins {
  lappend arrivals [arrival $pin]
}
set earliest [tcl::mathfunc::min $flop_earliest {*}$arrivals]
set latest [tcl::mathfunc::max $flop_latest {*}$arrivals]
result core_clk_skew_ps [expr {$latest - $earliest}] $skew_limit
result core_clk_flop_skew_ps $flop_spread $skew_limit
set earliest [tcl::mathfunc::min $flop_earliest {*}$scheduled]
set latest [tcl::mathfunc::max $flop_latest {*}$scheduled]
puts [format "INFO core_clk_scheduled_skew_ps %.1f (macro pins plus %.0f ps)" [expr {$latest - $earliest}] $macro_clock_advance]
result core_clk_insertion_ps [expr {max($flop_latest, $macro_latest)}] $core_insertion_limit
puts [format "INFO core_clk_macro_offset_ps %.1f to %.1f ahead of the mean flop at %.1f" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $flop_mean]
# Every net that reaches a measured clock pin must carry parasitics, so that
# a SPEF of another database or a net that extraction missed cannot pass.
set with_parasitics 0
set bare {}
foreach {name net} $leaf_nets {
  if {$net ne "NULL" && $net ne "" && [$net wire_capacitance [sta::cmd_scene] max] > 0} {
    incr with_parasitics
  } else {
    lappend bare $name
  }
}
set leaf_count [dict size $leaf_nets]
if {[llength $bare]} {
  puts "FAIL clock_pins_with_wire_parasitics $with_parasitics $leaf_count ([join [lrange $bare 0 2] ", "])"
  incr failures
} else {
  puts "[expr {$estimated ? "ESTIMATE" : "PASS"}] clock_pins_with_wire_parasitics $with_parasitics $leaf_count"
}

# report_clock_skew beside it, which takes the worst pair of a setup check
# with early and late derates and the setup uncertainty, clock gate checks too
sta::redirect_string_begin
report_clock_skew -setup -digits 2
set report [sta::redirect_string_end]
set section ""
set ends {}
set reported ""
foreach line [split $report "\n"] {
  regexp {^Clock (\S+)} $line -> section
  if {$section ne "core_clk"} {
    continue
  }
  if {[regexp {(source|target) latency (\S+)} $line -> kind pin]} {
    lappend ends $pin
  }
  if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> reported]} {
    break
  }
}
if {$reported ne ""} {
  puts [format "INFO core_clk_report_clock_skew_ps %.1f (%s)" $reported [join $ends " to "]]
} else {
  unmeasured core_clk_report_clock_skew_ps - "report_clock_skew not understood"
}

finish
