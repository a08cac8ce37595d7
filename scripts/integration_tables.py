#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

LANES = 4
CHAINS = 16

# the specification's output load and the scan ports' share of the shift period
OUTPUT_LOAD_FF = 4.0
SCAN_OUTSIDE_SHARE = 0.25


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


# clock check log

TOOL_LINE = re.compile(
    r"^(\[(INFO|WARNING) [A-Z]+-\d+\].*"
    r"|OpenROAD \S+\s*"
    r"|Features included .*"
    r"|This program is licensed .*"
    r"|Components of this program .*)$")
RESULT_LINE = re.compile(r"^(PASS|FAIL|ESTIMATE) (\S+) (\S+) (\S+)( \(.*\))?$")
INFO_LINE = re.compile(r"^INFO (\S+) (\S+)( .*)?$")


def parse_clock_log(path):
    results = {}
    info = {}
    parasitics = None
    closed = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if closed is not None:
            raise InputError(f"{path}:{number}: line after the closing line: {line}")
        if not line.strip() or TOOL_LINE.match(line):
            continue
        if line.startswith("note: parasitics from "):
            parasitics = line[len("note: parasitics from "):].strip()
            continue
        if line.startswith("note: "):
            raise InputError(f"{path}:{number}: {line}")
        if line.startswith("check_clocks: "):
            closed = line
            continue
        match = RESULT_LINE.match(line)
        if match:
            verdict, name, value, limit = match.group(1, 2, 3, 4)
            results[name] = (verdict, value, limit)
            continue
        match = INFO_LINE.match(line)
        if match:
            info[match.group(1)] = match.group(2)
            continue
        raise InputError(f"{path}:{number}: not understood: {line}")

    if closed is None:
        raise InputError(f"{path}: no closing 'check_clocks:' line, the log is cut short")
    if parasitics is None:
        raise InputError(f"{path}: no extracted parasitics named, so no figure is a routed one")

    def figure(name, key=None):
        if name not in results:
            raise InputError(f"{path}: no line for {name}")
        verdict, value, limit = results[name]
        if verdict == "ESTIMATE":
            raise InputError(f"{path}: {name} is an estimate")
        try:
            return verdict, float(value), float(limit)
        except ValueError:
            raise InputError(f"{path}: {name} was not measured ({value})") from None

    def number(name):
        if name not in info:
            raise InputError(f"{path}: no line for {name}")
        try:
            return float(info[name])
        except ValueError:
            raise InputError(f"{path}: {name} is not a number ({info[name]})") from None

    lanes = []
    for lane in range(LANES):
        clock = f"lane_clk{lane}"
        registers = results.get(f"{clock}_capture_registers")
        if registers is None:
            raise InputError(f"{path}: no line for {clock}_capture_registers")
        lanes.append({
            "clock": clock,
            "registers": registers[1],
            "spread": figure(f"{clock}_capture_spread_ps"),
            "insertion": figure(f"{clock}_capture_insertion_ps"),
            "all_sinks": number(f"{clock}_insertion_all_sinks_ps"),
        })
    core = {
        "skew": figure("core_clk_skew_ps"),
        "insertion": figure("core_clk_insertion_ps"),
        "sinks": int(number("core_clk_sinks")),
    }
    return {"lanes": lanes, "core": core, "parasitics": parasitics, "closing": closed}


# Liberty views

LIBERTY_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
LIBERTY_SIMPLE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^;"]+?)\s*;?$')
LIBERTY_COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')


def parse_liberty(path):
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    pending = ""
    in_comment = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        if in_comment:
            if "*/" in line:
                in_comment = False
                line = line.split("*/", 1)[1].strip()
            else:
                continue
        if line.startswith("/*"):
            if "*/" not in line:
                in_comment = True
                continue
            line = line.split("*/", 1)[1].strip()
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        line = pending + line
        pending = ""
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise InputError(f"{path}:{number}: unmatched closing brace")
            stack.pop()
            continue
        match = LIBERTY_GROUP.match(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2).strip(),
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
            continue
        match = LIBERTY_COMPLEX.match(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
            continue
        match = LIBERTY_SIMPLE.match(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip().strip('"')
            continue
        raise InputError(f"{path}:{number}: not understood: {raw.strip()}")
    if len(stack) != 1 or pending:
        raise InputError(f"{path}: ends inside a group, the file is cut short")

    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group, found {len(libraries)}")
    cells = [group for group in libraries[0]["children"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise InputError(f"{path}: expected one cell, found {len(cells)}")
    if libraries[0]["attributes"].get("time_unit") != "1ps":
        raise InputError(f"{path}: time unit is not 1ps")

    pins = {}
    for group in cells[0]["children"]:
        members = group["children"] if group["kind"] == "bus" else [group]
        for pin in members:
            if pin["kind"] == "pin":
                pins[pin["name"]] = pin
    if not pins:
        raise InputError(f"{path}: the cell has no pins")
    return {"path": path, "voltage": libraries[0]["attributes"].get("nom_voltage"),
            "temperature": libraries[0]["attributes"].get("nom_temperature"), "pins": pins}


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",")]
    except ValueError:
        raise InputError(f"{where}: not a list of numbers: {text}") from None


def arcs(library, pin_name, timing_type):
    found = []
    for timing in library["pins"][pin_name]["children"]:
        if timing["kind"] != "timing" or timing["attributes"].get("timing_type") != timing_type:
            continue
        found.append((timing["attributes"].get("related_pin"), timing))
    return found


def table_value(table, load, where):
    values = numbers(table["attributes"].get("values", ""), where)
    if "index_1" not in table["attributes"]:
        if len(values) != 1:
            raise InputError(f"{where}: a table without an index has {len(values)} values")
        return values[0]
    index = numbers(table["attributes"]["index_1"], where)
    if len(index) != len(values) or len(index) < 2:
        raise InputError(f"{where}: index and values differ in length")
    for step in range(len(index) - 1):
        low, high = index[step], index[step + 1]
        if low <= load <= high or step == len(index) - 2:
            share = (load - low) / (high - low)
            return values[step] + share * (values[step + 1] - values[step])
    raise InputError(f"{where}: load {load} outside the table")


def worst_of_tables(library, pin_name, timing, kinds, load=0.0):
    where = f"{library['path']}: {pin_name}"
    tables = [group for group in timing["children"] if group["kind"] in kinds]
    if not tables:
        raise InputError(f"{where}: timing group without {' or '.join(kinds)}")
    return max(table_value(table, load, where) for table in tables)


def clock_tree(library, clock):
    if clock not in library["pins"]:
        raise InputError(f"{library['path']}: no pin {clock}")
    tree = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = arcs(library, clock, kind)
        if len(found) != 1:
            raise InputError(f"{library['path']}: {clock} has {len(found)} {kind} arcs")
        tables = [group for group in found[0][1]["children"] if group["kind"] == "cell_rise"]
        if len(tables) != 1:
            raise InputError(f"{library['path']}: {clock} {kind} has no cell_rise")
        tree[kind] = table_value(tables[0], 0.0, f"{library['path']}: {clock}")
    return tree["min_clock_tree_path"], tree["max_clock_tree_path"]


# specification limits

def load_limits(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    clocks = {}
    for clock in limits.get("timing", {}).get("clock", []):
        for mode in clock["modes"]:
            hold, setup = clock["uncertainty_ns"]
            clocks[(clock["name"], mode)] = (clock["period_ns"] * 1000, setup * 1000, hold * 1000)
    ports = {}
    for port in limits.get("timing", {}).get("port", []):
        direction = "input" if "input_ns" in port else "output"
        low, high = port[f"{direction}_ns"]
        ports[port["name"]] = (direction, low * 1000, high * 1000, port.get("against", "mean"))
    return clocks, ports


def clock_limits(clocks, name, mode, path):
    for (pattern, clock_mode), figures in clocks.items():
        if clock_mode == mode and re.fullmatch(pattern.replace("*", ".*"), name):
            return figures
    raise InputError(f"{path}: no clock entry for {name} in {mode}")


def port_limits(ports, pattern, path):
    if pattern not in ports:
        raise InputError(f"{path}: no [[timing.port]] entry named {pattern}")
    return ports[pattern]


# scan chains

def parse_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 8 and fields[2] == "clock" \
                and fields[4] == "length" and fields[6] == "parity" and fields[7] in ("odd", "even"):
            chain = int(fields[1])
            if chain in chains:
                raise InputError(f"{path}:{number}: chain {chain} listed twice")
            current = {"chain": chain, "clock": fields[3], "length": int(fields[5]),
                       "parity": fields[7], "flops": []}
            chains[chain] = current
            continue
        if fields[0] == "flop" and len(fields) == 4 and current is not None \
                and int(fields[1]) == current["chain"] and int(fields[2]) == len(current["flops"]):
            current["flops"].append(fields[3].replace("\\", ""))
            continue
        raise InputError(f"{path}:{number}: not understood: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise InputError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise InputError(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops, "
                             f"length {chain['length']}")
        if (chain["length"] % 2 == 1) != (chain["parity"] == "odd"):
            raise InputError(f"{path}: chain {chain['chain']} parity {chain['parity']} "
                             f"with length {chain['length']}")
    return [chains[chain] for chain in range(CHAINS)]


# tables

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(cell))
    return lines


def ps(value):
    return f"{value:.1f}"


def verdict(result):
    state, value, limit = result
    return ps(value) if state == "PASS" else f"{ps(value)} (over {limit:g})"


def clock_block(run, clocks):
    rows = []
    for lane in clocks["lanes"]:
        spread = lane["spread"]
        insertion = lane["insertion"]
        rows.append([
            f"``{lane['clock']}``",
            lane["registers"],
            verdict(spread),
            ps(insertion[1] - spread[1]),
            verdict(insertion),
            ps(lane["all_sinks"]),
        ])
    lines = [f"Lane clocks of run ``{run}``, at SS with the extracted parasitics and propagated "
             "clocks, in ps.", ""]
    lines += list_table(["clock", "capture registers", "capture spread", "insertion min",
                         "insertion max", "insertion max, all sinks"], rows)
    core = clocks["core"]
    lines += ["", f"``core_clk`` of run ``{run}``, over {core['sinks']:,} sinks (flops and both "
              "clock pins of every macro), in ps.", ""]
    lines += list_table(["skew", "insertion min", "insertion max"], [[
        verdict(core["skew"]),
        ps(core["insertion"][1] - core["skew"][1]),
        verdict(core["insertion"]),
    ]])
    return lines


def input_margins(library, ports, clocks, limits, mode, budget, period_share):
    """Worst setup and hold arcs of a group of input ports, with their margins."""
    setup_worst = hold_worst = None
    setup_margin = hold_margin = None
    for port in ports:
        for kind in ("setup_rising", "hold_rising"):
            found = arcs(library, port, kind)
            if not found:
                raise InputError(f"{library['path']}: {port} has no {kind} arc")
            for clock, timing in found:
                if clock not in clocks:
                    raise InputError(f"{library['path']}: {port} {kind} against {clock}")
                period, setup_uncertainty, hold_uncertainty = clock_limits(limits, clock, mode, "limits")
                direction, low, high, against = budget(port)
                high = high if period_share is None else period * period_share
                tree_min, tree_max = (0.0, 0.0) if against == "pin" else clock_tree(library, clock)
                value = worst_of_tables(library, port, timing, ("rise_constraint", "fall_constraint"))
                if kind == "setup_rising":
                    margin = period - setup_uncertainty - high - tree_max - value
                    setup_worst = value if setup_worst is None else max(setup_worst, value)
                    setup_margin = margin if setup_margin is None else min(setup_margin, margin)
                else:
                    margin = low + tree_min - hold_uncertainty - value
                    hold_worst = value if hold_worst is None else max(hold_worst, value)
                    hold_margin = margin if hold_margin is None else min(hold_margin, margin)
    return (setup_worst, setup_margin), (hold_worst, hold_margin)


def output_margins(library, ports, clocks, limits, mode, budget, period_share):
    worst = margin_worst = None
    for port in ports:
        found = arcs(library, port, "rising_edge")
        if not found:
            return None
        for clock, timing in found:
            if clock not in clocks:
                raise InputError(f"{library['path']}: {port} launched by {clock}")
            period, setup_uncertainty, _ = clock_limits(limits, clock, mode, "limits")
            _, _, high, _ = budget(port)
            high = high if period_share is None else period * period_share
            tree_min, _ = clock_tree(library, clock)
            value = worst_of_tables(library, port, timing, ("cell_rise", "cell_fall"), OUTPUT_LOAD_FF)
            margin = period - setup_uncertainty - high + tree_min - value
            worst = value if worst is None else max(worst, value)
            margin_worst = margin if margin_worst is None else min(margin_worst, margin)
    return worst, margin_worst


def port_block(run, views, limits_path):
    clock_figures, port_figures = load_limits(limits_path)
    first = views["SS"]["pins"]

    def group(pattern):
        found = [name for name in first if re.fullmatch(pattern, name)]
        if not found:
            raise InputError(f"{views['SS']['path']}: no port matches {pattern}")
        for corner, library in views.items():
            missing = [name for name in found if name not in library["pins"]]
            if missing:
                raise InputError(f"{library['path']}: no port {missing[0]}")
        return sorted(found)

    def limits_of(pattern):
        entry = port_limits(port_figures, pattern, limits_path)
        return lambda port: entry

    def scan_limits(port):
        return ("input" if port.startswith("scan_in") else "output", 0.0, None, "mean")

    interfaces = []
    for lane in range(LANES):
        interfaces.append((f"``lane{lane}_data``, ``lane{lane}_valid``",
                           group(rf"lane{lane}_(data\[\d+\]|valid)"), "input",
                           [f"lane_clk{lane}"], limits_of(f"lane{lane}_*"), "func", None,
                           "at the pin"))
    interfaces += [
        ("``tap_ready``", group(r"tap_ready"), "input", ["core_clk"], limits_of("tap_ready"),
         "func", None, "at the mean"),
        ("``tap_valid``", group(r"tap_valid"), "output", ["core_clk"], limits_of("tap_valid"),
         "func", None, "at the mean"),
        ("``tap_data``", group(r"tap_data\[\d+\]"), "output", ["core_clk"], limits_of("tap_data*"),
         "func", None, "at the mean"),
        ("``ring_in``", group(r"ring_in\[\d+\]"), "input", ["ring_clk"], limits_of("ring_in*"),
         "func", None, "at the mean"),
        ("``ring_out``", group(r"ring_out\[\d+\]"), "output", ["ring_clk"], limits_of("ring_out*"),
         "func", None, "at the mean"),
        ("``scan_in``", group(r"scan_in\[\d+\]"), "input",
         ["core_clk", "ring_clk"] + [f"lane_clk{lane}" for lane in range(LANES)],
         scan_limits, "shift", SCAN_OUTSIDE_SHARE, "at the mean"),
        ("``scan_out``", group(r"scan_out\[\d+\]"), "output",
         ["core_clk", "ring_clk"] + [f"lane_clk{lane}" for lane in range(LANES)],
         scan_limits, "shift", SCAN_OUTSIDE_SHARE, "at the mean"),
    ]

    rows = []
    for label, ports, direction, clocks, budget, mode, share, reference in interfaces:
        clock_text = ", ".join(f"``{clock}``" for clock in clocks) if len(clocks) < 3 else "the chain's clock"
        _, low, high, _ = budget(ports[0])
        if share is not None:
            period = clock_limits(clock_figures, clocks[0], mode, limits_path)[0]
            high = period * share
        outside = f"{ps(high)} max, {ps(low)} min" if direction == "input" else f"{ps(high)} max"
        if mode != "func":
            outside += f" (``{mode}``)"
        if direction == "input":
            figures = {corner: input_margins(library, ports, clocks, clock_figures, mode, budget, share)
                       for corner, library in views.items()}
            for check, index in (("setup", 0), ("hold", 1)):
                row = [label, clock_text, f"{check}, input delay {outside}"]
                for corner in ("SS", "FF"):
                    value, margin = figures[corner][index]
                    row += [ps(value), ps(margin)]
                rows.append(row)
        else:
            figures = {corner: output_margins(library, ports, clocks, clock_figures, mode, budget, share)
                       for corner, library in views.items()}
            if all(figure is None for figure in figures.values()):
                rows.append([label, clock_text, f"clock to output, output delay {outside}",
                             "no arc", "", "no arc", ""])
                continue
            if any(figure is None for figure in figures.values()):
                raise InputError(f"{label}: arcs in one view and not in the other")
            row = [label, clock_text, f"clock to output at {OUTPUT_LOAD_FF:g} fF, output delay {outside}"]
            for corner in ("SS", "FF"):
                value, margin = figures[corner]
                row += [ps(value), ps(margin)]
            rows.append(row)

    lines = [f"Port timing of run ``{run}`` as its Liberty views give it, in ps. A margin below "
             "zero misses the specification's budget at the less favourable end of the view's "
             "clock tree.", ""]
    lines += list_table(["ports", "clock", "arc and budget outside the block", "SS arc", "SS margin",
                         "FF arc", "FF margin"], rows, widths=[18, 14, 28, 8, 8, 8, 8])

    tree_rows = []
    for clock in ["core_clk", "ring_clk"] + [f"lane_clk{lane}" for lane in range(LANES)]:
        row = [f"``{clock}``"]
        for corner in ("SS", "FF"):
            tree_min, tree_max = clock_tree(views[corner], clock)
            row += [ps(tree_min), ps(tree_max)]
        tree_rows.append(row)
    lines += ["", f"Clock tree from each clock pin in the Liberty views of run ``{run}``, rising "
              "edge, in ps.", ""]
    lines += list_table(["clock", "SS min", "SS max", "FF min", "FF max"], tree_rows)
    return lines


def chain_block(run, chains):
    rows = []
    for chain in chains:
        rows.append([
            str(chain["chain"]),
            f"``{chain['clock']}``",
            f"``scan_in[{chain['chain']}]``, ``scan_out[{chain['chain']}]``",
            f"{chain['length']:,}",
            "inverted" if chain["parity"] == "odd" else "true",
            f"``{chain['flops'][0]}``",
            f"``{chain['flops'][-1]}``",
        ])
    lines = [f"Scan chains of run ``{run}``.", ""]
    lines += list_table(["chain", "clock", "ports", "flops", "data at ``scan_out``",
                         "first flop", "last flop"], rows)
    return lines


# output

def blocks(arguments):
    clocks = parse_clock_log(arguments.clocks)
    views = {"SS": parse_liberty(arguments.ss), "FF": parse_liberty(arguments.ff)}
    chains = parse_chains(arguments.chains)
    stamp = f".. generated by scripts/integration_tables.py for run {arguments.run} from {{}}; do not edit"
    return {
        "clocks": [stamp.format(f"{name(arguments.clocks)} (parasitics {name(clocks['parasitics'])})"), ""]
        + clock_block(arguments.run, clocks),
        "ports": [stamp.format(f"{name(arguments.ss)}, {name(arguments.ff)} and {name(arguments.limits)}"), ""]
        + port_block(arguments.run, views, arguments.limits),
        "chains": [stamp.format(name(arguments.chains)), ""] + chain_block(arguments.run, chains),
    }


def name(path):
    return os.path.basename(path)


def update(path, generated):
    text = read_text(path)
    for name, lines in generated.items():
        begin = f".. begin generated {name}\n"
        end = f".. end generated {name}\n"
        if text.count(begin) != 1 or text.count(end) != 1:
            raise InputError(f"{path}: needs one '{begin.strip()}' and one '{end.strip()}' line")
        head, rest = text.split(begin)
        _, tail = rest.split(end)
        text = head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="RST tables of one run for the integration notes")
    parser.add_argument("--run", required=True)
    parser.add_argument("--clocks", required=True, help="log of scripts/check_clocks.tcl")
    parser.add_argument("--ss", required=True, help="Liberty view at SS")
    parser.add_argument("--ff", required=True, help="Liberty view at FF")
    parser.add_argument("--chains", required=True, help="scan chain list of the run")
    parser.add_argument("--limits", default="signoff/reflection_profiler.limits.toml")
    parser.add_argument("--update", metavar="RST", help="replace the generated blocks of this file")
    arguments = parser.parse_args()

    try:
        generated = blocks(arguments)
        if arguments.update:
            update(arguments.update, generated)
        else:
            for name, lines in generated.items():
                print(f".. begin generated {name}\n")
                print("\n".join(lines))
                print(f"\n.. end generated {name}\n")
    except InputError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
