import numpy as np

import engine
import make_cases
import sum_scale


def case_lines(name, file_name):
    return [int(line, 16) for line in (make_cases.CASES_DIR / name / file_name).read_text().split()]


# one full-scale lag and one small one, a power sum of 134,266,879
def two_lags():
    power = np.zeros(engine.LAGS, dtype=np.int64)
    power[10] = (1 << engine.POWER_BITS) - 1
    power[500] = 3 << 14
    return power


def test_sum_field_revision0():
    assert engine.SUM_SHIFTS[0] == 23
    assert engine.decode(engine.record(3, 1, 33, two_lags(), revision=0))["sum"] == 16
    assert engine.sum_field((4095 << 23) + (1 << 23) - 1, revision=0) == 4095
    assert engine.sum_field(4096 << 23, revision=0) == 4095
    full = np.full(engine.LAGS, (1 << engine.POWER_BITS) - 1, dtype=np.int64)
    assert engine.decode(engine.record(0, 0, 0, full, revision=0))["sum"] == 4095


def test_sum_field_revision1():
    assert engine.SUM_SHIFTS[1] == 20 and engine.REVISION == 1
    assert engine.decode(engine.record(3, 1, 33, two_lags(), revision=1))["sum"] == 128
    assert engine.sum_field((1 << 20) - 1, revision=1) == 0
    assert engine.sum_field((4095 << 20) + (1 << 20) - 1, revision=1) == 4095
    assert engine.sum_field(4096 << 20, revision=1) == 4095
    assert engine.sum_field((1 << engine.SUM_BITS) - 1, revision=1) == 4095


# the committed records are at revision 1, and their power sums give every sum field at that shift
def test_committed_sums_match_records():
    for name, case in make_cases.CASES.items():
        words = case_lines(name, "expected.hex")
        sums = case_lines(name, "sums.hex")
        assert len(words) == len(sums) == make_cases.ALIGNMENTS * case.get("slots", make_cases.SLOTS) * 8
        assert max(sums) < 1 << engine.SUM_BITS
        assert engine.sum_mismatches(words, sums) == [], name


# the same check must reject the records at the shift of revision 0, and a power sum one step off
def test_sum_check_rejects_wrong_shift():
    for name in make_cases.CASES:
        words = case_lines(name, "expected.hex")
        sums = case_lines(name, "sums.hex")
        assert len(engine.sum_mismatches(words, sums, revision=0)) > 700, name
        sums[5] += 1 << engine.SUM_SHIFTS[1]
        assert engine.sum_mismatches(words, sums) == [5], name


def test_full_range_noise_below_limit():
    _, sums = sum_scale.case_sums(sum_scale.noise_case())
    assert sum_scale.fields(sums, engine.REVISION).max() < engine.SUM_LIMIT
    _, extremes = sum_scale.case_sums(make_cases.CASES["extremes"])
    assert np.sum(sum_scale.fields(extremes, engine.REVISION) == engine.SUM_LIMIT) == 45
