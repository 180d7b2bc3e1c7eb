# ==============================================================================
# macros.tcl : macro columns and channel mouths by query
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy

# ------------------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------------------

set placed_names {}
set queue [dict create]
foreach {role master_name pattern} $macro_roles {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[dict exists $placed_names $name]} continue
    if {![string match $pattern $name]} continue
    lappend names $name
    dict set placed_names $name $role
  }
  dict set queue $role [lsort -dictionary $names]
  dict set role_master $role $master_name
  puts "macros: [llength $names] $role ($master_name)"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $placed_names [$inst getName]]} {
    error "macros: [$inst getName] fits no role"
  }
}

# ------------------------------------------------------------------------------
# Column widths and the lane band
# ------------------------------------------------------------------------------

set column_widths {}
set total 0.0
foreach column $macro_columns {
  lassign $column orient space roles
  set width 0.0
  foreach role $roles {
    if {$role eq "row"} continue
    set master [[ord::get_db] findMaster [dict get $role_master $role]]
    set width [expr {max($width, [$master getWidth] / double($dbu))}]
  }
  lappend column_widths $width
  set total [expr {$total + $width}]
  if {$space ne "0" && $space ne "lane"} {
    set total [expr {$total + [dict get $channel_width $space]}]
  }
}
set lane_band [expr {$core_ux - $core_lx - $total}]
puts [format "macros: lane band %.3f um" $lane_band]
if {$lane_band < $min_row_length} {
  error "macros: the columns and channels leave a lane band of $lane_band um"
}

# ------------------------------------------------------------------------------
# Columns, west to east and south to north
# ------------------------------------------------------------------------------

set x $core_lx
set channels {}
set column_spans {}
foreach column $macro_columns width $column_widths {
  lassign $column orient space roles
  if {$space eq "lane"} {
    set x [expr {$x + $lane_band}]
  } elseif {$space ne "0"} {
    set channel_lx $x
    set x [expr {$x + [dict get $channel_width $space]}]
    dict set channels $space [list $channel_lx $x]
  }
  set y [expr {$core_ly - $macro_stack_gap}]
  foreach role $roles {
    if {$role eq "row"} {
      set y [expr {$y + $row_channel_height - $macro_stack_gap}]
      continue
    }
    set y [expr {$y + $macro_stack_gap}]
    set names [dict get $queue $role]
    if {![llength $names]} {
      error "macros: no $role macro left for the column at x = $x"
    }
    dict set queue $role [lrange $names 1 end]
    set name [lindex $names 0]
    set inst [$block findInst $name]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height}]
  }
  lappend column_spans [list $x [expr {$x + $width}] $y]
  set x [expr {$x + $width}]
}

dict for {role names} $queue {
  if {[llength $names]} {
    error "macros: [llength $names] $role macros have no column"
  }
}

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------

# A channel opens into the north strip at the top of the lower of its two
# columns. Soft blockages there keep the placer from filling the mouth.
dict for {channel span} $channels {
  set density [dict get $mouth_blockage $channel]
  if {$density <= 0} continue
  lassign $span lx ux
  set top $core_uy
  foreach column $column_spans {
    lassign $column column_lx column_ux column_top
    if {abs($column_ux - $lx) < 0.001 || abs($column_lx - $ux) < 0.001} {
      set top [expr {min($top, $column_top)}]
    }
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round(($top - $mouth_depth) * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setMaxDensity $density
  puts [format "macros: mouth of %s at x %.2f to %.2f, %d%%" $channel $lx $ux $density]
}
