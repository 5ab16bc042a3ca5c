import numpy as np

import engine
import fixed_fft
import make_cases
import pcode

PRN = 11
TIME = 987_654_321


def reference():
    window = engine.reference_windows(pcode.state_at(TIME, PRN), 1)[0]
    return window, engine.reference_spectrum(window)


def averaged(amplitude, seed, delay, doppler_bin, noise=2.5):
    case = dict(prn=PRN, time=TIME, delay=delay, doppler_bin=doppler_bin, amplitude=amplitude,
                noise=noise, phase=0.3 * seed, seed=seed)
    return engine.capture(make_cases.raw_bytes(*make_cases.noisy_samples(case)), 0, 0)


def float_power(real, imag, window, offset):
    signal = np.fft.fft(real + 1j * imag)
    reference_spectrum = np.fft.fft(engine.reference_points(window)[0].astype(float))
    lags = np.fft.fft(np.conj(signal) * np.roll(reference_spectrum, offset))[:engine.LAGS]
    return np.abs(lags) ** 2


def fixed_power(real, imag, spectrum, offset, signal_halving=engine.SIGNAL_HALVING):
    signal = fixed_fft.forward(real, imag, signal_halving)
    return engine.powers(*engine.correlation(signal, spectrum, np.array([offset])))[0]


def test_reference_points():
    real, imag = engine.reference_points(np.array([0, 1] * 128))
    assert list(real[:6]) == [8, 8, -8, -8, 8, 8]
    assert not real[512:].any() and not imag.any()


def test_capture_pairs():
    raw = np.arange(engine.RAW_LENGTH) & 0xFF
    real, imag = engine.capture(raw, 5, 1)
    first = 5 + 2 * engine.SLOT_SAMPLES
    expected = engine.split_raw(raw[first])[1] + engine.split_raw(raw[first + 1])[1]
    assert imag[0] == expected
    assert engine.split_raw(0x8F) == (-8, -1)


def test_noise_free_peak_at_delay():
    window, spectrum = reference()
    for delay, doppler_bin in ((0, 0), (1, -3), (255, 2), (300, 7), (511, -1)):
        real, imag = averaged(3.0, 1, delay, doppler_bin, noise=0.0)
        power = fixed_power(real, imag, spectrum, doppler_bin % 1024)
        assert engine.two_peaks(power)[0] == delay


# weak signals must survive the fixed-point chain. With the chosen scaling it
# finds the true lag wherever floating point does, and differs from it only
# where noise gives two lags within 2% of each other, while halving in every
# stage of the signal transform loses the signal.
def test_weak_signal_matches_float():
    window, spectrum = reference()
    delay, doppler_bin = 211, 1
    agree = found = lost = 0
    for seed in range(16):
        real, imag = averaged(0.3, seed, delay, doppler_bin)
        exact = float_power(real, imag, window, doppler_bin)
        power = fixed_power(real, imag, spectrum, doppler_bin)
        best, second = np.sort(exact)[-1:-3:-1]
        agree += engine.two_peaks(power)[0] == np.argmax(exact) or best < 1.02 * second
        found += np.argmax(exact) == delay
        assert np.argmax(exact) != delay or engine.two_peaks(power)[0] == delay
        assert abs(power.max() * 2 ** 20 / exact.max() - 1) < 0.1
        halved = fixed_power(real, imag, spectrum, doppler_bin, tuple(range(10)))
        lost += engine.two_peaks(halved)[0] != np.argmax(exact)
    assert agree == 16 and found >= 8 and lost >= 12


def test_two_peak_rule():
    assert engine.two_peaks(np.zeros(512, dtype=np.int64)) == (0, 0, 0, 0)
    power = np.zeros(512, dtype=np.int64)
    power[[3, 7, 9]] = [5, 9, 9]
    assert engine.two_peaks(power) == (7, 9, 9, 9)
    power[[3, 7, 9]] = [9, 3, 5]
    assert engine.two_peaks(power) == (3, 9, 9, 5)


def test_record_fields():
    power = np.zeros(512, dtype=np.int64)
    power[10] = (1 << 27) - 1
    power[500] = 3 << 14
    word = engine.record(3, 1, 33, power)
    fields = engine.decode(word)
    assert fields == dict(partition=3, round=1, slot=1, lag1=10, lag2=500, peak1=8191, peak2=3, sum=128)
    power[:] = (1 << 27) - 1
    assert engine.decode(engine.record(0, 0, 0, power))["sum"] == 4095


def test_saturation_in_extremes():
    case = make_cases.CASES["extremes"]
    raw = make_cases.raw_bytes(*make_cases.full_scale_samples(case))
    windows = engine.reference_windows(pcode.state_at(case["time"], case["prn"]), 1)
    spectrum = engine.reference_spectrum(windows[0])
    signal = engine.signal_spectrum(*engine.capture(raw, 0, 0))
    offsets = np.array(case["offsets"]) % 1024
    narrow = engine.correlation_input(signal, spectrum, offsets)
    wide = engine.correlation_input(signal, spectrum, offsets, width=48)
    assert sum((narrow[0][index] != wide[0][index]).any() for index in range(8)) >= 7
    saturated = fixed_fft.transform(*narrow, engine.CORRELATION_HALVING)
    unsaturated = fixed_fft.transform(*narrow, engine.CORRELATION_HALVING, width=48)
    assert all((saturated[0][index] != unsaturated[0][index]).any() for index in range(8))
