set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set site_width [[lindex [$block getRows] 0] getSpacing]

# WRITE AND READ REGISTERS
# Each SRAM's own write and read registers are found from its pins, through buffers and inverters. They are
# given an inclusive region along the macro's pin edge, just outside its halo, as high as the macro and wide
# enough to hold them at MACRO_REGISTER_DENSITY. Other cells may share the region. Registers that reach several
# macros (addresses and enables) stay free.

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc single_input {inst} {
  return [expr {[llength [signal_inputs $inst]] == 1 && ![$inst isBlock]}]
}

# Loads of a net other than scan inputs, which the chains add.
proc functional_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
  }
  return $loads
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Cells that feed a macro pin and drive nothing else.
proc write_side {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [functional_loads $net] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend found $inst
    if {[is_register $inst] || ![single_input $inst]} {
      break
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  if {[llength $found] > 0 && [is_register [lindex $found end]]} {
    return $found
  }
  return {}
}

# Cells that a macro output drives alone, up to the first register.
proc read_side {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [functional_loads $net] == 1} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
        set inst [$load getInst]
      }
    }
    lappend found $inst
    if {[is_register $inst] || ![single_input $inst]} {
      break
    }
    set net [[$inst getFirstOutput] getNet]
  }
  if {[llength $found] > 0 && [is_register [lindex $found end]]} {
    return $found
  }
  return {}
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set cells {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cells {*}[write_side $iterm]
    } elseif {[$iterm isOutputSignal]} {
      lappend cells {*}[read_side $iterm]
    }
  }
  set cells [lsort -unique $cells]

  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set box [$sram getBBox]
  set width [expr {$area / $::env(MACRO_REGISTER_DENSITY) / [$box getDY]}]
  set width [expr {int(ceil($width / $site_width)) * $site_width}]
  if {[$sram getOrient] in {R0 MX}} {
    set right [expr {[$box xMin] - $halo}]
    set left [expr {$right - $width}]
  } else {
    set left [expr {[$box xMax] + $halo}]
    set right [expr {$left + $width}]
  }

  set name "[$sram getName]_registers"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$box yMin] $right [$box yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "macros: %d register cells in a %.2f um strip at %s" [llength $cells] \
    [expr {$width / double($dbu)}] [$sram getName]]
}
