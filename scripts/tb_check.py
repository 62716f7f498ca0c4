#!/usr/bin/env python3
# ============================================================================
# tb_check.py : top-level testbench checker against the reference model
# ============================================================================
import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.replicator.classifier import packet_key  # noqa: E402
from model.replicator.cipher import crypt  # noqa: E402
from model.replicator.replicate import make_copy  # noqa: E402
from model.replicator.rewrite import copy_bytes, is_tagged  # noqa: E402
from model.replicator.tables import CopyLists, KeyState, OnuEntry  # noqa: E402
from model.replicator.xgem import unpack_header  # noqa: E402

CORE_PS = 1e6 / 90.0
GUARD_PS = 1_000_000
CUT_GRACE_PS = 1_000_000
# Last byte at the uplink pins to the member-count read, at most: receive
# store drain of two 1,522 B frames and lookup (Specification, section 6.2)
COUNT_READ_PS = 5_000_000
EDIT_LIMIT_PS = 125_000_000
STARVE_GRACE_PS = 2_000_000
MARK = b"TBPK"
ID_OFFSET = 46
SLOTS = 2048
LEDGER_REPORTS = 12
# Operations named beside an ev_ref_error pulse, which trails its operation
# through the manager's pipeline by five cycles or more
REF_ERROR_LOOKBACK_PS = 400_000


def us(time):
    return f"{time / 1e6:.3f} us"


# ----------------------------------------------------------------------------
# Slot ledger
# ----------------------------------------------------------------------------

class SlotLedger:
    """Reference count of every buffer slot, kept from the handshakes of the buffer manager.

    A slot leaves the pool when the write path takes it, gets the number of
    its member ports from booking, loses one reference at each port's release
    and goes back to the pool once the count is zero. A release between the
    take and the set is held, as the Interface, section 9, allows, and the
    set then counts it. An abort sends a taken slot back unset. A core reset
    clears the manager, so it clears the ledger."""

    def __init__(self):
        self.errors = []
        self.uses = {}
        self.last_free = {}
        self.recent = []
        self.totals = {"TAKE": 0, "SET": 0, "REL": 0, "FREE": 0, "ABORT": 0, "RESET": 0, "held": 0}
        self.peak = 0
        self.end = None

    def fail(self, text):
        self.errors.append(text)

    @staticmethod
    def story(use):
        parts = [f"taken at {us(use['taken'])}"]
        if use["set"] is not None:
            parts.append(f"set at {us(use['set'][0])} with count {use['set'][1]}")
        if use["releases"]:
            parts.append("released by " + ", ".join(f"port {port} at {us(time)}" for port, time in use["releases"]))
        return ", ".join(parts)

    def pool_story(self, slot):
        if slot not in self.last_free:
            return "had been in the pool since the start or the last core reset"
        time, use = self.last_free[slot]
        return f"had gone back to the pool at {us(time)} ({self.story(use)}) and was not taken again"

    def take(self, time, slot):
        if slot in self.uses:
            self.fail(f"slot {slot} taken from the pool at {us(time)} while still in use "
                      f"({self.story(self.uses[slot])})")
        self.uses[slot] = {"taken": time, "set": None, "count": 0, "releases": [], "zero": None}
        self.peak = max(self.peak, len(self.uses))

    def set(self, time, slot, count):
        use = self.uses.get(slot)
        if use is None:
            self.fail(f"slot {slot} set with count {count} at {us(time)}, but it {self.pool_story(slot)}")
            return
        if use["set"] is not None:
            self.fail(f"slot {slot} set a second time at {us(time)} with count {count} ({self.story(use)})")
            return
        held = len(use["releases"])
        use["set"] = (time, count)
        use["count"] += count
        if use["count"] < 0:
            self.fail(f"slot {slot} set with count {count} at {us(time)} after {held} held releases "
                      f"({self.story(use)})")
        if use["count"] <= 0:
            use["zero"] = time

    def release(self, time, port, slot):
        use = self.uses.get(slot)
        if use is None:
            self.fail(f"port {port} released slot {slot} at {us(time)} with no reference outstanding: the slot "
                      f"{self.pool_story(slot)}")
            return
        earlier = [when for each, when in use["releases"] if each == port]
        if use["zero"] is not None:
            self.fail(f"port {port} released slot {slot} at {us(time)} after its count reached zero at "
                      f"{us(use['zero'])} ({self.story(use)})")
        elif earlier:
            self.fail(f"port {port} released slot {slot} a second time at {us(time)}, first at {us(earlier[0])} "
                      f"({self.story(use)})")
        use["releases"].append((port, time))
        if use["set"] is None:
            self.totals["held"] += 1
            use["count"] -= 1
        elif use["zero"] is None:
            use["count"] -= 1
            if use["count"] == 0:
                use["zero"] = time

    def abort(self, time, slot):
        use = self.uses.get(slot)
        if use is None or use["set"] is not None or use["releases"]:
            what = self.pool_story(slot) if use is None else f"was in use ({self.story(use)})"
            self.fail(f"slot {slot} aborted at {us(time)}, but it {what}")
            if use is None:
                return
        use["zero"] = time

    def free(self, time, slot):
        use = self.uses.pop(slot, None)
        if use is None:
            self.fail(f"slot {slot} returned to the pool at {us(time)}, but it {self.pool_story(slot)}")
            return
        if use["set"] is None and use["zero"] is None:
            self.fail(f"slot {slot} returned to the pool at {us(time)} before its set ({self.story(use)})")
        elif use["zero"] is None:
            self.fail(f"slot {slot} returned to the pool at {us(time)} while {use['count']} references remain "
                      f"({self.story(use)})")
        self.last_free[slot] = (time, use)

    def ref_error(self, time):
        near = [text for when, text in self.recent if time - REF_ERROR_LOOKBACK_PS <= when < time]
        self.fail(f"ev_ref_error at {us(time)}" + (f", after {'; '.join(near[-4:])}" if near else ""))

    def reset(self, time):
        self.uses = {}
        self.last_free = {}

    def finish(self, time, pool_ready, free_slots):
        self.end = time
        for slot, use in sorted(self.uses.items()):
            self.fail(f"slot {slot} never went back to the pool by the end of the run at {us(time)} "
                      f"({self.story(use)}, {use['count']} references left)")
        if pool_ready and free_slots != SLOTS - len(self.uses):
            self.fail(f"the manager counts {free_slots} free slots at the end, the ledger "
                      f"{SLOTS - len(self.uses)}")

    def apply(self, fields):
        """One line of slots.log. Returns False for a line that does not parse."""
        arity = {"TAKE": 2, "SET": 3, "REL": 3, "FREE": 2, "ABORT": 2, "REF_ERROR": 1, "RESET": 1, "END": 3}
        if fields[0] not in arity or len(fields) != arity[fields[0]] + 1:
            return False
        try:
            values = [int(field) for field in fields[1:]]
        except ValueError:
            return False
        kind, time = fields[0], values[0]
        if kind in self.totals:
            self.totals[kind] += 1
        if kind == "TAKE":
            self.take(time, values[1])
        elif kind == "SET":
            self.set(time, values[1], values[2])
            self.recent.append((time, f"set of slot {values[1]} at {us(time)}"))
        elif kind == "REL":
            self.release(time, values[1], values[2])
            self.recent.append((time, f"release of slot {values[2]} by port {values[1]} at {us(time)}"))
        elif kind == "FREE":
            self.free(time, values[1])
        elif kind == "ABORT":
            self.abort(time, values[1])
        elif kind == "REF_ERROR":
            self.ref_error(time)
        elif kind == "RESET":
            self.reset(time)
        else:
            self.finish(time, values[1], values[2])
        del self.recent[:-8]
        return True


class Checker:
    def __init__(self, case_dir):
        self.dir = case_dir
        self.errors = []
        self.notes = []

    def fail(self, text):
        self.errors.append(text)

    def lines(self, name, required=True):
        path = os.path.join(self.dir, name)
        if not os.path.exists(path):
            if required:
                self.fail(f"{name} is missing")
            return []
        with open(path) as handle:
            return [line.split() for line in handle if line.strip()]

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    def load(self):
        with open(os.path.join(self.dir, "case.json")) as handle:
            self.case = json.load(handle)
        case = self.case
        self.first_frame = case["first_frame"]
        self.lead_ps = case["cutoff_lead"] * CORE_PS
        self.budget = case["budget"]

        self.group_of = {}
        for group, vid, address in case["groups"]:
            self.group_of[(vid or 0, address)] = group
        self.lists = CopyLists()
        self.lists.fanout_limit = [255] * 4
        for group, port, onu in case["members"]:
            self.lists.insert(group, port, onu)
        self.onu_entry = {}
        self.onu_by_gem = {}
        for port, onu, gem, vid, pcp in case["onus"]:
            self.onu_entry[(port, onu)] = OnuEntry(gem, vid, pcp, True)
            self.onu_by_gem[(port, gem)] = onu
        self.key_plan = {(port, onu): [bytes.fromhex(k) for k in keys] for port, onu, keys in case["keys"]}
        self.packets = {int(ident): info for ident, info in case["packets"].items()}
        for info in self.packets.values():
            frame = bytes.fromhex(info["hex"])
            info["bytes"] = frame[:-4]
            key = packet_key(info["bytes"])
            info["group"] = self.group_of.get((key.vid, key.address)) if key and info["kind"] == "good" else None

        # testbench logs
        self.base = None
        self.tb_errors = []
        self.resets = []
        self.edit_times = []
        result = None
        for fields in self.lines("tb.log"):
            if fields[0] == "BASE":
                self.base = int(fields[1])
            elif fields[0] == "ERR":
                self.tb_errors.append((int(fields[1]), " ".join(fields[2:])))
            elif fields[0] == "RESET":
                self.resets.append((fields[1], int(fields[2]), int(fields[3])))
            elif fields[0] == "RESULT":
                result = int(fields[1])
        if result is None:
            self.fail("tb.log has no RESULT line, the simulation did not finish")

        self.arrival = {}
        for uplink in range(2):
            for fields in self.lines(f"uplink{uplink}.log"):
                if fields[0] == "FRAME":
                    self.arrival[int(fields[2])] = int(fields[3])

        self.copies = []
        self.maps = {}
        self.syncs = {}
        self.flushes = []
        self.discards = []
        self.hold = {}
        for port in range(4):
            for fields in self.lines(f"mac{port}.log"):
                kind = fields[0]
                if kind == "COPY":
                    self.copies.append({
                        "port": port, "frame": int(fields[2]), "seq": int(fields[3]),
                        "key_index": int(fields[4]), "gem": int(fields[5]), "len": int(fields[6]),
                        "time": int(fields[7]), "data": bytes.fromhex(fields[8]) if len(fields) > 8 else b""})
                elif kind == "MAP":
                    self.maps[(port, int(fields[2]))] = {"count": int(fields[3]), "time": int(fields[4])}
                elif kind == "SYNC":
                    self.syncs.setdefault(int(fields[2]), {})[port] = int(fields[3])
                elif kind == "FLUSH":
                    self.flushes.append((port, int(fields[3])))
                elif kind == "DISCARD":
                    self.discards.append({"port": port, "kind": fields[2], "tag": int(fields[3]),
                                          "seq": int(fields[4]), "time": int(fields[5])})
                elif kind in ("HOLD", "STARVED", "RELEASE", "CREDIT"):
                    self.hold.setdefault(port, {}).setdefault(kind, int(fields[2 if kind != "CREDIT" else 3]))
                elif kind == "LATE":
                    self.hold.setdefault(port, {}).setdefault("late", set()).add(int(fields[2]))

        self.reads = {}
        self.sram_model = None
        self.writes = {}
        self.polls = {}
        for fields in self.lines("qspi.log", required=False):
            if fields[0] == "READ":
                self.reads.setdefault(fields[1], []).append(int(fields[3], 16))
            elif fields[0] == "WRITE":
                self.writes[fields[1]] = (int(fields[4]), int(fields[5]))
            elif fields[0] == "POLL":
                self.polls[fields[1]] = (int(fields[4]), int(fields[5]), fields[6] == "1")
            elif fields[0] == "SRAM":
                self.sram_model = (int(fields[1]), int(fields[2]), int(fields[3]))

    def check_tb_errors(self):
        excused = 0
        for time, text in self.tb_errors:
            if self.exempt_lateness(time, text):
                excused += 1
            elif not self.link_reset_noise(time, text):
                self.fail(f"testbench: {text}")
        if excused:
            self.notes.append(f"{excused} late or missing copies in frames that the case exempts")

    # Where a case lets a port's frames be late, for example after an illegal
    # frame budget, the MAC model's timing and completeness errors of that
    # port are expected. Line, CRC and credit errors never are.
    def exempt_lateness(self, time, text):
        kinds = ("after its latest time", "ended with", "after its frame ended", "arrived in place of",
                 "beyond its map", "was closed and complete", "no map for frame", "after its boundary",
                 "started with copies but no map")
        if not text.startswith("mac ") or not any(kind in text for kind in kinds):
            return False
        port = int(text.split()[1].rstrip(":"))
        frame = self.arrival_frame(time)
        if frame is None or self.base is None:
            return False
        rel = frame - self.first_frame - self.base
        return any(window.get("late") and window["port"] in (port, -1) and window["from_rel"] <= rel <= window["to_rel"]
                   for window in self.case["exempt"])

    # A link in reset drives no symbols, so line errors that the MAC model
    # reports on its ports until shortly after the release are expected.
    def link_reset_noise(self, time, text):
        ports = {"link_l": (0, 1), "link_r": (2, 3)}
        line_error = any(word in text for word in ("code error", "unexpected symbol", "missing pad", "inside a message"))
        for domain, start, end in self.resets:
            for port in ports.get(domain, ()):
                if line_error and text.startswith(f"mac {port}:") and start <= time <= end + 5_000_000:
                    return True
        return False

    # ------------------------------------------------------------------------
    # List edits during traffic
    # ------------------------------------------------------------------------
    def load_edits(self):
        """Member lists of each edited group and port, with the span in which each edit took effect."""
        self.timeline = {}
        self.count_time = {}
        lists = {}
        for edit in self.case.get("edits", []):
            label = edit["label"]
            key = (edit["group"], edit["port"])
            write = self.writes.get(label)
            poll = self.polls.get(label)
            status = self.reads.get(label, [None])[0]
            if write is None or poll is None or status is None:
                self.fail(f"{label} ({edit['op']} ONU {edit['onu']} on port {edit['port']}) never ran")
                continue
            done = poll[1] if poll[2] else None
            if done is None:
                self.fail(f"{label} did not end within the poll")
            elif done - write[0] > EDIT_LIMIT_PS:
                self.fail(f"{label} ({edit['op']} on port {edit['port']}) took {(done - write[0]) / 1e6:.1f} us "
                          f"from command to status, more than 125 us")
            self.edit_times.append((done - write[0]) if done is not None else None)
            if (status >> 4) & 0xF or status & 2:
                continue
            if key not in lists:
                lists[key] = self.lists.onus(edit["port"], edit["group"])
                self.timeline[key] = []
            onus = list(lists[key])
            if edit["op"] == "DELETE" and edit["onu"] in onus:
                onus.remove(edit["onu"])
            elif edit["op"] == "INSERT" and edit["onu"] not in onus:
                onus.append(edit["onu"])
            lists[key] = onus
            self.timeline[key].append((write[1], done if done is not None else float("inf"), onus))
        if self.timeline:
            self.load_list_log()

    def load_list_log(self):
        """Count reads and commits seen inside the copy-list store, where the testbench logs them.

        lists.log holds COUNT group time for each count read of a booking
        request and COMMIT port group time for each edit that changed a list.
        A packet without a count read is judged by the edit windows
        (candidates)."""
        entries = self.lines("lists.log", required=False)
        if not entries:
            self.fail("lists.log is missing, so the count reads and commits of the copy-list store "
                      "cannot order the packets against the edits")
            return
        reads = {}
        commits = {}
        for fields in entries:
            if fields[0] == "COUNT":
                reads.setdefault(int(fields[1]), []).append(int(fields[2]))
            elif fields[0] == "COMMIT":
                commits.setdefault((int(fields[2]), int(fields[1])), []).append(int(fields[3]))
            else:
                self.fail(f"lists.log: unknown line {' '.join(fields)}")

        # The i-th commit of a list is its i-th edit that changed it, and it
        # must fall between the end of the command write and the status.
        # Commits of provisioning come before the first edit.
        for key, timeline in self.timeline.items():
            first = min(self.writes[edit["label"]][0] for edit in self.case["edits"]
                        if (edit["group"], edit["port"]) == key and edit["label"] in self.writes)
            times = [time for time in commits.get(key, []) if time >= first]
            if len(times) != len(timeline):
                self.fail(f"group {key[0]} on port {key[1]}: {len(times)} commits for {len(timeline)} edits")
                continue
            for index, (time, (write_end, done, onus)) in enumerate(zip(times, timeline)):
                if not write_end <= time <= done:
                    self.fail(f"group {key[0]} on port {key[1]}: commit at {time / 1e6:.3f} us outside its "
                              f"edit, {write_end / 1e6:.3f} to {done / 1e6:.3f} us")
                timeline[index] = (time, time, onus)

        # Count reads pair with the packets of their group in arrival order.
        # A packet dropped before booking has no read, and a read more than
        # COUNT_READ_PS after a packet's arrival belongs to a later packet.
        groups = {group for group, _ in self.timeline}
        for group in groups:
            packets = sorted((time, ident) for ident, time in self.arrival.items()
                             if self.packets.get(ident, {}).get("group") == group)
            times = sorted(reads.get(group, []))
            position = 0
            for arrival, ident in packets:
                while position < len(times) and times[position] < arrival:
                    self.fail(f"count read of group {group} at {times[position] / 1e6:.3f} us has no packet")
                    position += 1
                if position < len(times) and times[position] <= arrival + COUNT_READ_PS:
                    self.count_time[ident] = times[position]
                    position += 1

    def candidates(self, port, group, arrival, ident=None):
        """Member lists that a packet arriving at this time may get on a port.

        A packet gets the list as it stands when its count is read. With
        lists.log that moment and each commit are known. Otherwise an edit
        committed after its command write ended and before the status that
        showed it done, and the count is read after the packet's arrival and
        at most COUNT_READ_PS later, so every list between is accepted."""
        timeline = self.timeline.get((group, port))
        start = self.lists.onus(port, group)
        if not timeline or arrival is None:
            return [start]
        states = [start] + [onus for _, _, onus in timeline]
        read = self.count_time.get(ident)
        if read is not None:
            return [states[sum(1 for commit, _, _ in timeline if commit < read)]]
        low = sum(1 for _, done, _ in timeline if done <= arrival)
        high = sum(1 for write_end, _, _ in timeline if write_end <= arrival + COUNT_READ_PS)
        return states[low:max(low, high) + 1]

    def member_count(self, port, group, arrival, ident=None):
        return max(len(onus) for onus in self.candidates(port, group, arrival, ident))

    # ------------------------------------------------------------------------
    # Frame timing
    # ------------------------------------------------------------------------
    def boundary(self, frame):
        times = self.syncs.get(frame)
        return min(times.values()) if times else None

    def epoch_frame(self, time):
        """The frame whose cutoff is the first one after time, and how close it is."""
        for frame in sorted(self.syncs):
            start = self.boundary(frame)
            if start - self.lead_ps > time:
                return frame, min(start - self.lead_ps - time, time - (self.boundary(frame - 1) or 0) + self.lead_ps)
        return None, 0

    def arrival_frame(self, time):
        best = None
        for frame in sorted(self.syncs):
            if self.boundary(frame) <= time:
                best = frame
        return best

    def exempt(self, port, frame):
        if self.base is None:
            return True
        rel = frame - self.first_frame - self.base
        for window in self.case["exempt"]:
            if window["port"] in (port, -1) and window["from_rel"] <= rel <= window["to_rel"]:
                return True
        return False

    # ------------------------------------------------------------------------
    # Keys
    # ------------------------------------------------------------------------
    def key_state(self, port, onu, frame):
        """Slot and key in force for a copy of a frame, from the arms of the case."""
        # Provisioning writes the first key into slot 1. A key loaded before an
        # arm replaces the slot that is not current, and the arm swaps at S.
        keys = self.key_plan.get((port, onu), [bytes(16)])
        slots = [bytes(16), keys[0]]
        current = 0
        switches = sorted((arm for arm in self.case["arms"] if arm["port"] == port and arm["onu"] == onu),
                          key=lambda arm: arm["rel"])
        for arm in switches:
            if "key" in arm:
                slots[current ^ 1] = keys[arm["key"]]
            if frame < self.first_frame + self.base + arm["rel"]:
                break
            current ^= 1
        return KeyState(keys=slots, armed=False, frame=0, current=current)

    # ------------------------------------------------------------------------
    # Copies
    # ------------------------------------------------------------------------
    def identify(self, copy):
        """The packet id found by decrypting the copy under either slot of its ONU."""
        onu = self.onu_by_gem.get((copy["port"], copy["gem"]))
        if onu is None or len(copy["data"]) < 8 + ID_OFFSET + 8:
            return None, onu
        state = self.key_state(copy["port"], onu, copy["frame"])
        for key in state.keys:
            plain = crypt(key, copy["frame"], copy["gem"], copy["seq"], copy["data"][8:8 + ID_OFFSET + 8])
            if plain[ID_OFFSET:ID_OFFSET + 4] == MARK:
                return int.from_bytes(plain[ID_OFFSET + 4:ID_OFFSET + 8], "big"), onu
        return None, onu

    def check_copies(self):
        by_packet = {}
        for copy in self.copies:
            ident, onu = self.identify(copy)
            where = f"port {copy['port']} frame {copy['frame']} seq {copy['seq']}"
            if ident is None or ident not in self.packets:
                self.fail(f"copy at {where} matches no packet (gem {copy['gem']:#x})")
                continue
            info = self.packets[ident]
            if info["group"] is None:
                self.fail(f"copy at {where} is of packet {ident}, a {info['kind']} frame that must be dropped")
                continue
            header, hec_ok = unpack_header(copy["data"][:8])
            if not hec_ok:
                self.fail(f"copy at {where} has a bad HEC")
            state = self.key_state(copy["port"], onu, copy["frame"])
            expected = make_copy(info["bytes"], copy["port"], onu, self.onu_entry[(copy["port"], onu)], state,
                                 copy["frame"], copy["seq"])
            if expected.key_index != copy["key_index"]:
                self.fail(f"copy at {where} has key index {copy['key_index']}, frame and switch give "
                          f"{expected.key_index}")
            if expected.data != copy["data"]:
                first = next((i for i, (a, b) in enumerate(zip(expected.data, copy["data"])) if a != b),
                             min(len(expected.data), len(copy["data"])))
                self.fail(f"copy at {where} of packet {ident} differs from the model at byte {first} "
                          f"({len(copy['data'])} B against {len(expected.data)} B)")
            by_packet.setdefault(ident, []).append((copy, onu))
        self.by_packet = by_packet

    # ------------------------------------------------------------------------
    # Frame rules
    # ------------------------------------------------------------------------
    def check_packets(self):
        loads = {}
        for ident, info in self.packets.items():
            if info["group"] is None or ident not in self.arrival:
                continue
            frame, margin = self.epoch_frame(self.arrival[ident])
            info["epoch_frame"] = frame
            info["margin"] = margin
            if frame is None:
                continue
            tagged = is_tagged(info["bytes"])
            size = copy_bytes(len(info["bytes"]), tagged)
            for port in range(4):
                count = self.member_count(port, info["group"], self.arrival[ident], ident)
                loads.setdefault((frame, port), []).append((ident, count * size, margin))

        # Replay first-fit booking in arrival order, so that a frame also
        # carries the spills of earlier epochs. Spills can chain over several
        # frames when consecutive intervals are full.
        booked = {}
        spill_in = {}
        placed = set()
        for ident in sorted(self.arrival, key=self.arrival.get):
            info = self.packets.get(ident)
            if not info or info["group"] is None or info.get("epoch_frame") is None:
                continue
            epoch = info["epoch_frame"]
            tagged = is_tagged(info["bytes"])
            counts = {port: self.member_count(port, info["group"], self.arrival[ident], ident) for port in range(4)}
            need = {port: count * copy_bytes(len(info["bytes"]), tagged) for port, count in counts.items() if count}
            for frame in range(epoch, epoch + 4):
                if all(booked.get((frame, port), 0) + load <= self.budget for port, load in need.items()):
                    for port, load in need.items():
                        booked[(frame, port)] = booked.get((frame, port), 0) + load
                        if frame != epoch:
                            spill_in[(frame, port)] = spill_in.get((frame, port), 0) + load
                    placed.add(ident)
                    break

        fit_cache = {}

        def fits(frame):
            if frame not in fit_cache:
                fit_cache[frame] = True
                for port in range(4):
                    total = sum(load for _, load, _ in loads.get((frame, port), [])) + spill_in.get((frame, port), 0)
                    near = sum(load for f in (frame - 1, frame + 1)
                               for _, load, margin in loads.get((f, port), []) if margin < GUARD_PS)
                    if total + near > self.budget:
                        fit_cache[frame] = False
            return fit_cache[frame]

        for ident, info in sorted(self.packets.items()):
            if info["group"] is None:
                continue
            copies = self.by_packet.get(ident, [])
            frames = {copy["frame"] for copy, _ in copies}
            if len(frames) > 1:
                self.fail(f"packet {ident} left in frames {sorted(frames)}, not one frame on all ports")
            if ident not in self.arrival:
                self.fail(f"packet {ident} was never sent by its uplink driver")
                continue
            epoch = info.get("epoch_frame")
            if epoch is None:
                continue
            arrival = self.arrival[ident]
            arrived = self.arrival_frame(arrival)
            choices = {p: self.candidates(p, info["group"], arrival, ident) for p in range(4)}
            expected_ports = {p for p in range(4) if any(choices[p])}
            edited = any(len(choices[p]) > 1 or (info["group"], p) in self.timeline for p in range(4))
            fit = fits(epoch)
            exempt = any(self.exempt(p, epoch) or self.exempt(p, epoch + 3) for p in expected_ports)
            if info.get("may_drop"):
                exempt = True

            for port in expected_ports:
                on_port = sorted((copy["seq"], onu) for copy, onu in copies if copy["port"] == port)
                if on_port:
                    self.check_members(ident, port, [onu for _, onu in on_port], choices[port], edited)
                seqs = [seq for seq, _ in on_port]
                if seqs and seqs != list(range(seqs[0], seqs[0] + len(seqs))):
                    self.fail(f"packet {ident} on port {port}: sequences {seqs} are not consecutive")

            got_ports = {copy["port"] for copy, _ in copies}
            if not exempt and copies and got_ports != expected_ports:
                self.fail(f"packet {ident} reached ports {sorted(got_ports)}, members are on {sorted(expected_ports)}")
            # A packet of an edited group that the replay could book must not be
            # dropped, even where the interval rule leaves its timing unchecked.
            if edited and not exempt and not copies and ident in placed:
                kept = {p: sorted(set.intersection(*(set(onus) for onus in choices[p]))) for p in expected_ports}
                self.fail(f"packet {ident} of group {info['group']} arriving at {arrival / 1e6:.3f} us was dropped, "
                          f"losing the copies of members present before and after the edits {kept}")
                continue
            if not fit or exempt:
                continue
            if not copies:
                self.fail(f"packet {ident} fits its interval but no copy was sent")
                continue
            booked = min(frames)
            if arrived is not None and booked > arrived + 2:
                self.fail(f"packet {ident} arrived in frame {arrived} and left in {booked}, more than two frames later")
            if info["margin"] >= GUARD_PS and booked != epoch:
                self.fail(f"packet {ident} fits and its epoch names frame {epoch}, but it left in {booked}")

    def check_members(self, ident, port, onus, choices, edited):
        """The copies of a packet on a port are exactly one of its possible member lists, in order."""
        if onus in choices:
            return
        if not edited:
            self.fail(f"packet {ident} on port {port}: copies for ONUs {onus}, list order is {choices[0]}")
            return
        every = set().union(*(set(c) for c in choices))
        common = set.intersection(*(set(c) for c in choices))
        doubled = sorted({onu for onu in onus if onus.count(onu) > 1})
        stray = sorted(set(onus) - every)
        lost = sorted(common - set(onus))
        where = f"packet {ident} on port {port}"
        if doubled:
            self.fail(f"{where}: more than one copy for ONUs {doubled}")
        if stray:
            self.fail(f"{where}: copies for ONUs {stray}, which no member list holds")
        if lost:
            self.fail(f"{where}: no copy for ONUs {lost}, members before and after every edit")
        if not (doubled or stray or lost):
            self.fail(f"{where}: copies for ONUs {onus}, member lists then were {choices}")

    def check_maps(self):
        counts = {}
        for copy in self.copies:
            counts[(copy["port"], copy["frame"])] = counts.get((copy["port"], copy["frame"]), 0) + 1
        for (port, frame), info in self.maps.items():
            got = counts.get((port, frame), 0)
            if got != info["count"] and not self.exempt(port, frame) and frame + 1 in self.syncs:
                self.fail(f"map {frame} of port {port} lists {info['count']} copies, {got} arrived")

    def check_resume(self):
        """Ports hit by a reset or a sync loss flush and send maps again within eight frames."""
        period = self.case["frame_us"] * 1e6
        affected = {"link_l": [0, 1], "link_r": [2, 3], "sram": [0, 1, 2, 3], "core": [0, 1, 2, 3]}
        events = [(affected[domain], start, end) for domain, start, end in self.resets if domain in affected]
        for check in self.case["checks"]:
            if check["kind"] == "resume" and self.base is not None:
                frame = self.first_frame + self.base + check["rel"]
                start = self.boundary(frame)
                if start is None:
                    self.fail(f"sync loss at frame {frame} was never reached")
                    continue
                events.append(([check["port"]], start, start))
        for ports, start, end in events:
            for port in ports:
                flush = [time for p, time in self.flushes if p == port and time > start]
                if not flush:
                    self.fail(f"port {port} sent no FLUSH after the event at {start / 1e6:.1f} us")
                    continue
                resumed = [frame for (p, frame), info in self.maps.items()
                           if p == port and info["time"] > flush[0]]
                limit = end + 8 * period
                if not resumed or (self.boundary(min(resumed)) or limit + 1) > limit:
                    self.fail(f"port {port} sent no map within eight frames of the event at {start / 1e6:.1f} us")
            for port in set(range(4)) - set(ports):
                if any(p == port and time > start for p, time in self.flushes):
                    self.fail(f"port {port} flushed after an event that did not concern it")

    def check_discards(self):
        """Messages cut off by an IDLE column only during a reset of their port, and never filed."""
        affected = {"link_l": (0, 1), "link_r": (2, 3), "core": (0, 1, 2, 3)}
        for cut in self.discards:
            port = cut["port"]
            allowed = any(port in affected.get(domain, ()) and start <= cut["time"] <= end + CUT_GRACE_PS
                          for domain, start, end in self.resets)
            if not allowed:
                self.fail(f"port {port} cut off a {cut['kind']} at {cut['time'] / 1e6:.3f} us outside a reset")
            if cut["tag"] < 0:
                continue
            flush = min((time for p, time in self.flushes if p == port and time > cut["time"]), default=None)
            for copy in self.copies:
                if (copy["port"] == port and copy["frame"] & 0xFF == cut["tag"] and copy["seq"] == cut["seq"]
                        and copy["time"] > cut["time"] and (flush is None or copy["time"] < flush)):
                    self.fail(f"port {port} filed frame tag {cut['tag']:#04x} seq {cut['seq']} after it was "
                              f"cut off at {cut['time'] / 1e6:.3f} us")

    def check_starve(self):
        """A port whose MAC withholds credits stops at none, sends nothing more and resumes on their return."""
        for check in self.case["checks"]:
            if check["kind"] != "starve":
                continue
            port = check["port"]
            hold = self.hold.get(port, {})
            if "HOLD" not in hold:
                self.fail(f"port {port}: the MAC never began to withhold credits")
                continue
            if "STARVED" not in hold:
                self.fail(f"port {port} never used all its credits while the MAC withheld them")
                continue
            if "CREDIT" not in hold:
                self.fail(f"port {port}: the MAC never returned the credits it withheld")
                continue
            starved, back = hold["STARVED"], hold["CREDIT"]
            sent = sorted(copy["time"] for copy in self.copies if copy["port"] == port)
            during = [time for time in sent if starved + STARVE_GRACE_PS < time <= back]
            if during:
                self.fail(f"port {port} sent {len(during)} copies without credits, the first at "
                          f"{during[0] / 1e6:.3f} us")
            after = [time for time in sent if time > back]
            if not after:
                self.fail(f"port {port} sent no copy after its credits returned at {back / 1e6:.3f} us")
            elif after[0] - back > check["resume_us"] * 1e6:
                self.fail(f"port {port} resumed {(after[0] - back) / 1e6:.2f} us after its credits returned, "
                          f"more than {check['resume_us']} us")
            start = self.boundary(self.first_frame + self.base) if self.base is not None else None
            for other, time in self.flushes:
                if start is not None and time > start:
                    self.fail(f"port {other} flushed at {time / 1e6:.3f} us during the credit hold case")
            late = sorted(frame - self.first_frame - (self.base or 0) for frame in hold.get("late", ()))
            self.notes.append(f"port {port} had no credits from {starved / 1e6:.3f} us to "
                              f"{back / 1e6:.3f} us, resumed after "
                              f"{(after[0] - back) / 1e6 if after else float('nan'):.2f} us, "
                              f"late copies allowed in traffic frames {late}")

    def check_reads(self):
        for check in self.case["checks"]:
            if check["kind"] == "one_effect":
                values = [self.reads.get(label, [None])[0] for label in check["reads"]]
                flag = self.reads.get(check["flag"], [None])[0]
                if None in values or flag is None:
                    self.fail(f"one-effect check: reads {check['reads']} or {check['flag']} missing")
                    continue
                applied = values[-1] == check["value"]
                refused = bool(flag & 1)
                if applied == refused:
                    self.fail(f"write after core reset: applied={applied} but REFUSED_WRITE={int(refused)}")
            elif check["kind"] == "range":
                value = self.reads.get(check["read"], [None])[0]
                if value is None or not check["low"] <= value <= check["high"]:
                    self.fail(f"{check['read']} read {value}, expected {check['low']} to {check['high']}")
            elif check["kind"] == "note":
                self.notes.append(check["text"])
            elif check["kind"] == "sram_counters":
                # The counters are read with the bus idle, so they must equal
                # the commands that the SRAM models took.
                if self.sram_model is None:
                    self.fail("the SRAM models' counts were not logged")
                    continue
                writes, reads, flips_left = self.sram_model
                expected = {"sram_words_written": writes, "sram_words_read": reads,
                            "sram_parity_errors": check["parity"] - flips_left}
                if flips_left:
                    self.fail(f"{flips_left} of {check['parity']} parity faults were never placed")
                for label, value in expected.items():
                    got = self.reads.get(label, [None])[0]
                    if got is None or got != value & 0xFFFFFFFF:
                        self.fail(f"{label} read {got}, the SRAM models give {value}")

    def check_slot_ledger(self):
        """Every release finds a reference, and every slot goes back to the pool once, at zero, by the end."""
        lines = self.lines("slots.log")
        if not lines:
            if os.path.exists(os.path.join(self.dir, "slots.log")):
                self.fail("slots.log is empty, so the slot ledger cannot run")
            return
        ledger = SlotLedger()
        for number, fields in enumerate(lines, 1):
            if ledger.end is not None:
                self.fail(f"slots.log line {number} follows its END line")
                break
            if not ledger.apply(fields):
                self.fail(f"slots.log line {number} does not parse: {' '.join(fields)}")
        if ledger.end is None:
            self.fail("slots.log has no END line, so the run did not reach its end")
        for text in ledger.errors[:LEDGER_REPORTS]:
            self.fail(f"slot ledger: {text}")
        if len(ledger.errors) > LEDGER_REPORTS:
            self.fail(f"slot ledger: {len(ledger.errors) - LEDGER_REPORTS} more errors")
        totals = ledger.totals
        self.notes.append(f"slot ledger: {totals['TAKE']} taken, {totals['SET']} set, {totals['REL']} released "
                          f"({totals['held']} held before their set), {totals['ABORT']} aborted, {totals['FREE']} "
                          f"back in the pool, {totals['RESET']} manager resets with power-up, "
                          f"at most {ledger.peak} in use")

    def check_faults_clear(self, check):
        value = self.reads.get(check["read"], [None])[0]
        if value is None:
            self.fail(f"FAULT_STATUS read {check['read']} is missing")
            return
        raised = [f"{name} {(value >> lsb) & ((1 << width) - 1):#x}"
                  for name, (lsb, width) in sorted(check["fields"].items(), key=lambda item: -item[1][0])
                  if (value >> lsb) & ((1 << width) - 1)]
        if raised:
            self.fail(f"FAULT_STATUS reads {value:08x} at the end: {', '.join(raised)}")
        else:
            self.notes.append(f"FAULT_STATUS reads {value:08x} at the end")

    def run(self):
        try:
            self.load()
        except (OSError, ValueError, KeyError) as error:
            self.fail(f"cannot read the case: {error}")
            return
        if self.base is None:
            self.fail("tb.log has no BASE line, traffic never started")
        self.check_tb_errors()
        self.load_edits()
        self.check_copies()
        if self.base is not None:
            self.check_packets()
        self.check_maps()
        self.check_resume()
        self.check_discards()
        self.check_starve()
        self.check_reads()
        for check in self.case["checks"]:
            if check["kind"] == "slot_ledger":
                self.check_slot_ledger()
            elif check["kind"] == "faults_clear":
                self.check_faults_clear(check)
        if self.edit_times:
            ended = [time for time in self.edit_times if time is not None]
            self.notes.append(f"{len(self.edit_times)} edits, command to status "
                              f"{min(ended, default=0) / 1e6:.2f} to {max(ended, default=0) / 1e6:.2f} us")


def main():
    parser = argparse.ArgumentParser(description="check one top-level testbench run")
    parser.add_argument("case_dir")
    parser.add_argument("--max-errors", type=int, default=40)
    args = parser.parse_args()

    checker = Checker(args.case_dir)
    checker.run()
    copies = len(getattr(checker, "copies", []))
    name = os.path.basename(os.path.normpath(args.case_dir))
    for text in checker.errors[:args.max_errors]:
        print(f"{name}: FAIL {text}")
    if len(checker.errors) > args.max_errors:
        print(f"{name}: ... {len(checker.errors) - args.max_errors} more")
    for text in checker.notes:
        print(f"{name}: note {text}")
    state = "PASS" if not checker.errors else "FAIL"
    print(f"{name}: {state}, {copies} copies, {len(checker.errors)} errors")
    return 0 if not checker.errors else 1


if __name__ == "__main__":
    sys.exit(main())
