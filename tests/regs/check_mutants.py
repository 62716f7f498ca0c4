#!/usr/bin/env python3
# ============================================================================
# check_mutants.py : register testbench against planted faults
# ============================================================================
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
UNITS = ("regs_top.v", "regs_qspi.v", "regs_counters.v", "regs_flash.v", "regs_mdio.v")
MODELS = ("tests/regs/tb_regs.sv", "tests/regs/regs_flash_model.sv", "tests/regs/regs_phy_model.sv",
          "rtl/uplink/uplink_tx.v", "rtl/common/toggle_handshake.v", "rtl/common/reset_sync.v")

# Each fault names its file, the text it replaces and a check that must fail.
FAULTS = [
    ("swapped fault sources", "regs_top.v",
     "fault_set[REG_GLOBAL_FAULT_STATUS_KS_ERROR_LSB +: 4]      <= framer_ks_error;",
     "fault_set[REG_GLOBAL_FAULT_STATUS_KS_ERROR_LSB +: 4]      <= keys_check_error;",
     "fault cause set alone"),
    ("clear wins over a new event", "regs_top.v",
     "req_wdata[21:0] : 22'd0)) | fault_set;",
     "req_wdata[21:0] : 22'd0)) | (fault_set & ~((write_cycle && `REGS_AT(REG_GLOBAL_FAULT_STATUS)) ?"
     " req_wdata[21:0] : 22'd0));",
     "event in the cycle of its W1C keeps the bit"),
    ("held level taken as an event", "regs_top.v",
     "<= sched_list_overflow & ~list_overflow_last;",
     "<= sched_list_overflow;",
     "fault cause cleared, a held level not taken again"),
    ("faults left off the interrupt", "regs_top.v",
     "cpu_irq_n  <= ~(|(irq_status & irq_enable) || |(fault_status & fault_enable));",
     "cpu_irq_n  <= ~|(irq_status & irq_enable);",
     "fault cause enabled onto cpu_irq_n"),
    ("one skew event for all ports", "regs_top.v",
     "req_wdata[3:0] : 4'd0)) | sched_skew_event;",
     "req_wdata[3:0] : 4'd0)) | {4{|sched_skew_event}};",
     "SKEW_ALARM of ports 0, 2 and 3 with LAST"),
    ("MAC status on the wrong port", "regs_top.v",
     "link_underrun[i], link_mac_status[8*i +: 8],",
     "link_underrun[i], link_mac_status[8*(3-i) +: 8],",
     "LINK STATUS with MAC_STATUS"),
    ("running count one bit short", "regs_counters.v",
     "wire [RUN_W-1:0] change = now - last;",
     "wire [RUN_W-1:0] change = {1'b0, now[RUN_W-2:0] - last[RUN_W-2:0]};",
     "counter value at full rate"),
    ("read nibble launched from the falling edge", "regs_qspi.v",
     "assign qspi_io_out = read_word[31:28];",
     "reg [3:0] late_nibble;\n    always @(negedge qspi_sck) late_nibble <= read_word[31:28];\n"
     "    assign qspi_io_out = late_nibble;",
     "read nibble of clock"),
    ("data lines read from the pins at the falling edge", "regs_qspi.v",
     "always @(posedge qspi_sck)\n        io_sampled <= qspi_io_in;",
     "always @(*)\n        io_sampled = qspi_io_in;",
     "data lines not driven after rising edge 18"),
    ("copy read before its word is written", "regs_top.v",
     "assign copy_read = |(copy_hit & copy_written);",
     "assign copy_read = |copy_hit;",
     "configuration register at its reset value"),
    ("FANOUT_LIMIT copy one bit too wide", "regs_top.v",
     "{4{32'h0000_00FF}},",
     "{4{32'h0000_01FF}},",
     "configuration register holds its own bits"),
    ("mailbox written at the count after the write", "regs_top.v",
     "uplink_mb_address[9*i +: 9] <= mailbox_words[i];",
     "uplink_mb_address[9*i +: 9] <= mailbox_words[i] + 9'd1;",
     "mailbox frame carries the sixteen written words in order"),
]


def run(rtl, work, name):
    vvp = work / f"{name}.vvp"
    log = work / f"{name}.log"
    build = subprocess.run(
        ["iverilog", "-g2012", "-Wno-timescale", f"-I{ROOT / 'rtl/include'}", "-s", "tb_regs", "-o", str(vvp)]
        + [str(ROOT / model) for model in MODELS]
        + [str(rtl / unit) for unit in UNITS] + [str(ROOT / "rtl/common/cdc_sync.v")],
        capture_output=True, text=True)
    if build.returncode != 0:
        return None, build.stderr
    try:
        result = subprocess.run(["vvp", "-n", str(vvp)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    log.write_text(result.stdout)
    return result.stdout, ""


def plant(rtl, work, number):
    title, unit, old, new, expect = FAULTS[number]
    copy = work / f"fault{number}"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir()
    for name in UNITS:
        shutil.copy(rtl / name, copy / name)
    text = (copy / unit).read_text()
    if text.count(old) != 1:
        return None, f"fault '{title}' finds its line {text.count(old)} times"
    (copy / unit).write_text(text.replace(old, new))
    log, error = run(copy, work, f"fault{number}")
    if log is None:
        return None, f"fault '{title}': {error.strip()}"
    return "regs-tb: FAIL" in log and "ERROR" in log and f": {expect}" in log, ""


def main():
    parser = argparse.ArgumentParser(description="Plant faults in the register port and run its testbench.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl/regs"), help="folder of the register port sources")
    parser.add_argument("--work", default=str(ROOT / "build/regs/mutants"))
    parser.add_argument("--jobs", type=int, default=1, help="testbench runs at a time")
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    clean, error = run(rtl, work, "clean")
    if clean is None or "regs-tb: PASS" not in clean:
        print(f"check_mutants: cannot run: the unchanged testbench does not pass {error}".rstrip())
        return 2

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda number: plant(rtl, work, number), range(len(FAULTS))))

    missed = 0
    for (title, *_), (caught, error) in zip(FAULTS, results):
        if caught is None:
            print(f"check_mutants: cannot run: {error}")
            return 2
        missed += not caught
        print(f"{'caught' if caught else 'MISSED':<8} {title}")
    print(f"check_mutants: {len(FAULTS) - missed} of {len(FAULTS)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
