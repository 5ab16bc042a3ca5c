import importlib
import pathlib
import sys
import time
import traceback

failures = 0
passes = 0
for path in sorted(pathlib.Path(__file__).resolve().parent.glob("test_*.py")):
    module = importlib.import_module(path.stem)
    for name in sorted(name for name in dir(module) if name.startswith("test_")):
        start = time.time()
        try:
            getattr(module, name)()
            passes += 1
            verdict = "pass"
        except Exception:
            failures += 1
            verdict = "FAIL"
            traceback.print_exc()
        print(f"{verdict} {path.stem}.{name} {time.time() - start:.2f} s")

print(f"{passes} passed, {failures} failed")
sys.exit(1 if failures else 0)
