#!/usr/bin/env python3
import argparse
import re
import sys

# The bench prints no clock edge of a RUN, a halt or an output beat, so this monitor is bound into it for the
# derivation builds alone. It reads the control block's RUN and registered halt, which the registers' RUN and
# IRQ_STATUS DONE follow, and the output handshake as the bench's sink sees it.
PROBE = """\
// Clock edges of the events that bound the power windows, bound into the bench.
module power_windows_probe;
  bit     running = 0;
  bit     line_open = 0;
  real    previous_edge = 0.0;
  longint previous_cycle = -1;

  always @(posedge pauillac_isp_tb.clk) begin
    if (previous_cycle == 0) $display("PROBE period %0.3f", $realtime - previous_edge);

    // The core's state as the previous edge left it
    if ((pauillac_isp_tb.dut.u_ctrl.run && !pauillac_isp_tb.dut.u_ctrl.halted_q) != running) begin
      running = !running;
      if (running) $display("PROBE run %0d %0.3f", previous_cycle, previous_edge);
      else $display("PROBE halt %0d %0.3f", previous_cycle, previous_edge);
    end

    // Output beats that open or close a line
    if (pauillac_isp_tb.rst_n && pauillac_isp_tb.m_axis_tvalid && pauillac_isp_tb.m_axis_tready) begin
      if (!line_open) $display("PROBE first %0d %0.3f", pauillac_isp_tb.cycle, $realtime);
      if (pauillac_isp_tb.m_axis_tlast) $display("PROBE last %0d %0.3f", pauillac_isp_tb.cycle, $realtime);
      line_open = !pauillac_isp_tb.m_axis_tlast;
    end

    previous_edge = $realtime;
    previous_cycle = pauillac_isp_tb.cycle;
  end
endmodule

bind pauillac_isp_tb power_windows_probe u_power_windows_probe ();
"""

CASE = re.compile(r"^t=\S+ ns \S+: case (\w+): W (\d+) H (\d+), (\d+) beats in, (\d+) out")
EVENT = re.compile(r"^PROBE +(run|halt|first|last) +(\d+) +(\d+)\.(\d{3})$")
PERIOD = re.compile(r"^PROBE period (\d+)\.(\d{3})$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")

# Cases that bound the windows
FIRST_CASE = "bilinear"
NEXT_CASE = "median"
FRAME_CASE = "bilinear_w2048"


class WindowError(Exception):
    pass


class Case:
    def __init__(self, name, width, beats_in, beats_out):
        self.name = name
        self.width = width
        self.beats_in = beats_in
        self.beats_out = beats_out
        self.run = []
        self.halt = []
        self.lines = []                         # (first, last) output beat cycles of each plane line


class Run:
    def __init__(self, path, test):
        self.path = path
        self.period_ps = None
        self.cases = []
        self.figures = {}
        passed = False
        failed = False
        open_line = None
        with open(path) as log:
            for line in log:
                text = line.rstrip("\n")
                if text == "BENCH PASS":
                    passed = True
                if text.startswith("BENCH FAIL"):
                    failed = True
                match = PERIOD.match(text)
                if match:
                    self.period_ps = int(match.group(1)) * 1000 + int(match.group(2))
                    continue
                match = CASE.match(text)
                if match:
                    name, width, _, beats_in, beats_out = match.groups()
                    self.cases.append(Case(name, int(width), int(beats_in), int(beats_out)))
                    continue
                match = FIGURE.match(text)
                if match:
                    self.figures[match.group(1)] = match.group(2)
                    continue
                match = EVENT.match(text)
                if not match:
                    continue
                kind, cycle, whole, fraction = match.groups()
                cycle = int(cycle)
                time_ps = int(whole) * 1000 + int(fraction)
                if self.period_ps is None or not self.cases:
                    raise WindowError(f"{path}: PROBE {kind} before the clock period or the first case")
                if time_ps != (2 * cycle + 1) * self.period_ps // 2:
                    raise WindowError(f"{path}: edge {cycle} at {text.split()[-1]} ns is off the clk grid")
                case = self.cases[-1]
                if kind == "run":
                    case.run.append(cycle)
                elif kind == "halt":
                    case.halt.append(cycle)
                elif kind == "first":
                    open_line = cycle
                elif open_line is None:
                    raise WindowError(f"{path}: line end at cycle {cycle} without a first beat")
                else:
                    case.lines.append((open_line, cycle))
                    open_line = None
        if not passed or failed:
            raise WindowError(f"{path}: the {test} run did not end with BENCH PASS")
        if self.period_ps is None:
            raise WindowError(f"{path}: no PROBE period line; was the bench built with the probe?")
        if self.period_ps % 2:
            raise WindowError(f"{path}: clk period {self.period_ps} ps is odd")

    def case(self, name):
        found = [case for case in self.cases if case.name == name]
        if len(found) != 1:
            raise WindowError(f"{self.path}: {len(found)} cases named {name}")
        case = found[0]
        if len(case.run) != 1 or len(case.halt) != 1:
            raise WindowError(f"{self.path}: case {name} has {len(case.run)} RUN and {len(case.halt)} halt edges")
        return case

    def next_case(self, name):
        names = [case.name for case in self.cases]
        index = names.index(name) + 1
        if index >= len(names):
            raise WindowError(f"{self.path}: no case after {name}")
        return self.case(names[index])

    def edge_ps(self, cycle):
        return (2 * cycle + 1) * self.period_ps // 2

    def bound(self, cycle):
        return self.edge_ps(cycle) + self.period_ps // 4


def image_lines(case, path):
    if case.beats_in == 0 or case.beats_out % case.beats_in:
        raise WindowError(f"{path}: case {case.name} has {case.beats_out} beats out for {case.beats_in} in")
    planes = case.beats_out // case.beats_in
    if len(case.lines) * case.width // 4 != case.beats_out:
        raise WindowError(f"{path}: case {case.name} closed {len(case.lines)} lines of {case.width} pixels, "
                          f"expected {case.beats_out} beats")
    return [(case.lines[y][0], case.lines[y + planes - 1][1]) for y in range(0, len(case.lines), planes)]


def ns(time_ps):
    return f"{time_ps // 1000}.{time_ps % 1000:03d}"


def derive(workload, rates):
    if workload.period_ps != rates.period_ps:
        raise WindowError(f"clk period {workload.period_ps} ps in the workload run, {rates.period_ps} in the rates run")
    windows = []

    # Workload cases
    if not workload.cases:
        raise WindowError(f"{workload.path}: no case")
    first = workload.case(workload.cases[0].name)
    windows.append(("host", "workload", 0, workload.bound(first.run[0]), None,
                    "firmware load and the first case's set-up writes, core held"))
    bilinear = workload.case(FIRST_CASE)
    median = workload.next_case(FIRST_CASE)
    if median.name != NEXT_CASE:
        raise WindowError(f"{workload.path}: case {median.name} follows {FIRST_CASE}, expected {NEXT_CASE}")
    windows.append(("between", "workload", workload.bound(bilinear.halt[0]), workload.bound(median.run[0]),
                    median.run[0] - bilinear.halt[0], "from the bilinear case's halt to the median case's RUN"))
    windows.append(("case", "workload", workload.bound(bilinear.run[0]), workload.bound(bilinear.halt[0]),
                    bilinear.halt[0] - bilinear.run[0], "bilinear case while the core runs, from RUN to its halt"))

    # Image line 1 of the bilinear case
    lines = image_lines(bilinear, workload.path)
    if len(lines) < 2:
        raise WindowError(f"{workload.path}: case {FIRST_CASE} has fewer than two image lines")
    windows.append(("setup", "workload", workload.bound(lines[0][1]), workload.bound(lines[1][0] - 1),
                    lines[1][0] - 1 - lines[0][1], "bilinear case, the set-up of image line 1, without a beat"))
    windows.append(("stream", "workload", workload.bound(lines[1][0] - 1), workload.bound(lines[1][1]),
                    lines[1][1] - lines[1][0] + 1, "bilinear case, image line 1 streaming its planes"))

    # Full-width bilinear frame of the rates run
    frame = rates.case(FRAME_CASE)
    image_lines(frame, rates.path)
    start, end = frame.lines[0][0], frame.lines[-1][1]
    cycles = end - start + 1
    figure = rates.figures.get("bilinear_frame_pixels_per_cycle")
    if figure != f"{4 * frame.beats_out / cycles:.3f}":
        raise WindowError(f"{rates.path}: {frame.beats_out} beats over {cycles} cycles disagree with "
                          f"FIGURE bilinear_frame_pixels_per_cycle {figure}")
    windows.append(("frame", "rates", rates.bound(start - 1), rates.bound(end), cycles,
                    "rates run, full-width bilinear frame from its first output beat to its last"))

    for name, _, start, end, _, _ in windows:
        if end <= start:
            raise WindowError(f"window {name} ends at {ns(end)} ns, not after its start at {ns(start)} ns")
    return windows


def main():
    parser = argparse.ArgumentParser(description="Power windows from the bench's workload and rates runs")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the monitor that the derivation builds bind into the bench")
    probe.add_argument("output")
    windows = commands.add_parser("windows", help="print the POWER_WINDOW_* lines from the two runs' logs")
    windows.add_argument("--workload", required=True, help="log of +test=workload on the bench with the monitor")
    windows.add_argument("--rates", required=True, help="log of +test=rates on the bench with the monitor")
    windows.add_argument("--period", type=float, help="clk period given to the runs (ns); checked against the edges")
    windows.add_argument("--frame-cycles", type=int, help="cycles that the frame window must hold")
    args = parser.parse_args()

    if args.command == "probe":
        with open(args.output, "w") as output:
            output.write(PROBE)
        return 0

    try:
        workload = Run(args.workload, "workload")
        rates = Run(args.rates, "rates")
        if args.period is not None and abs(workload.period_ps - args.period * 1000) > 1.5:
            raise WindowError(f"clk edges every {ns(workload.period_ps)} ns, given {args.period}")
        found = derive(workload, rates)
        frame_cycles = found[-1][4]
        if args.frame_cycles is not None and frame_cycles != args.frame_cycles:
            raise WindowError(f"the frame holds {frame_cycles:,} cycles, not {args.frame_cycles:,}")
    except (OSError, WindowError) as error:
        print(f"power_windows: {error}", file=sys.stderr)
        return 1

    print(f"# clk edges every {ns(workload.period_ps)} ns in both runs, bounds a quarter period "
          f"({ns(workload.period_ps // 4)} ns) after a rising edge")
    for name, run, start, end, cycles, what in found:
        held = f"{cycles:,} cycles" if cycles is not None else f"{(end - start) / workload.period_ps:,.2f} periods"
        print(f"# {name}: {what} ({held})")
    for name, run, start, end, cycles, what in found:
        print(f"POWER_WINDOW_{name} := {run} {ns(start) if start else 0} {ns(end)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
