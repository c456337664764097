import collections
import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpe_coefficients

LATENCY = 22
LOOKAHEAD = 5
WINDOW_DEPTH = 8
ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
COSINE, SINE = cpe_coefficients.cos_sin_table()

# REGISTER MAP
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x001
ADDRESS_PRBS_SEED = 0x002
ADDRESS_THRESHOLD = (0x003, 0x004, 0x005)
ADDRESS_VARIANCE = 0x008
ADDRESS_ROW = 0x009
ADDRESS_BEAT_COUNT = 0x00A
ADDRESS_PACKET_COUNT = 0x00B
ADDRESS_FRAME_COUNT = 0x00C
ADDRESS_ERROR_FLAGS = 0x00D
ADDRESS_TAP = 0x100
READ_ONLY = {ADDRESS_ID, ADDRESS_VARIANCE, ADDRESS_ROW, ADDRESS_BEAT_COUNT, ADDRESS_PACKET_COUNT, ADDRESS_FRAME_COUNT}

OPCODE_READ = 1
OPCODE_WRITE = 2
STATUS_DONE = 0
STATUS_UNKNOWN_OPCODE = 1
STATUS_UNKNOWN_ADDRESS = 2
STATUS_READ_ONLY = 3

FLAG_UNKNOWN_OPCODE = 1 << 0
FLAG_UNKNOWN_ADDRESS = 1 << 1
FLAG_READ_ONLY = 1 << 2
FLAG_SOF_ON_PACKET = 1 << 3
FLAG_VARIANCE_CLAMPED = 1 << 4
FLAG_MASK = 0x1F

CONTROL_RESET = 0xA0
CONTROL_MASK = 0xF7
PRBS_RESET = 0x7FFF
COUNT_MASK = 0xFFFFFFFF


# ARITHMETIC
def wrap12(value):
    return ((value + 2048) & 0xFFF) - 2048


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@functools.lru_cache(maxsize=None)
def angle(z_i, z_q):
    if z_i < 0:
        x, y, a = -z_i * 16, -z_q * 16, 32768
    else:
        x, y, a = z_i * 16, z_q * 16, 0
    for i, step in enumerate(ANGLE_TABLE):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + step
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - step
    return ((a + 8) >> 4) % 4096


def prbs_steps(state, count):
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return state, bits


def group_weights(lanes):
    weights = []
    for group in range((lanes + 7) // 8):
        last = min(8 * group + 7, lanes - 1)
        doubled_centre = 8 * group + last
        if doubled_centre < lanes:
            first_half, x = True, doubled_centre
        else:
            first_half, x = False, doubled_centre - lanes
        weights.append((first_half, (512 * x + lanes) // (2 * lanes)))
    return weights


class Slot:
    __slots__ = ("kind", "sof", "data", "beat", "counted", "restart", "s1", "s7", "e", "block", "mark", "output")

    def __init__(self, kind, sof, data):
        self.kind = kind                       # None for a bubble, else "symbol" or "packet"
        self.sof = sof
        self.data = data
        self.beat = None
        self.counted = False
        self.restart = False                   # first in_sof after reset
        self.s1 = 0
        self.s7 = 0
        self.e = 0
        self.block = None                      # (D, E, B) when this beat ended a block
        self.output = None


class CpeSlice:
    def __init__(self, lanes=32):
        if lanes % 2 or not 30 <= lanes <= 36:
            raise ValueError("LANES must be even and in 30 to 36")
        self.lanes = lanes
        self.half = lanes // 2
        self.weights = group_weights(lanes)
        self.cycle = 0
        self.rst_q = 0
        self.out_valid = 0
        self.out_mark = 0
        self.out_sof = 0
        self.out_data = None

        # Start as if in reset, because the registers have no known value before the first reset.
        self.reset_state()
        self.first_slot = 0

    # RESET
    def reset_state(self):
        self.slots = collections.deque()
        self.first_slot = self.cycle + 1
        self.prbs = PRBS_RESET
        self.unwrapped = 0
        self.last_phase = 0
        self.pairs = collections.deque(maxlen=2 * WINDOW_DEPTH)
        self.oldest_valid = collections.deque(maxlen=2 * WINDOW_DEPTH)   # oldest valid beat once each beat entered
        self.beat_total = 0
        self.started = False
        self.sum1 = 0
        self.sum7 = 0
        self.sum_steps = 0
        self.block_count = 0
        self.variance = 0
        self.row_estimated = 0
        self.beat_count = 0
        self.packet_count = 0
        self.frame_count = 0
        self.flags = 0
        self.control = CONTROL_RESET
        self.seed = PRBS_RESET
        self.thresholds = list(cpe_coefficients.default_thresholds())
        self.taps = [[value & 0x3FF for value in row] for row in cpe_coefficients.default_taps()]

    # CONFIGURATION FIELDS
    def block_log2(self):
        return (self.control >> 4) & 0xF

    def row_in_use(self):
        if self.control & 1:
            return (self.control >> 1) & 3
        return self.row_estimated

    def pair(self, beat):
        if beat < 0:
            return (0, 0)
        return self.pairs[beat - (self.beat_total - len(self.pairs))]

    def first_valid(self, beat):
        """Oldest valid beat of the window just after the given beat entered."""
        return self.oldest_valid[beat - (self.beat_total - len(self.oldest_valid))]

    def slot(self, number):
        return self.slots[number - self.first_slot]

    # PHASE PATH, CYCLE T+1
    def pilot_beat(self, record):
        if record.sof:
            state = self.seed
        else:
            state = self.prbs
        self.prbs, bits = prbs_steps(state, 4)

        lanes = record.data
        phases = []
        for lane, bit_i, bit_q in ((0, bits[0], bits[1]), (self.half, bits[2], bits[3])):
            word = (lanes >> (12 * lane)) & 0xFFF
            r_i = signed(word >> 6, 6)
            r_q = signed(word, 6)
            k_i = -1 if bit_i else 1
            k_q = -1 if bit_q else 1
            phases.append(angle(r_i * k_i + r_q * k_q, r_q * k_i - r_i * k_q))
        phase_a, phase_b = phases

        step1 = wrap12(phase_a - self.last_phase)
        step2 = wrap12(phase_b - phase_a)
        unwrapped_a = (self.unwrapped + step1) & 0xFFFF
        unwrapped_b = (self.unwrapped + step1 + step2) & 0xFFFF
        self.unwrapped = unwrapped_b
        self.last_phase = phase_b

        # The first in_sof after reset leaves every older entry invalid.
        record.beat = self.beat_total
        if record.sof and not self.started:
            self.started = True
            record.restart = True
            oldest = record.beat
        elif record.beat == 0:
            oldest = 0
        else:
            oldest = self.first_valid(record.beat - 1)
        self.pairs.append((unwrapped_a, unwrapped_b))
        self.oldest_valid.append(oldest)
        self.beat_total += 1

        far_a = saturate(wrap16(unwrapped_a - self.pair(record.beat - 4)[1]), -2048, 2047)
        far_b = saturate(wrap16(unwrapped_b - self.pair(record.beat - 3)[0]), -2048, 2047)
        record.counted = record.beat - 4 >= oldest
        record.s1 = step1 * step1 + step2 * step2
        record.s7 = far_a * far_a + far_b * far_b
        record.e = step1 + step2

    # PACKETS, CYCLE T+1
    def read_register(self, address):
        if address == ADDRESS_ID:
            return 0xC5010000 | self.lanes
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_PRBS_SEED:
            return self.seed
        if address in ADDRESS_THRESHOLD:
            return self.thresholds[address - ADDRESS_THRESHOLD[0]]
        if address == ADDRESS_VARIANCE:
            return self.variance
        if address == ADDRESS_ROW:
            return self.row_in_use() | (self.row_estimated << 2)
        if address == ADDRESS_BEAT_COUNT:
            return self.beat_count
        if address == ADDRESS_PACKET_COUNT:
            return self.packet_count
        if address == ADDRESS_FRAME_COUNT:
            return self.frame_count
        if address == ADDRESS_ERROR_FLAGS:
            return self.flags
        if ADDRESS_TAP <= address < ADDRESS_TAP + 32:
            offset = address - ADDRESS_TAP
            return self.taps[offset >> 3][offset & 7]
        return None

    def write_value(self, address, data):
        """Value of the register after a write, and the update to apply at the end of the cycle."""
        if address == ADDRESS_CONTROL:
            value = data & CONTROL_MASK
            return value, ("control", value)
        if address == ADDRESS_PRBS_SEED:
            value = data & 0x7FFF
            return value, ("seed", value)
        if address in ADDRESS_THRESHOLD:
            value = data & 0xFFFF
            return value, ("threshold", address - ADDRESS_THRESHOLD[0], value)
        if address == ADDRESS_ERROR_FLAGS:
            return self.flags & ~data & FLAG_MASK, ("clear", data & FLAG_MASK)
        offset = address - ADDRESS_TAP
        value = data & 0x3FF
        return value, ("tap", offset >> 3, offset & 7, value)

    def command(self, record):
        word = record.data & 0xFFFFFFFFFFFFFFFF
        tag = word & 0xFF
        opcode = (word >> 8) & 0xF
        address = (word >> 12) & 0xFFF
        data = (word >> 32) & 0xFFFFFFFF

        update = None
        value = 0
        raised = FLAG_SOF_ON_PACKET if record.sof else 0
        current = self.read_register(address)
        if opcode not in (OPCODE_READ, OPCODE_WRITE):
            status = STATUS_UNKNOWN_OPCODE
            raised |= FLAG_UNKNOWN_OPCODE
        elif current is None:
            status = STATUS_UNKNOWN_ADDRESS
            raised |= FLAG_UNKNOWN_ADDRESS
        elif opcode == OPCODE_WRITE and address in READ_ONLY:
            status = STATUS_READ_ONLY
            raised |= FLAG_READ_ONLY
        elif opcode == OPCODE_WRITE:
            status = STATUS_DONE
            value, update = self.write_value(address, data)
        else:
            status = STATUS_DONE
            value = current

        record.output = tag | (opcode << 8) | (address << 12) | (status << 24) | (value << 32)
        return update, raised

    # SMOOTHER AND ROTATORS, CYCLE T+13
    def derotate(self, number, record):
        later = 0
        for future in range(number + 1, number + LOOKAHEAD + 1):
            if self.slot(future).kind == "symbol":
                later += 1
        seen = min(3, later)

        # Entries older than the oldest valid one, as the window stands with the newest beat of the lookahead in it,
        # take the A phase of that oldest valid entry.
        oldest = self.first_valid(record.beat + later)
        around = {}
        for j in range(-2, seen + 1):
            if record.beat + j < oldest:
                oldest_a = self.pair(oldest)[0]
                around[j] = (oldest_a, oldest_a)
            else:
                around[j] = self.pair(record.beat + j)
        newest = around[seen][1]
        for j in range(seen + 1, 4):
            around[j] = (newest, newest)

        phases = (around[-2][1], around[-1][0], around[-1][1], around[0][0], around[0][1],
                  around[1][0], around[1][1], around[2][0], around[2][1], around[3][0])
        reference = around[0][0]
        relative = [saturate(wrap16(phase - reference), -8192, 8191) for phase in phases]
        taps = [signed(value, 10) for value in self.taps[self.row_in_use()]]
        boundary = []
        for offset in range(3):
            total = 0
            for i in range(8):
                total += taps[i] * relative[offset + i]
            boundary.append((reference + ((total + 128) >> 8)) & 0xFFFF)

        rotations = []
        for first_half, weight in self.weights:
            if first_half:
                base, following = boundary[0], boundary[1]
            else:
                base, following = boundary[1], boundary[2]
            theta = ((base + ((wrap16(following - base) * weight + 128) >> 8)) & 0xFFFF) & 0xFFF
            index = ((theta + 8) >> 4) & 0xFF
            rotations.append((COSINE[index], SINE[index]))

        output = 0
        data = record.data
        for lane in range(self.lanes):
            cosine, sine = rotations[lane >> 3]
            word = (data >> (12 * lane)) & 0xFFF
            value_i = signed(word >> 6, 6)
            value_q = signed(word, 6)
            rotated_i = saturate((value_i * cosine + value_q * sine + 64) >> 7, -32, 31)
            rotated_q = saturate((value_q * cosine - value_i * sine + 64) >> 7, -32, 31)
            output |= (((rotated_i & 0x3F) << 6) | (rotated_q & 0x3F)) << (12 * lane)
        record.output = output

    # ONE CLOCK CYCLE
    def step(self, rst_n, in_valid, in_mark, in_sof, in_data):
        number = self.cycle
        in_ready = 1 if (rst_n and self.rst_q) else 0
        outputs = {
            "in_ready": in_ready,
            "out_valid": self.out_valid,
            "out_mark": self.out_mark,
            "out_sof": self.out_sof,
            "out_data": self.out_data,
        }

        # input slot
        if in_valid and in_ready:
            kind = "packet" if in_mark else "symbol"
            record = Slot(kind, 1 if in_sof else 0, in_data)
        else:
            record = Slot(None, 0, 0)
        self.slots.append(record)

        # smoother reads window, row and taps
        due = number - 13
        if due >= self.first_slot:
            current = self.slot(due)
            if current.kind == "symbol":
                self.derotate(due, current)

        # variance and row
        variance_next = None
        restart_next = False
        raised = 0
        setting = number - 12
        if setting >= self.first_slot:
            current = self.slot(setting)
            if current.restart:
                variance_next = 0
                restart_next = True
            elif current.block is not None:
                difference, step_total, block_log2 = current.block
                slope = saturate((64 * step_total) >> (block_log2 + 1), -32767, 32767)
                value = (difference >> (block_log2 + 1)) - ((3 * slope * slope) >> 8)
                if value > 65535:
                    raised |= FLAG_VARIANCE_CLAMPED
                variance_next = saturate(value, 0, 65535)

        # block counter and sums
        accumulating = number - 8
        accumulate = None
        if accumulating >= self.first_slot:
            current = self.slot(accumulating)
            if current.restart:
                accumulate = (0, 0, 0, 0)
            elif current.counted:
                block_log2 = self.block_log2()
                if self.block_count + 1 < (1 << block_log2):
                    accumulate = (self.block_count + 1, self.sum1 + current.s1, self.sum7 + current.s7,
                                  self.sum_steps + current.e)
                else:
                    current.block = ((self.sum7 + current.s7) - (self.sum1 + current.s1),
                                     self.sum_steps + current.e, block_log2)
                    accumulate = (0, 0, 0, 0)

        # pilots, commands and counters
        update = None
        entering = number - 1
        if entering >= self.first_slot:
            current = self.slot(entering)
            if current.kind == "symbol":
                self.pilot_beat(current)
                self.beat_count = (self.beat_count + 1) & COUNT_MASK
                if current.sof:
                    self.frame_count = (self.frame_count + 1) & COUNT_MASK
            elif current.kind == "packet":
                update, command_raised = self.command(current)
                raised |= command_raised
                self.packet_count = (self.packet_count + 1) & COUNT_MASK

        # output register
        leaving = number - (LATENCY - 1)
        if leaving >= self.first_slot:
            current = self.slots.popleft()
            self.first_slot += 1
            self.out_valid = 1 if current.kind else 0
            self.out_mark = 1 if current.kind == "packet" else 0
            self.out_sof = current.sof

            # The slot leaving in the last reset cycle is discarded, and out_data is not reset, so it keeps its value.
            if current.kind and self.rst_q:
                self.out_data = current.output
        else:
            self.out_valid = self.out_mark = self.out_sof = 0

        # end of cycle updates
        if accumulate is not None:
            self.block_count, self.sum1, self.sum7, self.sum_steps = accumulate
        if variance_next is not None:
            self.variance = variance_next
            thresholds = self.thresholds
            if restart_next:
                self.row_estimated = 0
            elif variance_next >= thresholds[2]:
                self.row_estimated = 3
            elif variance_next >= thresholds[1]:
                self.row_estimated = 2
            elif variance_next >= thresholds[0]:
                self.row_estimated = 1
            else:
                self.row_estimated = 0
        if update is not None:
            target = update[0]
            if target == "control":
                self.control = update[1]
            elif target == "seed":
                self.seed = update[1]
            elif target == "threshold":
                self.thresholds[update[1]] = update[2]
            elif target == "tap":
                self.taps[update[1]][update[2]] = update[3]
            elif target == "clear":
                self.flags &= ~update[1]
        self.flags |= raised

        # reset one cycle behind the port
        if not self.rst_q:
            self.reset_state()
            self.out_valid = self.out_mark = self.out_sof = 0
        self.rst_q = 1 if rst_n else 0
        self.cycle = number + 1
        return outputs


def run(lanes, cycles):
    block = CpeSlice(lanes)
    return [block.step(*inputs) for inputs in cycles]
