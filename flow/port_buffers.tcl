# ==============================================================================
# port_buffers.tcl : port buffers moved next to their pins
# ==============================================================================

# The global placer pulls a port buffer along its two nets, so that a buffer
# of lane 7's response stood 248 um from its pin (run 13), and its wire to the
# pin, behind a dont_touch buffer, was out of repair's reach. From each pin,
# the chain of single buffers up to and including the port buffer (timing
# driven placement may have put a buffer between them) is moved to the point
# of the core nearest the pin; detailed placement then legalizes them along
# the edge, and the wire from the logic to the port buffer is an inner net
# that repair can buffer.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return ""
}

# Buffers from the pin to the port buffer, nearest first, or none
proc port_chain {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set chain {}
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1 || ![is_buffer [lindex $next 0]]} { return {} }
    set inst [lindex $next 0]
    lappend chain $inst
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { return $chain }
    set net [[pin_of $inst [expr {$input ? "Y" : "A"}]] getNet]
  }
  return {}
}

set moved 0
set ports 0
set far   0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set chain [port_chain $bterm]
  if {![llength $chain]} continue
  incr ports
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst $chain {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
    set y [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
    lassign [$inst getLocation] x0 y0
    set far [expr {max($far, (abs($x0 - $x) + abs($y0 - $y)) / double($dbu))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
set buffers [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^(input|output)[0-9]+$}]]
puts [format "port_buffers: %d of %d port buffers found from their pins, %d buffers moved, the farthest by %.1f um" \
  $ports $buffers $moved $far]
