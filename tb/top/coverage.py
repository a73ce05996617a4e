#!/usr/bin/env python3
# RTL line coverage of the top-level testbench
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def read_points(path):
    # Each point is C '<key 0x02 value, joined by 0x01>' count
    for raw in Path(path).read_text(errors="replace").splitlines():
        if not raw.startswith("C '"):
            continue
        body, _, count = raw[3:].rpartition("' ")
        fields = {}
        for item in body.split("\x01"):
            if "\x02" in item:
                key, value = item.split("\x02", 1)
                fields[key] = value
        yield fields, int(count)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/top/coverage.py")
    parser.add_argument("paths", nargs="+", type=Path,
                        help="coverage.dat files, or folders to search for them")
    parser.add_argument("--minimum", type=float, help="fail below this line coverage in percent")
    parser.add_argument("--toggle-files", nargs="*", default=[],
                        help="also report the toggle coverage of the signals in these RTL files")
    parser.add_argument("--uncovered", nargs="*", metavar="FILE",
                        help="list the points that no run hit, in these RTL files or in all")
    arguments = parser.parse_args(argv)

    files = []
    for path in arguments.paths:
        files += sorted(path.rglob("coverage.dat")) if path.is_dir() else [path]
    files = [path for path in files if path.exists()]
    if not files:
        print("coverage: no coverage.dat found")
        return 1

    # Every block and branch arm of --coverage-line in the RTL, hit if any run
    # passed through it
    points = {}
    for path in files:
        for fields, count in read_points(path):
            if not fields.get("page", "").startswith(("v_line", "v_branch")):
                continue
            name = Path(fields.get("f", ""))
            try:
                relative = name.resolve().relative_to(ROOT)
            except ValueError:
                relative = name
            if relative.parts[:1] != ("rtl",):
                continue
            key = (relative, fields.get("l"), fields.get("n"), fields.get("page"), fields.get("o"),
                   fields.get("h"))
            points[key] = points.get(key, 0) + count
    if not points:
        print(f"coverage: no RTL points in {len(files)} files")
        return 1

    print(f"coverage: {len(files)} runs, {len(points)} RTL points")
    per_file = {}
    for key, count in points.items():
        total, hit = per_file.get(key[0], (0, 0))
        per_file[key[0]] = (total + 1, hit + (count > 0))
    total_points = 0
    total_hit = 0
    for name in sorted(per_file):
        total, hit = per_file[name]
        total_points += total
        total_hit += hit
        print(f"{str(name):<32} {hit:>5} of {total:>5}  {100.0 * hit / total:5.1f} %")
    percent = 100.0 * total_hit / total_points
    print(f"{'RTL total':<32} {total_hit:>5} of {total_points:>5}  {percent:5.1f} %")
    if arguments.uncovered is not None:
        list_uncovered(points, arguments.uncovered)
    if arguments.toggle_files and not toggle_report(files, arguments.toggle_files):
        return 1
    if arguments.minimum is not None and percent < arguments.minimum:
        print(f"coverage: {percent:.1f} % is below {arguments.minimum:g} %")
        return 1
    return 0


def list_uncovered(points, names):
    # Print each point that no run hit with its source line
    sources = {}
    for key in sorted(points, key=lambda key: (str(key[0]), int(key[1] or 0), key[4] or "")):
        if points[key] or (names and key[0].name not in names):
            continue
        if key[0] not in sources:
            sources[key[0]] = (ROOT / key[0]).read_text().splitlines()
        line = int(key[1] or 0)
        text = sources[key[0]][line - 1].strip() if 0 < line <= len(sources[key[0]]) else ""
        print(f"uncovered {key[0]}:{line} {key[4]}: {text[:80]}")


def toggle_report(files, names):
    # Each signal bit of the named files that rose and fell in some run
    points = {}
    for path in files:
        for fields, count in read_points(path):
            if not fields.get("page", "").startswith("v_toggle"):
                continue
            name = Path(fields.get("f", "")).name
            if name not in names:
                continue
            key = (name, fields.get("l"), fields.get("o"), fields.get("h"))
            points[key] = points.get(key, 0) + count
    if not points:
        print(f"coverage: no toggle points for {' '.join(names)}")
        return False
    for name in names:
        mine = [count for key, count in points.items() if key[0] == name]
        if not mine:
            print(f"coverage: no toggle points for {name}")
            return False
        hit = sum(1 for count in mine if count > 0)
        print(f"{'toggle ' + name:<32} {hit:>5} of {len(mine):>5}  {100.0 * hit / len(mine):5.1f} %")
    return True


if __name__ == "__main__":
    sys.exit(main())
