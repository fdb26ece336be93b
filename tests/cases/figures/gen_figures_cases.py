#!/usr/bin/env python3
"""Good and bad inputs of the figure scripts"""

import argparse
import os

BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Pin directions of the cells that the cases use
DIRECTIONS = {
    "sg13g2_buf_1": {"A": "I", "X": "O"},
    "sg13g2_buf_2": {"A": "I", "X": "O"},
    "sg13g2_buf_4": {"A": "I", "X": "O"},
    "sg13g2_buf_8": {"A": "I", "X": "O"},
    "sg13g2_dlygate4sd3_1": {"A": "I", "X": "O"},
    "sg13g2_tiehi": {"L_HI": "O"},
    "sg13g2_dfrbpq_1": {"CLK": "I", "D": "I", "RESET_B": "I", "Q": "O"},
    BANK: {"A_CLK": "I", "A_ADDR": "I", "A_DIN": "I"},
    "block_case": {"clk": "I", "rst_n": "I", "d": "I"},
}


class Netlist:
    """One module in the form that the layout tool writes."""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.wires = []
        self.instances = []

    def port(self, direction, name, width=None):
        self.ports.append((direction, name, width))

    def wire(self, name, width=None):
        self.wires.append((name, width))

    def add(self, cell, name, **pins):
        self.instances.append((cell, name, pins))

    def text(self):
        def declare(kind, name, width):
            return f" {kind} [{width - 1}:0] {name};" if width else f" {kind} {name};"

        declared = {name for _, name, _ in self.ports} | {name for name, _ in self.wires}
        wires = list(self.wires)
        for cell, name, pins in self.instances:
            for net in pins.values():
                for bit in net if isinstance(net, list) else [net]:
                    if "[" not in bit and bit not in declared:
                        declared.add(bit)
                        wires.append((bit, None))
        lines = [f"module {self.name} ({', '.join(name for _, name, _ in self.ports)});"]
        lines += [declare(direction, name, width) for direction, name, width in self.ports]
        lines += [declare("wire", name, width) for name, width in wires]
        for cell, name, pins in self.instances:
            connections = []
            for pin, net in pins.items():
                if isinstance(net, list):
                    net = "{" + ",\n    ".join(net) + "}"
                connections.append(f".{pin}({net})")
            lines.append(f" {cell} {name} (" + ",\n    ".join(connections) + ");")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
    print(f"figures cases: wrote {name}")


# Pixel stations

def pixel_case(stations=2, core_clock_station=None):
    netlist = Netlist("pixel_case")
    for direction, name, width in [("input", "clk", None), ("input", "pix_clk", None), ("input", "pix_rst_n", None),
                                   ("output", "pix_clk_out", None), ("input", "pix_data_in", 144),
                                   ("output", "pix_data_out", 144)]:
        netlist.port(direction, name, width)
    netlist.add("sg13g2_buf_8", "pix_clk_tap", A="pix_clk", X="pix_clk_tree")
    netlist.add("sg13g2_buf_8", "pix_clk_forward", A="pix_clk", X="pix_clk_out")
    netlist.add("sg13g2_tiehi", "reset_tie", L_HI="reset_one")
    netlist.add("sg13g2_dfrbpq_1", "reset_stage1", CLK="pix_clk_tree", D="reset_one", RESET_B="pix_rst_n",
                Q="reset_held")
    netlist.add("sg13g2_dfrbpq_1", "reset_stage2", CLK="pix_clk_tree", D="reset_held", RESET_B="pix_rst_n",
                Q="pix_domain_rst_n")
    previous = "pix_data_in"
    for station in range(1, stations + 1):
        netlist.wire(f"station{station}", 144)
        clock = "clk" if station == core_clock_station else "pix_clk_tree"
        for bit in range(144):
            netlist.add("sg13g2_dfrbpq_1", f"\\station{station}[{bit}] ", CLK=clock, D=f"{previous}[{bit}]",
                        RESET_B="pix_domain_rst_n", Q=f"station{station}[{bit}]")
        previous = f"station{station}"
    for bit in range(144):
        netlist.add("sg13g2_buf_2", f"output{bit}", A=f"{previous}[{bit}]", X=f"pix_data_out[{bit}]")
    return netlist.text()


# Hold cells against the cell area

def hold_case(hold_cells):
    netlist = Netlist("hold_case")
    netlist.port("input", "clk")
    netlist.port("input", "rst_n")
    netlist.port("input", "d")
    previous = "d"
    for index in range(100):
        netlist.add("sg13g2_dfrbpq_1", f"flop{index}", CLK="clk", D=previous, RESET_B="rst_n", Q=f"q{index}")
        previous = f"q{index}"
    for index in range(hold_cells):
        netlist.add("sg13g2_dlygate4sd3_1", f"hold{index}", A=previous, X=f"held{index}")
        previous = f"held{index}"
    return netlist.text()


# Footprint stages from the stream port to the banks

def footprint_top():
    netlist = Netlist("footprint_case")
    netlist.port("input", "clk")
    netlist.port("input", "rst_n")
    netlist.port("input", "s_axis_tdata", 64)
    netlist.wire("beat_data", 64)
    for bit in range(64):
        netlist.add("sg13g2_dfrbpq_1", f"\\beat_data[{bit}] ", CLK="clk", D=f"s_axis_tdata[{bit}]",
                    RESET_B="rst_n", Q=f"beat_data[{bit}]")
    for side in ("nw", "ne", "sw", "se"):
        netlist.add("partition_case", f"u_partition_{side}", clk="clk", rst_n="rst_n", fp_data="beat_data")
    return netlist.text()


def footprint_partition(extra_stages=0, tied=False):
    netlist = Netlist("partition_case")
    netlist.port("input", "clk")
    netlist.port("input", "rst_n")
    netlist.port("input", "fp_data", 64)
    previous = "fp_data"
    if tied:
        netlist.add("sg13g2_tiehi", "data_tie", L_HI="data_one")
        netlist.add("sg13g2_buf_1", "data_fanout", A="data_one", X="tied_bit")
    for stage in range(1 + extra_stages):
        netlist.wire(f"bank_data{stage}", 64)
        for bit in range(64):
            source = "tied_bit" if tied and bit == 0 else f"{previous}[{bit}]"
            netlist.add("sg13g2_dfrbpq_1", f"\\bank_data{stage}[{bit}] ", CLK="clk", D=source,
                        RESET_B="rst_n", Q=f"bank_data{stage}[{bit}]")
        previous = f"bank_data{stage}"
    netlist.add(BANK, "u_bank", A_CLK="clk", A_DIN=[f"{previous}[{bit}]" for bit in range(63, -1, -1)])
    return netlist.text()


# A small clock tree with an SRAM on an early tap, and a block with flops of its own

def clock_case(extra_cells=0):
    netlist = Netlist("clock_case")
    netlist.port("input", "clk")
    netlist.port("input", "rst_n")
    netlist.port("input", "d")
    netlist.add("sg13g2_buf_8", "clock_root", A="clk", X="clock_early")
    netlist.add("sg13g2_dlygate4sd3_1", "clock_delay", A="clock_early", X="clock_late")
    netlist.add("sg13g2_buf_4", "clock_leaf", A="clock_late", X="clock_flops")
    previous = "clock_flops"
    for index in range(extra_cells):
        netlist.add("sg13g2_dlygate4sd3_1", f"clock_extra{index}", A=previous, X=f"clock_extra{index}_out")
        previous = f"clock_extra{index}_out"
    late_clock = previous
    previous = "d"
    for index in range(8):
        netlist.add("sg13g2_dfrbpq_1", f"flop{index}", CLK=late_clock if index == 7 else "clock_flops", D=previous,
                    RESET_B="rst_n", Q=f"q{index}")
        previous = f"q{index}"
    netlist.add(BANK, "u_bank", A_CLK="clock_early", A_ADDR=[f"q{index}" for index in range(7, -1, -1)])
    return netlist


def clock_top():
    netlist = clock_case()
    netlist.name = "clock_top"
    netlist.add("block_case", "u_block", clk="clock_late", rst_n="rst_n", d="q7")
    return netlist


def clock_block(extra_cells=0):
    netlist = Netlist("block_case")
    netlist.port("input", "clk")
    netlist.port("input", "rst_n")
    netlist.port("input", "d")
    netlist.add("sg13g2_buf_4", "block_leaf", A="clk", X="block_flops")
    previous = "block_flops"
    for index in range(extra_cells):
        netlist.add("sg13g2_dlygate4sd3_1", f"block_extra{index}", A=previous, X=f"block_extra{index}_out")
        previous = f"block_extra{index}_out"
    late_clock = previous
    previous = "d"
    for index in range(4):
        netlist.add("sg13g2_dfrbpq_1", f"flop{index}", CLK=late_clock if index == 3 else "block_flops", D=previous,
                    RESET_B="rst_n", Q=f"q{index}")
        previous = f"q{index}"
    return netlist


def spef(netlist, skip=()):
    """Write lumped wires for every net: 10 fF and 50 ohm to each load."""
    nets = {}
    for direction, name, width in netlist.ports:
        if width is None:
            nets.setdefault(name, []).append(("*P", name, "I" if direction == "input" else "O"))
    for cell, instance, pins in netlist.instances:
        for pin, net in pins.items():
            bits = net if isinstance(net, list) else [net]
            for index, bit in enumerate(bits):
                pin_name = f"{pin}[{len(bits) - 1 - index}]" if isinstance(net, list) else pin
                nets.setdefault(bit, []).append(("*I", f"{instance}:{pin_name}", DIRECTIONS[cell][pin]))
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{netlist.name}"', '*DATE "0"', '*VENDOR "nokomis-fbp"',
             '*PROGRAM "gen_figures_cases"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, pins in nets.items():
        if net in skip:
            continue
        driver = [name for kind, name, direction in pins if direction == "O" and kind == "*I"] + \
                 [name for kind, name, direction in pins if direction == "I" and kind == "*P"]
        loads = [name for kind, name, direction in pins if name not in driver]
        lines += [f"*D_NET {net} 0.010", "*CONN"]
        lines += [f"{kind} {name} {direction}" for kind, name, direction in pins]
        lines += ["*CAP", f"1 {driver[0]} 0.010", "*RES"]
        lines += [f"{index} {driver[0]} {load} 50" for index, load in enumerate(loads, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    folder = parser.parse_args().folder
    os.makedirs(folder, exist_ok=True)

    # Write the netlist cases
    write(folder, "pixel_good.v", pixel_case())
    write(folder, "pixel_third_station.v", pixel_case(stations=3))
    write(folder, "pixel_core_clock.v", pixel_case(core_clock_station=2))
    write(folder, "pixel_unparsed.v",
          pixel_case().replace("endmodule", " always @(posedge pix_clk) station1 <= pix_data_in;\nendmodule"))
    write(folder, "hold_good.v", hold_case(hold_cells=4))
    write(folder, "hold_over.v", hold_case(hold_cells=12))
    write(folder, "footprint_top.v", footprint_top())
    write(folder, "footprint_partition_good.v", footprint_partition(extra_stages=0))
    write(folder, "footprint_partition_slow.v", footprint_partition(extra_stages=3))

    write(folder, "footprint_partition_tied.v", footprint_partition(tied=True))

    # Write the clock cases with their wires
    for name, netlist in [("clock_good", clock_case()), ("clock_extra_delay", clock_case(extra_cells=2)),
                          ("clock_long_tree", clock_case(extra_cells=8)), ("clock_top", clock_top()),
                          ("clock_block_good", clock_block()), ("clock_block_late", clock_block(extra_cells=2))]:
        write(folder, f"{name}.v", netlist.text())
        write(folder, f"{name}.spef", spef(netlist))
    write(folder, "clock_no_leaf_wire.spef", spef(clock_case(), skip={"clock_flops"}))
    write(folder, "clock.sdc", "create_clock -name clk -period 6.451 [get_ports clk]\n"
                               "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]\n")

    # Stand in for a layout routed again after its SPEF was written
    rerouted = os.path.join(folder, "clock_rerouted.layout")
    write(folder, "clock_rerouted.layout", "a layout newer than clock_good.spef\n")
    later = os.path.getmtime(os.path.join(folder, "clock_good.spef")) + 60
    os.utime(rerouted, (later, later))


if __name__ == "__main__":
    main()
