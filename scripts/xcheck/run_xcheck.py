#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "scripts" / "xcheck" / "lkup_xcheck_tb.sv"
COMPILE_SECONDS = 300
RUN_SECONDS = 120


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def read_platform(relative):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7" / "verilog" / relative
    if not path.is_file():
        fail(f"missing {path}")
    return path, path.read_text()


# memory models
# the platform model ORs new data into the old word, so the write is made a plain store.
# its specify block has an edge path that icarus rejects and holds no delays, so it is dropped

def write_fakeram(name, out_dir):
    path, text = read_platform(f"{name}.v")
    store = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(store) != 1:
        fail(f"{path}: expected one OR-write, found {text.count(store)}")
    text = text.replace(store, "mem[addr_in] <= wd_in;")
    text, blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    if blocks != 1:
        fail(f"{path}: expected one specify block, found {blocks}")
    target = out_dir / f"{name}.v"
    target.write_text(text)
    return target


# clock gate cell
# the library file has cells whose specify blocks icarus rejects, so only the cell and its latch are taken

def write_clock_gate(out_dir):
    path, text = read_platform("stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    timescale = re.search(r"^`timescale.*$", text, flags=re.M)
    latch = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, flags=re.S | re.M)
    cell = re.search(r"^module ICGx1_ASAP7_75t_R \(.*?^endmodule", text, flags=re.S | re.M)
    if not (timescale and latch and cell):
        fail(f"{path}: ICGx1_ASAP7_75t_R or altos_latch not found")
    target = out_dir / "ICGx1_ASAP7_75t_R.v"
    target.write_text("\n".join([timescale.group(0), latch.group(0), cell.group(0), ""]))
    return target


# rewrites for icarus 13, same meaning as written
# a loop with its own genvar loses the genvar in output port connections once an input
# connection uses it in a condition, so a genvar used by one loop only is declared ahead of it.
# a whole unpacked array cannot be assigned, so the copy is made element by element

def declare_genvars(text, name, notes):
    loops = re.findall(r"for \(genvar (\w+) = ", text)

    def hoist(match):
        indent, genvar = match.groups()
        if loops.count(genvar) != 1:
            return match.group(0)
        line = text.count("\n", 0, match.start()) + 1
        notes.append(f"{name}:{line}: genvar {genvar} declared ahead of its loop")
        return f"{indent}genvar {genvar};\n{indent}for ({genvar} = "

    return re.sub(r"^([ \t]*)for \(genvar (\w+) = ", hoist, text, flags=re.M)


def copy_arrays(text, name, notes):
    sizes = dict(re.findall(r"^\s*logic\s*(?:\[[^\]]+\]\s*)?(\w+)\s*\[(\d+)\]\s*;", text, flags=re.M))

    def expand(match):
        indent, target, operator, source = match.groups()
        if target not in sizes or sizes[target] != sizes.get(source):
            return match.group(0)
        line = text.count("\n", 0, match.start()) + 1
        notes.append(f"{name}:{line}: {target} {operator} {source} copied element by element")
        return (f"{indent}for (int element = 0; element < {sizes[target]}; element++) "
                f"{target}[element] {operator} {source}[element];")

    return re.sub(r"^([ \t]*)(\w+) (<?=) (\w+);[ \t]*$", expand, text, flags=re.M)


# removes the reset of pslverr to show that the check fails

def break_reset(text, name):
    reset = ("    if (!apb_rst_n_q) begin\n"
             "      in_transfer_q <= 1'b0;\n"
             "      pready_q <= 1'b0;\n"
             "      pslverr_q <= 1'b0;\n")
    if text.count(reset) != 1:
        fail(f"{name}: the reset of pslverr_q was not found once")
    return text.replace(reset, reset.replace("      pslverr_q <= 1'b0;\n", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="remove the reset of pslverr in the copy, which must make the check fail")
    options = parser.parse_args()

    out_dir = ROOT / "build" / "xcheck" / ("break" if options.broken else "run")
    rtl_dir = out_dir / "rtl"
    rtl_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # design files
    design = json.loads((ROOT / "design.json").read_text())
    if not design.get("files"):
        fail("design.json lists no files")
    if not BENCH.is_file():
        fail(f"missing {BENCH}")
    # the bench goes first, so that its timescale also covers the rtl, which has none
    notes = []
    sources = [BENCH]
    for name in design["files"]:
        path = ROOT / name
        if not path.is_file():
            fail(f"missing {name}")
        text = path.read_text()
        text = copy_arrays(text, name, notes)
        text = declare_genvars(text, name, notes)
        if options.broken and path.name == "lkup_apb.sv":
            text = break_reset(text, name)
            notes.append(f"{name}: reset of pslverr_q removed")
        target = rtl_dir / path.name
        target.write_text(text)
        sources.append(target)
    (out_dir / "rewrites.log").write_text("".join(f"{note}\n" for note in notes))
    print(f"xcheck: {len(notes)} rewrites of the rtl copy for icarus, listed in {out_dir / 'rewrites.log'}")

    sources.append(write_fakeram("fakeram_256x128", out_dir))
    sources.append(write_fakeram("fakeram_256x64", out_dir))
    sources.append(write_clock_gate(out_dir))

    # compile
    image = out_dir / "lkup_xcheck_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "lkup_xcheck_tb", "-o", str(image)] + [str(source) for source in sources]
    log = out_dir / "compile.log"
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except FileNotFoundError:
        fail("iverilog not found")
    except subprocess.TimeoutExpired:
        fail(f"iverilog ran past {COMPILE_SECONDS} s")
    log.write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        print(compiled.stdout + compiled.stderr)
        fail(f"iverilog exit {compiled.returncode}, log in {log}")
    messages = len((compiled.stdout + compiled.stderr).splitlines())
    print(f"xcheck: compiled with {messages} lines of icarus messages, log in {log}")

    # simulate
    log = out_dir / "sim.log"
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {RUN_SECONDS} s")
    output = simulated.stdout + simulated.stderr
    log.write_text(output)
    print(output, end="")
    elapsed = time.monotonic() - started
    passed = re.search(r"^XCHECK PASS", output, flags=re.M)
    failed = re.search(r"XCHECK FAIL|^ERROR:|^FATAL:", output, flags=re.M)
    if simulated.returncode != 0 or failed or not passed:
        fail(f"vvp exit {simulated.returncode} after {elapsed:.1f} s, log in {log}")
    print(f"xcheck: passed in {elapsed:.1f} s")


if __name__ == "__main__":
    main()
