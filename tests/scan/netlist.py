import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}.,;=\[\]:]")

BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.assigns = {}
        self.module = None
        self.read(path)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or master.startswith("RM_") and pin.startswith("A_DOUT") \
                        or master.startswith("RM_") and pin.startswith("B_DOUT"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        statements = []
        current = []
        for token in TOKEN.findall(text):
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
        for statement in statements:
            head = statement[0]
            if head == "module":
                self.module = statement[1]
            elif head in ("input", "output", "inout"):
                width = None
                rest = statement[1:-1]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if width:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{net_name(name)}[{bit}]"] = head
                    else:
                        self.ports[net_name(name)] = head
            elif head == "assign":
                target, source = net_name(statement[1]), net_name(statement[3])
                self.assigns[target] = source
            elif head in ("wire", "endmodule") or len(statement) < 3:
                continue
            elif statement[2] == "(":
                self.cell(statement)

    def cell(self, statement):
        master, name = statement[0], net_name(statement[1])
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                nets = []
                index += 2
                while True:
                    token = statement[index]
                    if token in "({":
                        depth += 1
                    elif token in ")}":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token != ",":
                        nets.append(net_name(token))
                    index += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    # concatenation, most significant first
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            index += 1
        self.cells[name] = (master, pins)

    def source(self, net):
        # origin of a net through buffers and inverters, and whether it is inverted
        inverted = 0
        while True:
            if net in self.ports:
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                return net, inverted
            name, pin = driver
            master = self.cells[name][0]
            if BUFFERS.match(master):
                net = self.cells[name][1]["A"]
            elif INVERTERS.match(master):
                net = self.cells[name][1]["A"]
                inverted ^= 1
            else:
                return f"{name}/{pin} ({master})", inverted
