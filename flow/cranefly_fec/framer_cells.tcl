# =============================================================================
# framer_cells.tcl : framer bus cells of each bit, by query
# =============================================================================

proc single_input_cell {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc signal_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Sequential cells that a net reaches through buffers and inverters
proc stage_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[single_input_cell $inst]} {
      lappend found $inst {*}[stage_loads [signal_net $inst OUTPUT]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

# The flip-flop that drives a net, with the buffers and inverters between
proc stage_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[single_input_cell $inst]} {
      return [concat $inst [stage_driver [signal_net $inst INPUT]]]
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  return {}
}

proc clock_gates_of {flops} {
  set gates {}
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [is_clock_gate $flop]} continue
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return [lsort -unique $gates]
}

proc port_buffer {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 930 "$port_name has no port buffer"
}

# The bus's bits in pin order: the valid and then data bits 0 to 511. Each
# bit is a dict of its ports, port buffers, flip-flops and the inverter that
# drives the run between the stages.
proc framer_bits {} {
  set block [ord::get_db_block]
  set names [list valid]
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend names $bit
  }
  set bits {}
  foreach name $names {
    if {$name eq "valid"} {
      set in_port  fbus_in_valid
      set out_port fbus_out_valid
    } else {
      set in_port  "fbus_in_data\[$name\]"
      set out_port "fbus_out_data\[$name\]"
    }
    set in_buffer  [port_buffer $in_port]
    set out_buffer [port_buffer $out_port]

    set first_flop {}
    foreach inst [stage_loads [signal_net $in_buffer OUTPUT]] {
      if {![is_clock_gate $inst]} {
        lappend first_flop $inst
      }
    }
    if {[llength $first_flop] != 1} {
      utl::error FLW 931 "$in_port reaches [llength $first_flop] flip-flops, not one"
    }
    set first_flop [lindex $first_flop 0]

    set inverter NULL
    foreach iterm [[[$first_flop findITerm QN] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [single_input_cell $inst]} {
        set inverter $inst
      }
    }
    if {$inverter eq "NULL"} {
      utl::error FLW 932 "[$first_flop getName] drives the bus through no inverter"
    }

    set driver [stage_driver [signal_net $out_buffer INPUT]]
    set second_flop [lindex $driver end]
    if {$second_flop eq "" || ![[$second_flop getMaster] isSequential]} {
      utl::error FLW 933 "$out_port is driven by no flip-flop"
    }

    lappend bits [dict create name $name in_port $in_port out_port $out_port \
      in_buffer $in_buffer out_buffer $out_buffer first_flop $first_flop \
      inverter $inverter bus_net [signal_net $inverter OUTPUT] second_flop $second_flop]
  }
  return $bits
}
