# late clock-to-output delays of every output port, measured by flat timing of the routed block at
# each clock slew and output load that the timing model's late tables are to hold (the points files of
# scripts/model_late_tables.py), without derates, as the model's delay arcs hold none (STAGE=measure);
# and the read-back of the model with its new tables (STAGE=check)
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
unset_timing_derate

# points file: 'clock PORT SLEW...' for each clock port, then 'output PORT CLOCK_PORT EDGE LOAD...'
# with the loads as total net capacitance, the first being the net's own
proc measure {points_path output_path} {
  set clock_slews {}
  set outputs {}
  foreach line [split [text_of $points_path] \n] {
    if {[string trim $line] eq ""} continue
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    switch [lindex $fields 0] {
      clock { dict set clock_slews [lindex $fields 1] [lrange $fields 2 end] }
      output { lappend outputs [lrange $fields 1 end] }
      default { error "$points_path: cannot read the line '$line'" }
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
    dict for {port slews} $clock_slews {
      set_input_transition [lindex $slews [expr {min($i, [llength $slews] - 1)}]] [get_ports $port]
    }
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

if {$::env(STAGE) eq "measure"} {
  # POINTS and OUTPUT list files in pairs
  if {[llength $::env(POINTS)] != [llength $::env(OUTPUT)]} { error "POINTS and OUTPUT differ in length" }
  foreach points_path $::env(POINTS) output_path $::env(OUTPUT) {
    measure $points_path $output_path
  }
} elseif {$::env(STAGE) eq "check"} {
  # read-back of the model with its new late tables; its instance takes the abstract's outline
  read_lef $::env(LEF)
  source [file join [file dirname [info script]] views_model.tcl]
  check_model $::env(MODEL) $::env(VIEWS_NAME) $corner $::env(LOGS) $corner
} else {
  error "STAGE is '$::env(STAGE)', not measure or check"
}
