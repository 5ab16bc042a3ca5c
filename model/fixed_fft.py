import numpy as np

DATA_WIDTH = 14
POINTS = 1024
STAGES = 10
TWIDDLE_SCALE = 32767


def saturate(value, width=DATA_WIDTH):
    return np.clip(value, 1 - (1 << (width - 1)), (1 << (width - 1)) - 1)


def round_half_away(value):
    return np.where(value >= 0, np.floor(value + 0.5), -np.floor(-value + 0.5)).astype(np.int64)


def twiddle_table():
    angle = 2 * np.pi * np.arange(256) / POINTS
    return round_half_away(TWIDDLE_SCALE * np.cos(angle)), round_half_away(-TWIDDLE_SCALE * np.sin(angle))


def twiddle_words():
    real, imag = twiddle_table()
    return [(int(i) & 0xFFFF) << 16 | (int(q) & 0xFFFF) for i, q in zip(real, imag)]


def folded_twiddles():
    real, imag = twiddle_table()
    return np.concatenate([real, imag]), np.concatenate([imag, -real])


def bit_reverse(index, bits=STAGES):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


BIT_REVERSED = bit_reverse(np.arange(POINTS))
TWIDDLE_REAL, TWIDDLE_IMAG = folded_twiddles()


def transform(real, imag, halving_stages=(), width=DATA_WIDTH):
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    batch = real.shape[:-1]
    for stage in range(STAGES):
        span = 1 << stage
        shape = batch + (POINTS // (2 * span), 2, span)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        exponent = np.arange(span) << (9 - stage)
        wr = TWIDDLE_REAL[exponent]
        wi = TWIDDLE_IMAG[exponent]

        ar, ai = real[..., 0, :], imag[..., 0, :]
        br, bi = real[..., 1, :], imag[..., 1, :]
        tr = (br * wr - bi * wi + (1 << 14)) >> 15
        ti = (br * wi + bi * wr + (1 << 14)) >> 15

        shift = 1 if stage in halving_stages else 0
        upper_real = saturate((ar + tr + shift) >> shift, width)
        upper_imag = saturate((ai + ti + shift) >> shift, width)
        lower_real = saturate((ar - tr + shift) >> shift, width)
        lower_imag = saturate((ai - ti + shift) >> shift, width)
        real = np.stack([upper_real, lower_real], axis=-2).reshape(batch + (POINTS,))
        imag = np.stack([upper_imag, lower_imag], axis=-2).reshape(batch + (POINTS,))
    return real, imag


def forward(real, imag, halving_stages=(), width=DATA_WIDTH):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return transform(real[..., BIT_REVERSED], imag[..., BIT_REVERSED], halving_stages, width)
