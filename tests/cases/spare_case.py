#!/usr/bin/env python3
"""Writes a small routed block with registers and spare groups spread over it, for the kit's LEF."""

import argparse
import json
import os

DIE = 80.0
UNITS = 1000
ROW = 0.27
REGISTER_PITCH = 4.0
GROUP_PITCH = 20.0
LOGIC_PER_REGISTER = 15
WIDTH = {"INVx2": 0.216, "NAND2x1": 0.324, "NOR2x1": 0.324, "AO21x1": 0.324, "OA21x2": 0.378,
         "BUFx2": 0.27, "XOR2x2": 0.594, "DFFHQNx1": 1.08, "TIEHIx1": 0.162, "TIELOx1": 0.162,
         "FAx1": 0.756, "TAPCELL": 0.108}
MIX = [("inv0", "INVx2", ["A"]), ("inv1", "INVx2", ["A"]), ("nand0", "NAND2x1", ["A", "B"]),
       ("nand1", "NAND2x1", ["A", "B"]), ("nor0", "NOR2x1", ["A", "B"]), ("nor1", "NOR2x1", ["A", "B"]),
       ("ao21", "AO21x1", ["A1", "A2", "B"]), ("oa21", "OA21x2", ["A1", "A2", "B"]), ("buf", "BUFx2", ["A"]),
       ("xor", "XOR2x2", ["A", "B"]), ("dff", "DFFHQNx1", ["D"]), ("tiehi", "TIEHIx1", []),
       ("tielo", "TIELOx1", []), ("hold", "TIELOx1", [])]
# bare_northeast leaves the quarter north-east of the middle without a group
FAULTS = {"bare_northeast": lambda x, y: x > DIE / 2 and y > DIE / 2}

# A change puts two NANDs and an inverter of group g05 before the D pin of u_core.state_r7_c7_reg.
# still_tied leaves the second NAND's B on the tie net, and unlisted leaves the inverter out of the record.
CHANGES = ("used", "still_tied", "unlisted")
CHANGED_GROUP = "spare_g05"
CHANGED_REGISTER = "u_core.state_r7_c7_reg"


def dbu(value):
    return round(value * UNITS)


def cell(master):
    return f"{master}_ASAP7_75t_L"


def block(fault):
    components = []
    nets = {"clk": [("PIN", "clk")]}
    count = int(DIE / REGISTER_PITCH)

    # registers, each with its cone of adders
    for row in range(count):
        for column in range(count):
            x = REGISTER_PITCH * column + 1.0
            y = ROW * round((REGISTER_PITCH * row + 1.0) / ROW)
            name = f"u_core.state_r{row}_c{column}_reg"
            components.append((name, cell("DFFHQNx1"), x, y))
            nets["clk"].append((name, "CLK"))
            nets[f"u_core.next_r{row}_c{column}"] = [(name, "D")]
            for index in range(LOGIC_PER_REGISTER):
                adder = f"u_core.sum_r{row}_c{column}_{index}"
                components.append((adder, cell("FAx1"), x + WIDTH["FAx1"] * (index % 5), y + ROW * (1 + index // 5)))
            nets[f"u_core.next_r{row}_c{column}"].append((f"u_core.sum_r{row}_c{column}_0", "SN"))
        components.append((f"TAP_{row}", cell("TAPCELL"), 0.0, ROW * round(REGISTER_PITCH * row / ROW)))

    # spare groups in two rows around their centres
    index = 0
    groups = int(DIE / GROUP_PITCH)
    for row in range(groups):
        for column in range(groups):
            cx = GROUP_PITCH * (column + 0.5)
            cy = ROW * round(GROUP_PITCH * (row + 0.5) / ROW)
            if fault and FAULTS[fault](cx, cy):
                continue
            tag = f"spare_g{index:02d}"
            half = sum(WIDTH[master] for _, master, _ in MIX) / 2
            run = 0.0
            y = cy - ROW
            tie = nets.setdefault(f"{tag}_tie", [])
            for kind, master, inputs in MIX:
                if run + WIDTH[master] > half + WIDTH[master] / 2 and y < cy:
                    run = 0.0
                    y = cy
                components.append((f"{tag}_{kind}", cell(master), cx - half / 2 + run, y))
                run += WIDTH[master]
                tie += [(f"{tag}_{kind}", pin) for pin in inputs]
            tie.append((f"{tag}_hold", "L"))
            tie.append((f"{tag}_dff", "CLK"))
            index += 1
    return components, nets


def change(nets, kind):
    """Rewires the nets for the change and returns the spares that its record lists."""
    group = CHANGED_GROUP
    tie = nets[f"{group}_tie"]
    nets["u_core.next_r7_c7"].remove((CHANGED_REGISTER, "D"))
    joins = [(f"{group}_nand0", "A", "u_core.next_r7_c7"), (f"{group}_nand0", "B", "u_core.next_r7_c6"),
             (f"{group}_nand1", "A", "eco_fix_0"), (f"{group}_nand1", "B", "u_core.next_r6_c7"),
             (f"{group}_inv0", "A", "eco_fix_1")]
    if kind == "still_tied":
        joins.remove((f"{group}_nand1", "B", "u_core.next_r6_c7"))
    for instance, pin, net in joins:
        tie.remove((instance, pin))
        nets.setdefault(net, []).append((instance, pin))
    nets["eco_fix_0"].insert(0, (f"{group}_nand0", "Y"))
    nets["eco_fix_1"].insert(0, (f"{group}_nand1", "Y"))
    nets["eco_fix_2"] = [(f"{group}_inv0", "Y"), (CHANGED_REGISTER, "D")]
    used = [f"{group}_nand0", f"{group}_nand1", f"{group}_inv0"]
    return used[:2] if kind == "unlisted" else used


def write(path, components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE)} {dbu(DIE)} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        orientation = "N" if round(y / ROW) % 2 == 0 else "FS"
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orientation} ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE CLOCK",
              f"      + PLACED ( {dbu(DIE / 2)} 0 ) N ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        if name == "clk":
            # wiring on the clock, which the check must read past
            lines += [f"    - {name} {connections} + USE CLOCK",
                      f"      + ROUTED M4 ( {dbu(DIE / 2)} 0 ) ( * {dbu(DIE)} )",
                      f"      NEW M3 ( {dbu(DIE / 2)} {dbu(DIE / 2)} ) VIA34 ;"]
        else:
            lines.append(f"    - {name} {connections} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--change", choices=CHANGES, help="rewire spares of group g05 as a metal-only change")
    parser.add_argument("--record", help="the change's record, listing the spares it uses")
    arguments = parser.parse_args()
    if bool(arguments.change) != bool(arguments.record):
        parser.error("--change and --record go together")
    components, nets = block(arguments.fault)
    if arguments.change:
        used = change(nets, arguments.change)
        os.makedirs(os.path.dirname(os.path.abspath(arguments.record)), exist_ok=True)
        with open(arguments.record, "w") as handle:
            json.dump({"used": used}, handle, indent=2)
            handle.write("\n")
    write(arguments.out, components, nets)


if __name__ == "__main__":
    main()
