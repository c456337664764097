# LIBRARIES AND CONSTRAINTS
# Both corners, with the wires as routed and extracted.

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
source $::env(ECO_HOOKS)
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_extract $rules

proc report_slack {stage} {
  puts [format "eco routed repair: %s, worst setup %.1f ps, worst hold %.1f ps over both corners" $stage \
    [worst_slack -max] [worst_slack -min]]
}
report_slack before

# PATCH NETS
# The nets that were routed for the patch are the only ones open to repair. Release 1.0 cells are locked in size
# and place, and every other net keeps its wires.

set open_nets [dict create]
set channel [open $::env(ECO_ROUTED_NETS)]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "net"} {
    dict set open_nets [lindex $line 1] 1
  }
}
close $channel
if {[dict size $open_nets] == 0} {
  error "eco routed repair: $::env(ECO_ROUTED_NETS) lists no net"
}

set patch_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    dict set patch_cells [$inst getName] 1
  }
}
foreach entry $eco_registers {
  dict set patch_cells [[$block findInst [lindex $entry 0]] getName] 1
}

set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {![dict exists $patch_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# REPAIR
# Setup is aimed at SETUP_MARGIN and hold at HOLD_MARGIN (ps), in rounds that route and extract again. Routing of
# each round goes only to the nets that repair changed, since all others are kept.

eco_repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules

set report [open $::env(ECO_REPORT) w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set name [format "eco1_routed_repair_%d" $added]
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
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
close $report

# CHECKS

check_placement -verbose
lassign [eco_route_faults $::env(ECO_DRC)] markers faults
if {$faults > 0 || $markers > 0} {
  error "eco routed repair: $faults wiring faults and $markers router markers"
}
eco_extract $rules
report_slack after
puts "eco routed repair: $added repair cells"
write_db $::env(ECO_OUTPUT)
