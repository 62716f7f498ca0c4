# defects-1 : the mailbox, cutoff, resync, key arm and code-error cases before and after their mends

Each top-level case added for these defects fails on the RTL before its
mend and passes after it. The failing runs are those reported by the
commits that added the cases, on the RTL named in the table, with the
testbench of that commit. The passing runs are those reported by the same
commits, and one
run of all 22 CI cases on the merged tree (commit 9f7278c, Verilator
5.046, `make tb-build TB_JOBS=4`, then `tb/top_cases.py run --jobs 4` with
TB_CI_CASES of mk/tb.mk). That run passed all 22 in 3 min 5 s on four jobs,
with a load of 10 to 13 on 15 cores. Times are wall-clock seconds of one
simulation on the shared machine, and other runs of the same cases gave 5,
25, 37 and 46 s for mailbox_words, return_code_errors, early_sync_cutoff
and resync_all_cutoff.

## Top-level cases

The results are listed below.

| Case | Failing RTL | Time | Result before the mend | Passing RTL | Result after the mend | On 9f7278c |
|------|-------------|------|------------------------|-------------|-----------------------|------------|
| mailbox_words | 37c5b7b | 6 s | Each frame opens with 00000000 and lacks the last word | 9f7278c | 64 bytes as written on both uplinks | Passes, 5 s |
| return_code_errors | 37c5b7b | 24 s | CODE_ERRORS reads 0, PORT2_CODE_ERRORS rose by 0 | 9f7278c | CODE_ERRORS 6, PORT2_CODE_ERRORS rose by 6 | Passes, 28 s |
| resync_running | 37c5b7b | n/r | FLUSH sessions [2], expected [2, 3, 4] | dfb1655 | Passes in 29 s | Passes, 32 s |
| arm_after_disable | 37c5b7b | n/r | ARM refused (arm_result 00000030), key index 1 where 2 is due | dfb1655 | Passes in 33 s | Passes, 37 s |
| early_sync_cutoff | 37c5b7b | 40 s | Maps of the next frame end 3.1 and 8.0 us before their cutoff, 5 packets a frame late, 21 errors | db2e9c0 | Closest map 0.65 us after its cutoff | Passes, 36 s |
| resync_all_cutoff | 37c5b7b | 47 s | Port 0 joins at a frame whose boundary has passed, every later map about 5 us late, 66 errors | db2e9c0 | Timer stop 11 to 244 ns after the cutoff in every trial, maps on time | Passes, 46 s |
| link_reset_wait_ack | 7d16e3f | 29 s | Port 0 sends FLUSH 3 only at its retry, 136.3 us after the release, first books at k + 11 | b286eb5 | Books again at k + 4 or k + 5 | Passes, 32 s |
| link_reset_acquiring | 7d16e3f | 29 s | Port 3 sends a map as its first message after the release and no FLUSH | b286eb5 | Books again at k + 4 or k + 5 | Passes, 34 s |
| stale_flush_ack | 7d16e3f | 39 s | SESSION reads 0x103 (ACKED set) and SYNC_STATE ACQUIRING in all 37 reads before FLUSH_ACK 3 | b286eb5 | Passes | Passes, 35 s, first booked frame k + 4 |

n/r: the failing time of the two resync cases is not recorded apart. The
commit that added them gives 29 to 39 s for each.

Lines from the failing runs:

```
uplink 0 mailbox frame 0 at 58.957 us: 64 bytes after the SFD, 64 written;
first difference at byte 0, word 0 sent as 00000000, written as 84a96a4d;
the frame is one word late, it opens with an unwritten word and lacks the last
port 2: CODE_ERRORS reads 0 after 3 invalid symbols, 1 K28.5 of the wrong
disparity and 2 bad CRCs, expected 5 to 6
FAIL port 2: FLUSH sessions [2] after the first RESYNC, expected [2, 3, 4]
(state_2 poll saw SYNC_STATE 0x00070804 at 284.0 us)
FAIL testbench: register 0607 (arm_result) read 00000030, expected 00000000
FAIL PORT1_ARM_REFUSALS reads 1 after the ARM of a flushed port
map 305420036 of port 0 ended at 386.093 us, 7.95 us before its cutoff was due at 394.045 us
packet 50 fits and its epoch names frame 305420036, but it left in 305420037
mac 0: map 305420029 arrived 5003 ns after its boundary
```

And from the passing run on 9f7278c:

```
mailbox_words: note uplink 0 mailbox frame 0 at 58.957 us: 64 bytes as written, FCS good
return_code_errors: note port 2: CODE_ERRORS 6, PORT2_CODE_ERRORS rose by 6, 5 to 6 expected
stale_flush_ack: note port 1: FLUSH 3 at 277.031 us, FLUSH_ACK 2 at 276.419 us and 3 at 300.623 us, 37 reads between them, states [3]
tb: 22 passed, 0 failed
```

The first stale_flush_ack, with a 40 us turnaround, passed on 7d16e3f as
well, because link_rx had already dropped the old answer. A probe of
link_port (event reads, FLUSH handshake and ack_valid, not kept in the
tree) showed that the unmended status takes a stale answer only when the
event is read in the cycle in which the next FLUSH is taken. A sweep of the
RESYNC offset from 2.008 to 2.022 us hit that cycle from 2.008 to 2.018 us,
and the case uses 2.012 us with a 23.566898 us turnaround, the middle of
that window. On b286eb5 the probe showed the same cycle hit.

## Checks seen to fail on planted inputs

- mailbox_words: a copy of a correct frame log with one bit flipped, with a
  wrong FCS and with a wrong preamble byte.
- return_code_errors: a copy of a run with CREDITS reading 476.
- resync_running and arm_after_disable: copies of the passing runs with the
  last FLUSH_ACK moved after the first map, and with the copies after the
  enable removed.
- resync_all_cutoff: with RESYNC offsets of 2.35 and 2.5 us the timer
  stopped before the cutoff, and the checker gave "no trial fired a cutoff
  with one port in sync ..., so the case tested nothing" and no other error.
- stale_flush_ack: a copy of a passing run with one SESSION read between the
  answers set to ACKED, and with the SYNC_STATE reads of 290 to 300 us set
  to ACQUIRING.

## Unit cases

The unit cases of the same defects are listed below, from the commits that
added and mended them.

| Bench | Before the mend | After the mend |
|-------|-----------------|----------------|
| tb_regs mailbox case | 519 checks, 4 errors (byte 0 sent 0xxx, written 0x10) | 3e5f51a: 519 checks, 0 errors |
| tb_link code_errors, idle_fault, code_errors_recovering | 8 errors | ff7d5c3: PASS, 6 code errors counted in code_errors |
| tb_sched cutoff_bad_sync, cutoff_stop_marker | 23 errors, cutoff 690 cycles ahead of its lead | db2e9c0: PASS, worst map margin 1,155 cycles |
| tb_sched RESYNC cases | No FLUSH after a RESYNC while waiting for FLUSH_ACK, or while acquiring sync | c34acb2: FLUSH with the next session 21 to 26 cycles after the second RESYNC |
| tb_sched nf_sweep | Newest frame still valid after the port flushed | 84ce97d: newest_valid low in every case |
| tb_gear_start | 31 passed, 12 failed on 37c5b7b | bcbee82 in a scratch copy: 43 passed, 0 failed |

The fallback image's crossing check without the pair bounds failed
golden-image with "pair limits: no crossing qspi_sck -> clk_core bounded at
6.0 ns". With them its two QSPI crossings took 2.083 and 1.200 of 6.0 ns,
and its pin budget met 9 of 9 checks.

## Not checked

- stale_flush_ack is tuned to one core cycle, which cannot be seen at the
  pins, so a change in the timing of the restart can make it pass without
  trying a stale answer.
- A SYNC with a wrong frame number has a unit case only (cutoff_bad_sync).
- Only SYNC advances of 3 us and 6 us are run at the top level.
- A RESYNC in ALIGNING or FLUSHING is not tried at the top level. The unit
  bench covers two RESYNCs before the FLUSH is taken.
- An ARM against a request that booking still holds when the port leaves is
  not tried at the top level. The unit sweep leaves 6 to 12 cycles after a
  booking start.
- No simulation shows the 2 UI gearing phase, because the primitive models
  have none. The unit bench checks the order of the releases and that the
  side then runs.
- The primary image's pin budget was not rerun after the change to
  scripts/io_budget.py, because no routed primary SDF was in the build.
- The passing runs of mailbox_words and return_code_errors are only those
  of 9f7278c. The top-level cases were not run on the mend commits
  themselves.
