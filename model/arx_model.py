import heapq
from dataclasses import dataclass, field

import numpy as np

# CONSTANTS
CHIP_ID = 0xDC0A0001
ELEMENTS = 16
USERS = 8
FINGERS = 16
TAPS = FINGERS * ELEMENTS
CHIPS = 31
SYMBOL_SAMPLES = 62
HISTORY_DEPTH = 512
FRAME_CYCLES = 96
SPREAD_LIMIT = 400
DELAY_LIMIT = 447
SKIP_AGE = 505
DECIMATOR_TAPS = (1, 2, 3, 4, 3, 2, 1)

ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_EN = 0x03
MU = 0x04
DELTA = 0x05
DEC_AMP = 0x06
LOOP_GAIN = 0x07
DOPPLER = 0x08
RX_DROPS = 0x09
SKIPS = 0x0A
BUSY_CYCLES = 0x0B
JOBS = 0x0C
LOOP_MAX = 0x0D
USER_BASE = 0x10
CODE_BASE = 0x18
DELAY_BASE = 0x80

STATUS_CFG_REJECT = 1 << 0
STATUS_SYMBOL_SKIP = 1 << 3

OP_WRITE = 0x1
OP_READ = 0x2
OP_RESET = 0x3


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(x, -top - 1, top) if isinstance(x, np.ndarray) else max(-top - 1, min(top, x))


def sat16(x):
    return sat(x, 16)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# DEMODULATION AND DECIMATION
def mix(x):
    """fs/4 mixer on samples x[n, element]; returns (I, Q) as int64."""
    x = np.asarray(x, dtype=np.int64)
    phase = np.arange(x.shape[0]) % 4
    column = phase[:, None] if x.ndim == 2 else phase
    u_i = np.where(column == 0, x, np.where(column == 2, -x, 0))
    u_q = np.where(column == 1, -x, np.where(column == 3, x, 0))
    return u_i, u_q


def decimate(x):
    """v[m] for every complete group of four samples; arrays [m, element]."""
    u_i, u_q = mix(x)
    frames = (u_i.shape[0] // 4) * 4
    count = frames // 4
    result = []
    for u in (u_i, u_q):
        padded = np.concatenate([np.zeros((3,) + u.shape[1:], dtype=np.int64), u[:frames]])
        acc = np.zeros((count,) + u.shape[1:], dtype=np.int64)
        for k, tap in enumerate(DECIMATOR_TAPS):
            # u[4m + 3 - k] sits at padded index 4m + 6 - k
            acc += tap * padded[6 - k: 6 - k + 4 * count: 4]
        result.append(sat16(acc >> 4))
    return result[0], result[1]


# RESAMPLING AND CARRIER ROTATION
def farrow(x0, x1, x2, x3, f):
    d1 = x2 - x0
    d2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
    d3 = -x0 + 3 * x1 - 3 * x2 + x3
    t3 = (d3 * f) >> 12
    t2 = ((d2 + t3) * f) >> 12
    t1 = ((d1 + t2) * f) >> 13
    return sat16(x1 + t1)


ROTATION_COS = np.array([int(round(32767 * np.cos(2 * np.pi * a / 256))) for a in range(256)], dtype=np.int64)
ROTATION_SIN = np.array([int(round(32767 * np.sin(2 * np.pi * a / 256))) for a in range(256)], dtype=np.int64)


def rotate(r_i, r_q, mu):
    a = mu >> 12
    c = ROTATION_COS[a]
    s = ROTATION_SIN[a]
    h_i = sat16((r_i * c - r_q * s) >> 15)
    h_q = sat16((r_i * s + r_q * c) >> 15)
    return h_i, h_q


def resample_set(v_i, v_q, i, mu, rotate_en):
    """One output set from v[i-1..i+2]; v of negative index is 0."""
    rows = []
    for index in range(i - 1, i + 3):
        if 0 <= index < v_i.shape[0]:
            rows.append((v_i[index], v_q[index]))
        else:
            rows.append((np.zeros(ELEMENTS, dtype=np.int64), np.zeros(ELEMENTS, dtype=np.int64)))
    f = mu >> 8
    r_i = farrow(rows[0][0], rows[1][0], rows[2][0], rows[3][0], f)
    r_q = farrow(rows[0][1], rows[1][1], rows[2][1], rows[3][1], f)
    if rotate_en:
        return rotate(r_i, r_q, mu)
    return r_i, r_q


# SPREADING CODES
def m_sequence(terms, length=CHIPS):
    """Sequence of x^5 + sum of x^k for k in terms, from the state 00001."""
    bits = [0, 0, 0, 0, 1]
    while len(bits) < length:
        n = len(bits) - 5
        bits.append(sum(bits[n + k] for k in terms) & 1)
    return np.array(bits[:length], dtype=np.int64)


PREFERRED_A = (2, 0)          # x^5 + x^2 + 1
PREFERRED_B = (4, 3, 2, 0)    # x^5 + x^4 + x^3 + x^2 + 1


def gold_code(member):
    """Member k of the Gold family, a xor (b shifted by k), k = 0 to 30."""
    a = m_sequence(PREFERRED_A)
    b = m_sequence(PREFERRED_B)
    return a ^ np.roll(b, -member)


def code_word(bits):
    return int(sum(int(bit) << c for c, bit in enumerate(bits)))


def code_signs(word):
    return np.array([-1 if (word >> c) & 1 else 1 for c in range(CHIPS)], dtype=np.int64)


# DESPREADING
def despread(hist_i, hist_q, b, delays, word):
    """z values of one user-symbol, index j = 16 f + e."""
    signs = code_signs(word)
    index = b + np.asarray(delays, dtype=np.int64)[:, None] + 2 * np.arange(CHIPS)[None, :]
    acc_i = np.einsum('c,fce->fe', signs, hist_i[index])
    acc_q = np.einsum('c,fce->fe', signs, hist_q[index])
    return (acc_i >> 5).reshape(TAPS), (acc_q >> 5).reshape(TAPS)


# COMBINING
@dataclass
class CombineResult:
    y_i: int
    y_q: int
    bits: int
    w_i: np.ndarray
    w_q: np.ndarray
    energy_early: int
    energy_late: int
    step: int


def combine(w_i, w_q, z_i, z_q, training, amplitude, mu_word, delta_word):
    yacc_i = int(np.sum(w_i * z_i - w_q * z_q))
    yacc_q = int(np.sum(w_i * z_q + w_q * z_i))
    y_i = sat16(yacc_i >> 14)
    y_q = sat16(yacc_q >> 14)
    power = int(np.sum(z_i * z_i + z_q * z_q))

    d_i = -amplitude if y_i < 0 else amplitude
    d_q = -amplitude if y_q < 0 else amplitude
    bits = (2 if y_i < 0 else 0) | (1 if y_q < 0 else 0)
    ref_i, ref_q = (amplitude, amplitude) if training else (d_i, d_q)
    e_i = ref_i - y_i
    e_q = ref_q - y_q

    denominator = power + (delta_word << 16)
    step = min((mu_word << 24) // denominator, (1 << 24) - 1)
    g_i = sat16((step * e_i) >> 18)
    g_q = sat16((step * e_q) >> 18)

    dw_i = (g_i * z_i + g_q * z_q) >> 8
    dw_q = (g_q * z_i - g_i * z_q) >> 8
    new_i = sat16(w_i + dw_i)
    new_q = sat16(w_q + dw_q)
    energy = new_i * new_i + new_q * new_q
    return CombineResult(y_i, y_q, bits, new_i, new_q,
                         int(np.sum(energy[:TAPS // 2])), int(np.sum(energy[TAPS // 2:])), step)


LOOP_FRACTION = 16                 # fractional bits of the loop integrator


def rate_word(value):
    """Rounds a loop value with LOOP_FRACTION fractional bits to the 16-bit rate word."""
    return sat((value + (1 << (LOOP_FRACTION - 1))) >> LOOP_FRACTION, 16)


def doppler_update(integ, energy_early, energy_late, kp, ki):
    err = (energy_late - energy_early) >> 16
    integ = sat(integ + ((err << LOOP_FRACTION) >> ki), 16 + LOOP_FRACTION)
    return integ, rate_word(integ + ((err << LOOP_FRACTION) >> kp))


def decision_packet(user, skipped, training, bits, count, y_i, y_q):
    return ((user & 7) << 44 | int(skipped) << 43 | int(training) << 42 | (bits & 3) << 40
            | (count & 0xFF) << 32 | (y_i & 0xFFFF) << 16 | (y_q & 0xFFFF))


def split_packet(packet):
    return {
        'user': (packet >> 44) & 7,
        'skipped': (packet >> 43) & 1,
        'training': (packet >> 42) & 1,
        'bits': (packet >> 40) & 3,
        'count': (packet >> 32) & 0xFF,
        'y_i': to_signed(packet >> 16, 16),
        'y_q': to_signed(packet, 16),
    }


# REGISTER FILE
class Registers:
    def __init__(self):
        self.ctrl = 0
        self.status = 0
        self.irq_en = 0
        self.mu = 0x1000
        self.delta = 0x0100
        self.dec_amp = 0x1000
        self.loop_gain = 0x0C08
        self.user = [0] * USERS
        self.code = [0] * USERS
        self.delay = [[0] * FINGERS for _ in range(USERS)]

    @property
    def run(self):
        return self.ctrl & 1

    @property
    def loop_en(self):
        return (self.ctrl >> 1) & 1

    @property
    def rotate_en(self):
        return (self.ctrl >> 2) & 1

    @property
    def kp(self):
        return self.loop_gain & 0x1F

    @property
    def ki(self):
        return (self.loop_gain >> 8) & 0x1F

    def enabled(self, u):
        return self.user[u] & 1

    def phase(self, u):
        return (self.user[u] >> 1) & 0x3F

    def train(self, u):
        return (self.user[u] >> 8) & 0xFF

    def delay_accepted(self, u, f, value):
        if value > DELAY_LIMIT:
            return False
        trial = list(self.delay[u])
        trial[f] = value
        return max(trial) - min(trial) <= SPREAD_LIMIT


# TIMING ASSUMPTIONS
DESPREAD_LANES = 4
JOB_CYCLES = FINGERS * (ELEMENTS // DESPREAD_LANES) * CHIPS


@dataclass
class Timing:
    """Latencies in core cycles. The bit-exact outcome must not depend on them."""
    history: int = 120             # end of frame 4m + 3 to the first set of v[m] in the history
    second_set: int = 40           # extra delay of a second set from one arrival
    scan: int = 60                 # readiness condition to the readiness seen by admission
    job_gap: int = 4               # end of a job to the next admission
    admission_gap: int = 2         # skipped admission to the next admission
    combiner_loop: int = 366       # last despread value to last weight write
    skip_delay: int = 8            # admission of a skipped job to its packet
    skip_in_order: bool = True     # skip packet waits for earlier combiner work
    packet_shift: int = 0          # added to every register write's effect time


CORE_PERIOD_NS = 8.51
RX_PERIOD_NS = 40.0


def packet_times(packets, timing, after_reset=False):
    """Effect time of every packet as the testbench sends it: after F CNV rises
    and one idle host_rx_clk cycle after the previous packet, 11 nibbles long,
    then a few cycles of crossing into the core."""
    rx = RX_PERIOD_NS / CORE_PERIOD_NS
    link_free = 0.0
    first_write_pending = after_reset
    times = []
    for frame, opcode, address, data in packets:
        edge = 0.0 if frame == 0 else FRAME_CYCLES * (frame - 1) + 2
        start = max(edge, link_free) + rx
        end = start + 11 * rx
        times.append(int(end + 2 * rx + 4) + timing.packet_shift)
        link_free = end + rx
        if first_write_pending and opcode == OP_WRITE:
            link_free += 13 * rx
            first_write_pending = False
        if opcode == OP_RESET:
            first_write_pending = True
    return times


# CORE DOMAIN
@dataclass
class Job:
    user: int
    symbol: int
    b: int
    delays: list
    code: int
    training: bool
    skip: bool
    admitted: int
    written_at_admission: int
    slot: int = 0
    end: int = 0
    written_at_end: int = 0

    @property
    def age_at_admission(self):
        return self.written_at_admission - (self.b + min(self.delays))


@dataclass
class UserState:
    s0: int = 0
    next_symbol: int = 0
    ready_sample: object = None    # write index with which the next symbol became ready
    seen_at: int = 0
    admit_ok: bool = True
    pending_clear: bool = False
    w_i: np.ndarray = field(default_factory=lambda: np.zeros(TAPS, dtype=np.int64))
    w_q: np.ndarray = field(default_factory=lambda: np.zeros(TAPS, dtype=np.int64))


class Core:
    """Event model of the core domain from the end of one core reset."""

    def __init__(self, adc, packets, timing=None, end_frame=None, after_reset=False):
        self.timing = timing or Timing()
        self.after_reset = after_reset
        adc = np.asarray(adc, dtype=np.int64)
        self.end_frame = end_frame if end_frame is not None else adc.shape[0] + 64
        frames = max(self.end_frame, adc.shape[0]) + 8
        frames += (-frames) % 4
        padded = np.zeros((frames, ELEMENTS), dtype=np.int64)
        padded[:adc.shape[0]] = adc
        self.v_i, self.v_q = decimate(padded)
        self.packets = list(packets)

        self.regs = Registers()
        self.position = 1 << 20
        self.integ = 0
        self.dop = 0
        self.skips = 0
        self.busy_cycles = 0
        self.jobs = 0
        self.loop_max = 0

        capacity = self.v_i.shape[0] * 2 + 8
        self.hist_i = np.zeros((capacity, ELEMENTS), dtype=np.int64)
        self.hist_q = np.zeros((capacity, ELEMENTS), dtype=np.int64)
        self.produced = 0
        self.written = 0
        self.positions = []

        self.users = [UserState() for _ in range(USERS)]
        self.despreader_busy = False
        self.despreader_free = 0
        self.combiner_free = 0
        self.slot = 0
        self.finished_jobs = []
        self.decisions = []
        self.rejected_writes = []
        self.read_data = []
        self.events = []
        self.order = 0
        self.now = 0

    # EVENT QUEUE
    def schedule(self, time, kind, payload=None):
        heapq.heappush(self.events, (time, self.order, kind, payload))
        self.order += 1

    def run(self, until=None):
        timing = self.timing
        end = until if until is not None else self.end_frame * FRAME_CYCLES
        for m in range(self.v_i.shape[0]):
            self.schedule(FRAME_CYCLES * (4 * m + 4) + timing.history, 'resample', m)
        for (packet, time) in zip(self.packets, packet_times(self.packets, timing, self.after_reset)):
            self.schedule(time, 'packet', packet)
        while self.events and self.events[0][0] <= end:
            time, _, kind, payload = heapq.heappop(self.events)
            self.now = time
            getattr(self, 'on_' + kind)(payload)
        return self

    # RESAMPLER
    def on_resample(self, m):
        delay = 0
        while (self.position >> 20) == m - 2:
            i = self.position >> 20
            mu = self.position & 0xFFFFF
            k = self.produced
            h_i, h_q = resample_set(self.v_i, self.v_q, i, mu, self.regs.rotate_en)
            self.hist_i[k] = h_i
            self.hist_q[k] = h_q
            self.produced += 1
            self.positions.append((i, mu))
            self.position += (1 << 20) + self.dop
            self.schedule(self.now + delay, 'history', k)
            delay += self.timing.second_set

    def on_history(self, k):
        self.written = k + 1
        self.update_readiness()

    # REGISTER WRITES
    def on_packet(self, packet):
        frame, opcode, address, data = packet
        if opcode == OP_WRITE:
            self.write(address, data)
        elif opcode == OP_READ:
            self.read_data.append((address, self.read(address)))

    def write(self, address, data):
        regs = self.regs
        data &= 0xFFFFFFFF
        if address == CTRL:
            if data & 1 and not regs.run:
                self.busy_cycles = 0
                self.jobs = 0
                self.loop_max = 0
            regs.ctrl = data & 7
            if not regs.loop_en:
                self.dop = rate_word(self.integ)
        elif address == STATUS:
            regs.status &= ~data & 0x1F
        elif address == IRQ_EN:
            regs.irq_en = data & 0x1F
        elif address == MU:
            regs.mu = data & 0xFFFF
        elif address == DELTA:
            regs.delta = (data & 0xFFFF) or 1
        elif address == DEC_AMP:
            regs.dec_amp = data & 0x7FFF
        elif address == LOOP_GAIN:
            regs.loop_gain = data & 0x1F1F
        elif address == DOPPLER:
            self.dop = to_signed(data, 16)
            self.integ = self.dop << LOOP_FRACTION
        elif USER_BASE <= address < USER_BASE + USERS:
            u = address - USER_BASE
            was_enabled = regs.enabled(u)
            regs.user[u] = data & 0xFF7F
            if regs.enabled(u) and not was_enabled:
                self.enable_user(u)
        elif CODE_BASE <= address < CODE_BASE + USERS:
            regs.code[address - CODE_BASE] = data & 0x7FFFFFFF
        elif DELAY_BASE <= address:
            u, f = divmod(address - DELAY_BASE, FINGERS)
            value = data & 0x1FF
            if regs.delay_accepted(u, f, value):
                regs.delay[u][f] = value
            else:
                regs.status |= STATUS_CFG_REJECT
                self.rejected_writes.append((self.now, u, f, value))
        self.update_readiness()
        self.try_admit()

    def read(self, address):
        regs = self.regs
        if address == ID:
            return CHIP_ID
        if address == CTRL:
            return regs.ctrl
        if address == STATUS:
            return regs.status
        if address == IRQ_EN:
            return regs.irq_en
        if address == MU:
            return regs.mu
        if address == DELTA:
            return regs.delta
        if address == DEC_AMP:
            return regs.dec_amp
        if address == LOOP_GAIN:
            return regs.loop_gain
        if address == DOPPLER:
            return self.dop & 0xFFFF
        if address == SKIPS:
            return self.skips
        if address == BUSY_CYCLES:
            return self.busy_cycles
        if address == JOBS:
            return self.jobs
        if address == LOOP_MAX:
            return self.loop_max
        if USER_BASE <= address < USER_BASE + USERS:
            return regs.user[address - USER_BASE]
        if CODE_BASE <= address < CODE_BASE + USERS:
            return regs.code[address - CODE_BASE]
        if DELAY_BASE <= address:
            u, f = divmod(address - DELAY_BASE, FINGERS)
            return regs.delay[u][f]
        return 0

    def enable_user(self, u):
        state = self.users[u]
        phase = self.regs.phase(u)
        state.s0 = max(0, -((phase - self.written) // SYMBOL_SAMPLES))
        state.next_symbol = 0
        state.ready_sample = None
        if state.admit_ok:
            state.w_i[:] = 0
            state.w_q[:] = 0
        else:
            state.pending_clear = True

    # READINESS
    def symbol_start(self, u, s):
        return SYMBOL_SAMPLES * self.users[u].s0 + self.regs.phase(u) + SYMBOL_SAMPLES * s

    def update_readiness(self):
        """Stamps each user's next symbol with the write index at which it became ready;
        admission sees the stamp one scan later."""
        for u, state in enumerate(self.users):
            b = self.symbol_start(u, state.next_symbol)
            if self.regs.enabled(u) and b + max(self.regs.delay[u]) + 60 < self.written:
                if state.ready_sample is None:
                    state.ready_sample = self.written
                    state.seen_at = self.now + self.timing.scan
                    self.schedule(state.seen_at, 'scan')
            else:
                state.ready_sample = None

    def on_scan(self, _):
        self.try_admit()

    # ADMISSION
    def try_admit(self):
        if not self.regs.run or self.despreader_busy or self.now < self.despreader_free:
            return
        candidates = [(state.ready_sample, u) for u, state in enumerate(self.users)
                      if state.ready_sample is not None and state.seen_at <= self.now
                      and state.admit_ok and not state.pending_clear]
        if candidates:
            self.admit(min(candidates)[1])

    def admit(self, u):
        regs = self.regs
        state = self.users[u]
        s = state.next_symbol
        delays = list(regs.delay[u])
        b = self.symbol_start(u, s)
        skip = self.written - (b + min(delays)) > SKIP_AGE
        job = Job(u, s, b, delays, regs.code[u], s < regs.train(u), skip, self.now, self.written)
        state.admit_ok = False
        state.next_symbol += 1
        state.ready_sample = None
        if skip:
            self.skips = min(self.skips + 1, 0xFFFF)
            regs.status |= STATUS_SYMBOL_SKIP
            ready = self.now + self.timing.skip_delay
            if self.timing.skip_in_order:
                ready = max(ready, self.combiner_free)
            self.schedule(ready, 'skipped', job)
            self.despreader_free = self.now + self.timing.admission_gap
            self.schedule(self.despreader_free, 'scan')
        else:
            job.slot = self.slot
            self.slot = (self.slot + 1) % 4
            job.end = self.now + JOB_CYCLES
            self.despreader_busy = True
            self.schedule(job.end, 'despread', job)
        self.update_readiness()

    # DESPREADER
    def on_despread(self, job):
        job.written_at_end = self.written
        if self.written - (job.b + min(job.delays)) > HISTORY_DEPTH:
            raise RuntimeError(f'user {job.user} symbol {job.symbol}: history overwritten before its last read')
        job.z = despread(self.hist_i, self.hist_q, job.b, job.delays, job.code)
        self.busy_cycles = min(self.busy_cycles + JOB_CYCLES, 0xFFFFFFFF)
        self.despreader_busy = False
        self.despreader_free = self.now + self.timing.job_gap
        self.schedule(self.despreader_free, 'scan')
        done = max(self.now + self.timing.combiner_loop, self.combiner_free)
        self.combiner_free = done
        self.schedule(done, 'combined', job)

    # COMBINER
    def on_combined(self, job):
        regs = self.regs
        state = self.users[job.user]
        z_i, z_q = job.z
        result = combine(state.w_i, state.w_q, z_i, z_q, job.training,
                         regs.dec_amp, regs.mu, regs.delta)
        state.w_i = result.w_i
        state.w_q = result.w_q
        job.result = result
        self.jobs = min(self.jobs + 1, 0xFFFFFFFF)
        self.loop_max = max(self.loop_max, min(self.timing.combiner_loop, 0xFFFF))
        if regs.loop_en:
            self.integ, self.dop = doppler_update(self.integ, result.energy_early, result.energy_late,
                                                  regs.kp, regs.ki)
        packet = decision_packet(job.user, 0, job.training, result.bits, job.symbol, result.y_i, result.y_q)
        self.finish(job, packet)

    def on_skipped(self, job):
        packet = decision_packet(job.user, 1, job.training, 0, job.symbol, 0, 0)
        self.finish(job, packet)

    def finish(self, job, packet):
        state = self.users[job.user]
        self.decisions.append((self.now, packet))
        self.finished_jobs.append(job)
        state.admit_ok = True
        if state.pending_clear:
            state.w_i[:] = 0
            state.w_q[:] = 0
            state.pending_clear = False
        self.update_readiness()
        self.try_admit()


def write_index_after_frame(frame, dop=0):
    """Number of output sets once every v[m] with 4m + 3 <= frame has arrived."""
    position = 1 << 20
    count = 0
    for m in range((frame - 3) // 4 + 1):
        while (position >> 20) == m - 2:
            count += 1
            position += (1 << 20) + dop
    return count
