# Scan stitching: balanced chains in placement order, a lockup latch where a chain changes clock

source flow/open.tcl
source scripts/scan/scan_procs.tcl

read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

set or_master [$db findMaster sg13g2_or2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set latch_master [$db findMaster $lockup_master]
set tie_master [$db findMaster [lindex $tie_high 0]]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

proc new_inst {master name xy} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  $inst setLocation [lindex $xy 0] [lindex $xy 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Chain heads
# In a partition the head is the OR of the chain's two scan_in copies. At the top a chain first runs
# through the partitions that the RTL joins, and the top's own flops follow the last partition.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict lappend groups $index $bterm
  }
}
set chains [lsort -integer [dict keys $groups]]
if {![llength $chains]} {
  error "no scan_in ports"
}

set or_gates {}
foreach index $chains {
  set ports [dict get $groups $index]
  set head_clock($index) ""
  set head_clock_net($index) NULL
  if {[llength $ports] > 1} {
    set head_net($index) [new_net scan_head_$index]
    set x 0
    set y 0
    foreach bterm $ports {
      lassign [term_xy $bterm] port_x port_y
      incr x $port_x
      incr y $port_y
    }
    set head_xy($index) [list [expr {$x / [llength $ports]}] [expr {$y / [llength $ports]}]]
    set gate [new_inst $or_master scan_head_or_$index $head_xy($index)]
    foreach bterm $ports pin {A B} {
      if {[$bterm getNet] eq "NULL"} {
        $bterm connect [new_net [$bterm getName]]
      }
      join_pin $gate $pin [$bterm getNet]
    }
    join_pin $gate X $head_net($index)
    set head_gate($index) $gate
    lappend or_gates $gate
    continue
  }

  set bterm [lindex $ports 0]
  set net [$bterm getNet]
  set head_xy($index) [term_xy $bterm]
  set last_block ""
  while {$net ne "NULL"} {
    set pins {}
    foreach sink [scan_sinks $net $pass_masters] {
      if {[lindex $sink 0] eq "block"} {
        lappend pins [lindex $sink 1]
      }
    }
    if {[llength $pins] != 1} break
    set pin [lindex $pins 0]
    set last_block [$pin getInst]
    regexp {^(.*)scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> prefix bit
    set out [$last_block findITerm ${prefix}scan_out\[$bit\]]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [new_net scan_head_$index]
      $out connect $net
    }
    set head_xy($index) [term_xy $out]
  }
  set head_net($index) $net
  if {$last_block ne ""} {
    set head_clock($index) [block_clock $last_block]
    set head_clock_net($index) [block_clock_net $last_block]
  }
}

# Scan enable
# A partition takes the OR of its two scan_en copies. The top gates scan_en with test_mode in the
# test access port, and the partitions' enables already carry the result.
set enable_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {(^|_)scan_en$} [$bterm getName]]} {
    lappend enable_ports $bterm
  }
}
set enable_net NULL
if {[llength $enable_ports] > 1} {
  set enable_net [new_net scan_enable]
  lassign [term_xy [lindex $enable_ports 0]] x0 y0
  lassign [term_xy [lindex $enable_ports 1]] x1 y1
  set gate [new_inst $or_master scan_enable_or [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  foreach bterm $enable_ports pin {A B} {
    if {[$bterm getNet] eq "NULL"} {
      $bterm connect [new_net [$bterm getName]]
    }
    join_pin $gate $pin [$bterm getNet]
  }
  join_pin $gate X $enable_net
} else {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match *scan_en [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
      set driver [source_of $net]
      if {$driver ne "" && ([is_bterm $driver] || ![master_matches [$driver getInst] $tie_masters])} {
        set enable_net $net
      }
    }
  }
  if {$enable_net eq "NULL" && [llength $enable_ports]} {
    set enable_net [[lindex $enable_ports 0] getNet]
  }
}
if {$enable_net eq "NULL"} {
  error "no scan enable found"
}
puts "Scan enable net: [$enable_net getName]"

# Flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    dict lappend by_clock [flop_clock $inst] $inst
  }
}
set clocks [lsort -command {apply {{a b} {
  expr {[llength [dict get $::by_clock $b]] - [llength [dict get $::by_clock $a]]}
}}} [dict keys $by_clock]]
set first_clock $head_clock([lindex $chains 0])
if {[dict exists $by_clock $first_clock]} {
  set clocks [concat [list $first_clock] [lsearch -all -inline -not -exact $clocks $first_clock]]
}
foreach clock $clocks {
  puts "Clock [expr {$clock eq "" ? "(none)" : $clock}]: [llength [dict get $by_clock $clock]] flops"
}

# Serpentine over rows of flops
# The row height is twice the mean flop spacing, which keeps steps short without long jumps back.
proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[inst_xy $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_min + 1000) * ([tcl::mathfunc::max {*}$ys] - $y_min + 1000)}]
  set row_height [expr {max(1000, int(2.0 * sqrt($area / [llength $points])))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {($y - $y_min) / $row_height}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  lmap item $keyed {lindex $item 0}
}

set order {}
foreach clock $clocks {
  set order [concat $order [serpentine [dict get $by_clock $clock]]]
}

# Balanced pieces, one a chain
set chain_count [llength $chains]
set base [expr {[llength $order] / $chain_count}]
set extra [expr {[llength $order] % $chain_count}]
set pieces {}
set start 0
for {set piece 0} {$piece < $chain_count} {incr piece} {
  set size [expr {$base + ($piece < $extra)}]
  lappend pieces [lrange $order $start [expr {$start + $size - 1}]]
  incr start $size
}

# Each chain takes the piece with an end nearest its head
# A piece that holds two clocks keeps its order, so that its first clock follows the head's.
set free_pieces [lsearch -all $pieces *]
set free_chains $chains
while {[llength $free_chains]} {
  set best ""
  foreach index $free_chains {
    foreach piece $free_pieces {
      set insts [lindex $pieces $piece]
      if {![llength $insts]} {
        set cost 0
        set reverse 0
      } else {
        set to_first [distance $head_xy($index) [inst_xy [lindex $insts 0]]]
        set to_last [distance $head_xy($index) [inst_xy [lindex $insts end]]]
        set mixed [expr {[flop_clock [lindex $insts 0]] ne [flop_clock [lindex $insts end]]}]
        set reverse [expr {!$mixed && $to_last < $to_first}]
        set cost [expr {$reverse ? $to_last : $to_first}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $piece $reverse]
      }
    }
  }
  lassign $best cost index piece reverse
  set insts [lindex $pieces $piece]
  set chain_order($index) [expr {$reverse ? [lreverse $insts] : $insts}]
  set free_chains [lsearch -all -inline -not -exact $free_chains $index]
  set free_pieces [lsearch -all -inline -not -exact $free_pieces $piece]
}

# Chain ends
# A chain must not end on a synchronizer's first stage, so the nearest flop of the same clock that is
# not one takes the last place.
foreach index $chains {
  set insts $chain_order($index)
  if {![llength $insts] || ![first_stage [lindex $insts end]]} continue
  set last_clock [flop_clock [lindex $insts end]]
  for {set position [expr {[llength $insts] - 2}]} {$position >= 0} {incr position -1} {
    set candidate [lindex $insts $position]
    if {[flop_clock $candidate] eq $last_clock && ![first_stage $candidate]} {
      set chain_order($index) [concat [lreplace $insts $position $position] [list $candidate]]
      puts "Chain $index: [$candidate getName] moved to the end"
      break
    }
  }
}

# Stitching
set lockups 0
set buffers 0
foreach index $chains {
  set net $head_net($index)
  set clock $head_clock($index)
  set clock_net $head_clock_net($index)
  set insts $chain_order($index)
  if {[info exists head_gate($index)] && [llength $insts]} {
    lassign [inst_xy [lindex $insts 0]] x y
    $head_gate($index) setLocation $x $y
  }
  foreach inst $insts {
    set inst_clock [flop_clock $inst]

    # Lockup latch
    # Transparent while the launching clock is low, it holds the launched bit for half a cycle, which
    # covers the skew between the two clock trees.
    if {$clock ne "" && $inst_clock ne $clock} {
      set name scan_lockup_${index}_$lockups
      set latch [new_inst $latch_master $name [inst_xy $inst]]
      set tie [new_inst $tie_master ${name}_tie [inst_xy $inst]]
      set tie_net [new_net ${name}_high]
      join_pin $tie [lindex $tie_high 1] $tie_net
      join_pin $latch RESET_B $tie_net
      join_pin $latch D $net
      join_pin $latch GATE_N $clock_net
      set net [new_net ${name}_q]
      join_pin $latch Q $net
      incr lockups
    }

    join_pin $inst SCD $net
    join_pin $inst SCE $enable_net
    set net [pin_net $inst Q]
    if {$net eq "NULL"} {
      set net [new_net scan_q_[$inst getId]]
      join_pin $inst Q $net
    }
    set clock $inst_clock
    set clock_net [pin_net $inst CLK]
  }

  # Chain tail
  # One buffer for each scan_out copy keeps the port's wire off the last flop's own net. The RTL's
  # tie on the port goes.
  set tail_xy $head_xy($index)
  if {[llength $insts]} {
    set tail_xy [inst_xy [lindex $insts end]]
  }
  set copies 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp "scan_out\\\[$index\\\]\$" [$bterm getName]]} continue
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
      if {![llength [$old_net getBTerms]]} {
        set others 0
        foreach iterm [$old_net getITerms] {
          if {[master_matches [$iterm getInst] $tie_masters]} {
            odb::dbInst_destroy [$iterm getInst]
          } else {
            incr others
          }
        }
        if {!$others} {
          odb::dbNet_destroy $old_net
        }
      }
    }
    set buffer [new_inst $buffer_master scan_tail_buffer_${index}_$copies $tail_xy]
    join_pin $buffer A $net
    set port_net [new_net scan_tail_${index}_$copies]
    join_pin $buffer X $port_net
    $bterm connect $port_net
    incr copies
    incr buffers
  }
  if {!$copies} {
    error "chain $index has no scan_out port"
  }
}
puts "Added [llength $or_gates] head ORs, $lockups lockup latches and $buffers tail buffers"

global_connect

# Input port nets
# remove_buffers at the floorplan can leave an input port on a net named after the buffer's output, and
# write_verilog joins an input port to its net only by name. Such nets take their port's name.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  set old_name [$net getName]
  if {![$net rename [$bterm getName]]} {
    error "cannot rename net $old_name to [$bterm getName]"
  }
  puts "Net $old_name renamed to [$bterm getName]"
}

# Check and report
set chain_report $build_dir/scan_chains.txt
source scripts/scan/check_chains.tcl

write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
