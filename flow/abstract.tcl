# Abstract of a routed level: its LEF, or the Liberty of one corner (VIEW is lef, slow, typ or fast)
# Only one corner is loaded, because a session with several writes the slow corner's delays into every view.

set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNERS) $view
} else {
  set ::env(CORNERS) slow
}
source flow/open.tcl

read_db $build_dir/final.odb

# The flow's abstract goes into the level's build folder, the hand-off views into their own
set out_dir $build_dir
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

  # Gate and diffusion area of every master pin
  # They are read from the cell and macro LEF files, since OpenROAD's Tcl interface cannot return them.
  set areas [dict create]
  foreach file [concat [list $cell_lef] $macro_lefs] {
    set channel [open $file]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set key [list $macro $pin $kind]
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
          dict set areas $key $value
        }
      }
    }
    close $channel
  }

  # Antenna areas of each signal pin as seen from outside
  # Gates and diffusions (drivers and diodes) of the instance pins on its net, and the net's wire area
  # on each layer. Vias are left out of the metal areas.
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set statements [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set area(GATE) 0.0
    set area(DIFF) 0.0
    foreach iterm [$net getITerms] {
      foreach kind {GATE DIFF} {
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
        if {[dict exists $areas $key]} {
          set area($kind) [expr {$area($kind) + [dict get $areas $key]}]
        }
      }
    }
    set metal [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWirePathItr]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![$shape isVia]} {
            dict incr metal [[$path_shape cget -layer] getName] [expr {[$shape getDX] * [$shape getDY]}]
          }
        }
      }
    }
    set lines {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[dict exists $metal [$layer getName]]} {
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" \
          [expr {[dict get $metal [$layer getName]] / $scale}] [$layer getName]]
      }
    }
    if {$area(DIFF) > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $area(DIFF)]
    }
    if {$area(GATE) > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
      lappend lines [format "      ANTENNAGATEAREA %.4f ;" $area(GATE)]
    }
    dict set statements [$bterm getName] $lines
  }

  # Statements after each pin's ports
  set channel [open $out_dir/$top.lef]
  set text [read $channel]
  close $channel
  set output {}
  set pin ""
  set annotated 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {[dict exists $statements $pin]} {
        lappend output {*}[dict get $statements $pin]
        incr annotated
      }
      set pin ""
    }
    lappend output $line
  }
  if {$annotated != [dict size $statements]} {
    error "$out_dir/$top.lef holds $annotated of the block's [dict size $statements] signal pins"
  }
  set channel [open $out_dir/$top.lef w]
  puts $channel [join $output \n]
  close $channel
  puts "Antenna areas on $annotated signal pins"
} else {
  # Parasitics of the flow, or sign-off's extraction of this corner for the hand-off
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    read_corner_spef $build_dir/final.spef
  }
  set ::clock_tree_built 1
  if {![info exists abstract_sdc]} {
    # The top has no abstract SDC, so it gets the clocks and derates of its mode constraints here.
    # Port drivers stay out, because the model would count them into every arc.
    read_constraints constraints/${top}_clocks.sdc
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$view -cell_name $top $out_dir/${top}_$view.lib
  } else {
    read_constraints $abstract_sdc
    set_propagated_clock [all_clocks]

    # Mean clock arrival at the registers, which the top's tree adds to the arrival at the clock pin
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {!$count} {
      error "no register clock pin has an arrival"
    }
    set channel [open $out_dir/${top}_${view}_clock_latency.txt w]
    puts $channel [format "%.3f" [expr {$sum / $count}]]
    close $channel

    set fit_dir $out_dir/${top}_${view}_fit
    file mkdir $fit_dir
    write_timing_model -library_name ${top}_$view -cell_name $top $fit_dir/model.lib

    # Port slacks on the model and flat
    # write_timing_model sets the derates aside and times the ports with no driver, so its constraints
    # miss the derate and its arcs the driver's slew into the clock tree. We shift the view port by port
    # to the slack of flat timing, both taken at the port drivers and loads of the partition's sign-off.
    set ::env(CORNER) $view
    set ::env(PARTITION_NETLIST) $build_dir/final.v
    set ::env(PARTITION_LIB) $fit_dir/model.lib
    set ::env(OUT) $fit_dir/liberty.txt
    exec sta -threads $threads -exit -no_init -no_splash scripts/view_timing.tcl >& $fit_dir/liberty.log
    unset ::env(PARTITION_LIB)
    if {[info exists ::env(SPEF)]} {
      set ::env(PARTITION_SPEF) $::env(SPEF)
    } else {
      set ::env(PARTITION_SPEF) $build_dir/final_$view.spef
    }
    set ::env(OUT) $fit_dir/flat.txt
    exec sta -threads $threads -exit -no_init -no_splash scripts/view_timing.tcl >& $fit_dir/flat.log

    exec python3 scripts/fit_liberty.py $fit_dir/model.lib $fit_dir/liberty.txt $fit_dir/flat.txt \
      $out_dir/${top}_$view.lib >@ stdout
  }
}
