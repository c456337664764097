# LIBRARIES
# Both corners, as the flow repairs them: slow for setup, fast for hold. The register file has a typical view only,
# and it is read last in each corner because its units are ns and pF.

define_corners slow fast
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  read_liberty -corner $corner $lib_dir/$::env(SRAM_MASTER).lib
}

read_db $::env(ECO_INPUT)
source $::env(ECO_PATCH)
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# PATCH NETS
# Repair may buffer only the nets of the patch: those on a pin of a new cell, and those whose scan connection the
# balance moved. Every release 1.0 cell is locked in size and place, and clock and scan enable nets stay as built.

set new_cells {}
foreach entry [concat $eco_registers $eco_cells] {
  lappend new_cells [$block findInst [lindex $entry 0]]
}
set patch_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE}} {
      dict set patch_nets [$net getName] 1
    }
  }
}
set channel [open $::env(ECO_SCAN_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  if {$name ne ""} {
    dict set patch_nets $name 1
  }
}
close $channel

set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
}
set kept_nets 0
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "eco repair: [dict size $patch_nets] patch nets open to repair, $kept_nets nets kept"

proc report_slack {stage} {
  puts [format "eco repair: %s, worst setup %.1f ps, worst hold %.1f ps over both corners" $stage \
    [worst_slack -max] [worst_slack -min]]
}
report_slack before

# REPAIR

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Repair cells get the patch's prefix, so that they are known as part of it.
set added 0
set report [open $::env(ECO_REPORT) w]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set name [format "eco1_repair_%d" $added]
    puts $report "repair cell $name [[$inst getMaster] getName] (was [$inst getName])"
    $inst rename $name
    incr added
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Release 1.0 cells stay locked, as through the repair, while the new ones find free sites.

detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose
estimate_parasitics -placement
report_slack after
close $report
puts "eco repair: $added repair cells"
write_db $::env(ECO_OUTPUT)
