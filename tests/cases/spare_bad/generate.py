#!/usr/bin/env python3
import os
import sys

# A small placed block with groups of spare cells that keep to the spare rules but for one fault of each kind, and
# the list of the checks that must fail on it. Twelve grid groups cover the core, and one group beside the host
# flops holds the only spare flop on hclk.

FAULTS = [
    "distance/sg13g2_xor2_1",    # grid0 has no xor2, so the south-west corner is far from one
    "distance/flop_clk",         # grid11 has no flop, so the north-east corner is far from a clk spare flop
    "distance/flop_hclk",        # one hclk flop far in the south-east, away from the ahb group
    "ties/inputs",               # a nor2 input of grid1 on a tie of grid2
    "ties/loads",                # a tie of grid3 with nine loads
    "outputs/open",              # the buf_4 of grid7 drives a logic cell
    "flops/clock",               # an extra spare flop of grid5 clocked by a logic cell
    "flops/chain",               # an extra spare flop of grid6 with SCD open
    "groups/reset_tap",          # every hclk reset net near the ahb group has eight loads
    "groups/scan_enable_tap",    # the scan-enable nets near grid8 have eight loads each
]

UNITS = 1000
DIE = (600.0, 400.0)
CORE_X = 20.16
CORE_Y = 22.68
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
ROWS = 94
SITES = 1166
WIDTH = {
    "sg13g2_and2_1": 2.4, "sg13g2_or2_1": 2.4, "sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92,
    "sg13g2_xor2_1": 3.84, "sg13g2_mux2_1": 4.8, "sg13g2_and4_1": 3.84, "sg13g2_a21o_1": 3.36,
    "sg13g2_inv_1": 1.44, "sg13g2_inv_4": 2.88, "sg13g2_buf_1": 1.92, "sg13g2_buf_4": 3.84, "sg13g2_buf_8": 6.24,
    "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92, "sg13g2_sdfrbpq_1": 16.8, "sg13g2_slgcp_1": 8.16,
}
GATE_INPUTS = {
    "sg13g2_and2_1": "A B", "sg13g2_or2_1": "A B", "sg13g2_nand2_1": "A B", "sg13g2_nor2_1": "A B",
    "sg13g2_xor2_1": "A B", "sg13g2_mux2_1": "A0 A1 S", "sg13g2_and4_1": "A B C D", "sg13g2_a21o_1": "A1 A2 B1",
    "sg13g2_inv_1": "A", "sg13g2_inv_4": "A", "sg13g2_buf_1": "A", "sg13g2_buf_4": "A",
}
FLOP = "sg13g2_sdfrbpq_1"
GRID_X = (90.0, 230.0, 370.0, 510.0)
GRID_Y = (80.0, 200.0, 320.0)
HOST = (300.0, 345.0)
FAR_HCLK_FLOP = (556.0, 40.0)
TIE_LOADS = 8
TRACK_X = 0.48                            # Metal1 and Metal2 tracks, as the flow makes them
TRACK_Y = 0.42
A21O_B1 = (1.755, 1.525, 2.05, 2.0)       # the kit's Metal1 shape of the a21o's B1 pin


def dbu(value):
    return int(round(value * UNITS))


def main(folder):
    components = {}
    nets = {}
    pins = []
    used = [[] for _ in range(ROWS)]

    def connect(net, owner, pin):
        nets.setdefault(net, []).append((owner, pin))

    # Cells snap to a row and move east past any cell already there.
    def place(name, master, x, y):
        row = min(ROWS - 1, max(0, int(round((y - CORE_Y) / ROW_HEIGHT))))
        width = WIDTH[master]
        left = CORE_X + round((x - width / 2 - CORE_X) / SITE_WIDTH) * SITE_WIDTH
        moved = True
        while moved:
            moved = False
            for start, end in used[row]:
                if left < end - 1e-6 and left + width > start + 1e-6:
                    left = end
                    moved = True
        used[row].append((left, left + width))
        components[name] = (master, left, CORE_Y + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS")
        return name

    # LOGIC
    logic = {}
    for i in range(28):
        for j in range(18):
            logic[(i, j)] = place(f"_{len(logic):06d}_", "sg13g2_nand2_1", 30.0 + 20.0 * i, 30.0 + 20.0 * j)

    def logic_near(x, y):
        return logic[(int(round((x - 30.0) / 20.0)), int(round((y - 30.0) / 20.0)))]

    # CLOCK, RESET AND SCAN-ENABLE TREES
    def buffer(name, master, x, y, source):
        place(name, master, x, y)
        connect(source, name, "A")
        connect(f"{name}_x", name, "X")
        return f"{name}_x"

    connect("clk", "PIN", "clk")
    clock_root = buffer("clkbuf_0_clk", "sg13g2_buf_8", 300.0, 30.0, "clk")
    clock_mid = [buffer(f"clkbuf_1_{k}_clk", "sg13g2_buf_8", 160.0 + 280.0 * k, 140.0, clock_root) for k in (0, 1)]
    connect("hclk", "PIN", "hclk")
    host_clock_root = buffer("clkbuf_0_hclk", "sg13g2_buf_8", 300.0, 385.0, "hclk")

    connect("scan_en", "PIN", "scan_en")
    enable_root = buffer("scan_en_buffer", "sg13g2_buf_4", 310.0, 28.0, "scan_en")
    enable_mid = [buffer(f"scan_en_tree_{k}", "sg13g2_buf_4", 300.0 + 20.0 * k, 34.0, enable_root) for k in (0, 1)]

    connect("rst_n", "PIN", "rst_n")
    place("u_rst.tie_hi", "sg13g2_tiehi", 270.0, 40.0)
    connect("u_rst.tie_hi_net", "u_rst.tie_hi", "L_HI")
    reset_clock = buffer("clkbuf_leaf_rst_clk", "sg13g2_buf_8", 280.0, 50.0, clock_mid[0])
    for stage, previous in ((0, "u_rst.tie_hi_net"), (1, "u_rst.sync_q[0]")):
        name = place(f"u_rst.sync_q\\[{stage}\\]$_DFF_PN0_", FLOP, 280.0, 44.0 + 4.0 * stage)
        connect(previous, name, "D")
        connect("rst_n", name, "RESET_B")
        connect(reset_clock, name, "CLK")
        connect(f"u_rst.sync_q[{stage}]", name, "Q")
    reset_root = buffer("u_rst.out_buffer", "sg13g2_buf_4", 300.0, 48.0, "u_rst.sync_q[1]")
    reset_mid = [buffer(f"u_rst.tree_{k}", "sg13g2_buf_4", 160.0 + 280.0 * k, 150.0, reset_root) for k in (0, 1)]

    connect("hresetn", "PIN", "hresetn")
    place("u_ahb_rst.tie_hi", "sg13g2_tiehi", 350.0, 372.0)
    connect("u_ahb_rst.tie_hi_net", "u_ahb_rst.tie_hi", "L_HI")
    host_sync_clock = buffer("clkbuf_leaf_sync_hclk", "sg13g2_buf_8", 340.0, 380.0, host_clock_root)
    for stage, previous in ((0, "u_ahb_rst.tie_hi_net"), (1, "u_ahb_rst.sync_q[0]")):
        name = place(f"u_ahb_rst.sync_q\\[{stage}\\]$_DFF_PN0_", FLOP, 340.0, 366.0 + 4.0 * stage)
        connect(previous, name, "D")
        connect("hresetn", name, "RESET_B")
        connect(host_sync_clock, name, "CLK")
        connect(f"u_ahb_rst.sync_q[{stage}]", name, "Q")
    host_reset_root = buffer("u_ahb_rst.out_buffer", "sg13g2_buf_4", 330.0, 362.0, "u_ahb_rst.sync_q[1]")

    # Flops on a clk chain in the order they are made, each with its scan enable from the leaf net given.
    chains = {0: [], 1: []}

    def flop(name, x, y, clock, reset, enable, chain=0):
        place(name, FLOP, x, y)
        connect(clock, name, "CLK")
        connect(reset, name, "RESET_B")
        connect(enable, name, "SCE")
        chains[chain].append(name)

    # SPARE GROUPS
    # Inputs are tied low in runs of at most eight a tie, and a flop's RESET_B is tied high.
    def spare_group(group, x, y, masters, flops=1):
        index = 0
        members = []
        low = []
        high = []
        for master in masters:
            name = f"spare_{group}_{index}"
            index += 1
            column, row = len(members) % 6, len(members) // 6
            members.append(place(name, master, x - 14.0 + 5.0 * column, y - 6.0 + 4.0 * row))
            low += [(name, pin) for pin in GATE_INPUTS[master].split()]
            connect(f"{name}_out", name, "Y" if master.startswith(("sg13g2_inv", "sg13g2_nand", "sg13g2_nor"))
                    else "X")
        spare_flops = []
        for _ in range(flops):
            name = f"spare_{group}_{index}"
            index += 1
            place(name, FLOP, x, y + 6.0)
            spare_flops.append(name)
            low.append((name, "D"))
            high.append((name, "RESET_B"))
        ties = []
        for start in range(0, len(low), TIE_LOADS):
            ties.append((f"spare_{group}_{index}", "sg13g2_tielo", "L_LO", low[start:start + TIE_LOADS]))
            index += 1
        if high:
            ties.append((f"spare_{group}_{index}", "sg13g2_tiehi", "L_HI", high))
            index += 1
        return members, spare_flops, ties, (x, y)

    gates = list(GATE_INPUTS)
    groups = {}
    reset_leaves = {}
    enable_leaves = {}
    for j, y in enumerate(GRID_Y):
        for i, x in enumerate(GRID_X):
            number = 4 * j + i
            group = f"grid{number}"
            masters = [m for m in gates if not (number == 0 and m == "sg13g2_xor2_1")]
            groups[group] = spare_group(group, x, y, masters, 0 if number == 11 else 2 if number in (5, 6) else 1)
            clock = buffer(f"clkbuf_leaf_{number}_clk", "sg13g2_buf_8", x + 20.0, y - 16.0, clock_mid[i // 2])
            if number == 5:
                place("u_lane5.clock_gate", "sg13g2_slgcp_1", x + 30.0, y - 12.0)
                connect(clock, "u_lane5.clock_gate", "CLK")
                connect(f"{logic_near(x + 30.0, y - 10.0)}_y", "u_lane5.clock_gate", "GATE")
                connect("u_lane5.gated_clk", "u_lane5.clock_gate", "GCLK")
                clock = "u_lane5.gated_clk"
            reset_leaves[group] = buffer(f"u_rst.leaf_{number}", "sg13g2_buf_4", x, y + 25.0, reset_mid[i // 2])
            enable_leaves[group] = buffer(f"scan_en_leaf_{number}", "sg13g2_buf_4", 290.0 + 6.0 * (number % 6),
                                          38.0 + 4.0 * (number // 6), enable_mid[number // 6])
            if number == 5:
                connect(enable_leaves[group], "u_lane5.clock_gate", "SCE")
            # Grids 4, 8 and 9 fill their scan-enable nets to the limit with their ordinary flops.
            ordinary = 7 if number in (4, 8, 9) else 2
            for k in range(ordinary):
                flop(f"u_lane{number}.acc_q\\[{k}\\]$_DFF_PP0_", x - 25.0 + 18.0 * (k % 3), y + 14.0 + 4.0 * (k // 3),
                     clock, reset_leaves[group], enable_leaves[group])
            # The second flop of grid5 is clocked by a logic cell, and that of grid6 is left off the chain.
            for k, name in enumerate(groups[group][1]):
                connect(enable_leaves[group], name, "SCE")
                connect(f"{logic_near(x, y + 10.0)}_y" if (number, k) == (5, 1) else clock, name, "CLK")
                if (number, k) != (6, 1):
                    chains[0].append(name)

    # HOST FLOPS
    # Eight hclk flops beside the ahb group fill its reset net, and one flop far away has a reset net of its own.
    host_clock = buffer("clkbuf_leaf_0_hclk", "sg13g2_buf_8", HOST[0] - 20.0, HOST[1] + 30.0, host_clock_root)
    far_clock = buffer("clkbuf_leaf_1_hclk", "sg13g2_buf_8", FAR_HCLK_FLOP[0] - 20.0, FAR_HCLK_FLOP[1] + 8.0,
                       host_clock_root)
    host_reset = buffer("u_ahb_rst.leaf_0", "sg13g2_buf_4", HOST[0] - 30.0, HOST[1] + 10.0, host_reset_root)
    far_reset = buffer("u_ahb_rst.leaf_1", "sg13g2_buf_4", FAR_HCLK_FLOP[0] - 20.0, FAR_HCLK_FLOP[1] + 12.0,
                       host_reset_root)
    host_enable = [buffer(f"scan_en_leaf_h{k}", "sg13g2_buf_4", 290.0 + 8.0 * k, 46.0, enable_mid[1]) for k in (0, 1)]
    for k in range(8):
        flop(f"u_ahb.b_addr\\[{k}\\]$_DFFE_PP_", HOST[0] - 40.0 + 20.0 * (k % 4), HOST[1] + 12.0 + 4.0 * (k // 4),
             host_clock, host_reset, host_enable[0 if k < 5 else 1], 1)
    flop("u_ahb.b_write$_DFFE_PP_", *FAR_HCLK_FLOP, far_clock, far_reset, host_enable[1], 1)
    groups["ahb"] = spare_group("ahb", HOST[0], HOST[1] - 14.0, ["sg13g2_and2_1", "sg13g2_inv_1", "sg13g2_buf_1"])
    for name in groups["ahb"][1]:
        connect(host_clock, name, "CLK")
        connect(host_enable[1], name, "SCE")
        chains[1].append(name)

    # TIES AND FAULTS
    for group, (members, spare_flops, ties, (x, y)) in groups.items():
        for number, (tie, master, pin, loads) in enumerate(ties):
            place(tie, master, x + 18.0 + 3.0 * number, y - 10.0)
            connect(f"{tie}_net", tie, pin)
            for owner, load in loads:
                connect(f"{tie}_net", owner, load)

    # A tie of grid3 takes one more input of its own group, from the next tie.
    grid3_ties = groups["grid3"][2]
    moved = nets[f"{grid3_ties[1][0]}_net"].pop()
    connect(f"{grid3_ties[0][0]}_net", *moved)

    # The nor2 of grid1 takes B from a tie of grid2.
    nor2 = next(m for m in groups["grid1"][0] if components[m][0] == "sg13g2_nor2_1")
    for members in nets.values():
        if (nor2, "B") in members:
            members.remove((nor2, "B"))
    connect(f"{groups['grid2'][2][-2][0]}_net", nor2, "B")

    # The buf_4 of grid7 drives a logic cell beside it.
    buf4 = next(m for m in groups["grid7"][0] if components[m][0] == "sg13g2_buf_4")
    connect(f"{buf4}_out", logic_near(GRID_X[3], GRID_Y[1]), "A")

    # A logic net's Metal2 wire runs over the B1 pin of grid5's a21o, from below the pin to above it, so that
    # the report lists that spare as one that no via can reach.
    a21o = next(m for m in groups["grid5"][0] if components[m][0] == "sg13g2_a21o_1")
    _, left, bottom, orient = components[a21o]
    low, high = (A21O_B1[1], A21O_B1[3]) if orient == "N" else (ROW_HEIGHT - A21O_B1[3], ROW_HEIGHT - A21O_B1[1])
    wire_x = left + (A21O_B1[0] + A21O_B1[2]) / 2
    over_pin = f"{logic_near(GRID_X[1], GRID_Y[1])}_y"
    routes = {over_pin: f"+ ROUTED Metal2 ( {dbu(wire_x)} {dbu(bottom + low - 1.0)} ) ( * {dbu(bottom + high + 1.0)} )"}

    # SCAN CHAINS
    # Each chain ends in an AND with test_mode ahead of its scan output, as the flow builds it.
    connect("test_mode", "PIN", "test_mode")
    for chain, order in chains.items():
        previous = f"scan_in[{chain}]"
        connect(previous, "PIN", previous)
        for name in order:
            connect(previous, name, "SCD")
            previous = f"{name.replace(chr(92), '')}_q"
            connect(previous, name, "Q")
        gate = place(f"scan_out_gate_{chain}", "sg13g2_and2_1", 340.0 + 4.0 * chain, 26.0)
        connect(previous, gate, "A")
        connect("test_mode", gate, "B")
        connect(f"scan_out_{chain}", gate, "X")
        connect(f"scan_out_{chain}", "PIN", f"scan_out[{chain}]")

    # Logic outputs, where a fault or the clock gate did not take them.
    for name in logic.values():
        connect(f"{name}_y", name, "Y")

    # PORTS
    def port(name, direction, x, y):
        top = y == DIE[1]
        pins.append((name, direction, "Metal4", x, y - 0.36 if top else y + 0.36))

    port("clk", "INPUT", 300.0, 0.0)
    port("test_mode", "INPUT", 320.0, 0.0)
    port("scan_en", "INPUT", 310.0, 0.0)
    port("rst_n", "INPUT", 290.0, 0.0)
    for chain in chains:
        port(f"scan_in[{chain}]", "INPUT", 270.0 + 4.0 * chain, 0.0)
        port(f"scan_out[{chain}]", "OUTPUT", 330.0 + 4.0 * chain, 0.0)
    port("hclk", "INPUT", 300.0, DIE[1])
    port("hresetn", "INPUT", 310.0, DIE[1])

    with open(os.path.join(folder, "placed.def"), "w") as out:
        out.write("# Generated by tests/cases/spare_bad/generate.py; do not edit.\n")
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_bad ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;\n")
        for index in range(ROWS):
            orient = "N" if index % 2 == 0 else "FS"
            out.write(f"ROW ROW_{index} CoreSite {dbu(CORE_X)} {dbu(CORE_Y + index * ROW_HEIGHT)} {orient} "
                      f"DO {SITES} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;\n")
        for layer in ("Metal1", "Metal2"):
            out.write(f"TRACKS X {dbu(TRACK_X)} DO {int(DIE[0] / TRACK_X) - 1} STEP {dbu(TRACK_X)} LAYER {layer} ;\n")
            out.write(f"TRACKS Y {dbu(TRACK_Y)} DO {int(DIE[1] / TRACK_Y) - 1} STEP {dbu(TRACK_Y)} LAYER {layer} ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, (master, x, y, orient) in components.items():
            out.write(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name, direction, layer, x, y in pins:
            out.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                      f"      + PORT + LAYER {layer} ( -100 -360 ) ( 100 360 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net, connections in nets.items():
            escaped = net.replace("[", "\\[").replace("]", "\\]") if not net.startswith("scan_") else net
            joined = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
            route = f"\n      {routes[net]}" if net in routes else ""
            out.write(f"    - {escaped} {joined}{route} ;\n")
        out.write("END NETS\nEND DESIGN\n")

    with open(os.path.join(folder, "settings.tcl"), "w") as out:
        out.write("# Generated by tests/cases/spare_bad/generate.py; do not edit.\n")
        out.write("set spare_distance 150\n")

    with open(os.path.join(folder, "expected_failures.txt"), "w") as out:
        out.write("# Generated by tests/cases/spare_bad/generate.py; do not edit.\n")
        out.write("".join(fault + "\n" for fault in sorted(FAULTS)))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__)))
