import argparse
import collections
import fnmatch
import sys

CLASSES = [
    ("reset", ["*RESET_B", "*SET_B"], []),
    ("reset", ["*"], ["u_rst_clk.*", "u_rst_hclk.*"]),
    ("sram_read", ["*capture*"], ["*u_sram/*"]),
    ("coef_lane", ["u_window.opnd*"], ["*coef_w*", "u_coef.*"]),
    ("window_opnd", ["u_window.opnd*", "u_window.g_lane*"], []),
    ("bridge", ["u_bridge.comp_rdata*", "u_ctrl.coef_read*"], []),
    ("enables", ["*u_gate*/GATE", "*u_gate*/E", "*u_sram/A_MEN", "*u_sram/A_REN", "*u_sram/A_WEN"], []),
    ("enables", ["*"], ["u_stall.cond_*"]),
    ("core", ["u_core.*"], []),
    ("rest", ["*"], []),
]
ORDER = ["sram_read", "coef_lane", "window_opnd", "bridge", "enables", "reset", "core", "rest"]


def class_of(end, start):
    for name, ends, starts in CLASSES:
        if any(fnmatch.fnmatchcase(end, pattern) for pattern in ends):
            if not starts or any(fnmatch.fnmatchcase(start, pattern) for pattern in starts):
                return name
    return "rest"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    # A 7.692 ns run read at 7.143 ns moves by the change of period and setup uncertainty, -0.532 ns.
    parser.add_argument("--shift", type=float, default=0.0)
    args = parser.parse_args()

    worst = {}
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                sys.exit(f"{args.table}:{number}: a slack row with {len(fields)} fields")
            slack = float(fields[4]) + args.shift
            end, start = fields[5], fields[6]
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, start)
    if not worst:
        sys.exit(f"{args.table}: no setup slack rows")

    failing = collections.defaultdict(list)
    bins = collections.Counter()
    for end, (slack, start) in worst.items():
        if slack < 0:
            failing[class_of(end, start)].append((slack, end, start))
        bins[max(-10, min(9, int(slack * 10.0 // 1)))] += 1

    print(f"{len(worst)} setup endpoints, slack shifted by {args.shift:+.3f} ns")
    print(f"{'class':<12} {'failing':>8} {'worst_ns':>9}  worst path")
    for name in ORDER:
        paths = sorted(failing[name])
        if paths:
            slack, end, start = paths[0]
            print(f"{name:<12} {len(paths):>8} {slack:>9.3f}  {start} to {end}")
        else:
            print(f"{name:<12} {0:>8} {'-':>9}")
    print("\nslack_ns_from endpoints")
    for index in range(-10, 10):
        label = "<-0.9" if index == -10 else ">=+0.9" if index == 9 else f"{index / 10.0:+.1f}"
        print(f"{label:<8} {bins[index]:>6}")


if __name__ == "__main__":
    main()
