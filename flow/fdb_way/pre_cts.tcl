# ------------------------------------------------------------------------------
# pre_cts.tcl    Take the SRAM clock gates off the tree builder
# ------------------------------------------------------------------------------

# The tree builder puts macros, and the gates in front of them, on a tree of
# their own, clocked well before the flops. Each SRAM's clock gate is cut
# from the clock net here and hung on the register tree's leaves after it
# is built (post_cts.tcl).

source $::env(FDB_ROOT)/flow/common/reread_sdc.tcl

set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "pre_cts: [$inst getName] has no clock" }

  # each macro's clock comes from a gate of its own
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "pre_cts: [$inst getName]/clk is not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    error "pre_cts: [$net getName] drives more than [$inst getName]"
  }
  $net setSigType CLOCK
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_gates [list $gate $pin [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "pre_cts: [llength $::sram_gates] SRAM clock gates taken off the clock net"
