lassign $argv cone module platform out input_delay output_delay

set lib_dir $platform/lib/NLDM
set_thread_count 4

# LIBRARIES
# The same slow-corner cells as the block's synthesis.

foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

# CONE
# The cone is logic between registers of the routed block, so its cells are built anew and its ports are timed
# from the registers' clock-to-output and to their setup.

read_rtl -top $module $cone
set_design_rules -rebuild cells

create_clock -name clk -period 941
set_input_delay $input_delay -clock clk [all_inputs]
set_output_delay $output_delay -clock clk [all_outputs]
set_load 2.0 [all_outputs]

file mkdir $out
synthesize
write_netlist $out/$module.v
report_results > $out/$module.results.txt
report_checks -path_count 5 > $out/$module.paths.txt
