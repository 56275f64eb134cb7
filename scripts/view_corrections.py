#!/usr/bin/env python3
# view_corrections.py --model MODEL.lib --corrections CORRECTIONS.txt --out VIEW.lib
"""Apply flow/engine_views.tcl's corrections to a Liberty model from write_timing_model."""

import argparse
import re
import sys

TEMPLATE = "constraint_data_slew"
LOAD_TEMPLATE = "output_load"


def read_corrections(path):
    """Slew axis, slew limit, and the input and output corrections of flow/engine_views.tcl."""
    inputs, outputs, slews, loads, limit = {}, {}, None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if fields[0] == "slews" and len(fields) == 2:
                    slews = [float(value) for value in fields[1].split(",")]
                elif fields[0] == "loads" and len(fields) == 2:
                    loads = [float(value) for value in fields[1].split(",")]
                elif fields[0] == "max_transition" and len(fields) == 2:
                    limit = float(fields[1])
                elif fields[0] == "input" and len(fields) == 7:
                    inputs[fields[1]] = [None if value == "none" else [float(shift) for shift in value.split(",")]
                                         for value in fields[2:6]]
                    inputs[fields[1]].append(float(fields[6]))
                elif fields[0] == "output" and len(fields) == 8:
                    outputs[fields[1]] = [None if value == "none" else [float(entry) for entry in value.split(",")]
                                          for value in fields[2:6]]
                    outputs[fields[1]] += [None if value == "none" else float(value) for value in fields[6:8]]
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    if not inputs or not outputs or not slews or not loads or limit is None:
        raise ValueError(f"{path}: slews, loads, slew limit, input or output corrections missing")
    for port, tables in outputs.items():
        if any(table is not None and len(table) != len(loads) for table in tables[0:4]):
            raise ValueError(f"{path}: output {port} has not one value for each of the {len(loads)} loads")
    for port, shifts in inputs.items():
        if any(shift is not None and len(shift) != len(slews) for shift in shifts[0:4]):
            raise ValueError(f"{path}: input {port} has not one shift for each of the {len(slews)} slews")
    return inputs, outputs, slews, loads, limit


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def constraint_table(group, table, shifts, slews):
    """Replace a scalar check table by one over the data pin's transition, shifted at each slew."""
    match = re.search(table + r"\(scalar\)\s*\{\s*values\(\"([^\"]*)\"\);\s*\}", group)
    if not match:
        raise ValueError(f"no scalar {table} table in a check arc")
    margin = float(match.group(1))
    index = ", ".join(f"{slew:.5f}" for slew in slews)
    values = ", ".join(f"{margin + shift:.5f}" for shift in shifts)
    replacement = (f"{table}({TEMPLATE}) {{\n          index_1(\"{index}\");\n"
                   f"          values(\"{values}\");\n        }}")
    return group[:match.start()] + replacement + group[match.end():]


def late_group(related, tables, loads):
    """The late clock-to-output timing group over the output load."""
    index = ", ".join(f"{load:.5f}" for load in loads)
    lines = ["timing() {", f"        related_pin : {related};", "        timing_type : rising_edge;"]
    for table, column in (("cell_rise", 0), ("rise_transition", 1), ("cell_fall", 2), ("fall_transition", 3)):
        values = ", ".join(f"{value:.5f}" for value in tables[column])
        lines += [f"        {table}({LOAD_TEMPLATE}) {{", f'          index_1("{index}");',
                  f'          values("{values}");', "        }"]
    lines.append("      }")
    return "\n".join(lines)


def shift_values(group, table, shift):
    """Add shift to every entry of the values() of the named table inside a timing group."""
    match = re.search(table + r"\([^)]*\)\s*\{.*?values\(\"([^\"]*)\"\)", group, re.S)
    if not match:
        raise ValueError(f"no {table} table in a timing group")
    numbers = [float(value) for value in match.group(1).split(",")]
    shifted = ",".join(f"{value + shift:.5f}" for value in numbers)
    return group[:match.start(1)] + shifted + group[match.end(1):]


def correct_pin(body, name, inputs, outputs, slews, loads, used):
    """Return a pin group with its check arcs moved or an early arc added, and the number of edits."""
    edits = 0
    pieces = []
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", body):
        if match.start() < position:
            continue
        end = group_end(body, match.start())
        group = body[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
        pieces.append(body[position:match.start()])
        position = end
        if kind in ("setup_rising", "hold_rising"):
            if name not in inputs:
                raise ValueError(f"pin {name}: {kind} arc without an input correction")
            shifts = inputs[name][0:2] if kind == "setup_rising" else inputs[name][2:4]
            for table, shift in zip(("rise_constraint", "fall_constraint"), shifts):
                if table + "(" in group:
                    if shift is None:
                        raise ValueError(f"pin {name}: {kind} {table} without a measured shift")
                    group = constraint_table(group, table, shift, slews)
                    edits += 1
            used.add(name)
            pieces.append(group)
        elif kind == "rising_edge":
            if name not in outputs or None in outputs[name]:
                raise ValueError(f"pin {name}: clock-to-output arc without measured arrivals")
            related = re.search(r"related_pin\s*:\s*(\"[^\"]*\")", group).group(1)
            early = group
            for table, shift in zip(("cell_rise", "cell_fall"), outputs[name][4:6]):
                early = shift_values(early, table, shift)
            early = re.sub(r"(timing_type\s*:\s*rising_edge;)", r'\1\n        min_delay_flag : true;\n        sdf_cond : "early";',
                           early, count=1)
            edits += 1
            used.add(name)
            pieces.append(late_group(related, outputs[name], loads))
            pieces.append("\n      " + early)
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            pieces.append(group)
        else:
            raise ValueError(f"pin {name}: timing type {kind} is not handled")
    pieces.append(body[position:])
    return "".join(pieces), edits


def input_pin_limits(body, pin_loads, limit):
    """Slew limit, and a capacitance range whose low end is the pin loads alone, on an input pin."""
    match = re.search(r"capacitance\s*:\s*([0-9.]+);", body)
    if not match:
        raise ValueError("input pin without capacitance")
    lumped = float(match.group(1))
    low = min(pin_loads, lumped)
    ranges = "".join(f"\n      {edge}_capacitance_range ({low:.4f}, {lumped:.4f});" for edge in ("rise", "fall"))
    return body[:match.end()] + ranges + f"\n      max_transition : {limit:.1f};" + body[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corrections", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        inputs, outputs, slews, loads, limit = read_corrections(arguments.corrections)
        with open(arguments.model) as handle:
            text = handle.read()
        used = set()
        edits = 0
        pieces = []
        position = 0
        for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
            if match.start() < position:
                continue
            end = group_end(text, match.start())
            body, count = correct_pin(text[match.start():end], match.group(1), inputs, outputs, slews, loads, used)
            if match.group(1) in inputs:
                body = input_pin_limits(body, inputs[match.group(1)][4], limit)
            pieces.append(text[position:match.start()])
            pieces.append(body)
            position = end
            edits += count
        pieces.append(text[position:])
        text = "".join(pieces)
        first_template = text.find("lu_table_template(")
        if first_template < 0:
            raise ValueError("no lu_table_template in the model")
        index = ", ".join(f"{slew:.5f}" for slew in slews)
        load_index = ", ".join(f"{load:.5f}" for load in loads)
        template = (f"lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                    f"    index_1(\"{index}\");\n  }}\n  "
                    f"lu_table_template({LOAD_TEMPLATE}) {{\n    variable_1 : total_output_net_capacitance;\n"
                    f"    index_1(\"{load_index}\");\n  }}\n  ")
        text = text[:first_template] + template + text[first_template:]
        unused = sorted(port for port, shifts in outputs.items() if port not in used and None not in shifts)
        if unused:
            raise ValueError(f"output corrections for pins without a clock-to-output arc: {', '.join(unused[:5])}")
        if edits == 0:
            raise ValueError("no arc corrected")
    except (OSError, ValueError, AttributeError) as error:
        print(f"view_corrections: {error}")
        print("VIEW CORRECTIONS FAIL")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"view_corrections: {edits} tables moved or added over {len(used)} pins, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
