# SUPPLY NETS

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 (vertical), M6 (horizontal) and M7 (vertical). The M7 straps are the block's
# supply pins, so the supply enters over their whole length. Every strap pitch holds one VDD and one VSS strap,
# and the M5 pitch stays under the SRAM width so that each macro has straps of both nets across it.

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) \
  -offset [expr {$::env(PDN_M7_PITCH) / 4.0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6 arrays stand 34 nm apart where the rules want 45, so the cut pitch is set to the via rule's.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM GRID
# The macros' supply pins are M4 bars across their width. Each macro draws its 3 mW through them, and with only the
# core's M5 straps across it the drop at the macro reached 5.0% on VDD and 5.4% on VSS, so the macro grid adds its
# own M5 straps at a tight pitch, each tied to the M4 bars below and to the M6 straps above.

define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
