#!/usr/bin/env python3
# Statement semantics for the elaborated design
import argparse
import re
import sys
from pathlib import Path

# write_verilog prints a $mux cell as "assign Y = S ? (* attributes *) B : A;"
MUX = re.compile(r"^(\s*assign .+? = )(.+?) \? ((?:\(\*.*?\*\) )*)(.+) : (.+);$")
ATTRIBUTE = re.compile(r"\(\*.*?\*\) ?")


def from_statement(attributes):
    # read_slang marks the multiplexer of an if with an else by full_case,
    # and gives one of an if statement the source of both the assignment and
    # the if, joined by "|". A ?: operator has the source of the operator only.
    source = re.search(r'src = "([^"]*)"', attributes)
    return "full_case" in attributes or bool(source and "|" in source.group(1))


def convert(lines):
    # Give every multiplexer of an if or case statement the statement's
    # behaviour for an unknown condition: the else branch is taken. A ?:
    # operator keeps its merging behaviour.
    counts = {"statement": 0, "operator": 0, "indexed": 0}
    output = []
    for line in lines:
        match = MUX.match(line)
        if match:
            prefix, select, attributes, one, zero = match.groups()
            if from_statement(attributes):
                line = f"{prefix}{select} === 1'b1 ? {one} : {zero};"
                counts["statement"] += 1
            else:
                counts["operator"] += 1
        elif re.match(r"^\s*\\\$bwmux\s", line):
            # Bitwise multiplexers come from writes to an indexed element,
            # and an unknown index writes nothing
            line = line.replace("\\$bwmux ", "xcheck_bwmux ", 1)
            counts["indexed"] += 1
        output.append(ATTRIBUTE.sub("", line).rstrip() if "(*" in line else line)
    return output, counts


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/xcheck/if_semantics.py")
    parser.add_argument("source", type=Path, help="write_verilog output with attributes")
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args(argv)
    lines, counts = convert(arguments.source.read_text().splitlines())
    if counts["statement"] == 0:
        print("if_semantics: no multiplexer of a statement found, was the design written "
              "with attributes?", flush=True)
        return 1
    arguments.target.write_text("\n".join(lines) + "\n")
    print(f"if_semantics: {counts['statement']} statement multiplexers take the else branch on "
          f"an unknown condition, {counts['operator']} ?: operators kept, "
          f"{counts['indexed']} indexed writes ignore an unknown index", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
