import collections
import re

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Netlist:
    def __init__(self):
        self.port_bits = []
        self.directions = {}
        self.instances = collections.defaultdict(list)


def read(path):
    """Ports bit by bit and instances by master, from the top module of a flat netlist."""
    design = Netlist()
    with open(path) as text:
        for line in text:
            port = PORT.match(line)
            if port:
                direction, high, low, names = port.groups()
                for name in (word.strip() for word in names.split(",")):
                    if high is None:
                        bits = [name]
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        bits = [f"{name}[{index}]"
                                for index in range(int(low), int(high) + step, step)]
                    design.port_bits.extend(bits)
                    for bit in bits:
                        design.directions[bit] = direction
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in KEYWORDS:
                master, name = instance.groups()
                design.instances[master].append(name.lstrip("\\"))
    return design


def macro_size(lef_path):
    with open(lef_path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE in {lef_path}")
