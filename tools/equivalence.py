#!/usr/bin/env python3
"""Equivalence of one level's netlist with its RTL, scan held off.

Writes the reference (gatesyn ref), a copy of the netlist without its scan
wiring, and the eqcheck job, runs eqcheck in FOLDER with the inputs in
FOLDER/in, and passes only on exit 0. Run from the repository root.

The copy of the netlist loses what the RTL leaves to the flow: the
scan_out ports become plain wires, and the scan inputs of the blocks named
by --box are tied to 0, as in the RTL. scan_en is held at 0, so the scan
muxes pass the functional data; scripts/check_scan.py checks the chains.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

# Findings of the reference after which an x of the RTL may take any value
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


class Failed(Exception):
    pass


def cell_libraries(platform):
    """Slow corner of every Vt, as tools/synth.tcl reads them."""
    files = []
    for vt in ("R", "L", "SL"):
        for group in ("AO_%sVT_SS_nldm_211120.lib.gz", "INVBUF_%sVT_SS_nldm_220122.lib.gz", "OA_%sVT_SS_nldm_211120.lib.gz",
                      "SEQ_%sVT_SS_nldm_220123.lib", "SIMPLE_%sVT_SS_nldm_211120.lib.gz"):
            files.append(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + group % vt))
    return files


def strip_scan(text, top, boxes):
    """The netlist without scan_out ports, and with the boxes' scan_in tied off."""
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise Failed("the netlist has no module %s" % top)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        raise Failed("the netlist's %s has no scan_out port" % top)
    ports.remove("scan_out")
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        raise Failed("the netlist declares no output scan_out")

    def tie(match):
        bits = match.group(1)
        width = bits.count(",") + 1 if bits.startswith("{") else 1
        return ".scan_in(%d'b0)" % width

    tied = {}
    for box in boxes:
        def instance(match):
            body, count = re.subn(r"\.scan_in\((\{[^}]*\}|[^()]*)\)", tie, match.group(0))
            tied[box] = tied.get(box, 0) + count
            return body
        text = re.sub(r"^\s*%s\s+(\\\S+|\w+)\s*\(.*?\);" % re.escape(box), instance, text, flags=re.S | re.M)
        if not tied.get(box):
            raise Failed("no scan_in pin of a %s in the netlist" % box)
    return text, tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--box", action="append", default=[], help="block whose scan inputs the RTL ties to 0")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hints", help="the stages folder of synthesis")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    gatesyn = shlex.split(os.environ.get("GATESYN", "gatesyn"))
    eqcheck = shlex.split(os.environ.get("EQCHECK", "eqcheck"))
    # eqcheck refuses a path through a symbolic link
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    start = time.time()
    try:
        libraries = cell_libraries(args.platform) + args.macro_lib
        for path in libraries + args.rtl + [args.netlist]:
            if not os.path.isfile(path):
                raise Failed("missing %s" % path)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(inputs)

        # Reference
        command = gatesyn + ["ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                             "--findings", os.path.join(inputs, "findings.txt"), "--remove-port", "scan_out"]
        for path in libraries:
            command += ["--lib", path]
        with open(os.path.join(folder, "ref.log"), "w") as log:
            if subprocess.run(command + args.rtl, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise Failed("the reference was not written, see %s/ref.log" % folder)
        with open(os.path.join(inputs, "findings.txt")) as handle:
            kinds = [line.split(None, 1)[0] for line in handle if line.strip()]
        if "stop" in kinds:
            raise Failed("the reference stopped, see %s/in/findings.txt" % folder)
        open_values = sorted({kind for kind in kinds if kind in OPEN_VALUES})

        # Netlist without its scan wiring
        with open(args.netlist) as handle:
            text, tied = strip_scan(handle.read(), args.top, args.box)
        with open(os.path.join(inputs, "net.v"), "w") as handle:
            handle.write(text)
        boxes = os.path.join(inputs, "ref.v.boxes")
        if not os.path.isfile(boxes):
            raise Failed("no %s" % boxes)

        # Hints, copied in beside the other inputs
        hints = []
        if args.hints:
            if not os.path.isfile(os.path.join(args.hints, "hints.lec")):
                raise Failed("no hints.lec in %s" % args.hints)
            shutil.copytree(args.hints, os.path.join(inputs, "stages"))
            hints = ["in/stages"]

        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/net.v', 'in/ref.v.boxes']",
            "verilog_design1_top: '%s'" % args.top,
            "verilog_design2_top: '%s'" % args.top,
            "liberty_files: [%s]" % ", ".join("'%s'" % os.path.realpath(path) for path in libraries),
            "mode: replace",
            "golden_x: %s" % ("dont_care" if open_values else "free"),
            "coarse_cells: true",
            "clock: [%s]" % ", ".join("'%s'" % clock for clock in args.clock),
            # Several clocks: no guard against pulses, crossings unchecked
            "control_rule: %s" % ("off" if len(args.clock) > 1 else "on"),
            "constants: {scan_en: 0}",
            "hints: [%s]" % ", ".join("'%s'" % hint for hint in hints),
            "budget_wall_s: %d" % args.wall,
            "threads: %d" % args.threads,
            "report_json: report.json",
            "log_file: eqcheck.log",
        ]
        with open(os.path.join(folder, "job.yaml"), "w") as handle:
            handle.write("\n".join(job) + "\n")
        print("%s: reference and job in %s; open values of the RTL: %s; scan_in tied to 0 on %s" % (
            args.top, folder, ", ".join(open_values) or "none",
            ", ".join("%d %s" % (count, box) for box, count in tied.items()) or "no block"))

        # Proof, with a margin over the tool's own budget
        with open(os.path.join(folder, "run.log"), "w") as log:
            process = subprocess.Popen(eqcheck + ["--config", "job.yaml"], cwd=folder, stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            try:
                code = process.wait(timeout=args.wall + 300)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise Failed("eqcheck ran past %d s" % (args.wall + 300))
        with open(os.path.join(folder, "run.log")) as handle:
            verdicts = [line.strip() for line in handle if "Verdict:" in line]
        verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict in run.log"
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                report = json.load(handle)
        except (OSError, ValueError):
            report = {}
        elapsed = time.time() - start
        why = "; " + report["why"] if report.get("why") else ""
        if code == 1:
            raise Failed("differs from its RTL (exit 1 after %.0f s): %s%s" % (elapsed, verdict, why))
        if code != 0 or report.get("verdict") != "EQUIVALENT":
            raise Failed("no proof (exit %d after %.0f s): %s%s" % (code, elapsed, verdict, why))
    except (Failed, OSError, subprocess.SubprocessError) as error:
        print("FAIL  %s: %s" % (args.top, error))
        return 1
    print("PASS  %s: %s" % (args.top, verdict))
    print("PASS  %s: equivalent to its RTL in %.0f s" % (args.top, elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
