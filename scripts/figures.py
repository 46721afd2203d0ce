"""Reading the figures that the flat session writes, and the PASS or FAIL line of each check."""
import os
import re

LINE = {
    "path": re.compile(r"^path (max|min) (\w+) (?:none|(-?[0-9.]+) (\d+) (\S+) (\S+) (\S+) (\S+))$"),
    "tap": re.compile(r"^tap (\S+) (?:none.*|(-?[0-9.]+) (\S+))$"),
    "clock": re.compile(r"^clock (\S+) (?:none|flops (\d+) (insertion|skew) (-?[0-9.]+) (.*))$"),
    "port": re.compile(r"^port (max|min) (\S+) (?:none|(-?[0-9.]+) (\S+) (\S+) (\S+) (\S+))$"),
    "plain": re.compile(r"^(\w+) (.+)$"),
}


class Judge:
    """Collects misses and prints one closing line: PASS or FAIL with the figures."""

    def __init__(self, name):
        self.name = name
        self.misses = []
        self.figures = []

    def fail(self, text):
        print(f"  miss: {text}")
        self.misses.append(text)

    def limit(self, text, met):
        self.figures.append(text)
        print(f"  {'met ' if met else 'MISS'} {text}")
        if not met:
            self.misses.append(text)

    def finish(self):
        if self.misses:
            print(f"FAIL {self.name}: {'; '.join(self.misses)}")
            return 1
        print(f"PASS {self.name}: {'; '.join(self.figures) if self.figures else 'no figures'}")
        return 0


class Figures:
    def __init__(self):
        self.plain = {}
        self.paths = {}
        self.taps = {}
        self.clocks = {}
        self.ports = {}

    def text(self, key):
        return self.plain.get(key, "missing")

    def number(self, key):
        value = self.plain.get(key)
        try:
            return float(value)
        except (TypeError, ValueError):
            self.judge.fail(f"{self.source}: {key} is {value!r}, not a number")
            return None


def read_figures(judge, path):
    """Every line must parse and the file must end with 'end', or the check fails."""
    if not os.path.exists(path):
        judge.fail(f"{path} is missing (the flat session did not run or did not finish)")
        return None
    figures = Figures()
    figures.judge = judge
    figures.source = os.path.basename(path)
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        judge.fail(f"{path} does not end with 'end' (the session stopped early)")
        return None
    for line in lines[:-1]:
        found = LINE["path"].match(line)
        if found:
            side, kind, slack, count, start_level, end_level, start, end = found.groups()
            figures.paths[f"{side} {kind}"] = "none" if slack is None else (
                float(slack), int(count), start_level, end_level, start, end)
            continue
        found = LINE["tap"].match(line)
        if found:
            name, arrival, pin = found.groups()
            figures.taps[name] = (line.split(" ", 2)[2], None) if arrival is None else (float(arrival), pin)
            continue
        found = LINE["clock"].match(line)
        if found:
            clock, count, kind, value, rest = found.groups()
            if count is None:
                figures.clocks[clock] = None
            else:
                figures.clocks.setdefault(clock, {})[kind] = (int(count), float(value), rest.split())
            continue
        found = LINE["port"].match(line)
        if found:
            side, name, slack, launch, capture, start, end = found.groups()
            figures.ports[f"{side} {name}"] = "none" if slack is None else (float(slack), launch, capture, start, end)
            continue
        found = LINE["plain"].match(line)
        if found and not line.startswith(("path ", "tap ", "clock ", "port ")):
            figures.plain[found.group(1)] = found.group(2)
            continue
        judge.fail(f"{path}: line not understood: {line}")
    return figures


def judge_inputs(judge, path):
    """The session's note of a stand-in input fails the check, as does a missing note."""
    if not os.path.exists(path):
        judge.fail(f"{path} is missing, so the inputs of the flat session are unknown")
    elif open(path).read().strip():
        judge.fail(f"not the final layout: {open(path).read().strip()}")
