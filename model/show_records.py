import pathlib
import sys

import engine

ALIGNMENTS = 32


def main(arguments):
    if not arguments:
        raise SystemExit("usage: show_records.py CASE_FOLDER [ALIGNMENT]")
    words = [int(line, 16) for line in (pathlib.Path(arguments[0]) / "expected.hex").read_text().split()]
    per_alignment = len(words) // ALIGNMENTS
    alignments = [int(arguments[1])] if len(arguments) > 1 else range(ALIGNMENTS)
    names = [name for name, _, _ in engine.FIELDS]
    print("align " + " ".join(f"{name:>9}" for name in names) + "  word")
    for alignment in alignments:
        for word in words[alignment * per_alignment:(alignment + 1) * per_alignment]:
            fields = engine.decode(word)
            print(f"{alignment:5d} " + " ".join(f"{fields[name]:9d}" for name in names) + f"  {word:016x}")


if __name__ == "__main__":
    main(sys.argv[1:])
