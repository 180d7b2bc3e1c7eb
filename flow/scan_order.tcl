# ==============================================================================
# scan_order.tcl : scan chains reordered by clock tree leaf
# ==============================================================================

# Chains are stitched by location before the tree exists, so about half the
# hops join flops under different leaves and need hold buffers for the skew
# and derate between them. Each chain keeps its flops and ends, and its flops
# are regrouped by the net that clocks them: groups follow in the order in
# which the stitch first reached them, and each keeps the stitch's order inside.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set chain_heads [dict create]
set chain_flops [dict create]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length scan_in scan_out]} {
    dict set chain_heads $chain [list $clock $length $scan_in $scan_out]
    dict set chain_flops $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan order: no flop $name in the database"
    }
    dict lappend chain_flops $chain $flop
  }
}
close $listing
if {[dict size $chain_heads] != $scan_chains} {
  error "scan order: [dict size $chain_heads] chains listed where $scan_chains are needed"
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

proc leaf_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$flop getName] has no clock net"
  }
  return [$net getName]
}

proc leaf_crossings {flops} {
  set crossings 0
  set previous ""
  foreach flop $flops {
    set leaf [leaf_net $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return $crossings
}

set report [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $report "# chain clock length scan_in scan_out, then the flops from scan_in on"
puts $report "# every stage is an SDFH, whose QN output inverts the shifted bit"
set total_before 0
set total_after  0

foreach chain [lsort -integer [dict keys $chain_heads]] {
  lassign [dict get $chain_heads $chain] clock length scan_in scan_out
  set stitched [dict get $chain_flops $chain]
  if {[llength $stitched] != $length} {
    error "scan order: chain $chain lists [llength $stitched] flops, not $length"
  }

  # The last flop keeps its place, so the path to scan_out, which repair may
  # have rebuffered, stays as placed. It was stitched so that no
  # synchronizer's first stage ends the chain.
  set last [lindex $stitched end]
  set groups [dict create]
  foreach flop [lrange $stitched 0 end-1] {
    dict lappend groups [leaf_net $flop] $flop
  }
  set order [concat {*}[dict values $groups] [list $last]]

  # Each flop's scan output reaches its stitched successor through a net that
  # repair may have buffered, so that net goes with the flop, and the new
  # successor takes it.
  set head_net [[[lindex $stitched 0] findITerm SI] getNet]
  if {$head_net eq "NULL"} {
    error "scan order: chain $chain has no input net"
  }
  set feeds [dict create]
  foreach flop [lrange $stitched 0 end-1] next [lrange $stitched 1 end] {
    dict set feeds $flop [[$next findITerm SI] getNet]
  }
  foreach flop $stitched {
    [$flop findITerm SI] disconnect
  }
  set net $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    if {$flop ne $last} {
      set net [dict get $feeds $flop]
    }
  }

  set before [leaf_crossings $stitched]
  set after  [leaf_crossings $order]
  incr total_before $before
  incr total_after  $after
  puts $report "chain $chain $clock [llength $order] $scan_in $scan_out"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  puts [format "scan order: chain %2d, %5d flops under %4d leaves, hops across leaves %5d before, %4d after" \
    $chain [llength $order] [dict size $groups] $before $after]
}
close $report
puts "scan order: hops across leaves $total_before before, $total_after after"

