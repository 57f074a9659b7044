import difflib
import re
import sys
import tomllib


def fail(message):
    print(f"power sources: {message}", file=sys.stderr)
    sys.exit(2)


def source_rows(path):
    try:
        with open(path, encoding="utf-8") as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # sources.NET arrays of the [power] table, one feed point a line
    rows = []
    counts = {}
    table = None
    net = None
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if net is None and line.startswith("["):
            table = line
            continue
        if table != "[power]" or not line:
            continue
        if net is None:
            match = re.fullmatch(r"sources\.(\w+)\s*=\s*\[", line)
            if match:
                net = match.group(1)
                counts[net] = 0
                rows.append(f"sources.{net}")
            continue
        if line == "]":
            net = None
            continue
        row = re.sub(r"\s*,\s*", ", ", line.rstrip(",").strip())
        row = re.sub(r"\[\s*", "[", re.sub(r"\s*\]", "]", row))
        rows.append(f"  {row}")
        counts[net] += 1

    # The parsed table must hold exactly the points read line by line, so
    # that a table written in another layout cannot pass unread.
    try:
        parsed = tomllib.loads(text).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not valid TOML: {error}")
    if not counts or counts != {name: len(points) for name, points in parsed.items()}:
        fail(f"{path} has no [power] sources laid out one point a line")
    return rows, sum(counts.values())


if len(sys.argv) != 3:
    fail("usage: power_sources.py CONFIGURATION GENERATED")
configuration, generated = sys.argv[1:]
committed_rows, committed_count = source_rows(configuration)
generated_rows, generated_count = source_rows(generated)
if committed_rows == generated_rows:
    print(f"power sources: {configuration} holds the {generated_count} feed points of {generated}")
    sys.exit(0)

print(f"power sources: the [power] sources of {configuration} ({committed_count} points) differ from "
      f"{generated} ({generated_count} points); update {configuration} from {generated}")
for line in difflib.unified_diff(committed_rows, generated_rows, f"{configuration} [power]", generated, lineterm=""):
    print(line)
sys.exit(1)
