#!/usr/bin/env python3
"""Hold a netlist view to the layout database that it was written from."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    """A name as both sides spell it: no escapes, no Verilog escape mark."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_database(path):
    ports, instances, pins = {}, {}, {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                ports[plain(name)] = (direction, plain(net))
            elif fields[0] == "inst":
                name = plain(fields[1])
                instances[name] = fields[2]
                for pin, use, net in zip(fields[3::3], fields[4::3], fields[5::3]):
                    pins[(name, pin)] = (use, plain(net) if net else None)
    return ports, instances, pins


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            self.tokens = TOKEN.findall(channel.read())
        self.position = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.pins = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise SyntaxError(f"expected {wanted!r}, found {token!r} at token {self.position}")

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        self.expect("module")
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                raise SyntaxError("assign statements are not expected in a routed netlist")
            else:
                self.instance(token)

    def range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def declaration(self, kind):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = plain(self.next())
            if bounds:
                self.widths[name] = bounds
            if kind != "wire":
                for bit in self.bits(name, bounds):
                    self.ports[bit] = kind
            if self.next() == ";":
                return

    @staticmethod
    def bits(name, bounds):
        if not bounds:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def item(self):
        """One term of a connection, as a list of nets from the most significant bit."""
        token = self.next()
        if "'" in token:
            raise SyntaxError(f"constant {token} on a pin; the database ties pins through cells")
        name = plain(token)
        if self.peek() == "[":
            self.next()
            first = int(self.next())
            if self.peek() == ":":
                self.next()
                last = int(self.next())
                self.expect("]")
                return self.bits(name, (first, last))
            self.expect("]")
            return [f"{name}[{first}]"]
        return self.bits(name, self.widths.get(name))

    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.next()
            nets = self.item()
            while self.next() == ",":
                nets += self.item()
            return nets
        return self.item()

    def instance(self, master):
        name = plain(self.next())
        self.instances[name] = master
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = self.expression()
            self.expect(")")
            if len(nets) == 1:
                self.pins[(name, pin)] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    self.pins[(name, f"{pin}[{bit}]")] = net
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")


def first(items, count=5):
    items = sorted(items)
    text = ", ".join(str(item) for item in items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="dump of the layout database")
    parser.add_argument("netlist", help="Verilog netlist view")
    parser.add_argument("--supplies", action="store_true", help="the netlist carries the supply pins")
    arguments = parser.parse_args()

    ports, instances, database_pins = read_database(arguments.database)
    netlist = Netlist(arguments.netlist)
    label = arguments.netlist.rsplit("/", 1)[-1]
    failures = 0

    def item(name, passed, text):
        nonlocal failures
        print(f"{'ok' if passed else 'FAIL':5s} {name:22s} {label}: {text}")
        failures += not passed

    supply_uses = ("power", "ground")
    if not arguments.supplies:
        supply_nets = {net for use, net in database_pins.values() if use in supply_uses}
        ports = {name: port for name, port in ports.items() if port[1] not in supply_nets}
        database_pins = {key: value for key, value in database_pins.items() if value[0] not in supply_uses}

    # instances and masters
    missing = instances.keys() - netlist.instances.keys()
    extra = netlist.instances.keys() - instances.keys()
    masters = [name for name in instances.keys() & netlist.instances.keys() if instances[name] != netlist.instances[name]]
    text = f"{len(netlist.instances)} instances against {len(instances)}"
    for kind, names in (("missing", missing), ("extra", extra), ("other master", masters)):
        if names:
            text += f"; {kind}: {first(names)}"
    item("netlist_instances", not (missing or extra or masters), text)

    # ports and their directions
    wrong = [name for name in ports.keys() & netlist.ports.keys() if ports[name][0] != netlist.ports[name]]
    missing = ports.keys() - netlist.ports.keys()
    extra = netlist.ports.keys() - ports.keys()
    text = f"{len(netlist.ports)} port bits against {len(ports)}"
    for kind, names in (("missing", missing), ("extra", extra), ("other direction", wrong)):
        if names:
            text += f"; {kind}: {first(names)}"
    item("netlist_ports", not (missing or extra or wrong), text)

    # nets, matched one to one through the pins and ports that they join
    forward, backward = {}, {}
    unmatched, split, connected, supplies = [], [], 0, 0
    keys = database_pins.keys() | netlist.pins.keys()
    pairs = [(key, database_pins.get(key, (None, None))[1], netlist.pins.get(key)) for key in keys]
    pairs += [(("port", name), port[1], name) for name, port in ports.items() if name in netlist.ports]
    for key, database_net, netlist_net in pairs:
        if database_net is None and netlist_net is None:
            continue
        if database_net is None or netlist_net is None:
            unmatched.append(f"{key[0]}/{key[1]} on {database_net or netlist_net} in the "
                             f"{'database' if database_net else 'netlist'} only")
            continue
        connected += 1
        if database_pins.get(key, ("signal",))[0] in supply_uses:
            supplies += 1
        if forward.setdefault(database_net, netlist_net) != netlist_net:
            split.append(f"{key[0]}/{key[1]}: database net {database_net} is {forward[database_net]} and {netlist_net}")
        if backward.setdefault(netlist_net, database_net) != database_net:
            split.append(f"{key[0]}/{key[1]}: netlist net {netlist_net} is {backward[netlist_net]} and {database_net}")
    text = f"{connected} pins and ports on {len(forward)} nets"
    if arguments.supplies:
        text += f", {supplies} of them supply pins"
    for kind, names in (("connected on one side only", unmatched), ("on another net", split)):
        if names:
            text += f"; {len(names)} {kind}: {first(names, 3)}"
    item("netlist_nets", connected > 0 and not unmatched and not split, text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
