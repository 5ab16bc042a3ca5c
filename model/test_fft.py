import numpy as np

import engine
import fixed_fft


def test_twiddles():
    real, imag = fixed_fft.twiddle_table()
    assert (real[0], imag[0]) == (32767, 0)
    assert (real[128], imag[128]) == (23170, -23170)
    exact = 32767 * np.exp(-2j * np.pi * np.arange(512) / 1024)
    assert np.max(np.abs(fixed_fft.TWIDDLE_REAL - exact.real)) <= 0.5
    assert np.max(np.abs(fixed_fft.TWIDDLE_IMAG - exact.imag)) <= 0.5
    words = fixed_fft.twiddle_words()
    assert words[0] == 0x7FFF0000 and words[128] == 0x5A82A57E


def test_bit_reverse():
    assert fixed_fft.bit_reverse(1) == 512 and fixed_fft.bit_reverse(0x2AA) == 0x155
    assert sorted(fixed_fft.BIT_REVERSED.tolist()) == list(range(1024))


def error_against_numpy(real, imag, halving_stages=()):
    fixed_real, fixed_imag = fixed_fft.forward(real, imag, halving_stages)
    exact = np.fft.fft(real + 1j * imag) / 2 ** len(halving_stages)
    return (fixed_real + 1j * fixed_imag) - exact


# each twiddle product rounds by at most 0.5 in each part, and later stages pass
# that error on unscaled, so a lag collects the errors of 1,023 products.
def test_unscaled_against_numpy():
    rng = np.random.default_rng(3)
    for _ in range(8):
        real = rng.integers(-16, 15, 1024)
        imag = rng.integers(-16, 15, 1024)
        error = error_against_numpy(real, imag)
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < 2 * np.sqrt(1023 / 6)
        assert np.max(np.abs(error.real)) < 1023 * 0.6 and np.max(np.abs(error.imag)) < 1023 * 0.6


def test_halving_against_numpy():
    rng = np.random.default_rng(4)
    for _ in range(8):
        real = rng.integers(-750, 750, 1024)
        imag = rng.integers(-750, 750, 1024)
        error = error_against_numpy(real, imag, (1, 3, 5, 7, 9))
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < 4


def test_impulse_and_tone():
    real = np.zeros(1024, dtype=np.int64)
    real[0] = 100
    out_real, out_imag = fixed_fft.forward(real, np.zeros(1024, dtype=np.int64))
    assert np.all(out_real == 100) and np.all(out_imag == 0)

    tone = np.exp(2j * np.pi * 37 * np.arange(1024) / 1024) * 15
    out_real, out_imag = fixed_fft.forward(np.round(tone.real), np.round(tone.imag), (8, 9))
    power = out_real.astype(float) ** 2 + out_imag.astype(float) ** 2
    assert np.argmax(power) == 37 and abs(out_real[37] - 3840) < 50


def test_full_scale_inputs_do_not_saturate():
    gain = 1024 >> len(engine.SIGNAL_HALVING)
    for level in (-16, 14):
        real = np.full(1024, level, dtype=np.int64)
        assert engine.signal_spectrum(real, real)[0][0] == gain * level
    rng = np.random.default_rng(5)
    real = rng.choice([-16, 14], 1024)
    imag = rng.choice([-16, 14], 1024)
    narrow = engine.signal_spectrum(real, imag)
    wide = fixed_fft.forward(real, imag, engine.SIGNAL_HALVING, width=40)
    assert np.array_equal(narrow[0], wide[0]) and np.array_equal(narrow[1], wide[1])
    assert engine.reference_spectrum(np.zeros(256, dtype=np.int64))[0][0] == 512 * engine.REFERENCE_LEVEL


def test_saturation():
    maximum = (1 << (fixed_fft.DATA_WIDTH - 1)) - 1
    real = np.full(1024, maximum // 2, dtype=np.int64)
    out_real, _ = fixed_fft.forward(real, np.zeros(1024, dtype=np.int64))
    assert out_real[0] == maximum
    out_real, _ = fixed_fft.forward(-real, np.zeros(1024, dtype=np.int64))
    assert out_real[0] == -maximum
