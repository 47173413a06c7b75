"""Spare-cell names, the mix of one group, the rule that tells a taken spare from a free one, and a DEF
reader that streams only the sections asked for."""

import collections
import re

PREFIX = "spare_"
GROUP_NAME = re.compile(r"^spare_(g\d+)_([a-z][a-z0-9]*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES")

Role = collections.namedtuple("Role", "master count every")
Spare = collections.namedtuple("Spare", "name group role index")


def read_mix(path):
    """Role -> (master, count, every) from the mix table."""
    mix = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or line.startswith("#") or fields == ["role", "master", "count", "every"]:
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit() \
                    or int(fields[2]) < 1 or int(fields[3]) < 1 or not re.fullmatch(r"[a-z][a-z0-9]*", fields[0]):
                raise ValueError(f"{path} line {number}: not a row of role, master, count and every")
            if fields[0] in mix:
                raise ValueError(f"{path} line {number}: role {fields[0]} given twice")
            mix[fields[0]] = Role(fields[1], int(fields[2]), int(fields[3]))
    if not mix:
        raise ValueError(f"{path}: no roles")
    return mix


def parse_name(name, mix):
    """Group, role and index of a spare instance name; ValueError where the name breaks the rule."""
    match = GROUP_NAME.match(name)
    if not match:
        raise ValueError(f"{name}: not spare_gNN_<role><index>")
    group, rest = match.groups()

    # Role names end in digits (nand2, ao21), so the longest role that leaves only digits wins
    for role in sorted(mix, key=len, reverse=True):
        tail = rest[len(role):]
        if rest.startswith(role) and (tail == "" or tail.isdigit()):
            index = int(tail) if tail else 0
            if index >= mix[role].count:
                raise ValueError(f"{name}: {role} index {index}, but a group holds {mix[role].count}")
            return Spare(name, group, role, index)
    raise ValueError(f"{name}: no role of the mix in '{rest}'")


def group_number(group):
    return int(group[1:])


def tie_net(group):
    return f"{PREFIX}{group}_low"


# Taken and free spares
# A spare is taken once any of its input pins is on a net other than its group's tie net. An open
# input pin does not make a spare taken: it is a fault, which each caller reports.
def is_taken(group, nets):
    """Whether a spare of a group whose input pins are on these nets (None for an open pin) is taken."""
    tie = tie_net(group)
    return any(net is not None and net != tie for net in nets)


def read_lef_pins(paths):
    """Master -> {pin: direction} from LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = {}
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin:
                    pins[macro][pin] = words[1]
    return pins


def def_records(path, sections, nets_connections_only=True):
    """Yields (keyword, text): the UNITS and DIEAREA lines, then each statement of the sections
    asked for. Reading stops at the end of the last of them, so a routed DEF's wires are read only
    when NETS is asked for, and then only their connections unless nets_connections_only is off.
    A section that is missing or not closed raises ValueError."""
    wanted = set(sections)
    section = None
    skipping = None
    statement = []
    head_done = False
    with open(path) as def_file:
        for line in def_file:
            if skipping:
                if line.startswith("END ") and line.split()[1:2] == [skipping]:
                    skipping = None
                continue
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], line
                elif words[0] in wanted:
                    section = words[0]
                    wanted.discard(section)
                elif words[0] in SECTIONS:
                    skipping = words[0]
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1:2] == [section]:
                if statement:
                    raise ValueError(f"{path}: a {section} statement is not closed")
                section = None
                if not wanted:
                    return
                continue

            # Only the connections of a net, which come before its first option
            if section == "NETS" and nets_connections_only:
                if stripped.startswith("- "):
                    statement = [stripped]
                    head_done = False
                elif statement and not head_done:
                    statement.append(stripped)
                if statement and not head_done and (" + " in line or stripped.startswith("+")
                                                    or stripped.endswith(";")):
                    text = " ".join(statement)
                    yield section, text.split(" + ")[0].split(";")[0]
                    head_done = True
                if stripped.endswith(";"):
                    statement = []
                continue

            statement.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(statement)
                statement = []
    if section:
        raise ValueError(f"{path}: {section} is not closed")
    if wanted:
        raise ValueError(f"{path}: no {' or '.join(sorted(wanted))} section")


def component(text):
    """Name, master, placement status and origin (database units) and orientation of a component."""
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise ValueError(f"unreadable component: {text[:80]}")
    place = PLACEMENT.search(text)
    if place:
        return (words[1].replace("\\", ""), words[2], place.group(1), float(place.group(2)),
                float(place.group(3)), place.group(4))
    return words[1].replace("\\", ""), words[2], None, None, None, None


def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def inner_corner(die):
    """The inner corner of an L die, or None for a rectangle."""
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) in (2, 4) and not inner:
        return None
    if len(die) != 6 or len(inner) != 1:
        raise ValueError(f"outline of {len(die)} vertices is neither a rectangle nor an L")
    return inner[0]


def area_of(point, corner):
    """Part of the L that holds a point: the arm beside the notch, the band, or under the notch."""
    if corner is None:
        return "core"
    x, y = point
    if y > corner[1]:
        return "arm"
    return "under the notch" if x > corner[0] else "band"


AREAS = ("arm", "band", "under the notch", "core")


def die_points(line, unit):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
    return [(x / unit, y / unit) for x, y in zip(numbers[0::2], numbers[1::2])]
