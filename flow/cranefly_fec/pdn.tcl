# =============================================================================
# pdn.tcl : top-level power grid from the rails to the M9 bumps
# =============================================================================

# =============================================================================
# Nets
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Every strap of M6 and above is a VDD and VSS pair per pitch. M7 to M9 form
# the mesh under the bumps, and M6 crosses the tiles' M5 supply pins. The M6
# straps stand on the framer's pin slots (setup.tcl).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.960 -pitch 2.16  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width \
  -spacing [expr {$::m6_strap_pitch / 2 - $::m6_strap_width}] -pitch $::m6_strap_pitch -offset $::m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.700

# =============================================================================
# Mesh under the bumps
# =============================================================================

# M8 and M9 carry a pair of 1.6 um straps every 10.8 um, and every 5.4 um
# over the memories: four LLR buffers draw 12 mW within some 60 um of the
# spine. pdngen keeps one strap set per stretch of a layer, so each layer is
# laid as runs of sparse and dense sets. It also drops a sparse run's first
# strap right after a dense run, so that run starts one dense pitch later.
proc add_mesh_layer {layer extent dense_spans} {
  set centre 1.0
  foreach span [lsort -real -index 0 $dense_spans] {
    lassign $span start end
    set sparse [expr {int(floor(($start - $centre) / 10.8))}]
    if {$sparse > 0} {
      add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 3.8 -pitch 10.8 \
        -offset $centre -number_of_straps $sparse
    }
    set centre [expr {$centre + $sparse * 10.8}]
    set dense [expr {int(ceil(($end - $centre) / 5.4))}]
    add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 1.1 -pitch 5.4 \
      -offset $centre -number_of_straps $dense
    set centre [expr {$centre + ($dense + 1) * 5.4}]
  }
  set sparse [expr {int(floor(($extent - $centre - 6.2) / 10.8)) + 1}]
  add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing 3.8 -pitch 10.8 \
    -offset $centre -number_of_straps $sparse
}

# Memories less than one pitch apart share a column.
set spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {[llength $columns] && $left - [lindex $columns end 1] < 10.8} {
    lset columns end 1 [expr {max($right, [lindex $columns end 1])}]
  } else {
    lappend columns [list $left $right]
  }
}

add_mesh_layer M8 $::die_height [list [list $::spine_bottom $::spine_top]]
add_mesh_layer M9 $::die_width $columns

# =============================================================================
# Core grid vias
# =============================================================================

# pdngen packs V6 and V7 cuts 34 nm apart and V8 cuts closer than the GDS
# rules allow, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Macros
# =============================================================================

# The tiles' supply pins are M5 straps under the core grid's M6. The rows
# end 1.08 um from a tile, so with a halo of 1.08 the core grid's M5 straps
# stopped 72 nm short of the outer rail there, and the spine's top and bottom
# VDD rails were fed only in the channels, up to 39 um away (run 024: 1.94%
# drop over the fourth LLR memory). At 0.81 above and below the tiles the
# straps reach that rail.
define_pdn_grid -name tiles -macro -cells check_tile -voltage_domains CORE \
  -halo {1.08 0.81 1.08 0.81} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# The memories' supply pins are M4 bars under the core grid's M5.
define_pdn_grid -name memories -macro -cells {fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}
