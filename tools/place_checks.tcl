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
if {$setup_log ne ""} {
  fail $report "constraints: $::env(SDC) leaves endpoints untimed: [string range [join [split $setup_log \n] {; }] 0 1500]"
} else {
  puts $report "pass constraints: $::env(SDC) times every endpoint"
}

close $report
exit [expr {$failures > 0}]
