# defects-2 : the restarted flush scan before and after its mend

## Cause and fix

A RESYNC written while a port waits for FLUSH_ACK, or a reset of its link
side at that moment, sends the port from FL_ACK back to FL_QUIESCE, and the
flush runs FL_DRAIN and FL_SCAN a second time. The first scan cleared every
region's fill count when it ended but left `disp_index` at the dispatch
position it had reached. The second scan started the dispatch region at that
index against a fill count of 0, stepped the 9-bit scan index round through
511 and read the region's stale entries again, releasing the slots of
entries marked first a second time. The buffer manager found their counts
at zero, raised ev_ref_error (FAULT_STATUS 0x00200000) and left each count
at 7, so the slot's next packet would be freed one release early. A restart
from FL_JOIN starts with the index at 0 and did not show the fault.

Commit 9a93498 clears `disp_index` in the cycle in which the scan ends,
together with the fill counts, so a restarted scan finds every region empty
at index 0 and releases nothing. The framer, which also releases at each
flush, moves its done pointer to its write pointer and releases from its
release pointer up to it, so a second flush releases only the packets taken
since the first. The fallback image has no scheduler.

## Unit testbench

Two scenarios were added to sched-test on port 2: the dispatch frame held
by credits at index 5 of 7, and a frame fully dispatched at index 4 of 4
with its map still due. In each, RESYNC starts a flush, the MAC answers
after 2,700 cycles and a second RESYNC comes 203 cycles after the FLUSH.
The bench checks that no port releases a slot twice, that a restarted scan
releases nothing already released, that the first scan starts part way
through the frame, and that the port rejoins with the next session. Run on
a scratch copy of the RTL before the mend and on commit 73c5431:

```
before: [538917] port 2 first scan from dispatch index 5 of 7, 2 release(s), FLUSH session 7, ...
        second scan from index 5, 15 release(s), FLUSH session 8 2069 cycles after the second RESYNC
before: SCHED TB FAIL: 72 errors
after:  [536870] port 2 first scan from dispatch index 5 of 7, 2 release(s), FLUSH session 7, ...
        second scan from index 0, 0 release(s), FLUSH session 8 22 cycles after the second RESYNC
after:  [570589] drain: packets 297, copies 2573, maps 312/269/296/246, errors 0
after:  SCHED TB PASS
```

The bench now ends at cycle 570,589 of its 600,000 limit. `make
sched-mutants` catches all eight mutants, the new one (the index kept at the
end of the scan) with 30 errors in the first new scenario, and
`make sched-mutants-selftest` still reports its comment-only change as not
caught.

## Top-level cases

The top-level testbench gained a slot ledger (tb/README.rst, section 3),
which follows every take, set, release, abort and return to the pool of the
buffer manager and fails on a release without a reference, a slot freed
twice or with references left, any ev_ref_error, and a slot not back in the
pool at the end. resync_rescan sends a packet every 3 us in frames of
20 us to one group with a member on every port, writes RESYNC to port 2 when
its dispatch region is fully sent, and writes it again as soon as
SYNC_STATE reads WAIT_FLUSH_ACK, before the MAC answers after 30 us.
link_reset_rescan resets link_r for 3 us in place of the second RESYNC.
Both fail unless the first scan ends at a nonzero index and the second
starts on the same emptied region, and both require FAULT_STATUS to read 0.
The ledger was also turned on in the four existing restart cases.

The runs below were made with the testbench of commit 73c5431, against a
scratch copy of the RTL before the mend and against the RTL of that commit
(`tb/top_cases.py run --jobs 6` and `make tb-ci`).

| Case                 | Before the mend                                       | After the mend |
|----------------------|-------------------------------------------------------|----------------|
| resync_rescan        | Fails, 6 errors: slots 21 and 22 released again, REF_ERROR | Passes   |
| link_reset_rescan    | Fails, 6 errors: slots 21 and 22 released again, REF_ERROR | Passes   |
| resync_running       | Fails, 2 errors: slot 2 released again                | Passes         |
| link_reset_wait_ack  | Fails, 2 errors: slot 2 released again                | Passes         |
| stale_flush_ack      | Fails, 3 errors: slot 2 released again, window missed | Passes         |
| link_reset_acquiring | Passes (restart from FL_JOIN, index already 0)        | Passes         |

```
resync_rescan: FAIL slot ledger: port 2 released slot 21 at 272.406 us with no reference outstanding:
  the slot had gone back to the pool at 256.872 us (taken at 255.483 us, set at 255.860 us with count 4, ...)
resync_rescan: FAIL FAULT_STATUS reads 00200000 at the end: REF_ERROR 0x1
resync_rescan: FAIL port 2: the restarted scan released 2 slots, the first slot 21 at 272.395 us from
  region 6 scan index 256, after the first scan had emptied every region
tb: 24 passed, 0 failed                                  (make tb-ci on 73c5431, 8 jobs)
```

Each of these cases simulates in 29 to 43 s, and both new cases are in
`make tb-ci`.

## stale_flush_ack retimed

stale_flush_ack had reached its window, the old FLUSH_ACK meeting the new
FLUSH in the cycle in which the link takes it, only because the restarted
scan wrapped its index for about 23 us. On the mended RTL the new FLUSH
left 0.45 us after the second RESYNC, the two answers came 1.47 us apart,
and the case failed with no register read between them. The second RESYNC
now waits 22.72 us after WAIT_FLUSH_ACK is read, which puts the old answer
back in the take cycle at 276.851 us, and the check now reads the take and
the answer at the link and fails unless they fall in the same cycle. With
the wait at 22.69 us it fails:

```
stale_flush_ack: FAIL port 1: FLUSH_ACK 2 reached the link at 276.851 us, 3 core cycles from the take
  of FLUSH 3 at 276.818 us, so the case missed the cycle in which the stale answer meets the new FLUSH
stale_flush_ack: note port 1: FLUSH_ACK 2 read by the link 0 cycles after it took FLUSH 3 at 276.851 us,
  session compare matched                                (22.72 us, passes)
```

The retimed case still finds the fault it was written for. Built on the
RTL of commit 7d16e3f, which answered SESSION and SYNC_STATE from a
FLUSH_ACK of any session, with only the scan mend added to its
sched_port.v, it meets its window and fails as it did in runs/defects-1.md:

```
stale_flush_ack: FAIL port 1: SESSION read 00000103 at 279.480 us, after FLUSH 3 and FLUSH_ACK 2 and before
  FLUSH_ACK 3, expected session 3 with ACKED clear (19 of 19 reads)
stale_flush_ack: FAIL port 1: SYNC_STATE read 4 at 280.060 us, before FLUSH_ACK 3 at 300.623 us (18 of 18 reads)
stale_flush_ack: note port 1: FLUSH_ACK 2 read by the link 0 cycles after it took FLUSH 3 at 276.851 us,
  session compare matched
```

On 7d16e3f without the scan mend it fails on the ledger, REF_ERROR and the
window, since the scan there still wraps.

## Not checked

The ledger's abort path is reached by none of the cases that run it. A
restart from FL_JOIN against a join that booking never answers, and a
RESYNC in FLUSHING or ALIGNING, still have no top-level case.
