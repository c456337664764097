# SLVT SWAPS
# Setup repair with SLVT cells free spread them over every path within reach of its own allowance, some 20,000
# cells. Here only the cells of the paths that still end below SLVT_SETUP_BOUND (ps) after the RVT and LVT repair
# take the SLVT twin of their master, which keeps the footprint, and the paths are timed again after each round.
# Registers, clock cells and port buffers keep their masters.

proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc slvt_swap {stage} {
  set block [ord::get_db_block]
  set swapped 0
  set rounds 0
  for {set round 1} {$round <= $::env(SLVT_ROUNDS)} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $::env(SLVT_SETUP_BOUND) -group_path_count 100000 \
      -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    set rounds $round
    set changed 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]
            || [regexp {^(ICG|HB)} [[$inst getMaster] getName]]} {
          continue
        }
        if {[regexp {^(input|output|clkbuf|clkload)} [$inst getName]] || [$inst isDoNotTouch]} {
          continue
        }
        set twin [slvt_twin $inst]
        if {$twin eq ""} {
          continue
        }
        replace_cell [get_full_name [get_property $pin instance]] $twin
        incr changed
      }
    }
    incr swapped $changed
    if {!$changed} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay max -slack_max $::env(SLVT_SETUP_BOUND) -group_path_count 100000 \
    -endpoint_path_count 1]]
  puts [format "slvt swaps, %s: %d cells in %d rounds, %d endpoints left below %s ps" $stage $swapped $rounds $left \
    $::env(SLVT_SETUP_BOUND)]
}
