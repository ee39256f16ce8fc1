# Chain check: traces every chain from its scan_in ports and writes the chain report
# Sourced at the end of flow/scan.tcl. Standalone, it reads ODB and writes REPORT:
#   LEVEL=lll_engine BUILD_DIR=build/lll_engine ODB=... REPORT=... openroad -exit -no_init scripts/scan/check_chains.tcl

if {![info exists block]} {
  source flow/open.tcl
  source scripts/scan/scan_procs.tcl
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set chain_report $::env(REPORT)
}

# Length of a hard block's chain, from the block's own report
proc block_chain_length {master chain} {
  set file [file join [file dirname $::build_dir] $master scan_chains.txt]
  if {![file exists $file]} {
    error "no chain report of $master at $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[string match #* $line] || [llength $line] < 4} continue
    if {[lindex $line 0] eq $chain} {
      return [lindex $line 3]
    }
  }
  error "$file has no chain $chain"
}

# Walk of one chain
proc trace_chain {net} {
  set flops {}
  set lockups {}
  set through {}
  set length 0
  set changes 0
  set wire 0
  set head ""
  set clock ""
  set lockup_clock ""
  set last_xy ""
  set through_cells [concat $::pass_masters sg13g2_or2_*]
  while {1} {
    set sinks [scan_sinks $net $through_cells]
    set through_cells $::pass_masters
    set ports {}
    set next {}
    foreach sink $sinks {
      if {[lindex $sink 0] eq "port"} {
        lappend ports [[lindex $sink 1] getName]
      } else {
        lappend next $sink
      }
    }
    if {[llength $next] == 0 && [llength $ports]} {
      if {$last_xy ne ""} {
        set wire [expr {$wire + [distance $last_xy [term_xy [$::block findBTerm [lindex $ports 0]]]]}]
      }
      break
    }
    if {[llength $next] != 1 || [llength $ports]} {
      return [list error "chain forks or opens on net [$net getName] after [llength $flops] flops"]
    }
    lassign [lindex $next 0] kind object found_on
    if {$head eq ""} {
      set head [$found_on getName]
    }
    switch $kind {
      flop {
        set element_clock [flop_clock $object]
        set xy [inst_xy $object]
        lappend flops $object
        incr length
        set net [pin_net $object Q]
      }
      lockup {
        set lockup_clock [clock_root [pin_net $object GATE_N]]
        lappend lockups [$object getName]
        set net [pin_net $object Q]
        continue
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![regexp {^(.*)scan_in\[(\d+)\]$} $pin -> prefix chain]} {
          return [list error "unexpected scan pin $pin on [$inst getName]"]
        }
        set element_clock [block_clock $inst]
        set xy [term_xy $object]
        if {[catch {block_chain_length [[$inst getMaster] getName] $chain} block_length]} {
          return [list error $block_length]
        }
        lappend through "[$inst getName]:$chain"
        incr length $block_length
        set net [pin_net $inst ${prefix}scan_out\[$chain\]]
      }
    }
    if {$clock ne "" && $element_clock ne $clock} {
      if {$lockup_clock ne $clock} {
        return [list error "clock changes from $clock to $element_clock without a lockup after [llength $flops] flops"]
      }
      incr changes
    }
    set clock $element_clock
    set lockup_clock ""
    if {$last_xy ne ""} {
      set wire [expr {$wire + [distance $last_xy $xy]}]
    }
    set last_xy $xy
    if {$net eq "NULL"} {
      return [list error "open after [llength $flops] flops"]
    }
  }
  list ok [dict create flops $flops lockups $lockups through $through length $length changes $changes \
    wire $wire head $head ports $ports]
}

# Chains by scan_in bit
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict lappend groups $index $bterm
  }
}

set failures {}
set rows {}
set chained [dict create]
set own_lengths {}
foreach index [lsort -integer [dict keys $groups]] {
  set results {}
  foreach bterm [dict get $groups $index] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend failures "chain $index: [$bterm getName] is not connected"
      continue
    }
    lappend results [trace_chain $net]
  }
  set result [lindex $results 0]
  if {[lindex $result 0] ne "ok"} {
    lappend failures "chain $index: [lindex $result 1]"
    continue
  }
  set chain [lindex $result 1]
  foreach other [lrange $results 1 end] {
    if {[lindex $other 0] ne "ok" || [dict get [lindex $other 1] flops] ne [dict get $chain flops]} {
      lappend failures "chain $index: the scan_in copies do not reach the same chain"
    }
  }

  # Ends
  set flops [dict get $chain flops]
  set expected {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp "scan_out\\\[$index\\\]\$" [$bterm getName]]} {
      lappend expected [$bterm getName]
    }
  }
  if {[lsort $expected] ne [lsort [dict get $chain ports]]} {
    lappend failures "chain $index: ends at [dict get $chain ports], expected $expected"
  }
  if {[llength $flops] && [first_stage [lindex $flops end]]} {
    lappend failures "chain $index: ends on a synchronizer first stage, [[lindex $flops end] getName]"
  }
  if {[dict get $chain changes] > 1} {
    lappend failures "chain $index: [dict get $chain changes] clock changes"
  }

  foreach flop $flops {
    dict incr chained [$flop getName]
  }
  lappend own_lengths [llength $flops]
  set first -
  set last -
  if {[llength $flops]} {
    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
  }
  set through [join [dict get $chain through] ,]
  if {$through eq ""} {
    set through -
  }
  set scan_in {}
  foreach bterm [dict get $groups $index] {
    lappend scan_in [$bterm getName]
  }
  lappend rows [list $index [join [lsort $scan_in] ,] [dict get $chain head] [dict get $chain length] \
    [llength $flops] $through [dict get $chain changes] [llength [dict get $chain lockups]] \
    [format %.0f [expr {[dict get $chain wire] / 1000.0}]] $first $last [join [lsort [dict get $chain ports]] ,]]
}

# Every scan flop once, with its enable
set scan_flops 0
set unchained {}
set repeated {}
set enable_open 0
set enable_driven [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  incr scan_flops
  set count 0
  if {[dict exists $chained [$inst getName]]} {
    set count [dict get $chained [$inst getName]]
  }
  if {$count == 0} {
    lappend unchained [$inst getName]
  } elseif {$count > 1} {
    lappend repeated [$inst getName]
  }
  set enable [pin_net $inst SCE]
  if {$enable eq "NULL"} {
    incr enable_open
    continue
  }
  set name [$enable getName]
  if {![dict exists $enable_driven $name]} {
    set driver [source_of $enable]
    dict set enable_driven $name [expr {$driver ne "" && ([is_bterm $driver] || ![master_matches [$driver getInst] $tie_masters])}]
  }
  if {![dict get $enable_driven $name]} {
    incr enable_open
  }
}
if {[llength $unchained]} {
  lappend failures "[llength $unchained] scan flops in no chain, such as [lindex $unchained 0]"
}
if {[llength $repeated]} {
  lappend failures "[llength $repeated] scan flops in more than one chain, such as [lindex $repeated 0]"
}
if {$enable_open} {
  lappend failures "$enable_open scan flops without a scan enable"
}

# Balance
if {[llength $own_lengths]} {
  set shortest [tcl::mathfunc::min {*}$own_lengths]
  set longest [tcl::mathfunc::max {*}$own_lengths]
  if {$longest - $shortest > 1} {
    lappend failures "own chain lengths range from $shortest to $longest"
  }
} else {
  lappend failures "no chains found"
}

# Report
set handle [open $chain_report w]
puts $handle "# Scan chains of [$block getName], traced from the database"
puts $handle "# length counts every flop between scan_in and scan_out, flops only this level's own"
puts $handle [format "%-6s %-36s %-24s %7s %6s %-24s %6s %8s %8s %s %s %s" \
  "#chain" scan_in head_net length flops through clock_changes lockups wire_um first last scan_out]
foreach row $rows {
  puts $handle [format "%-6s %-36s %-24s %7s %6s %-24s %6s %8s %8s %s %s %s" {*}$row]
}
puts $handle "# scan flops $scan_flops, chained [dict size $chained], chains [llength $rows]"
foreach failure $failures {
  puts $handle "# FAIL $failure"
}
close $handle

foreach row $rows {
  puts "Chain [lindex $row 0]: length [lindex $row 3], own flops [lindex $row 4], clock changes [lindex $row 6], lockups [lindex $row 7], wire [lindex $row 8] um"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "Scan check: $failure"
  }
  error "[llength $failures] scan chain failures, listed in $chain_report"
}
puts "Scan check: [llength $rows] chains, $scan_flops flops, no failures"
