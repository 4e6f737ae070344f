#!/usr/bin/env python3
"""Hand-off package: corner parasitics, and the package folder with its manifest."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

LEVELS = ["vpu_lane", "vpu"]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def scale_spef(source, target, factor):
    """Copy a SPEF with its capacitance unit scaled, which scales every capacitance in it."""
    scaled = False
    with open(source) as reader, open(target + ".part", "w") as writer:
        for line in reader:
            if not scaled and line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"{source}: unexpected unit line: {line.strip()}")
                line = f"*C_UNIT {float(words[1]) * factor:g} {words[2]}\n"
                scaled = True
            writer.write(line)
    if not scaled:
        sys.exit(f"{source}: no *C_UNIT line")
    os.replace(target + ".part", target)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def signoff_summary(level, report, checks):
    """The sign-off's verdict and the figures an integrator needs, with the own checks' lines."""
    figures = report["figures"]
    lines = [f"Sign-off of {level}: {report['verdict']}", ""]
    wanted = ["ir_drop_pct", "ir_drop_mv", "power_mw", "clock_latency_ns", "clock_skew_ns",
              "port_skew_ns", "clock_slew_ps", "setup_slack_ns", "hold_slack_ns"]
    wanted += sorted(name for name in figures if name.startswith("clock_arrival_"))
    wanted += sorted(name for name in figures if name.startswith(("setup_slack_", "hold_slack_"))
                     and name.count("_") > 3)
    for name in wanted:
        if name in figures:
            lines.append(f"{name:48s} {figures[name]:.6g}")
    lines += ["", "Not applicable in the sign-off:"]
    for name, check in report["checks"].items():
        if check["status"] == "n/a":
            lines.append(f"  {name}: {'; '.join(check['notes'])}")
    lines += ["", "Own checks of the signed-off layout:"]
    for name in ["clock_insertion", "clock_slew", "clock_trunk", "flat_timing"]:
        path = os.path.join(checks, f"{name}.txt.line")
        if os.path.exists(path):
            with open(path) as reader:
                lines.append("  " + reader.read().strip())
    return "\n".join(lines) + "\n"


def package(args):
    build, work, out = args.build, args.work, args.out
    suffix = f".{args.signoff_run}" if args.signoff_run else ""
    files = {"long_life.tcl": "flow/common/long_life.tcl"}
    for level in args.levels:
        files[f"{level}.gds"] = f"{build}/{level}/final.gds"
        files[f"{level}.lef"] = f"{build}/{level}/views/{level}.lef"
        files[f"{level}.v"] = f"{build}/{level}/final.v"
        for corner in CORNERS:
            files[f"{level}_{corner}.lib"] = f"{build}/{level}/views/{level}_{corner}.lib"
            files[f"{level}_{corner}.spef"] = f"{work}/{level}/{level}_{corner}.spef"
        for mode in MODES:
            for corner in CORNERS:
                files[f"{level}.{mode}.{corner}.sdc"] = f"{work}/{level}/{level}.{mode}.{corner}.sdc"
        checks = f"{build}/checks/{level}"
        files[f"reports/{level}_clock_trunk.txt"] = f"{checks}/clock_trunk_report.txt"
        files[f"reports/{level}_clock_insertion.txt"] = f"{checks}/clock_insertion.log"
        files[f"reports/{level}_clock_slew.txt"] = f"{checks}/clock_slew.log"
        files[f"reports/{level}_sdc_check.txt"] = f"{work}/{level}/sdc_check.txt"
    missing = [source for source in files.values() if not os.path.isfile(source)]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))
    reports = {}
    for level in args.levels:
        with open(f"{build}/signoff/{level}{suffix}/report.json") as reader:
            reports[level] = json.load(reader)
        if reports[level]["verdict"] != "PASS":
            sys.exit(f"handoff: the sign-off of {level} did not pass ({reports[level]['verdict']})")

    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(os.path.join(out, "reports"))
    # The reports are the checks' logs, less the session tool's banner line.
    for name, source in files.items():
        if name.startswith("reports/"):
            with open(source) as reader, open(os.path.join(out, name), "w") as writer:
                writer.writelines(line for line in reader if not line.startswith("generated-by:"))
        else:
            shutil.copyfile(source, os.path.join(out, name))

    # sign-off figures, and whether the signed-off inputs are still those of the tree
    changed = []
    for level, report in reports.items():
        with open(os.path.join(out, f"reports/{level}_signoff.txt"), "w") as writer:
            writer.write(signoff_summary(level, report, f"{build}/checks/{level}"))
        for path, digest in report["inputs"].items():
            if not os.path.isfile(path) or sha256(path) != digest:
                changed.append(f"{level}: {path}")

    commit = git("rev-parse", "HEAD") or "unknown"
    status = git("status", "--porcelain", "--untracked-files=no")
    dirty = "unknown" if status is None else ("yes" if status else "no")
    names = sorted(name for name in os.listdir(out) if name != "reports")
    names += sorted("reports/" + name for name in os.listdir(os.path.join(out, "reports")))
    with open(os.path.join(out, "MANIFEST.txt"), "w") as writer:
        writer.write("# Knotweed-VPU hand-off\n")
        writer.write(f"# commit {commit}, working tree dirty: {dirty}\n")
        writer.write(f"# sign-off reports of build/signoff/LEVEL{suffix}\n")
        if changed:
            writer.write("# sign-off inputs changed since the sign-off: " + ", ".join(changed) + "\n")
        else:
            writer.write("# every sign-off input is unchanged in this tree\n")
        writer.write("# bytes sha256 file\n")
        for name in names:
            path = os.path.join(out, name)
            writer.write(f"{os.path.getsize(path)} {sha256(path)} {name}\n")
    print(f"handoff: {len(names)} files in {out}, commit {commit}, dirty {dirty}")
    if changed:
        print("handoff: sign-off inputs changed since the sign-off: " + ", ".join(changed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    scale = commands.add_parser("scale-spef")
    scale.add_argument("source")
    scale.add_argument("target")
    scale.add_argument("factor", type=float)
    build = commands.add_parser("package")
    build.add_argument("--build", required=True)
    build.add_argument("--work", required=True)
    build.add_argument("--out", required=True)
    build.add_argument("--signoff-run", default="", help="take build/signoff/LEVEL.RUN, such as release")
    build.add_argument("--levels", nargs="+", default=LEVELS, help="build folders of the levels to package")
    args = parser.parse_args()
    if args.command == "scale-spef":
        scale_spef(args.source, args.target, args.factor)
    else:
        package(args)


if __name__ == "__main__":
    main()
