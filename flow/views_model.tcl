# read-back of a timing model: every port, a clock arc to every output, and a check at every input
# the mode times; LABEL names its logs
proc check_model {path view_name corner logs label} {
  read_liberty $path
  set model ${view_name}_$corner/rtu
  set ports [get_ports * -filter "direction == input || direction == output"]
  if {[llength [get_lib_pins $model/*]] != [llength $ports]} {
    error "[file tail $path] has [llength [get_lib_pins $model/*]] pins for [llength $ports] ports"
  }
  report_lib_cell $model > $logs/model_$label.txt
  set arcs [text_of $logs/model_$label.txt]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  foreach port $ports {
    set name [get_full_name $port]
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[get_property $port direction] eq "output"} {
      if {![regexp -line "^ \\S+ -> $pattern\\n  Reg Clk to Q" $arcs]} { error "[file tail $path] has no clock arc to $name" }
    } elseif {![regexp -line "^ \\S+ -> $pattern\\n  setup" $arcs]} {
      # clocks, the test pins that the mode holds and unread inputs have no check
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
      if {$name ni [concat $clock_ports {scan_en test_mode}] && [llength $loads] > 0} {
        error "[file tail $path] has no setup check at $name"
      }
    }
  }

  # figures of one west output and one west input, at zero input slew and the least load
  make_instance view_check $model
  report_dcalc -from view_check/core_clk -to view_check/result_valid -digits 1 > $logs/figures_$label.txt
  report_dcalc -from view_check/core_clk -to view_check/ray_valid -digits 1 >> $logs/figures_$label.txt
  report_dcalc -from view_check/core_clk -to view_check/ray_valid -min -digits 1 >> $logs/figures_$label.txt
  set delays [regexp -all -inline {Delay = (-?[0-9.]+)} [text_of $logs/figures_$label.txt]]
  if {![llength $delays]} { error "[file tail $path] gives no delay from core_clk to result_valid" }
  foreach {text delay} $delays {
    if {$delay <= 0} { error "[file tail $path] gives a clock-to-output delay of $delay to result_valid" }
  }
}
