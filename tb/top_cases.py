#!/usr/bin/env python3
# ============================================================================
# top_cases.py : review-row scenarios, their checks and the case runner
# ============================================================================
import functools
import json
import os
import subprocess
import sys
import time
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import tb_check  # noqa: E402
import tb_gen  # noqa: E402
import tb_run  # noqa: E402
from tb_gen import random_address  # noqa: E402

CORE_PS = 1e6 / 90.0
GUARD_PS = tb_check.GUARD_PS
# The MAC takes FLUSH_ACK as lost 125 us after a FLUSH (Specification, section 11).
ACK_TIMEOUT_PS = 125_000_000
# A port that loses sync must book again within eight frames (1 ms).
RESUME_FRAMES = 8
# Longest edit from the command taken to its result (Specification, section 3.5)
EDIT_CYCLES = 9268
FLUSH_GRACE_PS = 1_000_000


# ----------------------------------------------------------------------------
# Generator helpers
# ----------------------------------------------------------------------------

def finish_with_reads(case, reads, drain_frames=4, counters=True):
    """Close the case with extra register reads after the stock ones."""
    case.finish(drain_frames=drain_frames, counters=counters)
    assert case.script[-1] == "E"
    case.script.pop()
    for name, label, expect, mask in reads:
        case.read(name, label, expect, mask)
    case.script.append("E")


def counter_read(case, name, label):
    return (case.reg.counter(name), label, 0, 0)


def session_reads(case, sessions):
    """SESSION of every port with its FLUSH_ACK received."""
    mask = (1 << case.reg["REG_LINK_SESSION_ACKED_LSB"]) | 0xFF
    return [(f"REG_LINK_SESSION_{port}", f"session_{port}", 1 << case.reg["REG_LINK_SESSION_ACKED_LSB"] | session, mask)
            for port, session in enumerate(sessions)]


def flush_reads(case):
    return [counter_read(case, f"PORT{port}_FLUSHES", f"flushes_{port}") for port in range(4)]


def side_groups(case, ports):
    """Group 1 on every port, group 2 on the other ports only, group 3 on the given ports only."""
    case.add_group(1, 10, random_address(case.rng), [[0]] * 4)
    case.add_group(2, None, random_address(case.rng), [[] if port in ports else [1] for port in range(4)])
    case.add_group(3, 30, random_address(case.rng), [[2] if port in ports else [] for port in range(4)])


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def sc_lost_ack(case, desc):
    """A port loses sync late in a frame under traffic, and the MAC loses the FLUSH_ACK of its recovery."""
    port = desc.get("port", 1)
    loss = desc.get("loss_frame", 1)
    lost = desc.get("lost_acks", 1)
    side_groups(case, [port])
    load_members = desc.get("load_members", 8)
    case.add_group(4, 40, random_address(case.rng), [list(range(10, 10 + load_members)) if p == port else []
                                                     for p in range(4)])
    case.provision()
    case.start_traffic()

    # The burst of code errors starts about error_gap return symbols after
    # the SYNC of the loss frame, so that the loss falls late in that frame.
    # The MAC answers FLUSH after the turnaround that the specification
    # assumes.
    case.params[f"port{port}_error_frame"] = loss
    case.params[f"port{port}_error_count"] = 4
    case.params[f"port{port}_error_spacing"] = 4
    case.params[f"port{port}_error_gap"] = desc.get("error_gap", 20)
    case.params[f"port{port}_drop_acks"] = lost
    case.params["flush_ack_delay_ps"] = int(desc.get("ack_turnaround_us", 0) * 1e6)

    # Packets of every group in each frame, the last one about 2 us before
    # the cutoff, so the first frame open to the port after its rejoin gets
    # a copy. A burst of 64 B packets with several members on the port keeps
    # its lists full for the flush.
    frame_ns = case.frame_us * 1000
    burst = desc.get("load_packets", 15)
    plan = [[(0.05, 256, 0), (0.30, 1000, 1), (0.50, 64, 3, burst), (0.65, 64, 1)],
            [(0.15, 512, 2), (0.45, 128, 0), (0.75, 300, 0), (0.85, 64, 0)]]
    for rel in range(desc.get("frames", 14)):
        for uplink in range(2):
            for at, size, group_index, *count in plan[uplink]:
                case.at(uplink, rel, at * frame_ns)
                for _ in range(count[0] if count else 1):
                    case.packet(uplink, tb_gen.legal_size(case, size, group_index), group_index)

    case.checks.append({"kind": "resume", "port": port, "rel": loss})
    case.checks.append({"kind": "lost_ack", "port": port, "rel": loss, "lost": lost})
    case.checks.append({"kind": "undisturbed", "ports": [port]})
    case.checks.append({"kind": "flush_count"})
    case.exempt.append({"port": port, "from_rel": loss - 1, "to_rel": loss + RESUME_FRAMES})
    sessions = [1 + (1 + lost if p == port else 0) for p in range(4)]
    reads = session_reads(case, sessions) + flush_reads(case)
    reads.append(counter_read(case, f"PORT{port}_OUT_OF_SYNC", "out_of_sync"))
    reads.append(counter_read(case, f"PORT{port}_SYNC_LOSSES", "sync_losses"))
    finish_with_reads(case, reads)


def sc_lock_drop(case, desc):
    """PLL L or R loses lock under traffic, which resets that link side with its clocks stopped."""
    side = desc.get("side", "l")
    ports = [0, 1] if side == "l" else [2, 3]
    at_rel = desc.get("drop_frame", 2)
    side_groups(case, ports)
    case.provision()
    case.start_traffic()
    tb_gen.line_rate(case, desc.get("traffic_frames", 6), desc.get("share_unknown", 0.6), 64, 800)

    case.idle_until(at_rel, desc.get("drop_offset_us", 8) * 1000)
    case.script.append(f"Z pll_{side} {desc.get('drop_ns', 5000)}")

    case.checks.append({"kind": "lock_drop", "side": side, "ports": ports})
    case.checks.append({"kind": "undisturbed", "ports": ports})
    case.checks.append({"kind": "flush_count"})
    for port in ports:
        case.exempt.append({"port": port, "from_rel": at_rel - 1, "to_rel": at_rel + RESUME_FRAMES})
    sessions = [2 if port in ports else 1 for port in range(4)]
    finish_with_reads(case, session_reads(case, sessions) + flush_reads(case), drain_frames=10)


def sc_last_member(case, desc):
    """The last member of a group is deleted while packets of the group are between classifier and booking."""
    reg = case.reg
    trials = desc.get("trials", 8)
    every = desc.get("trial_frames", 3)
    size = desc.get("size", 1522)
    offsets = desc.get("commit_offsets_us", [round(0.2 + 0.4 * index, 2) for index in range(trials)])
    request_ns = desc.get("command_to_commit_ns", 600)
    timeout_ns = 20000 * 1000

    case.add_group(1, 10, random_address(case.rng), [[0]] * 4)
    first_group = 20
    for index in range(trials):
        port = index % 4
        onus = [[] for _ in range(4)]
        onus[port] = [60 + index]
        case.add_group(first_group + index, 100 + index, random_address(case.rng), onus)
    case.provision()
    case.read(case.reg.counter("INGRESS_NO_MEMBER"), "no_member_start", 0, 0)
    case.start_traffic()

    # Large packets of the trial group on both uplinks, each a store-and-
    # forward transfer of about 2 us between its classifier read and its
    # booking read. The delete commits an offset after the arrival of the
    # second packet of uplink 0, swept over the trials.
    frame_ns = case.frame_us * 1000
    trial_groups = []
    for index in range(trials):
        rel = 1 + every * index
        group_index = 1 + index
        group = first_group + index
        port = index % 4
        onu = 60 + index
        case.at(0, rel, 1000)
        idents = [case.packet(0, size, group_index) for _ in range(3)]
        case.at(1, rel, 7000)
        idents += [case.packet(1, size, group_index) for _ in range(2)]
        case.packet(1, 200, 0)
        # A packet of the trial group may be dropped, which the check counts.
        for ident in idents:
            case.packets[ident]["may_drop"] = True

        arrival_ns = 1000 + (size + 8) * 8 + (size + 8 + 12) * 8
        at_ns = rel * frame_ns + arrival_ns + offsets[index % len(offsets)] * 1000 - request_ns
        at_rel, at_offset = divmod(at_ns, frame_ns)
        label = f"delete_{index}"
        value = reg["REG_LISTS_COMMAND_OP_DELETE"] | port << 4 | onu << 8 | group << 16
        case.idle_until(int(at_rel), at_offset)
        case.script.append(f"WL {reg['REG_LISTS_COMMAND']:04x} {value:08x} {label}")
        case.script.append(f"PL {reg['REG_LISTS_STATUS']:04x} 0 1 {timeout_ns} {label}")
        case.read("REG_LISTS_STATUS", label, 0, 0xF2)
        case.edits.append({"label": label, "op": "DELETE", "group": group, "port": port, "onu": onu, "at_ns": at_ns})
        trial_groups.append({"group": group, "port": port, "onu": onu, "offset_us": offsets[index % len(offsets)]})

    case.checks.append({"kind": "last_member", "groups": trial_groups})
    case.expect_counters = {"INGRESS_SLOT_EXHAUSTED": 0}
    finish_with_reads(case, [counter_read(case, "INGRESS_NO_MEMBER", "no_member_end")])


def sc_edits_two_ports(case, desc):
    """Back-to-back member edits alternating between two ports under line-rate traffic."""
    reg = case.reg
    ports = desc.get("ports", [0, 2])
    members = desc.get("members", 16)
    bursts = desc.get("bursts", [[0, 20], [1, 50], [1, 100], [2, 30]])
    per_burst = desc.get("edits_per_burst", 8)
    channel_len = desc.get("channel_bytes", 124)
    channel_every_ns = desc.get("channel_every_us", 25) * 1000
    traffic_ns = desc.get("traffic_frames", 4) * case.frame_us * 1000
    timeout_ns = 200 * 1000
    background = 8

    case.fanout = [max(members, limit) for limit in case.fanout]
    case.add_group(1, 30, random_address(case.rng),
                   [list(range(members)) if port in ports else [0] for port in range(4)])
    for index in range(background):
        onus = [[] for _ in range(4)]
        onus[index % 4] = [200 + index // 4]
        case.add_group(2 + index, 40 + index, random_address(case.rng), onus)
    case.provision()
    case.start_traffic()

    # Each burst runs its edits back to back: every command is written as
    # soon as the status read of the previous one is done. A member of the
    # channel leaves, and at the port's next edit it joins again.
    present = {port: list(range(members)) for port in ports}
    absent = {port: None for port in ports}
    frame_ns = case.frame_us * 1000
    number = 0
    for rel, offset_us in bursts:
        case.idle_until(rel, offset_us * 1000)
        for index in range(per_burst):
            port = ports[index % len(ports)]
            if absent[port] is None:
                op, onu = "DELETE", case.rng.choice(present[port])
                present[port].remove(onu)
                absent[port] = onu
            else:
                op, onu = "INSERT", absent[port]
                present[port].append(onu)
                absent[port] = None
            label = f"edit_{number}"
            value = reg[f"REG_LISTS_COMMAND_OP_{op}"] | port << 4 | onu << 8 | 1 << 16
            case.script.append(f"WL {reg['REG_LISTS_COMMAND']:04x} {value:08x} {label}")
            case.script.append(f"PL {reg['REG_LISTS_STATUS']:04x} 0 1 {timeout_ns} {label}")
            case.read("REG_LISTS_STATUS", label, 0, 0xF2)
            case.edits.append({"label": label, "op": op, "group": 1, "port": port, "onu": onu,
                               "at_ns": rel * frame_ns + offset_us * 1000})
            number += 1

    # The channel on uplink 0 among 64 B packets of the single-port groups,
    # which fill both uplinks at line rate.
    small_ns = (64 + 20) * 8
    picks = [0, 0]

    def small(uplink):
        if case.rng.random() < desc.get("share_unknown", 0.6):
            case.packet(uplink, 64)
        else:
            case.packet(uplink, 64, 1 + picks[uplink] % background)
            picks[uplink] += 1

    now = 0
    case.at(0, 0, 0)
    for start in range(int(channel_every_ns / 2), int(traffic_ns), int(channel_every_ns)):
        while now + small_ns <= start - 200:
            small(0)
            now += small_ns
        rel, offset = divmod(start, frame_ns)
        case.at(0, rel, offset)
        case.packet(0, channel_len, 0)
        now = start + (channel_len + 20) * 8
    case.at(1, 0, 1000)
    for _ in range(int((traffic_ns - 1000) / small_ns)):
        small(1)

    case.checks.append({"kind": "edit_bound", "cycles": EDIT_CYCLES})
    case.expect_counters = {"INGRESS_NO_MEMBER": 0, "INGRESS_SLOT_EXHAUSTED": 0}
    case.expect_counters.update({f"PORT{port}_NO_FRAME": 0 for port in range(4)})
    case.finish()


SCENARIOS = {
    "lost_ack": sc_lost_ack,
    "lock_drop": sc_lock_drop,
    "last_member": sc_last_member,
    "edits_two_ports": sc_edits_two_ports,
}


# ----------------------------------------------------------------------------
# Cutoff scenarios
# ----------------------------------------------------------------------------

# A map can end at the MAC no earlier than its cutoff. The slack covers the
# SYNC message and the tracker, which put the image's boundary after the
# MAC's own.
MAP_SLACK_PS = 500_000


def timed_traffic(case, events):
    """Packets at given times from the start of traffic, in time order on each uplink."""
    frame_ns = case.frame_us * 1000
    for uplink in range(2):
        for at_ns, _, size, group_index in sorted(event for event in events if event[1] == uplink):
            rel, offset = divmod(at_ns, frame_ns)
            case.at(uplink, int(rel), offset)
            if group_index is None:
                case.packet(uplink, min(size, 1518))
            else:
                case.packet(uplink, tb_gen.legal_size(case, size, group_index), group_index)


def sc_early_sync(case, desc):
    """The MAC of one port sends the SYNC of a frame early, outside MISS_WINDOW, under traffic on every port."""
    trials = desc.get("trials", [[3, 1, 3.0], [1, 10, 6.0]])
    frames = desc.get("frames", max(rel for _, rel, _ in trials) + RESUME_FRAMES + 1)
    ports = sorted({port for port, _, _ in trials})
    if len(ports) != len(trials):
        raise SystemExit("top_cases: each early SYNC needs a port of its own")

    # Group 1 reaches every port, group 2 only the ports whose SYNCs stay on time.
    case.add_group(1, 10, random_address(case.rng), [[0]] * 4)
    case.add_group(2, None, random_address(case.rng), [[] if port in ports else [1] for port in range(4)])
    case.provision()
    case.start_traffic()

    # Small packets every 2 us in turn on the two uplinks, so that some
    # arrive between an early cutoff and the one that is due.
    frame_ns = case.frame_us * 1000
    spacing = desc.get("spacing_us", 2.0) * 1000
    events = []
    for index in range(int(frames * frame_ns / spacing)):
        size = case.rng.randrange(64, desc.get("largest", 200) + 1)
        events.append((500 + index * spacing, index % 2, size, (index // 2) % 2))
    timed_traffic(case, events)

    for port, rel, advance_us in trials:
        case.params[f"port{port}_early_sync_frame"] = rel
        case.params[f"port{port}_early_sync_ps"] = int(advance_us * 1e6)
        case.exempt.append({"port": port, "from_rel": rel - 1, "to_rel": rel + RESUME_FRAMES})
    case.checks.append({"kind": "early_sync", "trials": trials})
    case.checks.append({"kind": "map_cutoff"})
    case.checks.append({"kind": "undisturbed", "ports": ports})
    case.checks.append({"kind": "flush_count"})
    sessions = [2 if port in ports else 1 for port in range(4)]
    finish_with_reads(case, session_reads(case, sessions) + flush_reads(case))


def sc_resync_all(case, desc):
    """RESYNC written to every port back to back, so the last port leaves sync just after a cutoff."""
    reg = case.reg
    offsets = desc.get("start_offsets_us", [2.75, 2.85, 2.95])
    every = desc.get("trial_frames", RESUME_FRAMES)
    order = desc.get("write_order", [3, 2, 1, 0])
    settle = desc.get("exempt_frames", 5)
    first = 1
    frames = first + every * len(offsets) + 1
    resync = 1 << reg["REG_LINK_CONTROL_ENABLE_LSB"] | 1 << reg["REG_LINK_CONTROL_RESYNC_LSB"]

    case.add_group(1, 10, random_address(case.rng), [[0]] * 4)
    case.add_group(2, None, random_address(case.rng), [[1], [1], [], []])
    case.add_group(3, 30, random_address(case.rng), [[], [], [2], [2]])
    case.provision()
    case.start_traffic()

    # Three packets of the groups in every frame. In each trial frame both
    # uplinks also end a 1,518 B frame of no group just ahead of the next
    # cutoff, which holds the marker of that cutoff behind the receive
    # stores for about 4 us.
    frame_ns = case.frame_us * 1000
    lead_ns = case.lead * tb_gen.CORE_NS
    events = []
    for rel in range(frames):
        events.append((rel * frame_ns + 1500, 0, 256, 0))
        events.append((rel * frame_ns + 7000, 1, 512, 1 + rel % 2))
        events.append((rel * frame_ns + 15000, 0, 128, 0))
    trials = []
    for index, offset in enumerate(offsets):
        rel = first + every * index
        cutoff_ns = (rel + 1) * frame_ns - lead_ns
        for uplink in range(2):
            events.append((cutoff_ns - desc.get("end_before_ns", 300) - (1518 + 8) * 8 - 400 * uplink,
                           uplink, 1518, None))
        trials.append({"rel": rel, "offset_us": offset, "labels": []})
    timed_traffic(case, events)

    for trial in trials:
        case.idle_until(trial["rel"], trial["offset_us"] * 1000)
        for port in order:
            label = f"resync_{trial['rel']}_{port}"
            case.script.append(f"WL {reg[f'REG_LINK_CONTROL_{port}']:04x} {resync:08x} {label}")
            trial["labels"].append([port, label])
        case.exempt.append({"port": -1, "from_rel": trial["rel"] - 1, "to_rel": trial["rel"] + settle})

    case.checks.append({"kind": "resync_all", "trials": trials})
    case.checks.append({"kind": "flush_count"})
    sessions = [1 + len(trials)] * 4
    finish_with_reads(case, session_reads(case, sessions) + flush_reads(case))


SCENARIOS.update({
    "early_sync": sc_early_sync,
    "resync_all": sc_resync_all,
})


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class ReviewChecker(tb_check.Checker):
    """The stock checker with the checks of the review-row cases."""

    def load(self):
        super().load()
        self.mac = {port: self.lines(f"mac{port}.log") for port in range(4)}
        self.tb_lines = self.lines("tb.log")
        # An ARM with S = 0 on a port with nothing booked applies from the
        # frame after its command write.
        for arm in self.case["arms"]:
            if "after" in arm:
                written = self.writes.get(arm["after"])
                frame = self.arrival_frame(written[1]) if written else None
                arm["rel"] = frame + 1 - self.first_frame - self.base if frame is not None and self.base is not None else 1 << 60

    def events(self, port, kind):
        return [fields for fields in self.mac[port] if fields[0] == kind]

    def sessions(self, port, after=-1):
        return [(int(fields[2]), int(fields[3])) for fields in self.events(port, "FLUSH") if int(fields[3]) > after]

    def port_frame(self, port, time):
        """The frame of a port at a time, from the SYNCs its MAC sent."""
        frames = [frame for frame, times in self.syncs.items() if port in times and times[port] <= time]
        return max(frames) if frames else None

    def traffic_start(self):
        return self.boundary(self.first_frame + self.base) if self.base is not None else None

    def read_value(self, label):
        values = self.reads.get(label)
        if not values:
            self.fail(f"register read {label} is missing")
            return None
        return values[0]

    # ------------------------------------------------------------------------
    # Copies that a FLUSH discarded
    # ------------------------------------------------------------------------
    def check_copies(self):
        """Copies filed before a FLUSH of a frame that had not ended were discarded by the MAC.

        They are still checked bit-exactly, but a flush may cut a packet's
        copies short, so they are left out of the member and frame rules."""
        super().check_copies()
        if not {check["kind"] for check in self.case["checks"]} & {"lost_ack", "lock_drop", "early_sync", "resync_all",
                                                                 "link_restart"}:
            return
        start = self.traffic_start()
        flushes = [(port, time, self.port_frame(port, time)) for port, time in self.flushes
                   if start is not None and time > start]
        discarded = 0
        for ident in list(self.by_packet):
            kept = [(copy, onu) for copy, onu in self.by_packet[ident]
                    if not any(copy["port"] == port and copy["time"] < time and frame is not None
                               and copy["frame"] >= frame for port, time, frame in flushes)]
            discarded += len(self.by_packet[ident]) - len(kept)
            if kept:
                self.by_packet[ident] = kept
            else:
                del self.by_packet[ident]
        if discarded:
            self.notes.append(f"{discarded} copies discarded by a FLUSH left out of the member and frame rules")

    # ------------------------------------------------------------------------
    # Resume after a flush
    # ------------------------------------------------------------------------
    def first_booked(self, port, after):
        """Frame of the first copy that the port sent after a time."""
        frames = [copy["frame"] for copy in self.copies if copy["port"] == port and copy["time"] > after]
        return min(frames) if frames else None

    def check_rejoin(self, port, loss, last_flush, what):
        frame = self.port_frame(port, loss)
        if frame is None:
            self.fail(f"port {port}: no SYNC before the {what} at {loss / 1e6:.3f} us")
            return
        booked = self.first_booked(port, last_flush)
        if booked is None:
            self.fail(f"port {port} sent no copy after its last FLUSH at {last_flush / 1e6:.3f} us")
            return
        self.notes.append(f"port {port}: {what} in frame k = {frame}, first booked frame k + {booked - frame}")
        if booked - frame > RESUME_FRAMES:
            self.fail(f"port {port}: first frame booked after the {what} is k + {booked - frame}, "
                      f"more than {RESUME_FRAMES} frames after the loss in frame k = {frame}")

    def check_session_run(self, port, start, lost):
        """FLUSHes from a time on: sessions that follow the last one before, at most one outstanding."""
        before = [session for session, _ in self.sessions(port) if _ <= start]
        after = self.sessions(port, start)
        if not before or before[0] != 1:
            self.fail(f"port {port}: first FLUSH after the core reset has session {before[:1]}, not 1")
        if not after:
            self.fail(f"port {port} sent no FLUSH after {start / 1e6:.3f} us")
            return None
        previous = before[-1] if before else 0
        expected = [(previous + 1 + index) & 0xFF for index in range(lost + 1)]
        got = [session for session, _ in after]
        if got != expected:
            self.fail(f"port {port}: FLUSH sessions {got} after {start / 1e6:.3f} us, expected {expected}")
        for (_, first), (session, second) in zip(after, after[1:]):
            if second - first < ACK_TIMEOUT_PS:
                self.fail(f"port {port}: FLUSH {session} sent {(second - first) / 1e6:.1f} us after the previous "
                          f"one, before its FLUSH_ACK was due")
        dropped = [int(fields[2]) for fields in self.events(port, "ACK_DROP") if int(fields[3]) > start]
        if dropped != expected[:lost]:
            self.fail(f"port {port}: the MAC lost the FLUSH_ACK of sessions {dropped}, the case names {lost}")
        acked = [int(fields[2]) for fields in self.events(port, "ACK") if int(fields[4]) > start]
        if acked != expected[lost:]:
            self.fail(f"port {port}: FLUSH_ACK sent for sessions {acked} after {start / 1e6:.3f} us")
        return after

    # ------------------------------------------------------------------------
    # Lost FLUSH_ACK
    # ------------------------------------------------------------------------
    def loss_time(self, port):
        """The fourth code error of the burst after the start of traffic, which takes the port out of sync."""
        start = self.traffic_start()
        if start is None:
            return None
        errors = [int(fields[2]) for fields in self.events(port, "CODE_ERROR") if int(fields[2]) > start]
        return errors[3] if len(errors) >= 4 else None

    def check_lost_ack(self, check):
        port = check["port"]
        loss = self.loss_time(port)
        if loss is None:
            self.fail(f"port {port}: fewer than four return-pair code errors sent, the sync loss never happened")
            return
        flushes = self.check_session_run(port, loss, check["lost"])
        if not flushes:
            return
        self.check_rejoin(port, loss, flushes[-1][1], "sync loss")
        times = ", ".join(f"FLUSH {session} at +{(time - loss) / 1e6:.1f} us" for session, time in flushes)
        self.notes.append(f"port {port}: loss at {loss / 1e6:.3f} us, {times}")
        out_of_sync = self.read_value("out_of_sync")
        missing = sum(1 for ident, copies in self.by_packet.items()
                      if self.lists.onus(port, self.packets[ident]["group"]) and port not in {c["port"] for c, _ in copies})
        if out_of_sync is not None:
            self.notes.append(f"port {port}: OUT_OF_SYNC {out_of_sync}, {missing} packets sent without the port, "
                              f"SYNC_LOSSES {self.reads.get('sync_losses', ['?'])[0]}")
            if not 1 <= out_of_sync <= missing:
                self.fail(f"port {port}: OUT_OF_SYNC reads {out_of_sync}, but {missing} packets of its groups "
                          f"left without it")

    # ------------------------------------------------------------------------
    # PLL lock drop
    # ------------------------------------------------------------------------
    def check_lock_drop(self, check):
        side = check["side"]
        drops = [fields for fields in self.tb_lines if fields[0] == "LOCK" and fields[1] == side]
        if len(drops) != 1:
            self.fail(f"PLL {side.upper()} lost lock {len(drops)} times, the case drops it once")
            return
        start, released = int(drops[0][2]), int(drops[0][3])
        self.notes.append(f"PLL {side.upper()} unlocked from {start / 1e6:.3f} to {released / 1e6:.3f} us, "
                          f"{drops[0][5]} edges on the other side, STATUS {drops[0][7]} then {drops[0][8]}")
        for port in range(4):
            stopped = [fields for fields in self.events(port, "CLOCK_STOP") if int(fields[3]) > start]
            if port in check["ports"] and len(stopped) != 1:
                self.fail(f"port {port}: its MAC saw the forwarded clock stop {len(stopped)} times, expected once")
            if port not in check["ports"] and stopped:
                self.fail(f"port {port}: its forwarded clock stopped while the other side was unlocked")
        for port in check["ports"]:
            flushes = self.check_session_run(port, start, 0)
            if flushes:
                self.check_rejoin(port, start, flushes[-1][1], "lock drop")

    # ------------------------------------------------------------------------
    # Other ports undisturbed
    # ------------------------------------------------------------------------
    def check_undisturbed(self, check):
        """Every copy for the other ports is sent, in the epoch's frame wherever the interval fits."""
        disturbed = set(check["ports"])
        others = [port for port in range(4) if port not in disturbed]
        load = {}
        for ident, info in self.packets.items():
            if info["group"] is None or info.get("epoch_frame") is None:
                continue
            size = tb_check.copy_bytes(len(info["bytes"]), tb_check.is_tagged(info["bytes"]))
            for port in others:
                key = (info["epoch_frame"], port)
                load[key] = load.get(key, 0) + len(self.lists.onus(port, info["group"])) * size
        checked = 0
        for ident, info in sorted(self.packets.items()):
            if info["group"] is None or info.get("epoch_frame") is None or info.get("margin", 0) < GUARD_PS:
                continue
            epoch = info["epoch_frame"]
            ports = [port for port in others if self.lists.onus(port, info["group"])]
            if not ports or any(load.get((epoch, port), 0) > self.budget for port in ports):
                continue
            copies = self.by_packet.get(ident, [])
            for port in ports:
                frames = sorted({copy["frame"] for copy, _ in copies if copy["port"] == port})
                if frames != [epoch]:
                    self.fail(f"packet {ident} on port {port}, which the event did not concern: frames {frames}, "
                              f"its epoch names {epoch}")
            checked += 1
        self.notes.append(f"{checked} packets checked on ports {others} in their epoch frame")

    def check_flush_count(self):
        for port in range(4):
            value = self.read_value(f"flushes_{port}")
            sent = len(self.events(port, "FLUSH"))
            if value is not None and value != sent:
                self.fail(f"PORT{port}_FLUSHES reads {value}, the MAC received {sent} FLUSH messages")

    # ------------------------------------------------------------------------
    # Last member deleted inside the window
    # ------------------------------------------------------------------------
    def check_last_member(self, check):
        commits = {}
        for fields in self.lines("lists.log", required=False):
            if fields[0] == "COMMIT":
                commits.setdefault((int(fields[1]), int(fields[2])), []).append(int(fields[3]))
        start = self.read_value("no_member_start")
        end = self.read_value("no_member_end")
        dropped = 0
        in_window = 0
        for trial in check["groups"]:
            group, port, onu = trial["group"], trial["port"], trial["onu"]
            times = commits.get((port, group), [])
            if len(times) < 2:
                self.fail(f"group {group} on port {port}: {len(times)} commits, expected the insert and the delete")
                continue
            commit = times[-1]
            outcome = {"copied": 0, "classifier": 0, "booking": 0}
            for ident in sorted((i for i, info in self.packets.items() if info["group"] == group),
                                key=lambda i: self.arrival.get(i, 0)):
                copies = self.by_packet.get(ident, [])
                read = self.count_time.get(ident)
                if copies:
                    where = sorted((copy["port"], member) for copy, member in copies)
                    if where != [(port, onu)]:
                        self.fail(f"packet {ident} of group {group} copied to {where}, the old set is {[(port, onu)]}")
                    if read is not None and read > commit:
                        self.fail(f"packet {ident} of group {group} counted {(read - commit) / 1e3:.0f} ns after "
                                  f"the delete committed, but copied")
                    outcome["copied"] += 1
                elif read is None:
                    outcome["classifier"] += 1
                elif read > commit:
                    outcome["booking"] += 1
                else:
                    self.fail(f"packet {ident} of group {group} was counted {(commit - read) / 1e3:.0f} ns before "
                              f"the delete committed, and lost")
            dropped += outcome["classifier"] + outcome["booking"]
            in_window += outcome["booking"]
            self.notes.append(f"group {group}, commit {trial['offset_us']:.1f} us after a packet: "
                              f"{outcome['copied']} copied, {outcome['booking']} dropped at booking, "
                              f"{outcome['classifier']} at the classifier")
        if start is not None and end is not None:
            self.notes.append(f"INGRESS_NO_MEMBER rose by {end - start} for {dropped} packets dropped")
            if end - start != dropped:
                self.fail(f"INGRESS_NO_MEMBER rose by {end - start}, but {dropped} packets of the deleted groups "
                          f"were dropped")
        if in_window == 0:
            self.fail("no packet was between its classifier read and its booking read when its group lost its "
                      "last member, so the case tested nothing")

    # ------------------------------------------------------------------------
    # Edit bound
    # ------------------------------------------------------------------------
    def check_edit_bound(self, check):
        lines = self.lines("edits.log")
        edits = [edit for edit in self.case["edits"] if edit["label"] in self.writes]
        if not edits:
            self.fail("no edit of the case was written")
            return
        first = min(self.writes[edit["label"]][0] for edit in edits)
        takes = [fields for fields in lines if fields[0] == "TAKE" and int(fields[5]) > first]
        dones = [int(fields[3]) for fields in lines if fields[0] == "DONE" and int(fields[3]) > first]
        if len(takes) != len(edits) or len(dones) != len(edits):
            self.fail(f"edits.log holds {len(takes)} commands taken and {len(dones)} results for "
                      f"{len(edits)} edits written")
            return
        ops = {"INSERT": 1, "DELETE": 2, "CLEAR": 3}
        longest = 0
        previous_done = 0
        for edit, take, done in zip(edits, takes, dones):
            taken = int(take[5])
            expected = [ops[edit["op"]], edit["port"], edit["onu"], edit["group"]]
            if [int(value) for value in take[1:5]] != expected:
                self.fail(f"{edit['label']}: store took {take[1:5]}, the command was {expected}")
            write, poll = self.writes[edit["label"]], self.polls.get(edit["label"])
            if not write[0] < taken <= done or (poll and done > poll[1]):
                self.fail(f"{edit['label']}: taken at {taken / 1e6:.3f} us and done at {done / 1e6:.3f} us, "
                          f"outside its write and the poll that saw it end")
            if taken < previous_done:
                self.fail(f"{edit['label']} taken at {taken / 1e6:.3f} us before the previous result")
            cycles = (done - taken) / CORE_PS
            longest = max(longest, cycles)
            if cycles > check["cycles"]:
                self.fail(f"{edit['label']} ({edit['op']} on port {edit['port']}) took {cycles:.0f} cycles from "
                          f"its take to its result, more than {check['cycles']}")
            previous_done = done
        pins = max(self.polls[edit["label"]][1] - self.writes[edit["label"]][0] for edit in edits
                   if edit["label"] in self.polls)
        self.notes.append(f"{len(edits)} edits, longest {longest:.0f} cycles ({longest * CORE_PS / 1e6:.2f} us) "
                          f"from take to result, {pins / 1e6:.2f} us from command write to status at the pins")

    # ------------------------------------------------------------------------
    # Early SYNC and RESYNC of every port
    # ------------------------------------------------------------------------
    def early_syncs(self):
        """Frame, send time and boundary of the SYNC that each port's MAC sent early."""
        return {port: [int(fields[2]), int(fields[3]), int(fields[4])]
                for port in range(4) for fields in self.events(port, "EARLY_SYNC")}

    def sync_drops(self, check):
        """Port and time of each sync loss that the case causes."""
        if check["kind"] == "early_sync":
            early = self.early_syncs()
            return [(port, early[port][1]) for port, _, _ in check["trials"] if port in early]
        return [(port, self.writes[label][1]) for trial in check["trials"] for port, label in trial["labels"]
                if label in self.writes]

    def check_early_sync(self, check):
        early = self.early_syncs()
        for port, rel, advance_us in check["trials"]:
            if port not in early:
                self.fail(f"port {port}: its MAC never sent an early SYNC")
                continue
            frame, sent, due = early[port]
            if frame != self.first_frame + self.base + rel:
                self.fail(f"port {port}: the early SYNC is of frame {frame}, the case names traffic frame {rel}")
            self.notes.append(f"port {port}: SYNC of frame {frame} sent at {sent / 1e6:.3f} us, "
                              f"{(due - sent) / 1e6:.2f} us before its boundary")
            flushes = self.check_session_run(port, sent, 0)
            if flushes:
                self.check_rejoin(port, sent, flushes[-1][1], "early SYNC")

    def out_of_sync(self):
        """Spans in which a port is out of sync, from its early SYNC to its first map after the FLUSH."""
        spans = {}
        for check in self.case["checks"]:
            if check["kind"] != "early_sync":
                continue
            for port, start in self.sync_drops(check):
                flushes = self.sessions(port, start)
                maps = [info["time"] for (p, _), info in self.maps.items()
                        if p == port and flushes and info["time"] > flushes[0][1]]
                spans.setdefault(port, []).append((start, min(maps, default=float("inf"))))
        return spans

    def check_map_cutoff(self, check):
        """No map of a port in sync ends before its cutoff, CUTOFF_LEAD ahead of the earliest boundary in sync."""
        spans = self.out_of_sync()

        def away(port, time):
            return any(start <= time <= end for start, end in spans.get(port, []))

        first = self.first_frame + self.base
        closest = None
        checked = 0
        for (port, frame), info in sorted(self.maps.items()):
            if frame < first or away(port, info["time"]):
                continue
            boundaries = [time for p, time in self.syncs.get(frame, {}).items() if not away(p, time)]
            if not boundaries:
                continue
            due = min(boundaries) - self.lead_ps
            checked += 1
            if closest is None or info["time"] - due < closest[0]:
                closest = (info["time"] - due, port, frame)
            if info["time"] < due - MAP_SLACK_PS:
                self.fail(f"map {frame} of port {port} ended at {info['time'] / 1e6:.3f} us, "
                          f"{(due - info['time']) / 1e6:.2f} us before its cutoff was due at {due / 1e6:.3f} us")
        if closest is None:
            self.fail("no map of a port in sync was sent in traffic")
            return
        self.notes.append(f"{checked} maps of ports in sync, the closest to its cutoff ended "
                          f"{closest[0] / 1e6:+.2f} us from it (port {closest[1]}, frame {closest[2]})")

    def check_resync_all(self, check):
        """A cutoff fires with one port in sync just before the timer stops, and every port resumes."""
        events = [(fields[0], int(fields[1]), fields[2:]) for fields in self.lines("sched.log")]
        if not events:
            self.fail("sched.log is empty, so the cutoffs and the timer stops cannot be placed")
            return
        trials = check["trials"]
        hits = 0
        for index, trial in enumerate(trials):
            writes = [self.writes.get(label) for _, label in trial["labels"]]
            if None in writes:
                self.fail(f"trial at traffic frame {trial['rel']}: a RESYNC write never ran")
                continue
            begin = writes[0][0]
            stop = next((time for kind, time, _ in events if kind == "STOP" and time > begin), None)
            if stop is None:
                self.fail(f"trial at traffic frame {trial['rel']}: the cutoff timer never stopped")
                continue
            cuts = [(time, int(fields[0]), fields[1]) for kind, time, fields in events
                    if kind == "CUT" and begin < time < stop]
            text = f"RESYNC {trial['offset_us']:.2f} us after the boundary of traffic frame {trial['rel']}"
            if not cuts:
                self.notes.append(f"{text}: no cutoff before the timer stopped at {stop / 1e6:.3f} us")
            else:
                time, frame, mask = cuts[-1]
                close = next((when for kind, when, fields in events
                              if kind == "CLOSE" and when > time and int(fields[0]) == frame), None)
                in_flight = close is None or close > stop
                if mask.count("1") == 1 and in_flight:
                    hits += 1
                closed = f"closed at {close / 1e6:.3f} us" if close is not None else "never closed"
                self.notes.append(f"{text}: cutoff of {frame} at {time / 1e6:.3f} us with ports {mask} in sync, "
                                  f"timer stopped {(stop - time) / 1e3:.0f} ns later, frame {closed}")

            # Each port sends one FLUSH with the next session and books again within eight frames.
            end = min(self.writes[label][0] for _, label in trials[index + 1]["labels"]) \
                if index + 1 < len(trials) else float("inf")
            for port, label in trial["labels"]:
                written = self.writes[label][1]
                flushes = [(session, when) for session, when in self.sessions(port, written) if when < end]
                if [session for session, _ in flushes] != [(2 + index) & 0xFF]:
                    self.fail(f"port {port}: FLUSH sessions {[session for session, _ in flushes]} after the RESYNC "
                              f"at {written / 1e6:.3f} us, expected [{2 + index}]")
                    continue
                self.check_rejoin(port, written, flushes[0][1], "RESYNC")
                frame = self.port_frame(port, written)
                maps = [f for (p, f), info in self.maps.items() if p == port and flushes[0][1] < info["time"] < end]
                if frame is None or not maps or min(maps) - frame > RESUME_FRAMES:
                    self.fail(f"port {port} sent no map within eight frames of the RESYNC at {written / 1e6:.3f} us")
        if hits == 0:
            self.fail("no trial fired a cutoff with one port in sync and stopped the timer before the marker of "
                      "that cutoff closed its frame, so the case tested nothing")

    # ------------------------------------------------------------------------
    # Cut messages
    # ------------------------------------------------------------------------
    def cut_windows(self):
        """Where a cut message is expected: from a sync loss to its first FLUSH, and while a clock was stopped."""
        windows = []
        for check in self.case["checks"]:
            if check["kind"] == "lost_ack":
                loss = self.loss_time(check["port"])
                flushes = self.sessions(check["port"], loss) if loss is not None else []
                if flushes:
                    windows.append((check["port"], loss, flushes[0][1] + FLUSH_GRACE_PS))
            elif check["kind"] == "lock_drop":
                for port in check["ports"]:
                    for fields in self.events(port, "CLOCK_STOP"):
                        windows.append((port, int(fields[2]), int(fields[3]) + FLUSH_GRACE_PS))
            elif check["kind"] in ("early_sync", "resync_all"):
                for port, start in self.sync_drops(check):
                    flushes = self.sessions(port, start)
                    if flushes:
                        windows.append((port, start, flushes[0][1] + FLUSH_GRACE_PS))
        return windows

    def check_discards(self):
        """A flush after a sync loss may also cut the copy in flight, which the MAC drops."""
        kept = []
        windows = self.cut_windows()
        for cut in self.discards:
            if any(port == cut["port"] and start <= cut["time"] <= end for port, start, end in windows):
                self.notes.append(f"port {cut['port']} cut a {cut['kind']} at {cut['time'] / 1e6:.3f} us in its flush")
            else:
                kept.append(cut)
        self.discards = kept
        super().check_discards()

    def run(self):
        super().run()
        if not hasattr(self, "by_packet") or self.base is None:
            return
        handlers = {"lost_ack": self.check_lost_ack, "lock_drop": self.check_lock_drop,
                    "undisturbed": self.check_undisturbed, "last_member": self.check_last_member,
                    "edit_bound": self.check_edit_bound, "early_sync": self.check_early_sync,
                    "map_cutoff": self.check_map_cutoff, "resync_all": self.check_resync_all}
        handlers.update({kind: functools.partial(check, self) for kind, check in MISC_CHECKS.items()})
        handlers.update({kind: functools.partial(check, self) for kind, check in RESYNC_ARM_CHECKS.items()})
        handlers.update({kind: functools.partial(check, self) for kind, check in LINK_RESTART_CHECKS.items()})
        stock = {"resume", "starve", "one_effect", "range", "note", "sram_counters", "slot_ledger", "faults_clear"}
        for check in self.case["checks"]:
            if check["kind"] in handlers:
                handlers[check["kind"]](check)
            elif check["kind"] == "flush_count":
                self.check_flush_count()
            elif check["kind"] not in stock:
                self.fail(f"the case names a check of kind {check['kind']}, which no checker runs")


# ----------------------------------------------------------------------------
# Resync restart and arm after a disable
# ----------------------------------------------------------------------------
# Steps 2 and 3 of a resynchronization, 123.4 us and 1.6 us (Specification,
# section 11), bound the FLUSH that follows a RESYNC.
RESYNC_FLUSH_PS = 125_000_000


def link_control(case, port, label, enable=True, resync=False):
    reg = case.reg
    value = enable << reg["REG_LINK_CONTROL_ENABLE_LSB"] | resync << reg["REG_LINK_CONTROL_RESYNC_LSB"]
    case.script.append(f"WL {reg[f'REG_LINK_CONTROL_{port}']:04x} {value:08x} {label}")


def poll_logged(case, name, expect, mask, timeout_ns, label):
    case.script.append(f"PL {case.reg[name]:04x} {expect:08x} {mask:08x} {int(timeout_ns)} {label}")


def slow_ack_traffic(case, desc, port):
    """One group on every port and a MAC of the port that answers FLUSH late."""
    tb_gen.simple_groups(case, 1, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()

    # One packet of the group in every frame, well after the cutoff, so the
    # port holds no message on its link when a RESYNC is written. With
    # packet_every_us the packets alternate between the uplinks instead, so
    # every frame of the port holds several entries.
    frames = desc.get("frames", 14)
    every_ns = desc.get("packet_every_us", 0) * 1000
    if every_ns:
        first_ns = desc.get("packet_offset_us", 1) * 1000
        count = int((frames * case.frame_us * 1000 - first_ns) / every_ns)
        timed_traffic(case, [(first_ns + index * every_ns, index % 2, 128, 0) for index in range(count)])
    else:
        for rel in range(frames):
            case.at(rel % 2, rel, desc.get("packet_offset_us", 10) * 1000)
            case.packet(rel % 2, 128, 0)
    case.params[f"port{port}_ack_delay_ps"] = int(desc.get("ack_turnaround_us", 30) * 1e6)


def sc_resync_running(case, desc):
    """RESYNC written again while the port waits for FLUSH_ACK, and once more while it acquires sync."""
    reg = case.reg
    port = desc.get("port", 2)
    at_rel = desc.get("resync_frame", 3)
    slow_ack_traffic(case, desc, port)

    # A skipped SYNC makes acquisition outlast the second wait for FLUSH_ACK.
    frame_ns = case.frame_us * 1000
    if desc.get("skip_sync", True):
        case.params[f"port{port}_skip_sync"] = at_rel + 2
    state = f"REG_SCHEDULER_SYNC_STATE_{port}"
    states = [reg[f"REG_SCHEDULER_SYNC_STATE_STATE_{name}"] for name in desc.get("states", ["WAIT_FLUSH_ACK", "ACQUIRING"])]
    case.idle_until(at_rel, desc.get("resync_offset_us", 2) * 1000)
    link_control(case, port, "resync_0", resync=True)
    for index, value in enumerate(states):
        poll_logged(case, state, value, 7, 4 * frame_ns, f"state_{index + 1}")
        link_control(case, port, f"resync_{index + 1}", resync=True)

    case.checks.append({"kind": "resync_restart", "port": port, "resyncs": len(states) + 1})
    if desc.get("rescan_window"):
        case.checks.append({"kind": "rescan_window", "port": port, "after": "resync_0"})
    case.checks.append({"kind": "undisturbed", "ports": [port]})
    case.checks.append({"kind": "flush_count"})
    case.exempt.append({"port": port, "from_rel": at_rel - 1, "to_rel": at_rel + RESUME_FRAMES + 1})
    sessions = [1 + (len(states) + 1 if p == port else 0) for p in range(4)]
    finish_with_reads(case, session_reads(case, sessions) + flush_reads(case))


def sc_arm_after_disable(case, desc):
    """ARM with S = 0 of an ONU on a port that was disabled once every copy had left, then the port enabled again."""
    reg = case.reg
    port = desc.get("port", 1)
    onu = 0
    disable_rel = desc.get("disable_frame", 5)
    enable_rel = desc.get("enable_frame", 7)
    traffic_rel = desc.get("traffic_frame", 12)
    tb_gen.simple_groups(case, 1, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()
    for rel in list(range(3)) + list(range(traffic_rel, traffic_rel + 4)):
        for uplink in range(2):
            case.at(uplink, rel, 3000 + 6000 * uplink)
            case.packet(uplink, 200 + 100 * uplink, 0)

    # Disabled well after the last copy of the first packets has left
    frame_ns = case.frame_us * 1000
    case.idle_until(disable_rel, 2000)
    link_control(case, port, "disable", enable=False)
    acked = 1 << reg["REG_LINK_SESSION_ACKED_LSB"]
    poll_logged(case, f"REG_LINK_SESSION_{port}", acked | 2, acked | 0xFF, 4 * frame_ns, "disable_flush")
    case.read(f"REG_SCHEDULER_SYNC_STATE_{port}", "disabled_state", reg["REG_SCHEDULER_SYNC_STATE_STATE_DOWN"], 7)

    # New key, armed at frame 0, which retires at once on a flushed port
    key = bytes(case.rng.randrange(256) for _ in range(16))
    case.keys[(port, onu)].append(key)
    case.load_key(port, onu, key)
    case.write("REG_KEYS_ARM_FRAME_LOW", 0)
    case.write("REG_KEYS_ARM_FRAME_HIGH", 0)
    value = reg["REG_KEYS_COMMAND_OP_ARM"] | port << 4 | onu << 8
    case.script.append(f"WL {reg['REG_KEYS_COMMAND']:04x} {value:08x} arm")
    case.poll("REG_KEYS_STATUS", 0, 1)
    case.read("REG_KEYS_STATUS", "arm_result", 0, 0xF0)
    case.arms.append({"port": port, "onu": onu, "frame": 0, "after": "arm", "key": len(case.keys[(port, onu)]) - 1})
    case.wait_ns(desc.get("retire_wait_us", 20) * 1000)
    case.write("REG_KEYS_COMMAND", reg["REG_KEYS_COMMAND_OP_QUERY"] | port << 4 | onu << 8)
    case.poll("REG_KEYS_STATUS", 0, 1)
    current = 1 << reg["REG_KEYS_STATUS_CURRENT_LSB"]
    armed = 1 << reg["REG_KEYS_STATUS_ARMED_LSB"]
    case.read("REG_KEYS_STATUS", "retired", current, current | armed | 0xF0)

    case.idle_until(enable_rel, 0)
    link_control(case, port, "enable")
    poll_logged(case, f"REG_SCHEDULER_SYNC_STATE_{port}", reg["REG_SCHEDULER_SYNC_STATE_STATE_IN_SYNC"], 7,
                (traffic_rel - enable_rel) * frame_ns, "enabled_sync")

    case.checks.append({"kind": "arm_resume", "port": port, "onu": onu})
    case.checks.append({"kind": "undisturbed", "ports": [port]})
    case.checks.append({"kind": "flush_count"})
    case.exempt.append({"port": port, "from_rel": disable_rel - 1, "to_rel": traffic_rel - 1})
    finish_with_reads(case, flush_reads(case) + [counter_read(case, f"PORT{port}_ARM_REFUSALS", "arm_refusals")])


RESYNC_ARM_SCENARIOS = {
    "resync_running": sc_resync_running,
    "arm_after_disable": sc_arm_after_disable,
}


def check_restarts(checker, port, restarts, what="RESYNC"):
    """Each restart (name, start, end) sends the next session, and the port books again only after the last FLUSH_ACK.

    A FLUSH must follow the end of its restart, which is the end of a write
    or the release of a link reset, within the bound of steps 2 and 3."""
    start = restarts[0][1]
    before = [session for session, time in checker.sessions(port) if time <= start]
    after = checker.sessions(port, start)
    previous = before[-1] if before else 0
    expected = [(previous + 1 + index) & 0xFF for index in range(len(restarts))]
    got = [session for session, _ in after]
    if got != expected:
        checker.fail(f"port {port}: FLUSH sessions {got} after the first {what}, expected {expected}, "
                     f"one for each of {len(restarts)} {what} events")
    for (name, _, ended), session in zip(restarts, expected):
        sent = [time for value, time in after if value == session]
        if not sent:
            checker.fail(f"port {port}: no FLUSH {session} after {name} at {ended / 1e6:.3f} us")
        elif not ended < sent[0] <= ended + RESYNC_FLUSH_PS:
            checker.fail(f"port {port}: FLUSH {session} at {sent[0] / 1e6:.3f} us, not within "
                         f"{RESYNC_FLUSH_PS / 1e6:.0f} us after {name} at {ended / 1e6:.3f} us")
        else:
            checker.notes.append(f"port {port}: {name} at {ended / 1e6:.3f} us, FLUSH {session} "
                                 f"{(sent[0] - ended) / 1e6:.2f} us later")
    if not after:
        return None

    # No map from the first restart until the FLUSH_ACK of the last FLUSH
    last_session, last_time = after[-1]
    acks = [int(fields[4]) for fields in checker.events(port, "ACK")
            if int(fields[2]) == last_session and int(fields[4]) > last_time]
    if not acks:
        checker.fail(f"port {port}: the MAC never acknowledged FLUSH {last_session}")
        return None
    early = sorted(info["time"] for (p, _), info in checker.maps.items() if p == port and start < info["time"] < acks[0])
    if early:
        checker.fail(f"port {port}: map at {early[0] / 1e6:.3f} us, after the first {what} and before FLUSH_ACK "
                     f"{last_session} at {acks[0] / 1e6:.3f} us ({len(early)} such maps)")
    checker.check_rejoin(port, restarts[-1][2], acks[0], f"last {what}")
    return after


def resync_writes(checker, port, labels):
    missing = [label for label in labels if label not in checker.writes]
    if missing:
        checker.fail(f"port {port}: RESYNC writes {missing} never ran")
        return None
    return [(label, *checker.writes[label]) for label in labels]


def check_resync_restart(checker, check):
    """Each RESYNC sends the next session, and the port books again only after the last FLUSH_ACK."""
    port = check["port"]
    restarts = resync_writes(checker, port, [f"resync_{index}" for index in range(check["resyncs"])])
    if restarts:
        check_restarts(checker, port, restarts)


def check_arm_resume(checker, check):
    """Copies of the re-enabled port carry the key armed while it was down."""
    port = check["port"]
    enabled = checker.writes.get("enable")
    if enabled is None:
        checker.fail(f"port {port} was never enabled again")
        return
    copies = [copy for copy in checker.copies if copy["port"] == port and copy["time"] > enabled[1]]
    if not copies:
        checker.fail(f"port {port} sent no copy after it was enabled again at {enabled[1] / 1e6:.3f} us")
        return
    indexes = sorted({copy["key_index"] for copy in copies})
    checker.notes.append(f"port {port}: {len(copies)} copies after the enable, key index {indexes}")
    refusals = checker.read_value("arm_refusals")
    if refusals:
        checker.fail(f"PORT{port}_ARM_REFUSALS reads {refusals} after the ARM of a flushed port")


RESYNC_ARM_CHECKS = {
    "resync_restart": check_resync_restart,
    "arm_resume": check_arm_resume,
}

SCENARIOS.update(RESYNC_ARM_SCENARIOS)


# ----------------------------------------------------------------------------
# Link reset during a recovery and a stale FLUSH_ACK
# ----------------------------------------------------------------------------
SIDE_PORTS = {"link_l": [0, 1], "link_r": [2, 3]}
# An answer logged by the MAC has reached the port's status well within this.
ANSWER_SETTLE_PS = 2_000_000


def sc_link_restart(case, desc):
    """A link reset of the side of a port that, after a RESYNC, waits for FLUSH_ACK or acquires sync."""
    reg = case.reg
    port = desc.get("port", 0)
    side = "link_l" if port < 2 else "link_r"
    at_rel = desc.get("resync_frame", 3)
    state = desc.get("state", "WAIT_FLUSH_ACK")
    slow_ack_traffic(case, desc, port)
    if "skip_sync_frame" in desc:
        case.params[f"port{port}_skip_sync"] = desc["skip_sync_frame"]

    frame_ns = case.frame_us * 1000
    case.idle_until(at_rel, desc.get("resync_offset_us", 2) * 1000)
    link_control(case, port, "resync", resync=True)
    poll_logged(case, f"REG_SCHEDULER_SYNC_STATE_{port}", reg[f"REG_SCHEDULER_SYNC_STATE_STATE_{state}"], 7,
                4 * frame_ns, "state")
    case.script.append(f"Z {side} {desc.get('reset_ns', 3000)}")

    ports = SIDE_PORTS[side]
    case.checks.append({"kind": "link_restart", "port": port, "side": side, "state": state})
    if desc.get("rescan_window"):
        case.checks.append({"kind": "rescan_window", "port": port, "after": "resync"})
    case.checks.append({"kind": "undisturbed", "ports": ports})
    case.checks.append({"kind": "flush_count"})
    for each in ports:
        case.exempt.append({"port": each, "from_rel": at_rel - 1, "to_rel": at_rel + RESUME_FRAMES + 1})
    sessions = [3 if each == port else 2 if each in ports else 1 for each in range(4)]
    finish_with_reads(case, session_reads(case, sessions) + flush_reads(case))


def sc_stale_ack(case, desc):
    """RESYNC again while the port waits for FLUSH_ACK, with SESSION and SYNC_STATE read past both answers."""
    reg = case.reg
    port = desc.get("port", 1)
    at_rel = desc.get("resync_frame", 3)
    slow_ack_traffic(case, desc, port)

    frame_ns = case.frame_us * 1000
    case.idle_until(at_rel, desc.get("resync_offset_us", 2) * 1000)
    link_control(case, port, "resync_0", resync=True)
    poll_logged(case, f"REG_SCHEDULER_SYNC_STATE_{port}", reg["REG_SCHEDULER_SYNC_STATE_STATE_WAIT_FLUSH_ACK"], 7,
                4 * frame_ns, "state_1")
    case.wait_ns(desc.get("restart_wait_us", 0) * 1000)
    link_control(case, port, "resync_1", resync=True)

    # Reads 0.6 us apart from the restart until after the answer to its FLUSH
    for _ in range(desc.get("read_pairs", 70)):
        case.read(f"REG_LINK_SESSION_{port}", "stale_session")
        case.read(f"REG_SCHEDULER_SYNC_STATE_{port}", "stale_state")

    case.checks.append({"kind": "stale_ack", "port": port, "acked_lsb": reg["REG_LINK_SESSION_ACKED_LSB"],
                        "acquiring": reg["REG_SCHEDULER_SYNC_STATE_STATE_ACQUIRING"],
                        "in_sync": reg["REG_SCHEDULER_SYNC_STATE_STATE_IN_SYNC"]})
    case.checks.append({"kind": "resync_restart", "port": port, "resyncs": 2})
    case.checks.append({"kind": "undisturbed", "ports": [port]})
    case.checks.append({"kind": "flush_count"})
    case.exempt.append({"port": port, "from_rel": at_rel - 1, "to_rel": at_rel + RESUME_FRAMES + 1})
    sessions = [3 if each == port else 1 for each in range(4)]
    finish_with_reads(case, session_reads(case, sessions) + flush_reads(case))


def check_link_restart(checker, check):
    """The reset restarts the recovery of the port and the flush of the other port of its side."""
    port, side = check["port"], check["side"]
    polled = checker.polls.get("state")
    if not polled or not polled[2]:
        checker.fail(f"port {port} never read {check['state']} after its RESYNC, so the link reset found it "
                     f"in another state")
        return
    resets = [(start, end) for domain, start, end in checker.resets if domain == side]
    if len(resets) != 1:
        checker.fail(f"{len(resets)} resets of {side}, the case makes one")
        return
    start, released = resets[0]
    checker.notes.append(f"port {port}: {check['state']} read at {polled[1] / 1e6:.3f} us, {side} in reset from "
                         f"{start / 1e6:.3f} to {released / 1e6:.3f} us")
    restarts = resync_writes(checker, port, ["resync"])
    if not restarts:
        return

    # The answer to the FLUSH of the RESYNC must still be due at the reset.
    if check["state"] == "WAIT_FLUSH_ACK":
        flushes = checker.sessions(port, restarts[0][1])
        answered = [int(fields[4]) for fields in checker.events(port, "ACK")
                    if flushes and int(fields[2]) == flushes[0][0]]
        if answered and answered[0] < start:
            checker.fail(f"port {port}: FLUSH_ACK {flushes[0][0]} at {answered[0] / 1e6:.3f} us, before the "
                         f"{side} reset, so the reset did not find the port waiting for it")

    reset = (f"the {side} reset", start, released)
    for each in SIDE_PORTS[side]:
        check_restarts(checker, each, (restarts if each == port else []) + [reset], "restart")


def check_stale_ack(checker, check):
    """Between the answer to the old FLUSH and the answer to the new one, SESSION and SYNC_STATE show the new wait."""
    port = check["port"]
    first = checker.writes.get("resync_0")
    if first is None:
        checker.fail(f"port {port}: RESYNC write resync_0 never ran")
        return
    flushes = checker.sessions(port, first[0])
    if len(flushes) < 2:
        checker.fail(f"port {port} sent {len(flushes)} FLUSH after the first RESYNC, the restart needs two")
        return
    (old, _), (new, restarted) = flushes[:2]
    answers = {}
    for fields in checker.events(port, "ACK"):
        if int(fields[4]) > first[0]:
            answers.setdefault(int(fields[2]), int(fields[4]))
    if old not in answers or new not in answers:
        checker.fail(f"port {port}: the MAC answered sessions {sorted(answers)}, not both {old} and {new}")
        return
    # The old answer must reach the link after the RESYNC that restarts the
    # sequence, and in the cycle in which the link takes the new FLUSH, while
    # its session compare still holds the old session.
    events = flush_events(checker, port, first[0])
    if events is None:
        return
    takes = [time for kind, time, values in events if kind == "TAKE" and values[0] == new]
    stale = [(time, values[1]) for kind, time, values in events if kind == "ANSWER" and values[0] == old]
    if not takes or not stale:
        checker.fail(f"port {port}: the link log shows {len(takes)} takes of FLUSH {new} and {len(stale)} reads of "
                     f"FLUSH_ACK {old}")
        return
    second = checker.writes.get("resync_1")
    if second is None or stale[0][0] <= second[1]:
        checker.fail(f"port {port}: FLUSH_ACK {old} reached the link at {stale[0][0] / 1e6:.3f} us, before the RESYNC "
                     f"that restarted its sequence, so no stale answer was tried")
        return
    offset = round((stale[0][0] - takes[0]) / CORE_PS)
    checker.notes.append(f"port {port}: FLUSH_ACK {old} read by the link {offset} cycles after it took FLUSH {new} "
                         f"at {takes[0] / 1e6:.3f} us, session compare {'matched' if stale[0][1] else 'failed'}")
    if offset != 0:
        checker.fail(f"port {port}: FLUSH_ACK {old} reached the link at {stale[0][0] / 1e6:.3f} us, {offset} core "
                     f"cycles from the take of FLUSH {new} at {takes[0] / 1e6:.3f} us, so the case missed the "
                     f"cycle in which the stale answer meets the new FLUSH")

    # From the later of the new FLUSH and the old answer until the new answer
    reads = [(fields[1], int(fields[3], 16), int(fields[4])) for fields in checker.lines("qspi.log")
             if fields[0] == "READ" and fields[1] in ("stale_session", "stale_state")]
    opened = max(restarted, answers[old]) + ANSWER_SETTLE_PS
    between = [(label, value, time) for label, value, time in reads if opened < time < answers[new]]
    sessions = [(value, time) for label, value, time in between if label == "stale_session"]
    states = [(value & 7, time) for label, value, time in between if label == "stale_state"]
    checker.notes.append(f"port {port}: FLUSH {new} at {restarted / 1e6:.3f} us, FLUSH_ACK {old} at "
                         f"{answers[old] / 1e6:.3f} us and {new} at {answers[new] / 1e6:.3f} us, "
                         f"{len(between)} reads between them, states {sorted({state for state, _ in states})}")
    if not sessions or not states:
        checker.fail(f"port {port}: no read of both SESSION and SYNC_STATE between the two answers")
        return
    acked = 1 << check["acked_lsb"]
    wrong = [(value, time) for value, time in sessions if value & 0xFF != new or value & acked]
    if wrong:
        checker.fail(f"port {port}: SESSION read {wrong[0][0]:08x} at {wrong[0][1] / 1e6:.3f} us, after FLUSH {new} "
                     f"and FLUSH_ACK {old} and before FLUSH_ACK {new}, expected session {new} with ACKED clear "
                     f"({len(wrong)} of {len(sessions)} reads)")
    early = [(state, time) for state, time in states if state in (check["acquiring"], check["in_sync"])]
    if early:
        checker.fail(f"port {port}: SYNC_STATE read {early[0][0]} at {early[0][1] / 1e6:.3f} us, before FLUSH_ACK "
                     f"{new} at {answers[new] / 1e6:.3f} us ({len(early)} of {len(states)} reads)")


FLUSH_LOG_FIELDS = {"STATE": 8, "SCAN_END": 5, "SCAN_REL": 6, "TAKE": 4, "ANSWER": 5}


def flush_events(checker, port, after):
    """Lines of the flush log for one port from a time on, as (kind, time, values), or None on a bad line.

    The values follow the port and time fields, and only the state name of
    a STATE line stays a string."""
    events = []
    for number, fields in enumerate(checker.lines("flush.log"), 1):
        try:
            if len(fields) != FLUSH_LOG_FIELDS[fields[0]]:
                raise ValueError
            values = ([fields[3]] if fields[0] == "STATE" else [int(fields[3])]) + [int(value) for value in fields[4:]]
            if int(fields[1]) == port and int(fields[2]) >= after:
                events.append((fields[0], int(fields[2]), values))
        except (KeyError, ValueError):
            checker.fail(f"flush.log line {number} does not parse: {' '.join(fields)}")
            return None
    return events


def check_rescan_window(checker, check):
    """The restart scans a dispatch region that the first scan emptied while its dispatch index stood past 0.

    On the flush log of the port, the first scan after the RESYNC must end
    with a nonzero dispatch index, the port must go from FLUSH_ACK wait back
    to a second scan without a rejoin, and that scan must find the same
    region with a fill count of 0. Only then does a stale index meet an empty
    region. The restarted scan must then release nothing."""
    port = check["port"]
    written = checker.writes.get(check["after"])
    if written is None:
        checker.fail(f"port {port}: RESYNC write {check['after']} never ran")
        return
    events = flush_events(checker, port, written[0])
    if events is None:
        return
    starts = [index for index, (kind, _, fields) in enumerate(events) if kind == "STATE" and fields[0] == "SCAN"]
    ends = [index for index, (kind, _, _) in enumerate(events) if kind == "SCAN_END"]
    if len(starts) < 2 or not ends or ends[0] > starts[1]:
        checker.fail(f"port {port}: {len(starts)} flush scans after {check['after']} at {written[0] / 1e6:.3f} us, "
                     f"the restart needs a second one after the first ends")
        return
    first, end, second = events[starts[0]], events[ends[0]], events[starts[1]]
    between = [fields[0] for kind, _, fields in events[ends[0] + 1:starts[1]] if kind == "STATE"]
    tag, index = end[2]
    second_tag, second_index, second_fill = second[2][1:4]
    checker.notes.append(f"port {port}: first scan from {first[1] / 1e6:.3f} us at region {first[2][1]} index "
                         f"{first[2][2]} with fill {first[2][3]}, ended at {end[1] / 1e6:.3f} us with index {index}; "
                         f"states {' '.join(between)}; second scan from {second[1] / 1e6:.3f} us at region "
                         f"{second_tag} index {second_index} with fill {second_fill}")
    if index == 0:
        checker.fail(f"port {port}: the first scan ended at {end[1] / 1e6:.3f} us with dispatch index 0 in region "
                     f"{tag}, so no stale index could reach the restarted scan and the case missed its window")
    if between != ["REQ", "ACK", "QUIESCE", "BOOKWAIT", "DRAIN"]:
        checker.fail(f"port {port}: states {' '.join(between)} between the two scans, not a restart from the wait "
                     f"for FLUSH_ACK")
    if (second_tag, second_fill) != (tag, 0):
        checker.fail(f"port {port}: the restarted scan found dispatch region {second_tag} with fill {second_fill}, "
                     f"expected region {tag} emptied by the first scan")

    # Nothing is booked for the port between the scans, so the second has nothing to release.
    done = next((time for kind, time, _ in events[starts[1]:] if kind == "SCAN_END"), None)
    if done is None:
        checker.fail(f"port {port}: the restarted scan from {second[1] / 1e6:.3f} us never ended")
        return
    again = [(time, fields) for kind, time, fields in events[starts[1]:] if kind == "SCAN_REL" and time <= done]
    if again:
        time, fields = again[0]
        checker.fail(f"port {port}: the restarted scan released {len(again)} slots, the first slot {fields[2]} at "
                     f"{time / 1e6:.3f} us from region {fields[0]} scan index {fields[1]}, after the first scan "
                     f"had emptied every region")


LINK_RESTART_SCENARIOS = {
    "link_restart": sc_link_restart,
    "stale_ack": sc_stale_ack,
}

LINK_RESTART_CHECKS = {
    "link_restart": check_link_restart,
    "stale_ack": check_stale_ack,
    "rescan_window": check_rescan_window,
}

SCENARIOS.update(LINK_RESTART_SCENARIOS)


# ----------------------------------------------------------------------------
# Planted errors
# ----------------------------------------------------------------------------

def rewrite(path, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines = change(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def plant_session(folder, check):
    """The retried FLUSH carries the session of the lost one."""
    def change(lines):
        flushes = [index for index, line in enumerate(lines) if line.startswith("FLUSH ")]
        fields = lines[flushes[-1]].split()
        fields[2] = str(int(fields[2]) - 1)
        lines[flushes[-1]] = " ".join(fields)
        return lines
    rewrite(os.path.join(folder, f"mac{check['port']}.log"), change)
    return "FLUSH sessions"


def plant_running_clock(folder, check):
    """The MAC of the side never saw its forwarded clock stop."""
    rewrite(os.path.join(folder, f"mac{check['ports'][0]}.log"),
            lambda lines: [line for line in lines if not line.startswith("CLOCK_STOP")])
    return "saw the forwarded clock stop 0 times"


def plant_uncounted(folder, check):
    """One drop fewer in INGRESS_NO_MEMBER."""
    def change(lines):
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[:2] == ["READ", "no_member_end"]:
                fields[3] = f"{int(fields[3], 16) - 1:08x}"
                lines[index] = " ".join(fields)
        return lines
    rewrite(os.path.join(folder, "qspi.log"), change)
    return "INGRESS_NO_MEMBER rose by"


def plant_slow_edit(folder, check):
    """The last result of the store comes 9,300 cycles later."""
    def change(lines):
        last = max(index for index, line in enumerate(lines) if line.startswith("DONE "))
        fields = lines[last].split()
        fields[3] = str(int(fields[3]) + int(9300 * CORE_PS))
        lines[last] = " ".join(fields)
        return lines
    rewrite(os.path.join(folder, "edits.log"), change)
    return "from its take to its result"


PLANTS = {"lost_ack": plant_session, "lock_drop": plant_running_clock, "last_member": plant_uncounted,
          "edit_bound": plant_slow_edit}


def negative(folders):
    """Each review-row case must reject a copy of its own run with one planted error."""
    failed = 0
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        if not os.path.exists(os.path.join(folder, "check.log")):
            print(f"FAIL  {name}: no finished run in {folder}")
            failed += 1
            continue
        with open(os.path.join(folder, "case.json")) as handle:
            checks = [check for check in json.load(handle)["checks"] if check["kind"] in PLANTS]
        if not checks:
            print(f"FAIL  {name}: the case has no review-row check to plant an error for")
            failed += 1
            continue
        planted = folder.rstrip("/") + ".planted"
        subprocess.run(["rm", "-rf", planted], check=True)
        subprocess.run(["cp", "-r", folder, planted], check=True)
        expected = PLANTS[checks[0]["kind"]](planted, checks[0])
        checker = ReviewChecker(planted)
        checker.run()
        hits = [text for text in checker.errors if expected in text]
        if hits:
            print(f"PASS  {name}: planted error rejected, {hits[0]}")
        else:
            print(f"FAIL  {name}: planted error passed the checker ({len(checker.errors)} other errors)")
            failed += 1
    print(f"tb-rows-negative: {len(folders) - failed} rejected, {failed} not")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Mailbox frames and return-pair code errors
# ----------------------------------------------------------------------------

RETURN_SYMBOL_PS = 66_667
BURST_SYMBOLS = 64
PREAMBLE = bytes([0x55] * 7 + [0xD5])


def sc_mailbox(case, desc):
    """CLEAR, sixteen TX_DATA writes and START with LENGTH 64 on each uplink."""
    reg = case.reg
    words = desc.get("words", 16)
    busy = 1 << reg["REG_UPLINK_TX_STATUS_BUSY_LSB"]
    error = 1 << reg["REG_UPLINK_TX_STATUS_ERROR_LSB"]
    count_lsb = reg["REG_UPLINK_TX_STATUS_WORDS_LSB"]
    count_mask = ((1 << reg["REG_UPLINK_TX_STATUS_WORDS_WIDTH"]) - 1) << count_lsb
    case.start_traffic()
    case.idle_until(0, 1000)

    frames = []
    for uplink in desc.get("uplinks", [0, 1]):
        data = [case.rng.randrange(1 << 32) for _ in range(words)]
        case.write(f"REG_UPLINK_TX_COMMAND_{uplink}", 1 << reg["REG_UPLINK_TX_COMMAND_CLEAR_LSB"])
        case.read(f"REG_UPLINK_TX_STATUS_{uplink}", f"mailbox_cleared_{uplink}", 0, count_mask | error | busy)
        for word in data:
            case.write(f"REG_UPLINK_TX_DATA_{uplink}", word)
        case.read(f"REG_UPLINK_TX_STATUS_{uplink}", f"mailbox_words_{uplink}", words << count_lsb,
                  count_mask | error | busy)
        case.write(f"REG_UPLINK_TX_COMMAND_{uplink}", 1 << reg["REG_UPLINK_TX_COMMAND_START_LSB"] | 4 * words)
        # 8 + 4 x words + 4 bytes at 8 ns, well inside the wait
        case.wait_ns(desc.get("send_wait_ns", 3000))
        case.read(f"REG_UPLINK_TX_STATUS_{uplink}", f"mailbox_sent_{uplink}", 0, count_mask | error | busy)
        frames.append({"uplink": uplink, "bytes": b"".join(word.to_bytes(4, "big") for word in data).hex()})

    case.checks.append({"kind": "mailbox", "frames": frames})
    case.finish(drain_frames=1, counters=False)


def sc_return_errors(case, desc):
    """Invalid symbols, a K28.5 of the wrong disparity and CREDITs with a bad CRC on one port's return pair."""
    reg = case.reg
    port = desc.get("port", 2)
    tb_gen.simple_groups(case, 1, [1, 1, 1, 1])
    case.provision()
    before = [(f"REG_LINK_CODE_ERRORS_{port}", "code_errors_before"),
              (reg.counter(f"PORT{port}_CODE_ERRORS"), "code_count_before"),
              (reg.counter(f"PORT{port}_SYNC_LOSSES"), "sync_losses_before")]
    for name, label in before:
        case.read(name, label, 0, 0)
    case.start_traffic()

    kinds = {"invalid": desc.get("invalid", 3), "disparity": desc.get("disparity", 1),
             "bad_credits": desc.get("bad_credits", 2)}
    prefix = f"port{port}_ret_"
    case.params[prefix + "errors_frame"] = desc.get("error_frame", 1)
    case.params[prefix + "spacing"] = desc.get("spacing", 150)
    for kind, count in kinds.items():
        case.params[prefix + kind] = count

    # Copies in every frame, so each bad CREDIT carries units
    for rel in range(desc.get("frames", 10)):
        for uplink in range(2):
            case.at(uplink, rel, 3000 + 8000 * uplink)
            case.packet(uplink, 512, 0)

    case.checks.append({"kind": "return_errors", "port": port, "units": case.params["credit_units"], **kinds})
    finish_with_reads(case, [(f"REG_LINK_CODE_ERRORS_{port}", "code_errors_after", 0, 0),
                             (reg.counter(f"PORT{port}_CODE_ERRORS"), "code_count_after", 0, 0),
                             (reg.counter(f"PORT{port}_SYNC_LOSSES"), "sync_losses_after", 0, 0),
                             (f"REG_LINK_CREDITS_{port}", "credits_after", 0, 0)])


def check_mailbox(checker, check):
    """Preamble, SFD, the words in the order written, first byte in bits 31:24, and their FCS."""
    for uplink in sorted({frame["uplink"] for frame in check["frames"]}):
        wanted = [bytes.fromhex(frame["bytes"]) for frame in check["frames"] if frame["uplink"] == uplink]
        sent = [fields for fields in checker.lines(f"tx{uplink}_bytes.log", required=False) if fields[0] == "TXBYTES"]
        if len(sent) != len(wanted):
            checker.fail(f"uplink {uplink} sent {len(sent)} mailbox frames, {len(wanted)} were started")
        for number, (fields, body) in enumerate(zip(sent, wanted)):
            raw = bytes.fromhex(fields[5]) if len(fields) > 5 else b""
            where = f"uplink {uplink} mailbox frame {number} at {int(fields[4]) / 1e6:.3f} us"
            if raw[:8] != PREAMBLE:
                checker.fail(f"{where}: starts {raw[:8].hex()}, expected preamble and SFD {PREAMBLE.hex()}")
                continue
            data, fcs = raw[8:-4], raw[-4:]
            good = fields[3] == "0"
            if not good:
                checker.fail(f"{where}: TX_CTL error inside the frame")
            if data != body:
                offset = next((index for index in range(min(len(data), len(body))) if data[index] != body[index]),
                              min(len(data), len(body)))
                word = offset // 4
                text = (f"{where}: {len(data)} bytes after the SFD, {len(body)} written; first difference at byte "
                        f"{offset}, word {word} sent as {data[4 * word:4 * word + 4].hex() or 'nothing'}, "
                        f"written as {body[4 * word:4 * word + 4].hex() or 'nothing'}")
                if len(data) == len(body) and data[4:] == body[:-4]:
                    text += "; the frame is one word late, it opens with an unwritten word and lacks the last"
                checker.fail(text)
                good = False
            if fcs != (zlib.crc32(data) & 0xFFFFFFFF).to_bytes(4, "little"):
                checker.fail(f"{where}: FCS {fcs.hex()} does not match the bytes sent")
                good = False
            if good:
                checker.notes.append(f"{where}: {len(body)} bytes as written, FCS good")


def check_return_errors(checker, check):
    """Every invalid symbol and bad CRC counted once, the port in sync and its credits made good."""
    port = check["port"]
    sent = {"invalid": [], "disparity": [], "bad_crc": []}
    for fields in checker.events(port, "RET_ERROR"):
        sent[fields[2]].append(int(fields[3]))
    repeats = checker.events(port, "RET_REPEAT")
    asked = {"invalid": check["invalid"], "disparity": check["disparity"], "bad_crc": check["bad_credits"]}
    for kind, count in asked.items():
        if len(sent[kind]) != count:
            checker.fail(f"port {port}: the MAC sent {len(sent[kind])} return-pair errors of kind {kind}, "
                         f"the case asks for {count}")
    if len(repeats) != check["bad_credits"]:
        checker.fail(f"port {port}: the MAC repeated its running count {len(repeats)} times after "
                     f"{check['bad_credits']} bad CREDITs")
    times = sorted(time for kind in sent.values() for time in kind)
    closest = min((later - earlier for earlier, later in zip(times, times[1:])), default=None)
    if closest is not None and closest < BURST_SYMBOLS * RETURN_SYMBOL_PS:
        checker.fail(f"port {port}: two injected errors {closest / 1e3:.0f} ns apart, inside the "
                     f"{BURST_SYMBOLS}-symbol burst window")

    # Each invalid symbol and each bad CRC is a code error. Whether a K28.5 of
    # the wrong disparity is one as well depends on the decoder, so it may
    # add one.
    low = check["invalid"] + check["bad_credits"]
    high = low + check["disparity"]
    window = checker.read_value("code_errors_after")
    first, last = checker.read_value("code_count_before"), checker.read_value("code_count_after")
    counted = None if first is None or last is None else (last - first) & 0xFFFFFFFF
    checker.notes.append(f"port {port}: CODE_ERRORS {window}, PORT{port}_CODE_ERRORS rose by {counted}, "
                         f"{low} to {high} expected")
    if window is not None and not low <= window <= high:
        checker.fail(f"port {port}: CODE_ERRORS reads {window} after {check['invalid']} invalid symbols, "
                     f"{check['disparity']} K28.5 of the wrong disparity and {check['bad_credits']} bad CRCs, "
                     f"expected {low} to {high}")
    if counted is not None and not low <= counted <= high:
        checker.fail(f"port {port}: PORT{port}_CODE_ERRORS rose by {counted}, expected {low} to {high}")
    if window is not None and counted is not None and window != counted:
        checker.fail(f"port {port}: CODE_ERRORS reads {window} but PORT{port}_CODE_ERRORS rose by {counted}")

    losses = [checker.read_value(label) for label in ("sync_losses_before", "sync_losses_after")]
    if None not in losses and losses[1] != losses[0]:
        checker.fail(f"port {port}: PORT{port}_SYNC_LOSSES rose by {losses[1] - losses[0]}, "
                     f"the port must stay in sync")
    start = times[0] if times else checker.traffic_start()
    flushed = [int(fields[3]) for fields in checker.events(port, "FLUSH")
               if start is not None and int(fields[3]) > start]
    if flushed:
        checker.fail(f"port {port} sent FLUSH at {flushed[0] / 1e6:.3f} us, after the first injected error")
    credits = checker.read_value("credits_after")
    if credits is not None and credits & 0x3FF != check["units"]:
        checker.fail(f"port {port}: CREDITS reads {credits & 0x3FF} once every frame has ended, the MAC "
                     f"returned all {check['units']} units")


MISC_SCENARIOS = {"mailbox": sc_mailbox, "return_errors": sc_return_errors}
MISC_CHECKS = {"mailbox": check_mailbox, "return_errors": check_return_errors}
SCENARIOS.update(MISC_SCENARIOS)


# ----------------------------------------------------------------------------
# Generator, checker and runner
# ----------------------------------------------------------------------------

def run_case(name, args):
    """tb_run's case run, with this file's generator and checker."""
    description = os.path.join(ROOT, "tests/cases/top", name + ".toml")
    out = os.path.join(args.out, name)
    os.makedirs(out, exist_ok=True)
    for stale in os.listdir(out):
        os.remove(os.path.join(out, stale))

    this = os.path.abspath(__file__)
    gen = subprocess.run([sys.executable, this, "gen", description, "--out", out], capture_output=True, text=True)
    if gen.returncode != 0:
        return "FAIL", f"generator: {(gen.stderr or gen.stdout).strip()}"

    start = time.time()
    with open(os.path.join(out, "sim.log"), "w") as log:
        try:
            extra = [arg.replace("{out}", out) for arg in args.plusarg]
            sim = subprocess.run([args.sim, f"+case={out}", *extra], stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
            code = sim.returncode
        except subprocess.TimeoutExpired:
            return "FAIL", f"simulation timed out after {args.timeout} s"
    elapsed = time.time() - start

    check = subprocess.run([sys.executable, this, "check", out], capture_output=True, text=True)
    with open(os.path.join(out, "check.log"), "w") as log:
        log.write(check.stdout + check.stderr)
    lines = [line for line in check.stdout.splitlines() if line.strip()]
    summary = lines[-1] if lines else check.stderr.strip().splitlines()[-1:]
    if code != 0:
        return "FAIL", f"simulator exit {code} after {elapsed:.0f} s, {summary}"
    state = "PASS" if check.returncode == 0 else "FAIL"
    return state, f"{elapsed:.0f} s, {summary}"


def main():
    commands = ("gen", "check", "run", "negative")
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        print(f"usage: top_cases.py {{{','.join(commands)}}} ...", file=sys.stderr)
        return 2
    command = sys.argv.pop(1)
    if command == "negative":
        return negative(sys.argv[1:])

    # Each stock entry point reads sys.argv and looks up its scenario table,
    # checker class and case runner by name when it runs.
    if command == "gen":
        sys.argv[0] = "tb_gen.py"
        clash = set(SCENARIOS) & set(tb_gen.SCENARIOS)
        if clash:
            print(f"top_cases: scenarios {sorted(clash)} are already in tb_gen", file=sys.stderr)
            return 1
        tb_gen.SCENARIOS.update(SCENARIOS)
        return tb_gen.main()
    if command == "check":
        sys.argv[0] = "tb_check.py"
        tb_check.Checker = ReviewChecker
        return tb_check.main()
    sys.argv[0] = "tb_run.py"
    tb_run.run_case = run_case
    return tb_run.main()


if __name__ == "__main__":
    sys.exit(main())
