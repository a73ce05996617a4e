#!/usr/bin/env python3
# Sums written out in a document
import argparse
import re
import sys
from pathlib import Path

# Scale of each unit that may follow a number, in SI units
UNITS = {"ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0, "MHz": 1e6, "GHz": 1e9}
COUNTS = ("taps", "ticks", "units", "cycles", "clocks")

NUMBER = r"\d+(?:\.\d+)?"
UNIT = r"(?:\s?(?:" + "|".join(list(UNITS) + list(COUNTS)) + r")\b)?"
OPERAND = r"(?:" + NUMBER + UNIT + r"|t\b)"
TERM = r"(?:\(\s*)*-?\s*" + OPERAND + r"(?:\s*\))*"
OPERATOR = r"\s*(?:[-+/]|x)\s*"
# Numbers with thousands separators are not read, so a sum that holds one
# is not checked
EQUATION = re.compile(r"(?<![\w.,`])(" + TERM + r"(?:" + OPERATOR + TERM + r")+)\s*=\s*(-?" + NUMBER + r")(" + UNIT
                      + r")(\s*[-+]\s*t\b)?")
TOKEN = re.compile(r"\s*(" + NUMBER + r")(\s?(?:" + "|".join(list(UNITS) + list(COUNTS)) + r")\b)?|\s*([-+/()x])|\s*(t)\b")


class Unparsed(Exception):
    pass


def text_units(document):
    # Join each paragraph, list item and table cell into one line, so that a
    # sum may wrap and table markers never join two cells
    units = []
    current = []
    for line in document.splitlines() + [""]:
        cell = re.match(r"^\s*(?:\* -|-|\*)\s(.*)$", line)
        if not line.strip() or cell or line.lstrip().startswith(".."):
            if current:
                units.append(" ".join(current))
            current = [cell.group(1)] if cell else []
            continue
        current.append(line.strip())
    return units


def evaluate(expression, t):
    # Left to right with the usual precedence, units scaled to SI
    tokens = []
    position = 0
    has_unit = False
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            if expression[position:].strip() == "":
                break
            raise Unparsed(expression[position:])
        number, unit, operator, symbol = match.groups()
        if number is not None:
            scale = 1.0
            if unit and unit.strip() in UNITS:
                scale = UNITS[unit.strip()]
                has_unit = True
            tokens.append(float(number) * scale)
        elif symbol:
            tokens.append(t)
        else:
            tokens.append("*" if operator == "x" else operator)
        position = match.end()

    def expression_value(index):
        value, index = term_value(index)
        while index < len(tokens) and tokens[index] in ("+", "-"):
            operator = tokens[index]
            right, index = term_value(index + 1)
            value = value + right if operator == "+" else value - right
        return value, index

    def term_value(index):
        value, index = factor_value(index)
        while index < len(tokens) and tokens[index] in ("*", "/"):
            operator = tokens[index]
            right, index = factor_value(index + 1)
            value = value * right if operator == "*" else value / right
        return value, index

    def factor_value(index):
        if index >= len(tokens):
            raise Unparsed(expression)
        token = tokens[index]
        if token == "-":
            value, index = factor_value(index + 1)
            return -value, index
        if token == "(":
            value, index = expression_value(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Unparsed(expression)
            return value, index + 1
        if isinstance(token, float):
            return token, index + 1
        raise Unparsed(expression)

    value, index = expression_value(0)
    if index != len(tokens):
        raise Unparsed(expression)
    return value, has_unit


def check(document):
    results = []
    for unit_text in text_units(document):
        for match in EQUATION.finditer(unit_text):
            left, right, right_unit, right_symbol = match.groups()
            # Drop an opening bracket of the prose around the sum
            while left.count("(") > left.count(")") and left.lstrip().startswith("("):
                left = left.lstrip()[1:]
            # A sum that continues a longer expression on its left is not whole
            before = unit_text[:match.start()].rstrip()
            if (before and before[-1] in "+-/x(") or re.match(r"\s*-\s", left):
                results.append(("partial", match.group(0), None))
                continue
            decimals = len(right.split(".")[1]) if "." in right else 0
            tolerance = 0.5 * 10 ** -decimals + 1e-9
            status = "ok"
            detail = ""
            for t in (0.0, 1.0):
                value, has_unit = evaluate(left, t)
                expected = float(right) + (t if right_symbol and "+" in right_symbol else
                                           -t if right_symbol else 0.0)
                unit = right_unit.strip()
                if has_unit:
                    if unit not in UNITS:
                        raise Unparsed(f"{match.group(0)}: units on the left, none on the right")
                    value /= UNITS[unit]
                if abs(value - expected) > tolerance:
                    status = "wrong"
                    detail = f"gives {value:.6g}"
            results.append((status, match.group(0), detail))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check every written-out sum of a document.")
    parser.add_argument("document", type=Path)
    parser.add_argument("--at-least", type=int, default=1, help="fewest sums the document must hold")
    parser.add_argument("--list", action="store_true", help="print every sum found")
    args = parser.parse_args()

    print(f"check_arithmetic: reading {args.document}")
    try:
        results = check(args.document.read_text())
    except OSError as error:
        print(f"check_arithmetic: FAIL {error}")
        return 2
    except Unparsed as error:
        print(f"check_arithmetic: FAIL cannot read the sum {error}")
        return 2

    wrong = [entry for entry in results if entry[0] == "wrong"]
    partial = [entry for entry in results if entry[0] == "partial"]
    checked = [entry for entry in results if entry[0] != "partial"]
    for status, text, detail in results:
        if status != "ok" or args.list:
            print(f"check_arithmetic: {status.upper()} {text} {detail or ''}".rstrip())
    print(f"check_arithmetic: {len(checked)} sums, {len(wrong)} wrong, {len(partial)} partial")
    if partial:
        return 1
    if len(checked) < args.at_least:
        print(f"check_arithmetic: FAIL fewer than {args.at_least} sums found")
        return 1
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
