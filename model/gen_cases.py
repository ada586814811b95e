import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arx_model as arx  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
ROLLOFF = 0.5
PULSE_SPAN = 4                 # chips either side of a pulse
CHIP_INPUT_SAMPLES = 8
PATH_DECAY = 30.0              # resampled samples, amplitude of later paths
ELEMENT_DELAY = 2.0            # input samples between neighbours at half a wavelength, end-fire
RUN_ROTATE = 0b101
STOP_ROTATE = 0b100
RUN_LOOP_ROTATE = 0b111
STOP_LOOP_ROTATE = 0b110

# Every run is checked under all of these; the expected packets must not change.
TIMING_RANGES = dict(history=(40, 300), second_set=(20, 60), scan=(0, 300), job_gap=(0, 10),
                     admission_gap=(2, 10), combiner_loop=(200, 560), skip_delay=(2, 40),
                     packet_shift=(-60, 192))


def timing_corners():
    low = {name: bounds[0] for name, bounds in TIMING_RANGES.items()}
    high = {name: bounds[1] for name, bounds in TIMING_RANGES.items()}
    timings = [arx.Timing(), arx.Timing(**low, skip_in_order=False), arx.Timing(**high)]
    for late in ('history', 'scan', 'combiner_loop', 'packet_shift'):
        timings.append(arx.Timing(**dict(low, **{late: high[late]})))
        timings.append(arx.Timing(**dict(high, **{late: low[late]}), skip_in_order=False))
    rng = np.random.default_rng(7)
    for _ in range(8):
        drawn = {name: int(rng.integers(a, b + 1)) for name, (a, b) in TIMING_RANGES.items()}
        timings.append(arx.Timing(**drawn, skip_in_order=bool(rng.integers(0, 2))))
    return timings


TIMINGS = timing_corners()


# TRANSMITTERS AND CHANNEL
@dataclass
class Path:
    delay: float                 # resampled samples
    gain: complex
    angle: float                 # radians from broadside
    scattered: bool = False      # own random carrier phase on every element


@dataclass
class Modem:
    user: int
    phase: int
    member: int
    paths: list
    fingers: list
    train: int = 2
    symbols: dict = field(default_factory=dict)

    @property
    def code(self):
        return arx.gold_code(self.member)

    @property
    def code_word(self):
        return arx.code_word(self.code)


def raised_cosine(x):
    """Nyquist pulse in chips."""
    x = np.asarray(x, dtype=float)
    edge = np.isclose(np.abs(2 * ROLLOFF * x), 1.0)
    safe = np.where(edge, 0.0, x)
    value = np.sinc(safe) * np.cos(np.pi * ROLLOFF * safe) / (1 - (2 * ROLLOFF * safe) ** 2)
    return np.where(edge, np.pi / 4 * np.sinc(1 / (2 * ROLLOFF)), value)


def qpsk(bits):
    return ((1 - 2 * (bits >> 1)) + 1j * (1 - 2 * (bits & 1))) / np.sqrt(2)


def make_symbols(modem, first_symbol, count, rng):
    """Random QPSK bits for absolute symbols 0..count-1, training from first_symbol on."""
    bits = rng.integers(0, 4, count)
    bits[first_symbol:first_symbol + modem.train] = 0
    modem.symbols = {s: int(bits[s]) for s in range(count)}


def element_gains(rng, path):
    if path.scattered:
        return path.gain * np.exp(2j * np.pi * rng.random(arx.ELEMENTS))
    spread = 1 + 0.15 * rng.standard_normal(arx.ELEMENTS)
    return path.gain * spread


def synthesize(frames, modems, doppler, amplitude, noise, rng):
    """Passband converter samples, float, [frame, element]. Chip n of a modem
    leaves at 4 (1 + a) + 4 (phase + 2 n) input samples of its own clock."""
    t = np.arange(frames, dtype=float)[:, None]
    element = np.arange(arx.ELEMENTS)[None, :] - (arx.ELEMENTS - 1) / 2
    signal = np.zeros((frames, arx.ELEMENTS))
    for modem in modems:
        count = len(modem.symbols)
        data = qpsk(np.array([modem.symbols[s] for s in range(count)]))
        chips = (data[:, None] * (1 - 2 * modem.code)[None, :]).reshape(-1)
        origin = 4 * (1 + doppler) + 4 * modem.phase
        power = sum(abs(p.gain) ** 2 for p in modem.paths)
        for path in modem.paths:
            gains = element_gains(rng, path) / np.sqrt(power)
            offsets = 4 * path.delay + ELEMENT_DELAY * element * np.sin(path.angle)
            tau = (1 + doppler) * t - offsets
            nearest = np.floor((tau - origin) / CHIP_INPUT_SAMPLES).astype(np.int64)
            baseband = np.zeros(tau.shape, dtype=complex)
            for k in range(-PULSE_SPAN, PULSE_SPAN + 1):
                n = nearest + k
                inside = (n >= 0) & (n < chips.size)
                value = np.where(inside, chips[np.clip(n, 0, chips.size - 1)], 0)
                baseband += value * raised_cosine((tau - origin - CHIP_INPUT_SAMPLES * n) / CHIP_INPUT_SAMPLES)
            carrier = np.exp(2j * np.pi * tau / 4)
            signal += amplitude * np.real(gains[None, :] * baseband * carrier)
    return signal + noise * rng.standard_normal(signal.shape)


def quantize(signal):
    rounded = np.round(signal)
    clipped = int(np.sum((rounded > 32767) | (rounded < -32768)))
    return np.clip(rounded, -32768, 32767).astype(np.int64), clipped


# FLOATING-POINT RECEIVER
def float_history(adc, positions, rotate_en):
    x = adc.astype(float)
    phase = np.arange(x.shape[0]) % 4
    mixer = np.array([1, -1j, -1, 1j])[phase][:, None]
    u = x * mixer
    taps = np.array(arx.DECIMATOR_TAPS, dtype=float) / 16
    count = x.shape[0] // 4
    padded = np.concatenate([np.zeros((3, arx.ELEMENTS), dtype=complex), u[:4 * count]])
    v = sum(tap * padded[6 - k: 6 - k + 4 * count: 4] for k, tap in enumerate(taps))
    history = np.zeros((len(positions), arx.ELEMENTS), dtype=complex)
    for k, (i, mu) in enumerate(positions):
        rows = [v[j] if 0 <= j < count else np.zeros(arx.ELEMENTS) for j in range(i - 1, i + 3)]
        x0, x1, x2, x3 = rows
        m = mu / 2 ** 20
        d1 = x2 - x0
        d2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
        d3 = -x0 + 3 * x1 - 3 * x2 + x3
        value = x1 + m / 2 * (d1 + m * (d2 + m * d3))
        history[k] = value * np.exp(2j * np.pi * m) if rotate_en else value
    return history


def float_receiver(history, jobs, settings):
    """NLMS in floating point with the step the specified arithmetic gives:
    w += (MU / 2^16) e conj(z) / (P + DELTA 2^16), weights in units of 1.0."""
    weights = {}
    decisions = {}
    amplitude = settings['DEC_AMP']
    for job in jobs:
        if job.skip:
            continue
        w = weights.setdefault(job.user, np.zeros(arx.TAPS, dtype=complex))
        signs = arx.code_signs(job.code)
        index = job.b + np.array(job.delays)[:, None] + 2 * np.arange(arx.CHIPS)[None, :]
        z = (np.einsum('c,fce->fe', signs, history[index]) / 32).reshape(arx.TAPS)
        y = np.sum(w * z)
        decision = amplitude * ((1 if y.real >= 0 else -1) + 1j * (1 if y.imag >= 0 else -1))
        reference = amplitude * (1 + 1j) if job.training else decision
        power = np.sum(np.abs(z) ** 2)
        w += settings['MU'] / 65536 * (reference - y) * np.conj(z) / (power + settings['DELTA'] * 65536)
        decisions[(job.user, job.symbol)] = (y, (2 if y.real < 0 else 0) | (1 if y.imag < 0 else 0))
    return decisions


# PACKETS
def write(frame, address, data):
    return (frame, arx.OP_WRITE, address, data & 0xFFFFFFFF)


def user_word(enable, phase, train):
    return (train & 0xFF) << 8 | (phase & 0x3F) << 1 | (enable & 1)


def setup_packets(modems, settings, frame=0):
    packets = [write(frame, arx.MU, settings['MU']), write(frame, arx.DELTA, settings['DELTA']),
               write(frame, arx.DEC_AMP, settings['DEC_AMP'])]
    for modem in modems:
        packets.append(write(frame, arx.CODE_BASE + modem.user, modem.code_word))
    for modem in modems:
        for f, delay in enumerate(modem.fingers):
            packets.append(write(frame, arx.DELAY_BASE + 16 * modem.user + f, delay))
    return packets


def enable_packets(modems, frame):
    return [write(frame, arx.USER_BASE + m.user, user_word(1, m.phase, m.train)) for m in modems]


# MODEL RUNS
class TimingDependence(Exception):
    pass


def user_sequences(packets):
    sequences = {}
    for packet in packets:
        sequences.setdefault(arx.split_packet(packet)['user'], []).append(packet)
    return sequences


def run_session(adc, packets, end_frame, reset_frame=None, after_reset=False, compare='packets', timings=None):
    """Runs one session under every timing; returns the nominal core, its packets, the lowest and
    highest final rate word over the timings, and every core. compare is 'packets' for the whole list,
    'decisions' for the list without y, or 'users' for each user's own list in any order between users."""
    timings = timings or TIMINGS
    results = []
    for timing in timings:
        core = arx.Core(adc, packets, timing, end_frame=end_frame, after_reset=after_reset)
        until = None
        if reset_frame is not None:
            until = reset_time(reset_frame, timing)
        core.run(until)
        results.append(core)
    nominal = results[0]
    reference = [packet for _, packet in nominal.decisions]
    for timing, core in zip(timings[1:], results[1:]):
        other = [packet for _, packet in core.decisions]
        if compare == 'users':
            if user_sequences(other) != user_sequences(reference):
                raise TimingDependence(f'the packets of a user differ under {timing}')
        else:
            shift = 32 if compare == 'decisions' else 0
            if [p >> shift for p in other] != [p >> shift for p in reference]:
                first = next((n for n, (a, b) in enumerate(zip(reference, other)) if a >> shift != b >> shift),
                             min(len(reference), len(other)))
                raise TimingDependence(f'packets differ under {timing} from packet {first} '
                                       f'({len(reference)} against {len(other)})')
        if core.skips != nominal.skips or core.regs.status != nominal.regs.status:
            raise TimingDependence(f'SKIPS or STATUS differ under {timing}')
        if np.sign(core.dop) != np.sign(nominal.dop):
            raise TimingDependence(f'the rate word ends on the other side of zero under {timing}')
    rates = [core.dop for core in results]
    return nominal, reference, (min(rates), max(rates)), results


def reset_time(frame, timing):
    """The reset packet leaves 300 ns after the CNV rise that follows frame F."""
    rx = arx.RX_PERIOD_NS / arx.CORE_PERIOD_NS
    return int(arx.FRAME_CYCLES * frame + 2 + 300 / arx.CORE_PERIOD_NS + 12 * rx) + timing.packet_shift


# FIGURES
def symbol_errors(core, modems, float_decisions):
    """Data decisions compared, errors of the model and of the float receiver,
    and their error vector magnitudes in dB against the ideal point (A, A)."""
    by_user = {m.user: m for m in modems}
    amplitude = core.regs.dec_amp
    errors = float_errors = compared = 0
    vectors = []
    float_vectors = []
    for job, (_, packet) in zip(core.finished_jobs, core.decisions):
        modem = by_user[job.user]
        if job.skip or job.training:
            continue
        sent = modem.symbols[(job.b - modem.phase) // arx.SYMBOL_SAMPLES]
        ideal = amplitude * np.sqrt(2) * qpsk(np.array(sent))
        fields = arx.split_packet(packet)
        y, float_bits = float_decisions[(job.user, job.symbol)]
        compared += 1
        errors += fields['bits'] != sent
        float_errors += float_bits != sent
        vectors.append(abs(complex(fields['y_i'], fields['y_q']) - ideal) ** 2)
        float_vectors.append(abs(y - ideal) ** 2)

    def decibels(values):
        return 10 * np.log10(np.mean(values) / (2 * amplitude ** 2)) if values else float('nan')
    return compared, errors, float_errors, decibels(vectors), decibels(float_vectors)


def adc_line(row):
    return ''.join(f'{int(value) & 0xFFFF:04X}' for value in reversed(row))


def write_case(name, adc, config, expect, meta, rate_range=None, extra=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'adc.hex'), 'w') as handle:
        handle.writelines(adc_line(row) + '\n' for row in adc)
    with open(os.path.join(folder, 'cfg.hex'), 'w') as handle:
        for frame, opcode, address, data in config:
            handle.write(f'{frame:06X}0{opcode:X}{address:02X}{data:08X}\n')
        handle.write('F' * 18 + '\n')
    with open(os.path.join(folder, 'expect.hex'), 'w') as handle:
        handle.writelines(f'{packet:012X}\n' for packet in expect)
        handle.write('F' * 12 + '\n')
    if rate_range is not None:
        with open(os.path.join(folder, 'rate.hex'), 'w') as handle:
            handle.writelines(f'{rate & 0xFFFF:04X}\n' for rate in rate_range)
    for file_name, lines in (extra or {}).items():
        with open(os.path.join(folder, file_name), 'w') as handle:
            handle.writelines(line + '\n' for line in lines)
    with open(os.path.join(folder, 'meta.txt'), 'w') as handle:
        handle.write(meta.rstrip() + '\n')
    with open(os.path.join(folder, 'README.txt'), 'w') as handle:
        handle.write('Generated by model/gen_cases.py; do not edit\n')


# SCENARIOS
def random_modem(rng, user, phase, spread=58):
    middle = np.sort(rng.choice(np.arange(8, spread - 6, 6), 2, replace=False) + rng.integers(0, 3, 2))
    delays = [1, int(middle[0]), int(middle[1]), spread]
    paths = []
    for n, delay in enumerate(delays):
        magnitude = 1.0 if n == 0 else rng.uniform(0.7, 1.0) * np.exp(-delay / PATH_DECAY)
        paths.append(Path(delay + rng.uniform(-0.25, 0.25), magnitude * np.exp(2j * np.pi * rng.random()),
                          rng.uniform(-0.3, 0.3)))
    fingers = [d + k for d in delays for k in (-1, 0, 1, 2)]
    return Modem(user, phase, user + 1, paths, fingers)


@dataclass
class Run:
    name: str
    title: str
    modems: list
    settings: dict
    sessions: list               # packet lists; a core reset line ends every session but the last
    frames: int
    end_frame: int
    doppler: float = 0.0
    amplitude: float = 3000.0
    noise: float = 1500.0
    seed: int = 1
    loop_frame: int = None         # CTRL.loop_en set once every decision's samples are written
    notes: list = field(default_factory=list)
    run_ctrl: int = RUN_ROTATE     # CTRL while running
    settings_reason: str = None
    compare: str = 'packets'       # see run_session
    timings: list = None           # the generator's timings when None
    tracking: bool = False         # CTRL.loop_en set from the start, under every decision


SETTINGS = dict(MU=0x8000, DELTA=0x0100, DEC_AMP=0x1000)
SETTINGS_REASON = ('MU is raised from its reset value 0x1000 (mu = 1/16) to 0x8000 (mu = 1/2) because a run '
                   'has only two training symbols and a few data symbols per user. With mu = 1/16 the output '
                   'reaches only a small part of DEC_AMP within the run (error vector magnitude about -1 dB), '
                   'so the decisions sit close to the slicer thresholds. DELTA and DEC_AMP keep their reset values.')


def session_limits(run):
    """Session packets and, for all but the last, the frame of the reset line."""
    limits = []
    for packets in run.sessions:
        resets = [p for p in packets if p[1] == arx.OP_RESET]
        limits.append(resets[0][0] if resets else None)
    return limits


def start_indices(run):
    """s0 of every user, which depends only on the write index at enable."""
    starts = {}
    for packets, reset in zip(run.sessions, session_limits(run)):
        body = [p for p in packets if p[1] != arx.OP_RESET]
        core = arx.Core(np.zeros((run.frames, arx.ELEMENTS)), body, end_frame=run.end_frame)
        core.run(reset_time(reset, arx.Timing()) if reset is not None else None)
        for modem in run.modems:
            if core.regs.enabled(modem.user):
                s0 = core.users[modem.user].s0
                if starts.setdefault(modem.user, s0) != s0:
                    raise ValueError(f'user {modem.user} starts at another symbol after the reset')
    return starts


def build(run):
    rng = np.random.default_rng(run.seed)
    starts = start_indices(run)
    symbols = run.frames // 248 + 8
    for modem in run.modems:
        make_symbols(modem, starts.get(modem.user, 0), symbols, rng)
    adc, clipped = quantize(synthesize(run.frames, run.modems, run.doppler, run.amplitude, run.noise, rng))

    expect = []
    config = []
    figures = []
    for number, (packets, reset) in enumerate(zip(run.sessions, session_limits(run))):
        body = [p for p in packets if p[1] != arx.OP_RESET]
        core, decisions, rate_range, cores = run_session(adc, body, run.end_frame, reset, after_reset=number > 0,
                                                         compare=run.compare, timings=run.timings)
        if reset is not None:
            check_reset_margin(core, reset)
        if run.loop_frame is not None:
            check_loop_margin(core, run.loop_frame)
        track = tracking_figures(adc, body, run.end_frame, cores) if run.tracking else None
        expect += decisions
        config += packets
        history = float_history(adc, core.positions, core.regs.rotate_en)
        float_decisions = float_receiver(history, core.finished_jobs, run.settings)
        compared, errors, float_errors, evm, float_evm = symbol_errors(core, run.modems, float_decisions)
        if run.tracking and errors:
            raise ValueError(f'{errors} of {compared} data decisions differ from the transmitted symbols')
        uncompensated = None
        if run.doppler:
            plain = float_history(adc, [(k + 1, 0) for k in range(len(core.positions))], 0)
            uncompensated = symbol_errors(core, run.modems, float_receiver(plain, core.finished_jobs, run.settings))
        waits = [job.written_at_end - job.written_at_admission for job in core.finished_jobs if not job.skip]
        ages = [job.written_at_end - job.b - min(job.delays) for job in core.finished_jobs if not job.skip]
        admission_ages = [job.age_at_admission for job in core.finished_jobs if not job.skip]
        figures.append(dict(session=number, decisions=len(decisions), compared=compared, errors=errors,
                            float_errors=float_errors, evm=evm, float_evm=float_evm, uncompensated=uncompensated,
                            skips=core.skips, status=core.regs.status, rejected=core.rejected_writes,
                            wait=max(waits, default=0), age=max(ages, default=0),
                            admission_age=max(admission_ages, default=0), jobs=core.finished_jobs, core=core,
                            dop=core.dop, integ=core.integ, rate_range=rate_range, track=track,
                            sent=sent_symbols(core, run.modems)))
    return adc, clipped, config, expect, figures


def sent_symbols(core, modems):
    """Transmitted symbol of every decision, coded as its decision bits."""
    by_user = {m.user: m for m in modems}
    return [by_user[job.user].symbols[(job.b - by_user[job.user].phase) // arx.SYMBOL_SAMPLES]
            for job in core.finished_jobs]


def written_rate(packets):
    """The last value written to DOPPLER."""
    values = [arx.to_signed(data, 16) for _, opcode, address, data in packets
              if opcode == arx.OP_WRITE and address == arx.DOPPLER]
    return values[-1] if values else 0


def tracking_figures(adc, packets, end_frame, cores):
    """The loop under every timing: err of each update, the largest running sum of err, how far the
    rate word leaves its written value, and the leading decisions whose samples are all written
    before the first update, whose y the loop cannot reach."""
    written = written_rate(packets)
    nominal = cores[0]
    largest_err = largest_sum = deviation = 0
    rounding = 0.5                 # distance of the last update from a rounding step
    first_update = None
    updates = negative = 0
    for core in cores:
        kp, ki = core.regs.kp, core.regs.ki
        integ = written << arx.LOOP_FRACTION
        total = 0
        for job in core.finished_jobs:
            if job.skip:
                continue
            result = job.result
            err = (result.energy_late - result.energy_early) >> 16
            integ, dop = arx.doppler_update(integ, result.energy_early, result.energy_late, kp, ki)
            exact_rate = integ / 2 ** arx.LOOP_FRACTION + err / 2 ** kp
            total += err
            if core is nominal:
                updates += 1
                negative += err < 0
            largest_err = max(largest_err, abs(err))
            largest_sum = max(largest_sum, abs(total))
            deviation = max(deviation, abs(dop - written))
        if dop != core.dop:
            raise ValueError(f'replayed loop ends at {dop}, the model at {core.dop}')
        rounding = min(rounding, abs(exact_rate - np.floor(exact_rate) - 0.5))
        before = arx.Core(adc, packets, core.timing, end_frame=end_frame).run(core.decisions[0][0])
        first_update = before.written if first_update is None else min(first_update, before.written)

    exact = 0
    for job, (_, packet) in zip(nominal.finished_jobs, nominal.decisions):
        if job.b + max(job.delays) + 60 >= first_update:
            break
        exact += 1
    for core in cores[1:]:
        if [p for _, p in core.decisions[:exact]] != [p for _, p in nominal.decisions[:exact]]:
            raise TimingDependence('a decision made before the first loop update differs between timings')
    bound = largest_sum / 2 ** nominal.regs.ki + largest_err / 2 ** nominal.regs.kp + 0.5
    low, high = min(core.dop for core in cores), max(core.dop for core in cores)
    if not high < written:
        raise ValueError(f'the loop leaves the rate word at {low} to {high}, not below its written value {written}')
    return dict(written=written, largest_err=largest_err, largest_sum=largest_sum, deviation=deviation,
                bound=bound, tolerance=int(np.ceil(bound)) + 1, exact=exact, first_update=first_update,
                kp=nominal.regs.kp, ki=nominal.regs.ki, rounding=rounding, updates=updates, negative=negative)


def check_reset_margin(core, reset):
    """No decision may be in flight around the core reset."""
    time = reset_time(reset, arx.Timing())
    for made, _ in core.decisions:
        if time - 4 * arx.FRAME_CYCLES < made:
            raise TimingDependence(f'a decision at cycle {made} is too close to the core reset at {time}')
    if core.despreader_busy or any(not state.admit_ok for state in core.users):
        raise TimingDependence('a job is unfinished at the core reset')


def check_loop_margin(core, frame):
    """Every sample that a decision uses is written before the loop can move the rate word,
    and the loop lowers the rate word."""
    earliest = arx.write_index_after_frame(frame - 4)
    for job in core.finished_jobs:
        if job.b + max(job.delays) + 60 >= earliest:
            raise TimingDependence(f'user {job.user} symbol {job.symbol} uses samples written after the loop starts')
    if core.dop >= 0:
        raise ValueError(f'the loop leaves the rate word at {core.dop}, not below its written value 0')


def snr_figures(run):
    signal = run.amplitude ** 2 / 2 * (1 - ROLLOFF / 4)
    in_band = run.noise ** 2 * (1 + ROLLOFF) * 153e3 / 612e3
    return 10 * np.log10(signal / in_band)


def describe(run, adc, clipped, config, expect, figures):
    lines = [run.title, '']
    lines += run.notes
    if run.notes:
        lines.append('')
    lines.append(f'Converter frames: {len(adc)}; configuration packets: {len(config)}; '
                 f'decision packets: {len(expect)}.')
    users = f'{len(run.modems)} users, each' if len(run.modems) > 1 else 'one user'
    lines.append(f'Signal: {users} at {run.amplitude:.0f} peak chip amplitude per element, '
                 f'Gaussian noise of {run.noise:.0f} rms per sample, per-user signal to in-band noise '
                 f'{snr_figures(run):.1f} dB at one converter, {clipped} clipped samples.')
    if run.doppler:
        dop = round(2 ** 20 * (1 / (1 + run.doppler) - 1))
        lines.append(f'Doppler: compression a = {run.doppler:+.6g} on the passband signal, DOPPLER = {dop} '
                     f'(0x{dop & 0xFFFF:04X}).')
    lines.append(f'Registers: MU = 0x{run.settings["MU"]:X}, DELTA = 0x{run.settings["DELTA"]:X}, '
                 f'DEC_AMP = 0x{run.settings["DEC_AMP"]:X}, CTRL = 0x{run.run_ctrl:X} while running. '
                 + (run.settings_reason or SETTINGS_REASON))
    lines.append('')
    lines.append('user  phase  code member  train  finger delays')
    for modem in run.modems:
        lines.append(f'{modem.user:4d}  {modem.phase:5d}  {modem.member:11d}  {modem.train:5d}  '
                     + ' '.join(str(d) for d in modem.fingers))
    lines.append('')
    for figure in figures:
        session = f'Session {figure["session"] + 1}: ' if len(figures) > 1 else ''
        if figure['compared']:
            lines.append(f'{session}{figure["decisions"]} decisions, {figure["skips"]} skipped, '
                         f'{figure["compared"]} data decisions after training compared with the transmitted '
                         f'symbols: {figure["errors"]} symbol errors in the bit-exact model, '
                         f'{figure["float_errors"]} in the floating-point receiver; error vector magnitude '
                         f'{figure["evm"]:.1f} dB and {figure["float_evm"]:.1f} dB.')
        else:
            lines.append(f'{session}{figure["decisions"]} decisions, {figure["skips"]} skipped, '
                         'no data decision to compare with the transmitted symbols.')
        if figure['uncompensated'] is not None:
            lines.append(f'{session}without the rate word and the rotation the floating-point receiver makes '
                         f'{figure["uncompensated"][2]} symbol errors, error vector magnitude '
                         f'{figure["uncompensated"][4]:.1f} dB.')
        lines.append(f'{session}oldest sample of a despread symbol: {figure["admission_age"]} samples behind the '
                     f'write index at admission (skip limit {arx.SKIP_AGE}) and {figure["age"]} at the end of its '
                     f'job (history depth {arx.HISTORY_DEPTH}); at most {figure["wait"]} samples written during '
                     f'one job; STATUS at the end: 0x{figure["status"]:02X}.')
        skipped = [f'user {job.user} symbol {job.symbol} ({job.age_at_admission} samples old)'
                   for job in figure['jobs'] if job.skip]
        lines.append(f'{session}skipped: ' + (', '.join(skipped) if skipped else 'none') + '.')
        if run.loop_frame is not None:
            low, high = figure['rate_range']
            bound = f'exactly {low}' if low == high else f'from {low} to {high}'
            integ = figure['integ'] / 2 ** arx.LOOP_FRACTION
            lines.append(f'{session}rate word after the loop: {figure["dop"]} (integrator {integ:.2f}), '
                         f'{bound} over all timings; rate.hex holds that range, which the bench compares '
                         'with DOPPLER.')
        if figure['track'] is not None:
            lines += tracking_lines(session, figure)
        for time, user, finger, value in figure['rejected']:
            lines.append(f'{session}rejected: DELAY[{user}][{finger}] = {value} at cycle {time}.')
    lines.append('')
    same = {'packets': 'the expected packets are the same',
            'decisions': 'the expected packets, without y, are the same',
            'users': 'the expected packets of each user are the same'}[run.compare]
    lines.append(f'Model assumptions: {same} under all {len(run.timings or TIMINGS)} timings the '
                 'generator tried, with four despreader lanes (jobs of 1,984 cycles), a history write 40 to 300 '
                 'cycles after the end of frame 4m + 3, a readiness scan of 0 to 300 cycles, 0 to 10 cycles '
                 'between jobs, combiner loops of 200 to 560 cycles, register writes landing from 60 cycles '
                 'early to 2 frames late, and skip packets made at once or after the earlier decisions. '
                 'A ready user-symbol is stamped with the write index at which it became ready, or, for the '
                 'next symbol of a user whose previous symbol was admitted, at that admission. '
                 'The symbol count in a packet starts at 0 with the first symbol after enable. '
                 'A skipped symbol carries its training bit and decision bits 00.')
    return '\n'.join(lines)


def tracking_lines(session, figure):
    track = figure['track']
    integ = figure['integ'] / 2 ** arx.LOOP_FRACTION
    low, high = figure['rate_range']
    bound = f'exactly {low}' if low == high else f'from {low} to {high}'
    if track['exact'] == 1:
        first = 'The first decision uses only samples written before the first loop update'
    else:
        first = f'The first {track["exact"]} decisions use only samples written before the first loop update'
    return [
        f'{session}Doppler loop: kp {track["kp"]}, ki {track["ki"]}, DOPPLER written {track["written"]}. '
        f'{track["negative"]} of {track["updates"]} updates have a negative err. Over all timings |err| is at '
        f'most {track["largest_err"]} and the running sum of err at most {track["largest_sum"]} in magnitude. '
        f'The integrator keeps 16 fractional bits, so the rate word is the written value plus sum err / '
        f'2^{track["ki"]} plus the last err / 2^{track["kp"]}, rounded, and it stays within '
        f'{track["largest_sum"]} / {2 ** track["ki"]} + {track["largest_err"]} / {2 ** track["kp"]} + 1/2 = '
        f'{track["bound"]:.2f} of the written value. The model moves it by at most {track["deviation"]}. '
        f'The bench allows {track["tolerance"]} on every DOPPLER read, one unit above that bound for the '
        f'chip\'s own schedule, and track.hex holds that tolerance.',
        f'{session}A loop that kept whole units in its integrator and shifted err by {track["ki"]} with a floor '
        'would lose one unit on every negative err and so leave that tolerance within a few updates.',
        f'{session}{first} (sample {track["first_update"]}), and the bench compares y there bit for bit. The loop '
        'moves the rate word under every later decision, which the bench compares without y. track.hex holds '
        'that count after the tolerance, and sent.hex the transmitted symbol of every decision, coded as its '
        'decision bits, which every data decision must equal.',
        f'{session}rate word at the end: {figure["dop"]} (integrator {integ:.2f}), {bound} over all '
        f'timings, with the last update {track["rounding"]:.2f} of a unit from a rounding step; rate.hex holds '
        'that range, which the bench compares with DOPPLER.']


def emit(run):
    adc, clipped, config, expect, figures = build(run)
    meta = describe(run, adc, clipped, config, expect, figures)
    rate_range = figures[-1]['rate_range'] if run.loop_frame is not None or run.tracking else None
    extra = {}
    if run.tracking:
        track = figures[-1]['track']
        extra['track.hex'] = [f'{track["tolerance"]:04X}', f'{track["exact"]:04X}']
        extra['sent.hex'] = [f'{symbol:X}' for f in figures for symbol in f['sent']]
    write_case(run.name, adc, config, expect, meta, rate_range, extra)
    folder = os.path.join(CASES, run.name)
    size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
    summary = ', '.join(f'{f["decisions"]} decisions, {f["skips"]} skips, {f["errors"]}/{f["compared"]} '
                        f'symbol errors (float {f["float_errors"]}), EVM {f["evm"]:.1f} dB, '
                        f'oldest sample {f["admission_age"]} at admission and {f["age"]} at job end'
                        for f in figures)
    print(f'{run.name}: {len(adc)} frames, {len(config)} packets, {size // 1024} KiB; {summary}')
    return figures


def workload():
    rng = np.random.default_rng(11)
    modems = [random_modem(rng, u, 32) for u in range(arx.USERS)]
    enable = 104
    symbols = 8
    frames = 2380
    stop = 2540
    packets = setup_packets(modems, SETTINGS) + enable_packets(modems, enable)
    packets += [write(enable, arx.CTRL, RUN_ROTATE), write(stop, arx.CTRL, STOP_ROTATE)]
    return Run('workload', 'Full load: eight users with aligned symbols on all sixteen elements.',
               modems, SETTINGS, [packets], frames, stop + 300, seed=12,
               notes=[f'Every user sends {symbols} symbols after enable, two of them training (+1, +1). '
                      'All users have phase 32 and finger delays from 0 to 60, so their symbols become ready '
                      'with the same sample and are admitted one after another in user order, 1,984 cycles '
                      'apart. CTRL.run is cleared at frame '
                      f'{stop}, after the last admission of the eighth symbols and before the ninth are ready, '
                      'so no further job starts. The converter lines end before that, and the bench '
                      'drives zeros for the remaining frames.'])


def small_run(name, title, users, symbols, seed, doppler=0.0, notes=()):
    rng = np.random.default_rng(seed)
    modems = [random_modem(rng, u, 10) for u in range(users)]
    packets = []
    if doppler:
        dop = round(2 ** 20 * (1 / (1 + doppler) - 1))
        packets.append(write(0, arx.DOPPLER, dop & 0xFFFF))
    packets += setup_packets(modems, SETTINGS)
    enable = 30
    first_ready = 4 * (10 + 60 + 61) + 15
    frames = first_ready + 248 * (symbols - 1) + 12
    stop = frames + 24
    packets += enable_packets(modems, enable) + [write(enable, arx.CTRL, RUN_ROTATE), write(stop, arx.CTRL, STOP_ROTATE)]
    notes = list(notes) + [f'Every user sends {symbols} symbols after enable, two of them training (+1, +1), '
                           f'with phase 10 and finger delays from 0 to 60. CTRL.run is cleared at frame {stop}.']
    return Run(name, title, modems, SETTINGS, [packets], frames, stop + 300, doppler=doppler, seed=seed + 1,
               notes=notes)


def bypass():
    return small_run('bypass', 'Two users in the style of the workload, for the run with the PLL bypassed.',
                     2, 4, 21, notes=['The testbench runs this case with test_mode at 1 and ref_clk at 117.5 MHz.'])


def doppler():
    return small_run('doppler', 'Two users under a carrier Doppler of +0.1 percent, compensated by the resampler.',
                     2, 7, 31, doppler=0.001,
                     notes=['The transmitted 306 kHz carrier and the chip timing are both compressed by 1.001. '
                            'DOPPLER is the first write, so every output set uses the matching rate word, '
                            'and CTRL.rotate_en removes the carrier rotation.'])


def spread():
    paths = [Path(1.1, 1.0, 0.1), Path(12.0, 0.6 * np.exp(2.1j), -0.2),
             Path(180.2, 0.5 * np.exp(0.7j), 0.25), Path(398.0, 0.5 * np.exp(-1.3j), -0.1)]
    fingers = [int(round(p.delay)) + k for p in paths for k in (-1, 0, 1, 2)]
    modem = Modem(0, 10, 1, paths, fingers)
    rejected_frame = 200
    frames = 4 * (10 + 124 + 461) + 20
    stop = frames + 20
    packets = setup_packets([modem], SETTINGS) + enable_packets([modem], 20) + [write(20, arx.CTRL, RUN_ROTATE)]
    packets += [write(rejected_frame, arx.DELAY_BASE + 4, 401), write(stop, arx.CTRL, STOP_ROTATE)]
    return Run('spread', 'One user whose fingers span the largest allowed delay spread, 0 to 400 samples.',
               [modem], SETTINGS, [packets], frames, stop + 300, seed=42,
               notes=[f'DELAY[0][4] = 401 is written at frame {rejected_frame}. It would make the spread 401, '
                      'so it is rejected, the table keeps 11 and STATUS.cfg_reject is set.',
                      'A symbol of this user is ready when sample b + 460 is written and is admitted at once, '
                      'so its oldest sample is 461 samples behind the write index at admission, within the '
                      f'skip limit of {arx.SKIP_AGE}, and every symbol is despread.',
                      f'CTRL.run is cleared at frame {stop}.'])


def delays():
    rng = np.random.default_rng(51)
    others = [random_modem(rng, u, 60) for u in range(3)]
    paths = [Path(31.2, 1.0, 0.05), Path(36.0, 0.7 * np.exp(1.9j), -0.15), Path(41.1, 0.5 * np.exp(-2.4j), 0.2),
             Path(26.0, 0.4 * np.exp(0.4j), 0.1), Path(410.0, 0.4 * np.exp(2.8j), -0.05)]
    long_fingers = list(range(30, 45)) + [410]
    target = Modem(3, 20, 4, paths, long_fingers, train=3)
    modems = others + [target]

    enable = 50
    waiting_change = 1985
    running_change = 2050
    disable = 2100
    shortening = 2201
    frames = 2260
    stop = 2400
    packets = setup_packets(modems, SETTINGS) + enable_packets(modems, enable)
    packets += [write(enable, arx.CTRL, RUN_ROTATE),
                write(waiting_change, arx.DELAY_BASE + 16 * 3 + 7, 46),
                write(running_change, arx.DELAY_BASE + 16 * 3 + 8, 47)]
    packets += [write(disable, arx.USER_BASE + m.user, user_word(0, m.phase, m.train)) for m in others]
    packets += [write(shortening, arx.DELAY_BASE + 16 * 3 + 15, 26), write(stop, arx.CTRL, STOP_ROTATE)]
    return Run('delays', 'Delay writes to a waiting and to a running job, then a shortening from a spread of 380 to 21.',
               modems, SETTINGS, [packets], frames, stop + 300, seed=52,
               notes=['Users 0 to 2 (phase 60, delays 0 to 60) and user 3 (phase 20, delays 30 to 44 and 410, '
                      'three training symbols) become ready with the same sample for user 3 symbol 0, which '
                      'is admitted last and waits behind three jobs of 1,984 cycles.',
                      f'At frame {waiting_change}, while user 3 symbol 0 waits, DELAY[3][7] goes from 37 to 46, '
                      'and symbol 0 is despread with 46. '
                      f'At frame {running_change}, while symbol 0 runs, DELAY[3][8] goes from 38 to 47, '
                      'so symbol 0 keeps 38 and symbol 1 uses 47.',
                      f'Users 0 to 2 are disabled at frame {disable}, after their sixth symbol.',
                      f'At frame {shortening} DELAY[3][15] goes from 410 to 26, so the spread falls from 380 to 21 '
                      'and symbols 1 to 7 of user 3 become ready with the same sample. They are admitted one at '
                      'a time, each after the last weight write of the one before.',
                      f'CTRL.run is cleared at frame {stop}.'])


def reset_core():
    rng = np.random.default_rng(61)
    modems = [random_modem(rng, u, 10) for u in range(2)]
    enable = 30
    reset = 1150
    frames = 4 * (10 + 60 + 61) + 15 + 248 * 3 + 12
    stop = frames + 24
    first = setup_packets(modems, SETTINGS) + enable_packets(modems, enable) + [write(enable, arx.CTRL, RUN_ROTATE)]
    first.append((reset, arx.OP_RESET, 0, 0))
    second = setup_packets(modems, SETTINGS) + enable_packets(modems, enable)
    second += [write(enable, arx.CTRL, RUN_ROTATE), write(stop, arx.CTRL, STOP_ROTATE)]
    return Run('reset_core', 'Traffic, a core reset packet between decisions, then the same configuration again.',
               modems, SETTINGS, [first, second], frames, stop + 300, seed=62,
               notes=[f'Two users, phase 10, delays 0 to 60. The core reset packet is sent at frame {reset}, '
                      'after the decisions of the third symbol and before the fourth is ready. The configuration '
                      'is written again from the first frame after the reset. The converter lines restart at 0, '
                      'so the second session repeats the first from a fresh start, with one symbol more.',
                      f'CTRL.run is cleared at frame {stop} of the second session.'])


def skips():
    rng = np.random.default_rng(71)
    modem = random_modem(rng, 0, 58)
    modem.train = 5
    loop_gain = 2 << 8 | 1
    enable = 30
    release = 2896
    last_ready = 4 * (58 + 60 + 61) + 15 + 248 * 11
    loop = last_ready + 4
    frames = last_ready + 12
    stop = frames + 24
    packets = [write(0, arx.DOPPLER, 0), write(0, arx.LOOP_GAIN, loop_gain)] + setup_packets([modem], SETTINGS)
    packets += enable_packets([modem], enable) + [write(enable, arx.CTRL, STOP_ROTATE)]
    packets += [write(release, arx.CTRL, RUN_ROTATE), write(loop, arx.CTRL, RUN_LOOP_ROTATE),
                write(stop, arx.CTRL, STOP_LOOP_ROTATE)]
    return Run('skips', 'One user whose symbols age past the skip limit while CTRL.run is held at 0.',
               [modem], SETTINGS, [packets], frames, stop + 300, seed=72, loop_frame=loop,
               notes=[f'The user has phase 58 and finger delays from 0 to 60. It is enabled at frame {enable} with '
                      'CTRL.run at 0, so its first symbol becomes ready and waits. '
                      f'CTRL.run is set at frame {release}. Symbols 0 to 2 are then more than {arx.SKIP_AGE} '
                      'samples behind the write index and are skipped, each admitted after the skip packet of the '
                      'one before. They count towards the five training symbols, so symbols 3 and 4 train. '
                      'Symbol 3 is despread although its oldest sample is only about 30 samples inside the skip '
                      'limit, less than the phase, and the despreader then catches up.',
                      f'CTRL.loop_en is set at frame {loop}, after the last sample that a decision uses has been '
                      'written, so the loop moves the rate word only where no decision sees it. LOOP_GAIN is '
                      f'0x{loop_gain:04X} (kp 1, ki 2). The loop runs on the last symbol, whose path energy sits '
                      'mostly on fingers 0 to 7, so E_early exceeds E_late and DOPPLER falls below its written '
                      f'value 0. CTRL.run is cleared at frame {stop} with CTRL.loop_en left at 1, so DOPPLER then '
                      'reads the rate word of the last update.'])


def tracking(name, title, doppler, seed, notes=()):
    rng = np.random.default_rng(seed)
    bases = (10, 30, 40, 58)
    phases = (15, 12, 16, 13)
    modems = []
    for user, (base, phase) in enumerate(zip(bases, phases)):
        paths = [Path(base + 5, np.exp(2j * np.pi * rng.random()), 0.0, scattered=True),
                 Path(base + 10, 0.85 * np.exp(2j * np.pi * rng.random()), 0.0, scattered=True)]
        modems.append(Modem(user, phase, 3 * user + 2, paths, [base + f for f in range(16)], train=4))
    dop = round(2 ** 20 * (1 / (1 + doppler) - 1))
    enable = 30
    frames = 2100
    stop = 2110
    packets = [write(0, arx.DOPPLER, dop & 0xFFFF)] + setup_packets(modems, SETTINGS)
    packets += enable_packets(modems, enable) + [write(enable, arx.CTRL, RUN_LOOP_ROTATE),
                                                  write(stop, arx.CTRL, STOP_LOOP_ROTATE)]
    notes = list(notes) + [
        f'Users 0 to 3 have phases {", ".join(map(str, phases))} and finger delays base + 0 to base + 15, with '
        f'bases {", ".join(map(str, bases))}. Each user arrives over two paths at base + 5 and base + 10 samples '
        'with gains 1.0 and 0.85, each path with its own random carrier phase on every element. The first '
        'symbols become ready about 15 samples apart, so no symbol waits for the despreader.',
        f'DOPPLER is the first write. CTRL is written 0x{RUN_LOOP_ROTATE:X} (run, loop and rotation) at frame '
        f'{enable} and 0x{STOP_LOOP_ROTATE:X} at frame {stop}, which leaves the loop on, so DOPPLER then reads the '
        'rate word of the last update. LOOP_GAIN keeps its reset value 0x0C08.',
        'Every user sends 7 symbols, four of them training (+1, +1), so that the loop moves the rate word '
        'under three data decisions of each user within a short run.']
    reason = ('MU is raised from its reset value 0x1000 to 0x8000 (mu = 1/2), as in the other cases, so that '
              'four training symbols bring the output close to DEC_AMP. DELTA and DEC_AMP keep their reset values.')
    return Run(name, title, modems, SETTINGS, [packets], frames, stop + 300, doppler=doppler, noise=600.0,
               seed=seed + 1, notes=notes, run_ctrl=RUN_LOOP_ROTATE, settings_reason=reason, compare='decisions',
               tracking=True)


def loop_still():
    return tracking('loop_still', 'Four users over a still two-path channel with the Doppler loop on from the start.',
                    0.0, 81)


def loop_doppler():
    return tracking('loop_doppler', 'Four users under a carrier Doppler of -0.136 percent with the Doppler loop on '
                    'from the start.', -0.001357, 91,
                    notes=['The transmitted 306 kHz carrier and the chip timing are both stretched by 1.001357, '
                           'and DOPPLER is written with the matching rate word, 1425.'])


def skip_burst():
    rng = np.random.default_rng(101)
    modems = []
    for user in range(arx.USERS):
        phase = 32 + 4 * user
        nearest = (76 - phase) % arx.SYMBOL_SAMPLES
        paths = [Path(nearest + 3 + rng.uniform(-0.25, 0.25), 1.0, rng.uniform(-0.3, 0.3)),
                 Path(nearest + 10 + rng.uniform(-0.25, 0.25), 0.6 * np.exp(2j * np.pi * rng.random()),
                      rng.uniform(-0.3, 0.3)),
                 Path(nearest + 400, 0.4 * np.exp(2j * np.pi * rng.random()), rng.uniform(-0.3, 0.3))]
        fingers = [nearest + k for k in range(15)] + [nearest + 400]
        modems.append(Modem(user, phase, user + 1, paths, fingers, train=3))
    enable = 30
    halt = 2350
    release = 3088
    stop = 3360
    frames = stop + 8
    reads = [(release, arx.OP_READ, arx.CTRL if n % 2 == 0 else arx.ID, 0) for n in range(20)]
    packets = setup_packets(modems, SETTINGS) + [write(enable, arx.IRQ_EN, 0x10)] + enable_packets(modems, enable)
    packets += [write(enable, arx.CTRL, 1), write(halt, arx.CTRL, 0), write(release, arx.STATUS, 0x1F),
                write(release, arx.CTRL, 1)] + reads + [write(stop, arx.CTRL, 0)]
    paced = [arx.Timing(admission_gap=gap, skip_delay=delay, skip_in_order=in_order, packet_shift=shift,
                        history=history, scan=scan)
             for gap, delay, in_order in ((146, 52, True), (200, 600, False), (300, 300, True), (300, 1500, True))
             for shift, history, scan in ((-60, 300, 300), (192, 40, 0))]
    notes = [
        'Users 0 to 7 have phases 32 to 60 in steps of 4 and 16 finger delays, 15 from the nearest path on and '
        'one 400 samples later, so that phase plus smallest delay is 76 for every user. A symbol is ready 461 '
        f'samples after its oldest sample and passes the skip limit of {arx.SKIP_AGE} samples 45 samples later, '
        'so the symbols of all users become ready, and later stale, with the same samples.',
        'IRQ_EN is written 0x10 (tx_overflow alone) and CTRL 0x1 (run, no rotation). The first symbols of all '
        f'users are despread one after another, and CTRL is written 0 at frame {halt}, after the eighth decision.',
        f'At frame {release} STATUS is written 0x1F and CTRL 0x1, and right after them come 20 reads of CTRL and '
        'ID in turn, one every 480 ns. Symbols 1 to 3 of every user are then past the skip limit, the newest by '
        '2 samples, and symbol 4 becomes ready 16 samples later. The 24 skip packets and the 20 read responses '
        'must all leave through the output queue. The reads never come faster than one in 48 core cycles, so '
        'no packet may be dropped, STATUS.tx_overflow stays 0 and irq stays low.',
        'Symbol 4 of the eight users is then despread one after another, the last 497 samples behind the write '
        f'index at admission, and CTRL is written 0 at frame {stop}, after the last of these admissions and '
        'before symbol 5 becomes ready.',
        'The model admits the next symbol within 10 cycles of a skip and makes the skip packet within 40. The '
        'chip admits the next symbol only after a readiness scan, which may take 300 cycles, and holds a skip '
        'packet while read responses or a despread decision take the output queue. The generator therefore '
        'also tries admissions up to 300 cycles apart and skip packets held up to 1,500 cycles, and the packets '
        'of each user stay the same. At 400 cycles per admission symbol 4 of user 7 would be skipped. Skip '
        'packets may leave after despread decisions of other users, so the bench compares the packets of each '
        'user in order and not the order between users.']
    reason = ('MU is 0x8000 (mu = 1/2) as in the other cases, so that symbol 4 of each user is decided right with '
              'the weights of symbol 0 alone. DELTA and DEC_AMP keep their reset values.')
    return Run('skip_burst', 'Eight users whose waiting symbols are all skipped at once, beside a train of reads.',
               modems, SETTINGS, [packets], frames, stop + 300, seed=102, notes=notes, run_ctrl=1,
               settings_reason=reason, compare='users', timings=TIMINGS + paced)


def main(names):
    builders = {'workload': workload, 'doppler': doppler, 'bypass': bypass, 'spread': spread,
                'delays': delays, 'reset_core': reset_core, 'skips': skips, 'loop_still': loop_still,
                'loop_doppler': loop_doppler, 'skip_burst': skip_burst}
    for name in names or builders:
        emit(builders[name]())


if __name__ == '__main__':
    main(sys.argv[1:])
