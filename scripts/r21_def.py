# ------------------------------------------------------------------
# r21_def.py  DEF reader for the metal-only change
# ------------------------------------------------------------------

"""Cells, connections and wires of a DEF, read for the metal-only change.

Only what the spare search and the change record need is kept: each
component's master, place and orientation, each net's pins, and each
net's wires and vias, grouped by layer. Names are stored with DEF's
escaped brackets removed, as the edit list writes them.
"""

import collections
import gzip
import re

SPARE_NAME = re.compile(r"\.u_spare\.g_(\w+)\.u_\w+$")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def _statements(handle, section):
    """Token lists of the statements of one DEF section."""
    inside = False
    tokens = []
    for line in handle:
        if not inside:
            words = line.split()
            if words and words[0] == section:
                inside = True
            continue
        words = line.split()
        if words[:2] == ["END", section]:
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(word)


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def cut_layers(tech_lef):
    """Via name to cut layer, for the vias of the technology LEF."""
    cuts = set()
    vias = {}
    layer = None
    via = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "CUT":
                cuts.add(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
            elif via and words[0] == "LAYER" and words[1] in cuts:
                vias[via] = words[1]
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return vias


class Def:
    """One DEF file, read in a single pass."""

    def __init__(self, path, tech_lef=None, wires=True):
        self.path = path
        self.units = 1000
        self.components = {}
        self.nets = {}
        self.wires = {}
        self.special = {}
        self.via_cuts = cut_layers(tech_lef) if tech_lef else {}
        self._read(wires)

    def _read(self, wires):
        with _open(self.path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words and words[0] == "VIAS":
                    self._read_vias(handle)
                elif words and words[0] == "COMPONENTS":
                    self._read_components(handle)
                elif words and words[0] == "SPECIALNETS":
                    self._read_special(handle, wires)
                elif words and words[0] == "NETS":
                    self._read_nets(handle, wires)

    def _section(self, handle, name):
        # The section's own header line has been read already
        return _statements(_Prefixed(name, handle), name)

    def _read_vias(self, handle):
        for tokens in self._section(handle, "VIAS"):
            if tokens[0] != "-":
                continue
            name = tokens[1]
            if "LAYERS" in tokens:
                index = tokens.index("LAYERS")
                self.via_cuts[name] = tokens[index + 2]
            else:
                layers = [tokens[i + 1] for i, word in enumerate(tokens) if word in ("RECT", "POLYGON")]
                middle = [layer for layer in layers if not layer.lower().startswith("metal")
                          and not layer.lower().startswith("topmetal")]
                if middle:
                    self.via_cuts[name] = middle[0]

    def _read_components(self, handle):
        for tokens in self._section(handle, "COMPONENTS"):
            if tokens[0] != "-":
                continue
            name, master = plain(tokens[1]), tokens[2]
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in tokens:
                    index = tokens.index(key)
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    place = (key, x, y, tokens[index + 5])
            self.components[name] = (master, place)

    def _read_nets(self, handle, wires):
        for tokens in self._section(handle, "NETS"):
            if tokens[0] != "-":
                continue
            name = plain(tokens[1])
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                pins.append((plain(tokens[index + 1]), tokens[index + 2]))
                index += 4
            self.nets[name] = tuple(sorted(pins))
            if wires:
                self.wires[name] = self._routing(tokens[index:])

    def _read_special(self, handle, wires):
        for tokens in self._section(handle, "SPECIALNETS"):
            if tokens[0] != "-" or not wires:
                continue
            name = plain(tokens[1])
            shapes = self.special.setdefault(name, collections.Counter())
            for layer, text in _segments(tokens):
                shapes[(layer, text)] += 1
                for word in text.split():
                    if word in self.via_cuts:
                        shapes[(self.via_cuts[word], text)] += 1

    def _routing(self, tokens):
        """Per layer, a counter of wire segments and vias, and the length."""
        layers = collections.defaultdict(collections.Counter)
        length = collections.Counter()
        for layer, parts in _paths(tokens):
            last = None
            for part in parts:
                if isinstance(part, tuple):
                    x = last[0] if part[0] == "*" else int(part[0])
                    y = last[1] if part[1] == "*" else int(part[1])
                    if last is not None and (x, y) != last:
                        segment = tuple(sorted([last, (x, y)]))
                        layers[layer][("wire",) + segment] += 1
                        length[layer] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
                elif part.startswith("RECT"):
                    layers[layer][("rect", last, part)] += 1
                else:
                    cut = self.via_cuts.get(part, "via:" + part)
                    layers[cut][("via", part, last)] += 1
        return {layer: (+counter, length[layer]) for layer, counter in layers.items()}

    def spares(self):
        """Spare cells: name to (kind, master, place)."""
        found = {}
        for name, (master, place) in self.components.items():
            match = SPARE_NAME.search(name)
            if match:
                found[name] = (match.group(1), master, place)
        return found

    def pins_of(self):
        """Instance pin to net."""
        table = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                table[(inst, pin)] = net
        return table


class _Prefixed:
    """A file handle that yields one header line before the rest."""

    def __init__(self, header, handle):
        self.header = header
        self.handle = handle

    def __iter__(self):
        # A plain loop, since yield from would close the file with the
        # generator once the section ends
        yield self.header
        for line in self.handle:
            yield line


def _paths(tokens):
    """Layer and parts of each path of a regular net's routing."""
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif tokens[index] == "NEW":
            index += 1
        else:
            index += 1
            continue
        layer = tokens[index]
        index += 1
        parts = []
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                close = tokens.index(")", index)
                coordinates = tokens[index + 1:close]
                parts.append((coordinates[0], coordinates[1]))
                index = close + 1
            elif word == "RECT":
                close = tokens.index(")", index)
                parts.append("RECT " + " ".join(tokens[index + 2:close]))
                index = close + 1
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            else:
                parts.append(word)
                index += 1
        yield layer, parts


def _segments(tokens):
    """Layer and text of each path of a special net."""
    text = []
    layer = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD") and index > 0 and tokens[index - 1] == "+":
            if layer:
                yield layer, " ".join(text)
            layer = tokens[index + 1]
            text = []
            index += 2
            continue
        if word == "NEW":
            if layer:
                yield layer, " ".join(text)
            layer = tokens[index + 1]
            text = []
            index += 2
            continue
        if word == "+" and layer:
            yield layer, " ".join(text)
            layer = None
            text = []
        elif layer:
            text.append(word)
        index += 1
    if layer:
        yield layer, " ".join(text)


def _words(line):
    """Words of one Tcl command line, braces taken off."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            close = line.index("}", index)
            words.append(line[index + 1:close])
            index = close + 1
        else:
            end = index
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[index:end])
            index = end
    return words


def read_edits(path):
    """New nets and pin moves (pin, from, to) of an edit list."""
    nets = []
    moves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = _words(text)
            if words[0] == "net" and len(words) == 2:
                nets.append(words[1])
            elif words[0] == "pin" and len(words) == 4:
                moves.append(tuple(words[1:]))
            else:
                raise ValueError(f"{path}:{number}: neither 'net NAME' nor 'pin INST/PIN FROM TO'")
    if not moves:
        raise ValueError(f"{path} lists no edit")
    return nets, moves
