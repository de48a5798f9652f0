#------------------------------------------------------------------------------
# def_reader.py
# Cells, nets and rows of a DEF and its LEFs
#------------------------------------------------------------------------------

import os
import re
from dataclasses import dataclass, field

# Every statement that the reader does not take is named here, so that any
# other word stops it
IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS",
                    "BEGINEXT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class ReadError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_core(self):
        return self.kind.startswith("CORE")


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = ""

    @property
    def placed(self):
        return self.status in PLACEMENTS


@dataclass
class Layout:
    design: str = ""
    dbu: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    pins_of: dict = field(default_factory=dict)

    def net_of(self, instance, pin):
        return self.pins_of.get((instance, pin))


def plain(name):
    """A DEF or LEF name without its escapes."""
    return name.replace("\\", "")


def without_comment(line):
    return re.sub(r"(^|\s)#.*$", "", line)


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------

def read_lef(path, masters, sites):
    """Adds each macro's class, size and pin directions, and each site's size."""
    if not os.path.isfile(path):
        raise ReadError(f"cannot read {path}")
    macro = None
    site = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = without_comment(line).replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            if macro is None and site is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = Master(words[1])
                elif words[0] == "SITE" and len(words) == 2:
                    site = [words[1], None]
                continue
            if site is not None:
                if words[0] == "SIZE":
                    site[1] = size(words, where)
                elif words[:2] == ["END", site[0]]:
                    if site[1] is None:
                        raise ReadError(f"{where}: site {site[0]} has no size")
                    sites[site[0]] = site[1]
                    site = None
                continue
            if pin is not None:
                if words[0] == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif words[:2] == ["END", pin]:
                    pin = None
                continue
            if words[0] == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro.width, macro.height = size(words, where)
            elif words[0] == "PIN" and len(words) == 2:
                pin = plain(words[1])
                macro.pins[pin] = ""
            elif words[:2] == ["END", macro.name]:
                if not macro.kind or not macro.width or not macro.height:
                    raise ReadError(f"{where}: macro {macro.name} has no class or size")
                masters[macro.name] = macro
                macro = None
    if macro is not None or site is not None:
        raise ReadError(f"{path}: ends inside {macro.name if macro else site[0]}")


def size(words, where):
    match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", " ".join(words))
    if not match:
        raise ReadError(f"{where}: unparsed size {' '.join(words)}")
    return float(match.group(1)), float(match.group(2))


#------------------------------------------------------------------------------
# DEF
#------------------------------------------------------------------------------

def read_def(path):
    """Design, units, die, rows, components and net connections of a DEF."""
    if not os.path.isfile(path):
        raise ReadError(f"cannot read {path}")
    with open(path) as handle:
        lines = [without_comment(line) for line in handle]
    layout = Layout()
    found = set()
    statement = []
    start = 0
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if not statement and words[0] in SKIPPED_SECTIONS | {"COMPONENTS", "NETS"}:
            section = words[0]
            end = section_end(lines, index, section, path)
            if section == "COMPONENTS":
                read_components(layout, words, lines[index:end], path, index)
            elif section == "NETS":
                read_nets(layout, words, lines[index:end], path, index)
            found.add(section)
            index = end + 1
            continue
        if not statement:
            start = index
        statement += words
        if statement[0] == "END" and statement[1:] == ["DESIGN"]:
            found.add("END DESIGN")
            statement = []
            break
        if statement[-1] != ";":
            continue
        top_statement(layout, statement, f"{path}:{start}")
        found.add(statement[0])
        statement = []
    if statement:
        raise ReadError(f"{path}:{start}: unfinished statement {' '.join(statement[:6])}")
    for needed in ["DESIGN", "UNITS", "DIEAREA", "ROW", "COMPONENTS", "NETS", "END DESIGN"]:
        if needed not in found:
            raise ReadError(f"{path}: no {needed}")
    return layout


def section_end(lines, index, section, path):
    for end in range(index, len(lines)):
        if lines[end].split() == ["END", section]:
            return end
    raise ReadError(f"{path}:{index}: no END {section}")


def top_statement(layout, words, where):
    text = " ".join(words)
    keyword = words[0]
    if keyword == "DESIGN":
        layout.design = words[1]
    elif keyword == "UNITS":
        match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
        if not match:
            raise ReadError(f"{where}: unparsed {text}")
        layout.dbu = int(match.group(1))
    elif keyword == "DIEAREA":
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", text)]
        if len(points) < 2:
            raise ReadError(f"{where}: unparsed {text}")
        layout.die = (min(x for x, _ in points), min(y for _, y in points),
                      max(x for x, _ in points), max(y for _, y in points))
    elif keyword == "ROW":
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)"
                             r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?(?: \+ PROPERTY .*)? ;", text)
        if not match:
            raise ReadError(f"{where}: unparsed {text}")
        name, site, x, y, orient, across, along, step_x, step_y = match.groups()
        layout.rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                            "across": int(across or 1), "along": int(along or 1),
                            "step_x": int(step_x or 0), "step_y": int(step_y or 0)})
    elif keyword not in IGNORED_STATEMENTS:
        raise ReadError(f"{where}: unparsed statement {' '.join(words[:6])}")


def statements(lines, path, first):
    """Statements of a section, as lists of words without the closing ';'."""
    words = []
    start = first
    for offset, line in enumerate(lines):
        for word in line.split():
            if word == ";":
                yield words, f"{path}:{start}"
                words = []
                continue
            if not words:
                start = first + offset + 1
            words.append(word)
    if words:
        raise ReadError(f"{path}:{start}: unfinished statement {' '.join(words[:6])}")


def declared(header, path, first):
    if len(header) != 3 or not header[1].isdigit() or header[2] != ";":
        raise ReadError(f"{path}:{first}: unparsed header {' '.join(header)}")
    return int(header[1])


def read_components(layout, header, lines, path, first):
    count = declared(header, path, first)
    read = 0
    for words, where in statements(lines, path, first):
        if len(words) < 3 or words[0] != "-":
            raise ReadError(f"{where}: unparsed component {' '.join(words[:6])}")
        component = Component(words[1], words[2])
        position = 3
        while position < len(words):
            if words[position] != "+" or position + 1 >= len(words):
                raise ReadError(f"{where}: unparsed component {' '.join(words[:8])}")
            option = words[position + 1]
            position += 2
            if option in PLACEMENTS:
                if words[position] != "(" or words[position + 3] != ")" or position + 4 >= len(words):
                    raise ReadError(f"{where}: unparsed placement of {component.name}")
                component.status = option
                component.x = int(words[position + 1])
                component.y = int(words[position + 2])
                component.orient = words[position + 4]
                position += 5
            elif option == "UNPLACED":
                component.status = option
            elif option in {"SOURCE", "WEIGHT", "REGION", "EEQMASTER"}:
                position += 1
            elif option == "HALO":
                position += 5 if words[position] == "SOFT" else 4
            elif option == "ROUTEHALO":
                position += 3
            elif option == "PROPERTY":
                while position < len(words) and words[position] != "+":
                    position += 1
            else:
                raise ReadError(f"{where}: unparsed option + {option} of {component.name}")
        if position != len(words):
            raise ReadError(f"{where}: unparsed component {component.name}")
        if component.name in layout.components:
            raise ReadError(f"{where}: component {component.name} given twice")
        layout.components[component.name] = component
        read += 1
    if read != count:
        raise ReadError(f"{path}:{first}: COMPONENTS declares {count}, {read} read")


def read_nets(layout, header, lines, path, first):
    count = declared(header, path, first)
    read = 0
    for words, where in statements(lines, path, first):
        if len(words) < 2 or words[0] != "-":
            raise ReadError(f"{where}: unparsed net {' '.join(words[:6])}")
        name = words[1]
        connections = []
        position = 2
        while position < len(words) and words[position] != "+":
            if words[position] == "MUSTJOIN" or words[position] != "(":
                raise ReadError(f"{where}: unparsed connection of net {name}: {' '.join(words[position:position + 4])}")
            close = words.index(")", position)
            inner = words[position + 1:close]
            if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
                inner = inner[:2]
            if len(inner) != 2 or inner[0] == "*":
                raise ReadError(f"{where}: unparsed connection of net {name}: ( {' '.join(inner)} )")
            instance, pin = inner
            if instance != "PIN":
                if instance not in layout.components:
                    raise ReadError(f"{where}: net {name} names no component {instance}")
                layout.pins_of[(instance, plain(pin))] = name
            connections.append((instance, plain(pin)))
            position = close + 1
        if name in layout.nets:
            raise ReadError(f"{where}: net {name} given twice")
        layout.nets[name] = connections
        read += 1
    if read != count:
        raise ReadError(f"{path}:{first}: NETS declares {count}, {read} read")


#------------------------------------------------------------------------------
# Kit views
#------------------------------------------------------------------------------

def kit_lefs():
    """The standard-cell LEF of the platform and the kit's SRAM LEFs."""
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    if not flow_home or not pdk_root:
        raise ReadError("FLOW_HOME and PDK_ROOT must be set")
    sram = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    return [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
            f"{sram}/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
            f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]
