# =============================================================================
# read_layout.tcl : read a database, or LEF and DEF, for a check
# =============================================================================

# The caller names its check; CHECK_DB is an .odb, or a .def whose LEF files CHECK_LEF lists
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {![file isfile $database]} {
  puts "FAIL $check: no database '$database'"
  exit 1
}

if {[file extension $database] eq ".def"} {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
