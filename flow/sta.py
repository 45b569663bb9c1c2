#!/usr/bin/env python3
"""List the failing endpoints of a routed run, grouped by register, from its SDF.

usage: sta.py ROUTED.json DESIGN.sdf REPORT.json [--top N] [--paths N]

nextpnr prints one critical path per clock. This reads every arc of the
back-annotated delays (maximum values, ideal clocks) and reports each clock's
endpoints that miss the constraint in the run's report, grouped by register
name, with the worst path of the worst groups.
"""
import argparse
import collections
import json
import re
import sys

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLKW", "CLKR", "WCK", "CLK0", "CLK1", "CLK2", "CLK3",
              "SCLK", "ECLK"}


def tokens(text):
    pattern = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+')
    for match in pattern.finditer(text):
        yield match.group(0)


def parse(stream):
    stack = [[]]
    for token in stream:
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        sys.exit("sta: unbalanced parentheses in the SDF")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # the divider is an unescaped slash
    match = re.match(r"^(.*?)(?<!\\)/([^/]*)$", path)
    if not match:
        sys.exit(f"sta: cannot split pin path {path}")
    return unescape(match.group(1)), match.group(2)


def worst(triple):
    values = [float(v) for v in triple[0].split(":") if v]
    if not values:
        sys.exit(f"sta: empty delay {triple}")
    return max(values)


def edge_pin(item):
    # (posedge CLK) or a bare pin
    if isinstance(item, list):
        return item[-1]
    return item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("sdf")
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--paths", type=int, default=6)
    args = parser.parse_args()

    design = json.load(open(args.routed))
    tops = [m for m in design["modules"].values() if m.get("cells")]
    if len(tops) != 1:
        sys.exit("sta: expected one module with cells in the routed design")
    cells = tops[0]["cells"]
    netnames = {}
    for name, net in tops[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in netnames or len(name) < len(netnames[bit])):
                netnames[bit] = name
    report = json.load(open(args.report))
    period = {}
    for clock, figures in report.get("fmax", {}).items():
        period[clock] = 1000.0 / figures["constraint"] * 1000.0
    if not period:
        sys.exit("sta: the report has no fmax section")

    def clock_of(instance, pin):
        cell = cells.get(instance)
        if cell is None:
            return None
        bits = cell["connections"].get(pin, [])
        if not bits or not isinstance(bits[0], int):
            return None
        name = netnames.get(bits[0], "")
        for clock in period:
            if clock == name or clock.endswith("$" + name) or name.endswith(clock):
                return clock
        return None

    sdf = parse(tokens(open(args.sdf).read()))
    if not sdf or sdf[0][0] != "DELAYFILE":
        sys.exit("sta: not an SDF file")

    fanout = collections.defaultdict(list)
    fanin_count = collections.Counter()
    starts = {}
    checks = {}
    arcs = 0
    for entry in sdf[0]:
        if not isinstance(entry, list) or entry[0] != "CELL":
            continue
        fields = {item[0]: item for item in entry[1:] if isinstance(item, list)}
        instance = unescape(fields["INSTANCE"][1]) if len(fields["INSTANCE"]) > 1 else ""
        for section in entry[1:]:
            if not isinstance(section, list):
                continue
            if section[0] == "DELAY":
                for block in section[1:]:
                    for arc in block[1:]:
                        if arc[0] == "INTERCONNECT":
                            source, sink = split_pin(arc[1]), split_pin(arc[2])
                            fanout[source].append((sink, worst(arc[3])))
                            fanin_count[sink] += 1
                            arcs += 1
                        elif arc[0] == "IOPATH":
                            pin_from, pin_to = edge_pin(arc[1]), arc[2]
                            delay = worst(arc[3])
                            if pin_from in CLOCK_PINS:
                                clock = clock_of(instance, pin_from)
                                if clock:
                                    node = (instance, pin_to)
                                    starts[node] = max(starts.get(node, (0.0, clock))[0], delay), clock
                            else:
                                fanout[(instance, pin_from)].append(((instance, pin_to), delay))
                                fanin_count[(instance, pin_to)] += 1
                            arcs += 1
                        else:
                            sys.exit(f"sta: unknown delay entry {arc[0]}")
            elif section[0] == "TIMINGCHECK":
                for check in section[1:]:
                    if check[0] not in ("SETUPHOLD", "SETUP", "HOLD"):
                        sys.exit(f"sta: unknown timing check {check[0]}")
                    data, clock_pin = edge_pin(check[1]), edge_pin(check[2])
                    clock = clock_of(instance, clock_pin)
                    if clock is None:
                        continue
                    setup = worst(check[3])
                    node = (instance, data)
                    checks[node] = (max(checks.get(node, (0.0,))[0], setup), clock)
    if not starts or not checks or not arcs:
        sys.exit("sta: no start points, checks or arcs found")

    # arrival per launch clock, longest path, in topological order
    arrival = collections.defaultdict(dict)
    previous = {}
    for node, (delay, clock) in starts.items():
        arrival[node][clock] = delay
    ready = collections.deque(node for node in list(fanout) if fanin_count[node] == 0)
    remaining = dict(fanin_count)
    visited = 0
    while ready:
        node = ready.popleft()
        visited += 1
        for sink, delay in fanout.get(node, ()):
            for clock, time in arrival[node].items():
                if time + delay > arrival[sink].get(clock, -1.0):
                    arrival[sink][clock] = time + delay
                    previous[(sink, clock)] = node
            remaining[sink] -= 1
            if remaining[sink] == 0:
                ready.append(sink)
    loops = [node for node, count in remaining.items() if count > 0]
    if loops:
        print(f"warning: {len(loops)} pins on combinational loops were not timed")

    # endpoints
    failing = collections.defaultdict(list)
    worst_slack = {}
    crossing = {}
    for node, (setup, clock) in checks.items():
        for launch, time in arrival.get(node, {}).items():
            if launch != clock:
                key = (launch, clock)
                crossing[key] = max(crossing.get(key, 0.0), time)
                continue
            slack = period[clock] - time - setup
            worst_slack[clock] = min(worst_slack.get(clock, slack), slack)
            if slack < 0:
                failing[clock].append((slack, node))

    for clock in sorted(period):
        if clock not in worst_slack:
            print(f"{clock}: no timed endpoint")
            continue
        achieved = 1e6 / (period[clock] - worst_slack[clock])
        print(f"{clock}: period {period[clock] / 1000:.2f} ns, worst slack {worst_slack[clock] / 1000:.2f} ns "
              f"({achieved:.1f} MHz), {len(failing[clock])} failing endpoints")
    for (launch, capture), time in sorted(crossing.items()):
        print(f"crossing {launch} -> {capture}: max {time / 1000:.2f} ns")

    def group(name):
        name = re.sub(r"(_TRELLIS_FF_Q|_DP16KD|_MULT18X18D|\$).*$", "", name)
        return re.sub(r"\[\d+\]", "[*]", name)

    def location(instance):
        bel = cells.get(instance, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)", bel)
        return f"({match.group(1)},{match.group(2)})" if match else ""

    for clock in sorted(c for c in failing if failing[c]):
        groups = {}
        for slack, node in failing[clock]:
            key = group(node[0])
            count, best = groups.get(key, (0, (0.0, None)))
            groups[key] = (count + 1, min(best, (slack, node), key=lambda item: item[0]))
        print(f"\n{clock}: failing endpoints by register")
        ranked = sorted(groups.items(), key=lambda kv: kv[1][1][0])
        for key, (count, (slack, node)) in ranked[:args.top]:
            print(f"  {slack / 1000:7.2f} ns {count:6d}  {key}")
        for key, (count, (slack, node)) in ranked[:args.paths]:
            print(f"\n  path to {node[0]}.{node[1]} {location(node[0])}, slack {slack / 1000:.2f} ns")
            steps = []
            current = node
            while current is not None:
                steps.append(current)
                current = previous.get((current, clock))
            steps.reverse()
            for pin in steps:
                time = arrival[pin].get(clock, 0.0)
                print(f"    {time / 1000:6.2f}  {pin[0][:90]}.{pin[1]} {location(pin[0])}")

    if any(failing.values()):
        sys.exit(1)


if __name__ == "__main__":
    main()
