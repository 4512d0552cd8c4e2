set stage $::env(CHECK_STAGE)
set views [file normalize $::env(VIEWS)]
set view_name $::env(VIEWS_NAME)
set figures $::env(FIGURES)
set platform $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set clock_name core_clk
set output_port result_valid
set input_port ray_valid

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc text_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc require_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
}

# clock-to-output at a port, early and late, rise and fall, counted from the launching edge
proc clock_to_output {clock port} {
  set edge [ps [[sta::find_clock $clock] time rise]]
  set found {}
  foreach transition {rise fall} {
    foreach {side delay} {late max early min} {
      set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
        error "no $delay path from $clock to a $transition at $port"
      }
      set arrival [expr {[ps [[lindex $ends 0] data_arrival_time]] - $edge}]
      dict set found "$port $transition $side" $arrival
    }
  }
  return $found
}

# setup and hold of an input as a timing model states them: the data delay from the port, less
# (setup) or plus (hold) the capture clock's latency, plus the library check, worst over every
# endpoint; port delays, uncertainty and pessimism removal stay out as the model leaves them out
proc input_checks {clock port} {
  set found {}
  foreach transition {rise fall} {
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set worst ""
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {!([$end is_check] || [$end is_latch_check] || [$end is_gated_clock])} continue
        if {[get_name [$end target_clk]] ne $clock} continue
        set data [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        if {$check eq "setup"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set detail [format "%s: data %.3f, clock latency %.3f, library %s %.3f" \
            [get_full_name [$end pin]] $data $latency $check $margin]
        }
      }
      if {$worst eq ""} { error "no $check check from a $transition at $port against $clock" }
      puts "$check, $port $transition: [format %.3f $worst] ps at $detail"
      dict set found "$port $transition $check" $worst
    }
  }
  return $found
}

proc write_figures {path figures} {
  set file [open $path.new w]
  dict for {name value} $figures { puts $file "$name = [format %.4f $value]" }
  close $file
  file rename -force $path.new $path
}

proc read_figures {path} {
  set figures {}
  foreach line [split [text_of $path] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+(?: \S+)+) = (-?[0-9.]+)$} $line -> name value]} {
      error "$path: cannot read the line '$line'"
    }
    dict set figures $name $value
  }
  return $figures
}

# derates as the session holds them, read back from the written constraints
proc derate_lines {path} {
  write_sdc -no_timestamp $path
  return [lsearch -all -inline -regexp [split [text_of $path] \n] {^\s*set_timing_derate}]
}

# total load on the net of an output port, from the reduced parasitics of its driver
proc port_load {port} {
  set net [get_nets -quiet $port]
  if {[llength $net] != 1 || [get_full_name [get_ports -of_objects $net]] ne $port} {
    error "no net of the port $port"
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "$port has [llength $driver] drivers" }
  set from [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
  with_output_to_variable text [list report_dcalc -from $from -to $driver -digits 4]
  if {![regexp {Pi model C2=(-?[0-9.]+) Rpi=[-0-9.]+ C1=(-?[0-9.]+)} $text -> far near]} {
    error "no reduced parasitics at [get_full_name $driver], the driver of $port:\n$text"
  }
  return [expr {$far + $near}]
}

if {$stage eq "flat"} {
  set corner slow
  require_file $views/$view_name.v
  require_file $views/$view_name.spef
  source flow/views_libraries.tcl
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_verilog $views/$view_name.v
  link_design rtu
  read_spef $views/$view_name.spef

  # the port budgets stay at the ideal edge because no figure here counts from them, and measuring
  # the tree for them would take two minutes
  set ::skip_port_drivers 1
  read_sdc constraints/rtu_func.sdc
  set_propagated_clock [all_clocks]

  # set the load before the first delay calculation, because a later set_load left the reduced
  # parasitics of the driver holding the old port load
  set_load 0 [get_ports $output_port]

  # parasitics: a driver may lack them only where its net has no load
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no parasitic annotation summary"
  }
  if {[regexp {Found (\d+) partially unannotated} $text -> partial] && $partial > 0} {
    error "$partial drivers are partly annotated by $view_name.spef"
  }
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} continue
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      error "$view_name.spef has no parasitics for [get_full_name $net], which $name drives"
    }
  }
  puts "parasitics: $count unannotated drivers, none with a load"

  set derates [derate_lines [file rootname $figures]_derated.sdc]
  if {![llength $derates]} { error "constraints/rtu_func.sdc sets no timing derate" }
  puts "derates of the functional constraints:\n[join $derates \n]"
  set load [port_load $output_port]
  puts "load at $output_port: [format %.4f $load] fF"

  set result [dict create "$output_port load" $load]
  foreach {label setting} {derated {} underated unset_timing_derate} {
    if {$setting ne ""} {
      eval $setting
      if {[llength [derate_lines [file rootname $figures]_$label.sdc]]} {
        error "derates remain after $setting"
      }
      if {abs([port_load $output_port] - $load) > 1e-3} { error "the load at $output_port changed" }
    }
    puts "\n$label"
    dict for {name value} [clock_to_output $clock_name $output_port] {
      dict set result "$name $label" $value
    }
    dict for {name value} [input_checks $clock_name $input_port] {
      dict set result "$name $label" $value
    }
    report_checks -from [get_clocks $clock_name] -to [get_ports $output_port] -path_delay min_max \
      -format full_clock_expanded -fields {slew cap} -digits 3
    report_checks -from [get_ports $input_port] -path_delay min_max -format full_clock_expanded \
      -fields {slew cap} -digits 3
  }
  write_figures $figures $result

} elseif {$stage eq "model"} {
  set model $views/${view_name}_slow.lib
  require_file $model
  require_file $views/$view_name.lef
  set flat [read_figures $::env(FLAT_FIGURES)]
  # the tables hold 0.01 ps steps, and on release 1.0 the model and this flat session differed by up to 0.2 ps
  set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.5}]

  # one instance of the model, its clock created on a top port that drives its clock pin; the clock is
  # propagated so that the clock-to-output arcs are read whole and not less the model's insertion delay
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/$view_name.lef
  read_liberty $model
  read_verilog [file join [file dirname [info script]] model_top.v]
  link_design model_top
  set cells [get_cells -quiet block]
  if {[llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne "rtu"} {
    error "the wrapper holds no instance of the model cell rtu"
  }
  create_clock -name $clock_name -period 1111.0 [get_ports $clock_name]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock $clock_name [get_ports $input_port]
  set_output_delay 0 -clock $clock_name [get_ports $output_port]
  set_load 0 [get_ports $output_port]

  # the load at which the arc is looked up
  with_output_to_variable text [list report_dcalc -from block/$clock_name -to block/$output_port -digits 4]
  if {![regexp {total_output_net_capacitance = (-?[0-9.]+)} $text -> load]} {
    error "no clock-to-output arc from $clock_name to $output_port in $model"
  }
  set result [dict create "$output_port load" $load]
  puts "model"
  set result [dict merge $result [clock_to_output $clock_name $output_port] [input_checks $clock_name $input_port]]
  write_figures $figures $result

  # the delay arcs carry no derate, since the parent derates them as the model's cell delays; the checks
  # carry the block's derates, since the parent derates no check
  set rows {}
  set failed {}
  set flat_load [dict get $flat "$output_port load"]
  if {abs($flat_load - $load) > 0.01} {
    lappend failed "the model is looked up at [format %.3f $load] fF, the flat net holds [format %.3f $flat_load] fF"
  }
  foreach {name basis} [list \
      "$output_port rise late" underated "$output_port fall late" underated \
      "$output_port rise early" underated "$output_port fall early" underated \
      "$input_port rise setup" derated "$input_port fall setup" derated \
      "$input_port rise hold" derated "$input_port fall hold" derated] {
    foreach key [list "$name derated" "$name underated"] {
      if {![dict exists $flat $key]} { error "$::env(FLAT_FIGURES) has no figure '$key'" }
    }
    set derated [dict get $flat "$name derated"]
    set underated [dict get $flat "$name underated"]
    set value [dict get $result $name]
    set difference [expr {$value - [dict get $flat "$name $basis"]}]
    lappend rows [list $name $derated $underated $value $basis $difference]
    if {abs($difference) > $tolerance} {
      lappend failed "$name: the model gives [format %.2f $value] ps, the $basis flat timing [format %.2f [dict get $flat "$name $basis"]] ps"
    }
  }
  set format "%-26s %12s %14s %10s %-10s %11s"
  set lines [list [format $format Figure "Flat derated" "Flat underated" Model "Against" "Difference"]]
  foreach row $rows {
    lassign $row name derated underated value basis difference
    lappend lines [format $format $name [format %.2f $derated] [format %.2f $underated] [format %.2f $value] \
      $basis [format %+.2f $difference]]
  }
  lappend lines "" [format "Load at %s: flat net %.3f fF, model lookup %.3f fF. Times in ps, tolerance %.2f ps." \
    $output_port $flat_load $load $tolerance]
  set table [join $lines \n]
  puts "\n$table"
  set file [open [file rootname $figures]_table.txt w]
  puts $file $table
  close $file
  if {[llength $failed]} {
    error "the model differs from flat timing:\n[join $failed \n]"
  }
  puts "\nthe model matches flat timing at $output_port and $input_port"

} else {
  error "CHECK_STAGE is '$stage', not flat or model"
}
