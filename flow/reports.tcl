# ==============================================================================
# reports.tcl : slack by corner, threshold mix and area
# ==============================================================================

# Worst slack of every path group at both corners, the design's totals, then
# the worst ends of each kind at each corner.
proc write_timing_report {file} {
  set out [open $file w]
  puts $out [format "worst setup slack  %10.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "total setup slack  %10.2f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  puts $out [format "worst hold slack   %10.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts $out [format "total hold slack   %10.2f ns" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  close $out
  foreach scene {slow fast} {
    foreach side {max min} {
      set out [open $file a]
      puts $out "\n[expr {$side eq "max" ? "setup" : "hold"}] at $scene"
      close $out
      report_checks -scenes $scene -path_delay $side -format slack_only >> $file
    }
  }
  foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $file
  }
}

# Standard cells by threshold flavour, with taps, fillers and decaps apart
proc write_cell_report {file} {
  set counts [dict create R 0 L 0 SL 0 physical 0 macro 0]
  set area 0.0
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set out [open $file w]
  puts $out [format "%-10s %8s %7s" flavour cells share]
  foreach vt {R L SL} {
    puts $out [format "%-10s %8d %6.1f%%" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
  }
  puts $out [format "%-10s %8d" logic $total]
  puts $out [format "%-10s %8d" physical [dict get $counts physical]]
  puts $out [format "%-10s %8d" macros [dict get $counts macro]]
  puts $out [format "%-10s %8.0f um2" area $area]
  close $out
}
