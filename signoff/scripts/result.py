"""Result line and figures of the project's own sign-off checks."""

import json
import sys
import traceback
from pathlib import Path


class Result:
    def __init__(self, name, out_dir):
        self.name = name
        self.out_dir = Path(out_dir)
        self.figures = {}
        self.notes = []
        sys.excepthook = self.crashed

    def figure(self, key, value):
        self.figures[key] = value

    def note(self, text):
        self.notes.append(text)

    def write(self, verdict, summary):
        self.out_dir.mkdir(parents=True, exist_ok=True)
        record = {"check": self.name, "verdict": verdict, "summary": summary,
                  "figures": self.figures, "notes": self.notes}
        (self.out_dir / f"{self.name}.json").write_text(json.dumps(record, indent=1) + "\n")
        print(f"{self.name} {verdict}: {summary}")
        for text in self.notes:
            print(f"  note: {text}")
        if verdict != "PASS":
            # the row that signoff/pending takes while the miss stands
            print(f"  pending: {self.name}  {summary}")

    def finish(self, passed, summary):
        self.write("PASS" if passed else "FAIL", summary)
        sys.exit(0 if passed else 1)

    def fail_to_run(self, reason):
        self.write("FAIL", f"could not run: {reason}")
        sys.exit(1)

    # An exception is a check that could not run, never a pass.
    def crashed(self, kind, value, trace):
        if kind is SystemExit:
            return
        traceback.print_exception(kind, value, trace)
        self.write("FAIL", f"could not run: {kind.__name__}: {value}")
        sys.exit(1)


def read_table(path):
    """KEY<tab>VALUE lines as a dict, or None when the file is missing or a line is not a pair."""
    path = Path(path)
    if not path.is_file():
        return None
    table = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            return None
        table[fields[0]] = fields[1]
    return table
