import pathlib
import sys

import engine

RECORDS_PER_ALIGNMENT = 24


def main(arguments):
    if not arguments:
        raise SystemExit("usage: show_records.py CASE_FOLDER [ALIGNMENT]")
    words = [int(line, 16) for line in (pathlib.Path(arguments[0]) / "expected.hex").read_text().split()]
    alignments = [int(arguments[1])] if len(arguments) > 1 else range(len(words) // RECORDS_PER_ALIGNMENT)
    names = [name for name, _, _ in engine.FIELDS]
    print("align " + " ".join(f"{name:>9}" for name in names) + "  word")
    for alignment in alignments:
        for word in words[alignment * RECORDS_PER_ALIGNMENT:(alignment + 1) * RECORDS_PER_ALIGNMENT]:
            fields = engine.decode(word)
            print(f"{alignment:5d} " + " ".join(f"{fields[name]:9d}" for name in names) + f"  {word:016x}")


if __name__ == "__main__":
    main(sys.argv[1:])
