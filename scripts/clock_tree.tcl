# Clock insertion delay, skew and tree slew of one level, in one mode at one corner

source flow/config.tcl
set level $::env(LEVEL)
source flow/$level.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
if {[info exists ::env(TOP)]} {
  set top $::env(TOP)
}
set flat [info exists ::env(PARTITION_NETLIST)]

# The specification's bars
set insertion_limit 5.1
set skew_limit 0.7

# Timing views
# A flat top takes the partition from its netlist, so its abstract is not read.
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
if {$level eq "flagtail" && !$flat} {
  foreach lib $macro_libs($corner) {
    read_liberty $lib
  }
}

# Design
if {[info exists ::env(ODB)]} {
  if {$flat} {
    error "a flat top is read from netlists, not from ODB"
  }
  read_db $::env(ODB)
} else {
  foreach file $::env(NETLIST) {
    read_verilog $file
  }
  if {$flat} {
    read_verilog $::env(PARTITION_NETLIST)
  }
  link_design $top
}
if {$flat} {
  set partitions [get_cells * -filter "ref_name == lll_engine"]
  if {[llength $partitions] != 4} {
    error "[llength $partitions] lll_engine instances in $top, not 4"
  }
}

# Command output, printed and returned
proc capture {command} {
  if {[namespace exists ::utl]} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $command} message]
    set log [utl::redirectStringEnd]
  } else {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set log [sta::redirect_string_end]
  }
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  return $log
}

# Constraints
# Names that match nothing stop the run, as in the flow.
set sdc constraints/${level}_${mode}.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 1
set log [capture [list read_sdc $sdc]]
if {[regexp -line {^(\[WARNING STA-0|Warning )(363|366|367|368|369|471)\M.*$} $log unmatched]} {
  error "$sdc: a name matches nothing ($unmatched)"
}
set_propagated_clock [all_clocks]

# Parasitics
# "estimate" serves a placed database before extraction, and "none" the small test netlists.
set parasitics $::env(PARASITICS)
if {$parasitics eq "estimate"} {
  if {![info exists ::env(ODB)]} {
    error "estimated parasitics need a placed database (ODB)"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} elseif {$parasitics ne "none"} {
  read_spef $parasitics
  if {$flat} {
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
  }

  # A driver with loads and no parasitics fails the run. Unloaded ports (such as unused scan
  # inputs) are listed too and are left out.
  set section ""
  set missing {}
  foreach line [split [capture {report_parasitic_annotation -report_unannotated}] \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "NULL"} {
      continue
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {$section eq ""} {
    error "cannot read the parasitic annotation report"
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 2]"
  }
}

puts "level $level  mode $mode  corner $corner  parasitics $parasitics"
if {$flat} {
  puts "flat, partitions from $::env(PARTITION_NETLIST)"
}

# Clock network
# One pass over every pin finds the tree pins and the sinks. A clock pin is a sink unless its
# cell passes the clock on, as a clock gate does.
set tree_pins {}
set candidates {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} {
    continue
  }
  lappend tree_pins $pin
  if {[get_property $pin direction] eq "output"} {
    set passes([get_full_name [get_cells -of_objects $pin]]) 1
  } elseif {[get_property $pin is_clock]} {
    lappend candidates $pin
  }
}
set sinks {}
foreach pin $candidates {
  if {![info exists passes([get_full_name [get_cells -of_objects $pin]])]} {
    lappend sinks $pin
  }
}
if {![llength $sinks]} {
  error "no clock sink in $top"
}

# Registers that no clock reaches
set failures {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins without a clock, such as [lrange $unclocked 0 2]"
}

# Sink arrivals
# Each sink is measured at its late rising arrival, which is its insertion delay from the
# level's clock pin with the 5% late derate.
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set rise_time($name) [sta::time_sta_ui [[sta::find_clock $name] time rise]]
}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend failures "no arrival at [get_full_name $pin]"
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    set insertion [expr {$arrival - $rise_time($name)}]
    lappend arrivals($name) [list $insertion [get_full_name $pin]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_* $cell]} {
      lappend macro_pins [list [get_full_name $pin] $cell $insertion]
    }
  }
}

puts ""
puts [format "%-10s %7s %8s %8s %8s %8s  %s" clock sinks min_ns mean_ns max_ns skew_ns result]
foreach name [lsort [array names arrivals]] {
  set sorted [lsort -real -index 0 $arrivals($name)]
  set count [llength $sorted]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / $count}]
  set skew [expr {$latest - $earliest}]
  set result pass
  if {$latest > $insertion_limit} {
    set result FAIL
    lappend failures "$name insertion [format %.3f $latest] ns over $insertion_limit ns at $latest_pin"
  }
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures "$name skew [format %.3f $skew] ns over $skew_limit ns"
  }
  puts [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f  %s" $name $count $earliest $mean $latest $skew $result]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
}

if {[info exists macro_pins]} {
  puts ""
  puts "Macro clock pins"
  foreach entry [lsort -index 0 $macro_pins] {
    lassign $entry pin cell arrival
    puts [format "  %-60s %-32s %8.3f" $pin $cell $arrival]
  }
}

# Spread of each partition in a flat top
if {$flat} {
  puts ""
  puts [format "%-10s %7s %8s %8s %8s" partition sinks min_ns mean_ns max_ns]
  foreach partition $partitions {
    set prefix "[get_full_name $partition]/"
    set inside {}
    foreach entry $arrivals(clk) {
      if {[string first $prefix [lindex $entry 1]] == 0} {
        lappend inside [lindex $entry 0]
      }
    }
    if {![llength $inside]} {
      lappend failures "no clock sink inside [get_full_name $partition]"
      continue
    }
    set inside [lsort -real $inside]
    set mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    puts [format "%-10s %7d %8.3f %8.3f %8.3f" [get_full_name $partition] [llength $inside] \
      [lindex $inside 0] $mean [lindex $inside end]]
  }
}

# Clock-path transition limits
# The flow builds each tree to the clock-path limit of the level's flow SDC, which the mode constraints
# do not repeat, so that limit is read from the flow SDC and holds in every mode. A limit in the mode's
# own SDC is read back from write_sdc, which gives every form of set_max_transition in one syntax.
set limit_sdc constraints/${level}_flow.sdc
if {[info exists ::env(SLEW_SDC)]} {
  set limit_sdc $::env(SLEW_SDC)
}
set stream [open $limit_sdc]
set flow_text [read $stream]
close $stream
set all_names {}
foreach clock [all_clocks] {
  lappend all_names [get_property $clock name]
}
foreach line [split $flow_text \n] {
  set line [string trim $line]
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[all_clocks\]$} $line -> value]} {
    error "$limit_sdc: cannot read the clock-path limit '$line'"
  }
  foreach name $all_names {
    if {![info exists slew_limit($name)] || $value < $slew_limit($name)} {
      set slew_limit($name) $value
    }
  }
}
if {![array size slew_limit]} {
  error "$limit_sdc sets no clock-path transition limit"
}

set dump [file tempfile dump_name .sdc]
close $dump
write_sdc $dump_name
set stream [open $dump_name]
set written [read $stream]
close $stream
file delete $dump_name
foreach line [split $written \n] {
  if {![string match "set_max_transition*get_clocks*" $line]} {
    continue
  }
  if {[string match "*-data_path*" $line] && ![string match "*-clock_path*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition( -clock_path)?( -rise| -fall)? ([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} $line -> - - value names]} {
    error "cannot read the transition limit '$line'"
  }
  foreach name $names {
    if {![info exists slew_limit($name)] || $value < $slew_limit($name)} {
      set slew_limit($name) $value
    }
  }
}

# Tree slew
set worst_slew 0.0
set worst_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    if {[info exists slew_limit($name)] && $slew > $slew_limit($name)} {
      lappend slew_misses($name) [list $slew [get_full_name $pin]]
    }
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set worst_sink_slew 0.0
set worst_sink ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_sink_slew} {
    set worst_sink_slew $slew
    set worst_sink [get_full_name $pin]
  }
}
puts ""
puts [format "Tree slew: worst %.3f ns at %s, over %d pins" $worst_slew $worst_pin [llength $tree_pins]]
puts [format "Sink slew: worst %.3f ns at %s" $worst_sink_slew $worst_sink]
foreach name [lsort [array names slew_limit]] {
  if {[info exists slew_misses($name)]} {
    set misses [lsort -real -decreasing -index 0 $slew_misses($name)]
    lassign [lindex $misses 0] slew pin
    puts [format "%s: %d pins over the clock-path limit of %s ns, worst %.3f ns at %s" $name [llength $misses] $slew_limit($name) $slew $pin]
    foreach miss [lrange $misses 0 9] {
      puts [format "  %.3f ns  %s" {*}$miss]
    }
    lappend failures "$name tree slew over $slew_limit($name) ns at [llength $misses] pins"
  } else {
    puts "$name: every tree pin within the clock-path limit of $slew_limit($name) ns"
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: $top $mode $corner insertion within $insertion_limit ns, skew within $skew_limit ns and tree slew within the clock-path limit"
