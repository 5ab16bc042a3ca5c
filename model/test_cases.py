import engine
import make_cases
import pcode


def test_committed_cases_are_current():
    for name, case in make_cases.CASES.items():
        for file_name, contents in make_cases.case_files(name, case).items():
            path = make_cases.CASES_DIR / name / file_name
            assert path.read_text() == contents, f"{path} differs from model/make_cases.py"


def test_strong_case_crosses_epoch_end():
    case = make_cases.CASES["acq_strong"]
    state = pcode.state_at(case["time"], case["prn"])
    window_start = engine.SLOT_CHIPS
    events = {}
    for chip in range(2 * engine.SLOT_CHIPS + engine.WINDOW_CHIPS):
        following = pcode.step(state)
        if following["epoch"] != state["epoch"]:
            events["x1_end"] = chip + 1 - window_start
        if following["c1b"] == pcode.B_CYCLES and state["c1b"] != pcode.B_CYCLES:
            events["x1b_halt"] = chip + 1 - window_start
        if following["c2a"] == pcode.A_CYCLES and state["c2a"] != pcode.A_CYCLES:
            events["x2_hold"] = chip + 1 - window_start
        if following["c2a"] == 0 and state["c2a"] == pcode.A_CYCLES:
            events["x2_release"] = chip + 1 - window_start
        state = following
    assert events == dict(x1b_halt=-303, x1_end=40, x2_hold=137, x2_release=174)
