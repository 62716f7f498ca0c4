#!/usr/bin/env python3
# ============================================================================
# mutants.py : list command benches against planted faults
# ============================================================================
"""Build a bench against a copy of the RTL with one fault planted, run the
named case, and require it to fail with the expected message. A fault whose
text is not found exactly once, a build that fails, a time-out or a pass
makes the script fail."""
import argparse
import pathlib
import subprocess
import sys

LISTS = ["rtl/lists/lists_top.v", "rtl/lists/lists_bank.v", "rtl/lists/lists_ram.v",
         "rtl/lists/lists_tdp.v"]
REGS = ["rtl/regs/regs_top.v", "rtl/regs/regs_qspi.v", "rtl/regs/regs_counters.v",
        "rtl/regs/regs_flash.v", "rtl/regs/regs_mdio.v", "rtl/common/cdc_sync.v"]

BENCHES = {
    "tb_lists": (LISTS, "tests/lists/tb_lists.sv", "LISTS TB FAIL"),
    "tb_lists_regs": (LISTS + REGS, "tests/lists/tb_lists_regs.sv", "LISTS REGS TB FAIL"),
}

# name, file, text, replacement, bench, plusargs, message the run must print
MUTANTS = [
    ("deleted_node_not_pooled", "rtl/lists/lists_bank.v",
     "free_head  <= e_x;", "free_head  <= free_head;",
     "tb_lists", ["+only=pool"], ": onu "),
    ("pool_count_not_raised", "rtl/lists/lists_bank.v",
     "pool_free  <= pool_free + 13'd1;", "pool_free  <= pool_free;",
     "tb_lists", ["+only=pool"], "status 3, expected 0"),
    ("store_takes_while_busy", "rtl/lists/lists_top.v",
     "assign cmd_ready = ready && (&bank_idle) && !bad_pending;",
     "assign cmd_ready = ready && !bad_pending;",
     "tb_lists", ["+only=pool"], "command taken before the result"),
    ("write_while_busy_accepted", "rtl/regs/regs_top.v",
     "if (lists_busy) begin\n                    lists_dropped <= 1'b1;",
     "if (1'b0) begin\n                    lists_dropped <= 1'b1;",
     "tb_lists_regs", [], "store took 2 commands"),
    ("dropped_not_flagged", "rtl/regs/regs_top.v",
     "lists_dropped <= 1'b1;", "lists_dropped <= 1'b0;",
     "tb_lists_regs", [], "expected BUSY, DROPPED"),
]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--build", default="build/lists/mutants")
    ap.add_argument("--jobs", default="2")
    args = ap.parse_args()

    status = 0
    for name, path, old, new, bench, plusargs, message in MUTANTS:
        out = pathlib.Path(args.build) / name
        out.mkdir(parents=True, exist_ok=True)
        source = pathlib.Path(path).read_text()
        if source.count(old) != 1:
            print("FAIL  %s: text to replace found %d times in %s" % (name, source.count(old), path))
            status = 1
            continue
        planted = out / pathlib.Path(path).name
        planted.write_text(source.replace(old, new))

        rtl, testbench, fail_line = BENCHES[bench]
        files = [str(planted) if f == path else f for f in rtl]
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", args.jobs, "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Irtl/include", "--top-module", bench, "-Mdir", str(out / "vobj")]
            + files + [testbench], capture_output=True, text=True)
        if build.returncode != 0:
            print("FAIL  %s: build failed" % name)
            print(build.stdout[-2000:], build.stderr[-2000:])
            status = 1
            continue
        try:
            run = subprocess.run([str(out / "vobj" / ("V" + bench)), "+seed=1"] + plusargs,
                                 capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            print("FAIL  %s: run timed out" % name)
            status = 1
            continue
        (out / "run.log").write_text(run.stdout)
        errors = [line for line in run.stdout.splitlines() if line.startswith("ERROR")]
        caught = fail_line in run.stdout and any(message in line for line in errors)
        if caught:
            print("ok    %s: %s" % (name, next(line for line in errors if message in line)))
        else:
            print("FAIL  %s: no error with '%s' (%d errors)" % (name, message, len(errors)))
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
