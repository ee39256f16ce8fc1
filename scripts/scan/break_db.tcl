# Damaged copy of a stitched database, on which the chain check must fail
#   LEVEL=flagtail BUILD_DIR=build/flagtail ODB=build/flagtail/scan.odb REPORT=... DAMAGE=lockup \
#     openroad -exit -no_init scripts/scan/break_db.tcl
# DAMAGE=lockup joins the flop behind every lockup latch straight to the launching flop.
# DAMAGE=end moves a reset synchronizer's first stage to the end of chain 0.

source flow/open.tcl
source scripts/scan/scan_procs.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set chain_report $::env(REPORT)

proc rejoin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set damaged 0
switch $::env(DAMAGE) {
  lockup {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $lockup_master} continue
      foreach iterm [[pin_net $inst Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          rejoin $iterm [pin_net $inst D]
          incr damaged
        }
      }
      [$inst findITerm D] disconnect
    }
  }
  end {
    foreach inst [$block getInsts] {
      if {![scan_flop $inst] || ![is_bterm [source_of [pin_net $inst RESET_B]]]} continue
      set next [lindex [scan_sinks [pin_net $inst Q] $pass_masters] 0]
      if {[lindex $next 0] ne "flop"} continue

      # Out of its own chain
      rejoin [[lindex $next 1] findITerm SCD] [pin_net $inst SCD]

      # Behind the last flop of chain 0
      set buffers {}
      foreach buffer [$block getInsts] {
        if {[string match scan_tail_buffer_0_* [$buffer getName]]} {
          lappend buffers $buffer
        }
      }
      set tail [pin_net [lindex $buffers 0] A]
      rejoin [$inst findITerm SCD] $tail
      foreach buffer $buffers {
        rejoin [$buffer findITerm A] [pin_net $inst Q]
      }
      puts "Moved [$inst getName] to the end of chain 0"
      incr damaged
      break
    }
  }
}
if {!$damaged} {
  error "nothing to damage for $::env(DAMAGE)"
}

source scripts/scan/check_chains.tcl
