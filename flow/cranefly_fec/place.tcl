# =============================================================================
# place.tcl : fences and fanout before placement repair
# =============================================================================

# The fences only steer global placement. Repair and clock buffers join none
# of them, and the detailed placer keeps such cells out of every fence, so the
# fences go once the logic sits where the floorplan put it.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# scan_en, the resets and the clock-gate enables reach hundreds of loads
# across the spine. A fanout limit makes repair build trees for them instead
# of the chains that wire repair strings along the spine.
set_max_fanout 32 [current_design]
