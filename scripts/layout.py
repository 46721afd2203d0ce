"""Cell sizes from LEF and placed components from DEF, for the project's own layout checks."""
import re

# classes that are not logic: fill, decap, taps and end caps
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class LayoutError(Exception):
    pass


def read_lef(paths):
    """{master: (width, height, class)} in um."""
    masters = {}
    for path in paths:
        name = None
        size = (0.0, 0.0)
        kind = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, kind = words[1], (0.0, 0.0), ""
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not kind:
                kind = " ".join(words[1:]).rstrip(" ;").strip()
            elif name and words[:2] == ["END", name]:
                masters[name] = (size[0], size[1], kind)
                name = None
    return masters


def read_def(path):
    """Die box and components {name: (master, x, y, orient)} in um; x and y are None when unplaced."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise LayoutError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = int(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        found = re.match(r"- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", statement)
        if not found:
            raise LayoutError(f"{path}: component not understood: {statement[:120]}")
        name, master, x, y, orient = found.groups()
        if x is None:
            components[name] = (master, None, None, None)
        else:
            components[name] = (master, int(x) / scale, int(y) / scale, orient)
    if len(components) != int(section.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return box, components


def logic_cells(components, masters, path, blocks=()):
    """Standard cells other than fill, decap and taps, as {name: (master, area)}; blocks are left out."""
    cells = {}
    for name, (master, *_place) in components.items():
        if master in blocks:
            continue
        if master not in masters:
            raise LayoutError(f"{path}: no LEF for {master} ({name})")
        width, height, kind = masters[master]
        if kind.startswith(NOT_LOGIC) or kind.startswith("BLOCK"):
            continue
        cells[name] = (master, width * height)
    return cells
