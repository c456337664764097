#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpe_model

IDLE = (1, 0, 0, 0, 0)
RESET = (0, 0, 0, 0, 0)


# STIMULUS
def pack(lanes):
    data = 0
    for index, (value_i, value_q) in enumerate(lanes):
        data |= (((value_i & 0x3F) << 6) | (value_q & 0x3F)) << (12 * index)
    return data


def quantize(value):
    return max(-32, min(31, int(round(value))))


def command(tag, opcode, address, data=0):
    return tag | (opcode << 8) | (address << 12) | (data << 32)


def symbol_beats(lanes, count, seed, amplitude=20, linewidth=0.0, noise=0.0, offset=0.0, frequency=0.0,
                 state=cpe_model.PRBS_RESET):
    """Beats of random QPSK with the PRBS pilots on lanes 0 and H, turned by a random-walk phase."""
    generator = random.Random(seed)
    walk = math.sqrt(2.0 * math.pi * linewidth / 31e9)
    slope = 2.0 * math.pi * frequency / 31e9
    phase = offset
    beats = []
    for _ in range(count):
        state, bits = cpe_model.prbs_steps(state, 4)
        values = []
        for lane in range(lanes):
            if lane == 0:
                point = (-1 if bits[0] else 1, -1 if bits[1] else 1)
            elif lane == lanes // 2:
                point = (-1 if bits[2] else 1, -1 if bits[3] else 1)
            else:
                point = (generator.choice((-1, 1)), generator.choice((-1, 1)))
            phase += slope + (generator.gauss(0.0, walk) if walk else 0.0)
            turned = complex(*point) * amplitude * complex(math.cos(phase), math.sin(phase))
            values.append((quantize(turned.real + generator.gauss(0.0, noise)),
                           quantize(turned.imag + generator.gauss(0.0, noise))))
        beats.append(pack(values))
    return beats


def reset_then(inputs):
    return [RESET, RESET, IDLE] + inputs + [IDLE] * (cpe_model.LATENCY + 8)


def symbol_outputs(outputs):
    return [entry["out_data"] for entry in outputs if entry["out_valid"] and not entry["out_mark"]]


def replies(outputs):
    return [entry["out_data"] for entry in outputs if entry["out_valid"] and entry["out_mark"]]


def unpack(data, lanes):
    values = []
    for lane in range(lanes):
        word = (data >> (12 * lane)) & 0xFFF
        values.append((cpe_model.signed(word >> 6, 6), cpe_model.signed(word, 6)))
    return values


def worst_turn(data, lanes):
    """Largest angle in degrees between a data lane and the nearest QPSK point."""
    worst = 0.0
    for lane, (value_i, value_q) in enumerate(unpack(data, lanes)):
        if lane in (0, lanes // 2):
            continue
        angle = math.degrees(math.atan2(value_q, value_i))
        worst = max(worst, min(abs((angle - corner + 180.0) % 360.0 - 180.0) for corner in (45, 135, -45, -135)))
    return worst


# CHECKS
def check_angle(bound=lambda magnitude: 2.0 + 128.0 / magnitude):
    """The 12-step procedure carries four guard bits only, so small vectors get a wider bound."""
    for i, step in enumerate(cpe_model.ANGLE_TABLE):
        expected = round(65536.0 * math.atan(2.0 ** -i) / (2.0 * math.pi))
        assert step == expected, f"T[{i}] is {step}, expected {expected}"

    worst = 0.0
    for z_i in range(-64, 65):
        for z_q in range(-64, 65):
            if z_i == 0 and z_q == 0:
                continue
            reference = math.atan2(z_q, z_i) * 4096.0 / (2.0 * math.pi)
            error = abs((cpe_model.angle(z_i, z_q) - reference + 2048.0) % 4096.0 - 2048.0)
            magnitude = math.hypot(z_i, z_q)
            assert error <= bound(magnitude), f"angle({z_i}, {z_q}) is off by {error:.2f} LSB"
            if magnitude >= 56:
                worst = max(worst, error)
    return f"worst error {worst:.2f} LSB for |z| >= 56"


def check_zero_phase(lanes=32):
    generator = random.Random(5)
    state = cpe_model.PRBS_RESET
    beats = []
    for _ in range(64):
        state, bits = cpe_model.prbs_steps(state, 4)
        values = [(generator.choice((-20, 20)), generator.choice((-20, 20))) for _ in range(lanes)]
        values[0] = (-20 if bits[0] else 20, -20 if bits[1] else 20)
        values[lanes // 2] = (-20 if bits[2] else 20, -20 if bits[3] else 20)
        beats.append(pack(values))
    outputs = cpe_model.run(lanes, reset_then([(1, 1, 0, 0, beat) for beat in beats]))
    delivered = symbol_outputs(outputs)
    assert len(delivered) == len(beats), f"{len(delivered)} beats delivered of {len(beats)}"
    for index, (sent, received) in enumerate(zip(beats, delivered)):
        assert sent == received, f"beat {index} changed"
    return f"{len(beats)} beats unchanged"


def check_latency(lanes=32):
    beats = symbol_beats(lanes, 12, seed=7)
    inputs = [RESET, RESET, IDLE]
    accepted = []
    for index, beat in enumerate(beats):
        inputs.append((1, 1, 0, index & 1, beat))
        accepted.append(len(inputs) - 1)
        inputs.extend([IDLE] * (index % 3))
    inputs.append((1, 1, 1, 0, command(0x5A, 1, 0x000)))
    accepted.append(len(inputs) - 1)
    inputs.extend([IDLE] * 30)

    outputs = cpe_model.run(lanes, inputs)
    delivered = [cycle for cycle, entry in enumerate(outputs) if entry["out_valid"]]
    expected = [cycle + cpe_model.LATENCY for cycle in accepted]
    assert delivered == expected, f"delivered in cycles {delivered}, expected {expected}"
    for cycle in accepted:
        entry = outputs[cycle + cpe_model.LATENCY]
        assert entry["out_sof"] == inputs[cycle][3], f"out_sof of slot {cycle}"
        assert entry["out_mark"] == inputs[cycle][2], f"out_mark of slot {cycle}"
    for cycle, entry in enumerate(outputs):
        if cycle >= 1 and not entry["out_valid"] and outputs[cycle - 1]["out_data"] is not None:
            assert entry["out_data"] == outputs[cycle - 1]["out_data"], f"out_data moved in bubble cycle {cycle}"
    return f"{len(accepted)} slots out after {cpe_model.LATENCY} cycles"


def check_bubbles(lanes=32):
    beats = symbol_beats(lanes, 3000, seed=11, linewidth=1e6, noise=20 / math.sqrt(10 ** 1.4))
    packed = [(1, 1, 0, 0, beat) for beat in beats]
    gapped = []
    for index, entry in enumerate(packed):
        if index % 10 == 0:
            gapped.append(IDLE)
        gapped.append(entry)

    plain = symbol_outputs(cpe_model.run(lanes, reset_then(packed)))
    spaced = symbol_outputs(cpe_model.run(lanes, reset_then(gapped)))
    assert len(plain) == len(spaced) == len(beats), "beat counts differ"
    for index, (first, second) in enumerate(zip(plain, spaced)):
        assert first == second, f"beat {index} differs with bubbles"
    changed = sum(1 for sent, received in zip(beats, plain) if sent != received)
    assert changed > len(beats) // 2, "the phase walk was not derotated at all"
    return f"{len(beats)} beats equal with one bubble in 11 slots"


def check_identity(lanes=32, expected=None):
    if expected is None:
        expected = 0xC5010000 | lanes
    outputs = cpe_model.run(lanes, reset_then([(1, 1, 1, 0, command(0x21, 1, 0x000))]))
    reply = replies(outputs)
    assert len(reply) == 1, "no reply"
    assert reply[0] & 0xFFFFFFFF == 0x00000121, f"reply header {reply[0] & 0xFFFFFFFF:#010x}"
    assert reply[0] >> 32 == expected, f"ID reads {reply[0] >> 32:#010x}, expected {expected:#010x}"
    return f"ID {expected:#010x}"


def check_identity_all_widths():
    for lanes in range(30, 37, 2):
        check_identity(lanes)
    return "LANES 30 to 36"


def check_registers(lanes=32):
    packets = [
        command(1, 2, 0x002, 0xFFFF1234),
        command(2, 1, 0x002),
        command(3, 2, 0x000, 5),
        command(4, 7, 0xFFF),
        command(5, 1, 0x006),
        command(6, 1, 0x00D),
        command(7, 2, 0x00D, 0x2),
        command(8, 1, 0x00D),
        command(9, 2, 0x105, 0xFFFFFE00),
        command(10, 1, 0x105),
        command(11, 1, 0x00B),
    ]
    inputs = [(1, 1, 1, 0, packet) for packet in packets]
    reply = replies(cpe_model.run(lanes, reset_then(inputs)))
    status = [(word >> 24) & 0xF for word in reply]
    data = [word >> 32 for word in reply]
    assert status == [0, 0, 3, 1, 2, 0, 0, 0, 0, 0, 0], f"status {status}"
    assert data[0] == 0x1234 and data[1] == 0x1234, "PRBS_SEED write"
    assert data[2] == 0 and data[3] == 0 and data[4] == 0, "failed commands return data"
    assert data[5] == 0x7, f"ERROR_FLAGS {data[5]:#x}"
    assert data[6] == 0x5 and data[7] == 0x5, "ERROR_FLAGS clear"
    assert data[8] == 0x200 and data[9] == 0x200, "TAP field"
    assert data[10] == 10, f"PACKET_COUNT {data[10]}"
    return "status codes, fields, flags and counters"


def check_tap_timing(lanes=32):
    beats = symbol_beats(lanes, 200, seed=13, linewidth=3e6, noise=4.0)
    write_slot = 100
    base = [(1, 1, 0, 0, beat) for beat in beats]
    base.insert(write_slot, IDLE)
    changed = list(base)
    changed[write_slot] = (1, 1, 1, 0, command(1, 2, 0x100, 0x0FF))

    first = symbol_outputs(cpe_model.run(lanes, reset_then(base)))
    second = symbol_outputs(cpe_model.run(lanes, reset_then(changed)))
    differing = [index for index, (old, new) in enumerate(zip(first, second)) if old != new]
    assert differing, "the tap write changed nothing"
    assert differing[0] == write_slot - 11, f"first changed beat {differing[0]}, expected {write_slot - 11}"
    return "first beat smoothed with the new tap is slot t - 11"


def check_reset(lanes=32):
    beats = symbol_beats(lanes, 40, seed=17)
    inputs = [RESET, RESET, IDLE] + [(1, 1, 0, 0, beat) for beat in beats[:30]]
    reset_cycle = len(inputs)
    inputs += [(0, 1, 0, 0, beats[30]), (1, 1, 0, 0, beats[31]), (1, 1, 1, 0, command(3, 1, 0x00A))]
    inputs += [(1, 1, 0, 0, beat) for beat in beats[32:]] + [IDLE] * 30
    outputs = cpe_model.run(lanes, inputs)

    ready = [entry["in_ready"] for entry in outputs]
    assert ready[reset_cycle - 1:reset_cycle + 3] == [1, 0, 0, 1], f"in_ready {ready[reset_cycle - 1:reset_cycle + 3]}"
    valid = [entry["out_valid"] for entry in outputs]
    assert valid[reset_cycle + 1] == 1, "slot j - 21 was not delivered"
    held = outputs[reset_cycle + 1]["out_data"]
    for cycle in range(reset_cycle + 2, reset_cycle + 2 + 22):
        assert valid[cycle] == 0, f"out_valid in cycle {cycle} after reset"
        assert outputs[cycle]["out_data"] == held, f"out_data moved in cycle {cycle}"
    assert valid[reset_cycle + 2 + 22] == 1, "first slot after reset missing"
    reply = replies(outputs)
    assert reply == [command(3, 1, 0x00A)], f"BEAT_COUNT after reset {[hex(word) for word in reply]}"
    return "in_ready, discarded slots, held out_data and counters"


def check_start_up(lanes=32):
    """A steady phase of 0.45 turn is derotated from the first beat after reset, with and without an in_sof."""
    beats = symbol_beats(lanes, 24, seed=19, offset=0.9 * math.pi)
    worst = []
    for sof in (0, 1):
        inputs = [(1, 1, 0, sof if index == 0 else 0, beat) for index, beat in enumerate(beats)]
        delivered = symbol_outputs(cpe_model.run(lanes, reset_then(inputs)))
        assert len(delivered) == len(beats), "beats lost"
        turns = [worst_turn(data, lanes) for data in delivered]
        assert max(turns) < 3.0, f"beat {turns.index(max(turns))} is {max(turns):.1f} degrees off"
        worst.append(max(turns))
    return f"worst {max(worst):.1f} degrees from the first beat"


def check_late_sof(lanes=32):
    """Ten beats whose pilots come from another PRBS state, then the first in_sof: from that beat on the symbols
    are derotated, and the first block after it gives a small variance."""
    wrong = cpe_model.prbs_steps(cpe_model.PRBS_RESET, 4 * 1000)[0]
    early = symbol_beats(lanes, 10, seed=23, offset=-1.7, state=wrong)
    late = symbol_beats(lanes, 30, seed=29, offset=-1.7)
    inputs = [(1, 1, 1, 0, command(1, 2, 0x001, 0x20))]
    inputs += [(1, 1, 0, 0, beat) for beat in early] + [IDLE] * 12
    inputs += [(1, 1, 1, 0, command(2, 1, 0x008))]
    inputs += [(1, 1, 0, 1 if index == 0 else 0, beat) for index, beat in enumerate(late)]
    inputs += [(1, 1, 1, 0, command(3, 1, 0x008)), (1, 1, 1, 0, command(4, 1, 0x009))]
    outputs = cpe_model.run(lanes, reset_then(inputs))

    delivered = symbol_outputs(outputs)[len(early):]
    turns = [worst_turn(data, lanes) for data in delivered]
    assert max(turns) < 3.0, f"beat {turns.index(max(turns))} after the in_sof is {max(turns):.1f} degrees off"
    before, after, row = [word >> 32 for word in replies(outputs)[1:]]
    assert before > 1000, f"VARIANCE {before} before the in_sof, expected the wrong pilots to raise it"
    assert after < 100, f"VARIANCE {after} after the in_sof"
    assert row >> 2 == 0, f"estimated row {row >> 2} after the in_sof"
    return f"worst {max(turns):.1f} degrees, VARIANCE {before} before the in_sof and {after} after"


def check_slope_variance(lanes=32):
    """A steady frequency offset alone leaves VARIANCE near 0, where it adds 48 times the squared step."""
    found = []
    for frequency in (10e6, -10e6, 30e6):
        beats = symbol_beats(lanes, 600, seed=31, frequency=frequency)
        inputs = [(1, 1, 1, 0, command(1, 2, 0x001, 0x80))] + [(1, 1, 0, 0, beat) for beat in beats]
        inputs += [(1, 1, 1, 0, command(2, 1, 0x008))]
        value = replies(cpe_model.run(lanes, reset_then(inputs)))[1] >> 32
        step = 4096.0 * frequency * (lanes // 2) / 31e9
        assert value < 100, f"VARIANCE {value} at {frequency / 1e6:g} MHz, against {48 * step * step:.0f} for the slope"
        found.append(value)
    return f"VARIANCE {found} at 10, -10 and 30 MHz"


def check_row_change_bubbles(lanes=32):
    """With blocks of four beats the row changes often, and gaps after block ends move no change."""
    beats = symbol_beats(lanes, 400, seed=37, linewidth=1e6, noise=20 / math.sqrt(10 ** 2.0))
    setup = [(1, 1, 1, 0, command(1, 2, 0x001, 0x20))]
    for index, threshold in enumerate((1000, 3000, 9000)):
        setup.append((1, 1, 1, 0, command(2 + index, 2, 0x003 + index, threshold)))
    plain = setup + [(1, 1, 0, 0, beat) for beat in beats]
    spaced = list(setup)
    for index, beat in enumerate(beats):
        spaced.append((1, 1, 0, 0, beat))
        if index % 4 == 3:
            spaced.append((1, 1, 1, 0, command(9, 1, 0x009)))
            spaced.extend([IDLE] * (index // 4 % 2))

    block = cpe_model.CpeSlice(lanes)
    changes = 0
    row = 0
    outputs = []
    for entry in reset_then(plain):
        outputs.append(block.step(*entry))
        changes += block.row_estimated != row
        row = block.row_estimated
    first = symbol_outputs(outputs)
    second = symbol_outputs(cpe_model.run(lanes, reset_then(spaced)))
    assert changes >= 30, f"only {changes} row changes"
    assert first == second, "bubbles moved a row change"
    return f"{changes} row changes in {len(beats)} beats, equal with gaps after block ends"


CHECKS = (
    check_angle,
    check_zero_phase,
    check_latency,
    check_bubbles,
    check_identity,
    check_identity_all_widths,
    check_registers,
    check_tap_timing,
    check_reset,
    check_start_up,
    check_late_sof,
    check_slope_variance,
    check_row_change_bubbles,
)


def main():
    failures = 0
    for check in CHECKS:
        try:
            detail = check()
            print(f"PASS {check.__name__}: {detail}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {check.__name__}: {error}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
