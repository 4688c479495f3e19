"""Packet-level reference model of the kalsilite-lstm engine."""

import numpy as np

import lstm_numerics as num

HEADS = 4
ROWS = 64
STREAMS = 2

OP_PROJECTION = 0x01
OP_REG_WRITE = 0x02
OP_REG_READ = 0x03
OP_MEM_LOAD = 0x04
OP_MEM_READ = 0x05

EG_OUTPUT = 0x81
EG_REG_DATA = 0x83
EG_MEM_DATA = 0x85

REG_CONTROL = 0
REG_STATUS = 1
REG_ERROR = 2
REG_STEPS0 = 3
REG_STEPS1 = 4
REG_NORM_EPS = 5
REG_IDENT = 6

IDENT_VALUE = 0x4C530100
NORM_EPS_RESET = 0x3727C5AC

ERR_BUSY = 1
ERR_PROJ_DROPPED = 2
ERR_BAD_PACKET = 4

FP32_ZERO = 0x00000000
FP32_ONE = 0x3F800000
FP32_NEG_INF = 0xFF800000
FP32_2_POW_M6 = 0x3C800000

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
STATE_KNOWN = (1 << 96) - 1

# Header bits [54:49] (outputs) and [54:48] (responses) carry nothing the model defines
OUTPUT_HEADER_MASK = MASK64 & ~(0x3F << 49)
RESPONSE_HEADER_MASK = MASK64 & ~(0x7F << 48)


class ModelError(Exception):
    pass


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


class Memory:
    """Words with a mask of the bits whose value the model knows."""

    def __init__(self, depth, width):
        self.depth = depth
        self.width = width
        self.words = [0] * depth
        self.known = [0] * depth

    def write(self, address, value, known=None):
        full = (1 << self.width) - 1
        self.words[address % self.depth] = value & full
        self.known[address % self.depth] = full if known is None else known

    def forget(self):
        self.known = [0] * self.depth

    def read(self, address):
        address %= self.depth
        return self.words[address], self.known[address]

    def value(self, address, what):
        word, known = self.read(address)
        if known != (1 << self.width) - 1:
            raise ModelError(f"{what} word {address} used before it was loaded")
        return word


class Step:
    def __init__(self, stream, first, words):
        self.stream = stream
        self.first = first
        self.words = words


class Engine:
    def __init__(self):
        self.weights = [[Memory(256, 128) for gate in range(4)] for lane in range(HEADS)]
        self.scales = [Memory(128, 64) for lane in range(HEADS)]
        self.state = [Memory(256, 128) for bank in range(2)]
        self.projections = [Memory(256, 64) for buffer in range(4)]
        self.norm = [Memory(128, 64) for buffer in range(2)]
        self.outputs = [[], []]
        self.hidden_values = {}
        self.reset()

    # Core reset: registers cleared, memories kept
    def reset(self):
        self.run = 0
        self.error = 0
        self.steps = [0, 0]
        self.norm_eps = NORM_EPS_RESET
        self.pending = [[], []]
        self.hidden = [np.zeros((HEADS, ROWS), dtype=np.int64) for stream in range(STREAMS)]

    def core_reset(self, started=(0, 0), state_lost=()):
        """A reset after `started` of each stream's pending steps had started.

        Steps that started are modelled in full, so that the bench can compare the part of
        their output that left before the reset. State written by a step that was cut short
        is unknown afterwards."""
        for stream in range(STREAMS):
            for step in self.pending[stream][:started[stream]]:
                self.execute(step)
        for stream in state_lost:
            for head in range(HEADS):
                for row in range(ROWS):
                    self.state[head >> 1].known[self.state_address(stream, head, row)] = 0
        for buffer in self.norm:
            buffer.forget()
        self.reset()

    @property
    def stopped(self):
        # Ingress holds every packet behind a stop until the engine has drained, so a
        # packet decoded with run at 0 always finds the engine stopped.
        return not self.run

    # Steps
    def settle(self, unstarted=(0, 0)):
        """Run every pending step except the last `unstarted` of each stream."""
        for stream in range(STREAMS):
            keep = unstarted[stream]
            queue = self.pending[stream]
            start_now = queue[:len(queue) - keep]
            self.pending[stream] = queue[len(queue) - keep:]
            for step in start_now:
                self.execute(step)

    @staticmethod
    def state_address(stream, head, row):
        return (stream << 7) | ((head & 1) << 6) | row

    def preactivations(self, head, hidden):
        gates = []
        for gate in range(4):
            memory = self.weights[head][gate]
            matrix = np.zeros((ROWS, ROWS), dtype=np.int64)
            for row in range(ROWS):
                for part in range(4):
                    word = memory.value(4 * row + part, f"lane {head} weight {gate}")
                    for byte in range(16):
                        matrix[row, 16 * part + byte] = to_signed8(word >> (8 * byte))
            gates.append(matrix @ hidden)
        result = []
        for row in range(ROWS):
            scale_word = self.scales[head].value(2 * row, f"lane {head} scale")
            bias_word = self.scales[head].value(2 * row + 1, f"lane {head} bias")
            row_values = []
            for gate in range(4):
                accumulator = num.int_to_fp32(int(gates[gate][row]))
                scale = num.bf16_to_fp32((scale_word >> (16 * gate)) & 0xFFFF)
                bias = num.bf16_to_fp32((bias_word >> (16 * gate)) & 0xFFFF)
                row_values.append(num.add(num.mul(accumulator, scale), bias))
            result.append(row_values)
        return result

    @staticmethod
    def cell(pre, projection, first, c_prev, n_prev, m_prev):
        pre_i, pre_f, pre_z, pre_o = pre
        p_i, p_f, p_z, p_o = projection

        i = num.add(pre_i, p_i)
        if first:
            a = FP32_NEG_INF
            c_prev = FP32_ZERO
            n_prev = FP32_ZERO
        else:
            a = num.add(pre_f, num.add(p_f, m_prev))
        d = num.sub(a, i)
        a_wins = not is_nan(d) and not (d >> 31)
        m = a if a_wins else i
        e = num.exp_neg(d | 0x80000000)
        if a_wins:
            f_gate, i_gate = FP32_ONE, e
        else:
            f_gate, i_gate = e, FP32_ONE

        z = num.tanh(num.add(pre_z, p_z))
        o = num.sigmoid(num.add(pre_o, p_o))
        c = num.add(num.mul(f_gate, c_prev), num.mul(i_gate, z))
        n = num.add(num.mul(f_gate, n_prev), i_gate)
        h = num.mul(c, num.mul(o, num.recip(n)))
        return c, n, m, h

    def group_norm(self, values):
        s1 = FP32_ZERO
        s2 = FP32_ZERO
        for h in values:
            s1 = num.add(s1, h)
            s2 = num.add(s2, num.mul(h, h))
        mean = num.mul(s1, FP32_2_POW_M6)
        ex2 = num.mul(s2, FP32_2_POW_M6)
        variance = num.sub(ex2, num.mul(mean, mean))
        if (variance >> 31) and not is_nan(variance):
            variance = FP32_ZERO
        q = num.rsqrt(num.add(variance, self.norm_eps))
        return [num.fp32_to_bf16(num.mul(num.sub(h, mean), q)) for h in values]

    def execute(self, step):
        stream = step.stream
        hidden_in = np.zeros((HEADS, ROWS), dtype=np.int64) if step.first else self.hidden[stream]
        hidden_out = np.zeros((HEADS, ROWS), dtype=np.int64)
        outputs = []
        h_all = []
        for head in range(HEADS):
            pre = self.preactivations(head, hidden_in[head])
            bank = self.state[head >> 1]
            h_head = []
            for row in range(ROWS):
                word = step.words[(head << 6) | row]
                projection = [num.bf16_to_fp32((word >> (16 * gate)) & 0xFFFF) for gate in range(4)]
                address = self.state_address(stream, head, row)
                if step.first:
                    c_prev = n_prev = m_prev = FP32_ZERO
                else:
                    state, known = bank.read(address)
                    if known & STATE_KNOWN != STATE_KNOWN:
                        raise ModelError(f"stream {stream} head {head} row {row}: state unknown on a later step")
                    c_prev = state & 0xFFFFFFFF
                    n_prev = (state >> 32) & 0xFFFFFFFF
                    m_prev = (state >> 64) & 0xFFFFFFFF
                c, n, m, h = self.cell(pre[row], projection, step.first, c_prev, n_prev, m_prev)
                bank.write(address, c | (n << 32) | (m << 64), STATE_KNOWN)
                hidden_out[head, row] = num.hq(h)
                h_head.append(h)
            h_all.append(h_head)
            outputs.extend(self.group_norm(h_head))
        self.hidden[stream] = hidden_out
        self.hidden_values.setdefault(stream, []).append(h_all)
        for buffer in self.norm:
            buffer.forget()

        number = self.steps[stream]
        self.steps[stream] += 1
        header = (EG_OUTPUT << 56) | (stream << 48) | ((number & 0xFFFF) << 32)
        packet = [(header, OUTPUT_HEADER_MASK)]
        for beat in range(64):
            value = 0
            for lane in range(4):
                value |= outputs[4 * beat + lane] << (16 * lane)
            packet.append((value, MASK64))
        self.outputs[stream].append(packet)

    # Ingress
    def ingress(self, beats, unstarted=(0, 0)):
        """Decode one ingress packet (a list of 128-bit beats, the last one carrying
        ingress_last) and return its egress response packets.

        `unstarted` only matters for a write that stops the engine: it gives, for each
        stream, how many of its pending steps had not started when the stop was decoded."""
        header = beats[0]
        opcode = (header >> 120) & 0xFF
        target = (header >> 112) & 0xFF
        address = (header >> 104) & 0xFF
        tag = (header >> 96) & 0xFF
        count = (header >> 88) & 0xFF
        data = header & 0xFFFFFFFF
        payload = beats[1:]

        if opcode == OP_PROJECTION:
            return self.projection(target, payload)
        if opcode == OP_REG_WRITE:
            if payload:
                self.error |= ERR_BAD_PACKET
            self.register_write(address, data, unstarted)
            return []
        if opcode == OP_REG_READ:
            if payload:
                self.error |= ERR_BAD_PACKET
            return [self.register_read(address, tag)]
        if opcode == OP_MEM_LOAD:
            self.memory_load(target, address, count, payload)
            return []
        if opcode == OP_MEM_READ:
            if payload:
                self.error |= ERR_BAD_PACKET
            return [self.memory_read(target, address, tag, count)]
        self.error |= ERR_BAD_PACKET
        return []

    def projection(self, target, payload):
        stream = target & 1
        first = (target >> 1) & 1
        if len(payload) < 128:
            raise ModelError("a short projection packet leaves its buffer partly unknown")
        if len(payload) > 128:
            self.error |= ERR_BAD_PACKET
            payload = payload[:128]
        if self.stopped and len(self.pending[stream]) >= 2:
            self.error |= ERR_PROJ_DROPPED
            return []
        words = []
        for beat in payload:
            words.append(beat & MASK64)
            words.append((beat >> 64) & MASK64)
        self.pending[stream].append(Step(stream, first, words))
        for buffer in (2 + 2 * stream, 3 + 2 * stream):
            self.projections[buffer - 2].forget()
        return []

    def register_write(self, address, value, unstarted):
        if address > REG_IDENT:
            self.error |= ERR_BAD_PACKET
        elif address == REG_CONTROL:
            run = value & 1
            if self.run and not run:
                self.settle(unstarted)
            self.run = run
        elif address == REG_ERROR:
            self.error &= ~value & 0x7
        elif address == REG_NORM_EPS:
            if self.stopped:
                self.norm_eps = value & 0xFFFFFFFF
            else:
                self.error |= ERR_BUSY

    def register_read(self, address, tag):
        header = (EG_REG_DATA << 56) | (tag << 40) | (address << 32)
        if address > REG_IDENT:
            self.error |= ERR_BAD_PACKET
            return [(header | (1 << 55), RESPONSE_HEADER_MASK)]
        mask = MASK64
        if address == REG_CONTROL:
            value = self.run
        elif address == REG_STATUS:
            value = self.run | ((not self.run) << 1)
            value |= len(self.pending[0]) << 2 | len(self.pending[1]) << 4
            if self.run:
                mask &= ~0x3C
        elif address == REG_ERROR:
            value = self.error
        elif address in (REG_STEPS0, REG_STEPS1):
            value = self.steps[address - REG_STEPS0]
            if self.run:
                mask = MASK64 & ~0xFFFFFFFF
        elif address == REG_NORM_EPS:
            value = self.norm_eps
        else:
            value = IDENT_VALUE
        return [(header, RESPONSE_HEADER_MASK), (value, mask)]

    def memory(self, target):
        unit = (target >> 7) & 1
        lane = (target >> 5) & 3
        number = target & 7
        if unit == 0:
            if number > 4:
                return None
            return self.scales[lane] if number == 4 else self.weights[lane][number]
        if number < 2:
            return self.state[number]
        if number < 6:
            return self.projections[number - 2]
        return self.norm[number - 6]

    def memory_load(self, target, first, count, payload):
        memory = self.memory(target)
        if memory is None:
            self.error |= ERR_BAD_PACKET
            return
        if len(payload) != count + 1:
            self.error |= ERR_BAD_PACKET
        if not self.stopped:
            self.error |= ERR_BUSY
            return
        if memory in self.projections:
            stream = self.projections.index(memory) >> 1
            if self.pending[stream]:
                raise ModelError("projection buffer loaded while a packet of its stream is pending")
        for index, beat in enumerate(payload[:count + 1]):
            memory.write(first + index, beat)

    def memory_read(self, target, first, tag, count):
        header = (EG_MEM_DATA << 56) | (tag << 40) | (first << 32)
        memory = self.memory(target)
        if memory is None:
            self.error |= ERR_BAD_PACKET
            return [(header | (1 << 55), RESPONSE_HEADER_MASK)]
        if not self.stopped:
            self.error |= ERR_BUSY
            return [(header | (1 << 55), RESPONSE_HEADER_MASK)]
        packet = [(header, RESPONSE_HEADER_MASK)]
        for index in range(count + 1):
            word, known = memory.read(first + index)
            if memory in self.state:
                known &= STATE_KNOWN
            packet.append((word & MASK64, known & MASK64))
            packet.append(((word >> 64) & MASK64, (known >> 64) & MASK64 if memory.width > 64 else MASK64))
        return packet
