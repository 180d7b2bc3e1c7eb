# ==============================================================================
# clocks.tcl : clock arrivals by corner and the tree report
# ==============================================================================

# Latency of the rising clock edge at a pin in one scene, midway between early
# and late, or an empty string where that edge does not arrive upright
proc pin_latency {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  set text [string range $text [expr {$at + [string length $head]}] end]
  if {[scan $text %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of the rising-edge registers of a clock, without macros and
# clock gates, which are no sinks of the tree
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    lappend pins $pin
  }
  return $pins
}

# {pin latency} of the registers of a clock in one scene, by full pin name
proc register_latencies {clock scene} {
  set latencies {}
  foreach pin [register_clock_pins $clock] {
    set latency [pin_latency $pin $clock $scene]
    if {$latency ne ""} {
      dict set latencies [get_full_name $pin] $latency
    }
  }
  return $latencies
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# Clock pins of registers that take data from a functional input port or give
# data to an output port
proc port_register_pins {prefixes} {
  set inputs {}
  set outputs {}
  foreach prefix $prefixes {
    lappend inputs  {*}[get_ports -quiet -filter "direction == input"  ${prefix}*]
    lappend outputs {*}[get_ports -quiet -filter "direction == output" ${prefix}*]
  }
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_property $pin instance]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_property $pin instance]] 1
  }
  return $cells
}

# Hold buffers by the pin that their chain ends at: a macro input, a scan input
# or another data pin. Setup repair may place some as well, under the same name.
proc hold_buffer_counts {} {
  set counts [dict create macro 0 scan 0 data 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set kind data
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        if {[string match hold* [$other getName]]} {
          foreach iterm [$other getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend nets [$iterm getNet]
            }
          }
        } elseif {[[$other getMaster] isBlock]} {
          set kind macro
        } elseif {[[$load getMTerm] getName] eq "SI" && $kind ne "macro"} {
          set kind scan
        }
      }
    }
    dict incr counts $kind
  }
  return $counts
}

# ------------------------------------------------------------------------------
# Tree report
# ------------------------------------------------------------------------------

# Latency, spread and the worst offset from the mean at each corner, for all
# registers and for those on port paths, then the macro offsets and the count
# of hold buffers.
proc write_clock_report {file} {
  global macro_clock_pin
  set hold_buffers [hold_buffer_counts]
  set port_cells [port_register_pins {lane_ cmd_ axi_ ahb_}]
  set out [open $file w]
  puts $out [format "%-5s %-5s %6s %8s %8s %8s %8s %8s %6s %8s" \
    clock scene pins mean_ps min_ps max_ps spread_ps all_off ports port_off]
  set means {}
  foreach clock {clk hclk} {
    foreach scene {slow fast} {
      set latencies [register_latencies $clock $scene]
      set values [dict values $latencies]
      set average [mean $values]
      dict set means $clock $scene $average
      set ports 0
      set port_off 0.0
      dict for {pin latency} $latencies {
        set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {![dict exists $port_cells $cell]} continue
        incr ports
        set port_off [expr {max($port_off, abs($latency - $average))}]
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-5s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8.1f" $clock $scene \
        [llength $values] $average $low $high [expr {$high - $low}] \
        [expr {max($high - $average, $average - $low)}] $ports $port_off]
    }
  }

  puts $out ""
  puts $out [format "%-56s %-28s %8s %8s" macro tree_net slow_off fast_off]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/$macro_clock_pin]
    set offsets {}
    foreach scene {slow fast} {
      set latency [pin_latency $pin clk $scene]
      lappend offsets [expr {$latency eq "" ? "none" : [format %.1f [expr {$latency - [dict get $means clk $scene]}]]}]
    }
    puts $out [format "%-56s %-28s %8s %8s" [$inst getName] \
      [[[$inst findITerm $macro_clock_pin] getNet] getName] {*}$offsets]
  }

  puts $out ""
  set total [tcl::mathop::+ {*}[dict values $hold_buffers]]
  puts $out [format "hold buffers: %d (macro inputs %d, scan inputs %d, other data pins %d)" $total \
    [dict get $hold_buffers macro] [dict get $hold_buffers scan] [dict get $hold_buffers data]]
  puts $out "mean: insertion delay, the mean latency of the registers (pins)"
  puts $out "ports: registers on paths of lane_, cmd_, axi_ and ahb_ ports; scan_en, which reaches all, is left out"
  puts $out "all_off, port_off: worst distance of any register and of a port register from the mean"
  puts $out "off: macro latency minus register mean"
  close $out
}
