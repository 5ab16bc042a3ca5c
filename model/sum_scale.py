"""Sum field of the records at the shifts of revisions 0 and 1.

For every test case, and for a noise input that uses the raw samples' whole
range (about 1% of samples clipped), prints the power sums of the first three
dwells at all 32 alignments and the sum field that each shift gives.
"""
import math
import sys

import numpy as np

import engine
import fixed_fft
import make_cases
import pcode

SHIFTS = engine.SUM_SHIFTS
CLIPPED = 0.01


def clipped_fraction(rms):
    # quantize() clips a sample at or above 7.5 and below -8.5
    tail = lambda level: 0.5 * math.erfc(level / (rms * math.sqrt(2)))
    return tail(7.5) + tail(8.5)


def full_range_rms():
    low, high = 1.0, 8.0
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if clipped_fraction(middle) < CLIPPED else (low, middle)
    return round(low, 3)


def power_sums(raw, seed_state, offsets):
    references = [engine.reference_spectrum(window)
                  for window in engine.reference_windows(seed_state, make_cases.SLOTS)]
    sums = []
    for alignment in range(make_cases.ALIGNMENTS):
        for slot in range(make_cases.SLOTS):
            signal = engine.signal_spectrum(*engine.capture(raw, alignment, slot))
            real, imag = engine.correlation(signal, references[slot],
                                            np.asarray(offsets).reshape(engine.ROUNDS, engine.PARTITIONS))
            sums.extend(int(value) for value in engine.powers(real, imag).sum(axis=-1).ravel())
    return np.array(sums, dtype=np.int64)


def case_sums(case):
    if case["amplitude"] is None:
        raw = make_cases.raw_bytes(*make_cases.full_scale_samples(case))
    else:
        raw = make_cases.raw_bytes(*make_cases.noisy_samples(case))
    offsets = [offset % fixed_fft.POINTS for offset in case["offsets"]]
    return raw, power_sums(raw, pcode.state_at(case["time"], case["prn"]), offsets)


def noise_case():
    return dict(make_cases.CASES["acq_weak"], amplitude=0.0, noise=full_range_rms(), seed=101)


def fields(sums, revision):
    return np.minimum(sums >> SHIFTS[revision], engine.SUM_LIMIT)


def row(name, raw, sums):
    real, imag = engine.split_raw(raw)
    clipped = np.mean(np.concatenate([real, imag]) == -8) + np.mean(np.concatenate([real, imag]) == 7)
    cells = [name, f"{clipped / 2:.2%}"]
    for revision in SHIFTS:
        field = fields(sums, revision)
        cells.append(f"{int(field.min())} / {int(np.median(field))} / {int(field.max())}"
                     f" ({int(np.sum(field == engine.SUM_LIMIT))} at 4,095)")
    return cells


def main():
    rows = []
    for name, case in make_cases.CASES.items():
        raw, sums = case_sums(case)
        rows.append(row(name, raw, sums))
    noise = noise_case()
    raw, noise_sums = case_sums(noise)
    rows.append(row(f"noise, rms {noise['noise']} LSB", raw, noise_sums))
    header = ["input", "samples at a rail", f"field at 2W - 5 ({SHIFTS[0]}): min / median / max",
              f"field at 2W - 8 ({SHIFTS[1]}): min / median / max"]
    print("\t".join(header))
    for cells in rows:
        print("\t".join(cells))
    sys.exit(0 if np.all(fields(noise_sums, engine.REVISION) < engine.SUM_LIMIT) else 1)


if __name__ == "__main__":
    main()
