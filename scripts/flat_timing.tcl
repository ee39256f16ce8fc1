# Flat timing of flagtail with the partition's netlist under u_eng0 to u_eng3, one mode at one corner

source flow/config.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# Views and netlists
read_liberty $cell_lib($corner)
read_liberty $sram_lib($corner)
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design flagtail

set partitions [get_cells * -filter "ref_name == lll_engine"]
if {[llength $partitions] != 4} {
  error "[llength $partitions] lll_engine instances in flagtail, not 4"
}
foreach partition $partitions {
  if {![llength [get_cells -quiet [get_full_name $partition]/*]]} {
    error "[get_full_name $partition] is empty: the partition netlist does not define lll_engine"
  }
}

# Constraints
# Names that match nothing stop the run, as in the flow.
set sdc constraints/flagtail_${mode}.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error $message
}
if {[regexp -line {^Warning (363|366|367|368|369|471)\M.*$} $log unmatched]} {
  error "$sdc: a name matches nothing ($unmatched)"
}
set_propagated_clock [all_clocks]

# Parasitics
# Each partition instance gets the partition's own extraction.
set parasitics $::env(PARASITICS)
if {$parasitics ne "none"} {
  read_spef $parasitics
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }

  # A driver with loads and no parasitics fails the run. Unloaded ports (such as unused scan
  # inputs) are listed too and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  set section ""
  set missing {}
  foreach line [split $annotation \n] {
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

puts "flagtail flat  mode $mode  corner $corner  parasitics $parasitics"
puts "partition netlist $::env(PARTITION_NETLIST)"

# Whole design
set failures {}
puts ""
puts [format "%-6s %10s %10s" check wns_ns tns_ns]
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  puts [format "%-6s %10.3f %10.3f" $check $wns $tns]
  if {$wns < 0} {
    lappend failures "$check WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns"
  }
}

# Worst path of each group
# The worst flat path often lies inside one level or starts at a port, so it is named here too.
report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3

# Paths across the partition boundary
set boundary [get_pins -of_objects $partitions -filter "direction != internal"]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1000 -sort_by_slack]
  if {![llength $ends]} {
    lappend failures "no $check path crosses the partition boundary"
    continue
  }
  puts ""
  puts "Worst $check paths across the partition boundary ([llength $ends] found)"
  foreach end [lrange $ends 0 9] {
    puts [format "  %8.3f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -through $boundary -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 3
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: flagtail flat $mode $corner, no negative slack"
