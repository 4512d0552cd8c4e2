# cell libraries of one corner; the memories have a typical view only
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
