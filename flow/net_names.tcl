# Nets that share an instance's name

# SPEF writes an internal node as net:index, and OpenSTA reads that as a pin of the instance of the same
# name, so such a net loses its parasitics (STA-1652). The partition tree's balancing buffers give their
# output nets their own names. Returns the number of nets renamed.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
  return $renamed
}
