#!/usr/bin/env python3
"""Writes a small cluster of eight small tiles, with its parasitics and the constraints of both modes."""

import argparse
import os

OUTPUTS = {"Y", "QN", "GCLK", "stall_req", "scan_out", "mb_n_full", "mb_e_full", "mb_s_full", "mb_w_full"}
SIDES = {"n": (1, 0, "s"), "e": (0, 1, "w"), "s": (-1, 0, "n"), "w": (0, -1, "e")}
# a fault puts one pin behind a chain of buffers: the tile's intake clock gate
# behind its stall pin, u_tile_r1c3 behind the clock root, the operand into
# u_tile_r1c3 behind its repeater, the tile's flag register behind its clock,
# or the top's scan register after u_tile_r1c3 behind its clock
FAULTS = {"slow_stall": ("pec_tile", "take_inv", "A", 60),
          "late_clock": ("pec_cluster", "u_tile_r1c3", "clk", 12),
          "late_operand": ("pec_cluster", "u_tile_r1c3", "bc_op", 60),
          "late_flag_clock": ("pec_tile", "flag_reg", "CLK", 12),
          "late_scan_clock": ("pec_cluster", "scan_tail", "CLK", 12)}
# faults of the clock plan (checks/clock_arrival.tcl), each one or more pins of
# the cluster behind a chain of buffers of a master, each chain named apart, so
# that one item alone misses at SS: u_tile_r1c3's clock pin some 40 ps behind
# its neighbours' (stall_q stays within 50 ps of it), stall_q1's clock some
# 80 ps behind its endpoints' (the skew stays within 100 ps), the whole tree
# late beyond 570 ps, and a link output register, which only the link faults
# add, some 77 ps after the mean clock arrival behind a buffer of its own, or
# some 66 ps before it on a branch from the clock port ahead of the root buffer
# (the window is 62.5 ps, and the skew stays within 100 ps either way)
LINK_REGISTER = "\\u_frontend.u_link_out.value_q "
LINK_CLOCKS = {"late_link_clock": "clk_root", "early_link_clock": "clk"}
CLOCK_FAULTS = {"tile_clock_gap": [("u_tile_r1c3", "clk", 1, "BUFx4f_ASAP7_75t_SL", "delay")],
                "late_stall_q_clock": [("stall_q1", "CLK", 2, "BUFx2_ASAP7_75t_L", "delay")],
                "late_tree": [("clock_root", "A", 18, "BUFx2_ASAP7_75t_L", "delay")],
                "late_link_clock": [(LINK_REGISTER, "CLK", 1, "BUFx3_ASAP7_75t_R", "link_delay")],
                "early_link_clock": [(LINK_REGISTER, "CLK", 5, "BUFx2_ASAP7_75t_R", "link_delay")]}


# a stall request register, an intake register behind a clock gate that stall
# closes, a mailbox flag on every side and a decode register that reads the
# neighbours' flags, and a scan chain of two registers
def tile():
    ports = [("clk", "input"), ("stall", "input"), ("stall_req", "output"), ("bc_op", "input")]
    ports += [("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")]
    ports += [(f"mb_{side}_full", "output") for side in SIDES]
    ports += [(f"mb_{side}_in_full", "input") for side in SIDES]
    cells = [
        ("DFFHQNx1_ASAP7_75t_L", "request", {"CLK": "clk", "D": "beat", "QN": "stall_req"}),
        ("INVx1_ASAP7_75t_L", "take_inv", {"A": "stall", "Y": "take"}),
        ("ICGx1_ASAP7_75t_L", "intake_gate", {"CLK": "clk", "ENA": "take", "SE": "1'b0", "GCLK": "intake_clk"}),
        ("DFFHQNx1_ASAP7_75t_L", "intake", {"CLK": "intake_clk", "D": "bc_op", "QN": "beat"}),
        ("DFFHQNx1_ASAP7_75t_L", "flag_reg", {"CLK": "clk", "D": "beat", "QN": "flag"}),
        ("OR2x2_ASAP7_75t_L", "north_east_or", {"A": "mb_n_in_full", "B": "mb_e_in_full", "Y": "north_east"}),
        ("OR2x2_ASAP7_75t_L", "south_west_or", {"A": "mb_s_in_full", "B": "mb_w_in_full", "Y": "south_west"}),
        ("OR2x2_ASAP7_75t_L", "blocked_or", {"A": "north_east", "B": "south_west", "Y": "blocked"}),
        ("DFFHQNx1_ASAP7_75t_L", "decode", {"CLK": "clk", "D": "blocked", "QN": ""}),
        ("SDFHx1_ASAP7_75t_L", "scan_first", {"CLK": "clk", "D": "beat", "SE": "scan_en", "SI": "scan_in", "QN": "scan_mid"}),
        ("SDFHx1_ASAP7_75t_L", "scan_last", {"CLK": "clk", "D": "flag", "SE": "scan_en", "SI": "scan_mid", "QN": "scan_out"}),
    ]
    cells += [("BUFx2_ASAP7_75t_L", f"{side}_buf", {"A": "flag", "Y": f"mb_{side}_full"}) for side in SIDES]
    return "pec_tile", ports, cells


# the requests ORed into a stall_q register for each row, which holds the row's
# repeaters and reaches its kernel SRAM's address, the neighbours' flags joined,
# and one scan chain from a top register through every tile to another
def cluster():
    ports = [("clk", "input"), ("scan_en", "input"), ("scan_in", "input"), ("scan_out", "output")]
    cells = [("BUFx4_ASAP7_75t_L", "clock_root", {"A": "clk", "Y": "clk_root"})]
    cells.append(("SDFHx1_ASAP7_75t_L", "scan_head", {"CLK": "clk_root", "D": "1'b0", "SE": "scan_en", "SI": "scan_in", "QN": "scan_0"}))
    cells.append(("SDFHx1_ASAP7_75t_L", "scan_tail", {"CLK": "clk_root", "D": "1'b0", "SE": "scan_en", "SI": "scan_8", "QN": "scan_out"}))
    requests = [f"request_{i}" for i in range(8)]
    level = 0
    while len(requests) > 1:
        merged = []
        for i in range(0, len(requests), 2):
            name = f"any_{level}_{i // 2}"
            cells.append(("OR2x2_ASAP7_75t_L", f"or_{level}_{i // 2}", {"A": requests[i], "B": requests[i + 1], "Y": name}))
            merged.append(name)
        requests = merged
        level += 1
    for row in (0, 1):
        cells.append(("DFFHQNx1_ASAP7_75t_L", f"stall_q{row}", {"CLK": "clk_root", "D": requests[0], "QN": f"stall_{row}"}))
        cells.append(("INVx1_ASAP7_75t_L", f"run_inv{row}", {"A": f"stall_{row}", "Y": f"run_{row}"}))
        cells.append(("BUFx2_ASAP7_75t_L", f"address_buf{row}", {"A": f"stall_{row}", "Y": f"address_{row}"}))
        cells.append(("fakeram_256x128", f"u_rowctl{row}_ksram", {"clk": "clk_root", "addr_in[0]": f"address_{row}"}))
    for row in (0, 1):
        for column in range(4):
            here = f"r{row}c{column}"
            cells.append(("ICGx1_ASAP7_75t_L", f"repeater_gate_{here}",
                          {"CLK": "clk_root", "ENA": f"run_{row}", "SE": "1'b0", "GCLK": f"repeater_clk_{here}"}))
            cells.append(("DFFHQNx1_ASAP7_75t_L", f"repeater_{here}",
                          {"CLK": f"repeater_clk_{here}", "D": f"run_{row}", "QN": f"bc_{here}"}))
            pins = {"clk": "clk_root", "stall": f"stall_{row}", "stall_req": f"request_{4 * row + column}",
                    "bc_op": f"bc_{here}", "scan_en": "scan_en", "scan_in": f"scan_{4 * row + column}",
                    "scan_out": f"scan_{4 * row + column + 1}"}
            for side, (down, across, opposite) in SIDES.items():
                other = (row + down, column + across)
                if 0 <= other[0] < 2 and 0 <= other[1] < 4:
                    pins[f"mb_{side}_full"] = f"full_{here}_{side}"
                    pins[f"mb_{side}_in_full"] = f"full_r{other[0]}c{other[1]}_{opposite}"
                else:
                    pins[f"mb_{side}_full"] = f"open_{here}_{side}"
                    pins[f"mb_{side}_in_full"] = "1'b0"
            cells.append(("pec_tile", f"u_tile_{here}", pins))
    return "pec_cluster", ports, cells


def delay(cells, instance, pin, stages, buffer="BUFx2_ASAP7_75t_L", prefix="delay"):
    """Moves a cell pin behind a chain of buffers from its net."""
    for master, name, pins in cells:
        if name == instance:
            net = pins[pin]
            for stage in range(stages):
                cells.append((buffer, f"{prefix}_{stage}", {"A": net, "Y": f"{prefix}_{stage}"}))
                net = f"{prefix}_{stage}"
            pins[pin] = net
            return
    raise SystemExit(f"no cell {instance}")


def verilog(module, ports, cells):
    wires = sorted({net for _, _, pins in cells for net in pins.values()
                    if net and not net.startswith("1'b")} - {name for name, _ in ports})
    lines = [f"module {module} ({', '.join(name for name, _ in ports)});"]
    lines += [f"  {direction} {name};" for name, direction in ports]
    lines += [f"  wire {name};" for name in wires]
    for master, name, pins in cells:
        # the SRAM's address is driven in its lowest bit alone
        connections = [f".addr_in({{7'b0000000, {net}}})" if pin == "addr_in[0]" else f".{pin}({net})"
                       for pin, net in pins.items()]
        lines.append(f"  {master} {name} (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef_name(name):
    """An instance name as SPEF writes it: a Verilog escaped name with its special characters escaped."""
    if not name.startswith("\\"):
        return name
    return "".join(c if c.isalnum() or c == "_" else "\\" + c for c in name[1:].rstrip())


def spef(module, ports, cells):
    nets = {}
    for name, direction in ports:
        nets.setdefault(name, {"driver": None, "loads": []})
        node = (name, "P", "I" if direction == "input" else "O")
        if direction == "input":
            nets[name]["driver"] = node
        else:
            nets[name]["loads"].append(node)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            nets.setdefault(net, {"driver": None, "loads": []})
            node = (f"{spef_name(name)}:{pin}", "I", "O" if pin in OUTPUTS else "I")
            if pin in OUTPUTS:
                nets[net]["driver"] = node
            else:
                nets[net]["loads"].append(node)
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
             '*VERSION "0"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, ends in sorted(nets.items()):
        if ends["driver"] is None or not ends["loads"]:
            continue
        nodes = [ends["driver"]] + ends["loads"]
        lines.append(f"*D_NET {net} {0.5 * len(nodes):.3f}")
        lines.append("*CONN")
        lines += [f"*{kind} {node} {direction}" for node, kind, direction in nodes]
        lines.append("*CAP")
        lines += [f"{i + 1} {node} 0.5" for i, (node, _, _) in enumerate(nodes)]
        lines.append("*RES")
        lines += [f"{i + 1} {ends['driver'][0]} {node} 10.0" for i, (node, _, _) in enumerate(ends["loads"])]
        lines.append("*END")
        lines.append("")
    return "\n".join(lines)


# read as the constraints of each mode read them, so the check must pass the
# corner and the mode
SDC = """if {$::SIGNOFF_MODE ne "%(mode)s"} {
    error "the %(mode)s constraints read in mode $::SIGNOFF_MODE"
}
create_clock -name clk -period %(period)d [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_case_analysis %(scan_en)d [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk scan_in}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
switch $::SIGNOFF_ROLE {
    slow {set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]}
    fast {set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]}
}
set reference [list -clock clk -reference_pin [get_pins scan_head/CLK]]
set_input_delay {*}$reference -max %(scan_in)d [get_ports scan_in]
# the head register has no hold buffer, so the port's minimum covers its hold time
set_input_delay {*}$reference -min 200 [get_ports scan_in]
set_output_delay {*}$reference -max %(scan_out)d [get_ports scan_out]
set_output_delay {*}$reference -min 0 [get_ports scan_out]
"""
MODES = {"flat.sdc": {"mode": "func", "period": 1250, "scan_en": 0, "scan_in": 500, "scan_out": 550},
         "shift.sdc": {"mode": "shift", "period": 10000, "scan_en": 1, "scan_in": 3000, "scan_out": 3000}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the netlists, parasitics and constraints")
    parser.add_argument("--fault", choices=sorted([*FAULTS, *CLOCK_FAULTS]), help="the pin to put behind a chain of buffers")
    arguments = parser.parse_args()
    fault = FAULTS.get(arguments.fault)
    plants = CLOCK_FAULTS.get(arguments.fault, [])
    for name in ("tile", "cluster"):
        os.makedirs(os.path.join(arguments.out, name), exist_ok=True)
    for name, design in (("tile", tile()), ("cluster", cluster())):
        if fault and fault[0] == design[0]:
            delay(design[2], *fault[1:])
        if design[0] == "pec_cluster":
            if arguments.fault in LINK_CLOCKS:
                design[2].append(("DFFHQNx1_ASAP7_75t_L", LINK_REGISTER,
                                  {"CLK": LINK_CLOCKS[arguments.fault], "D": "1'b0", "QN": ""}))
            for plant in plants:
                delay(design[2], *plant)
        with open(os.path.join(arguments.out, name, "final.v"), "w") as handle:
            handle.write(verilog(*design))
        # one extraction serves both corners, as in sign-off
        for corner in ("SS", "FF"):
            with open(os.path.join(arguments.out, name, f"{corner}.spef"), "w") as handle:
                handle.write(spef(*design))
    for name, mode in MODES.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(SDC % mode)


if __name__ == "__main__":
    main()
