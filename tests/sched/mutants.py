#!/usr/bin/env python3
# ============================================================================
# mutants.py : scheduler bench against planted pending, flush and cutoff faults
# ============================================================================
"""Build tb_sched against copies of the scheduler with one fault planted in
each, and require the named scenario to report errors. A mutant that no
longer applies, fails to build or passes makes the script fail."""
import argparse
import pathlib
import re
import subprocess
import sys

PORT = "rtl/sched/sched_port.v"
TOP = "rtl/sched/sched_top.v"
CUTOFF = "rtl/sched/sched_cutoff.v"

# name, file, text to replace, replacement, scenario that must show errors
MUTANTS = [
    ("advance_past_slice", PORT,
     "(maps_ahead != 3'd0) && !cp_valid;",
     "(maps_ahead != 3'd0);",
     "copy slice at a key switch"),
    ("slice_not_pending", PORT,
     "disp_hold || cp_valid;",
     "disp_hold;",
     "copy slice at a key switch"),
    ("flush_ignores_booking", PORT,
     "FL_BOOKWAIT: if (book_idle_q) fl_state <= FL_DRAIN;",
     "FL_BOOKWAIT: fl_state <= FL_DRAIN;",
     "leave around a booking start"),
    ("ack_any_session", PORT,
     "fa_valid && (fa_session == flush_session);",
     "fa_valid;",
     "lost FLUSH_ACK on port 2"),
    ("flush_retry_728us", TOP,
     "parameter FLUSH_RETRY = 16'd12600",
     "parameter FLUSH_RETRY = 16'hFFFF",
     "lost FLUSH_ACK on port 2"),
    ("frame_ahead_of_sync", TOP,
     ".port_next_frame    (cut_next_frame),",
     ".port_next_frame    (trk_next_frame),",
     "early SYNC on port 1"),
    ("epochs_kept_at_stop", CUTOFF,
     "                restart     <= 1'b1;\n                epoch_valid <= 4'b0000;\n",
     "                restart     <= 1'b1;\n",
     "stop with a marker in flight"),
    ("index_kept_at_scan_end", PORT,
     "            if (scan_done)\n                disp_index <= 9'd0;\n",
     "",
     "rescan, frame part dispatched"),
]

# A change that alters nothing, which the script must report as not caught.
SELFTEST = [
    ("no_change", PORT,
     "// a copy in the slice counts as pending",
     "// a copy held in the slice counts as pending",
     "copy slice at a key switch"),
]

REPORT = re.compile(r"^\[\d+\] (.+): packets \d+, .* errors (\d+)$")


def scenario_errors(log):
    """Errors added by each scenario, from the running totals of report()."""
    added = {}
    last = 0
    for line in log.splitlines():
        m = REPORT.match(line)
        if m:
            total = int(m.group(2))
            added[m.group(1)] = total - last
            last = total
    return added


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--build", default="build/sched/mutants")
    ap.add_argument("--jobs", default="2")
    ap.add_argument("--selftest", action="store_true",
                    help="plant a change that alters nothing, which must be reported")
    args = ap.parse_args()

    status = 0
    for name, path, old, new, scenario in (SELFTEST if args.selftest else MUTANTS):
        out = pathlib.Path(args.build) / name
        out.mkdir(parents=True, exist_ok=True)
        source = pathlib.Path(path).read_text()
        if source.count(old) != 1:
            print("FAIL  %s: text to replace found %d times" % (name, source.count(old)))
            status = 1
            continue
        planted = out / pathlib.Path(path).name
        planted.write_text(source.replace(old, new))
        others = sorted(str(p) for p in pathlib.Path("rtl/sched").glob("*.v") if str(p) != path)
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", args.jobs, "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "tb_sched",
             "-Mdir", str(out / "vobj")] + others +
            ["rtl/common/skid_buffer.v", str(planted), "tests/sched/tb_sched.sv"],
            capture_output=True, text=True)
        if build.returncode != 0:
            print("FAIL  %s: build failed" % name)
            print(build.stdout[-2000:], build.stderr[-2000:])
            status = 1
            continue
        try:
            run = subprocess.run([str(out / "vobj" / "Vtb_sched")], capture_output=True,
                                 text=True, timeout=600)
        except subprocess.TimeoutExpired:
            print("FAIL  %s: time-out" % name)
            status = 1
            continue
        (out / "tb.log").write_text(run.stdout)
        added = scenario_errors(run.stdout)
        if scenario not in added:
            print("FAIL  %s: no report of '%s'" % (name, scenario))
            status = 1
        elif added[scenario] == 0:
            print("FAIL  %s: '%s' passed with the fault planted" % (name, scenario))
            status = 1
        else:
            print("PASS  %s: '%s' adds %d errors" % (name, scenario, added[scenario]))
    return status


if __name__ == "__main__":
    sys.exit(main())
