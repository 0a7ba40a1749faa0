#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
LOCKUPS = ("sg13g2_dllrq_",)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.alias = {}

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//.*|/\*.*?\*/", "", file.read(), flags=re.S)
        tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def net():
            name = take()
            if name == "{":
                nets = []
                while True:
                    nets.append(net())
                    if take() == "}":
                        return nets
            if position < len(tokens) and tokens[position] == "[":
                take()
                index = take()
                take()
                name = f"{name}[{index}]"
            return name

        module = None
        while position < len(tokens):
            word = take()
            if word == "module":
                module = Module(take())
                modules[module.name] = module
                while take() != ";":
                    pass
            elif word == "endmodule":
                module = None
            elif module is None:
                continue
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = take()
                    if word != "wire":
                        module.ports[name] = (word, width)
                    if take() == ";":
                        break
            elif word == "assign":
                left = net()
                take()
                right = net()
                take()
                module.join(left, right)
            else:
                instance = take()
                take()
                pins = {}
                while tokens[position] == ".":
                    take()
                    pin = take()
                    take()
                    pins[pin] = net() if tokens[position] != ")" else None
                    take()
                    if tokens[position] == ",":
                        take()
                take()
                take()
                module.instances.append((word, instance, pins))
    return modules


def bit_nets(module, master, pin, nets):
    """Pin bits of an instance of a module that was read, as name[bit]: net."""
    if not isinstance(nets, list):
        return {pin: nets}
    high, low = master.ports[pin][1]
    step = -1 if high >= low else 1
    return {f"{pin}[{high + step * i}]": net for i, net in enumerate(nets)}


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.lengths = {}

    def loads(self, module):
        table = {}
        for master, instance, pins in module.instances:
            block = self.modules.get(master)
            for pin, nets in pins.items():
                if nets is None:
                    continue
                expanded = bit_nets(module, block, pin, nets) if block else {pin: nets}
                for name, net in expanded.items():
                    if not isinstance(net, list):
                        table.setdefault(module.find(net), []).append((master, instance, name, pins))
        return table

    def chain(self, name, number):
        key = (name, number)
        if key in self.lengths:
            return self.lengths[key]
        module = self.modules[name]
        loads = self.loads(module)
        end = module.find(f"scan_out[{number}]")
        net = module.find(f"scan_in[{number}]")
        length = 0
        parts = []
        seen = set()
        where = f"scan_in[{number}]"
        while net != end:
            found = []
            queue = [net]
            visited = set()
            while queue:
                current = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    found.append(("end", None, None, None))
                for master, instance, pin, pins in loads.get(current, []):
                    if master.startswith("sg13g2_sdf") and pin == "SCD":
                        found.append(("flop", instance, pins, None))
                    elif master.startswith(BUFFERS) and pin == "A":
                        queue.append(module.find(pins["X"]))
                    elif master.startswith(LOCKUPS) and pin == "D":
                        queue.append(module.find(pins["Q"]))
                    elif master in self.modules and pin.startswith("scan_in["):
                        found.append(("block", instance, pins, (master, pin)))
            if len(found) != 1:
                kinds = ", ".join(item[1] or item[0] for item in found[:4])
                problem = "reaches no scan input" if not found else f"reaches {len(found)} scan inputs ({kinds})"
                raise ValueError(f"chain {number}: {where} {problem} after {length} flops")
            kind, instance, pins, block = found[0]
            if kind == "end":
                break
            if instance in seen:
                raise ValueError(f"chain {number}: loops back to {instance}")
            seen.add(instance)
            if kind == "flop":
                length += 1
                net = module.find(pins["Q"])
                where = f"Q of {instance}"
            else:
                master, pin = block
                bit = int(pin[len("scan_in["):-1])
                inner = self.chain(master, bit)[0]
                length += inner
                parts.append(f"{instance} {inner}")
                out_nets = bit_nets(module, self.modules[master], "scan_out", pins["scan_out"])
                net = module.find(out_nets[f"scan_out[{bit}]"])
                where = f"{instance}/scan_out[{bit}]"
        own = length - sum(int(part.split()[1]) for part in parts)
        self.lengths[key] = (length, own, " + ".join(parts + [f"own {own}"]))
        return self.lengths[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    tracer = Tracer(modules)
    flops = sum(master.startswith("sg13g2_sdf") for master, _, _ in modules[arguments.top].instances)
    print(f"scan_flops {flops}")
    for number in range(arguments.chains):
        try:
            length, own, parts = tracer.chain(arguments.top, number)
            print(f"chain {number} {length} {own} {parts}")
        except ValueError as error:
            print(f"broken {number} {error}")


if __name__ == "__main__":
    main()
