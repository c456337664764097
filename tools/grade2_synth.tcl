# Speed grade 2: revision 1's sources (root) built for the grade's constraints (sdc) at the given effort.
lassign $argv root sdc platform out effort goal

set lib_dir $platform/lib/NLDM
set SIGNOFF_MODE func

set_thread_count 4

# LIBRARIES
# Slow corner, RVT first so that its units count. The macro view comes last because it is in ns and pF.

foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_32x46.lib

# Every flop must be a DFFHQN so that the flow can swap it for its SDFH scan twin. DFFHQx4 has no twin, and
# negative-edge, asynchronous and latch cells are not in the design. The *x1p* and *xp* sizes are barred by the
# platform.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDF*_ASAP7*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# LAYOUT ESTIMATE

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# SOURCES

read_rtl -top cpe_slice -include $root/rtl [lsort [glob $root/rtl/*.sv]]

# REGISTERS
# Registers keep their source names and values, so that the equivalence check and the layout's scan swap pair
# them one to one.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS

read_sdc -read_dir /opt/signoff $sdc

# The RTL instantiates every clock gate, and none is to be merged or removed.
set_dont_touch [get_cells -hierarchical *.u_cell]

# The root clock select is two kit cells that must reach the layout as written.
set_dont_touch [get_cells -hierarchical *u_clock_mux.u_select*]

# BUILD

file mkdir $out
synthesize -effort $effort -goal $goal -stages $out/stages

write_netlist $out/cpe_slice.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_reference -findings $out/reference.found $out/reference.v
