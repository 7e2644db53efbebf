#!/usr/bin/env python3
import argparse
from pathlib import Path

UNIT = 1000
SITE = 0.48
ROW = 3.78
CORE = (3.84, 3.78, 396.48, 294.84)
WIDTH = {
    "sg13g2_sdfrbpq_1": 16.80, "sg13g2_sdfrbpq_2": 17.28, "sg13g2_mux2_2": 5.28, "sg13g2_xor2_1": 3.84,
    "sg13g2_nand2_2": 2.88, "sg13g2_nor2_2": 2.88, "sg13g2_inv_2": 1.92, "sg13g2_buf_2": 2.40,
    "sg13g2_tiehi": 1.92, "sg13g2_tielo": 1.92, "sg13g2_mux4_1": 10.08,
}

# GROUPS
# Target centres of the four groups, and the cells of one group in three rows.
TARGETS = {"g00": (134.0, 58.0), "g01": (310.0, 75.0), "g02": (310.0, 225.0), "g03": (120.0, 225.0)}
GROUP_ROWS = [
    [("flop_0", "sg13g2_sdfrbpq_2"), ("mux_0", "sg13g2_mux2_2")],
    [("xor_0", "sg13g2_xor2_1"), ("nand_0", "sg13g2_nand2_2"), ("nand_1", "sg13g2_nand2_2"),
     ("nor_0", "sg13g2_nor2_2"), ("nor_1", "sg13g2_nor2_2")],
    [("inv_0", "sg13g2_inv_2"), ("inv_1", "sg13g2_inv_2"), ("buf_0", "sg13g2_buf_2"),
     ("tie_hi", "sg13g2_tiehi"), ("tie_lo0", "sg13g2_tielo"), ("tie_lo1", "sg13g2_tielo")],
]
TIES = {
    "hi": ("tie_hi", "L_HI", [("flop_0", "RESET_B"), ("nand_0", "A"), ("nand_1", "A"), ("nand_0", "B"),
                              ("nand_1", "B"), ("inv_0", "A"), ("inv_1", "A")]),
    "lo0": ("tie_lo0", "L_LO", [("nor_0", "A"), ("nor_1", "A"), ("nor_0", "B"), ("nor_1", "B"), ("buf_0", "A"),
                                ("xor_0", "A"), ("xor_0", "B")]),
    "lo1": ("tie_lo1", "L_LO", [("mux_0", "A0"), ("mux_0", "A1"), ("mux_0", "S"), ("flop_0", "D"),
                                ("flop_0", "SCD"), ("flop_0", "SCE"), ("flop_0", "CLK")]),
}

# MACROS
# Two macros face a 60 um channel on the west side, so the channel's cells are
# held to the channel reach.
MACROS = [("u_mem0", 3.84, 3.78, "N"), ("u_mem1", 3.84, 103.78, "FS")]
MACRO_SIZE = (100.0, 40.0)
KEEPOUT = 11.0                 # halo and clearance


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def group_cells(group, target):
    tx, ty = target
    cells = {}
    base_row = round((ty - CORE[1]) / ROW) - 1
    for k, row in enumerate(GROUP_ROWS):
        y = CORE[1] + (base_row + k) * ROW
        width = sum(WIDTH[master] for _, master in row)
        x = snap(tx - width / 2, CORE[0], SITE)
        for role, master in row:
            cells[f"spare_{group}_{role}"] = (master, x, y)
            x += WIDTH[master] + SITE
    return cells


def tie_nets(group):
    nets = {}
    for tie, (driver, pin, loads) in TIES.items():
        members = [(f"spare_{group}_{driver}", pin)] + [(f"spare_{group}_{cell}", p) for cell, p in loads]
        nets[f"spare_{group}_{tie}"] = members
    return nets


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layout():
    cells, nets = {}, {}
    for group, target in TARGETS.items():
        cells.update(group_cells(group, target))
        nets.update(tie_nets(group))

    # BASE
    # Control registers on the two scan chains, a clock buffer, and a grid of
    # four-input muxes around the groups and the macros' halos.
    cells["u_ctrl.state_q_0_"] = ("sg13g2_sdfrbpq_1", snap(330.0, CORE[0], SITE), CORE[1] + 66 * ROW)
    cells["u_ctrl.state_q_1_"] = ("sg13g2_sdfrbpq_1", snap(265.0, CORE[0], SITE), CORE[1] + 26 * ROW)
    cells["u_clk.buf"] = ("sg13g2_buf_2", snap(200.0, CORE[0], SITE), CORE[1] + 40 * ROW)
    taken = [(x - 2, y, x + WIDTH[m] + 2, y + ROW) for m, x, y in cells.values()]
    taken += [(x - KEEPOUT, y - KEEPOUT, x + MACRO_SIZE[0] + KEEPOUT, y + MACRO_SIZE[1] + KEEPOUT) for _, x, y, _ in MACROS]
    grid = []
    for row in range(2, 77, 6):
        for column in range(0, 14):
            x = snap(12.0 + column * 28.0, CORE[0], SITE)
            y = CORE[1] + row * ROW
            box = (x, y, x + WIDTH["sg13g2_mux4_1"], y + ROW)
            if not any(overlaps(box, t) for t in taken):
                grid.append((x, y))
    for x, y in [(30.0, CORE[1] + 18 * ROW), (70.0, CORE[1] + 20 * ROW)]:
        grid.append((snap(x, CORE[0], SITE), y))
    for k, (x, y) in enumerate(grid):
        cells[f"u_core.mux_{k}"] = ("sg13g2_mux4_1", x, y)
    count = len(grid)
    for k in range(count - 1):
        nets[f"n_{k}"] = [(f"u_core.mux_{k}", "X"), (f"u_core.mux_{k + 1}", "A0")]

    nets["clk"] = [("PIN", "clk"), ("u_clk.buf", "A")]
    nets["clk_leaf"] = [("u_clk.buf", "X"), ("u_ctrl.state_q_0_", "CLK"), ("u_ctrl.state_q_1_", "CLK"),
                        ("u_mem0", "A_CLK"), ("u_mem1", "A_CLK")]
    nets["scan_en"] = [("PIN", "scan_en"), ("u_ctrl.state_q_0_", "SCE"), ("u_ctrl.state_q_1_", "SCE")]
    for chain in (0, 1):
        nets[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (f"u_ctrl.state_q_{chain}_", "SCD")]
        nets[f"scan_out[{chain}]"] = [(f"u_ctrl.state_q_{chain}_", "Q"), ("PIN", f"scan_out[{chain}]")]
    return cells, nets


# FAULTS
def break_layout(cells, nets):
    # g02 taken out, which leaves the north-east cells and one control register out of reach.
    for name in [n for n in cells if n.startswith("spare_g02_")]:
        del cells[name]
    for name in [n for n in nets if n.startswith("spare_g02_")]:
        del nets[name]

    # An open input, a spare output on a base net, and a spare clock on the port's clock net.
    nets["spare_g00_hi"].remove(("spare_g00_nand_1", "B"))
    nets["n_3"].append(("spare_g01_inv_0", "Y"))
    nets["spare_g01_lo1"].remove(("spare_g01_flop_0", "CLK"))
    nets["clk"].append(("spare_g01_flop_0", "CLK"))

    # A spare scan enable on the base registers' own.
    nets["spare_g00_lo1"].remove(("spare_g00_flop_0", "SCE"))
    nets["scan_en"].append(("spare_g00_flop_0", "SCE"))

    # The tie cells of g01 and g03 drive each other's lo1 net.
    first, second = nets["spare_g01_lo1"], nets["spare_g03_lo1"]
    first[0], second[0] = second[0], first[0]

    # A spare inside the halo of u_mem0, still within the group's span.
    master, _, _ = cells["spare_g00_inv_1"]
    cells["spare_g00_inv_1"] = (master, snap(112.5, CORE[0], SITE), CORE[1] + 12 * ROW)


# DEF
def um(value):
    return int(round(value * UNIT))


def write_def(path, cells, nets, note):
    lines = [f"# {note}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tfm_part ;",
             f"UNITS DISTANCE MICRONS {UNIT} ;", "DIEAREA ( 0 0 ) ( 400000 300000 ) ;"]
    sites = round((CORE[2] - CORE[0]) / SITE)
    lines.append(f"ROW ROW_0 CoreSite {um(CORE[0])} {um(CORE[1])} N DO {sites} BY 1 STEP {um(SITE)} 0 ;")
    lines.append(f"ROW ROW_76 CoreSite {um(CORE[0])} {um(CORE[3] - ROW)} N DO {sites} BY 1 STEP {um(SITE)} 0 ;")

    lines.append(f"COMPONENTS {len(MACROS) + len(cells)} ;")
    for name, x, y, orient in MACROS:
        lines.append(f"    - {name} spare_case_macro + FIXED ( {um(x)} {um(y)} ) {orient} ;")
    for name, (master, x, y) in sorted(cells.items()):
        lines.append(f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END COMPONENTS")

    ports = [("clk", "INPUT", 280.0), ("scan_en", "INPUT", 284.0), ("scan_in[0]", "INPUT", 288.0),
             ("scan_in[1]", "INPUT", 292.0), ("scan_out[0]", "OUTPUT", 276.0), ("scan_out[1]", "OUTPUT", 272.0)]
    lines.append(f"PINS {len(ports)} ;")
    for name, direction, y in ports:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT", "        + LAYER Metal3 ( -100 -100 ) ( 100 100 )",
                  f"        + PLACED ( 399900 {um(y)} ) N ;"]
    lines.append("END PINS")

    lines.append(f"NETS {len(nets)} ;")
    for name, members in sorted(nets.items()):
        lines.append(f"    - {name} " + " ".join(f"( {c} {p} )" for c, p in members) + " + USE SIGNAL ;")
    lines.append("END NETS")

    lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
              f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( {um(CORE[0])} {um(CORE[1])} ) ( {um(CORE[2])} * ) ;",
              "END SPECIALNETS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the spare check's bad case, or its faultless layout.")
    parser.add_argument("--good", metavar="DEF", help="write the layout without its faults here instead")
    args = parser.parse_args()
    cells, nets = layout()
    if args.good:
        write_def(args.good, cells, nets, "Faultless layout of tests/cases/spare_bad/make_case.py.")
        return 0
    break_layout(cells, nets)
    write_def(Path(__file__).with_name("case.def"), cells, nets,
              "Generated by tests/cases/spare_bad/make_case.py; do not edit.")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
