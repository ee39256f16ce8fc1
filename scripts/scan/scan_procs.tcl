# Scan queries shared by the stitching stage and the chain check

set lockup_master sg13g2_dllrq_1
set pass_masters {sg13g2_buf_* sg13g2_dlygate*}
set clock_pass_masters {sg13g2_buf_* sg13g2_inv_*}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set clock_roots [dict create]

proc master_matches {inst patterns} {
  set name [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_bterm {object} {
  string match *dbBTerm* $object
}

proc scan_flop {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Driver of a net: an input port, an output pin, or nothing
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Driver behind any buffers
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_bterm $driver] || ![master_matches [$driver getInst] $::pass_masters]} {
      return $driver
    }
    set net [input_net [$driver getInst]]
  }
  return ""
}

# Port or net at the root of a clock, through buffers, inverters and clock gates
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root $name
  set driver [net_driver $net]
  if {$driver eq ""} {
    set root ""
  } elseif {[is_bterm $driver]} {
    set root [$driver getName]
  } else {
    set inst [$driver getInst]
    if {[master_matches $inst $::clock_gate_masters]} {
      set root [clock_root [pin_net $inst CLK]]
    } elseif {[master_matches $inst $::clock_pass_masters]} {
      set root [clock_root [input_net $inst]]
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

proc flop_clock {inst} {
  clock_root [pin_net $inst CLK]
}

# Clock of a hard block: the net on its clock pin
proc block_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [clock_root [$iterm getNet]]
    }
  }
  clock_root [pin_net $inst clk]
}

proc block_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  pin_net $inst clk
}

# Whether a net reaches a reset pin, through buffers
proc drives_reset {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        return 1
      }
      if {[master_matches $inst $::pass_masters]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return 0
}

# Synchronizer first stage
# A flop counts as one when its reset comes straight from a port, or its D comes from a port, a tie,
# a reset net or a flop of another clock. This also takes in plain input registers, which only
# costs them the last place of a chain.
proc first_stage {inst} {
  set reset_net [pin_net $inst RESET_B]
  if {$reset_net ne "NULL" && [is_bterm [source_of $reset_net]]} {
    return 1
  }
  set data_net [pin_net $inst D]
  if {$data_net eq "NULL"} {
    return 1
  }
  set driver [source_of $data_net]
  if {$driver eq "" || [is_bterm $driver]} {
    return 1
  }
  set source [$driver getInst]
  if {[master_matches $source $::tie_masters]} {
    return 1
  }
  if {[$source findITerm CLK] ne "NULL" && [flop_clock $source] ne [flop_clock $inst]} {
    return 1
  }
  drives_reset [$driver getNet]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_xy {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan elements on a net
# Looks through buffers, and at a chain head through the OR of two port copies too.
proc scan_sinks {net through} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match *scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match *scan_in* $pin]} {
          lappend found [list block $iterm $net]
        }
      } elseif {$pin eq "SCD" && [scan_flop $inst]} {
        lappend found [list flop $inst $net]
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master} {
        lappend found [list lockup $inst $net]
      } elseif {[master_matches $inst $through]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}
