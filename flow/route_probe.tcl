# ==============================================================================
# route_probe.tcl : global route of the placement, congestion by region
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set results $::env(RESULTS_DIR)
file delete -force $results/3_route_congestion.rpt $results/3_route_crowded.rpt
global_route -allow_congestion -congestion_report_file $results/3_route_congestion.rpt

# The router's own view of crowded places, if a hook gives one
if {[info exists ::env(POST_GLOBAL_ROUTE_TCL)]} {
  source $::env(POST_GLOBAL_ROUTE_TCL)
}

# ------------------------------------------------------------------------------
# Regions of the floorplan
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}] \
  core_lx core_ly core_ux core_uy

# Columns from the placed macros, west to east
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / $dbu}]
  set ux [expr {[$box xMax] / $dbu}]
  set uy [expr {[$box yMax] / $dbu}]
  set key [format %.3f $lx]
  if {![dict exists $columns $key] || [lindex [dict get $columns $key] 1] < $uy} {
    dict set columns $key [list $ux $uy]
  }
}
set columns [lsort -real -index 0 [lmap {lx rest} $columns {concat $lx $rest}]]

# Lane band, channels and their mouths, the north strip
set regions [list lane_band [list $core_lx $core_ly [lindex $columns 0 0] $core_uy]]
set index 0
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  lassign $west west_lx west_ux west_top
  lassign $east east_lx east_ux east_top
  if {$east_lx - $west_ux < 0.01} continue
  incr index
  set top [expr {min($west_top, $east_top)}]
  lappend regions channel_$index [list $west_ux $core_ly $east_lx [expr {$top - 10}]]
  lappend regions mouth_$index   [list $west_ux [expr {$top - 10}] $east_lx [expr {$top + 10}]]
}
set strip_ly [tcl::mathfunc::max {*}[lmap column $columns {lindex $column 2}]]
lappend regions north_strip [list [lindex $columns 0 0] [expr {$strip_ly + 10}] $core_ux $core_uy]

# ------------------------------------------------------------------------------
# Congestion by region
# ------------------------------------------------------------------------------

# Entries of a report in the DRC form, as {x y count}
proc report_places {file} {
  set places {}
  if {![file exists $file]} {
    return $places
  }
  set channel [open $file]
  set count 1
  while {[gets $channel line] >= 0} {
    if {[regexp {comment: (\d+) violations} $line -> number]} {
      set count $number
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> lx ly ux uy]} {
      lappend places [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $count]
      set count 1
    }
  }
  close $channel
  return $places
}

set overflow [report_places $results/3_route_congestion.rpt]
set crowded  [report_places $results/3_route_crowded.rpt]
set out [open $results/3_route_probe.rpt w]
puts $out [format "%-12s %8s %8s %8s %8s %10s" region x_um y_um area_um2 overflow crowded]
foreach {name box} $regions {
  lassign $box lx ly ux uy
  set counts {}
  foreach places [list $overflow $crowded] {
    set sum 0
    foreach place $places {
      lassign $place x y count
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
        incr sum $count
      }
    }
    lappend counts $sum
  }
  puts $out [format "%-12s %8.1f %8.1f %8.0f %8d %10d" $name $lx $ly \
    [expr {($ux - $lx) * ($uy - $ly)}] {*}$counts]
}
puts $out "overflow: gcell edges over capacity after global routing"
puts $out "crowded: violations foreseen for detailed routing"
close $out
