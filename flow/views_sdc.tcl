set mode $::env(VIEWS_MODE)
set corner slow
set source_sdc constraints/rtu_$mode.sdc
set_thread_count 4

source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(ODB)
read_spef $::env(SPEF)

proc text_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc plain_command {text} {
  regsub -all {\\\n} $text " " text
  regsub -all {\s+} [string trim $text] " " text
  return $text
}

# reasons: the comment lines right above each command of the committed files, from the mode file down
# through the files that it sources
set reasons {}
proc read_reasons {path} {
  global reasons
  set comment {}
  set command {}
  foreach line [split [text_of $path] \n] {
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    append command $line
    if {$command eq ""} {
      set comment {}
    } elseif {[string index $command 0] eq "#"} {
      lappend comment $command
    } else {
      dict lappend reasons [plain_command $command] $comment
      set comment {}
      if {[regexp {^source\s+(\S+)$} $command -> sourced] && [file exists $sourced]} {
        read_reasons $sourced
      }
    }
    set command {}
  }
}
read_reasons $source_sdc

# exception words: flags, a value and object lists; an object is kind:name
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups}
set keyed {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -group -name
  -comment}

proc flat {value} {
  set items {}
  foreach item $value {
    if {[llength $item] > 1} {
      lappend items {*}[flat $item]
    } else {
      lappend items [lindex $item 0]
    }
  }
  return $items
}

proc object_name {item} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
    set kind [dict get {Clock clock Port port Pin pin Instance cell Net net LibertyCell lib_cell} $type]
    return $kind:[get_full_name $item]
  }
  return $item
}

proc exception_key {command words} {
  global keyed
  set flags {}
  set objects {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $keyed} {
      incr index
      dict lappend objects $word {*}[lmap item [flat [lindex $words $index]] { object_name $item }]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  set value {}
  if {$command in {set_max_delay set_min_delay set_multicycle_path set_case_analysis}} {
    set positional [lassign $positional value]
    set value [string map {zero 0 one 1} $value]
    if {[string is double -strict $value]} { set value [expr {double($value)}] }
  }
  if {[llength $positional]} {
    dict set objects objects [lmap item [flat $positional] { object_name $item }]
  }
  return [list [list $command [lsort $flags] $value] $objects]
}

# each exception of the committed files as it is called, with its reason
set called {}
foreach command $exception_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::committed_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set text [plain_command [dict get [info frame -1] cmd]]
    set reason [expr {[dict exists $::reasons $text] ? [concat {*}[dict get $::reasons $text]] : {}}]
    lappend ::called [list [exception_key COMMAND $args] $reason $text]
    uplevel 1 [list ::committed_COMMAND {*}$args]
  }]
}

set ::clock_tree_built 1
read_sdc $source_sdc

foreach command $exception_commands {
  if {[info commands ::committed_$command] eq ""} continue
  rename ::$command {}
  rename ::committed_$command ::$command
}
foreach call $called {
  lassign $call key reason text
  if {![llength $reason]} { error "no comment in $source_sdc or the files that it sources gives the reason for: $text" }
}

write_sdc -no_timestamp $::env(OUTPUT).raw

# written exceptions read back into a plain interpreter, to be matched with the calls
set reader [interp create]
foreach {getter kind} {get_clocks clock get_ports port get_pins pin get_cells cell get_nets net get_lib_cells lib_cell} {
  $reader eval [list proc $getter {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
}
foreach command $exception_commands {
  $reader eval [list proc $command {args} { return $args }]
}

proc shared {first second} {
  foreach item $first { if {$item in $second} { return 1 } }
  return 0
}

proc reasons_of {command_text} {
  global reader called
  regexp {^\s*(\S+)} $command_text -> command
  lassign [exception_key $command [$reader eval $command_text]] signature objects
  set found {}
  foreach call $called {
    lassign $call key reason
    lassign $key call_signature call_objects
    if {$call_signature ne $signature} continue
    if {[lsort [dict keys $call_objects]] ne [lsort [dict keys $objects]]} continue
    set match 1
    dict for {field names} $objects {
      if {![shared $names [dict get $call_objects $field]]} { set match 0 }
    }
    if {$match} {
      foreach line $reason { if {$line ni $found} { lappend found $line } }
    }
  }
  if {![llength $found]} { error "no reason in $::source_sdc for: $command_text" }
  return $found
}

# the written file, with each exception's reason above it, driving cells free of the slow library,
# and uncertainty on named clocks
set lines {}
lappend lines "# constraints of rtu in the $mode mode, generated by flow/views_sdc.tcl from the routed database and $source_sdc"
lappend lines "# port delays keep -reference_pin: they count from the clock pin of the register nearest the mean clock arrival at the slow corner, so they follow the built tree at every corner, where numbers would hold for one corner only"
set command {}
foreach line [split [text_of $::env(OUTPUT).raw] \n] {
  if {[string match "# libraries:*" $line]} continue
  append command $line
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    append command \n
    continue
  }
  regexp {^\s*(\S*)} $command -> name
  if {$name eq "source"} {
    error "$::env(OUTPUT).raw sources another file"
  }
  if {$name in $exception_commands} {
    lappend lines {*}[reasons_of $command]
  } elseif {$name eq "set_driving_cell"} {
    regsub {\s-library\s+\S+} $command "" command
  } elseif {$name eq "set_clock_uncertainty"} {
    regsub {^(set_clock_uncertainty\s+-(?:setup|hold)\s+\S+\s+)([A-Za-z_][^\s\[\]]*)$} $command {\1[get_clocks {\2}]} command
  }
  if {$command ne ""} {
    lappend lines $command
  }
  set command {}
}

set file [open $::env(OUTPUT) w]
puts $file [join $lines \n]
close $file
file delete $::env(OUTPUT).raw
puts "wrote $::env(OUTPUT): [llength $called] exceptions and case settings called"
