# ------------------------------------------------------------------------------
# netlist.py    Flat gate-level netlist reader for the ECO
# ------------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[()\[\]{},;.:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def bits(name, width_of):
    # a whole bus connected by name stands for its bits
    if name in width_of:
        high, low = width_of[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells, pins and nets of one flat module."""

    def __init__(self, path, outputs_of):
        self.ports = {}
        self.cells = {}
        self.width = {}
        self.outputs_of = outputs_of
        text = open(path).read()
        self._parse(list(tokens(text)))
        self._index()

    def _parse(self, toks):
        i = 0
        while toks[i] != ";":
            i += 1
        i += 1
        while i < len(toks):
            word = toks[i]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                i += 1
                rng = None
                if toks[i] == "[":
                    rng = (int(toks[i + 1]), int(toks[i + 3]))
                    i += 5
                names = []
                while toks[i] != ";":
                    if toks[i] != ",":
                        names.append(unescape(toks[i]))
                    i += 1
                for name in names:
                    if rng:
                        self.width[name] = rng
                    if word != "wire":
                        for bit in bits(name, self.width):
                            self.ports[bit] = word
                i += 1
                continue
            master = word
            inst = unescape(toks[i + 1])
            i += 3
            pins = {}
            while toks[i] != ")":
                if toks[i] == ".":
                    pin = toks[i + 1]
                    i += 3
                    net = []
                    while toks[i] != ")":
                        net.append(toks[i])
                        i += 1
                    i += 1
                    connected = self._expand(net)
                    if len(connected) == 1 and connected[0] != "" and not net[0] == "{" \
                            and unescape(net[0]) not in self.width:
                        pins[pin] = connected[0]
                    else:
                        width = len(connected)
                        for k, bit in enumerate(connected):
                            pins[f"{pin}[{width - 1 - k}]"] = bit
                elif toks[i] == ",":
                    i += 1
                else:
                    raise ValueError(f"unexpected {toks[i]} in {inst}")
            self.cells[inst] = (master, pins)
            i += 2

    def _expand(self, net):
        # the bits of a connection, most significant first
        items = [t for t in net if t not in ("{", "}", ",")]
        out = []
        for item in items:
            name = unescape(item)
            if "'" in name:
                size, value = name.split("'")
                radix = 2 if value[0] == "b" else 16
                number = int(value[1:], radix)
                out += [f"1'b{(number >> b) & 1}" for b in range(int(size) - 1, -1, -1)]
            else:
                out += bits(name, self.width)
        return out

    def _index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for inst, (master, pins) in self.cells.items():
            outs = self.outputs_of(master)
            for pin, net in pins.items():
                if pin in outs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
