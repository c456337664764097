# SLIP COUNT CLEAR
# Synthesis merged the counter's reset with its enable: bits 1 to 8 take run (net3372, not in reset) at their last
# gate, bit 4 takes the reset (net3393) instead, and bits 9 to 31 take the hold enable (_028073_, no slip and run)
# and the load enable (_028074_, slip and run). The clear of the count is folded into run: every one of those
# pins moves to a gated run, so bits 1 to 31 go to 0 on both the hold and the load side.

# slip_reset = reset or (write of ERROR_FLAGS and write data bit 5) = ~((~write | ~data5) & run)
eco_move_pin spare_4_oai22/A1 _027655_
# second term of the first sum: ~data5, the inverted output of r1_data[37]
eco_move_pin spare_4_oai22/A2 _004065_
# run in the second sum
eco_move_pin spare_4_oai22/B1 net3372
# run again, so that the second sum is run alone
eco_move_pin spare_4_oai22/B2 net3372
# output: slip_reset
eco_move_pin spare_4_oai22/Y eco2_slip_reset
# slip_run = ~slip_reset, run and no clear
eco_move_pin spare_4_inv_0/A eco2_slip_reset
# output: slip_run
eco_move_pin spare_4_inv_0/Y eco2_slip_run

# hold enable of bits 9 to 31: ~slip and slip_run
eco_move_pin _068557_/B eco2_slip_run
# load enable of bits 0 and 9 to 31: slip and slip_run
eco_move_pin _068558_/B eco2_slip_run
# bit 1 clears with slip_run
eco_move_pin _068564_/B eco2_slip_run
# bit 2 clears with slip_run
eco_move_pin _068566_/C eco2_slip_run
# bit 3 clears with slip_run
eco_move_pin _068569_/B eco2_slip_run
# bit 4 clears with slip_reset, since its last gate is an AOI211
eco_move_pin _068571_/C eco2_slip_reset
# bit 5 clears with slip_run
eco_move_pin _068575_/C eco2_slip_run
# bit 6 clears with slip_run
eco_move_pin _068578_/A eco2_slip_run
# bit 7 clears with slip_run
eco_move_pin _068581_/A eco2_slip_run
# bit 8 clears with slip_run
eco_move_pin _068583_/B eco2_slip_run

# SLIP COUNT BIT 0
# Bit 0 is q0 and slip_run and ~slip, or count0_load and slip. On a clear it loads the slip of the same cycle.
# count0_load = run and ~(q0 and slip_run) = ~((q0 and slip_run) or reset)
eco_move_pin spare_4_aoi22/A1 _026918_
# second input of the first product: slip_run
eco_move_pin spare_4_aoi22/A2 eco2_slip_run
# reset (net3392) in the second product
eco_move_pin spare_4_aoi22/B1 net3392
# reset again, so that the second product is reset alone
eco_move_pin spare_4_aoi22/B2 net3392
# output: count0_load
eco_move_pin spare_4_aoi22/Y eco2_count0_load
# first product of bit 0 holds q0 only while slip_run
eco_move_pin _068559_/A2 eco2_slip_run
# second product of bit 0: count0_load in place of ~q0
eco_move_pin _068559_/B1 eco2_count0_load
# second product of bit 0: slip alone in place of the load enable, which the clear now gates
eco_move_pin _068559_/B2 _027760_

# ID REVISION 2
# ID bit 8 (r2_data[40]) loses the ID term: the AND4 input that carried ~(address == 0) takes its neighbour's net,
# so the gate is an AND3 of the other three read terms
eco_move_pin _067660_/D _027151_
# ID bit 9 (r2_data[41]) gains the ID term on an early read branch: id_n = ~(register read term and ~(address == 0))
eco_move_pin spare_4_nand2_0/A _027181_
# ~(address == 0)
eco_move_pin spare_4_nand2_0/B _023246_
# output: id_n
eco_move_pin spare_4_nand2_0/Y eco2_id_n
# id = ~id_n, the register read term gated by ~(address == 0)
eco_move_pin spare_4_inv_1/A eco2_id_n
# output: id
eco_move_pin spare_4_inv_1/Y eco2_id
# the AND3 of the read terms of bit 9 takes id in place of the register read term
eco_move_pin _067692_/A eco2_id
