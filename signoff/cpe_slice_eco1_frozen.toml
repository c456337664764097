# Written by scripts/eco_frozen.py from the reports of the ECO's apply and scan stages; not edited by hand.
# The ECO starts from release 1.0's routed layout. Every register named under except belongs to the patch: a new
# register, a register whose D cone the patch replaced, or a scan flop whose SI input the stitching of the new
# flops or the balance of the chain ends moved, and the scan_out ports of the chains whose last flop changed. The
# check compares registers and ports, so the patch's other cells, which carry the prefix eco1_, need no entry.

[frozen]
start = "build/route/results/asap7/cpe_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
except = [
  "g_lane[0].u_rotator.q_cos[5]",
  "g_lane[0].u_rotator.q_sin[5]",
  "g_lane[0].u_rotator.rotated[11]",
  "g_lane[2].u_rotator.i_cos[8]",
  "g_lane[3].u_rotator.i_cos[7]",
  "g_lane[3].u_rotator.q_cos[5]",
  "g_lane[3].u_rotator.rotated[11]",
  "g_lane[4].u_rotator.i_cos[1]",
  "scan_out[0]",
  "scan_out[10]",
  "scan_out[11]",
  "scan_out[12]",
  "scan_out[13]",
  "scan_out[14]",
  "scan_out[1]",
  "scan_out[2]",
  "scan_out[3]",
  "scan_out[4]",
  "scan_out[5]",
  "scan_out[6]",
  "scan_out[7]",
  "scan_out[8]",
  "scan_out[9]",
  "u_delay_line.g_sram[0].read_word[1]",
  "u_delay_line.g_sram[0].write_word[9]",
  "u_delay_line.g_sram[3].write_word[16]",
  "u_delay_line.g_stage[12].pilot[0]",
  "u_delay_line.g_stage[13].pilot[2]",
  "u_delay_line.g_stage[14].pilot[19]",
  "u_delay_line.g_stage[15].pilot[2]",
  "u_delay_line.g_stage[3].pilot[10]",
  "u_delay_line.g_stage[4].pilot[0]",
  "u_delay_line.g_stage[5].pilot[19]",
  "u_delay_line.g_stage[6].pilot[2]",
  "u_delay_line.g_stage[7].pilot[9]",
  "u_delay_line.g_stage[9].pilot[2]",
  "u_delay_line.line_valid[15]",
  "u_input_stage.r1_data[11]",
  "u_input_stage.r1_data[19]",
  "u_input_stage.r1_data[1]",
  "u_input_stage.r1_data[51]",
  "u_output_stage.out_data[0]",
  "u_output_stage.r21_reply[5]",
  "u_packet.beat_count[15]",
  "u_packet.cfg_slip_limit[0]",
  "u_packet.cfg_slip_limit[10]",
  "u_packet.cfg_slip_limit[11]",
  "u_packet.cfg_slip_limit[1]",
  "u_packet.cfg_slip_limit[2]",
  "u_packet.cfg_slip_limit[3]",
  "u_packet.cfg_slip_limit[4]",
  "u_packet.cfg_slip_limit[5]",
  "u_packet.cfg_slip_limit[6]",
  "u_packet.cfg_slip_limit[7]",
  "u_packet.cfg_slip_limit[8]",
  "u_packet.cfg_slip_limit[9]",
  "u_packet.error_flags[1]",
  "u_packet.error_flags[2]",
  "u_packet.error_flags[5]",
  "u_packet.r2_data[17]",
  "u_packet.r2_data[1]",
  "u_packet.r2_data[24]",
  "u_packet.r2_data[25]",
  "u_packet.r2_data[32]",
  "u_packet.r2_data[33]",
  "u_packet.r2_data[34]",
  "u_packet.r2_data[35]",
  "u_packet.r2_data[36]",
  "u_packet.r2_data[37]",
  "u_packet.r2_data[38]",
  "u_packet.r2_data[39]",
  "u_packet.r2_data[40]",
  "u_packet.r2_data[41]",
  "u_packet.r2_data[42]",
  "u_packet.r2_data[43]",
  "u_packet.r2_data[44]",
  "u_packet.r2_data[45]",
  "u_packet.r2_data[46]",
  "u_packet.r2_data[47]",
  "u_packet.r2_data[48]",
  "u_packet.r2_data[49]",
  "u_packet.r2_data[50]",
  "u_packet.r2_data[51]",
  "u_packet.r2_data[52]",
  "u_packet.r2_data[53]",
  "u_packet.r2_data[54]",
  "u_packet.r2_data[55]",
  "u_packet.r2_data[56]",
  "u_packet.r2_data[57]",
  "u_packet.r2_data[58]",
  "u_packet.r2_data[59]",
  "u_packet.r2_data[60]",
  "u_packet.r2_data[61]",
  "u_packet.r2_data[62]",
  "u_packet.r2_data[63]",
  "u_packet.r2_valid",
  "u_phase_path.g_group[2].u_trig.r17_sin[7]",
  "u_phase_path.u_angle_a.r2_x[6]",
  "u_phase_path.u_angle_a.r3_x[10]",
  "u_phase_path.u_angle_a.r3_y[9]",
  "u_phase_path.u_angle_a.r4_up_low[0]",
  "u_phase_path.u_fanout.r18_cos[21]",
  "u_phase_path.u_fanout.r19_cos[23]",
  "u_phase_path.u_interp.r16_index[10]",
  "u_phase_path.u_interp.r16_index[22]",
  "u_phase_path.u_lookahead.g_term[8].g_relative.stored[13]",
  "u_phase_path.u_lookahead.g_term[9].g_relative.stored[4]",
  "u_phase_path.u_smoother.g_output[0].g_tap[0].g_product.stored[13]",
  "u_phase_path.u_smoother.g_output[0].g_tap[1].g_product.stored[5]",
  "u_phase_path.u_smoother.g_output[0].g_tap[2].g_product.stored[4]",
  "u_phase_path.u_smoother.g_output[0].g_tap[6].g_product.stored[4]",
  "u_phase_path.u_smoother.g_output[0].g_tap[7].g_product.stored[4]",
  "u_phase_path.u_smoother.g_output[1].g_tap[1].g_product.stored[11]",
  "u_phase_path.u_smoother.g_output[1].g_tap[4].g_product.stored[20]",
  "u_phase_path.u_smoother.g_output[1].g_tap[4].g_product.stored[5]",
  "u_phase_path.u_smoother.g_output[1].g_tap[7].g_product.stored[0]",
  "u_phase_path.u_smoother.g_output[2].g_tap[0].g_product.stored[22]",
  "u_phase_path.u_smoother.g_output[2].g_tap[2].g_product.stored[14]",
  "u_phase_path.u_smoother.g_output[2].g_tap[2].g_product.stored[9]",
  "u_phase_path.u_smoother.g_output[2].g_tap[3].g_product.stored[11]",
  "u_phase_path.u_smoother.g_output[2].g_tap[3].g_product.stored[21]",
  "u_phase_path.u_smoother.r14_reference[0]",
  "u_slip_monitor.r8_slip",
  "u_slip_monitor.slip_count[0]",
  "u_slip_monitor.slip_count[10]",
  "u_slip_monitor.slip_count[11]",
  "u_slip_monitor.slip_count[12]",
  "u_slip_monitor.slip_count[13]",
  "u_slip_monitor.slip_count[14]",
  "u_slip_monitor.slip_count[15]",
  "u_slip_monitor.slip_count[16]",
  "u_slip_monitor.slip_count[17]",
  "u_slip_monitor.slip_count[18]",
  "u_slip_monitor.slip_count[19]",
  "u_slip_monitor.slip_count[1]",
  "u_slip_monitor.slip_count[20]",
  "u_slip_monitor.slip_count[21]",
  "u_slip_monitor.slip_count[22]",
  "u_slip_monitor.slip_count[23]",
  "u_slip_monitor.slip_count[24]",
  "u_slip_monitor.slip_count[25]",
  "u_slip_monitor.slip_count[26]",
  "u_slip_monitor.slip_count[27]",
  "u_slip_monitor.slip_count[28]",
  "u_slip_monitor.slip_count[29]",
  "u_slip_monitor.slip_count[2]",
  "u_slip_monitor.slip_count[30]",
  "u_slip_monitor.slip_count[31]",
  "u_slip_monitor.slip_count[3]",
  "u_slip_monitor.slip_count[4]",
  "u_slip_monitor.slip_count[5]",
  "u_slip_monitor.slip_count[6]",
  "u_slip_monitor.slip_count[7]",
  "u_slip_monitor.slip_count[8]",
  "u_slip_monitor.slip_count[9]",
]
reason = "46 new registers, 36 registers with a new D cone, 58 other scan flops with a new SI input and 15 scan_out ports with a new last flop make up the patch"
