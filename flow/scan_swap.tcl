set block [ord::get_db_block]
set db [ord::get_db]

# exempt flops
# The reset synchronizers, the TAP and the AHB data-phase registers, which take
# their resets asynchronously, stay unscanned. Their flops are found by the
# hierarchy that synthesis keeps in each flattened instance name.
set exempt_patterns {u_tap[./]* u_core_reset[./]* *reset_sync[./]* u_ahb_regs[./]phase_valid* u_ahb_regs[./]ready_q* u_ahb_regs[./]error_q*}
if { [info exists ::env(SCAN_EXEMPT_PATTERNS)] } {
  set exempt_patterns $::env(SCAN_EXEMPT_PATTERNS)
}

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# clock gates
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  incr gates
  set test_enable [[$inst findITerm SE] getNet]
  if { $test_enable == "NULL" || [$test_enable getId] != [$scan_en getId] } {
    error "scan swap: clock gate [$inst getName] has no scan_en on SE"
  }
}

# swap
set swapped 0
set exempt 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix] } {
    set target SDF${edge}x${drive}_$suffix
  } elseif { [string match DFF* $master_name] } {
    set target ""
  } else {
    continue
  }

  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  set is_exempt 0
  foreach pattern $exempt_patterns {
    if { [string match $pattern $plain_name] } {
      set is_exempt 1
    }
  }
  if { $is_exempt } {
    incr exempt
    continue
  }
  if { $target == "" } {
    lappend unscannable "$plain_name ($master_name)"
    continue
  }

  set scan_master [$db findMaster $target]
  if { $scan_master == "NULL" } {
    error "scan swap: no master $target for $plain_name"
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  if { $data != "NULL" } {
    [$scan_inst findITerm D] connect $data
  }
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block ${plain_name}_qn]
  }
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_en
  # SI loops back to QN until the stitch after placement, so that no tie net
  # with thousands of loads pulls the placement together.
  [$scan_inst findITerm SI] connect $output
  if { $status != "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

if { [llength $unscannable] > 0 } {
  foreach entry [lrange $unscannable 0 19] {
    puts "scan swap: no scan twin for $entry"
  }
  error "scan swap: [llength $unscannable] flops without scan twin"
}
puts "scan swap: $swapped flops swapped, $exempt exempt, $gates clock gates on scan_en"
