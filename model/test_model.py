import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import arx_model as arx  # noqa: E402
import gen_cases as gen  # noqa: E402


def decimator_mismatches(adc, decimated):
    """Outputs where decimated differs from a direct convolution of adc."""
    v_i, v_q = decimated
    x = adc.astype(np.int64)
    mixer_i = np.array([1, 0, -1, 0])[np.arange(x.shape[0]) % 4][:, None]
    mixer_q = np.array([0, -1, 0, 1])[np.arange(x.shape[0]) % 4][:, None]
    bad = []
    for model, mixer in ((v_i, mixer_i), (v_q, mixer_q)):
        for e in range(x.shape[1]):
            full = np.convolve(x[:, e] * mixer[:, 0], arx.DECIMATOR_TAPS)
            direct = full[3: 4 * model.shape[0]: 4] >> 4
            bad += list(np.nonzero(direct != model[:, e])[0])
    return bad


def test_decimator_matches_convolution():
    rng = np.random.default_rng(1)
    adc = rng.integers(-32768, 32768, (400, arx.ELEMENTS))
    adc[:8] = -32768
    assert decimator_mismatches(adc, arx.decimate(adc)) == []


def test_decimator_check_detects_corruption():
    rng = np.random.default_rng(2)
    adc = rng.integers(-32768, 32768, (64, arx.ELEMENTS))
    corrupted = adc.copy()
    corrupted[20, 5] ^= 0x0100
    assert decimator_mismatches(corrupted, arx.decimate(adc)) != []


def test_farrow_against_polynomial():
    rng = np.random.default_rng(3)
    x = rng.integers(-12000, 12000, (4, 5000))
    f = rng.integers(0, 4096, 5000)
    model = arx.farrow(x[0], x[1], x[2], x[3], f)
    mu = f / 4096
    exact = np.empty(5000)
    for n in range(5000):
        x0, x1, x2, x3 = x[:, n]
        coefficients = [(-x0 + 3 * x1 - 3 * x2 + x3) / 2, (2 * x0 - 5 * x1 + 4 * x2 - x3) / 2, (x2 - x0) / 2, x1]
        exact[n] = np.polyval(coefficients, mu[n])
    assert np.max(np.abs(model - np.clip(exact, -32768, 32767))) <= 3


def test_farrow_passes_samples_at_zero_phase():
    rng = np.random.default_rng(4)
    x = rng.integers(-32768, 32768, (4, 100))
    assert np.array_equal(arx.farrow(x[0], x[1], x[2], x[3], 0), x[1])


def test_rotation_table():
    a = np.arange(256)
    assert np.all(np.abs(arx.ROTATION_COS - 32767 * np.cos(2 * np.pi * a / 256)) <= 0.5)
    assert np.all(np.abs(arx.ROTATION_SIN - 32767 * np.sin(2 * np.pi * a / 256)) <= 0.5)
    assert arx.ROTATION_COS[0] == 32767 and arx.ROTATION_SIN[64] == 32767
    h_i, h_q = arx.rotate(np.array([10000]), np.array([0]), 64 << 12)
    assert (int(h_i[0]), int(h_q[0])) == (0, 9999)


def test_gold_family():
    codes = [1 - 2 * arx.gold_code(k) for k in range(31)]
    values = set()
    for i in range(31):
        for j in range(31):
            for shift in range(31):
                if i != j or shift:
                    values.add(int(np.dot(codes[i], np.roll(codes[j], shift))))
    assert values == {-9, -1, 7}


def test_despreading_recovers_symbols():
    rng = np.random.default_rng(5)
    modem = gen.Modem(0, 12, 3, [gen.Path(4.0, np.exp(0.6j), 0.0)], [0] * 16)
    modem.symbols = {s: int(b) for s, b in enumerate(rng.integers(0, 4, 12))}
    adc, _ = gen.quantize(gen.synthesize(4 * 62 * 11, [modem], 0.0, 8000.0, 0.0, rng))
    v_i, v_q = arx.decimate(adc)
    count = v_i.shape[0] - 3
    hist_i = np.zeros((count, arx.ELEMENTS), dtype=np.int64)
    hist_q = np.zeros((count, arx.ELEMENTS), dtype=np.int64)
    for k in range(count):
        hist_i[k], hist_q[k] = arx.resample_set(v_i, v_q, k + 1, 0, 0)
    delays = [4] * 16
    z = []
    for s in range(1, 9):
        z_i, z_q = arx.despread(hist_i, hist_q, modem.phase + 62 * s, delays, modem.code_word)
        z.append(complex(z_i[0], z_q[0]))
    channel = z[0] / gen.qpsk(np.array(modem.symbols[1]))
    for s in range(1, 9):
        estimate = z[s - 1] / channel
        bits = (2 if estimate.real < 0 else 0) | (1 if estimate.imag < 0 else 0)
        assert bits == modem.symbols[s]
    assert abs(z[0]) > 0.8 * 8000 / 2 * 31 / 32


def test_nlms_step_from_zero_weights():
    rng = np.random.default_rng(6)
    z_i = rng.integers(-900, 900, arx.TAPS)
    z_q = rng.integers(-900, 900, arx.TAPS)
    zero = np.zeros(arx.TAPS, dtype=np.int64)
    first = arx.combine(zero, zero, z_i, z_q, True, 4096, 0x8000, 0x100)
    assert (first.y_i, first.y_q, first.bits) == (0, 0, 0)
    second = arx.combine(first.w_i, first.w_q, z_i, z_q, True, 4096, 0x8000, 0x100)
    power = float(np.sum(z_i ** 2 + z_q ** 2))
    expected = 4096 * 0x8000 / 65536 * power / (power + (0x100 << 16))
    assert abs(second.y_i - expected) < 0.03 * expected
    assert abs(second.y_q - expected) < 0.03 * expected


def test_step_is_mu_over_65536():
    zero = np.zeros(arx.TAPS, dtype=np.int64)
    defaults = arx.combine(zero, zero, zero, zero, True, 0x1000, 0x1000, 0x100)
    assert defaults.step == 0x1000
    largest = arx.combine(zero, zero, zero, zero, True, 0x1000, 0xFFFF, 1)
    assert largest.step == 0xFFFF << 8 < (1 << 24) - 1


def test_delay_rejection_and_register_masks():
    core = arx.Core(np.zeros((16, arx.ELEMENTS)), [])
    core.write(arx.DELAY_BASE + 0, 400)
    assert core.read(arx.DELAY_BASE + 0) == 400
    core.write(arx.DELAY_BASE + 1, 401)
    core.write(arx.DELAY_BASE + 17, 448)
    assert core.read(arx.DELAY_BASE + 1) == 0 and core.read(arx.DELAY_BASE + 17) == 0
    assert core.read(arx.STATUS) & arx.STATUS_CFG_REJECT
    core.write(arx.STATUS, arx.STATUS_CFG_REJECT)
    assert core.read(arx.STATUS) == 0
    core.write(arx.DELTA, 0)
    assert core.read(arx.DELTA) == 1
    core.write(arx.DEC_AMP, 0xFFFFFFFF)
    assert core.read(arx.DEC_AMP) == 0x7FFF
    core.write(arx.DOPPLER, 0xFBE8)
    assert core.dop == -1048 and core.read(arx.DOPPLER) == 0xFBE8
    assert core.read(arx.ID) == arx.CHIP_ID and core.read(0x20) == 0


def test_write_index_and_second_sets():
    assert arx.write_index_after_frame(14) == 0
    assert arx.write_index_after_frame(15) == 1
    assert arx.write_index_after_frame(15, dop=-1048) == 2
    core = arx.Core(np.zeros((4000, arx.ELEMENTS)), [(0, arx.OP_WRITE, arx.DOPPLER, 0xFBE8)], end_frame=4000)
    core.run()
    step = (1 << 20) - 1048
    for k, (i, mu) in enumerate(core.positions):
        assert (i << 20) + mu == (1 << 20) + k * step
    timing = arx.Timing()
    last = max(m for m in range(core.v_i.shape[0])
               if arx.FRAME_CYCLES * (4 * m + 4) + timing.history <= 4000 * arx.FRAME_CYCLES)
    expected = sum(1 for k in range(2000) if ((1 << 20) + k * step) >> 20 <= last - 2)
    assert len(core.positions) == expected > last - 2


@pytest.mark.parametrize('name', ['workload', 'doppler', 'bypass', 'spread', 'delays', 'reset_core'])
def test_case_files_match_model(name):
    folder = os.path.join(gen.CASES, name)
    if not os.path.isdir(folder):
        pytest.fail(f'{folder} is missing; run model/gen_cases.py')
    run = getattr(gen, name)()
    _, _, config, expect, _ = gen.build(run)
    with open(os.path.join(folder, 'expect.hex')) as handle:
        listed = [int(line, 16) for line in handle if line.strip() != 'F' * 12]
    assert listed == expect
    assert listed[:-1] + [listed[-1] ^ 1] != expect


def test_timing_check_detects_a_racing_write():
    run = gen.delays()
    packets = run.sessions[0]
    index = next(n for n, packet in enumerate(packets) if packet[0] == 2050)
    packets[index] = (2041,) + packets[index][1:]
    with pytest.raises(gen.TimingDependence):
        gen.build(run)


# ADMISSION
def idle_core(packets, frames=2400, timing=None):
    return arx.Core(np.zeros((frames, arx.ELEMENTS)), packets, timing, end_frame=frames).run()


def enable(user, phase):
    return gen.write(30, arx.USER_BASE + user, gen.user_word(1, phase, 2))


def test_jobs_run_one_at_a_time_in_order_of_readiness():
    timing = arx.Timing(job_gap=6)
    packets = [gen.write(0, arx.DELAY_BASE + 16 * u + 15, 60) for u in range(3)]
    packets += [enable(2, 10), enable(0, 10), enable(1, 12), gen.write(30, arx.CTRL, 1)]
    core = idle_core(packets, 1000, timing)
    first = [(job.user, job.symbol) for job in core.finished_jobs[:3]]
    assert first == [(0, 0), (2, 0), (1, 0)]
    starts = [job.admitted for job in core.finished_jobs[:3]]
    assert starts[1] - starts[0] == starts[2] - starts[1] == arx.JOB_CYCLES + 6
    assert core.finished_jobs[1].written_at_admission == core.finished_jobs[0].written_at_admission + 5


def test_waiting_symbol_takes_a_delay_write_and_running_job_keeps_its_own():
    packets = [gen.write(0, arx.DELAY_BASE + 16 * u + 15, 60) for u in range(2)]
    packets += [enable(0, 10), enable(1, 10), gen.write(30, arx.CTRL, 1)]
    core = idle_core(packets, 600)
    admitted = [job.admitted for job in core.finished_jobs[:2]]
    waiting = admitted[0] // arx.FRAME_CYCLES + 5
    running = admitted[1] // arx.FRAME_CYCLES + 5
    packets += [gen.write(waiting, arx.DELAY_BASE + 16 + 3, 33), gen.write(running, arx.DELAY_BASE + 16 + 4, 44)]
    core = idle_core(packets, 900)
    jobs = [job for job in core.finished_jobs if job.user == 1]
    assert jobs[0].delays[3:5] == [33, 0]
    assert jobs[1].delays[3:5] == [33, 44]


def test_stale_symbol_is_skipped_and_the_next_is_despread():
    rng = np.random.default_rng(8)
    adc = rng.integers(-3000, 3000, (3400, arx.ELEMENTS))
    packets = [gen.write(0, arx.DELAY_BASE + 15, 60), enable(0, 10), gen.write(30, arx.CTRL, 4),
               gen.write(2600, arx.CTRL, 5)]
    core = arx.Core(adc, packets, end_frame=3400).run()
    ages = [(job.symbol, job.skip, job.age_at_admission) for job in core.finished_jobs]
    skipped = [age for _, skip, age in ages if skip]
    despread = [age for _, skip, age in ages if not skip]
    assert skipped and min(skipped) > arx.SKIP_AGE and max(despread) <= arx.SKIP_AGE
    assert core.skips == len(skipped) and core.read(arx.STATUS) & arx.STATUS_SYMBOL_SKIP
    fields = arx.split_packet(core.decisions[0][1])
    assert (fields['skipped'], fields['y_i'], fields['y_q'], fields['count']) == (1, 0, 0, 0)
    assert [symbol for symbol, _, _ in ages] == list(range(len(ages)))




def test_doppler_loop_arithmetic():
    one = 1 << arx.LOOP_FRACTION
    err = ((3 << 26) - (5 << 16)) >> 16
    integ, dop = arx.doppler_update(100 * one, 5 << 16, 3 << 26, 8, 12)
    assert integ == 100 * one + err * 16 and dop == round(100 + err / 4096 + err / 256)
    integ, dop = arx.doppler_update(32000 * one, 0, 1 << 40, 0, 0)
    assert (integ, dop) == ((1 << 31) - 1, 32767)
    integ, dop = arx.doppler_update(-32000 * one, 1 << 40, 0, 0, 0)
    assert (integ, dop) == (-(1 << 31), -32768)


def test_doppler_loop_has_no_bias():
    # equal and opposite errors leave the integrator where it was
    integ = 1425 << arx.LOOP_FRACTION
    for sign in [1, -1] * 50:
        integ, dop = arx.doppler_update(integ, 0, sign * (300 << 16), 8, 12)
    assert integ == 1425 << arx.LOOP_FRACTION and dop == 1424
    integ, dop = arx.doppler_update(integ, 0, 0, 8, 12)
    assert dop == 1425
