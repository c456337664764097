# LAYOUT AND LIBRARIES
# The constraints of one mode as the timer holds them on a routed layout, with the slow corner's libraries.

foreach input [list $::env(ODB_FILE) $::env(SDC_FILE)] {
  if {![file isfile $input]} {
    error "sdc written: $input is missing"
  }
}
read_db $::env(ODB_FILE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $lib_dir/$::env(SRAM_MASTER).lib

# CONSTRAINTS

set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(WRITTEN_FILE)
