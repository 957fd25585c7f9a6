#!/usr/bin/env python3
# Engine Liberty setup and hold tables

import argparse
import csv
import re
import sys


def read_values(path):
    values = {}
    clock_slews = set()
    input_slews = set()
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            clock_slew = float(row["clock_slew_ps"])
            input_slew = float(row["input_slew_ps"])
            clock_slews.add(clock_slew)
            input_slews.add(input_slew)
            key = (row["pin"], row["check"], row["edge"])
            values.setdefault(key, {})[(clock_slew, input_slew)] = float(row["value_ps"])
    return values, sorted(clock_slews), sorted(input_slews)


def table(kind, grid, clock_slews, input_slews, indent):
    index_1 = ", ".join(f"{slew:.5f}" for slew in clock_slews)
    index_2 = ", ".join(f"{slew:.5f}" for slew in input_slews)
    rows = []
    for clock_slew in clock_slews:
        rows.append('"' + ", ".join(f"{grid[(clock_slew, slew)]:.5f}" for slew in input_slews) + '"')
    inner = indent + "  "
    lines = [f"{indent}{kind}_constraint(check_slew) {{",
             f'{inner}index_1("{index_1}");',
             f'{inner}index_2("{index_2}");',
             f"{inner}values({rows[0]}" + ("," if len(rows) > 1 else ");")]
    for number, row in enumerate(rows[1:], start=2):
        lines.append(f"{inner}       {row}" + ("," if number < len(rows) else ");"))
    lines.append(f"{indent}}}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--values", required=True)
    args = parser.parse_args()

    values, clock_slews, input_slews = read_values(args.values)
    print(f"liberty-checks: {len(values)} checks over {len(clock_slews)} clock and "
          f"{len(input_slews)} input slews from {args.values}")
    for key, grid in values.items():
        if len(grid) != len(clock_slews) * len(input_slews):
            sys.exit(f"liberty-checks: {key} has {len(grid)} of "
                     f"{len(clock_slews) * len(input_slews)} grid values")

    with open(args.liberty) as source:
        lines = source.read().split("\n")

    # Add the template after the model's own
    output = []
    index = 0
    template_done = False
    while index < len(lines):
        line = lines[index]
        output.append(line)
        index += 1
        if not template_done and re.match(r"\s*lu_table_template\(", line):
            while not re.match(r"\s*}\s*$", lines[index]):
                output.append(lines[index])
                index += 1
            output.append(lines[index])
            index += 1
            output += ["  lu_table_template(check_slew) {",
                       "    variable_1 : related_pin_transition;",
                       "    variable_2 : constrained_pin_transition;",
                       '    index_1("' + ", ".join(f"{slew:.5f}" for slew in clock_slews) + '");',
                       '    index_2("' + ", ".join(f"{slew:.5f}" for slew in input_slews) + '");',
                       "  }"]
            template_done = True
    if not template_done:
        sys.exit(f"liberty-checks: no lu_table_template in {args.liberty}")

    # Replace each scalar setup and hold value of an input
    lines = output
    output = []
    pin = None
    replaced = set()
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\)\s*{", line):
            group = [line]
            depth = line.count("{") - line.count("}")
            index += 1
            while depth > 0:
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            text = "\n".join(group)
            kind = re.search(r"timing_type\s*:\s*(setup_rising|hold_rising)\s*;", text)
            if not kind or not re.search(r'related_pin\s*:\s*"clk"', text):
                output += group
                continue
            check = kind.group(1).split("_")[0]
            new_group = []
            position = 0
            while position < len(group):
                match = re.match(r"(\s*)(rise|fall)_constraint\(scalar\)\s*{", group[position])
                if not match:
                    new_group.append(group[position])
                    position += 1
                    continue
                indent, edge = match.groups()
                key = (pin, check, edge)
                end = position
                while not re.match(r"\s*}\s*$", group[end]):
                    end += 1
                if key in values:
                    new_group += table(edge, values[key], clock_slews, input_slews, indent)
                    replaced.add(key)
                else:
                    new_group += group[position:end + 1]
                    kept.append(key)
                position = end + 1
            output += new_group
            continue
        output.append(line)
        index += 1

    unused = sorted(set(values) - replaced)
    print(f"liberty-checks: {len(replaced)} setup and hold values replaced by tables, "
          f"{len(kept)} kept as the model wrote them, {len(unused)} measured values with no "
          "check in the model")
    for key in kept[:10]:
        print(f"liberty-checks: kept {key[1]} {key[2]} of {key[0]}")
    for key in unused[:10]:
        print(f"liberty-checks: no model check for {key[1]} {key[2]} of {key[0]}")
    if not replaced or unused:
        sys.exit("liberty-checks: the measured values and the model's checks do not match")

    with open(args.liberty, "w") as sink:
        sink.write("\n".join(output))


if __name__ == "__main__":
    main()
