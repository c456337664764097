# Two spare groups in the floorplan of release 1.4, for the equivalence trial of layout-inserted spare registers.
read_db $::env(FLOORPLAN_ODB)
source $::env(L32_SCRIPTS)/spare_cells.tcl
set block [ord::get_db_block]

# GROUPS 2 AND ABOVE REMOVED
foreach net [$block getNets] {
  if {[regexp {^spare_([0-9]+)_} [$net getName] -> group] && $group >= 2} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group] && $group >= 2} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "spare trial: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] spare cells"

write_def $::env(TRIAL_DIR)/2_spares.def
