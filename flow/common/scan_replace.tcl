# =============================================================================
# scan_replace.tcl : swap flip-flops for ASAP7 scan flip-flops
# =============================================================================

# ORFS's scan_replace crashes on ASAP7, so each DFFHQNx<n> becomes the SDFHx<n>
# of the same flavour here. SE goes to scan_en, and SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend plain_flops $inst
  }
}

set replaced 0
foreach inst $plain_flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    utl::error FLW 900 "[$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 901 "Replaced $replaced flip-flops by scan flip-flops"
