#------------------------------------------------------------------------------
# def_nets.py
# Connection edits in a DEF's nets for the fault scripts
#------------------------------------------------------------------------------

import re


def escaped(name):
    """An instance name as the layout writes it in a DEF."""
    return name.replace("[", "\\[").replace("]", "\\]")


def connection(instance, pin):
    return f"( {escaped(instance)} {pin} )"


class Nets:
    """The NETS section of a DEF as one statement a net, wiring kept."""

    def __init__(self, path):
        self.path = path
        text = open(path).read()
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        self.head, self.tail = text[:start], text[end:]
        parts = re.split(r"(?m)^(?=\s*- )", text[start:end])
        self.header, self.nets = parts[0], parts[1:]

    def name(self, index):
        return self.nets[index].split()[1]

    def find(self, instance, pin):
        """Index of the net that holds a pin, or None."""
        text = connection(instance, pin)
        found = [index for index, net in enumerate(self.nets) if text in net]
        if len(found) > 1:
            raise SystemExit(f"{instance}/{pin} on {len(found)} nets")
        return found[0] if found else None

    def index(self, name):
        found = [index for index, net in enumerate(self.nets) if net.split()[1] == name]
        if len(found) != 1:
            raise SystemExit(f"net {name} found {len(found)} times")
        return found[0]

    def pins(self, name):
        """Connections of a net, as (instance, pin) with the DEF's escapes."""
        statement = self.nets[self.index(name)].split(" + ")[0]
        return re.findall(r"\( (\S+) (\S+) \)", statement)

    def remove(self, instance, pin):
        index = self.find(instance, pin)
        if index is None:
            raise SystemExit(f"{instance}/{pin} is on no net")
        text = connection(instance, pin)
        if text + " " in self.nets[index]:
            text += " "
        self.nets[index] = self.nets[index].replace(text, "", 1)
        return self.name(index)

    def add(self, instance, pin, name):
        index = self.index(name)
        statement = self.nets[index]
        head = re.match(r"\s*- \S+ ", statement).end()
        self.nets[index] = statement[:head] + connection(instance, pin) + " " + statement[head:]

    def move(self, instance, pin, name):
        """Moves a pin onto another net and gives the net it left."""
        left = self.remove(instance, pin)
        self.add(instance, pin, name)
        return left

    def create(self, name, connections):
        pins = " ".join(connection(instance, pin) for instance, pin in connections)
        self.nets.insert(0, f"    - {name} {pins} + USE SIGNAL ;\n")
        self.header = re.sub(r"NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + 1} ;", self.header, count=1)

    def write(self):
        with open(self.path, "w") as handle:
            handle.write(self.head + self.header + "".join(self.nets) + self.tail)


def used_spares(table):
    """Rows of a spare use table: spare lines and scan lines."""
    spares = []
    scans = []
    for line in open(table):
        words = line.split()
        if line.startswith("spare_"):
            spares.append({"instance": words[0], "cell": words[1], "cluster": words[2],
                           "pins": dict(word.split("=", 1) for word in words[4:])})
        elif words[:1] == ["scan"]:
            scans.append({"instance": words[1], "chain": words[2], "after": words[3], "before": words[4]})
    if not spares:
        raise SystemExit(f"no used spare in {table}")
    return spares, scans


def tie_nets(nets, cluster):
    names = [nets.name(index) for index in range(len(nets.nets))
             if re.fullmatch(rf"spare_{cluster}_low_\d+", nets.name(index))]
    if not names:
        raise SystemExit(f"cluster {cluster} has no tie net")
    return names


def emptiest_tie_net(nets, cluster):
    """The cluster's tie-low net with the fewest loads."""
    return min(tie_nets(nets, cluster), key=lambda name: (len(nets.pins(name)), name))
