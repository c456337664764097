source $::env(FLOW_SCRIPTS)/clock_tree_prepare.tcl

# CLOCK CELLS
# The clock gates and the clock select come from the RTL as RVT cells of the smallest drive.

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster $::env(CLOCK_GATE_MASTER)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
unset_dont_touch $select
foreach inst [get_cells $select] {
  [$block findInst [get_full_name $inst]] swapMaster [$db findMaster $::env(CLOCK_SELECT_MASTER)]
}
set_dont_touch $select
puts "clock tree: $swapped clock gates made $::env(CLOCK_GATE_MASTER)"
