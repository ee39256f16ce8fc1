# flagtail settings, by stage of the flow

set top flagtail

# Synthesis
# Only the partition's ports are read here, and the rest of it comes from its abstract.
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/top/*.sv]]]
set blackbox_files {rtl/engine/lll_engine.sv}
set abc_load_ff 6.0
set clock_gate_min_flops 4

# Views
set engine_dir build/lll_engine
set macro_lefs [list $engine_dir/lll_engine.lef]
foreach corner {slow typ fast} {
  set macro_libs($corner) [list $engine_dir/lll_engine_$corner.lib]
}
set flow_sdc constraints/flagtail_flow.sdc
set test_mode_ports {test_mode}

# Floorplan
# The outline and the partition array are derived in the implementation notes.
# The edge margins hold the TopMetal2 edge straps, whose width sets most of the IR drop (see the
# implementation notes); 27 rows each.
set edge_margin 102.06
set channel_width 29.76
# The spine holds 6,500 flops and their clock trees. At 151.2 um its rows were 73% full after
# placement repair, and the clock tree could not be legalized. The side margins keep the 1.5:1
# outline and hold no rows.
set spine_height 264.60
set side_margin 192.00
set north_strip_height 102.06
set north_inset 3.78
set south_inset 3.78
set core_inset 4.80
set macro_halo 4.8

# Modules of the north strip, by instance; the rest of the top's cells go to the spine
# None. With the register bank, the counters and the command block in the strip, 250 nets ran
# between strip and spine and overflowed the channel, the only way between them. The AXI4-Lite
# and test nets now run down the side margins instead.
set strip_modules {}

# Partition of each array position
set engine_slots {
  u_eng0 north_west
  u_eng1 north_east
  u_eng2 south_west
  u_eng3 south_east
}

# Pins
set pin_track 0.42
set stream_pin_pitch 0.84
set north_pin_pitch 2.88
set axi_pin_pitch 0.96
set north_groups {
  axi_write {s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_awprot s_axil_wvalid s_axil_wready
             s_axil_wdata s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp}
  axi_read  {s_axil_arvalid s_axil_arready s_axil_araddr s_axil_arprot s_axil_rvalid s_axil_rready
             s_axil_rdata s_axil_rresp}
  test      {test_mode scan_en scan_in scan_out}
}
set west_pins {rin_valid rin_ready rin_last rin_data}
set east_pins {det_valid det_ready det_last det_status det_data}
set center_pins {reg_clk reg_rst_n clk rst_n}

# Power grid
# The top has no supply pins. Its rails are fed at the five taps of each, which sign-off takes as
# power sources.
set grid_check_args {-dont_require_terminals}
set tm1_width 4.0
set tm1_spacing 4.0
set tm1_pitch 75.6
# TopMetal2: TM2.bR space between wide lines, the widest line without slits (Slt.c.TM2), and the
# north-south straps over the partitions' TopMetal1, as wide as the 70% density bound allows
set tm2_space 5.0
set tm2_max_width 30.0
set ns_strap_width 26.0
# Jumpers: gap to the partition's edge, above TM1.b's 1.64 um to the partition's pins (route-4 had
# 1.0 um), and the TopVia2 zone at each end
set strap_gap 2.0
set strap_via_zone 8.0
# Taps of each rail, as fractions of the width, and the TopMetal1 pad under each, as wide as
# sign-off's source box
set supply_taps {north {1.0/6 1.0/2 5.0/6} south {1.0/4 3.0/4}}
set tap_pad 8.0

# Placement
set place_density 0.55

# Port buffers
# Sign-off wants a buffer at every port that switches, and the top's ports meet flops directly.
set port_buffer_cell sg13g2_buf_4

# Legalization
# Repair buffers that placement stood over a partition, on the straight line of a long net, move to
# the nearest rows, which can be 620 um away.
set legalize_args {-max_displacement {1500 700}}

# Hold
# Sign-off's fast corner takes the extracted capacitance times 0.88, so the top keeps a wider margin.
# On route-2 a scan input missed hold by 50 ps after a margin of 50 ps.
set hold_margin 0.1


# Global routing
# Between the strip and the spine only the 29.76 um channel and the side margins carry wires, so
# the top keeps more of Metal2 and Metal3 for routing than the partition does.
set route_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
# The partitions fill 95% of the core, so the bound is on the whole core and not on the top's own cells.
set max_utilization 99

# Placement regions
# A tie cell of no group that drives a partition pin (a far-side input) joins the region it stands
# in, by its row. Every other cell joins the spine.
proc ties_partition {inst} {
  if {[[$inst getMaster] getName] ni [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc join_regions {} {
  set block [ord::get_db_block]
  set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster lll_engine] getHeight]]
  set strip_bottom [ord::microns_to_dbu [expr {$::edge_margin + 2 * $partition_height + $::spine_height}]]
  set band_top [ord::microns_to_dbu $::edge_margin]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set name spine
    if {[ties_partition $inst]} {
      set y [lindex [$inst getLocation] 1]
      set name [expr {$y >= $strip_bottom ? "strip" : ($y < $band_top ? "band" : "spine")}]
    }
    [$block findGroup $name] addInst $inst
    incr joined
  }
  puts "Cells joined to a region: $joined"
}

# The regions only guide global placement. Once its buffers have joined them and the cells stand
# legally inside them, they are removed, so that later buffers may stand anywhere.
# Timing-driven global placement leaves its buffers on the straight line of their nets, often over
# a partition, so each cell is first moved into its region's box.
proc move_into_regions {} {
  set moved 0
  foreach group [[ord::get_db_block] getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set new_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
      set new_y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
  }
  puts "Cells moved into their region: $moved"
}

# Moves the reset synchronizers' stages to the middle of the registers of their clock, so that the
# tree reaches them with a short leaf. On route-5 the register clock's synchronizer stood about 700 um
# from its leaf buffer, and its clock pins saw 169 ps at the typical corner.
proc place_synchronizers {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^u_\w*reset\w*/stage[12]} [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[$clock getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$sink getMaster] isBlock]} continue
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    puts "[$inst getName] moved to the middle of $count clock sinks"
  }
}

proc after_global_placement {} {
  join_regions
  move_into_regions
  place_synchronizers
  detailed_placement
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "Placement regions removed"
}

# Clock tree
# The tree is built without the partitions' internal latency, and one delay chain at the root of
# the top's own tree then matches it (after_clock_tree). Balanced by the tree builder, every gated
# branch got its own delay buffers, 660 in all, for which the spine had no room.
# Each partition's clock pin gets its own leaf, and buffers stand up to 250 um apart on the long
# branches to the partitions and along the spine.
set cts_args {-no_insertion_delay -macro_clustering_size 1 -macro_clustering_max_diameter 20}
set cts_buffer_distance 250
set clock_gate_max_sinks 32
# Not a tree buffer: the tree builder skips a net that already holds one of its own buffers.
set core_clock_root sg13g2_buf_4
# The partition's own mean insertion delay at the slow corner, from its clock pin, as its slow view
# was written (2.5 ns on place-13 with the tree of 33efa51, 2.69 ns on place-14)
set partition_latency_file $engine_dir/lll_engine_slow_clock_latency.txt
set delay_stage_cell sg13g2_buf_8

# Input pins on a net, as timing objects, apart from those of the partitions
proc clock_loads {net_name} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend loads $pin
  }
  return $loads
}

# Gate copies, and root buffers for the top's own sinks of clk, one in the spine and one in the
# north strip. The tree builder then gives the partitions' clock pins a branch of their own, and
# builds each region's tree inside the region. One tree over both spanned the partitions, whose
# rows it cannot use, and reached 4.5 ns at its leaves.
proc before_clock_tree {} {
  split_clock_gates $::clock_gate_max_sinks
  # The copies spread each enable over its gate's whole group, so its net is buffered again.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster lll_engine] getHeight]]
  set middle_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set spine_y [expr {$::edge_margin + $partition_height + $::spine_height / 2}]
  set strip_bottom [expr {$::edge_margin + 2 * $partition_height + $::spine_height}]
  set strip_y [expr {($strip_bottom + [ord::dbu_to_microns [$core yMax]]) / 2}]
  set spine {}
  set strip {}
  foreach pin [clock_loads clk] {
    set y [ord::dbu_to_microns [[[sta::sta_to_db_pin $pin] getBBox] yMin]]
    if {abs($y - $strip_y) < abs($y - $spine_y)} {
      lappend strip $pin
    } else {
      lappend spine $pin
    }
  }
  set ::core_clock_roots {}
  set ::core_clock_root_names {}
  foreach {name loads y} [list spine $spine $spine_y strip $strip $strip_y] {
    if {![llength $loads]} continue
    insert_buffer -net clk -load_pins $loads -buffer_cell $::core_clock_root \
      -buffer_name clk_${name}_root -net_name clk_$name -location [list $middle_x $y]
    lappend ::core_clock_roots [driver_input [lindex $loads 0]]
    lappend ::core_clock_root_names clk_$name
    puts "Core clock root in the $name: [llength $loads] sinks"
  }
}

# Input pin of the buffer that now drives a pin (insert_buffer numbers the names it is given)
proc driver_input {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $driver direction] eq "output"} {
      return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
  }
  error "no driver on [get_full_name $pin]"
}

# Gives each partition's clock pin a chain of its own from the tree's root, along the column
# channel and then along the spine or the north strip, with buffers evenly spaced at most
# repeater_distance apart. A sg13g2_buf_16 stage costs more than 300 um of its wire: at 300 um, with
# the last buffer beside the pin, the pins saw 1.93 ns at slow, and about 1.75 ns at 600 um.
# The tree builder drove two partitions from one buffer over 2.5 mm of wire (0.9 pF, 3.8 ns of
# slew at the pin), since it cannot lay buffers over the partitions. From the root at the middle
# of the channel the four chains are of nearly equal length.
set repeater_distance 600.0
proc buffer_partition_clocks {} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_0_clk]
  if {$root eq "NULL"} {
    error "no clock tree root clkbuf_0_clk"
  }
  set root_net [[$root findITerm X] getNet]
  set master [[ord::get_db] findMaster [lindex $::cts_buffers end]]
  set start [lmap value [$root getLocation] {ord::dbu_to_microns $value}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [$box yMax]]
    # Path: along the channel from the root to the pin's edge, then along the edge to the pin
    set edge_y [expr {$pin_y + 5.0}]
    set corners [list $start [list [lindex $start 0] $edge_y] [list $pin_x $edge_y]]
    set total 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set spacing [expr {$total / max(1, int(ceil($total / $::repeater_distance)))}]
    set points {}
    set travelled 0.0
    set next $spacing
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      while {$length > 0 && $next < $travelled + $length && $next < $total - 1.0} {
        set fraction [expr {($next - $travelled) / $length}]
        lappend points [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
                             [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        set next [expr {$next + $spacing}]
      }
      set travelled [expr {$travelled + $length}]
    }
    $pin disconnect
    set net $root_net
    set index 0
    foreach point $points {
      set buffer [odb::dbInst_create $block $master "[$inst getName]_clock_repeater_$index"]
      $buffer setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "[$inst getName]_clock_$index"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      incr index
      incr count
    }
    $pin connect $net
  }
  puts "Partition clock repeaters: $count"
}

# Mean clock arrival at the top's own register clock pins of one clock, or of all, at the slow corner
proc mean_register_latency {{clock ""}} {
  set sum 0.0
  set count 0
  if {$clock eq ""} {
    set pins [all_registers -clock_pins]
  } else {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  }
  foreach pin $pins {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[catch {get_property $pin arrival_max_rise} arrival] || $arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Adds one delay stage in front of a pin, beside the pin's cell
proc add_delay_stage {pin name} {
  set location [lmap value [[[sta::sta_to_db_pin $pin] getInst] getLocation] {ord::dbu_to_microns $value}]
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $::delay_stage_cell \
    -buffer_name $name -net_name $name -location $location
}

# Delay chain in front of each root of the top's own trees
# The top's registers are balanced to the partitions' registers: the mean arrival at the
# partitions' clock pins plus the partition's own mean insertion delay. Each clock's chain is
# counted on its own registers, four stages measured first and the rest following from them. On
# top route-6 both clocks took the stages that clk needed, and reg_clk's shallower tree left its
# registers at 2.6 ns while its port registers were delayed to the core clock's 3.7 ns (1.11 ns of
# skew on reg_clk at slow).
proc after_clock_tree {} {
  buffer_partition_clocks
  detailed_placement
  estimate_parasitics -placement
  set pin_arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == lll_engine" *] -filter "name == clk"] {
    set arrival [get_property $pin arrival_max_rise]
    puts "Clock arrival at [get_full_name $pin]: $arrival ns"
    lappend pin_arrivals $arrival
  }
  set channel [open $::partition_latency_file]
  set partition_latency [string trim [read $channel]]
  close $channel
  puts "Partition clock latency: $partition_latency ns"
  set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $partition_latency}]
  set loads [clock_loads reg_clk]
  set first [lindex $loads 0]
  insert_buffer -net reg_clk -load_pins $loads -buffer_cell $::delay_stage_cell \
    -buffer_name reg_clk_delay_0 -net_name reg_clk_delay_0 \
    -location [lmap value [[[sta::sta_to_db_pin $first] getInst] getLocation] {ord::dbu_to_microns $value}]
  set chains [list clk $::core_clock_roots $::core_clock_root_names \
                   reg_clk [list [driver_input $first]] [list reg_clk]]
  # The wire from each port to its tree is buffered before the chains are counted. Unbuffered, the
  # register clock's read 4.6 ns after four stages and 3.0 ns once repaired.
  repair_clock_nets

  foreach {clock roots names} $chains {
    estimate_parasitics -placement
    set latency_0 [mean_register_latency $clock]
    set stages 0
    foreach count {4 0} {
      if {$count == 0} {
        set count [expr {int(round(($target - $latency_0) / $stage)) - $stages}]
      }
      for {set index 0} {$index < $count} {incr index} {
        incr stages
        foreach root $roots name $names {
          add_delay_stage $root ${name}_delay_$stages
        }
      }
      estimate_parasitics -placement
      set latency [mean_register_latency $clock]
      set stage [expr {max(0.03, ($latency - $latency_0) / $stages)}]
    }
    puts [format "Delay chain of %s: %d stages of %.3f ns; register latency %.3f ns against %.3f ns" \
      $clock $stages $stage [mean_register_latency $clock] $target]
  }
  repair_clock_nets
  estimate_parasitics -placement
  puts [format "Register latency after repair: clk %.3f ns, reg_clk %.3f ns" \
    [mean_register_latency clk] [mean_register_latency reg_clk]]
  balance_port_registers
}

# Clock pins of the top's registers on port paths, resets and test controls aside. The search runs
# through combinational cells from each port, forward from inputs and back from outputs.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set controls {clk reg_clk rst_n reg_rst_n test_mode scan_en}
  set registers [dict create]
  foreach port [$block getBTerms] {
    if {[$port getName] in $controls || [$port getSigType] ne "SIGNAL"} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set nets [list [$port getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
          set inst [$term getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {$input && [$term isInputSignal]} {
            if {[is_register $inst]} {
              dict set registers [$inst getName] 1
            } else {
              foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend next [$out getNet] }
              }
            }
          } elseif {!$input && [$term isOutputSignal]} {
            if {[is_register $inst]} {
              dict set registers [$inst getName] 1
            } else {
              foreach in [$inst getITerms] {
                if {[$in isInputSignal]} { lappend next [$in getNet] }
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Port registers
# Sign-off holds the registers on port paths within 0.5 ns of the mean clock arrival. On route-3
# the dispatcher's input registers sat 0.68 ns early, at the ends of short branches, so the early
# ones of each leaf net get delay stages of their own until they come within port_skew_target.
set port_skew_target 0.2
proc balance_port_registers {} {
  set pins [port_register_clock_pins]
  set stages 0
  for {set round 0} {$round < 10} {incr round} {
    set mean [mean_register_latency]
    set early [dict create]
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $mean - $::port_skew_target} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    if {![dict size $early]} break
    dict for {net loads} $early {
      incr stages
      set location [lmap value [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation] {ord::dbu_to_microns $value}]
      insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell $::delay_stage_cell \
        -buffer_name port_clock_delay_$stages -net_name port_clock_delay_$stages -location $location
    }
    estimate_parasitics -placement
  }
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "Port registers: %d, %d delay stages; arrivals %.3f to %.3f ns against a mean of %.3f ns" \
    [llength $pins] $stages [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_register_latency]]
}

# Diodes at the partitions' edges
# The partition's abstract has no antenna values, so check_antennas sees neither the gates inside it
# that a top-level wire reaches nor the drivers behind its outputs. A diode stands beside each
# partition input that the top drives, on the spine side of the halo, and beside each of the top's
# gates that a partition output drives. The ECO stage calls this again, since its repair puts new
# buffers behind partition outputs: on route-3 the kit's deck, made stricter, found 33 such nets over
# the ratio, each with its diode on the far side of an ECO buffer. A net that holds a diode already
# gets none.
proc has_diode {net} {
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq $::diode_cell} {
      return 1
    }
  }
  return 0
}

proc before_global_route {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::diode_cell]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [ord::microns_to_dbu $::macro_halo]
  # Names go on from the highest number already in the block
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^partition_diode_([0-9]+)$} [$inst getName] -> number] && $number >= $next} {
      set next [expr {$number + 1}]
    }
  }
  set diodes 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [has_diode $net]} continue
      set places {}
      if {[$term isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
            set tied 1
          }
        }
        if {$tied} continue
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] <= [$outline yMin]} {
          lappend places [list $x [expr {[$outline yMin] - $halo - $row_height}]]
        } else {
          lappend places [list $x [expr {[$outline yMax] + $halo}]]
        }
      } else {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          lappend places [[$load getInst] getLocation]
        }
      }
      foreach place $places {
        set diode [odb::dbInst_create $block $master "partition_diode_[expr {$next + $diodes}]"]
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
      }
    }
  }
  puts "Diodes at partition pins: $diodes"
  global_connect
  detailed_placement {*}$::legalize_args
  check_placement -verbose
}
