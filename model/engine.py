import numpy as np

import fixed_fft
import pcode

RAW_LENGTH = 16384
CAPTURE = 1024
SLOT_SAMPLES = 2768
SLOT_CHIPS = 1384
WINDOW_CHIPS = 256
REFERENCE_LEVEL = 1 << (fixed_fft.DATA_WIDTH - 11)
SIGNAL_HALVING = tuple(range(fixed_fft.STAGES - (16 - fixed_fft.DATA_WIDTH), fixed_fft.STAGES))
PRODUCT_SHIFT = fixed_fft.DATA_WIDTH - 11
CORRELATION_HALVING = (1, 3, 5, 7, 9)
POWER_BITS = 2 * fixed_fft.DATA_WIDTH - 1
SUM_BITS = 2 * fixed_fft.DATA_WIDTH + 8
PEAK_SHIFT = POWER_BITS - 13
# the record's sum field is the power sum shifted by the revision's shift, where the revision code is
# the one in bits 7:4 of the ID registers
SUM_SHIFTS = {0: 2 * fixed_fft.DATA_WIDTH - 5, 1: 2 * fixed_fft.DATA_WIDTH - 8}
REVISION = 1
SUM_LIMIT = 4095
LAGS = 512
PARTITIONS = 4
ROUNDS = 2


def signed_nibble(value):
    value = np.asarray(value, dtype=np.int64) & 0xF
    return value - ((value & 0x8) << 1)


def split_raw(raw_bytes):
    raw_bytes = np.asarray(raw_bytes, dtype=np.int64)
    return signed_nibble(raw_bytes >> 4), signed_nibble(raw_bytes)


def capture(raw_bytes, alignment, slot):
    raw_i, raw_q = split_raw(raw_bytes)
    first = alignment + 2 * slot * SLOT_SAMPLES
    index = (first + np.arange(2 * CAPTURE)) % len(raw_i)
    pairs_i = raw_i[index].reshape(CAPTURE, 2)
    pairs_q = raw_q[index].reshape(CAPTURE, 2)
    return pairs_i.sum(axis=1), pairs_q.sum(axis=1)


def reference_points(window_chips):
    real = np.zeros(CAPTURE, dtype=np.int64)
    level = np.where(np.asarray(window_chips) == 0, REFERENCE_LEVEL, -REFERENCE_LEVEL)
    real[:2 * WINDOW_CHIPS] = np.repeat(level, 2)
    return real, np.zeros(CAPTURE, dtype=np.int64)


def reference_windows(seed_state, slots):
    sequence, _ = pcode.chips(seed_state, (slots - 1) * SLOT_CHIPS + WINDOW_CHIPS)
    return [sequence[slot * SLOT_CHIPS:slot * SLOT_CHIPS + WINDOW_CHIPS] for slot in range(slots)]


def reference_spectrum(window_chips):
    return fixed_fft.forward(*reference_points(window_chips))


def signal_spectrum(real, imag):
    return fixed_fft.forward(real, imag, SIGNAL_HALVING)


def correlation_input(signal, reference, offset, width=fixed_fft.DATA_WIDTH):
    signal_real, signal_imag = (np.asarray(part, dtype=np.int64) for part in signal)
    reference_real, reference_imag = (np.asarray(part, dtype=np.int64) for part in reference)
    offset = np.asarray(offset, dtype=np.int64)[..., None]
    k = np.arange(fixed_fft.POINTS)
    shifted = (k - offset) % fixed_fft.POINTS
    rr = np.take_along_axis(np.broadcast_to(reference_real, shifted.shape), shifted, axis=-1)
    ri = np.take_along_axis(np.broadcast_to(reference_imag, shifted.shape), shifted, axis=-1)

    product_real = signal_real * rr + signal_imag * ri
    product_imag = signal_real * ri - signal_imag * rr
    rounding = 1 << (PRODUCT_SHIFT - 1)
    product_real = fixed_fft.saturate((product_real + rounding) >> PRODUCT_SHIFT, width)
    product_imag = fixed_fft.saturate((product_imag + rounding) >> PRODUCT_SHIFT, width)

    position = fixed_fft.BIT_REVERSED[shifted]
    input_real = np.zeros_like(product_real)
    input_imag = np.zeros_like(product_imag)
    np.put_along_axis(input_real, position, product_real, axis=-1)
    np.put_along_axis(input_imag, position, product_imag, axis=-1)
    return input_real, input_imag


def correlation(signal, reference, offset, width=fixed_fft.DATA_WIDTH):
    return fixed_fft.transform(*correlation_input(signal, reference, offset, width), CORRELATION_HALVING, width)


def powers(real, imag):
    real = real[..., :LAGS]
    imag = imag[..., :LAGS]
    power = real * real + imag * imag
    if np.any(power >= 1 << POWER_BITS):
        raise OverflowError(f"lag power does not fit {POWER_BITS} bits")
    return power


def two_peaks(power):
    first_lag, first_power = 0, 0
    second_lag, second_power = 0, 0
    for lag, value in enumerate(power.tolist()):
        if value > first_power:
            second_lag, second_power = first_lag, first_power
            first_lag, first_power = lag, value
        elif value > second_power:
            second_lag, second_power = lag, value
    return first_lag, first_power, second_lag, second_power


def sum_field(power_sum, revision=REVISION):
    return min(power_sum >> SUM_SHIFTS[revision], SUM_LIMIT)


def record(partition, round_number, slot, power, revision=REVISION):
    first_lag, first_power, second_lag, second_power = two_peaks(power)
    power_sum = int(power.sum())
    return (partition << 62
            | round_number << 61
            | (slot % 32) << 56
            | first_lag << 47
            | second_lag << 38
            | (first_power >> PEAK_SHIFT) << 25
            | (second_power >> PEAK_SHIFT) << 12
            | sum_field(power_sum, revision))


FIELDS = (
    ("partition", 62, 2),
    ("round", 61, 1),
    ("slot", 56, 5),
    ("lag1", 47, 9),
    ("lag2", 38, 9),
    ("peak1", 25, 13),
    ("peak2", 12, 13),
    ("sum", 0, 12),
)


def decode(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


# lines whose sum field is not the one that the revision gives for the line's power sum
def sum_mismatches(words, sums, revision=REVISION):
    if len(words) != len(sums):
        raise ValueError(f"{len(words)} records against {len(sums)} power sums")
    return [line for line, (word, power_sum) in enumerate(zip(words, sums))
            if decode(word)["sum"] != sum_field(power_sum, revision)]


# each record with the full power sum that its sum field is taken from
def dwell_results(raw_bytes, alignment, slot, reference, offsets, revision=REVISION):
    signal = signal_spectrum(*capture(raw_bytes, alignment, slot))
    offsets = np.asarray(offsets, dtype=np.int64).reshape(ROUNDS, PARTITIONS)
    real, imag = correlation(signal, reference, offsets)
    power = powers(real, imag)
    return [(record(partition, round_number, slot, power[round_number, partition], revision),
             int(power[round_number, partition].sum()))
            for round_number in range(ROUNDS) for partition in range(PARTITIONS)]


def dwell_records(raw_bytes, alignment, slot, reference, offsets, revision=REVISION):
    return [word for word, _ in dwell_results(raw_bytes, alignment, slot, reference, offsets, revision)]


def search_results(raw_bytes, seed_state, offsets, slots=3, alignments=range(32), revision=REVISION):
    references = [reference_spectrum(window) for window in reference_windows(seed_state, slots)]
    return [[result for slot in range(slots)
             for result in dwell_results(raw_bytes, alignment, slot, references[slot], offsets, revision)]
            for alignment in alignments]


def search_records(raw_bytes, seed_state, offsets, slots=3, alignments=range(32), revision=REVISION):
    return [[word for word, _ in results]
            for results in search_results(raw_bytes, seed_state, offsets, slots, alignments, revision)]
