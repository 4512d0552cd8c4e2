set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
read_spef $::env(SPEF)

# functional constraints with the port budgets taken at the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# port groups as the constraints arrange them; scan and test pins are reported where they reach a register
set groups {
  west {ray_* result_*}
  north {node_*}
  east {leaf_*}
  ahb {h* fabric_rst_n}
  tap {tdi tms tdo trst_n}
  reset {core_rst_n}
  scan {scan_* test_mode}
}
set optional {scan}

set clock_names {}
foreach clock [all_clocks] {
  dict set clock_names [get_full_name [get_property $clock sources]] [get_name $clock]
}
set group_of {}
set unread {}
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[dict exists $clock_names $name] || [$bterm getSigType] in {POWER GROUND}} continue
  set matches {}
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matches $group
        break
      }
    }
  }
  if {[llength $matches] != 1} {
    error "port $name falls in [llength $matches] port groups"
  }
  dict set group_of $name [lindex $matches 0]
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
    if {[llength [[$bterm getNet] getITerms]] == 0} {
      lappend unread $name
    }
  }
}

# first registers of the inputs; the path ends are freed by the next timing query, so only pins are kept
set port_registers {}
set clock_paths {}
foreach end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint] {
  # a reset's bound also ends where the mode's constants stop it, at a gate without a clock
  set target [$end target_clk_path]
  if {[$end is_output_delay] || $target eq "NULL"} continue
  set port [get_full_name [[[$end path] start_path] pin]]
  set clock_path [lreverse [$target pins]]
  set clock_pin [lindex $clock_path end]
  dict lappend port_registers $port $clock_pin
  if {![dict exists $clock_paths $clock_pin]} {
    dict set clock_paths $clock_pin $clock_path
  }
}

# launching registers of the outputs, whose clock path follows the launching pin
foreach end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint] {
  set port [get_full_name [$end pin]]
  set pins [[$end path] pins]
  set start [lsearch -exact $pins [[[$end path] start_path] pin]]
  set clock_path [lreverse [lrange $pins [expr {$start + 1}] end]]
  if {[llength $clock_path] == 0} continue
  set clock_pin [lindex $clock_path end]
  dict lappend port_registers $port $clock_pin
  if {![dict exists $clock_paths $clock_pin]} {
    dict set clock_paths $clock_pin $clock_path
  }
}

# every driver on the measured clock paths must have its parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [split [sta::redirect_string_end] \n] { string trim $line }]
dict for {clock_pin clock_path} $clock_paths {
  foreach pin $clock_path {
    if {[get_full_name $pin] in $unannotated} {
      error "[get_full_name $pin] on the clock path to [get_full_name $clock_pin] has no parasitics"
    }
  }
}

# insertion delay at each register clock pin: the late arrival of its active edge less the arrival of
# the clock port's edge that causes it, so that an inverted branch counts from the other edge
set arrivals {}
set clock_of {}
dict for {clock_pin clock_path} $clock_paths {
  set active {}
  foreach edge [get_timing_edges -from $clock_pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] in {setup recovery {Reg Clk to Q}} && [$arc from_edge_name] ni $active} {
        lappend active [$arc from_edge_name]
      }
    }
  }
  if {[llength $active] != 1} {
    error "[get_full_name $clock_pin] has [llength $active] active clock edges"
  }

  set inverted 0
  foreach from [lrange $clock_path 0 end-1] to [lrange $clock_path 1 end] {
    set senses [lsort -unique [lmap edge [get_timing_edges -from $from -to $to] { $edge sense }]]
    switch $senses {
      positive_unate {}
      negative_unate { set inverted [expr {!$inverted}] }
      default { error "the clock path to [get_full_name $clock_pin] is not unate into [get_full_name $to]" }
    }
  }

  set source [lindex $clock_path 0]
  if {![dict exists $clock_names [get_full_name $source]]} {
    error "the clock path to [get_full_name $clock_pin] starts at [get_full_name $source], which is no clock port"
  }
  set source_edge [expr {$inverted ? [dict get {rise fall fall rise} $active] : $active}]
  set delay [expr {[get_property $clock_pin arrival_max_$active] - [get_property $source arrival_max_$source_edge]}]
  if {$delay <= 0} {
    error "[get_full_name $clock_pin] has a clock arrival of $delay ps"
  }
  dict set arrivals $clock_pin $delay
  dict set clock_of $clock_pin [dict get $clock_names [get_full_name $source]]
}

# registers by clock and port group
set rows {}
dict for {port registers} $port_registers {
  set group [dict get $group_of $port]
  foreach clock_pin [lsort -unique $registers] {
    set clock [dict get $clock_of $clock_pin]
    if {$group ni $optional} {
      dict set rows $clock functional $clock_pin 1
    }
    dict set rows $clock $group $clock_pin 1
  }
}

set report [open $::env(REPORT) w]
puts $report "Clock arrival at the port registers, written by scripts/port_clocks.tcl"
puts $report ""
puts $report "layout      $::env(DEF)"
puts $report "parasitics  $::env(SPEF)"
puts $report "libraries   [lmap lib $::env(LIBERTY) { file tail $lib }]"
puts $report "constraints $::env(SDC)"
puts $report ""
puts $report "Late arrivals of the active edge at the register clock pins, in ps from the clock port, with the"
puts $report "constraints' derates. Skew is the largest less the smallest."
puts $report ""
dict for {group patterns} $groups {
  puts $report [format "%-10s %s" $group $patterns]
}
puts $report [format "%-10s %s" functional "every group but [join $optional {, }]"]
puts $report ""
puts $report [format "%-11s %-10s %9s %8s %8s %8s %8s" clock ports registers min mean max skew]
foreach clock [lmap clock_object [all_clocks] { get_name $clock_object }] {
  if {![dict exists $rows $clock functional]} {
    puts $report [format "%-11s %-10s %9d" $clock functional 0]
  }
  if {![dict exists $rows $clock]} continue
  foreach group [concat functional [dict keys $groups]] {
    if {![dict exists $rows $clock $group]} continue
    set delays [lmap clock_pin [dict keys [dict get $rows $clock $group]] { dict get $arrivals $clock_pin }]
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts $report [format "%-11s %-10s %9d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $delays] $low $mean $high \
      [expr {$high - $low}]]
  }
}

# every clock and every read port of the functional groups must have a register
set faults {}
foreach clock [lmap clock_object [all_clocks] { get_name $clock_object }] {
  if {![dict exists $rows $clock functional]} {
    lappend faults "clock $clock has no port register"
  }
}
dict for {port group} $group_of {
  if {$group in $optional || $port in $unread || [dict exists $port_registers $port]} continue
  lappend faults "port $port has no register"
}
set wide {}
dict for {port registers} $port_registers {
  set count [llength [lsort -unique $registers]]
  if {$count > 8} {
    lappend wide [list $port $count]
  }
}
puts $report ""
if {[llength $wide]} {
  set wide [lmap entry [lsort -integer -decreasing -index 1 $wide] { join $entry " " }]
  puts $report "Ports that reach more than 8 registers: [join $wide {, }]"
}
if {[llength $unread]} {
  puts $report "Inputs without a load, left out: [join $unread {, }]"
}
foreach fault $faults {
  puts $report "FAIL $fault"
}
if {![llength $faults]} {
  puts $report "PASS every clock and every read port has a register"
}
close $report
if {[llength $faults]} {
  error "[llength $faults] ports or clocks without a register, see $::env(REPORT)"
}
