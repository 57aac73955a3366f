"""Gingham-EQ reference model"""

import math

# Tap positions, as the RTL's default
TAPS = 2

# Configuration opcodes
OP_WRITE_CONTROL = 0x01
OP_PRELOAD_TAPS = 0x02
OP_READ_TAPS = 0x10
OP_READ_OFFSET = 0x11
OP_READ_STATUS = 0x12

# Control register reset values
KP_RESET = 9
KI_RESET = 11
MU_RESET = 14

# Block states
FREE, CAPT, FULL, WALK = 0, 1, 2, 3

BLOCK_SYMBOLS = 1024
TAP_ONE = 512
LEVELS = (-96, -32, 32, 96)

COS_TABLE = [math.floor(511 * math.cos(2 * math.pi * i / 1024) + 0.5) for i in range(256)]
SIN_TABLE = [math.floor(511 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(256)]


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return [signed(word >> (8 * r), 8) for r in range(4)]


def pack_sample(rails):
    word = 0
    for r, value in enumerate(rails):
        word |= (value & 0xFF) << (8 * r)
    return word


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cos_sin(angle):
    quadrant = angle >> 8
    index = angle & 0xFF
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def angle_of(phase):
    return ((phase + (1 << 21)) & 0xFFFFFFFF) >> 22


def slice_level(y):
    if y < -64:
        return -96
    if y < 0:
        return -32
    if y < 64:
        return 32
    return 96


def detector_term(error_i, error_q, decision_i, decision_q):
    """Phase error of one polarization: inner decisions, and corners with a small radial error."""
    inner = abs(decision_i) == 32 and abs(decision_q) == 32
    corner = abs(decision_i) == 96 and abs(decision_q) == 96
    radial = (error_i if decision_i > 0 else -error_i) + (error_q if decision_q > 0 else -error_q)
    if inner or (corner and -32 <= radial < 32):
        return error_i * decision_q - error_q * decision_i
    return 0


def required_words(opcode, taps):
    return {
        OP_WRITE_CONTROL: 1,
        OP_PRELOAD_TAPS: 16 * taps,
        OP_READ_TAPS: 0,
        OP_READ_OFFSET: 0,
        OP_READ_STATUS: 0,
    }.get(opcode)


def response_words(opcode, taps):
    return {OP_READ_TAPS: 16 * taps, OP_READ_OFFSET: 2, OP_READ_STATUS: 3}[opcode]


def reset_taps(taps):
    bank = [[[0] * 4 for _ in range(4)] for _ in range(taps)]
    for o in range(4):
        bank[1][o][o] = 2 * TAP_ONE
    return bank


class GinghamEq:
    """One Gingham-EQ block; attributes are register values during the current cycle."""

    def __init__(self, taps=TAPS):
        if not 2 <= taps <= 4:
            raise ValueError("TAPS must lie in 2..4")
        self.taps = taps
        self.cycle = 0
        self.known = False

        # reset stages
        self.rst1_n = 1
        self.rst2_n = 1

        # input and alignment
        self.i0 = (0, 0)
        self.i1 = (0, 0)
        self.i2 = (0, 0)

        # carrier loop
        self.theta = 0
        self.freq = 0
        self.l1 = (0, 0)
        self.l2 = (0, 0, 0, 0)
        self.l3 = (0, [0] * 16)
        self.l4 = (0, [0] * 8)
        self.delay_line = [0] * 8
        self.l5 = (0, [0] * 4)
        self.l6 = (0, [0] * 4)
        self.l7 = (0, [0] * 4)
        self.l8 = (0, [0] * 4, [0] * 4)
        self.l9 = (0, 0)
        self.o1 = (0, [0] * 4)
        self.o2 = (0, [0] * 4)

        # taps
        self.active = reset_taps(taps)
        self.shadow = reset_taps(taps)
        self.staging = [0] * (16 * taps)

        # capture
        self.tags = [0, 0, 0, 0]
        self.cap_active = 0
        self.cap_blk = 0
        self.cap_n = 0
        self.err_n = 0
        self.err_hold = 0
        self.block_state = [FREE, FREE]
        self.sample_mem = [[[0] * BLOCK_SYMBOLS for _ in range(2)] for _ in range(2)]
        self.error_mem = [[0] * (BLOCK_SYMBOLS // 2) for _ in range(2)]
        self.write_queue = []

        # updater
        self.walk_active = 0
        self.walk_blk = 0
        self.walk_j = 0
        self.walk_mu = 0
        self.read_pins = None
        self.read_data = None
        self.read_reg = None
        self.products = None
        self.acc = [0] * 16
        self.done = None
        self.shadow_done = 0
        self.commit_pending = 0
        self.update_count = 0

        # configuration
        self.cfg_in_ready = 0
        self.rd_wait = 0
        self.port_header_next = 1
        self.port_opcode = 0
        self.in_word = (0, 0, 0)
        self.parse_header = 1
        self.parse_opcode = 0
        self.parse_index = 0
        self.parse_count = 0
        self.parse_words = 0
        self.parse_bad = 0
        self.freeze_taps = 0
        self.freeze_loop = 0
        self.kp = KP_RESET
        self.ki = KI_RESET
        self.mu = MU_RESET
        self.preload_go = 0
        self.reject_count = 0
        self.rsp_busy = 0
        self.rsp_opcode = 0
        self.rsp_index = 0
        self.rsp_count = 0
        self.rsp_word = 0
        self.snapshot = [0, 0, 0]
        self.cfg_out = (0, 0, 0)

    # ------------------------------------------------------------------ probes

    @property
    def commit_ready(self):
        return self.commit_pending

    @property
    def flush(self):
        return bool(self.freeze_taps or self.preload_go)

    @property
    def readback_busy(self):
        return bool(self.rsp_busy and self.rsp_opcode == OP_READ_TAPS)

    @property
    def commit_now(self):
        return bool(self.commit_pending and self.shadow_done and not self.cap_active
                    and not self.readback_busy and not self.flush)

    def control_word(self):
        return (self.freeze_taps | self.freeze_loop << 1 | self.kp << 8
                | self.ki << 16 | self.mu << 24)

    def status_word(self):
        return (self.reject_count << 16 | self.cap_active << 7 | self.walk_active << 6
                | self.commit_pending << 5 | self.freeze_taps << 4
                | self.block_state[1] << 2 | self.block_state[0])

    def active_tap(self, j):
        k, rest = divmod(j, 16)
        o, i = divmod(rest, 4)
        return self.active[k][o][i]

    def outputs(self):
        out_valid, out_y = self.o2
        cfg_valid, cfg_data, cfg_last = self.cfg_out
        return {
            "out_valid": out_valid,
            "out_data": pack_sample(out_y),
            "cfg_in_ready": self.cfg_in_ready,
            "cfg_out_valid": cfg_valid,
            "cfg_out_data": cfg_data,
            "cfg_out_last": cfg_last,
            "known": self.known,
        }

    # ------------------------------------------------------------------ edge

    def step(self, rst_n=1, in_valid=0, in_data=0, cfg_in_valid=0, cfg_in_data=0,
             cfg_in_last=0, cfg_out_ready=1):
        taps = self.taps
        unit_reset = not self.rst2_n
        port_reset = not self.rst1_n
        flush = self.flush

        # config port stage
        transfer = bool(cfg_in_valid and self.cfg_in_ready)
        if self.port_header_next:
            packet_opcode = (cfg_in_data >> 24) & 0xFF
        else:
            packet_opcode = self.port_opcode
        read_last = transfer and cfg_in_last and packet_opcode in (OP_READ_TAPS, OP_READ_OFFSET, OP_READ_STATUS)

        # response output stage
        cfg_valid, cfg_data, cfg_last = self.cfg_out
        response_done = bool(cfg_valid and cfg_out_ready and cfg_last)

        # parser
        execute = None
        reject = False
        word_valid, word, word_last = self.in_word
        next_parse = (self.parse_header, self.parse_opcode, self.parse_index,
                      self.parse_count, self.parse_words, self.parse_bad)
        staging_write = None
        control_write = None
        if word_valid:
            if self.parse_header:
                opcode = (word >> 24) & 0xFF
                index = (word >> 16) & 0xFF
                count = word & 0xFFFF
                need = required_words(opcode, taps)
                bad = need is None or count != need
                if word_last:
                    if not bad and need == 0:
                        execute = (opcode, index)
                    else:
                        reject = True
                else:
                    next_parse = (0, opcode, index, count, 0, int(bad))
            else:
                opcode = self.parse_opcode
                n = self.parse_words
                if opcode == OP_PRELOAD_TAPS and n < 16 * taps:
                    staging_write = (n, signed(word, 12))
                if word_last:
                    need = required_words(opcode, taps)
                    if not self.parse_bad and need == n + 1:
                        execute = (opcode, self.parse_index)
                        if opcode == OP_WRITE_CONTROL:
                            control_write = word
                    else:
                        reject = True
                    next_parse = (1, opcode, self.parse_index, self.parse_count, n + 1, self.parse_bad)
                else:
                    next_parse = (0, opcode, self.parse_index, self.parse_count, n + 1, self.parse_bad)
        read_reject = reject and word_valid and (
            (self.parse_header and ((word >> 24) & 0xFF) in (OP_READ_TAPS, OP_READ_OFFSET, OP_READ_STATUS))
            or (not self.parse_header and self.parse_opcode in (OP_READ_TAPS, OP_READ_OFFSET, OP_READ_STATUS)))

        # adaptation decisions
        any_free = FREE in self.block_state
        any_full = FULL in self.block_state
        capture_start = (not self.cap_active and not self.commit_pending and not self.freeze_taps
                         and not flush and any_free)
        l4_valid, l4_rails = self.l4
        sample_write = bool(self.cap_active and l4_valid and self.cap_n < BLOCK_SYMBOLS and not flush)
        l8_valid, l8_decision, l8_error = self.l8
        error_write = bool(l8_valid and self.tags[3] and not flush)
        issue = bool(self.walk_active and not flush
                     and not (self.walk_j == BLOCK_SYMBOLS - 1 and self.commit_pending))
        last_issue = issue and self.walk_j == BLOCK_SYMBOLS * taps - 1
        walk_start = bool((not self.walk_active or last_issue) and any_full and not flush)
        commit = self.commit_now

        # ---------------------------------------------------------- data path
        i0_valid, i0_data = self.i0
        i2_valid, i2_data = self.i2
        l9_valid, pd = self.l9
        freq_int = self.freq >> 10

        next_i0 = (int(bool(in_valid)) if self.rst1_n else 0, in_data & ((1 << 64) - 1))
        next_i1 = (0 if unit_reset else i0_valid, i0_data)
        next_i2 = (0 if unit_reset else self.i1[0], self.i1[1])

        # loop filter and phase accumulator
        apply = l9_valid and not self.freeze_loop
        theta = self.theta + (freq_int if i0_valid else 0) + ((pd << self.kp) if apply else 0)
        next_theta = theta & 0xFFFFFFFF
        if apply:
            next_freq = sat(self.freq + (pd << self.ki), 42)
        else:
            next_freq = self.freq
        if unit_reset:
            next_theta = 0
            next_freq = 0

        # angle
        phase_even = self.theta
        phase_odd = (self.theta + (freq_int >> 1)) & 0xFFFFFFFF
        next_l1 = (angle_of(phase_even), angle_of(phase_odd))

        # sine and cosine
        cos_even, sin_even = cos_sin(self.l1[0])
        cos_odd, sin_odd = cos_sin(self.l1[1])
        next_l2 = (cos_even, sin_even, cos_odd, sin_odd)

        # rotator products
        rails = unpack_sample(i2_data) + unpack_sample(i2_data >> 32)
        products = []
        for sample in range(2):
            c = self.l2[2 * sample]
            s = self.l2[2 * sample + 1]
            for pol in range(2):
                x_i = rails[4 * sample + 2 * pol]
                x_q = rails[4 * sample + 2 * pol + 1]
                products += [x_i * c, x_q * s, x_q * c, x_i * s]
        next_l3 = (0 if unit_reset else i2_valid, products)

        # derotated samples
        l3_valid, p = self.l3
        derotated = []
        for pair in range(4):
            p1, p2, p3, p4 = p[4 * pair:4 * pair + 4]
            derotated.append(sat((p1 + p2 + 256) >> 9, 8))
            derotated.append(sat((p3 - p4 + 256) >> 9, 8))
        next_l4 = (0 if unit_reset else l3_valid, derotated)

        # delay line
        if unit_reset:
            next_delay_line = [0] * 8
        elif l4_valid:
            next_delay_line = list(l4_rails)
        else:
            next_delay_line = self.delay_line

        # filter sums with the active taps
        vectors = [l4_rails[4:8], l4_rails[0:4], self.delay_line[4:8], self.delay_line[0:4]]
        sums = []
        for o in range(4):
            total = 0
            for k in range(taps):
                row = self.active[k][o]
                x = vectors[k]
                total += row[0] * x[0] + row[1] * x[1] + row[2] * x[2] + row[3] * x[3]
            sums.append(total)
        next_l5 = (0 if unit_reset else l4_valid, sums)
        next_l6 = (0 if unit_reset else self.l5[0], self.l5[1])
        next_l7 = (0 if unit_reset else self.l6[0], [sat((total + 256) >> 9, 8) for total in self.l6[1]])

        # slicer and error
        l7_valid, y = self.l7
        decision = [slice_level(value) for value in y]
        error = [decision[o] - y[o] for o in range(4)]
        next_l8 = (0 if unit_reset else l7_valid, decision, error)

        # phase detector
        d = l8_decision
        e = l8_error
        next_pd = detector_term(e[0], e[1], d[0], d[1]) + detector_term(e[2], e[3], d[2], d[3])
        next_l9 = (0 if unit_reset else l8_valid, next_pd)

        # output stage
        next_o1 = (0 if unit_reset else l7_valid, y)
        next_o2 = (self.o1[0] if self.rst1_n else 0, self.o1[1])

        # ---------------------------------------------------------- memories
        # reads at this edge see the array before this edge's writes
        next_read_data = None
        if self.read_pins is not None:
            pins = self.read_pins
            k, n, blk = pins["k"], pins["n"], pins["blk"]
            if pins["zero"]:
                sample = [0, 0, 0, 0]
            else:
                bank = 1 if k in (0, 2) else 0
                index = n if k in (0, 1) else n - 1
                sample = unpack_sample(self.sample_mem[blk][bank][index])
            error_word = self.error_mem[blk][n >> 1]
            err = unpack_sample(error_word >> (32 * (n & 1)))
            next_read_data = dict(pins, sample=sample, error=err)
        for kind, blk, address, value in self.write_queue:
            if kind == "sample":
                bank, index = address
                self.sample_mem[blk][bank][index] = value
            else:
                self.error_mem[blk][address] = value
        next_write_queue = []

        # ---------------------------------------------------------- capture
        next_tags = [0, 0, 0, 0] if (unit_reset or flush) else [int(sample_write)] + self.tags[:3]
        next_cap_active = self.cap_active
        next_cap_blk = self.cap_blk
        next_cap_n = self.cap_n
        next_err_n = self.err_n
        next_err_hold = self.err_hold
        next_blocks = list(self.block_state)
        if sample_write:
            n = self.cap_n
            next_write_queue.append(("sample", self.cap_blk, (0, n), pack_sample(l4_rails[0:4])))
            next_write_queue.append(("sample", self.cap_blk, (1, n), pack_sample(l4_rails[4:8])))
            next_cap_n = n + 1
        if error_write:
            if self.err_n & 1:
                word = pack_sample(l8_error) << 32 | self.err_hold
                next_write_queue.append(("error", self.cap_blk, self.err_n >> 1, word))
            else:
                next_err_hold = pack_sample(l8_error)
            next_err_n = self.err_n + 1
            if self.err_n == BLOCK_SYMBOLS - 1:
                next_blocks[self.cap_blk] = FULL
                next_cap_active = 0

        # ---------------------------------------------------------- updater
        next_walk_active = self.walk_active
        next_walk_blk = self.walk_blk
        next_walk_j = self.walk_j
        next_walk_mu = self.walk_mu
        next_commit_pending = self.commit_pending
        next_shadow_done = self.shadow_done
        next_read_pins = None
        if issue:
            j = self.walk_j
            k, n = divmod(j, BLOCK_SYMBOLS)
            next_read_pins = {
                "k": k, "n": n, "blk": self.walk_blk, "first": n == 0,
                "last": n == BLOCK_SYMBOLS - 1, "zero": k >= 2 and n == 0, "mu": self.walk_mu,
            }
            next_walk_j = j + 1
        if last_issue:
            next_blocks[self.walk_blk] = FREE
            next_walk_active = 0
            next_commit_pending = 1
        if walk_start:
            b = self.block_state.index(FULL)
            next_blocks[b] = WALK
            next_walk_active = 1
            next_walk_blk = b
            next_walk_j = 0
            next_walk_mu = self.mu
        if capture_start:
            b = self.block_state.index(FREE)
            next_blocks[b] = CAPT
            next_cap_active = 1
            next_cap_blk = b
            next_cap_n = 0
            next_err_n = 0

        # read register and products
        next_read_reg = next_read_data_reg = None
        if self.read_data is not None:
            next_read_reg = self.read_data
        next_products = None
        if self.read_reg is not None:
            r = self.read_reg
            prods = [r["error"][o] * r["sample"][i] for o in range(4) for i in range(4)]
            next_products = dict(r, prods=prods)
        del next_read_data_reg

        # accumulators and done
        next_acc = self.acc
        next_done = None
        if self.products is not None:
            pr = self.products
            if pr["first"]:
                next_acc = list(pr["prods"])
            else:
                next_acc = [signed(a + b, 26) for a, b in zip(self.acc, pr["prods"])]
            if pr["last"]:
                next_done = (pr["k"], pr["mu"])

        # shadow write
        next_shadow = self.shadow
        if self.done is not None and not flush:
            k, mu = self.done
            next_shadow = [list(map(list, bank)) for bank in self.shadow]
            for o in range(4):
                for i in range(4):
                    delta = rshift_round(self.acc[4 * o + i], mu)
                    next_shadow[k][o][i] = sat(self.active[k][o][i] + delta, 12)
            if k == taps - 1:
                next_shadow_done = 1

        # commit, preload and active taps
        next_active = self.active
        next_update_count = self.update_count
        if commit:
            next_active = [list(map(list, bank)) for bank in self.shadow]
            next_commit_pending = 0
            next_shadow_done = 0
            next_update_count = (self.update_count + 1) & 0xFFFFFFFF
        if self.preload_go:
            next_active = [[[self.staging[16 * k + 4 * o + i] for i in range(4)] for o in range(4)]
                           for k in range(taps)]

        # flush
        if flush:
            next_cap_active = 0
            next_blocks = [FREE, FREE]
            next_walk_active = 0
            next_commit_pending = 0
            next_shadow_done = 0
            next_read_pins = None
            next_read_data = None
            next_read_reg = None
            next_products = None
            next_done = None

        # ---------------------------------------------------------- configuration
        next_staging = self.staging
        if staging_write is not None:
            next_staging = list(self.staging)
            next_staging[staging_write[0]] = staging_write[1]

        next_freeze_taps, next_freeze_loop = self.freeze_taps, self.freeze_loop
        next_kp, next_ki, next_mu = self.kp, self.ki, self.mu
        if control_write is not None:
            next_freeze_taps = control_write & 1
            next_freeze_loop = (control_write >> 1) & 1
            next_kp = (control_write >> 8) & 0xF
            next_ki = (control_write >> 16) & 0x1F
            next_mu = (control_write >> 24) & 0x1F

        next_preload_go = int(execute is not None and execute[0] == OP_PRELOAD_TAPS)
        next_reject_count = (self.reject_count + 1) & 0xFFFF if reject else self.reject_count

        # response generator
        next_rsp = (self.rsp_busy, self.rsp_opcode, self.rsp_index, self.rsp_count, self.rsp_word)
        next_snapshot = self.snapshot
        next_cfg_out = (cfg_valid, cfg_data, cfg_last)
        if self.rsp_busy and self.rsp_word <= self.rsp_count and (not cfg_valid or cfg_out_ready):
            w = self.rsp_word
            if w == 0:
                data = self.rsp_opcode << 24 | self.rsp_index << 16 | self.rsp_count
            elif self.rsp_opcode == OP_READ_TAPS:
                data = self.active_tap(w - 1) & 0xFFFFFFFF
            else:
                data = self.snapshot[w - 1]
            next_cfg_out = (1, data, int(w == self.rsp_count))
            next_rsp = (1, self.rsp_opcode, self.rsp_index, self.rsp_count, w + 1)
        elif cfg_valid and cfg_out_ready:
            next_cfg_out = (0, cfg_data, cfg_last)
        if response_done:
            next_rsp = (0,) + next_rsp[1:]
        if execute is not None and execute[0] in (OP_READ_TAPS, OP_READ_OFFSET, OP_READ_STATUS):
            opcode, index = execute
            next_rsp = (1, opcode, index, response_words(opcode, taps), 0)
            if opcode == OP_READ_OFFSET:
                next_snapshot = [(self.freq >> 10) & 0xFFFFFFFF,
                                 (self.theta >> 16) << 16 | (self.freq & 0x3FF), 0]
            elif opcode == OP_READ_STATUS:
                next_snapshot = [self.update_count, self.status_word(), self.control_word()]

        next_rd_wait = int(read_last or (self.rd_wait and not (read_reject or response_done)))
        next_port_header = self.port_header_next
        next_port_opcode = self.port_opcode
        if transfer:
            if self.port_header_next:
                next_port_opcode = (cfg_in_data >> 24) & 0xFF
            next_port_header = int(bool(cfg_in_last))
        next_in_word = (int(transfer), cfg_in_data & 0xFFFFFFFF, int(bool(cfg_in_last)))

        # ---------------------------------------------------------- unit reset
        if unit_reset:
            next_active = reset_taps(taps)
            next_tags = [0, 0, 0, 0]
            next_cap_active = 0
            next_cap_blk = 0
            next_cap_n = 0
            next_err_n = 0
            next_blocks = [FREE, FREE]
            next_walk_active = 0
            next_walk_j = 0
            next_walk_blk = 0
            next_walk_mu = 0
            next_commit_pending = 0
            next_shadow_done = 0
            next_update_count = 0
            next_read_pins = None
            next_read_data = None
            next_read_reg = None
            next_products = None
            next_done = None
            next_write_queue = []
            next_rd_wait = 0
            next_port_header = 1
            next_port_opcode = 0
            next_in_word = (0, next_in_word[1], next_in_word[2])
            next_parse = (1, 0, 0, 0, 0, 0)
            next_freeze_taps, next_freeze_loop = 0, 0
            next_kp, next_ki, next_mu = KP_RESET, KI_RESET, MU_RESET
            next_preload_go = 0
            next_reject_count = 0
            next_rsp = (0, 0, 0, 0, 0)

        next_cfg_in_ready = int(bool(self.rst1_n) and not next_rd_wait)
        if port_reset:
            next_cfg_out = (0, next_cfg_out[1], next_cfg_out[2])

        # ---------------------------------------------------------- commit the edge
        if unit_reset:
            self.known = True
        self.rst2_n = self.rst1_n
        self.rst1_n = int(bool(rst_n))
        self.i0, self.i1, self.i2 = next_i0, next_i1, next_i2
        self.theta, self.freq = next_theta, next_freq
        self.l1, self.l2, self.l3, self.l4 = next_l1, next_l2, next_l3, next_l4
        self.delay_line = next_delay_line
        self.l5, self.l6, self.l7, self.l8, self.l9 = next_l5, next_l6, next_l7, next_l8, next_l9
        self.o1, self.o2 = next_o1, next_o2
        self.active, self.shadow, self.staging = next_active, next_shadow, next_staging
        self.tags = next_tags
        self.cap_active, self.cap_blk, self.cap_n = next_cap_active, next_cap_blk, next_cap_n
        self.err_n, self.err_hold = next_err_n, next_err_hold
        self.block_state = next_blocks
        self.write_queue = next_write_queue
        self.walk_active, self.walk_blk, self.walk_j, self.walk_mu = (
            next_walk_active, next_walk_blk, next_walk_j, next_walk_mu)
        self.read_pins, self.read_data, self.read_reg = next_read_pins, next_read_data, next_read_reg
        self.products, self.acc, self.done = next_products, next_acc, next_done
        self.shadow_done, self.commit_pending = next_shadow_done, next_commit_pending
        self.update_count = next_update_count
        self.cfg_in_ready, self.rd_wait = next_cfg_in_ready, next_rd_wait
        self.port_header_next, self.port_opcode = next_port_header, next_port_opcode
        self.in_word = next_in_word
        (self.parse_header, self.parse_opcode, self.parse_index, self.parse_count,
         self.parse_words, self.parse_bad) = next_parse
        self.freeze_taps, self.freeze_loop = next_freeze_taps, next_freeze_loop
        self.kp, self.ki, self.mu = next_kp, next_ki, next_mu
        self.preload_go, self.reject_count = next_preload_go, next_reject_count
        (self.rsp_busy, self.rsp_opcode, self.rsp_index, self.rsp_count, self.rsp_word) = next_rsp
        self.snapshot = next_snapshot
        self.cfg_out = next_cfg_out
        self.cycle += 1
        return self.outputs()
