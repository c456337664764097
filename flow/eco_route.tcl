# LIBRARIES AND CONSTRAINTS
# The router weighs slack, so the slow corner and the functional constraints are loaded.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt SS]
  }
}
read_liberty $lib_dir/$::env(SRAM_MASTER).lib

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

# CHANGED NETS
# New nets, nets on a pin of a new or repair cell, nets that lost a pin when the patch went in, and nets whose scan
# connection moved. Every other net keeps its wires.

set changed [dict create]
set patch_cells [dict create]
# Repair may have removed a buffer of the cones.
foreach entry [concat $eco_registers $eco_cells] {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL"} {
    dict set patch_cells [$inst getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![dict exists $patch_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach list_file [list $::env(ECO_CHANGED_NETS) $::env(ECO_SCAN_NETS)] {
  set channel [open $list_file]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $channel
}

# ROUTING
# Inside one incremental session the changed nets lose their wires, and global routing then plans those alone.
# Detailed routing keeps the sound wires of all other nets and routes what has none.

global_route -start_incremental
set rerouted 0
set new_nets 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: changed net $name is not in the layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  } else {
    incr new_nets
  }
}
global_route -end_incremental
puts "eco route: $rerouted nets lose their wires and $new_nets nets have none"

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
lassign [eco_route_faults $::env(ECO_DRC)] markers faults
puts "eco route: $markers router markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
  error "eco route: the route is not clean"
}

set channel [open $::env(ECO_REPORT) w]
puts $channel "rerouted [expr {$rerouted + $new_nets}]"
puts $channel "wires_destroyed $rerouted"
puts $channel "new_nets $new_nets"
foreach name [lsort [dict keys $changed]] {
  puts $channel "net $name"
}
close $channel
write_db $::env(ECO_OUTPUT)
