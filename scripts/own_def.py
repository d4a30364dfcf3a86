"""DEF components and LEF cell sizes, as the project's own checks read them."""

import re
from pathlib import Path


class ReadError(Exception):
    pass


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_(g\d+)_\w+$")


def read_components(path):
    """Every component of a DEF as a dict of name, master, status, x, y (um) and orientation."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ReadError(f"{path} has no UNITS or no COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise ReadError(f"unread component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"name": name, "master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                             orient=place.group(4))
        components.append(component)
    if len(components) != int(section.group(1)):
        raise ReadError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def classify(components, macros):
    """Standard cells (kit cells without taps and fill) and macros; any other master is an error."""
    cells = []
    blocks = []
    for component in components:
        master = component["master"]
        if master in macros:
            blocks.append(component)
        elif PHYSICAL.match(master):
            continue
        elif KIT_CELL.search(master):
            cells.append(component)
        else:
            raise ReadError(f"{component['name']} has master {master}, which is neither a kit cell nor a listed macro")
    return cells, blocks


def spare_cells(cells):
    """The spare cells among a level's cells, and the names of their groups."""
    spares = [cell for cell in cells if SPARE.match(cell["name"])]
    return spares, sorted({SPARE.match(cell["name"]).group(1) for cell in spares})


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise ReadError("no cell sizes in the LEF files")
    return sizes


def level_paths(pairs):
    """NAME=PATH arguments in their order."""
    levels = []
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not name or not path:
            raise ReadError(f"expected NAME=PATH, got {pair}")
        levels.append((name, path))
    return levels
