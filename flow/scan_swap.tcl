# ==============================================================================
# scan_swap.tcl : replace plain flops by ASAP7 scan flops
# ==============================================================================

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name with D, CLK and QN on their nets and SE on scan_en. SI stays
# open until the chains are stitched after global placement.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

# Flops left over must be the reset synchronizers' own.
set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match {DFF*} $master_name]} continue
  if {[string match $reset_sync_flops [$inst getName]]} {
    incr left
  } else {
    puts "scan: [$inst getName] ($master_name) has no scan twin"
    error "scan: a flop outside the reset synchronizers stays plain"
  }
}
puts "scan: $swapped flops swapped, $left reset synchronizer flops kept"
