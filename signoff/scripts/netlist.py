"""Structural Verilog netlists: the cells each module instantiates, and the top's ports."""

import re
from collections import Counter
from pathlib import Path

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_modules(paths):
    """{module: Counter of the cell or module names it instantiates}; ValueError on what it can't read."""
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise ValueError(f"missing netlist {path}")
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            cells = Counter()
            # the port list ends at the first ';'
            for statement in body.split(";")[1:]:
                words = statement.split()
                if len(words) < 2 or words[0] in KEYWORDS:
                    continue
                if not re.match(r"^[A-Za-z_\\]", words[0]) or "(" not in statement:
                    raise ValueError(f"unparsed statement in {name}: {statement.strip()[:60]}")
                cells[words[0]] += 1
            modules[name] = cells
    return modules


def count_below(modules, top, predicate):
    """Instances under top, through every level, whose cell name satisfies predicate."""
    def walk(name, depth):
        if depth > 20:
            raise ValueError(f"module {name} instantiates itself")
        total = 0
        for cell, count in modules[name].items():
            if cell in modules:
                total += count * walk(cell, depth + 1)
            elif predicate(cell):
                total += count
        return total
    return walk(top, 0)


def ports(path, module):
    """[(direction, name, width)] of a module, from ANSI or body declarations."""
    text = strip_comments(Path(path).read_text())
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"no module {module} in {path}")
    declared = []
    pattern = (r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
               r"([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)")
    for match in re.finditer(pattern, found.group(1)):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            if name.strip():
                declared.append((direction, name.strip(), width))
    return declared
