#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import pathlib
import shlex
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "capture")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
FIGURES = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")

# A slack that differs from the sign-off run's by more than this is marked.
TOLERANCE_NS = 0.0005


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sdc_file(mode, func_dir):
    folder = pathlib.Path(func_dir) if mode == "func" else PROJECT / "constraints"
    return folder / f"{mode}.sdc"


def run_session(arguments, database, mode, corner, suffix):
    name = f"{mode}_{suffix}"
    log = arguments.out / "timing" / f"{name}.log"
    environment = dict(os.environ)
    environment.update(
        ODB=str(database),
        SPEF=str(arguments.signoff / "parasitics" / f"{suffix}.spef"),
        OUT=str(arguments.out),
        SDC_DIR=str(sdc_file(mode, arguments.func_sdc).parent),
        LIBERTY_COPIES=str(arguments.signoff / "liberty"),
        VIEW="timing",
        MODE=mode,
        CORNER=corner,
    )
    command = shlex.split(arguments.openroad) + [str(PROJECT / "scripts" / "write_views.tcl")]
    with open(log, "w") as output:
        result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    return name, result.returncode, log


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            key, value = line.split()
            figures[key] = float(value)
    # With no path timed, OpenSTA gives a slack of about 1e30.
    if any(key not in figures or not math.isfinite(figures[key]) or abs(figures[key]) > 1e6 for key in FIGURES):
        raise ValueError(f"{path} lacks one of {', '.join(FIGURES)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--func-sdc", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--openroad", default="openroad -no_splash -threads 2 -exit")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    # SIGN-OFF RUN
    # The sign-off run extracts its parasitics from its own export of the
    # database, in which some net names are escaped differently from the
    # flow's. The sessions therefore read that export, which must have been
    # made from this database.
    report_path = arguments.signoff / "report.json"
    database = arguments.signoff / "layout" / "final.odb"
    needed = [report_path, database] + [arguments.signoff / "parasitics" / f"{suffix}.spef" for _, suffix in CORNERS]
    for path in needed:
        if not path.is_file():
            stop(f"no {path}: run make signoff first")
    with open(report_path) as file:
        report = json.load(file)
    inputs = report.get("inputs", {})
    signoff_figures = report.get("figures", {})

    odb_hash = sha256(arguments.odb)
    if inputs.get(os.path.relpath(arguments.odb, PROJECT)) != odb_hash:
        stop(f"the sign-off run in {arguments.signoff} did not read this {arguments.odb}: run make signoff first")

    changed = {}
    for mode in MODES:
        path = sdc_file(mode, arguments.func_sdc)
        key = os.path.relpath(path, PROJECT)
        changed[mode] = key in inputs and inputs[key] != sha256(path)

    # SESSIONS
    (arguments.out / "timing").mkdir(parents=True, exist_ok=True)
    sessions = [(mode, corner, suffix) for mode in MODES for corner, suffix in CORNERS]
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, database, *session) for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            name, code, log = future.result()
            if code:
                failed.append(name)
                print(f"timing {name}: session failed (exit {code}), last lines of {log}:")
                print("".join(open(log).readlines()[-10:]), end="")
            else:
                print(f"timing {name}: done")
    if failed:
        stop(f"timing sessions failed: {' '.join(sorted(failed))}")

    # SUMMARY
    rows = []
    problems = []
    for mode, _, suffix in sessions:
        name = f"{mode}_{suffix}"
        try:
            ours = read_figures(arguments.out / "timing" / f"{name}.figures")
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        theirs = {}
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{suffix}_ns"
            if not isinstance(signoff_figures.get(key), (int, float)):
                problems.append(f"{report_path} has no figure {key}")
                continue
            theirs[check] = float(signoff_figures[key])
        if len(theirs) < 2:
            continue
        notes = []
        if any(abs(ours[f"{check}_wns_ns"] - theirs[check]) > TOLERANCE_NS for check in theirs):
            notes.append("differs from sign-off")
        if changed[mode]:
            notes.append("SDC changed since sign-off")
        rows.append((mode, suffix, ours["setup_wns_ns"], theirs["setup"], ours["setup_tns_ns"],
                     ours["hold_wns_ns"], theirs["hold"], ours["hold_tns_ns"], ", ".join(notes)))
    if problems:
        stop("; ".join(problems))

    lines = [
        f"database  {arguments.odb} (sha256 {odb_hash[:16]})",
        f"sign-off  {arguments.signoff} ({report.get('verdict', 'no verdict')}),"
        " whose export of the database, parasitics and libraries are read",
        "slacks in ns; WNS is the worst slack, TNS the sum of negative slacks",
        "",
        f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'sign-off':>10} {'setup TNS':>10}"
        f" {'hold WNS':>10} {'sign-off':>10} {'hold TNS':>10}  note",
    ]
    for mode, suffix, setup_wns, setup_signoff, setup_tns, hold_wns, hold_signoff, hold_tns, note in rows:
        lines.append(f"{mode:<8} {suffix:<6} {setup_wns:>10.4f} {setup_signoff:>10.4f} {setup_tns:>10.4f}"
                     f" {hold_wns:>10.4f} {hold_signoff:>10.4f} {hold_tns:>10.4f}  {note}".rstrip())
    text = "\n".join(lines) + "\n"
    (arguments.out / "timing_summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
