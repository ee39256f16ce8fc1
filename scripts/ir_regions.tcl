# Shapes of a finished layout for the IR maps: the partition's known IR risks, or the top's partitions

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(REGIONS) w]
puts $out "region,x0,y0,x1,y1"

proc write_box {out name box} {
  puts $out [format "%s,%.2f,%.2f,%.2f,%.2f" $name [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Top: the partitions' outlines
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lll_engine"} continue
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] stands in [$inst getOrient], and the maps take R0 only"
  }
  write_box $out [$inst getName] [$inst getBBox]
  incr partitions
}
if {$partitions} {
  close $out
  puts "$partitions partitions"
  exit
}

# Partition: SRAMs, then the cells of the multiplier arrays and the register file
set count(sram) 0
set count(multiplier) 0
set count(register_file) 0
set count(clock_buffer) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box $out sram [$inst getBBox]
    incr count(sram)
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set name [plain_name $inst]
  if {[string match u_core/u_mularray/* $name]} {
    write_box $out multiplier [$inst getBBox]
    incr count(multiplier)
  } elseif {[string match u_core/u_regfile/* $name]} {
    write_box $out register_file [$inst getBBox]
    incr count(register_file)
  }
}

# Clock buffers of the register file
# Tree buffers whose output reaches a clock pin of a register file flop
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set reaches 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK" && [string match u_core/u_regfile/* [plain_name [$load getInst]]]} {
        set reaches 1
      }
    }
  }
  if {$reaches} {
    write_box $out clock_buffer [$inst getBBox]
    incr count(clock_buffer)
  }
}
close $out

foreach name {sram multiplier register_file clock_buffer} {
  if {$count($name) == 0} {
    error "no $name in the layout"
  }
  puts "$name: $count($name)"
}
