set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(ODB)
set report [open $::env(REPORT) w]
set failures 0

proc fail {report text} {
  upvar failures failures
  incr failures
  puts $report "FAIL $text"
  puts "FAIL $text"
}

# supplies: the grid in one piece on each net, and every supply pin on a net
if {$::env(SUPPLY) == 1} {
  # the platform leaves M8 and M9 without resistance, which stops the grid check
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || $result != 1} {
      fail $report "supply: the $net grid is not in one piece ($result)"
    } else {
      puts $report "pass supply: the $net grid is in one piece"
    }
  }
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open_pins]} {
    fail $report "supply: [llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 9]"
  } else {
    puts $report "pass supply: every supply pin is on a net"
  }
}

# constraints: read without a warning, and every endpoint timed
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::redirectStringEnd]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_log]
if {[llength $warnings]} {
  fail $report "constraints: $::env(SDC) gives [llength $warnings] warnings: [join [lrange $warnings 0 9] {; }]"
} else {
  puts $report "pass constraints: $::env(SDC) reads without a warning"
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [string trim [utl::redirectStringEnd]]

# An endpoint that only ports under a written false path reach (scan_en in the flow's constraints, which the
# sign-off modes hold constant) is excepted, not left unconstrained; any other endpoint or warning fails.
set file [open $::env(SDC)]
set excepted_ports [regexp -all -inline -line {^\s*set_false_path\s+-from\s+\[get_ports\s+(\S+)\]\s*$} [read $file]]
close $file
set excepted_ports [lmap {line port} $excepted_ports {set port}]
set remaining {}
set excepted 0
set listing 0
foreach line [split $setup_log \n] {
  if {[regexp {There are \d+ unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]]
    set sources {}
    if {[llength $pin] == 1} {
      set sources [lmap source [get_fanin -to $pin -startpoints_only] {get_full_name $source}]
    }
    if {[llength $sources] > 0 &&
        [llength [lmap source $sources {expr {$source in $excepted_ports ? [continue] : $source}}]] == 0} {
      incr excepted
      continue
    }
  } else {
    set listing 0
  }
  lappend remaining $line
}
if {[llength $remaining] > 0} {
  fail $report "constraints: $::env(SDC) leaves endpoints untimed: [string range [join $remaining {; }] 0 1500]"
} elseif {$excepted > 0} {
  puts $report "pass constraints: $::env(SDC) times every endpoint but $excepted that only [join $excepted_ports {, }] reaches, under a written false path"
} else {
  puts $report "pass constraints: $::env(SDC) times every endpoint"
}

close $report
exit [expr {$failures > 0}]
