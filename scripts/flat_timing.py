#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SESSIONS = (("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift"))
NUMBER = r"(-?\d+(?:\.\d+)?)"


def options():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), default="top")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--tile-netlist", default="build/flow/lkup_tile/final.v")
    parser.add_argument("--tile-spef", default="build/flow/lkup_tile/final.spef")
    parser.add_argument("--top-netlist", default="build/flow/lkup_top/final.v")
    parser.add_argument("--top-spef", default="build/flow/lkup_top/final.spef")
    parser.add_argument("--func-sdc", default="", help="functional constraints (default constraints/lkup_LEVEL_func.sdc)")
    parser.add_argument("--shift-sdc", default="", help="shift constraints (default constraints/lkup_LEVEL_shift.sdc)")
    parser.add_argument("--extra-sdc", default="")
    parser.add_argument("--timeout", type=float, default=3 * 3600, help="seconds for all sessions")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="time a copy of the level's spef without the parasitics of one loaded net, which must fail")
    arguments = parser.parse_args()
    if arguments.out is None:
        arguments.out = Path("build/flat_timing") / ("break" if arguments.broken else "") / arguments.level
    for mode in ("func", "shift"):
        if not getattr(arguments, f"{mode}_sdc"):
            setattr(arguments, f"{mode}_sdc", f"constraints/lkup_{arguments.level}_{mode}.sdc")
    # sta runs from the repository root, so the inputs are named in full; an empty name stays empty
    for name in ("tile_netlist", "tile_spef", "top_netlist", "top_spef", "func_sdc", "shift_sdc", "extra_sdc"):
        value = getattr(arguments, name)
        setattr(arguments, name, str(Path(value).absolute()) if value else "")
    return arguments


def break_spef(source, target):
    # the first net with an instance input among its connections loses its whole section
    if not source.is_file():
        sys.exit(f"flat timing break: missing {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    names = {}
    dropped = None
    section = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if section:
                section.append(line)
                if line.startswith("*END"):
                    if dropped is None and re.search(r"^\*I \S+ I\b", "".join(section), re.M):
                        dropped = section[0].split()[1]
                    else:
                        writer.writelines(section)
                    section = []
            elif line.startswith("*D_NET") and dropped is None:
                section = [line]
            else:
                mapping = re.match(r"(\*\d+) (\S+)$", line)
                if mapping and dropped is None:
                    names[mapping[1]] = mapping[2]
                writer.write(line)
    if dropped is None:
        sys.exit(f"flat timing break: no net with a load in {source}")
    return names.get(dropped, dropped)


def start(arguments, corner, mode):
    session_dir = arguments.out / f"{corner.lower()}_{mode}"
    session_dir.mkdir(parents=True, exist_ok=True)
    for stale in session_dir.glob("*.rpt"):
        stale.unlink()
    environment = dict(os.environ, FLAT_LEVEL=arguments.level, FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_DIR=str(session_dir.absolute()), FLAT_EXTRA_SDC=arguments.extra_sdc,
                       FLAT_SDC=getattr(arguments, f"{mode}_sdc"),
                       TILE_NETLIST=arguments.tile_netlist, TILE_SPEF=arguments.tile_spef,
                       TOP_NETLIST=arguments.top_netlist, TOP_SPEF=arguments.top_spef)
    log = open(session_dir / "sta.log", "w")
    process = subprocess.Popen(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                               cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
    return session_dir, log, process


def one_figure(text, pattern, title, faults):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        faults.append(f"{title}: {len(found)} lines found, expected one")
        return None
    return float(found[0])


def read_report(path, faults):
    if not path.is_file():
        faults.append(f"no {path.name}")
        return None
    return path.read_text()


def judge(session_dir, corner, return_code):
    faults = []
    if return_code is None:
        faults.append("timed out")
    elif return_code != 0:
        faults.append(f"sta ended with code {return_code}")
    log = read_report(session_dir / "sta.log", faults) or ""

    # every message of the tool is a fault: a name that matched nothing, a spef line for another netlist,
    # an unclocked register or an unconstrained endpoint
    messages = [line.strip() for line in log.splitlines() if re.match(r"(Error|Warning)\b", line)]
    if messages:
        faults.append(f"{len(messages)} tool messages, first: {messages[0]}")

    # slack and tns
    figures = {}
    checks = [("hold", "min")]
    if corner == "SS":
        checks.insert(0, ("setup", "max"))
    for check, side in checks:
        figures[f"{check}_wns"] = one_figure(log, rf"^worst slack {side} {NUMBER}$", f"{check} worst slack", faults)
        figures[f"{check}_tns"] = one_figure(log, rf"^tns {side} {NUMBER}$", f"{check} tns", faults)
        if figures[f"{check}_wns"] is not None and figures[f"{check}_wns"] < 0:
            faults.append(f"{check} slack {figures[f'{check}_wns']:.1f} ps")
        if figures[f"{check}_tns"] is not None and figures[f"{check}_tns"] < 0:
            faults.append(f"{check} tns {figures[f'{check}_tns']:.1f} ps")
        paths = read_report(session_dir / f"{check}.rpt", faults)
        if paths is not None and not (re.search(rf"^Path Type: {side}$", paths, re.M)
                                      and re.search(r"slack \((MET|VIOLATED)\)$", paths, re.M)):
            faults.append(f"{check}.rpt holds no {side} path")

    # annotation: every driver that has a net carries its extracted network
    annotation = read_report(session_dir / "unannotated.rpt", faults) or ""
    unannotated = one_figure(annotation, rf"^Found {NUMBER} unannotated drivers?\.$", "unannotated drivers", faults)
    partial = one_figure(annotation, rf"^Found {NUMBER} partially unannotated drivers?\.$", "partially unannotated drivers", faults)
    open_outputs = set((read_report(session_dir / "open_outputs.rpt", faults) or "").split())
    no_load = (read_report(session_dir / "no_load.rpt", faults) or "").split()
    figures["open"] = len(open_outputs)
    figures["no_load"] = no_load
    figures["unannotated"] = None
    if unannotated is not None and partial is not None:
        block = annotation.split("partially unannotated")[0]
        listed = set(re.findall(r"^ (\S+)$", block, re.M))
        if len(listed) != unannotated:
            faults.append(f"unannotated.rpt lists {len(listed)} drivers against a count of {unannotated:.0f}")
        missing = sorted(listed - open_outputs - set(no_load))
        figures["unannotated"] = len(missing) + int(partial)
        if missing:
            faults.append(f"{len(missing)} drivers without parasitics, first {missing[0]}")
        if partial:
            faults.append(f"{partial:.0f} drivers with partial parasitics")
    return figures, faults


def summary(level, corner, mode, figures, faults):
    def show(key):
        value = figures.get(key)
        return "?" if value is None else f"{value:.1f}"

    setup = f"setup {show('setup_wns')} ps tns {show('setup_tns')}" if corner == "SS" else "setup -"
    annotation = "?" if figures.get("unannotated") is None else f"{figures['unannotated']}"
    verdict = "FAIL" if faults else "pass"
    return (f"flat timing {level} {corner} {mode}: {setup}, hold {show('hold_wns')} ps tns {show('hold_tns')},"
            f" unannotated {annotation} ({figures.get('open', 0)} open outputs,"
            f" {len(figures.get('no_load', []))} drivers without load): {verdict}")


def main():
    arguments = options()
    if arguments.broken:
        level_spef = f"{arguments.level}_spef"
        copy = arguments.out / "broken.spef"
        net = break_spef(Path(getattr(arguments, level_spef)), copy)
        setattr(arguments, level_spef, str(copy.absolute()))
        print(f"flat timing break: net {net} has no parasitics in {copy}")
    sessions = [(corner, mode, *start(arguments, corner, mode)) for corner, mode in SESSIONS]
    deadline = time.monotonic() + arguments.timeout
    failed = 0
    for corner, mode, session_dir, log, process in sessions:
        try:
            return_code = process.wait(timeout=max(1.0, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return_code = None
        log.close()
        figures, faults = judge(session_dir, corner, return_code)
        print(summary(arguments.level, corner, mode, figures, faults))
        if figures.get("no_load"):
            print(f"    no load: {' '.join(figures['no_load'])}")
        for fault in faults:
            print(f"    {fault}")
        failed += bool(faults)
    print(f"flat timing {arguments.level}: {len(SESSIONS) - failed} of {len(SESSIONS)} sessions pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
