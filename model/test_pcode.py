import pcode

# first 12 chips of the P-code in octal, from the GPS Interface Specification
# IS-GPS-200, Table 3-Ia (code phase assignments)
FIRST_CHIPS = {1: 0o4444, 2: 0o4000, 3: 0o4222, 4: 0o4333, 5: 0o4377}


def octal_chips(prn):
    sequence, _ = pcode.chips(pcode.state_at(0, prn), 12)
    return int("".join(str(bit) for bit in sequence), 2)


def test_first_chips():
    found = {prn: octal_chips(prn) for prn in FIRST_CHIPS}
    assert found == FIRST_CHIPS, "first chips " + ", ".join(
        f"PRN {prn} {found[prn]:04o} against {FIRST_CHIPS[prn]:04o}" for prn in FIRST_CHIPS)


def test_cycle_lengths():
    for init, taps, length in ((pcode.X1A_INIT, pcode.X1A_TAPS, pcode.A_LENGTH),
                               (pcode.X1B_INIT, pcode.X1B_TAPS, pcode.B_LENGTH),
                               (pcode.X2A_INIT, pcode.X2A_TAPS, pcode.A_LENGTH),
                               (pcode.X2B_INIT, pcode.X2B_TAPS, pcode.B_LENGTH)):
        states = pcode.state_table(init, taps, length)
        assert len(set(states)) == length


def assert_steps_match(time, prn, count):
    state = pcode.state_at(time, prn)
    for offset in range(count):
        expected = pcode.state_at(time + offset, prn)
        assert state == expected, f"PRN {prn} time {time} step {offset}: {state} against {expected}"
        state = pcode.step(state)


def test_steps_match_jumps():
    epoch_end = 7 * pcode.X1_EPOCH
    assert_steps_match(123_456_789, 9, 300)
    assert_steps_match(epoch_end - pcode.X1_EPOCH + pcode.B_RUN - 100, 3, 300)
    assert_steps_match(epoch_end - 200, 31, 400)
    assert_steps_match(7 * pcode.X2_EPOCH + 30 - 100, 30, 300)
    assert_steps_match(2 * pcode.X2_EPOCH + pcode.B_RUN + 37 - 100, 37, 300)
    assert_steps_match(0, 37, 100)
    assert_steps_match(pcode.WEEK - 300, 5, 600)


def test_week_wraps():
    assert pcode.state_at(pcode.WEEK + 5, 2) == pcode.state_at(5, 2)
    state = pcode.state_at(pcode.WEEK - 1, 12)
    assert pcode.step(state) == pcode.week_start(12) == pcode.state_at(0, 12)


def test_seed_words():
    state = pcode.state_at(3 * pcode.X2_EPOCH + pcode.X1_EPOCH + 20, 1)
    words = pcode.seed_words(state)
    assert state["hold2"] == 19 and state["c2a"] == pcode.A_CYCLES
    assert words[2] >> 12 == pcode.A_CYCLES and (words[4] >> 20) & 0x3F == 19
    assert words[4] >> 26 == 1
    assert all(word < 1 << 32 for word in words)
