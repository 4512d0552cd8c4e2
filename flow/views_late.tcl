# late clock-to-output delays of every output port, measured by flat timing of the routed block at
# each clock slew and output load that the timing model's late tables are to hold (the points files of
# scripts/model_late_tables.py), without derates, as the model's delay arcs hold none (STAGE=measure);
# the setup and hold checks of every input at each clock slew and data slew of its constraint tables,
# with the derates, as the model's checks hold them (STAGE=constraints); and the read-back of the model
# with its new tables (STAGE=check)
set corner $::env(VIEWS_CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source [file join [file dirname [info script]] views_common.tcl]
source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(ODB)
read_spef $::env(SPEF)

# the constraints as the model was written from them: built tree, no port drivers
set ::clock_tree_built 1
set ::skip_port_drivers 1
read_sdc constraints/rtu_func.sdc
set_propagated_clock [all_clocks]

# the lines of a points file as lists of fields
proc point_lines {path} {
  set found {}
  foreach line [split [text_of $path] \n] {
    if {[string trim $line] ne ""} { lappend found [regexp -all -inline {\S+} $line] }
  }
  return $found
}

# each port of PORT_SLEWS at its list's slew of STEP, or at its last slew where the list is shorter
proc step_slews {port_slews step} {
  dict for {port slews} $port_slews {
    set_input_transition [lindex $slews [expr {min($step, [llength $slews] - 1)}]] [get_ports $port]
  }
}

# points file: 'clock PORT SLEW...' for each clock port, then 'output PORT CLOCK_PORT EDGE LOAD...'
# with the loads as total net capacitance, the first being the net's own
proc measure {points_path output_path} {
  set clock_slews {}
  set outputs {}
  foreach fields [point_lines $points_path] {
    switch [lindex $fields 0] {
      clock { dict set clock_slews [lindex $fields 1] [lrange $fields 2 end] }
      output { lappend outputs [lrange $fields 1 end] }
      default { error "$points_path: cannot read the line '$fields'" }
    }
  }
  if {![dict size $clock_slews] || ![llength $outputs]} { error "$points_path lists no clock or no output" }

  # the clock of each clock port, and its edges in ps
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }

  set steps 0
  dict for {port slews} $clock_slews {
    if {![dict exists $clock_of $port]} { error "no clock is defined on the port $port" }
    set steps [expr {max($steps, [llength $slews])}]
  }
  set load_steps 0
  foreach output $outputs {
    set load_steps [expr {max($load_steps, [llength $output] - 3)}]
  }

  # one timing update for each step of slew and of load; an output whose list is shorter keeps its last load
  set out [open $output_path.new w]
  puts $out "# port slew load rise fall, in ps and fF: late clock-to-output by flat timing, from [file tail $points_path]"
  for {set i 0} {$i < $steps} {incr i} {
    step_slews $clock_slews $i
    for {set j 0} {$j < $load_steps} {incr j} {
      foreach output $outputs {
        set loads [lrange $output 3 end]
        set load [lindex $loads [expr {min($j, [llength $loads] - 1)}]]
        set_load [expr {max(0.0, $load - [lindex $loads 0])}] [get_ports [lindex $output 0]]
      }
      foreach output $outputs {
        lassign $output port clock_port edge
        set loads [lrange $output 3 end]
        if {$j >= [llength $loads]} continue
        set slews [dict get $clock_slews $clock_port]
        if {$i >= [llength $slews]} continue
        set clock [dict get $clock_of $clock_port]
        set edge_time [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $edge]]
        set figures {}
        foreach transition {rise fall} {
          set ends [find_timing_paths -from [get_clocks [get_name $clock]] -${transition}_to [get_ports $port] \
            -path_delay max -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
            error "no late path from [get_name $clock] to a $transition at $port"
          }
          lappend figures [format %.3f [expr {[sta::time_sta_ui [[lindex $ends 0] data_arrival_time]] - $edge_time}]]
        }
        puts $out "$port [lindex $slews $i] [lindex $loads $j] [join $figures { }]"
      }
    }
    puts "slew step [expr {$i + 1}] of $steps measured"
  }
  close $out
  file rename -force $output_path.new $output_path
}

# points file: 'clock PORT SLEW...' for each clock port, 'input PORT SLEW...' for each data input, and
# 'check PORT CLOCK_PORT setup|hold rising|falling TRANSITION...' for each setup or hold group
proc measure_checks {points_path output_path} {
  set clock_slews {}
  set input_slews {}
  set checks {}
  foreach fields [point_lines $points_path] {
    switch [lindex $fields 0] {
      clock { dict set clock_slews [lindex $fields 1] [lrange $fields 2 end] }
      input { dict set input_slews [lindex $fields 1] [lrange $fields 2 end] }
      check {
        lassign [lrange $fields 1 4] port clock_port check edge
        set transitions [lrange $fields 5 end]
        if {$check ni {setup hold} || $edge ni {rising falling} || ![llength $transitions]
            || [llength [lsearch -all -not -inline -regexp $transitions {^(rise|fall)$}]]} {
          error "$points_path: cannot read the line '$fields'"
        }
        if {![dict exists $input_slews $port]} { error "$points_path gives no data slews of $port" }
        dict lappend checks $port [list $clock_port $check $edge $transitions]
      }
      default { error "$points_path: cannot read the line '$fields'" }
    }
  }
  if {![dict size $clock_slews] || ![dict size $checks]} { error "$points_path lists no clock or no check" }

  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }
  set steps 0
  dict for {port slews} $clock_slews {
    if {![dict exists $clock_of $port]} { error "no clock is defined on the port $port" }
    set steps [expr {max($steps, [llength $slews])}]
  }

  # every input starts at its model clock's edge, as the model states its checks, so that the crossing
  # bounds between clocks, which the model leaves out, drop from an input that the constraints clock
  # from another domain (scan_in[5] to scan_in[7] hold against fabric_clk)
  dict for {port groups} $checks {
    set clock_ports [lsort -unique [lmap group $groups { lindex $group 0 }]]
    if {[llength $clock_ports] != 1} { error "$port has checks against [join $clock_ports { and }]" }
    if {![dict exists $clock_of $clock_ports]} { error "no clock is defined on the port $clock_ports" }
    set_input_delay 0 -clock [get_clocks [dict get $clock_of $clock_ports]] [get_ports $port]
  }
  set data_steps 0
  dict for {port slews} $input_slews {
    set data_steps [expr {max($data_steps, [llength $slews])}]
  }

  # one full timing update for each clock slew and an incremental one for each data slew, with every
  # input at its own list's slew; an input whose list is shorter keeps its last slew
  set out [open $output_path.new w]
  puts $out "# port clock check edge clock_slew data_slew rise fall, in ps: setup and hold by flat timing, from [file tail $points_path]"
  for {set i 0} {$i < $steps} {incr i} {
    step_slews $clock_slews $i
    for {set j 0} {$j < $data_steps} {incr j} {
      step_slews $input_slews $j
      dict for {port groups} $checks {
        set data_slews [dict get $input_slews $port]
        if {$j >= [llength $data_slews]} continue
        set worst {}
        foreach transition {rise fall} {
          foreach {check delay} {setup max hold min} {
            if {[lsearch -index 1 $groups $check] < 0} continue
            foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
              if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
              # the resets reach their registers only under delay bounds that leave the clock latency
              # out of the path, so their latency is read from the capturing clock's arrival
              if {[$end is_path_delay]} {
                set latency [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]]}]
              } elseif {[$end is_check] || [$end is_latch_check] || [$end is_gated_clock]} {
                set latency [sta::time_sta_ui [$end target_clk_delay]]
              } else {
                continue
              }
              set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
              set margin [sta::time_sta_ui [$end margin]]
              set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
              set edge [dict get {^ rising v falling} [[$end target_clk_edge] transition]]
              set label [list [get_name [$end target_clk]] $check $edge $transition]
              if {![dict exists $worst $label] || $value > [dict get $worst $label]} {
                dict set worst $label $value
              }
            }
          }
        }
        foreach group $groups {
          lassign $group clock_port check edge transitions
          set slews [dict get $clock_slews $clock_port]
          if {$i >= [llength $slews]} continue
          set figures {}
          foreach transition {rise fall} {
            set label [list [dict get $clock_of $clock_port] $check $edge $transition]
            if {$transition ni $transitions} {
              lappend figures -
            } elseif {![dict exists $worst $label]} {
              error "no $check check from a $transition at $port against the $edge edge of $clock_port"
            } else {
              lappend figures [format %.3f [dict get $worst $label]]
            }
          }
          puts $out "$port $clock_port $check $edge [lindex $slews $i] [lindex $data_slews $j] [join $figures { }]"
        }
      }
    }
    puts "clock slew step [expr {$i + 1}] of $steps measured"
  }
  close $out
  file rename -force $output_path.new $output_path
}

if {$::env(STAGE) eq "measure"} {
  # POINTS and OUTPUT list files in pairs; timer settings as for the checks below
  unset_timing_derate
  source $::env(TIMER_SETTINGS)
  if {[llength $::env(POINTS)] != [llength $::env(OUTPUT)]} { error "POINTS and OUTPUT differ in length" }
  foreach points_path $::env(POINTS) output_path $::env(OUTPUT) {
    measure $points_path $output_path
  }
} elseif {$::env(STAGE) eq "constraints"} {
  # timer settings of the make include, which read gates as sign-off's timer does
  source $::env(TIMER_SETTINGS)
  if {[llength $::env(POINTS)] != [llength $::env(OUTPUT)]} { error "POINTS and OUTPUT differ in length" }
  foreach points_path $::env(POINTS) output_path $::env(OUTPUT) {
    measure_checks $points_path $output_path
  }
} elseif {$::env(STAGE) eq "check"} {
  # read-back of the model with its new tables; its instance takes the abstract's outline
  unset_timing_derate
  read_lef $::env(LEF)
  source [file join [file dirname [info script]] views_model.tcl]
  check_model $::env(MODEL) $::env(VIEWS_NAME) $corner $::env(LOGS) $corner
} else {
  error "STAGE is '$::env(STAGE)', not measure, constraints or check"
}
