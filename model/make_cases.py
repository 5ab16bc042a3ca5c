import pathlib
import sys

import numpy as np

import engine
import fixed_fft
import pcode

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
ALIGNMENTS = 32
SLOTS = 3
NOISE_RMS = 2.5
SUM_DIGITS = (engine.SUM_BITS + 3) // 4

CASES = {
    "acq_weak": dict(
        prn=17, time=2_914_563_217_000, delay=300, doppler_bin=2, amplitude=0.6,
        noise=NOISE_RMS, phase=0.7, seed=11,
        offsets=(-4, -3, -2, -1, 0, 1, 2, 3),
    ),
    "acq_strong": dict(
        prn=23, time=3 * pcode.X1_EPOCH - engine.SLOT_CHIPS - 40, delay=77, doppler_bin=-3,
        amplitude=0.9, noise=NOISE_RMS, phase=2.1, seed=23,
        offsets=(-4, -3, -2, -1, 0, 1, 2, 3),
    ),
    "extremes": dict(
        prn=5, time=pcode.WEEK - 100, week_end=100, delay=130, doppler_bin=0, amplitude=None,
        offsets=(0, 1, 1023, 512, 0, 2, 3, 4),
    ),
    "acq_long": dict(
        prn=29, time=1_234_567_890, delay=211, doppler_bin=1, amplitude=0.9,
        noise=NOISE_RMS, phase=0.4, seed=41,
        offsets=(-4, -3, -2, -1, 0, 1, 2, 3), slots=22,
    ),
}

# the captures of later slots wrap around the sample file, where the signal no longer lines up with the reference
DETECTED_SLOTS = 3


# the signal takes every chip from the jump to its time, not from the stepped
# generator that makes the reference, so the two check each other
def satellite_code(prn, time, delay):
    chip_offset = (np.arange(engine.RAW_LENGTH) - 2 * delay) // 4
    first = int(chip_offset.min())
    chips = pcode.code_at(range(time + first, time + int(chip_offset.max()) + 1), prn)
    return chips[chip_offset - first]


def quantize(value):
    return np.clip(np.floor(value + 0.5), -8, 7).astype(np.int64)


def noisy_samples(case):
    code = satellite_code(case["prn"], case["time"], case["delay"])
    raw_index = np.arange(engine.RAW_LENGTH)
    phase = 2 * np.pi * case["doppler_bin"] * raw_index / (2 * fixed_fft.POINTS) + case["phase"]
    carrier = case["amplitude"] * (1 - 2 * code) * np.exp(1j * phase)
    # the legacy generator keeps its stream across numpy releases
    noise = np.random.RandomState(case["seed"]).standard_normal((2, engine.RAW_LENGTH)) * case["noise"]
    return quantize(carrier.real + noise[0]), quantize(carrier.imag + noise[1])


def full_scale_samples(case):
    code = satellite_code(case["prn"], case["time"], case["delay"])
    return np.where(code == 0, 7, -8), np.full(len(code), -8, dtype=np.int64)


def raw_bytes(real, imag):
    return (real & 0xF) << 4 | (imag & 0xF)


def build(case):
    if case["amplitude"] is None:
        raw = raw_bytes(*full_scale_samples(case))
    else:
        raw = raw_bytes(*noisy_samples(case))
    seed_state = pcode.state_at(case["time"], case["prn"])
    offsets = [offset % fixed_fft.POINTS for offset in case["offsets"]]
    results = engine.search_results(raw, seed_state, offsets, case.get("slots", SLOTS), range(ALIGNMENTS))
    records = [[word for word, _ in words] for words in results]
    sums = [power_sum for words in results for _, power_sum in words]
    return raw, seed_state, offsets, records, sums


def check_detection(name, case, offsets, records):
    if case["amplitude"] is None:
        return
    bin_position = offsets.index(case["doppler_bin"] % fixed_fft.POINTS)
    round_number, partition = divmod(bin_position, engine.PARTITIONS)
    for slot in range(DETECTED_SLOTS):
        for alignment in range(0, ALIGNMENTS, 2):
            word = records[alignment][slot * 8 + round_number * 4 + partition]
            fields = engine.decode(word)
            expected = case["delay"] - alignment // 2
            others = [engine.decode(records[alignment][slot * 8 + index])["peak1"]
                      for index in range(8) if index != bin_position]
            if fields["lag1"] != expected or fields["peak1"] <= max(others):
                raise SystemExit(f"{name}: slot {slot} alignment {alignment} finds lag "
                                 f"{fields['lag1']} instead of {expected}")


# the week must begin at the stated chip of the slot-0 window, from the seed's last X1 epoch
def check_week_end(name, case, seed_state):
    if "week_end" not in case:
        return
    state = seed_state
    for chip in range(engine.WINDOW_CHIPS):
        if state == pcode.week_start(case["prn"]):
            break
        state = pcode.step(state)
    if seed_state["epoch"] != pcode.EPOCHS_PER_WEEK - 1 or chip != case["week_end"]:
        raise SystemExit(f"{name}: the week begins at chip {chip} of the slot-0 window, "
                         f"not at chip {case['week_end']}")


def text(lines):
    return "".join(line + "\n" for line in lines)


def case_files(name, case):
    raw, seed_state, offsets, records, sums = build(case)
    check_detection(name, case, offsets, records)
    check_week_end(name, case, seed_state)
    return {
        "samples.hex": text(f"{int(value):02x}" for value in raw),
        "twiddle.hex": text(f"{word:08x}" for word in fixed_fft.twiddle_words()),
        "seed.hex": text(f"{word:08x}" for word in pcode.seed_words(seed_state)),
        "offsets.hex": text(f"{offset:03x}" for offset in offsets),
        "expected.hex": text(f"{word:016x}" for words in records for word in words),
        "sums.hex": text(f"{power_sum:0{SUM_DIGITS}x}" for power_sum in sums),
    }


def write_case(name, case):
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, contents in case_files(name, case).items():
        (folder / file_name).write_text(contents)


def main(names):
    for name in names or CASES:
        write_case(name, CASES[name])


if __name__ == "__main__":
    main(sys.argv[1:])
