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
