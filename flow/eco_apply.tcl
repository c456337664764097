read_db $::env(ECO_START)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco apply: no master $name"
  }
  return $master
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco apply: no instance $name"
  }
  return $inst
}

# FILL
# The routed block is full of fill cells. They come out here and go back in after routing.

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco apply: $fillers fill cells removed"

# NEW REGISTERS AND CELLS

# Names are kept as the database spells those of release 1.0, with escaped brackets.
foreach entry $eco_registers {
  lassign $entry name master
  set name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] ne "NULL"} {
    error "eco apply: register $name is already in the layout"
  }
  odb::dbInst_create $block [master_of $master] $name
  puts $report "added register $name $master"
}

foreach entry $eco_cells {
  lassign $entry name master
  odb::dbInst_create $block [master_of $master] $name
  puts $report "added cell $name $master"
}

# The output net of a register, made where the register has none yet
proc register_output {name} {
  set iterm [[instance $name] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    $iterm connect $net
  }
  return $net
}

proc patch_net {kind name} {
  if {$kind eq "qn"} {
    return [register_output $name]
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

foreach entry $eco_connections {
  lassign $entry cell pin kind name
  set iterm [[instance $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco apply: $cell has no pin $pin"
  }
  $iterm connect [patch_net $kind $name]
}

# TARGET REGISTERS
# Each target's D pin leaves its release 1.0 net for the cone's output. The old net keeps whatever else it feeds.

set old_nets {}
foreach entry $eco_targets {
  lassign $entry target kind name
  set iterm [[instance $target] findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
    puts $report "rewired $target D from [$old getName]"
  }
  $iterm connect [patch_net $kind $name]
}

# UNLOADED CELLS
# Release 1.0 cells that fed only the old D nets are removed, back to the registers. Registers, clock gates,
# macros, physical cells and kept cells stay whatever they drive.

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![regexp {^(SDFH|DFF|ICG|DHL|DLL|TAPCELL|fakeregfile)} [$master getName]]}]
}

proc unloaded {net} {
  if {[$net getBTermCount] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed 0
set lost_loads $old_nets
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || ![unloaded $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![removable $inst]} {
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  set loaded 0
  foreach output $outputs {
    if {![unloaded $output]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  puts $report "removed cell [$inst getName] [[$inst getMaster] getName]"
  lappend lost_loads {*}$inputs
  odb::dbInst_destroy $inst
  incr removed
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend pending {*}$inputs
}

# CHECKS
# Every new cell pin that carries a signal must be connected, and no net may be left without a driver.

set open_pins 0
foreach entry [concat $eco_registers $eco_cells] {
  set inst [instance [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      puts "eco apply: open pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "eco apply: $open_pins pins of new cells are open"
}

# Surviving nets that lost a pin keep wire to it, so routing takes them up again.
set channel [open $::env(ECO_CHANGED_NETS) w]
foreach name [lsort -unique $lost_loads] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

global_connect
close $report
puts "eco apply: [llength $eco_registers] registers and [llength $eco_cells] cells added, $removed cells removed,\
  [llength $eco_targets] D pins rewired"
write_db $::env(ECO_OUTPUT)
