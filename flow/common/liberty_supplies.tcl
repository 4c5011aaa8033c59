# =============================================================================
# liberty_supplies.tcl : supply pins in a written timing view
# =============================================================================

# write_timing_model declares the block's supply ports as plain input pins.
# They are rewritten here as pg_pin groups, and every signal pin is tied to
# them, so that a power-aware flow can read the view. The supply names come
# from the block's own power and ground ports.
set power  {}
set ground {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER   { lappend power [$bterm getName] }
    GROUND  { lappend ground [$bterm getName] }
  }
}
if {[llength $power] != 1 || [llength $ground] != 1} {
  error "liberty supplies: want one power and one ground port, found power '$power' and ground '$ground'"
}

set file  [open $liberty]
set lines [split [read $file] \n]
close $file

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} [join $lines \n] -> voltage]} {
  error "liberty supplies: $liberty has no nom_voltage"
}

# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------

set rewritten {}
set supply    {}
set found     {}
foreach line $lines {
  # Body of a supply pin, which must hold only its direction and capacitance
  if {$supply ne ""} {
    if {[regexp {^\s*\}$} $line]} {
      set supply {}
    } elseif {![regexp {^\s*(direction\s*:\s*input|capacitance\s*:\s*[0-9.]+);$} $line]} {
      error "liberty supplies: unexpected line in pin $supply of $liberty: $line"
    }
    continue
  }

  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && $name in [list $power $ground]} {
    set type [expr {$name eq $power ? "primary_power" : "primary_ground"}]
    lappend rewritten "${indent}pg_pin(\"$name\") \{" \
                      "${indent}  voltage_name : \"$name\";" \
                      "${indent}  pg_type : $type;" \
                      "${indent}\}"
    lappend found $name
    set supply $name
    continue
  }

  lappend rewritten $line

  if {[regexp {^\s*nom_voltage\s*:} $line]} {
    lappend rewritten "  voltage_map (\"$power\", $voltage);" \
                      "  voltage_map (\"$ground\", 0.0);"
  } elseif {[regexp {^(\s*)pin\(} $line -> indent]} {
    lappend rewritten "${indent}  related_power_pin : \"$power\";" \
                      "${indent}  related_ground_pin : \"$ground\";"
  }
}

if {[lsort $found] ne [lsort [list $power $ground]]} {
  error "liberty supplies: $liberty declares supply pins '$found', the block has '$power $ground'"
}

set file [open $liberty w]
puts -nonewline $file [join $rewritten \n]
close $file
