#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

BANK_MACRO = re.compile(r"^vertex_bank\[\d+\]\..*")
COLLAR_CELL = re.compile(r"/(collar|pin_select)/")
REPEATER = re.compile(r"^(BUF|HB|CKBUF)")
INSERTED = re.compile(r"(^|/)(place|wire|load_slew|hold|rebuffer|split|max_length|clone|fanout)\d+$")
STATIC_PORTS = {"bist_mode", "test_mode", "scan_enable"}
CONTROL_PINS = ("raddr_in", "waddr_in", "ren_in", "wen_in")
LEVEL_LIMIT = 1
BANK_MACROS = 16


class Cones:
    def __init__(self, connectivity, ports):
        self.connectivity = connectivity
        self.ports = ports
        self.static_memo = {}
        self.functional_memo = {}
        self.register_memo = {}

    def driver(self, net):
        drivers = self.connectivity.drivers.get(net, [])
        if len(drivers) > 1:
            raise gate_netlist.CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def is_sequential(self, instance):
        master = self.connectivity.cells[instance][0]
        return bool(gate_netlist.SEQUENTIAL.match(master)) or master in gate_netlist.MACROS

    # a static net carries only the mode pins (through any buffering), which never switch in operation
    def is_static(self, net):
        if net in self.static_memo:
            return self.static_memo[net]
        self.static_memo[net] = False
        driver = self.driver(net)
        if driver is None:
            result = net in STATIC_PORTS
        elif self.is_sequential(driver[0]):
            result = False
        else:
            inputs = self.connectivity.input_nets(driver[0])
            result = bool(inputs) and all(self.is_static(net) for net in inputs)
        self.static_memo[net] = result
        return result

    # collar cells in series on the functional path behind a net; None when the net comes from collar registers
    def functional_depth(self, net):
        if net in self.functional_memo:
            return self.functional_memo[net]
        driver = self.driver(net)
        if driver is None or not COLLAR_CELL.search(driver[0]):
            result = 0
        elif self.is_sequential(driver[0]):
            result = None
        else:
            # a hold cell that the resizer puts ahead of a collar mux takes the mux's hierarchy in its name, but it
            # delays the launch side, where the hold delay belongs, and is no logic of the collar
            step = 0 if INSERTED.search(driver[0]) and REPEATER.match(self.connectivity.cells[driver[0]][0]) else 1
            depths = [self.functional_depth(input_net) for input_net in self.connectivity.input_nets(driver[0])
                      if not self.is_static(input_net)]
            depths = [depth for depth in depths if depth is not None]
            result = step + max(depths) if depths else None
        self.functional_memo[net] = result
        return result

    # every cell from the launching register to the pin, for the report
    def register_depth(self, net):
        if net in self.register_memo:
            return self.register_memo[net]
        driver = self.driver(net)
        if driver is None or self.is_sequential(driver[0]):
            result = 0
        else:
            depths = [self.register_depth(input_net) for input_net in self.connectivity.input_nets(driver[0])
                      if not self.is_static(input_net)]
            result = 1 + max(depths, default=0)
        self.register_memo[net] = result
        return result

    # cells between the pin and the functional logic ahead of the collar, the collar's own included
    def pin_levels(self, net, seen=0):
        if seen > 64:
            raise gate_netlist.CheckError(f"no collar found within 64 cells of net {net}")
        driver = self.driver(net)
        if driver is None or self.is_sequential(driver[0]):
            return None
        if COLLAR_CELL.search(driver[0]):
            return self.functional_depth(net)
        levels = [self.pin_levels(input_net, seen + 1) for input_net in self.connectivity.input_nets(driver[0])
                  if not self.is_static(input_net)]
        levels = [level for level in levels if level is not None]
        return 1 + max(levels) if levels else None

    def collar_fanout_leaves(self, instance, seen):
        master, pins = self.connectivity.cells[instance]
        for pin, bits in pins.items():
            if self.connectivity.directions[master].get(pin) != "output":
                continue
            for net in bits:
                net = self.connectivity.resolve(net)
                if net in self.ports:
                    yield f"port {net}"
                for load, _ in self.connectivity.loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if not COLLAR_CELL.search(load):
                        yield load
                    elif not self.is_sequential(load):
                        yield from self.collar_fanout_leaves(load, seen)


# "none on the read data" means that the pin's net drives its loads itself: no buffer, and no cell that the
# resizer inserted, is in series, and the collar's taps feed only the collar's own registers.
def read_data_faults(cones, macro, pin_bit):
    connectivity = cones.connectivity
    net = connectivity.pin_net(macro, pin_bit)
    if net is None:
        return [f"{macro}/{pin_bit} is unconnected"], 0
    faults = []
    drivers = connectivity.drivers.get(net, [])
    if drivers != [(macro, pin_bit)]:
        faults.append(f"{macro}/{pin_bit}: net {net} has drivers {drivers}")
    loads = connectivity.loads.get(net, [])
    functional = 0
    for load, load_pin in loads:
        master = connectivity.cells[load][0]
        if REPEATER.match(master) or INSERTED.search(load):
            faults.append(f"{macro}/{pin_bit}: {master} {load} is in series with the read data")
        elif COLLAR_CELL.search(load):
            if not cones.is_sequential(load):
                leaks = list(cones.collar_fanout_leaves(load, {load}))
                if leaks:
                    faults.append(f"{macro}/{pin_bit}: collar cell {load} passes the read data on to {leaks[0]}")
        else:
            functional += 1
    if net in cones.ports:
        functional += 1
    return faults, functional


def main():
    parser = argparse.ArgumentParser(description="logic levels between the BIST collar and the vertex-bank macros")
    parser.add_argument("design", help="gate-level netlist (.v) or database (.odb)")
    parser.add_argument("--work", default=os.path.join("build", "checks", "collar_levels"),
                        help="folder for the netlist written from a database")
    arguments = parser.parse_args()

    try:
        netlist = gate_netlist.parse(gate_netlist.netlist_from(arguments.design, arguments.work))
        connectivity = gate_netlist.Connectivity(netlist)
        cones = Cones(connectivity, set(netlist.ports))
        macros = sorted(name for name, (master, _) in connectivity.cells.items()
                        if master == "fakeregfile_64x64" and BANK_MACRO.match(name))
        if len(macros) != BANK_MACROS:
            raise gate_netlist.CheckError(f"found {len(macros)} vertex-bank macros, expected {BANK_MACROS}")

        # address and enable pins
        faults = []
        worst = 0
        deepest = (0, "")
        checked = 0
        for macro in macros:
            pins = connectivity.cells[macro][1]
            for pin in CONTROL_PINS:
                if pin not in pins:
                    raise gate_netlist.CheckError(f"{macro} has no {pin} connection")
                width = len(pins[pin])
                for index in range(width):
                    pin_bit = pin if width == 1 else f"{pin}[{index}]"
                    net = connectivity.pin_net(macro, pin_bit)
                    levels = cones.pin_levels(net)
                    deepest = max(deepest, (cones.register_depth(net), f"{macro}/{pin_bit}"))
                    checked += 1
                    if levels is None:
                        faults.append(f"{macro}/{pin_bit}: not driven through a collar from functional logic")
                        continue
                    worst = max(worst, levels)
                    if levels > LEVEL_LIMIT:
                        faults.append(f"{macro}/{pin_bit}: {levels} logic levels between the collar and the pin")

        # read data
        # bits above the record are read by the comparator alone, so a functional load is required per macro only
        read_bits = 0
        for macro in macros:
            width = len(connectivity.cells[macro][1].get("rdata_out", []))
            if width == 0:
                raise gate_netlist.CheckError(f"{macro} has no rdata_out connection")
            functional = 0
            for index in range(width):
                bit_faults, bit_functional = read_data_faults(cones, macro, f"rdata_out[{index}]")
                faults.extend(bit_faults)
                functional += bit_functional
                read_bits += 1
            if functional == 0:
                faults.append(f"{macro}: no read data bit reaches a functional load directly")
    except (gate_netlist.CheckError, OSError, StopIteration, RecursionError) as error:
        print(f"collar_levels: cannot run: {error}")
        print("FAIL")
        return 1

    for fault in faults[:40]:
        print(f"collar_levels: {fault}")
    if len(faults) > 40:
        print(f"collar_levels: {len(faults) - 40} more faults")
    print(f"collar_levels: {len(macros)} macros, {checked} address and enable pins, {read_bits} read data pins")
    print(f"collar_levels: deepest path from a register, functional or BIST, is {deepest[0]} cells to {deepest[1]}")
    print(f"FIGURE collar_levels {worst}")
    if faults:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
