import numpy as np

X1A_TAPS = (6, 8, 11, 12)
X1B_TAPS = (1, 2, 5, 8, 9, 10, 11, 12)
X2A_TAPS = (1, 3, 4, 5, 7, 8, 9, 10, 11, 12)
X2B_TAPS = (2, 3, 4, 8, 9, 12)


def state_from_stages(stages):
    return sum(bit << position for position, bit in enumerate(stages))


X1A_INIT = state_from_stages((0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 0)[::-1])
X1B_INIT = state_from_stages((0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0)[::-1])
X2A_INIT = state_from_stages((1, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 1)[::-1])
X2B_INIT = state_from_stages((0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0)[::-1])

A_LENGTH = 4092
B_LENGTH = 4093
B_CYCLES = 3749
A_CYCLES = 3750
X2_HOLD = 37
X1_EPOCH = A_LENGTH * A_CYCLES
X2_EPOCH = X1_EPOCH + X2_HOLD
B_RUN = B_LENGTH * B_CYCLES
EPOCHS_PER_WEEK = 403200
WEEK = X1_EPOCH * EPOCHS_PER_WEEK


def shift(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> (tap - 1)) & 1
    return ((state << 1) & 0xFFF) | feedback


def state_table(init, taps, length):
    states = [init]
    for _ in range(length - 1):
        states.append(shift(states[-1], taps))
    return states


X1A_STATES = state_table(X1A_INIT, X1A_TAPS, A_LENGTH)
X1B_STATES = state_table(X1B_INIT, X1B_TAPS, B_LENGTH)
X2A_STATES = state_table(X2A_INIT, X2A_TAPS, A_LENGTH)
X2B_STATES = state_table(X2B_INIT, X2B_TAPS, B_LENGTH)

L1A = X1A_STATES[A_LENGTH - 1]
L1B = X1B_STATES[B_LENGTH - 1]
L2A = X2A_STATES[A_LENGTH - 1]
L2B = X2B_STATES[B_LENGTH - 1]


# the delayed X2 of a PRN is held through the first prn chips of a week
def week_start(prn):
    return dict(x1a=X1A_INIT, c1a=0, x1b=X1B_INIT, c1b=0,
                x2a=X2A_INIT, c2a=A_CYCLES, x2b=X2B_INIT, c2b=B_CYCLES, hold2=X2_HOLD - prn, epoch=0, prn=prn)


def chip(state):
    return ((state["x1a"] ^ state["x1b"] ^ state["x2a"] ^ state["x2b"]) >> 11) & 1


def step(state):
    old = state
    new = dict(old)

    x1_end = old["x1a"] == L1A and old["c1a"] == A_CYCLES - 1
    if old["x1a"] == L1A:
        new["x1a"] = X1A_INIT
        new["c1a"] = 0 if x1_end else old["c1a"] + 1
    else:
        new["x1a"] = shift(old["x1a"], X1A_TAPS)
    if x1_end:
        new["x1b"], new["c1b"] = X1B_INIT, 0
    elif old["c1b"] == B_CYCLES:
        pass
    elif old["x1b"] == L1B:
        new["x1b"], new["c1b"] = X1B_INIT, old["c1b"] + 1
    else:
        new["x1b"] = shift(old["x1b"], X1B_TAPS)

    if old["c2a"] == A_CYCLES:
        if old["hold2"] == X2_HOLD - 1:
            new["c2a"], new["c2b"], new["hold2"] = 0, 0, 0
        else:
            new["hold2"] = old["hold2"] + 1
    else:
        if old["x2a"] == L2A:
            new["x2a"], new["c2a"] = X2A_INIT, old["c2a"] + 1
        else:
            new["x2a"] = shift(old["x2a"], X2A_TAPS)
        if old["c2b"] == B_CYCLES:
            pass
        elif old["x2b"] == L2B:
            new["x2b"], new["c2b"] = X2B_INIT, old["c2b"] + 1
        else:
            new["x2b"] = shift(old["x2b"], X2B_TAPS)

    if x1_end:
        if old["epoch"] == EPOCHS_PER_WEEK - 1:
            new = week_start(old["prn"])
        else:
            new["epoch"] = old["epoch"] + 1
    return new


def chips(state, count):
    sequence = np.empty(count, dtype=np.int64)
    for index in range(count):
        sequence[index] = chip(state)
        state = step(state)
    return sequence, state


def x1_at(position):
    c1a, phase_a = divmod(position, A_LENGTH)
    if position < B_RUN:
        c1b, phase_b = divmod(position, B_LENGTH)
        x1b = X1B_STATES[phase_b]
    else:
        c1b, x1b = B_CYCLES, X1B_INIT
    return X1A_STATES[phase_a], c1a, x1b, c1b


def x2_at(position):
    if position < X1_EPOCH:
        c2a, phase_a = divmod(position, A_LENGTH)
        x2a, hold2 = X2A_STATES[phase_a], 0
    else:
        c2a, x2a, hold2 = A_CYCLES, X2A_INIT, position - X1_EPOCH
    if position < B_RUN:
        c2b, phase_b = divmod(position, B_LENGTH)
        x2b = X2B_STATES[phase_b]
    else:
        c2b, x2b = B_CYCLES, X2B_INIT
    return x2a, c2a, x2b, c2b, hold2


def state_at(time, prn):
    time %= WEEK
    epoch, x1_position = divmod(time, X1_EPOCH)
    x1a, c1a, x1b, c1b = x1_at(x1_position)
    if time < prn:
        x2a, c2a, x2b, c2b, hold2 = X2A_INIT, A_CYCLES, X2B_INIT, B_CYCLES, X2_HOLD - prn + time
    else:
        x2a, c2a, x2b, c2b, hold2 = x2_at((time - prn) % X2_EPOCH)
    return dict(x1a=x1a, c1a=c1a, x1b=x1b, c1b=c1b,
                x2a=x2a, c2a=c2a, x2b=x2b, c2b=c2b, hold2=hold2, epoch=epoch, prn=prn)


def code_at(times, prn):
    return np.array([chip(state_at(int(time), prn)) for time in times], dtype=np.int64)


def seed_words(state):
    return [
        state["x1a"] | state["c1a"] << 12,
        state["x1b"] | state["c1b"] << 12,
        state["x2a"] | state["c2a"] << 12,
        state["x2b"] | state["c2b"] << 12,
        state["epoch"] | state["hold2"] << 20 | state["prn"] << 26,
    ]
