import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("results", nargs="+",
                    help="files written by power_ratio_report.tcl and power_ratio_mix.py")
parser.add_argument("--full", default="workload")
parser.add_argument("--limit", nargs=2, action="append", metavar=("RUN", "PCT"), default=[],
                    help="most power of a run, in percent of the full-load run")
parser.add_argument("--limits-file", required=True, help="sign-off limits with each macro's power estimate")
parser.add_argument("--csv", help="table of the groups, written when they add up")
parser.add_argument("--text", help="the same table as printed")
arguments = parser.parse_args()

PARTS = ["clock_root", "clock_gated", "flop", "logic", "leakage", "spare"]
EXCLUDED = ["stage", "stage_clock", "port"]
GROUPS = ["counted", "macro"] + PARTS + EXCLUDED
OPERATIONS = ["add", "sub", "mul", "cmp", "load", "config", "reserved"]
MIX = ["from_ns", "to_ns", "cycles", "completions", "load_beats"] + [f"issued_{name}" for name in OPERATIONS]
LABELS = {
    "clock_root": "clock tree above the gates",
    "clock_gated": "clock gates and their branches",
    "flop": "flops",
    "logic": "logic",
    "leakage": "leakage of the counted cells, spares apart",
    "spare": "spare cells",
    "counted": "counted total",
    "stage": "load-data stage, excluded",
    "stage_clock": "its clock buffers, excluded",
    "port": "its port buffers, excluded",
}

# RESULTS
power = {}
cells = {}
mix = {}
macros = {}
for path in arguments.results:
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"power ratios: FAIL cannot read {path}: {error}")
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if fields[1:2] and (fields[1] in power.get(fields[0], {}) or fields[1] in mix.get(fields[0], {})):
            sys.exit(f"power ratios: FAIL {fields[0]} {fields[1]} is given twice, again in {path}")
        try:
            if fields[1] in GROUPS and len(fields) == 4:
                power.setdefault(fields[0], {})[fields[1]] = float(fields[2])
                cells.setdefault(fields[0], {})[fields[1]] = int(fields[3])
            elif fields[1] == "macro_cell" and len(fields) == 4:
                macros.setdefault(fields[0], []).append((fields[2], fields[3]))
            elif fields[1] in MIX and len(fields) == 3:
                mix.setdefault(fields[0], {})[fields[1]] = float(fields[2])
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"power ratios: FAIL unparsed line in {path}: {line}")

# RATIOS
needed = [arguments.full] + [run for run, _ in arguments.limit]
missing = [run for run in needed if "counted" not in power.get(run, {})]
if missing:
    sys.exit(f"power ratios: FAIL no standard-cell power for {', '.join(missing)}")
full = power[arguments.full]["counted"]
if full <= 0.0:
    sys.exit(f"power ratios: FAIL the {arguments.full} run reads {full} mW")

print("power ratios: standard-cell power at the typical corner, load-data stage and macros left out")
for run in needed:
    print(f"  {run:10s} {power[run]['counted']:8.3f} mW")

# GROUPS
# Each file value is rounded to 1 nW, so the parts may miss the total by half of that for each number.
tolerance = 0.5e-6 * (len(PARTS) + 1) + 1e-9
runs = [run for run, _ in arguments.limit] + [arguments.full]
try:
    with open(arguments.limits_file, "rb") as limits:
        estimates = tomllib.load(limits)["power"]["macro_mw"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"power ratios: FAIL no macro power estimate in {arguments.limits_file}: {error}")
for run in runs:
    absent = [name for name in GROUPS if name not in power[run]] + [name for name in MIX if name not in mix.get(run, {})]
    if absent:
        sys.exit(f"power ratios: FAIL {run} has no {', '.join(absent)}")
    parts = sum(power[run][name] for name in PARTS)
    if abs(parts - power[run]["counted"]) > tolerance:
        sys.exit(f"power ratios: FAIL {run} groups add up to {parts:.6f} mW, the counted total is "
                 f"{power[run]['counted']:.6f} mW")
    placed = sum(cells[run][name] for name in PARTS if name != "leakage")
    working = cells[run]["counted"] - cells[run]["spare"]
    if placed != cells[run]["counted"] or cells[run]["leakage"] != working:
        sys.exit(f"power ratios: FAIL {run} groups hold {placed} cells and leakage {cells[run]['leakage']}, "
                 f"the counted total {cells[run]['counted']} with {cells[run]['spare']} spare cells")
    if len(macros.setdefault(run, [])) != cells[run]["macro"]:
        sys.exit(f"power ratios: FAIL {run} lists {len(macros[run])} of its {cells[run]['macro']} macros")
    unknown = sorted({master for _, master in macros[run] if master not in estimates})
    if unknown:
        sys.exit(f"power ratios: FAIL no power estimate for {', '.join(unknown)} in {arguments.limits_file}")
if any(sorted(macros[run]) != sorted(macros[runs[0]]) for run in runs):
    sys.exit("power ratios: FAIL the runs list different macros")
print(f"power groups: the groups of every run add up to its counted total within {tolerance * 1e6:.1f} nW")

# TABLE
rows = [("cycles in the window", "cycles", [f"{mix[run]['cycles']:.0f}" for run in runs])]
rows.append(("window from (ns)", "from_ns", [f"{mix[run]['from_ns']:.3f}" for run in runs]))
rows.append(("window to (ns)", "to_ns", [f"{mix[run]['to_ns']:.3f}" for run in runs]))
for name in OPERATIONS:
    kind = "reserved opcodes" if name == "reserved" else f"{name.upper()} packets"
    rows.append((f"{kind} accepted", f"issued_{name}",
                 [f"{mix[run]['issued_' + name]:.0f}" for run in runs]))
rows.append(("completions taken", "completions", [f"{mix[run]['completions']:.0f}" for run in runs]))
rows.append(("load-data beats", "load_beats", [f"{mix[run]['load_beats']:.0f}" for run in runs]))
for name in PARTS + ["counted"] + EXCLUDED:
    rows.append((f"{LABELS[name]} (mW)", name, [f"{power[run][name]:.3f}" for run in runs]))
for instance, master in sorted(macros[runs[0]]):
    rows.append((f"{instance}, estimate (mW)", f"macro {instance}", [f"{estimates[master]:.3f}" for run in runs]))

width = max(len(label) for label, _, _ in rows)
text = [f"{'':{width}s} " + " ".join(f"{run:>9s}" for run in runs)]
text += [f"{label:{width}s} " + " ".join(f"{value:>9s}" for value in values) for label, _, values in rows]
print("power groups: standard-cell power by group at the typical corner, macros at their estimate and not counted")
for line in text:
    print(f"  {line}")
if arguments.text:
    with open(arguments.text, "w") as table:
        table.write("\n".join(text) + "\n")
if arguments.csv:
    with open(arguments.csv, "w") as table:
        table.write(",".join(["item"] + runs) + "\n")
        for _, key, values in rows:
            table.write(",".join([key] + values) + "\n")

failed = 0
for run, limit in arguments.limit:
    ratio = 100.0 * power[run]["counted"] / full
    verdict = "PASS" if ratio <= float(limit) else "FAIL"
    failed += verdict == "FAIL"
    print(f"power ratios: {verdict} {run}/{arguments.full} {ratio:.1f}% (at most {float(limit):g}%)")
sys.exit(1 if failed else 0)
