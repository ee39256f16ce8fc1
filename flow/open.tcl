# Session setup for every OpenROAD stage: kit views, both corners, wire parasitics

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/config.tcl
source flow/$level.tcl
set_thread_count $threads

# Physical views
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Timing views
define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $cell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Reads an SDC and stops on any name in it that matches nothing
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line {^\[WARNING STA-(0363|0366|0367|0368|0369|0471)\].*$} $log]
  if {$unmatched} {
    error "$file: $unmatched names match nothing"
  }
}

# Removes every rebuffer cell that another one drives, and returns how many went.
# repair_timing can string dozens of them in series on a side path, which then becomes the worst path.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match *rebuffer* [[$driver getInst] getName]]} {
          lappend chained [string map {[ \\[ ] \\]} [string map {\\ {}} [$inst getName]]]
        }
      }
    }
  }
  puts "Removing [llength $chained] chained rebuffer cells"
  # remove_buffers with no argument would strip every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}[get_cells $chained]
  }
  return [llength $chained]
}

# Splits every net whose pins lie in more than one channel of a macro column.
# A channel between two macros opens only on its east end, and no wire crosses a macro, so a net
# with pins in two channels can only run out of one and into the other. The global router instead
# takes the straight line across the macros between them, where it finds no capacity, and leaves
# the overflow (about 250 crossings from eight nets after placement repair). Each channel that
# holds loads but not the driver gets a buffer of its own at its east end, which drives those loads.
# Returns the number of buffers inserted.
set ::channel_splits 0
proc split_channel_nets {buffer_cell halo} {
  set block [ord::get_db_block]
  # Names go on from the highest number already in the block
  foreach inst [$block getInsts] {
    if {[regexp {^channel_split_([0-9]+)$} [$inst getName] -> number] && $number >= $::channel_splits} {
      set ::channel_splits [expr {$number + 1}]
    }
  }
  set macros {}
  set column_x1 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box yMin] [$box yMax]]
    set column_x1 [expr {max($column_x1, [$box xMax])}]
  }
  # Channels: the spaces between vertically adjacent macros that are wider than two halos
  set channels {}
  set margin [ord::microns_to_dbu $halo]
  set previous {}
  foreach span [lsort -integer -index 0 $macros] {
    if {$previous ne "" && [lindex $span 0] - [lindex $previous 1] > 2 * $margin} {
      lappend channels [list [lindex $previous 1] [lindex $span 0]]
    }
    set previous $span
  }
  if {[llength $channels] < 2} {
    return 0
  }
  set mouth_x [expr {$column_x1 + 2 * $margin}]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set terms [$net getITerms]
    if {[llength $terms] < 2} continue
    set driver_channel none
    set loads [dict create]
    foreach term $terms {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set where none
      if {$x < $column_x1 + $margin} {
        set index 0
        foreach channel $channels {
          if {$y >= [lindex $channel 0] - $margin && $y <= [lindex $channel 1] + $margin} {
            set where $index
          }
          incr index
        }
      }
      if {[$term isOutputSignal]} {
        set driver_channel $where
      } elseif {$where ne "none"} {
        dict lappend loads $where [list $term $y]
      }
    }
    set foreign [dict keys $loads]
    if {$driver_channel ne "none"} {
      set foreign [lsearch -all -inline -not -exact $foreign $driver_channel]
      set needed [expr {[llength $foreign] >= 1}]
    } else {
      set needed [expr {[llength $foreign] >= 2}]
    }
    if {!$needed} continue
    # Clock nets are the tree's: a buffer of this kind in them slows the clock and adds skew. Any pin
    # of a clock net carries the clock, whether the net starts at a port or at a cell.
    set term [lindex $terms 0]
    set inst_name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$term getInst] getName]]]
    set probe [get_pins -quiet $inst_name/[[$term getMTerm] getName]]
    if {$probe ne "" && [llength [get_property $probe clocks]]} continue
    foreach where $foreign {
      set pins {}
      set y_sum 0
      foreach load [dict get $loads $where] {
        lassign $load term y
        set inst_name [string map {[ \\[ ] \\]} [string map {\\ {}} [[$term getInst] getName]]]
        lappend pins [get_pins $inst_name/[[$term getMTerm] getName]]
        set y_sum [expr {$y_sum + $y}]
      }
      set y [expr {$y_sum / [llength $pins]}]
      set net_name [string map {[ \\[ ] \\]} [string map {\\ {}} [$net getName]]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
        -location [list [ord::dbu_to_microns $mouth_x] [ord::dbu_to_microns $y]] \
        -buffer_name channel_split_$::channel_splits -net_name channel_split_net_$::channel_splits
      incr ::channel_splits
      incr inserted
    }
  }
  puts "Split channel nets: $inserted buffers"
  return $inserted
}


# Detailed routing, then rounds of diodes where the routed wiring still breaks an antenna rule
# Each round routes again only the nets that changed. The rounds run in the routing session itself,
# since wiring read back from a database stops a later detailed_route at off-grid pins (DRT-1010).
proc route_in_detail {drc_report antenna_report rounds} {
  filler_placement $::filler_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets over the ratio"
    if {!$violations} break
    remove_fillers
    repair_antennas $::diode_cell -ratio_margin 10
    filler_placement $::filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $antenna_report
}

# Moves each cell of a list that stands over a macro to the edge of the macro's halo, on the side
# where the pins of its nets are nearest in sum. Legalization would otherwise carry it to the
# nearest rows, which over a partition can lie 600 um away from both ends of its nets.
# Returns the number of cells moved.
proc move_off_macros {insts halo} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $macros {
      if {$x + $width <= [$box xMin] - $halo || $x >= [$box xMax] + $halo} continue
      if {$y + $height <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
      set pins {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend pins [$other getBBox]
          }
        }
        foreach port [$net getBTerms] {
          lappend pins [$port getBBox]
        }
      }
      set candidates [list \
        [list $x [expr {[$box yMin] - $halo - $height}]] \
        [list $x [expr {[$box yMax] + $halo}]] \
        [list [expr {[$box xMin] - $halo - $width}] $y] \
        [list [expr {[$box xMax] + $halo}] $y]]
      set best {}
      foreach candidate $candidates {
        lassign $candidate candidate_x candidate_y
        set cost 0
        foreach pin $pins {
          set cost [expr {$cost + abs(([$pin xMin] + [$pin xMax]) / 2 - $candidate_x)
                                + abs(([$pin yMin] + [$pin yMax]) / 2 - $candidate_y)}]
        }
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $candidate_x $candidate_y]
        }
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
      break
    }
  }
  return $moved
}
