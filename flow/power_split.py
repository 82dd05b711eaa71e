import collections
import re
import sys

ACTIVITIES = ("idle", "full")


def read_tree(path):
    """Nodes of the clock network, keyed by instance name."""
    nodes = {}
    children = collections.defaultdict(list)
    ports = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["kind"] == "port":
                ports[row["name"]] = row
                continue
            row["level"] = int(row["level"])
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
            row["net_um"] = float(row["net_um"])
            nodes[row["name"]] = row
            children[row["parent"]].append(row["name"])
    return nodes, children, ports


def read_instances(path):
    """Internal, switching, leakage and total power in mW of every instance."""
    power = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if not match:
                continue
            try:
                values = [float(match.group(i)) * 1e3 for i in range(1, 5)]
            except ValueError:
                continue
            power[match.group(5)] = values
    if not power:
        raise SystemExit(f"{path}: no instance lines")
    return power


def read_groups(path):
    """Total power in mW of each group line of the power report."""
    groups = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = float(fields[4]) * 1e3
    if "Total" not in groups:
        raise SystemExit(f"{path}: no Total line")
    return groups


def read_toggles(path):
    """Toggle counts of the nets of the design's own scope, and the window's length."""
    toggles = {}
    depth = 0
    scope = []
    duration = None
    net_pattern = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)")
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            if stripped.startswith("(INSTANCE"):
                scope.append((stripped.split()[1], depth))
                depth += stripped.count("(") - stripped.count(")")
                continue
            if [name for name, _ in scope] == ["power_tb", "dut"]:
                match = net_pattern.match(line)
                if match:
                    toggles[match.group(1).replace("\\", "")] = int(match.group(2))
            depth += stripped.count("(") - stripped.count(")")
            while scope and depth <= scope[-1][1]:
                scope.pop()
    return toggles, duration


def walk(children, nodes, root, through_gates=False):
    """Every node below root, stopping at clock gates unless told to pass them."""
    found = []
    pending = [root]
    while pending:
        name = pending.pop()
        for child in children.get(name, []):
            found.append(child)
            if nodes[child]["kind"] == "gate" and not through_gates:
                continue
            pending.append(child)
    return found


def unit_of(name):
    match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else "top"


def main():
    split_dir, idle_saif, full_saif = sys.argv[1:4]
    nodes, children, ports = read_tree(f"{split_dir}/clock_tree.tsv")
    power = {a: read_instances(f"{split_dir}/instances_{a}.rpt") for a in ACTIVITIES}
    groups = {a: read_groups(f"{split_dir}/power_{a}.rpt") for a in ACTIVITIES}
    toggles = {}
    for activity, path in zip(ACTIVITIES, (idle_saif, full_saif)):
        toggles[activity], _ = read_toggles(path)
        if "clk" not in toggles[activity]:
            raise SystemExit(f"{path}: no clk net in the scope power_tb/dut")

    def duty(activity, net):
        count = toggles[activity].get(net)
        if count is None:
            return None
        return count / toggles[activity]["clk"]

    def mw(activity, names, part=3):
        return sum(power[activity].get(name, [0, 0, 0, 0])[part] for name in names)

    # INSTANCE GROUPS
    # As in the power report: buffers and gates of the clock network, registers, SRAMs and the rest. Each group
    # is taken with its leakage, and the groups must add up to the report's total.
    clock_cells = [n for n, d in nodes.items() if d["kind"] in ("buffer", "gate")]
    sinks = [n for n, d in nodes.items() if d["kind"] == "sink"]
    macros = [n for n in sinks if nodes[n]["master"].startswith("RM_IHPSG13")]
    registers = [n for n in sinks if n not in set(macros)]
    grouped = set(clock_cells) | set(sinks)
    logic = [n for n in power["full"] if n not in grouped]

    print("TOTALS (mW, each group with its leakage; the power report's totals beside them)")
    print(f"{'':22s}{'idle':>10s}{'full':>10s}")
    rows = (("clock tree", clock_cells, "Clock"), ("registers", registers, "Sequential"),
            ("logic", logic, "Combinational"), ("SRAMs", macros, "Macro"))
    for label, names, group in rows:
        print(f"{label:22s}" + "".join(f"{mw(a, names):10.4f}" for a in ACTIVITIES)
              + "   report " + " ".join(f"{groups[a].get(group, 0.0):.4f}" for a in ACTIVITIES))
    for activity in ACTIVITIES:
        total = sum(mw(activity, names) for _, names, _ in rows)
        if abs(total - groups[activity]["Total"]) > max(0.002 * groups[activity]["Total"], 0.001):
            raise SystemExit(f"{activity}: instances add up to {total:.4f} mW, the report's total is "
                             f"{groups[activity]['Total']:.4f} mW")
    cells_mw = {a: sum(mw(a, names) for _, names, _ in rows[:3]) for a in ACTIVITIES}
    print(f"{'standard cells':22s}" + "".join(f"{cells_mw[a]:10.4f}" for a in ACTIVITIES))
    print()

    # CLOCK TREE BY PART
    gates = [n for n in clock_cells if nodes[n]["kind"] == "gate"]
    root = "u_root_gate.u_cell"
    if root not in nodes:
        raise SystemExit("the root gate is not in the clock network")

    def part_rows(label, cells, open_net):
        buffers = [n for n in cells if nodes[n]["kind"] == "buffer"]
        levels = [nodes[n]["level"] for n in buffers]
        wire = sum(nodes[n]["net_um"] for n in cells) / 1000.0
        masters = collections.Counter(nodes[n]["master"].replace("sg13g2_", "") for n in buffers)
        level_text = f"{min(levels)}-{max(levels)}" if levels else "-"
        duty_text = ""
        if open_net:
            duty_text = " ".join(f"{duty(a, open_net) * 100:5.1f}%" if duty(a, open_net) is not None else "  n/a"
                                 for a in ACTIVITIES)
        print(f"{label:34s}{len(buffers):6d}{len(cells) - len(buffers):6d} {level_text:>6s}{wire:9.1f}"
              + "".join(f"{mw(a, cells):9.4f}" for a in ACTIVITIES) + f"  {duty_text:14s} "
              + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    print("CLOCK TREE BY PART (cells of the clock network; wire is the routed length of the nets they drive)")
    print(f"{'part':34s}{'bufs':>6s}{'gates':>6s} {'levels':>6s}{'wire mm':>9s}{'idle mW':>9s}{'full mW':>9s}"
          "  open idle/full  buffers")
    trunk = [n for n in walk(children, nodes, "clk") if nodes[n]["kind"] != "sink"]
    trunk_buffers = [n for n in trunk if nodes[n]["kind"] == "buffer"]
    free_gates = [n for n in trunk if nodes[n]["kind"] == "gate" and n != root]
    part_rows("clk above the gates (free-running)", trunk_buffers, "clk")
    part_rows("root gate cell", [root], None)
    part_rows("gates on the free-running clk", free_gates, None)
    below_root = [n for n in walk(children, nodes, root) if nodes[n]["kind"] != "sink"]
    part_rows("root gate to group gates", [n for n in below_root if nodes[n]["kind"] == "buffer"],
              nodes[root]["net"])
    group_gates = [n for n in gates if n != root and n not in free_gates]
    part_rows("group gate cells", group_gates, None)
    subtree = []
    for gate in free_gates + group_gates:
        subtree += [n for n in walk(children, nodes, gate) if nodes[n]["kind"] == "buffer"]
    part_rows("below the group gates", subtree, None)
    pclk = [n for n in walk(children, nodes, "pclk", through_gates=True) if nodes[n]["kind"] != "sink"]
    part_rows("pclk tree and gates", pclk, "pclk")
    for name in ("clk", "pclk"):
        if name in ports:
            print(f"{'  port net ' + name:34s}{'':18s}{float(ports[name]['net_um']) / 1000.0:9.1f}")
    print()

    # GATES AND THEIR REGISTERS
    print("CLOCK GROUPS (registers clocked through each gate; duty is the share of clk edges the gate passes)")
    print(f"{'gate':52s}{'regs':>6s}{'bufs':>6s}{'wire mm':>8s}{'duty':>7s}{'tree mW':>9s}{'regs mW':>9s}"
          f"{'idle mW':>9s}")
    group_rows = []
    covered = set()
    for gate in [root] + free_gates + group_gates:
        below = walk(children, nodes, gate)
        regs = [n for n in below if nodes[n]["kind"] == "sink" and n not in set(macros)]
        if gate != root:
            covered.update(regs)
        bufs = [n for n in below if nodes[n]["kind"] == "buffer"]
        wire = sum(nodes[n]["net_um"] for n in bufs + [gate]) / 1000.0
        gate_duty = duty("full", nodes[gate]["net"])
        group_rows.append((mw("full", bufs + [gate]) + mw("full", regs), gate, len(regs), len(bufs), wire,
                           gate_duty, mw("full", bufs + [gate]), mw("full", regs),
                           mw("idle", bufs + [gate] + regs)))
    group_rows.sort(reverse=True)
    for _, gate, count, bufs, wire, gate_duty, tree_mw, regs_mw, idle_mw in group_rows[:30]:
        duty_text = f"{gate_duty * 100:6.1f}%" if gate_duty is not None else "   n/a"
        print(f"{gate.replace('.u_cell', ''):52s}{count:6d}{bufs:6d}{wire:8.1f}{duty_text}{tree_mw:9.4f}"
              f"{regs_mw:9.4f}{idle_mw:9.4f}")
    print(f"  ... {len(group_rows) - 30} more gates" if len(group_rows) > 30 else "")

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for _, gate, count, bufs, wire, gate_duty, tree_mw, regs_mw, idle_mw in group_rows:
        if gate == root:
            continue
        entry = by_unit[unit_of(gate)]
        entry[0] += count
        entry[1] += tree_mw
        entry[2] += regs_mw
        entry[3] += (gate_duty or 0.0) * count
        entry[4] += 1
    print()
    print("GROUP GATES BY UNIT (duty weighted by registers)")
    print(f"{'unit':20s}{'gates':>6s}{'regs':>6s}{'duty':>7s}{'tree mW':>9s}{'regs mW':>9s}")
    for unit, (count, tree_mw, regs_mw, weighted, gate_count) in sorted(by_unit.items(), key=lambda i: -i[1][1] - i[1][2]):
        print(f"{unit:20s}{int(gate_count):6d}{int(count):6d}{100 * weighted / max(count, 1):6.1f}%{tree_mw:9.4f}{regs_mw:9.4f}")
    print()

    clk_regs = set(n for n in walk(children, nodes, "clk", through_gates=True)
                   if nodes[n]["kind"] == "sink" and n not in set(macros))
    uncovered = sorted(clk_regs - covered)
    print(f"CLK REGISTERS THAT NO GROUP GATE COVERS: {len(uncovered)} of {len(clk_regs)}")
    free = set(n for n in walk(children, nodes, "clk") if nodes[n]["kind"] == "sink")
    print(f"  free-running (above the root gate): {len(free)}, idle {mw('idle', free):.4f} mW, "
          f"full {mw('full', free):.4f} mW: " + ", ".join(sorted(free)))
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    for name in uncovered:
        if name in free:
            continue
        entry = by_unit[unit_of(name)]
        entry[0] += 1
        entry[1] += mw("full", [name])
    print(f"  behind the root gate alone, by unit (full mW):")
    for unit, (count, full_mw) in sorted(by_unit.items(), key=lambda i: -i[1][1]):
        print(f"    {unit:20s}{count:6d}{full_mw:9.4f}")
    print()

    # LOGIC AND SRAMS BY UNIT
    shares = collections.defaultdict(list)
    with open(f"{split_dir}/units.tsv") as file:
        for line in file:
            cell, unit = line.rstrip("\n").split("\t")
            shares[cell].append(unit)
    print("LOGIC BY UNIT (a cell in the cones of several units is shared out evenly; mW)")
    logic_unit = {a: collections.defaultdict(float) for a in ACTIVITIES}
    logic_cells = collections.defaultdict(float)
    for name in logic:
        units = shares.get(name) or ["fill, taps, ties"]
        for activity in ACTIVITIES:
            value = power[activity][name][3]
            for unit in units:
                logic_unit[activity][unit] += value / len(units)
        for unit in units:
            logic_cells[unit] += 1.0 / len(units)
    print(f"{'unit':22s}{'cells':>8s}{'idle mW':>10s}{'full mW':>10s}")
    for unit in sorted(logic_unit["full"], key=lambda u: -logic_unit["full"][u]):
        print(f"{unit:22s}{logic_cells[unit]:8.0f}{logic_unit['idle'][unit]:10.4f}{logic_unit['full'][unit]:10.4f}")
    print()
    print("SRAMS (mW)")
    for name in sorted(macros):
        print(f"{name:40s}{mw('idle', [name]):10.4f}{mw('full', [name]):10.4f}")


if __name__ == "__main__":
    main()
