# Antenna repair of a routed layout beyond repair_antennas (the ECO stage)
# Kept apart from flow/open.tcl, which every stage reads, so that a change here reruns only the
# stages that source this file.

# Violating gate pins of an antenna report (check_antennas -report_file), as {net instance pin}
# A report line that this does not parse stops the stage, since a pin left out would go unrepaired.
proc antenna_violations {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+) \(\S+\)$} $line -> inst name]} {
      set pin [list $net $inst $name]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq ""} {
        close $file
        error "antenna report $report: a violation outside a pin section: $line"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    } elseif {[regexp {^\s*(Layer:|Partial|Required|Cumulative|Pin:|Net:|$)} $line]} {
    } else {
      close $file
      error "antenna report $report: line not understood: $line"
    }
  }
  close $file
  return $pins
}

# Puts a diode in the free sites nearest to each listed gate pin ({net instance pin}), connects it
# and takes the net's wiring away, so that the next detailed routing joins the diode to the gate's
# own wire. repair_antennas places its diodes along the violating wire instead: on release-3's
# partition, three 270 um Metal2 runs across the blocked middle of the T-bank channel kept their
# ratios (252 to 272 against 200) through four rounds, with their diodes 35 to 53 um from the gate,
# joined to the net only on Metal3, above the run. Fillers must be removed first.
# Returns the number of diodes placed.
proc place_diodes_beside {pins {reach 20.0} {row_reach 4}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  set width [$master getWidth]
  set reach [ord::microns_to_dbu $reach]
  set placed 0
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [ord::microns_to_dbu $::macro_halo]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blockages [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  global_route -start_incremental
  foreach pin $pins {
    lassign $pin net_name inst_name pin_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "place_diodes_beside: no instance $inst_name or net $net_name"
    }
    set box [[$inst findITerm $pin_name] getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # A gate in a full stretch of rows (beside the SRAM column on release-5's partition) is searched
    # again in a window three times as large.
    foreach scale {1 3} {
      set inst_box [$inst getBBox]
      set height [$master getHeight]
      # Rows within row_reach of the gate's row, and the cells that stand in them near the gate
      set rows {}
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - [$inst_box yMin]) <= $scale * $row_reach * $height} {
          lappend rows $row
        }
      }
      set window_x0 [expr {$gate_x - $scale * $reach - $width}]
      set window_x1 [expr {$gate_x + $scale * $reach + $width}]
      set taken [dict create]
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= $window_x0 || [$other_box xMin] >= $window_x1} continue
        foreach row $rows {
          set row_box [$row getBBox]
          if {[$other_box yMax] > [$row_box yMin] && [$other_box yMin] < [$row_box yMax]} {
            dict lappend taken [$row_box yMin] [list [$other_box xMin] [$other_box xMax]]
          }
        }
      }
      set best ""
      foreach row $rows {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set site [[$row getSite] getWidth]
        set intervals [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        set first [expr {[$row_box xMin] + max(0, ($window_x0 - [$row_box xMin]) / $site) * $site}]
        for {set x $first} {$x + $width <= min($window_x1, [$row_box xMax])} {incr x $site} {
          # A diode straight above or below the pin joins it by a Metal2 run (the vertical layer);
          # one beside it in the row would be joined on Metal3, above the violating wire.
          set cost [expr {4 * abs($x + $width / 2 - $gate_x) + abs($row_y + $height / 2 - $gate_y)}]
          if {$best ne "" && $cost >= [lindex $best 0]} continue
          set free 1
          foreach interval $intervals {
            if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
              set free 0
              break
            }
          }
          foreach blocked $blockages {
            lassign $blocked x0 y0 x1 y1
            if {$x < $x1 && $x + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $cost $x $row_y [$row getOrient]]
          }
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      puts "No free sites within reach of $inst_name/$pin_name"
      continue
    }
    lassign $best cost x y orient
    set name ANTENNA_BESIDE_$::diodes_beside
    incr ::diodes_beside
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Diode $name beside $inst_name/$pin_name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y],\
      [format %.2f [ord::dbu_to_microns [expr {abs($x + $width / 2 - $gate_x)}]]] um off in x,\
      [format %.2f [ord::dbu_to_microns [expr {abs($y + $height / 2 - $gate_y)}]]] um in y"
    incr placed
  }
  global_route -end_incremental
  global_connect
  return $placed
}
set ::diodes_beside 0

# Filler cells in the block
proc count_fillers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::filler_cells [[$inst getMaster] getName]] >= 0} {
      incr count
    }
  }
  return $count
}

# Fills the rows again after a round's diodes, and stops if far fewer fillers went in than at first
# In release-4's partition ECO, the round that placed only diodes beside the gates was followed by a
# filler_placement that placed none, and the layout went to sign-off with every row gap open (4,347
# NWell and 302 pSD spacing errors). Where that happens, the placer's view of the rows is read again
# from the database by a detailed placement with every placed cell locked, and the rows are filled
# once more.
proc refill {fillers} {
  filler_placement $::filler_cells
  if {[count_fillers] >= 0.99 * $fillers} {
    return
  }
  puts "Filler placement left [count_fillers] fillers against $fillers at first: placing again"
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  remove_fillers
  filler_placement $::filler_cells
  if {[count_fillers] < 0.99 * $fillers} {
    error "filler placement left [count_fillers] fillers against $fillers at first"
  }
}

# Detailed routing, then rounds of diodes where the routed wiring still breaks an antenna rule
# As route_in_detail (flow/open.tcl, which the route stage uses), except that a net still over the
# ratio after a round of repair_antennas gets diodes beside its violating gate pins
# (place_diodes_beside) in the next round. Each round routes again only the nets that changed.
proc route_with_diodes_beside {drc_report antenna_report rounds} {
  filler_placement $::filler_cells
  set fillers [count_fillers]
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set repaired {}
  for {set round 1} {$round <= $rounds} {incr round} {
    check_antennas -report_file $antenna_report
    set pins [antenna_violations $antenna_report]
    set nets [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    puts "Antenna round $round: [llength $nets] nets over the ratio"
    if {![llength $nets]} break
    remove_fillers
    set again [lmap pin $pins {expr {[lsearch -exact $repaired [lindex $pin 0]] >= 0 ? $pin : [continue]}}]
    if {[llength $again]} {
      puts "Diodes beside the gates of nets still over the ratio: [place_diodes_beside $again]"
    }
    if {[llength $again] < [llength $pins]} {
      repair_antennas $::diode_cell -ratio_margin 10
    }
    set repaired [lsort -unique [concat $repaired $nets]]
    refill $fillers
    global_connect
    check_placement -verbose
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $antenna_report
}
