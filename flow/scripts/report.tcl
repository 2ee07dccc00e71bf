# figures of a stage, printed as "result NAME VALUE" lines that the run log keeps
proc report_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set std_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set std_area [expr {$std_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "result %s cells %d" $stage $cells]
  puts [format "result %s slvt_pct %.1f" $stage [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  puts [format "result %s cell_area_um2 %.1f" $stage $std_area]
  puts [format "result %s macro_area_um2 %.1f" $stage $macro_area]
  puts [format "result %s utilization_pct %.1f" $stage [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
}

proc report_slack {stage} {
  set setup [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "result %s wns_ps %.1f" $stage [expr {min(0.0, [sta::time_sta_ui $setup])}]]
  puts [format "result %s setup_slack_ps %.1f" $stage [sta::time_sta_ui $setup]]
  puts [format "result %s tns_ps %.1f" $stage [sta::time_sta_ui $tns]]
  puts [format "result %s hold_slack_ps %.1f" $stage [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
