#!/usr/bin/env python3
import os
import sys

# A placed design that keeps to the floorplan but for one fault of each kind, and the list of the checks that
# must fail on it. It holds the ten SRAMs, a few ports of each edge and seventeen short scan chains.

FAULTS = [
    "settings/macro_halo",       # halo of 5 um in the settings
    "settings/signal_layers",    # routing up to TopMetal2
    "macros/u_line1",            # S3 turned with its pins north
    "keepouts/halo",             # a buffer 4 um from u_imem
    "pins/sides",                # m_axis_tvalid on the west edge
    "layers/top",                # tracks on TopMetal2
    "scan/swapped",              # one plain flop left
    "scan/balance",              # chain 3 holds five flops, the others two
    "scan/synchronizers",        # chain 16 ends on a synchronizer's first stage
]

UNITS = 1000
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_WIDTH, SRAM_HEIGHT = 784.48, 191.34
DIE = (2400.0, 1920.0)
# The core as the rows snap to the site grid inside the 20 um inset, and the stacks' places in it.
CORE = (20.16, 22.68, 2379.84, 1897.56)
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
STACK_X = (21.6, 1591.2)


def dbu(value):
    return int(round(value * UNITS))


def main(folder):
    components = []
    nets = {}
    pins = []

    def connect(net, owner, pin):
        nets.setdefault(net, []).append((owner, pin))

    # SRAMS
    slots = ["S1", "channel", "S2", "S3", "channel", "S4", "S5"]
    facing = {"S1": "N", "S2": "FS", "S3": "N", "S4": "FS", "S5": "N"}
    stacks = [(STACK_X[0], ["u_imem", "u_line0", "u_line1", "u_line2", "u_line3"]),
              (STACK_X[1], ["u_dmem", "u_line4", "u_line5", "u_line6", "u_line7"])]
    for x, names in stacks:
        top = CORE[3]
        order = iter(names)
        for slot in slots:
            if slot == "channel":
                top -= 120.0
                continue
            name = next(order)
            orient = "FS" if name == "u_line1" else facing[slot]
            components.append((f"{name}/u_sram", SRAM, "FIXED", x, top - SRAM_HEIGHT, orient))
            top -= SRAM_HEIGHT

    # SCAN CHAINS
    flop = "sg13g2_sdfrbpq_1"
    chains = {chain: [f"chain{chain}_flop{index}" for index in range(5 if chain == 3 else 2)]
              for chain in range(16)}
    chains[16] = ["u_sync/sync_out_reg", "u_sync/sync_meta_reg"]
    row = 0
    for chain, order in chains.items():
        for index, name in enumerate(order):
            x = 1000.0 + 12.0 * index + 80.0 * (chain % 8)
            y = CORE[1] + ROW_HEIGHT * (2 * row + (chain // 8) * 40)
            if name == "chain1_flop0":
                x, y = 400.0, 750.0
            components.append((name, flop, "PLACED", x, y, "N"))
            connect("hclk" if chain == 16 else "clk", name, "CLK")
        row += 1
        scan_in = f"scan_in[{chain}]"
        connect(scan_in, "PIN", scan_in)
        previous = scan_in
        for index, name in enumerate(order):
            connect(previous, name, "SCD")
            previous = f"{name}_q"
            connect(previous, name, "Q")
        connect(previous, "PIN", f"scan_out[{chain}]")
    # One capture register below u_line3.
    connect("u_line3_read0", "u_line3/u_sram", "A_DOUT[0]")
    connect("u_line3_read0", "chain1_flop0", "D")
    # The first stage takes the crossing from a clk flop and drives only the second stage.
    connect("chain0_flop1_q", "u_sync/sync_meta_reg", "D")
    connect("u_sync/sync_meta_reg_q", "u_sync/sync_out_reg", "D")

    flops = [name for order in chains.values() for name in order]
    for group in range(0, len(flops), 8):
        buffer = f"scan_enable_buffer{group // 8}"
        components.append((buffer, "sg13g2_buf_4", "PLACED", 1800.0 + 4.0 * group, CORE[1], "N"))
        connect("scan_en", buffer, "A")
        for name in flops[group:group + 8]:
            connect(f"{buffer}_x", name, "SCE")
        connect(f"{buffer}_x", buffer, "X")
    connect("scan_en", "PIN", "scan_en")

    components.append(("u_core/plain_reg", "sg13g2_dfrbpq_1", "PLACED", 1300.0, 1200.0, "N"))
    connect("clk", "u_core/plain_reg", "CLK")
    components.append(("u_ctrl/late_buffer", "sg13g2_buf_1", "PLACED", STACK_X[0] + SRAM_WIDTH + 4.0,
                       CORE[3] - 100.0, "N"))
    connect("clk", "PIN", "clk")
    connect("hclk", "PIN", "hclk")

    # PORTS
    # A pin's box touches its edge, and its location is the centre of the box.
    def port(name, direction, layer, x, y, use="SIGNAL"):
        if use != "SIGNAL":
            half = (1.1, (CORE[3] - CORE[1]) / 2.0)
        elif x in (0.0, DIE[0]):
            half = (0.36, 0.1)
            x += half[0] if x == 0.0 else -half[0]
        else:
            half = (0.1, 0.36)
            y += half[1] if y == 0.0 else -half[1]
        pins.append((name, direction, use, layer, x, y, half))

    for index in range(17):
        port(f"scan_in[{index}]", "INPUT", "Metal4", 1150.0 + 4.0 * index, 0.0)
        port(f"scan_out[{index}]", "OUTPUT", "Metal4", 1250.0 + 4.0 * index, 0.0)
    port("clk", "INPUT", "Metal4", 1240.0, 0.0)
    port("scan_en", "INPUT", "Metal4", 1244.0, 0.0)
    port("hclk", "INPUT", "Metal4", 1200.0, DIE[1])
    port("ahb_hsel", "INPUT", "Metal4", 1210.0, DIE[1])
    port("s_axis_tvalid", "INPUT", "Metal3", 0.0, 400.0)
    port("m_axis_tready", "INPUT", "Metal3", DIE[0], 400.0)
    port("m_axis_tvalid", "OUTPUT", "Metal3", 0.0, 420.0)
    port("VDD", "INOUT", "TopMetal1", 45.2, (CORE[1] + CORE[3]) / 2.0, "POWER")
    port("VSS", "INOUT", "TopMetal1", 95.6, (CORE[1] + CORE[3]) / 2.0, "GROUND")

    with open(os.path.join(folder, "placed.def"), "w") as out:
        out.write("# Generated by tests/cases/floorplan_bad/generate.py; do not edit.\n")
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN pauillac_isp ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;\n")
        rows = int(round((CORE[3] - CORE[1]) / ROW_HEIGHT))
        for index in range(rows):
            orient = "N" if index % 2 == 0 else "FS"
            out.write(f"ROW ROW_{index} CoreSite {dbu(CORE[0])} {dbu(CORE[1] + index * ROW_HEIGHT)} {orient} "
                      f"DO {int(round((CORE[2] - CORE[0]) / SITE_WIDTH))} BY 1 STEP 480 0 ;\n")
        for layer in ("Metal3", "TopMetal2"):
            out.write(f"TRACKS Y 260 DO 4700 STEP 420 LAYER {layer} ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, status, x, y, orient in components:
            out.write(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name, direction, use, layer, x, y, half in pins:
            special = " + SPECIAL" if use != "SIGNAL" else ""
            out.write(f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}\n"
                      f"      + PORT + LAYER {layer} ( {-dbu(half[0])} {-dbu(half[1])} ) ( {dbu(half[0])} {dbu(half[1])} )"
                      f" + PLACED ( {dbu(x)} {dbu(y)} ) N ;\n")
        out.write("END PINS\n")
        out.write("SPECIALNETS 2 ;\n")
        for net in ("VDD", "VSS"):
            out.write(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                      f"      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 45200 20000 ) ( 45200 {dbu(DIE[1] - 20.0)} ) ;\n")
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net, connections in nets.items():
            joined = " ".join(f"( {owner} {pin} )" for owner, pin in connections)
            out.write(f"    - {net} {joined} ;\n")
        out.write("END NETS\nEND DESIGN\n")

    with open(os.path.join(folder, "settings.tcl"), "w") as out:
        out.write("# Generated by tests/cases/floorplan_bad/generate.py; do not edit.\n")
        for line in [
            f"set die_area {{0 0 {DIE[0]:g} {DIE[1]:g}}}", "set core_inset 20", "set channel_height 120", "set macro_halo 5",
            f"set sram_master {SRAM}", "set pin_layer_horizontal Metal3", "set pin_layer_vertical Metal4",
            "set pin_strap_layer TopMetal1", "set scan_enable_port scan_en", "set scan_chains_clk 16",
            "set scan_chains_hclk 1", "set signal_layers Metal1-TopMetal2",
        ]:
            out.write(line + "\n")

    with open(os.path.join(folder, "expected_failures.txt"), "w") as out:
        out.write("# Generated by tests/cases/floorplan_bad/generate.py; do not edit.\n")
        out.write("".join(fault + "\n" for fault in sorted(FAULTS)))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__)))
