# hold buffers of a routed layout, by the class of endpoint they feed, timed at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set report_path $::env(REPORT)
set table_path [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
set margins [expr {[info exists ::env(MARGINS)] ? $::env(MARGINS) : {0 2 5}}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set library_corner [dict get {fast FF slow SS} $corner]
set paths_per_endpoint 3

# layout and the corner's libraries; the memories have a typical view only
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt {LVT RVT SLVT} {
  set tag ${vt}_$library_corner
  foreach name [list AO_${tag}_nldm_211120.lib.gz INVBUF_${tag}_nldm_220122.lib.gz \
      OA_${tag}_nldm_211120.lib.gz SEQ_${tag}_nldm_220123.lib SIMPLE_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(DEF)
set block [ord::get_db_block]

# hold buffers are the repair's instances named hold<n>
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
if {[dict size $hold_buffers] == 0} {
  error "no hold buffer (hold<n>) in $::env(DEF)"
}

# Parasitics are extracted with the kit's rules unless a SPEF is given. The technology LEF has no cut
# resistance, so the vias take the values of the platform's estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} else {
  set file [open $platform/setRC.tcl]
  while {[gets $file line] >= 0} {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_path [file rootname $report_path].spef
  write_spef $spef_path
  read_spef $spef_path
  set parasitics "extracted with rcx_patterns.rules"
}

# the flow's constraints once the tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Optional stage bounds, "name first-index ...", from the repair's numbering of its buffers
set stages {}
if {[info exists ::env(HOLD_STAGES)]} {
  set stages $::env(HOLD_STAGES)
}
proc stage_of {name} {
  regexp {([0-9]+)$} $name -> index
  set found "-"
  foreach {stage first} $::stages {
    if {$index >= $first} {
      set found $stage
    }
  }
  return $found
}

proc is_register {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the timer drops the escapes that the database keeps in instance names
proc odb_pin_name {sta_name} {
  set slash [string last / $sta_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $sta_name 0 $slash-1]]
  return "$inst_name/[string range $sta_name $slash+1 end]"
}

proc inst_of {pin_name} {
  string range $pin_name 0 [string last / $pin_name]-1
}

# endpoints that a net reaches through hold buffers and logic, each as {kind name}
set cones {}
proc cone {net} {
  if {[dict exists $::cones $net]} {
    return [dict get $::cones $net]
  }
  dict set ::cones $net {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} {
      lappend found [list pin [pin_name $iterm]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[cone [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  set found [lsort -unique $found]
  dict set ::cones $net $found
  return $found
}

# register or port behind a pin, through buffers and inverters
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      return [list register [$inst getName]]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      return [list logic [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

proc leaf_of {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# clock nets from a register's leaf up to the clock port
set clock_paths {}
proc clock_path {net_name} {
  if {[dict exists $::clock_paths $net_name]} {
    return [dict get $::clock_paths $net_name]
  }
  set path {}
  set net [$::block findNet $net_name]
  while {$net ne "NULL" && [llength $path] < 64} {
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ::clock_paths $net_name $path
  return $path
}

# tree levels from the capture leaf up to the net it shares with the launch leaf
proc divergence {launch_leaf capture_leaf} {
  set launch_path [clock_path $launch_leaf]
  set level 0
  foreach net [clock_path $capture_leaf] {
    if {$net in $launch_path} {
      return $level
    }
    incr level
  }
  return $level
}

proc unit_of {inst_name} {
  set inst_name [string map {\\ ""} $inst_name]
  if {[regexp {^(g_lane\[[0-9]+\]\.u_lane)\.} $inst_name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z0-9_]+)\.} $inst_name -> unit]} {
    return $unit
  }
  return top
}

# class of an endpoint: the group counted in the table and the detail within it
proc classify {kind name} {
  if {$kind eq "port"} {
    if {[string match scan_out* $name]} {
      return [list output "scan outputs"]
    }
    return [list output "other output ports"]
  }
  set inst_name [inst_of $name]
  set pin [string range $name [string last / $name]+1 end]
  set inst [$::block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[[0-9]+\]$} $pin "" bus
    if {$bus in {addr_in wd_in we_in ce_in}} {
      return [list memory $bus]
    }
    return [list other "memory pin $bus"]
  }
  if {[regexp {_sync\.stage1} $inst_name]} {
    return [list crossing [unit_of $inst_name]]
  }
  if {[string match DLL* $master] && $pin eq "D"} {
    return [list scan "hop through a lockup latch"]
  }
  if {$pin eq "SI"} {
    lassign [source_of [$inst findITerm SI]] source_kind source_name
    if {$source_kind eq "port"} {
      return [list scan "scan input to first flop"]
    }
    if {$source_kind ne "register"} {
      return [list other "scan input from $source_kind $source_name"]
    }
    if {[string match DLL* [[[$::block findInst $source_name] getMaster] getName]]} {
      return [list scan "hop through a lockup latch"]
    }
    if {[leaf_of $source_name] ne [leaf_of $inst_name]} {
      return [list scan "hop between leaves"]
    }
    return [list scan "hop within a leaf"]
  }
  if {$pin eq "D"} {
    return [list functional [unit_of $inst_name]]
  }
  return [list other "[regsub {_ASAP7_75t_.*} $master ""] $pin"]
}

proc pin_object {kind name} {
  if {$kind eq "port"} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc buffer_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# cell delay of a buffer, mean of rise and fall at its earliest arrivals
proc buffer_delay {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  expr {($rise + $fall) / 2.0}
}

# earliest and latest arrival of the rising clock edge at a clock pin; the pin properties of a
# register's clock pin crash this timer, so the arrival report is read instead
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc percentile {values share} {
  if {[llength $values] == 0} {
    return 0.0
  }
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

# endpoints of every buffer, and their classes
set endpoint_class {}
set buffer_endpoints {}
foreach {name inst} $hold_buffers {
  set found [cone [[$inst getFirstOutput] getNet]]
  if {[llength $found] == 0} {
    error "hold buffer $name reaches no endpoint"
  }
  dict set buffer_endpoints $name $found
  foreach endpoint $found {
    if {![dict exists $endpoint_class $endpoint]} {
      dict set endpoint_class $endpoint [classify {*}$endpoint]
    }
  }
}
puts "hold buffers: [dict size $hold_buffers], endpoints: [dict size $endpoint_class]"

# slack now, and the worst paths through hold buffers
set endpoint_slack {}
foreach endpoint [dict keys $endpoint_class] {
  dict set endpoint_slack $endpoint [get_property [pin_object {*}$endpoint] slack_min]
}
set through [get_pins -of_objects [get_cells [dict keys $hold_buffers]] -filter "direction == output"]
set targets {}
foreach endpoint [dict keys $endpoint_class] {
  lappend targets [pin_object {*}$endpoint]
}
set ends [find_timing_paths -path_delay min -through $through -to $targets -group_path_count 10000000 \
  -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
puts "paths through hold buffers: [llength $ends]"

# Without its hold buffers a path loses the delay from the first buffer's input to the pin after the
# last one; the wire up to the first buffer stays. This ignores the lighter load on the driver.
set endpoint_paths {}
foreach end $ends {
  set endpoint_pin [get_property $end endpoint]
  if {[get_property $endpoint_pin is_port]} {
    set endpoint [list port [get_full_name $endpoint_pin]]
  } else {
    set endpoint [list pin [odb_pin_name [get_full_name $endpoint_pin]]]
  }
  set points [get_property $end points]
  set removed 0.0
  set on_path {}
  set run_start ""
  set previous_buffer ""
  set first_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$first_arrival eq ""} {
      set first_arrival $arrival
    }
    set inst_name [inst_of [get_full_name $pin]]
    if {[dict exists $hold_buffers $inst_name] && ![get_property $pin is_port]} {
      if {[get_property $pin direction] eq "input"} {
        if {$run_start eq ""} {
          set run_start $arrival
        }
        if {$previous_buffer ne ""} {
          lappend on_path [list $previous_buffer [expr {$arrival - $buffer_start}]]
        }
        set buffer_start $arrival
        set previous_buffer $inst_name
      }
      continue
    }
    if {$previous_buffer ne ""} {
      lappend on_path [list $previous_buffer [expr {$arrival - $buffer_start}]]
      set previous_buffer ""
      set removed [expr {$removed + $arrival - $run_start}]
      set run_start ""
    }
  }
  set startpoint [get_property $end startpoint]
  set from_port [get_property $startpoint is_port]
  if {$from_port} {
    set start_name [get_full_name $startpoint]
  } else {
    set start_name [inst_of [odb_pin_name [get_full_name $startpoint]]]
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set library_hold [expr {[$end margin] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set uncertainty [expr {$required - $capture - $library_hold}]
  set data [expr {[get_property [lindex $points end] arrival] - $first_arrival}]
  dict lappend endpoint_paths $endpoint [dict create slack [get_property $end slack] removed $removed \
    buffers $on_path start $start_name from_port $from_port first $first_arrival capture $capture \
    library_hold $library_hold uncertainty $uncertainty data $data]
}

# A register launches at its clock pin's earliest arrival, a port at its own arrival. The arrivals are
# asked for once every path is read, because a new query frees the paths found.
set launch_of {}
dict for {endpoint paths} $endpoint_paths {
  set updated {}
  foreach path $paths {
    set start [dict get $path start]
    if {[dict get $path from_port]} {
      set launch [dict get $path first]
    } else {
      if {![dict exists $launch_of $start]} {
        set clock_pin [get_pins -quiet $start/CLK]
        if {[llength $clock_pin] == 0} {
          set clock_pin [get_pins $start/clk]
        }
        dict set launch_of $start [lindex [clock_arrival $clock_pin] 0]
      }
      set launch [dict get $launch_of $start]
    }
    dict set path launch $launch
    dict set path clock_to_output [expr {[dict get $path first] - $launch}]
    lappend updated $path
  }
  dict set endpoint_paths $endpoint $updated
}

# slack without buffers: the worst of the paths less their buffers, and of the endpoint's own slack
set endpoint_without {}
set endpoint_worst_path {}
dict for {endpoint slack} $endpoint_slack {
  set without $slack
  set worst ""
  if {[dict exists $endpoint_paths $endpoint]} {
    foreach path [dict get $endpoint_paths $endpoint] {
      set value [expr {[dict get $path slack] - [dict get $path removed]}]
      if {$value <= $without} {
        set without $value
        set worst $path
      }
      if {$worst eq ""} {
        set worst $path
      }
    }
  }
  dict set endpoint_without $endpoint $without
  dict set endpoint_worst_path $endpoint $worst
}

# each buffer goes to the class of its endpoint with the least hold slack now
set groups {memory scan functional crossing output other}
set buffer_class {}
set shared 0
set shared_classes {}
dict for {name found} $buffer_endpoints {
  set best ""
  set classes {}
  foreach endpoint $found {
    set slack [dict get $endpoint_slack $endpoint]
    lappend classes [lindex [dict get $endpoint_class $endpoint] 0]
    if {$best eq "" || $slack < $best_slack} {
      set best $endpoint
      set best_slack $slack
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] > 1} {
    incr shared
    dict incr shared_classes [join $classes +]
  }
  dict set buffer_class $name [dict get $endpoint_class $best]
  dict set buffer_endpoint $name $best
}

# buffers a margin still needs: on each path, the fewest of its buffers, longest first, whose delay
# lifts its slack without buffers to the margin
foreach margin $margins {
  set kept($margin) {}
}
set covered {}
dict for {endpoint paths} $endpoint_paths {
  foreach path $paths {
    set without [expr {[dict get $path slack] - [dict get $path removed]}]
    foreach buffer [dict get $path buffers] {
      dict set covered [lindex $buffer 0] 1
    }
    set by_delay [lsort -real -decreasing -index 1 [dict get $path buffers]]
    foreach margin $margins {
      set lift 0.0
      foreach buffer $by_delay {
        if {$without + $lift >= $margin} {
          break
        }
        dict set kept($margin) [lindex $buffer 0] 1
        set lift [expr {$lift + [lindex $buffer 1]}]
      }
    }
  }
}

# buffers needed at each margin, at this corner or at the other one of the given buffer table
set other_corner ""
if {[info exists ::env(OTHER_BUFFERS)] && $::env(OTHER_BUFFERS) ne ""} {
  set other_corner $::env(OTHER_BUFFERS)
  set file [open $other_corner]
  set header [split [gets $file] \t]
  set other {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set other [lindex $fields 0] [lrange $fields [lsearch $header needed_[lindex $margins 0]] end]
  }
  close $file
  if {[dict size $other] != [dict size $hold_buffers]} {
    error "$other_corner lists [dict size $other] buffers, the layout holds [dict size $hold_buffers]"
  }
}
set index 0
foreach margin $margins {
  set still_needed($margin) {}
  dict for {name inst} $hold_buffers {
    set here [expr {![dict exists $covered $name] || [dict exists $kept($margin) $name]}]
    if {$other_corner ne ""} {
      if {![dict exists $other $name]} {
        error "$other_corner lacks $name"
      }
      set here [expr {$here || [lindex [dict get $other $name] $index]}]
    }
    if {$here} {
      dict set still_needed($margin) $name 1
    }
  }
  incr index
}

# report
set out [open $report_path w]
puts $out "layout: $::env(DEF)"
puts $out "constraints: $::env(SDC)"
puts $out "corner: $corner libraries ($library_corner), memories' typical view; parasitics $parasitics"
with_output_to_variable worst {report_worst_slack -min -digits 2}
puts $out "[string trim $worst] ps"
puts $out ""
set masters {}
dict for {name inst} $hold_buffers {
  dict incr masters [[$inst getMaster] getName]
}
puts $out "hold buffers: [dict size $hold_buffers]"
foreach master [lsort [dict keys $masters]] {
  puts $out [format "  %-24s %6d" $master [dict get $masters $master]]
}
if {[llength $stages] > 0} {
  set by_stage {}
  foreach name [dict keys $hold_buffers] {
    dict incr by_stage [stage_of $name]
  }
  foreach {stage first} $stages {
    puts $out [format "  stage %-18s %6d (from hold%d)" $stage [expr {[dict exists $by_stage $stage] ? [dict get $by_stage $stage] : 0}] $first]
  }
}
puts $out "buffers whose endpoints span several classes: $shared"
dict for {classes count} $shared_classes {
  puts $out [format "  %-40s %6d" $classes $count]
}
puts $out ""

# table of classes
set row_count {}
set row_area {}
set row_delay {}
set row_stage {}
set row_endpoints {}
set row_needed {}
dict for {name class} $buffer_class {
  set inst [dict get $hold_buffers $name]
  dict incr row_count $class
  foreach margin $margins {
    if {[dict exists $still_needed($margin) $name]} {
      dict incr row_needed [list {*}$class $margin]
    }
  }
  dict set row_area $class [expr {([dict exists $row_area $class] ? [dict get $row_area $class] : 0.0) + [buffer_area $inst]}]
  dict set row_delay $class [expr {([dict exists $row_delay $class] ? [dict get $row_delay $class] : 0.0) + [buffer_delay $name]}]
  if {[llength $stages] > 0} {
    dict incr row_stage [list {*}$class [stage_of $name]]
  }
}
dict for {endpoint class} $endpoint_class {
  dict incr row_endpoints $class
}
set classes {}
foreach group $groups {
  foreach class [lsort [dict keys $row_endpoints]] {
    if {[lindex $class 0] eq $group} {
      lappend classes $class
    }
  }
}
set heading [format "%-50s %8s %9s %11s %10s" class buffers endpoints "delay (ps)" "area (um2)"]
foreach margin $margins {
  append heading [format " %7s" "need $margin"]
}
puts $out $heading
set total_count 0
set total_delay 0.0
set total_area 0.0
foreach class $classes {
  set count [expr {[dict exists $row_count $class] ? [dict get $row_count $class] : 0}]
  set delay [expr {$count ? [dict get $row_delay $class] : 0.0}]
  set area [expr {$count ? [dict get $row_area $class] : 0.0}]
  set line [format "%-50s %8d %9d %11.0f %10.2f" [join $class ": "] $count [dict get $row_endpoints $class] $delay $area]
  foreach margin $margins {
    set key [list {*}$class $margin]
    append line [format " %7d" [expr {[dict exists $row_needed $key] ? [dict get $row_needed $key] : 0}]]
  }
  puts $out $line
  incr total_count $count
  set total_delay [expr {$total_delay + $delay}]
  set total_area [expr {$total_area + $area}]
}
set line [format "%-50s %8d %9d %11.0f %10.2f" total $total_count [dict size $endpoint_class] $total_delay $total_area]
foreach margin $margins {
  append line [format " %7d" [dict size $still_needed($margin)]]
}
puts $out $line
puts $out "need M: buffers still needed at a margin of M ps (estimate, see below)"
if {$total_count != [dict size $hold_buffers]} {
  error "the class table counts $total_count of [dict size $hold_buffers] hold buffers"
}
if {[llength $stages] > 0} {
  puts $out ""
  set line [format "%-50s" "buffers by stage"]
  foreach {stage first} $stages {
    append line [format " %12s" $stage]
  }
  puts $out $line
  foreach class $classes {
    set line [format "%-50s" [join $class ": "]]
    foreach {stage first} $stages {
      set key [list {*}$class $stage]
      append line [format " %12d" [expr {[dict exists $row_stage $key] ? [dict get $row_stage $key] : 0}]]
    }
    puts $out $line
  }
}
puts $out ""

# margin bands of the buffered endpoints
puts $out "endpoints by hold slack without their buffers (estimate)"
set bands [list [list "below 0" -1e9 0] [list "0 to 2" 0 2] [list "2 to 5" 2 5] [list "5 and above" 5 1e9]]
foreach group $groups {
  set line [format "  %-12s" $group]
  foreach band $bands {
    lassign $band label low high
    set count 0
    dict for {endpoint without} $endpoint_without {
      if {[lindex [dict get $endpoint_class $endpoint] 0] ne $group || $without < $low || $without >= $high} {
        continue
      }
      incr count
    }
    append line [format "  %s: %d" $label $count]
  }
  puts $out $line
}
puts $out "buffers that each margin would still need, on the paths found"
set not_covered 0
foreach name [dict keys $hold_buffers] {
  if {![dict exists $covered $name]} {
    incr not_covered
  }
}
foreach margin $margins {
  set needed [dict size $kept($margin)]
  puts $out [format "  margin %4s ps: %6d needed, %6d not needed, %d on no path found (counted as needed)" \
    $margin [expr {$needed + $not_covered}] [expr {[dict size $hold_buffers] - $needed - $not_covered}] $not_covered]
}

if {$other_corner ne ""} {
  puts $out "buffers needed at this corner or at the one of $other_corner"
  foreach margin $margins {
    set count [dict size $still_needed($margin)]
    puts $out [format "  margin %4s ps: %6d needed, %6d not needed" $margin $count [expr {[dict size $hold_buffers] - $count}]]
  }
}
puts $out ""

# slack before each later stage's buffers, on the worst buffered paths
if {[llength $stages] > 2} {
  puts $out "endpoints whose worst path holds buffers of a stage or later ones, by slack without those buffers"
  foreach {stage first} [lrange $stages 2 end] {
    set later_stages {}
    foreach {name index} $stages {
      if {$index >= $first} {
        lappend later_stages $name
      }
    }
    set touched 0
    set worst_before ""
    set below_zero 0
    set below_margin 0
    set stage_buffers {}
    dict for {endpoint path} $endpoint_worst_path {
      if {$path eq ""} {
        continue
      }
      set lift 0.0
      foreach buffer [dict get $path buffers] {
        if {[stage_of [lindex $buffer 0]] in $later_stages} {
          set lift [expr {$lift + [lindex $buffer 1]}]
          dict set stage_buffers [lindex $buffer 0] 1
        }
      }
      if {$lift == 0.0} {
        continue
      }
      incr touched
      set before [expr {[dict get $path slack] - $lift}]
      if {$worst_before eq "" || $before < $worst_before} {
        set worst_before $before
      }
      incr below_zero [expr {$before < 0}]
      incr below_margin [expr {$before < [lindex $margins end]}]
    }
    puts $out [format "  from %-14s %6d endpoints, %6d buffers; %6d below 0 and %6d below %s ps without them, worst %.1f ps" \
      $stage $touched [dict size $stage_buffers] $below_zero $below_margin [lindex $margins end] $worst_before]
  }
  puts $out ""
}

# paths that start at input ports
puts $out "buffered endpoints whose worst buffered path starts at an input port"
set port_rows {}
dict for {endpoint path} $endpoint_worst_path {
  if {$path eq "" || ![dict get $path from_port]} {
    continue
  }
  regsub -all {\[[0-9]+\]} [dict get $path start] {[*]} port
  set key [list $port [lindex [dict get $endpoint_class $endpoint] 0]]
  dict incr port_endpoints $key
  foreach buffer [dict get $path buffers] {
    dict set port_buffers $key [lindex $buffer 0] 1
  }
  dict lappend port_without $key [dict get $endpoint_without $endpoint]
}
if {[info exists port_endpoints]} {
  foreach key [lsort [dict keys $port_endpoints]] {
    set buffers [expr {[dict exists $port_buffers $key] ? [dict size [dict get $port_buffers $key]] : 0}]
    puts $out [format "  %-24s %-12s %6d endpoints %6d buffers on their paths  without %6.1f (p10 %6.1f)" {*}$key \
      [dict get $port_endpoints $key] $buffers [mean [dict get $port_without $key]] [percentile [dict get $port_without $key] 0.1]]
  }
}
puts $out ""

# memory inputs: clock arrival of each memory against its launching registers
puts $out "memory inputs (arrivals in ps, early and late at the $corner corner)"
puts $out [format "  %-38s %8s %8s %8s %8s %7s %7s %7s %7s %9s %9s" memory "clk min" "clk max" launch lead inputs buffered buffers "per in" "setup in" "setup out"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set memory [$inst getName]
  lassign [clock_arrival [get_pins $memory/clk]] early late
  set launches {}
  set setup_in {}
  set setup_out {}
  foreach iterm [$inst getITerms] {
    set pin [get_pins [pin_name $iterm]]
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      lappend setup_out [get_property $pin slack_max]
    } elseif {[regexp {^(addr_in|wd_in|we_in|ce_in)} [[$iterm getMTerm] getName]]} {
      lappend setup_in [get_property $pin slack_max]
    }
  }
  set inputs 0
  set buffered 0
  set chain_total 0
  foreach iterm [$inst getITerms] {
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] "" bus
    if {$bus ni {addr_in wd_in we_in ce_in}} {
      continue
    }
    incr inputs
    set endpoint [list pin [pin_name $iterm]]
    if {![dict exists $endpoint_class $endpoint]} {
      continue
    }
    incr buffered
    set path [dict get $endpoint_worst_path $endpoint]
    if {$path ne ""} {
      if {![dict get $path from_port]} {
        lappend launches [dict get $path launch]
      }
      incr chain_total [llength [dict get $path buffers]]
    }
  }
  set launch [expr {[llength $launches] ? [format %.1f [mean $launches]] : "-"}]
  set lead [expr {[llength $launches] ? [format %.1f [expr {$launch - $early}]] : "-"}]
  puts $out [format "  %-38s %8.1f %8.1f %8s %8s %7d %7d %7d %7.2f %9.1f %9.1f" $memory $early $late $launch \
    $lead $inputs $buffered $chain_total [expr {double($chain_total) / $inputs}] \
    [tcl::mathfunc::min {*}$setup_in] [tcl::mathfunc::min {*}$setup_out]]
}
puts $out "  launch: mean early clock arrival of the registers on the worst buffered paths; lead: launch less the memory clock's early arrival"
puts $out "  setup in, out: worst setup slack into the memory's inputs and through its read data"
puts $out ""

# paths of each class: figures of their worst path through buffers
proc summary {out label paths withouts} {
  if {[llength $paths] == 0} {
    return
  }
  foreach field {clock_to_output data library_hold uncertainty} {
    set values($field) {}
  }
  set skews {}
  foreach path $paths {
    foreach field {clock_to_output data library_hold uncertainty} {
      lappend values($field) [dict get $path $field]
    }
    lappend skews [expr {[dict get $path capture] - [dict get $path launch]}]
  }
  puts $out [format "  %-34s %6d  clk-to-q %5.1f  data %6.1f  hold %5.1f  unc-crpr %5.1f  skew %5.1f (p90 %5.1f)  without %6.1f (p10 %6.1f)" \
    $label [llength $paths] [mean $values(clock_to_output)] [mean $values(data)] [mean $values(library_hold)] \
    [mean $values(uncertainty)] [mean $skews] [percentile $skews 0.9] [mean $withouts] [percentile $withouts 0.1]]
}
puts $out "worst buffered path of each endpoint, means in ps (data: launch output to endpoint with buffers;"
puts $out "unc-crpr: uncertainty less pessimism removal; skew: capture less launch clock; without: slack without buffers)"
foreach key $classes {
  set paths {}
  set withouts {}
  dict for {endpoint class} $endpoint_class {
    if {$class ne $key} {
      continue
    }
    set path [dict get $endpoint_worst_path $endpoint]
    if {$path eq ""} {
      continue
    }
    lappend paths $path
    lappend withouts [dict get $endpoint_without $endpoint]
  }
  summary $out [join $key ": "] $paths $withouts
}
puts $out ""

# scan hops of the whole layout by leaf, by the capture clock's late arrival less the launch clock's
# early one, and how many of them got buffers
set hop_bins {-1e9 0 10 20 30 40 1e9}
set hop_rows {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  lassign [source_of $scan_input] source_kind source_name
  if {$source_kind ne "register" || [string match DLL* [[[$block findInst $source_name] getMaster] getName]]} {
    continue
  }
  set launch_leaf [leaf_of $source_name]
  set capture_leaf [leaf_of [$inst getName]]
  set relation [expr {$launch_leaf ne $capture_leaf ? "between leaves" : "within a leaf"}]
  set levels [expr {min(5, [divergence $launch_leaf $capture_leaf])}]
  set launch [lindex [clock_arrival [get_pins "$source_name/CLK"]] 0]
  set capture [lindex [clock_arrival [get_pins "[$inst getName]/CLK"]] 1]
  set skew [expr {$capture - $launch}]
  for {set bin 0} {$skew >= [lindex $hop_bins $bin+1]} {incr bin} {}
  set key [list $relation $bin]
  dict incr hop_rows $key
  set endpoint [list pin [pin_name $scan_input]]
  dict incr level_rows $levels
  if {[dict exists $endpoint_worst_path $endpoint] && [dict get $endpoint_worst_path $endpoint] ne ""} {
    set path [dict get $endpoint_worst_path $endpoint]
    dict incr hop_buffered $key
    dict incr hop_buffers $key [llength [dict get $path buffers]]
    dict incr level_buffered $levels
    dict incr level_buffers $levels [llength [dict get $path buffers]]
    dict lappend level_pessimism $levels [expr {8.0 - [dict get $path uncertainty]}]
  }
}
puts $out "scan hops between flops by clock skew (capture late less launch early, ps): hops, buffered hops, buffers"
foreach relation {"between leaves" "within a leaf"} {
  set line [format "  %-15s" $relation]
  set total {0 0 0}
  for {set bin 0} {$bin < [llength $hop_bins] - 1} {incr bin} {
    set key [list $relation $bin]
    set counts {}
    foreach table {hop_rows hop_buffered hop_buffers} {
      lappend counts [expr {[info exists $table] && [dict exists [set $table] $key] ? [dict get [set $table] $key] : 0}]
    }
    set total [lmap sum $total count $counts {expr {$sum + $count}}]
    set low [lindex $hop_bins $bin]
    set label [expr {$low < -1e8 ? "<0" : ">=[expr {int($low)}]"}]
    append line [format "  %s: %s" $label [join $counts /]]
  }
  append line "  all: [join $total /]"
  puts $out $line
}
puts $out "scan hops by tree levels from the capture leaf to the net shared with the launch leaf (0: same leaf):"
puts $out "  hops, buffered hops, buffers, mean pessimism removed on the buffered ones (ps)"
foreach levels [lsort -integer [dict keys $level_rows]] {
  set buffered [expr {[info exists level_buffered] && [dict exists $level_buffered $levels] ? [dict get $level_buffered $levels] : 0}]
  set buffers [expr {$buffered ? [dict get $level_buffers $levels] : 0}]
  set removed [expr {$buffered ? [format %.1f [mean [dict get $level_pessimism $levels]]] : "-"}]
  puts $out [format "  %s%-3d %6d %6d %6d %6s" [expr {$levels == 5 ? ">=" : "  "}] $levels [dict get $level_rows $levels] $buffered $buffers $removed]
}

# leaf changes along the chain description, against taking each group's leaves one after another
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
  set file [open $::env(CHAINS)]
  set groups_of_chains {}
  set group {}
  set previous_chain ""
  while {[gets $file line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] != 6 || [lindex $words 2] ni {flop lockup}} {
      continue
    }
    lassign $words chain position kind name
    if {$chain ne $previous_chain || $kind eq "lockup"} {
      if {[llength $group] > 0} {
        lappend groups_of_chains $group
      }
      set group {}
      set previous_chain $chain
    }
    if {$kind eq "flop"} {
      set leaf [leaf_of [string map {[ \\[ ] \\]} $name]]
      if {$leaf eq ""} {
        error "$::env(CHAINS): no flop $name in the layout"
      }
      lappend group $leaf
    }
  }
  close $file
  if {[llength $group] > 0} {
    lappend groups_of_chains $group
  }
  set changes 0
  set least 0
  set flops 0
  foreach group $groups_of_chains {
    incr flops [llength $group]
    for {set index 1} {$index < [llength $group]} {incr index} {
      if {[lindex $group $index] ne [lindex $group $index-1]} {
        incr changes
      }
    }
    incr least [expr {[llength [lsort -unique $group]] - 1}]
  }
  puts $out "chain description: $flops flops in [llength $groups_of_chains] groups between lockup latches, $changes leaf changes;"
  puts $out "  $least if each group took its own leaves one after another"
}
puts $out ""

# register pairs of the functional paths, bit indices dropped
puts $out "functional endpoints: most frequent register pairs on their worst buffered path"
set pairs {}
set pair_leaf {}
set pair_skew {}
set pair_without {}
set pair_buffers {}
set pair_distance {}
dict for {endpoint class} $endpoint_class {
  if {[lindex $class 0] ni {functional crossing}} {
    continue
  }
  set path [dict get $endpoint_worst_path $endpoint]
  if {$path eq ""} {
    continue
  }
  set start [dict get $path start]
  set end [inst_of [lindex $endpoint 1]]
  set same [expr {[leaf_of $start] eq [leaf_of $end] ? "same leaf" : "other leaf"}]
  regsub -all {\\?\[[0-9]+\\?\]} $start {[*]} start_pattern
  regsub -all {\\?\[[0-9]+\\?\]} $end {[*]} end_pattern
  regsub -all {\$_[A-Z0-9_]+$} $start_pattern "" start_pattern
  regsub -all {\$_[A-Z0-9_]+$} $end_pattern "" end_pattern
  set key "$start_pattern -> $end_pattern"
  dict incr pairs $key
  dict incr pair_leaf "$key|$same"
  dict lappend pair_skew $key [expr {[dict get $path capture] - [dict get $path launch]}]
  dict lappend pair_without $key [dict get $endpoint_without $endpoint]
  foreach buffer [dict get $path buffers] {
    dict set pair_buffers $key [lindex $buffer 0] 1
  }
  if {![dict get $path from_port]} {
    lassign [[$block findInst $start] getLocation] x0 y0
    lassign [[$block findInst $end] getLocation] x1 y1
    dict lappend pair_distance $key [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
}
set ranked {}
dict for {key count} $pairs {
  lappend ranked [list $key $count [expr {[dict exists $pair_buffers $key] ? [dict size [dict get $pair_buffers $key]] : 0}]]
}
puts $out "  endpoints, buffers on their paths, same-leaf endpoints, means of skew, slack without buffers and distance (um)"
foreach row [lrange [lsort -integer -decreasing -index 2 $ranked] 0 59] {
  lassign $row key count buffers
  set same [expr {[dict exists $pair_leaf "$key|same leaf"] ? [dict get $pair_leaf "$key|same leaf"] : 0}]
  set distance [expr {[dict exists $pair_distance $key] ? [format %.1f [mean [dict get $pair_distance $key]]] : "-"}]
  puts $out [format "  %5d %5d  same leaf %5d  skew %5.1f  without %6.1f  distance %6s  %s" $count $buffers $same \
    [mean [dict get $pair_skew $key]] [mean [dict get $pair_without $key]] $distance $key]
}
close $out

# one line for each hold buffer
if {[info exists ::env(BUFFERS)] && $::env(BUFFERS) ne ""} {
  set out [open $::env(BUFFERS) w]
  puts $out [join [list buffer master group detail stage delay area endpoint slack without \
    {*}[lmap margin $margins {set _ needed_$margin}]] \t]
  dict for {name inst} $hold_buffers {
    set endpoint [dict get $buffer_endpoint $name]
    set fields [list $name [[$inst getMaster] getName] {*}[dict get $buffer_class $name] [stage_of $name] \
      [format %.2f [buffer_delay $name]] [format %.4f [buffer_area $inst]] [lindex $endpoint 1] \
      [format %.2f [dict get $endpoint_slack $endpoint]] [format %.2f [dict get $endpoint_without $endpoint]]]
    foreach margin $margins {
      lappend fields [expr {![dict exists $covered $name] || [dict exists $kept($margin) $name]}]
    }
    puts $out [join $fields \t]
  }
  close $out
}

# one line for each buffered endpoint
if {$table_path ne ""} {
  set out [open $table_path w]
  puts $out [join {endpoint group detail slack without buffers start launch capture library_hold uncertainty clock_to_output data} \t]
  dict for {endpoint class} $endpoint_class {
    set path [dict get $endpoint_worst_path $endpoint]
    set fields [list [lindex $endpoint 1] {*}$class [format %.2f [dict get $endpoint_slack $endpoint]] \
      [format %.2f [dict get $endpoint_without $endpoint]]]
    if {$path eq ""} {
      lappend fields 0 - - - - - - -
    } else {
      lappend fields [llength [dict get $path buffers]] [dict get $path start]
      foreach field {launch capture library_hold uncertainty clock_to_output data} {
        lappend fields [format %.2f [dict get $path $field]]
      }
    }
    puts $out [join $fields \t]
  }
  close $out
}
puts "hold buffers: report in $report_path"
