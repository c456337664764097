# WRITE REGISTER CLOCKS
# Each SRAM's write registers take their data straight from an R2 register, a one-cell path whose hold slack
# sits near the repair margin, so a few ps of skew decide whether each of these endpoints gets a hold cell. The
# clock gate of each group in EARLY_WRITE_GATES is moved from its leaf net to the net that drives the leaf buffer,
# which clocks the group one buffer earlier. These groups are the block's only useful skew.

set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match $::env(EARLY_WRITE_GATES) [$gate getName]]} {
    continue
  }
  set clock [$gate findITerm CLK]
  set leaf [$clock getNet]
  set buffer [[$leaf getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "write clocks: [$gate getName] hangs on [$leaf getName], which no buffer drives"
  }
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads < 2} {
    error "write clocks: [$gate getName] is the only load of [$leaf getName]"
  }
  set parent [[$buffer findITerm A] getNet]
  $clock disconnect
  $clock connect $parent
  puts "write clocks: [$gate getName] moved from [$leaf getName] to [$parent getName]"
  incr moved
}
if {!$moved} {
  error "write clocks: no clock gate matches $::env(EARLY_WRITE_GATES)"
}

source $::env(REC1_SCRIPTS)/clock_tree.tcl

# SLVT SWAPS

source $::env(GRADE2_SCRIPTS)/slvt_swap.tcl
unset_dont_use $::env(SLVT_CELLS)
slvt_swap "after the tree"
set_dont_use $::env(SLVT_CELLS)
estimate_parasitics -placement
report_stage_timing 4_cts_slvt
