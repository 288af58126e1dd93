import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("results", nargs="+", help="files written by power_ratio_report.tcl")
parser.add_argument("--full", default="workload")
parser.add_argument("--limit", nargs=2, action="append", metavar=("RUN", "PCT"), default=[],
                    help="most power of a run, in percent of the full-load run")
arguments = parser.parse_args()

# RESULTS
power = {}
for path in arguments.results:
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"power ratios: FAIL cannot read {path}: {error}")
    for line in lines:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"power ratios: FAIL unparsed line in {path}: {line}")
        run, group, milliwatts, cells = fields
        if group == "counted":
            power[run] = float(milliwatts)

# RATIOS
needed = [arguments.full] + [run for run, _ in arguments.limit]
missing = [run for run in needed if run not in power]
if missing:
    sys.exit(f"power ratios: FAIL no standard-cell power for {', '.join(missing)}")
full = power[arguments.full]
if full <= 0.0:
    sys.exit(f"power ratios: FAIL the {arguments.full} run reads {full} mW")

print("power ratios: standard-cell power at the typical corner, load-data stage and macros left out")
for run in needed:
    print(f"  {run:10s} {power[run]:8.3f} mW")
failed = 0
for run, limit in arguments.limit:
    ratio = 100.0 * power[run] / full
    verdict = "PASS" if ratio <= float(limit) else "FAIL"
    failed += verdict == "FAIL"
    print(f"power ratios: {verdict} {run}/{arguments.full} {ratio:.1f}% (at most {float(limit):g}%)")
sys.exit(1 if failed else 0)
