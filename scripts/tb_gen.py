#!/usr/bin/env python3
# ============================================================================
# tb_gen.py : top-level testbench case generator
# ============================================================================
import argparse
import json
import os
import random
import re
import sys
import tomllib
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Fixed figures
# ----------------------------------------------------------------------------

CORE_NS = 1000.0 / 90.0
BYTE_NS = 7.61
MAC_UNITS = 512
PACKET_MARK = b"TBPK"
ID_OFFSET = 46
SYNC_IN = 5

QSPI_WRITE_NS = 360
QSPI_READ_NS = 600
POLL_READS = 3
RUN_MARGIN = 1.5
RUN_SPARE_FRAMES = 5


def t0_ns(lead_cycles):
    return 18000.0 - lead_cycles * CORE_NS


def copy_bytes(wire_len, tagged):
    length = wire_len - 4
    return length + (0 if tagged else 4) + 4 + 8


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

class RegMap:
    def __init__(self, path):
        self.values = {}
        if not os.path.exists(path):
            raise SystemExit(f"tb_gen: {path} is missing")
        pattern = re.compile(r"localparam\s+(?:\[[^\]]+\]\s*|integer\s+)?(\w+)\s*=\s*([^;]+);")
        with open(path) as handle:
            for line in handle:
                match = pattern.search(line)
                if match:
                    self.values[match.group(1)] = self._number(match.group(2).strip())

    @staticmethod
    def _number(text):
        if "'" in text:
            base = {"h": 16, "d": 10, "b": 2}[text.split("'")[1][0].lower()]
            return int(text.split("'")[1][1:].replace("_", ""), base)
        return int(text)

    def __getitem__(self, name):
        if name not in self.values:
            raise SystemExit(f"tb_gen: register map has no {name}")
        return self.values[name]

    def counter(self, name):
        return self["REG_COUNTERS_BASE"] + 2 * self["CNT_" + name]


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def fcs(data):
    return (zlib.crc32(bytes(data)) & 0xFFFFFFFF).to_bytes(4, "little")


def make_packet(rng, ident, uplink, wire_len, vid, address, ipv4=True):
    """A frame of wire_len bytes with FCS, carrying its id after the UDP header."""
    tagged = vid is not None
    dest = bytes([0x01, 0x00, 0x5E, (address >> 16) & 0x7F, (address >> 8) & 0xFF, address & 0xFF])
    source = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x10 + uplink])
    head = dest + source
    if tagged:
        head += (0x8100).to_bytes(2, "big") + (vid & 0xFFF).to_bytes(2, "big")
    head += (0x0800 if ipv4 else 0x86DD).to_bytes(2, "big")
    ip_len = wire_len - 4 - len(head)
    ip = bytearray([0x45, 0, (ip_len >> 8) & 0xFF, ip_len & 0xFF, (ident >> 8) & 0xFF, ident & 0xFF,
                    0x40, 0, 16, 17, 0, 0, 10, 0, 0, 1 + uplink])
    ip += address.to_bytes(4, "big")
    checksum = sum(int.from_bytes(ip[i:i + 2], "big") for i in range(0, 20, 2))
    checksum = (checksum & 0xFFFF) + (checksum >> 16)
    checksum = ~((checksum & 0xFFFF) + (checksum >> 16)) & 0xFFFF
    ip[10:12] = checksum.to_bytes(2, "big")
    udp_len = ip_len - 20
    udp = (5004).to_bytes(2, "big") + (5004).to_bytes(2, "big") + udp_len.to_bytes(2, "big") + b"\0\0"
    body = PACKET_MARK + ident.to_bytes(4, "big") + bytes([uplink])
    fill = wire_len - 4 - len(head) - 20 - 8 - len(body)
    frame = head + bytes(ip) + udp + body + bytes(rng.randrange(256) for _ in range(max(fill, 0)))
    frame = frame[:wire_len - 4]
    return frame + fcs(frame)


# ----------------------------------------------------------------------------
# Case under construction
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, desc, regmap):
        self.name = name
        self.desc = desc
        self.reg = regmap
        self.rng = random.Random(desc.get("seed", 1))
        self.frame_us = desc.get("frame_us", 20)
        self.lead = desc.get("cutoff_lead", 1440)
        self.t0 = t0_ns(self.lead)
        self.budget = desc.get("budget", int((self.frame_us * 1000.0 - self.t0) / BYTE_NS))
        self.fanout = desc.get("fanout", [max(1, self.budget // 1530)] * 4)
        self.params = {
            "frame_period_ps": int(self.frame_us * 1e6),
            "mac_ppb": desc.get("mac_ppb", 35000),
            "mac_start_ps": desc.get("mac_start_us", 10) * 1000000,
            "first_frame": desc.get("first_frame", 0x0000_1234_56F0),
            "latest_t0_ps": int(self.t0 * 1000),
            "cutoff_lead_ps": int(self.lead * CORE_NS * 1000),
            "latest_byte_ps": 7610,
            "credit_units": desc.get("mac_units", MAC_UNITS),
            "osc_ppb": desc.get("osc_ppb", -20000),
            "uplink0_ppb": desc.get("uplink0_ppb", 100000),
            "uplink1_ppb": desc.get("uplink1_ppb", -100000),
            "uplink1_phase_ps": 1700,
            "rgmii_clock_skew_ps": 2000,
            "ret_delay_ps": desc.get("ret_delay_ps", 2300),
        }
        skew = desc.get("skew_us", [0.0, 0.6, 1.3, 2.0])
        for port in range(4):
            self.params[f"port{port}_skew_ps"] = int(skew[port] * 1e6)
        self.groups = []
        self.members = []
        self.onus = {}
        self.keys = {}
        self.arms = []
        self.packets = {}
        self.uplink = [[], []]
        self.script = []
        self.checks = []
        self.expect_counters = {}
        self.counter_ranges = {}
        self.exempt = []
        self.edits = []
        self.next_id = 1

    # registers
    def write(self, name, value):
        self.script.append(f"W {self.reg[name]:04x} {value & 0xFFFFFFFF:08x}")

    def read(self, name, label, expect=0, mask=0):
        address = self.reg[name] if isinstance(name, str) else name
        self.script.append(f"R {address:04x} {expect & 0xFFFFFFFF:08x} {mask & 0xFFFFFFFF:08x} {label}")

    def poll(self, name, expect, mask, timeout_ns=20000):
        self.script.append(f"P {self.reg[name]:04x} {expect:08x} {mask:08x} {int(timeout_ns)}")

    def wait_ns(self, ns):
        self.script.append(f"D {int(ns)}")

    def idle_until(self, rel, offset_ns=0):
        self.script.append(f"T {rel} {int(offset_ns)}")

    def command_done(self, block, result=0, check_result=True):
        self.poll(f"REG_{block}_STATUS", 0, 1)
        if check_result:
            self.read(f"REG_{block}_STATUS", f"{block.lower()}_result", result << 4, 0xF0)

    # provisioning
    def add_onu(self, port, onu, gem=None, vid=None, pcp=None):
        if not 0 <= onu <= 255:
            raise SystemExit(f"tb_gen: ONU {onu} of port {port} is outside 0 to 255")
        gem = gem if gem is not None else 0x400 + port * 0x100 + onu
        vid = vid if vid is not None else 100 + onu
        pcp = pcp if pcp is not None else onu % 8
        self.onus[(port, onu)] = (gem, vid, pcp)
        key = bytes(self.rng.randrange(256) for _ in range(16))
        self.keys[(port, onu)] = [key]

    def add_group(self, group, vid, address, members):
        self.groups.append((group, vid, address))
        for port, onus in enumerate(members):
            for onu in onus:
                if (port, onu) not in self.onus:
                    self.add_onu(port, onu)
                self.members.append((group, port, onu))

    def provision(self):
        reg = self.reg
        # Each port must be in sync five frames after start. A port that is not
        # is reported and provisioning goes on, so the rest of the case still runs.
        self.wait_ns(5 * self.frame_us * 1000)
        for port in range(4):
            self.read(f"REG_SCHEDULER_SYNC_STATE_{port}", f"sync_start_{port}", SYNC_IN, 7)
        self.write("REG_SCHEDULER_CUTOFF_LEAD", self.lead)
        for port in range(4):
            self.write(f"REG_SCHEDULER_FRAME_BUDGET_{port}", self.budget)
            self.write(f"REG_LISTS_FANOUT_LIMIT_{port}", self.fanout[port])
        for (port, onu), (gem, vid, pcp) in sorted(self.onus.items()):
            self.write("REG_ONU_ADDRESS", onu | port << 8)
            self.write("REG_ONU_DATA", gem | vid << 16 | pcp << 28 | 1 << 31)
            self.write("REG_ONU_COMMAND", reg["REG_ONU_COMMAND_OP_WRITE"])
            self.poll("REG_ONU_STATUS", 0, 1)
        for (port, onu), keys in sorted(self.keys.items()):
            self.load_key(port, onu, keys[0])
        for group, vid, address in self.groups:
            self.write("REG_CLASSIFIER_KEY_VID", vid or 0)
            self.write("REG_CLASSIFIER_KEY_DA", address)
            self.write("REG_CLASSIFIER_GROUP", group)
            self.write("REG_CLASSIFIER_COMMAND", reg["REG_CLASSIFIER_COMMAND_OP_INSERT"])
            self.command_done("CLASSIFIER")
        for group, port, onu in self.members:
            self.list_command("INSERT", group, port, onu)

    def list_command(self, op, group, port, onu, result=0):
        self.write("REG_LISTS_COMMAND", self.reg[f"REG_LISTS_COMMAND_OP_{op}"] | port << 4 | onu << 8 | group << 16)
        self.command_done("LISTS", result)

    def load_key(self, port, onu, key):
        for word in range(4):
            self.write(f"REG_KEYS_STAGING_{word}", int.from_bytes(key[4 * word:4 * word + 4], "big"))
        self.write("REG_KEYS_COMMAND", self.reg["REG_KEYS_COMMAND_OP_WRITE_KEY"] | port << 4 | onu << 8)
        self.command_done("KEYS")

    def arm(self, port, onu, rel, key=None):
        """Arm the switch of an ONU at frame base + rel, after loading its next key."""
        arm = {"port": port, "onu": onu, "rel": rel}
        if key is not None:
            self.keys[(port, onu)].append(key)
            self.load_key(port, onu, key)
            arm["key"] = len(self.keys[(port, onu)]) - 1
        self.script.append(f"WF {self.reg['REG_KEYS_ARM_FRAME_LOW']:04x} {rel} 0")
        self.script.append(f"WF {self.reg['REG_KEYS_ARM_FRAME_HIGH']:04x} {rel} 32")
        self.write("REG_KEYS_COMMAND", self.reg["REG_KEYS_COMMAND_OP_ARM"] | port << 4 | onu << 8)
        self.command_done("KEYS")
        self.arms.append(arm)

    def start_traffic(self, lead_frames=2):
        self.script.append(f"A {lead_frames}")
        self.script.append("X 0")
        for uplink in range(2):
            self.uplink[uplink].insert(0, "B 0")

    # traffic
    def packet(self, uplink, wire_len, group_index=None, vid=None, address=None, kind="good", er_pos=-1):
        ident = self.next_id
        self.next_id += 1
        if group_index is not None:
            _, vid, address = self.groups[group_index]
        if address is None:
            address = 0xEF000000 | self.rng.randrange(1 << 20)
        frame = make_packet(self.rng, ident, uplink, wire_len, vid, address, ipv4=(kind != "not_ipv4"))
        if kind == "bad_fcs":
            frame = frame[:-4] + bytes(b ^ 0xFF for b in frame[-4:])
        self.packets[ident] = {"uplink": uplink, "hex": frame.hex(), "kind": kind, "er_pos": er_pos}
        self.uplink[uplink].append(f"F {ident} {len(frame)} {er_pos}\n" + frame.hex(" "))
        return ident

    def gap(self, uplink, byte_times):
        self.uplink[uplink].append(f"G {int(byte_times)}")

    def at(self, uplink, rel, offset_ns):
        self.uplink[uplink].append(f"T {rel} {int(offset_ns)}")

    def end_at_cutoff(self, uplink, rel, wire_len, before_ns):
        """Start a frame so that its last byte leaves before_ns ahead of cutoff rel."""
        cutoff = -self.lead * CORE_NS
        self.at(uplink, rel, cutoff - before_ns - (wire_len + 8) * 8)

    def finish(self, drain_frames=4, counters=True):
        for uplink in range(2):
            self.uplink[uplink].append(f"X {1 + uplink}")
            self.uplink[uplink].append("E")
        self.script.append("B 1")
        self.script.append("B 2")
        self.wait_ns(drain_frames * self.frame_us * 1000)
        if counters:
            for name, value in sorted(self.expect_counters.items()):
                self.script.append(f"R {self.reg.counter(name):04x} {value:08x} ffffffff cnt_{name.lower()}")
            for name, (low, high) in sorted(self.counter_ranges.items()):
                self.script.append(f"R {self.reg.counter(name):04x} 0 0 cnt_{name.lower()}")
                self.checks.append({"kind": "range", "read": f"cnt_{name.lower()}", "low": low, "high": high})
            for port in range(4):
                self.read(f"REG_SCHEDULER_SYNC_STATE_{port}", f"sync_state_{port}", SYNC_IN, 7)
        self.script.append("E")

    # buffer checks of the case description
    def buffer_checks(self, desc):
        """The slot ledger, and FAULT_STATUS read last with every bit required clear, unless the case turns them off."""
        if desc.get("slot_ledger", True):
            self.checks.append({"kind": "slot_ledger"})
        if desc.get("faults_clear", True):
            if not self.script or self.script[-1] != "E":
                raise SystemExit(f"tb_gen: {self.name}: the register script does not end with E, so FAULT_STATUS "
                                 f"cannot be read last")
            prefix = "REG_GLOBAL_FAULT_STATUS_"
            fields = {name[len(prefix):-4]: [value, self.reg[name[:-4] + "_WIDTH"]]
                      for name, value in self.reg.values.items() if name.startswith(prefix) and name.endswith("_LSB")}
            self.script.pop()
            self.read("REG_GLOBAL_FAULT_STATUS", "faults_end")
            self.script.append("E")
            self.checks.append({"kind": "faults_clear", "read": "faults_end", "fields": fields})

    # timing of the scripts
    def common_boundary_ns(self, index):
        period = self.frame_us * 1000.0 * (1.0 + self.params["mac_ppb"] * 1e-9)
        skew = min(self.params[f"port{port}_skew_ps"] for port in range(4))
        return (self.params["mac_start_ps"] + skew) / 1000.0 + index * period

    def uplink_end_ns(self, uplink, start_ns, base):
        now = start_ns
        for entry in self.uplink[uplink]:
            fields = entry.split()
            if fields[0] == "T":
                now = max(now, self.common_boundary_ns(base + int(fields[1])) + int(fields[2]))
            elif fields[0] == "F":
                now += (int(fields[2]) + 8 + 12) * 8
            elif fields[0] == "G":
                now += int(fields[1]) * 8
            elif fields[0] == "C":
                now += int(fields[1])
        return now

    def script_end_ns(self):
        """Time at which the register script should end on a working image."""
        now = 0.0
        base = 0
        traffic_start = None
        for entry in self.script:
            fields = entry.split()
            op = fields[0]
            if op in ("W", "WF", "WL"):
                now += QSPI_WRITE_NS
            elif op == "R":
                now += QSPI_READ_NS
            elif op in ("P", "PL"):
                now += POLL_READS * QSPI_READ_NS
            elif op in ("D", "Z"):
                now += int(fields[-1])
            elif op == "A":
                base = 0
                while self.common_boundary_ns(base) <= now:
                    base += 1
                base += int(fields[1])
            elif op == "T":
                now = max(now, self.common_boundary_ns(base + int(fields[1])) + int(fields[2]))
            elif op == "X" and fields[1] == "0":
                traffic_start = now
            elif op == "B" and traffic_start is not None:
                now = max(now, self.uplink_end_ns(int(fields[1]) - 1, traffic_start, base))
        return now

    def write_files(self, out, run_frames=None):
        os.makedirs(out, exist_ok=True)
        params = dict(self.params)
        # The run ends with the register script. The limit only stops a run
        # whose script hangs, so it is set well past the expected end.
        if run_frames is None:
            limit_ns = RUN_MARGIN * self.script_end_ns() + RUN_SPARE_FRAMES * self.frame_us * 1000
        else:
            limit_ns = params["mac_start_ps"] / 1000 + run_frames * self.frame_us * 1000
        params["run_until_ps"] = int(limit_ns * 1000)
        with open(os.path.join(out, "params.txt"), "w") as handle:
            for key, value in params.items():
                handle.write(f"{key} {int(value)}\n")
        for uplink in range(2):
            with open(os.path.join(out, f"uplink{uplink}.txt"), "w") as handle:
                handle.write("\n".join(self.uplink[uplink]) + "\n")
        with open(os.path.join(out, "script.txt"), "w") as handle:
            handle.write("\n".join(self.script) + "\n")
        with open(os.path.join(out, "dut_config.txt"), "w") as handle:
            for group, vid, address in self.groups:
                handle.write(f"GROUP {vid or 0} {address:08x} {group}\n")
            for group, port, onu in self.members:
                handle.write(f"MEMBER {group} {port} {onu}\n")
            for (port, onu), (gem, vid, pcp) in sorted(self.onus.items()):
                handle.write(f"ONU {port} {onu} {gem} {vid} {pcp}\n")
            for (port, onu), keys in sorted(self.keys.items()):
                handle.write(f"KEY {port} {onu} 1 {keys[0].hex()}\n")
        case = {
            "name": self.name,
            "title": self.desc.get("title", ""),
            "frame_us": self.frame_us,
            "cutoff_lead": self.lead,
            "budget": self.budget,
            "fanout": self.fanout,
            "groups": self.groups,
            "members": self.members,
            "onus": [[port, onu, *entry] for (port, onu), entry in sorted(self.onus.items())],
            "keys": [[port, onu, [key.hex() for key in keys]] for (port, onu), keys in sorted(self.keys.items())],
            "arms": self.arms,
            "packets": self.packets,
            "checks": self.checks,
            "exempt": self.exempt,
            "edits": self.edits,
            "first_frame": params["first_frame"],
            "expect_fail": self.desc.get("expect_fail", False),
        }
        with open(os.path.join(out, "case.json"), "w") as handle:
            json.dump(case, handle, indent=1)


# ----------------------------------------------------------------------------
# Traffic helpers
# ----------------------------------------------------------------------------

def random_address(rng):
    return 0xE8000000 | rng.randrange(1 << 24)


def simple_groups(case, count, per_port):
    for index in range(count):
        vid = 10 + index if index % 2 == 0 else None
        onus = [[index * per_port[p] + k for k in range(per_port[p])] for p in range(4)]
        case.add_group(index + 1, vid, random_address(case.rng), onus)


def sized(case, low, high):
    if case.rng.random() < 0.3:
        return case.rng.choice([64, 65, 128, 512, 1024, 1280, 1518, 1522])
    return case.rng.randrange(low, high + 1)


def legal_size(case, size, group_index):
    """Untagged frames stop at 1,518 B on the wire."""
    if case.groups[group_index][1] is None:
        return min(size, 1518)
    return size


def line_rate(case, frames, share_unknown=0.5, low=64, high=1522, mixed=True):
    """Both uplinks back to back for a number of frames."""
    for uplink in range(2):
        case.at(uplink, 0, 1000 * uplink)
        elapsed = 0.0
        while elapsed < frames * case.frame_us * 1000:
            size = sized(case, low, high) if mixed else case.rng.randrange(low, high + 1)
            if case.rng.random() < share_unknown:
                case.packet(uplink, min(size, 1518))
            else:
                index = case.rng.randrange(len(case.groups))
                case.packet(uplink, legal_size(case, size, index), index)
            elapsed += (min(size, 1522) + 20) * 8


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def sc_smoke(case, desc):
    simple_groups(case, 1, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()
    for index, size in enumerate(desc.get("sizes", [64, 300, 1522, 100])):
        uplink = index % 2
        case.at(uplink, index // 2, 3000)
        case.packet(uplink, size, 0)
    case.expect_counters = {"UPLINK0_FCS_ERRORS": 0, "UPLINK1_FCS_ERRORS": 0}
    case.finish()


def sc_line_rate(case, desc):
    groups = desc.get("groups", 8)
    # Each group reaches two ports, so each port carries about a quarter of
    # the provisioned traffic and the intervals fit the scaled budget.
    for index in range(groups):
        ports = [(index + k) % 4 for k in range(2)]
        onus = [[index] if p in ports else [] for p in range(4)]
        vid = 20 + index if index % 2 == 0 else None
        case.add_group(index + 1, vid, random_address(case.rng), onus)
    case.provision()
    case.start_traffic()
    line_rate(case, desc.get("traffic_frames", 4), desc.get("share_unknown", 0.6))
    case.finish()


def sc_sparse(case, desc):
    simple_groups(case, 1, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()
    every = desc.get("every_frames", 20)
    for index in range(desc.get("packets", 2)):
        case.at(index % 2, index * every, 5000)
        case.packet(index % 2, 256, 0)
    case.finish()


def sc_cutoff(case, desc):
    """Back-to-back large frames that end at a cutoff, then the packets under test."""
    per_port = desc.get("members", [1, 1, 1, 1])
    simple_groups(case, 1, per_port)
    extra = desc.get("fanout_groups", 0)
    for index in range(extra):
        onus = [[] for _ in range(4)]
        onus[index % 4] = list(range(256 - case.fanout[index % 4], 256))
        case.add_group(10 + index, None, random_address(case.rng), onus)
    case.provision()
    case.start_traffic()
    size = desc.get("large", 1522)
    for uplink in range(2):
        case.end_at_cutoff(uplink, 1, size, desc.get("end_before_ns", 700) + size * 8)
        case.packet(uplink, size, 0)
    small = desc.get("small_packets", 0)
    for index in range(small):
        group_index = 1 + (index % extra) if extra else 0
        case.packet(index % 2, 64, group_index)
    for uplink in range(2):
        case.at(uplink, 2, 0)
        case.packet(uplink, size, 0)
        case.packet(uplink, size, 0)
    case.finish()


def sc_key_switch(case, desc):
    per_port = [1, 1, 1, 1]
    simple_groups(case, 1, per_port)
    case.add_onu(0, 7, gem=0x707)
    fill = desc.get("fill", 0)
    if fill:
        case.fanout = [max(case.fanout[0], fill)] + case.fanout[1:]
        case.add_group(2, 30, random_address(case.rng), [list(range(20, 20 + fill)), [], [], []])
        case.add_group(3, None, random_address(case.rng), [[7], [], [], []])
    case.provision()
    case.start_traffic(lead_frames=1)
    new_key = bytes(case.rng.randrange(256) for _ in range(16))
    case.arm(0, 7, 3, new_key)
    case.arm(0, 0, 3)
    for rel in range(5):
        for uplink in range(2):
            case.at(uplink, rel, 2000 + 4000 * uplink)
            if fill:
                case.packet(uplink, 1522 if uplink == 0 else 64, 1 if uplink == 0 else 2)
            case.packet(uplink, 200 + 100 * rel, 0)
    case.finish()


def sc_fanout(case, desc):
    limit = desc.get("limit", 3)
    case.budget = desc.get("budget", case.budget)
    case.fanout = [limit] * 4
    onus = [list(range(limit)) for _ in range(4)]
    case.add_group(1, 40, random_address(case.rng), onus)
    case.add_onu(0, 99)
    case.provision()
    case.list_command("INSERT", 1, 0, 99, case.reg["REG_LISTS_STATUS_RESULT_FANOUT_LIMIT"])
    case.start_traffic()
    for rel in range(3):
        case.at(rel % 2, rel, 3000)
        case.packet(rel % 2, desc.get("size", 512), 0)
    case.finish()


def sc_groups(case, desc):
    count = desc.get("groups", 4096)
    seen = set()
    while len(case.groups) < count:
        vid = case.rng.randrange(1, 4095)
        address = random_address(case.rng)
        if (vid, address) in seen:
            continue
        seen.add((vid, address))
        case.groups.append((len(case.groups), vid, address))
    sample = case.rng.sample(range(count), desc.get("probe", 16))
    for port in range(4):
        case.add_onu(port, 1)
    for index in sample:
        group = case.groups[index][0]
        for port in range(4):
            case.members.append((group, port, 1))
    case.provision()
    case.read("REG_CLASSIFIER_OCCUPANCY", "occupancy", count, 0x1FFF)
    case.start_traffic()
    for position, index in enumerate(sample):
        uplink = position % 2
        case.at(uplink, position // 2, 2000)
        case.packet(uplink, 128, index)
    case.finish()


def sc_qspi(case, desc):
    reg = case.reg
    simple_groups(case, 1, [1, 1, 1, 1])
    case.provision()
    case.wait_ns(desc.get("idle_us", 200) * 1000)
    case.write("REG_GLOBAL_SCRATCH", 0x11111111)
    case.read("REG_GLOBAL_SCRATCH", "after_idle", 0x11111111, 0xFFFFFFFF)
    case.script.append("Q 5")
    case.read("REG_GLOBAL_ID", "after_abort", reg["DEVICE_ID"], 0xFFFFFFFF)
    case.read("REG_GLOBAL_SCRATCH", "abort_no_effect", 0x11111111, 0xFFFFFFFF)
    case.script.append("Z core 2000")
    case.write("REG_GLOBAL_SCRATCH", 0x22222222)
    case.read("REG_GLOBAL_SCRATCH", "first_after_core", 0, 0)
    case.read("REG_GLOBAL_QSPI_STATUS", "refused_flag", 0, 0)
    case.read("REG_GLOBAL_SCRATCH", "second_after_core", 0, 0)
    case.checks.append({"kind": "one_effect", "value": 0x22222222, "reads": ["first_after_core", "second_after_core"],
                        "flag": "refused_flag"})
    case.start_traffic()
    case.finish(counters=False)


def sc_resync(case, desc):
    simple_groups(case, 1, [1, 1, 1, 1])
    port = desc.get("port", 2)
    case.provision()
    case.start_traffic()
    case.params[f"port{port}_error_frame"] = 0
    case.params[f"port{port}_error_count"] = desc.get("errors", 4)
    case.params[f"port{port}_error_spacing"] = 4
    case.checks.append({"kind": "resume", "port": port, "rel": 0})
    case.exempt.append({"port": port, "from_rel": 0, "to_rel": 8})
    for rel in range(desc.get("frames", 10)):
        case.at(rel % 2, rel, 5000)
        case.packet(rel % 2, 128, 0)
    case.finish()


def sc_latest(case, desc):
    members = desc.get("members", 10)
    case.fanout = [members] * 4
    case.budget = desc.get("budget", case.budget)
    case.add_group(1, 50, random_address(case.rng), [list(range(members))] + [[] for _ in range(3)])
    case.add_group(2, None, random_address(case.rng), [[0, 1, 2, 3], [0], [], []])
    case.provision()
    case.start_traffic()
    case.end_at_cutoff(0, 1, 1522, 1000)
    case.packet(0, 1522, 0)
    for index in range(desc.get("extra_big", 0)):
        case.packet(1, 1522, 0)
    if desc.get("small_after", False):
        case.packet(0, 64, 1)
    case.finish()


def sc_big_walk(case, desc):
    members = desc.get("members", 217)
    case.fanout = [members, 10, 10, 10]
    case.add_group(1, None, random_address(case.rng), [list(range(members)), [], [], []])
    case.add_group(2, 60, random_address(case.rng), [[250], [1], [1], [1]])
    case.provision()
    case.start_traffic()
    for uplink in range(2):
        case.end_at_cutoff(uplink, 1, 64 * 5, 500)
        for _ in range(desc.get("packets", 10) // 2):
            case.packet(uplink, 64, 0)
    case.at(0, 2, 2000)
    case.packet(0, 256, 1)
    case.finish()


def sc_stall(case, desc):
    simple_groups(case, 2, [1, 1, 1, 1])
    port = desc.get("port", 1)
    case.provision()
    case.start_traffic()
    # Every copy takes two units, so a port that has used all it may use
    # holds exactly none.
    case.params[f"port{port}_hold_from"] = desc.get("hold_from", 1)
    case.params[f"port{port}_hold_max"] = desc.get("hold_max", 6)
    case.params[f"port{port}_starve_ps"] = int(desc.get("starve_us", 25) * 1e6)
    case.params[f"port{port}_catchup_frames"] = desc.get("catchup_frames", 2)
    case.checks.append({"kind": "starve", "port": port, "resume_us": desc.get("resume_us", 5)})
    line_rate(case, desc.get("traffic_frames", 10), desc.get("share_unknown", 0.55), 64, 116, mixed=False)
    case.finish()


def sc_live_edit(case, desc):
    """Members of a channel group deleted and inserted again while it runs."""
    members = desc.get("members", 8)
    edits = desc.get("edits", 8)
    every_ns = desc.get("edit_every_us", 50) * 1000
    first_ns = desc.get("first_edit_us", 20) * 1000
    frame_ns = case.frame_us * 1000
    channel_len = desc.get("channel_bytes", 124)
    per_packet = desc.get("edits_per_packet", 1)
    # Offsets of a channel packet's last byte from the start of an edit
    # command. The first ones fall where the classifier reads the member
    # count while the command is being taken.
    offsets = desc.get("channel_offsets_us", [0, 0.3, -0.5, 0.15, 1.2, 0.45, -3, 0.7, 2, 0.05, -1.5, 4.5,
                                              0.25, 8, -6, 0.6])
    timeout_ns = desc.get("poll_timeout_us", 20000) * 1000
    background = 8

    case.fanout = [max(members, limit) for limit in case.fanout]
    case.add_group(1, 30, random_address(case.rng), [list(range(members)) for _ in range(4)])
    for index in range(background):
        onus = [[] for _ in range(4)]
        onus[index % 4] = [200 + index // 4]
        case.add_group(2 + index, 40 + index, random_address(case.rng), onus)
    case.provision()
    case.start_traffic()

    # Edits, one port after another: a random member leaves, and at the
    # port's next edit it joins again at the tail of the list.
    reg = case.reg
    present = [list(range(members)) for _ in range(4)]
    absent = [None] * 4
    for index in range(edits):
        port = index % 4
        at_ns = first_ns + index * every_ns
        rel, offset = divmod(at_ns, frame_ns)
        if absent[port] is None:
            op, onu = "DELETE", case.rng.choice(present[port])
            present[port].remove(onu)
            absent[port] = onu
        else:
            op, onu = "INSERT", absent[port]
            present[port].append(onu)
            absent[port] = None
        label = f"edit_{index}"
        value = reg[f"REG_LISTS_COMMAND_OP_{op}"] | port << 4 | onu << 8 | 1 << 16
        case.idle_until(rel, offset)
        case.script.append(f"WL {reg['REG_LISTS_COMMAND']:04x} {value:08x} {label}")
        case.script.append(f"PL {reg['REG_LISTS_STATUS']:04x} 0 1 {timeout_ns} {label}")
        case.read("REG_LISTS_STATUS", label, 0, 0xF2)
        case.edits.append({"label": label, "op": op, "group": 1, "port": port, "onu": onu, "at_ns": at_ns})

    # Channel packets on uplink 0 reach the end of their last byte at set
    # offsets from an edit command, and 64 B packets of the other groups
    # fill both uplinks around them.
    # With several edits per packet the packets step through the ports, so
    # that each port sees its own edits against the channel.
    channel = []
    for number in range(edits // per_packet):
        index = number * per_packet + number % min(4, per_packet)
        arrive = first_ns + index * every_ns + offsets[number % len(offsets)] * 1000
        channel.append(int(arrive - (channel_len + 8) * 8))
    end_ns = first_ns + edits * every_ns + 2 * frame_ns
    small_ns = (64 + 20) * 8
    picks = [0, 0]

    def small(uplink):
        case.packet(uplink, 64, 1 + picks[uplink] % background)
        picks[uplink] += 1

    now = 0
    case.at(0, 0, 0)
    for start in channel:
        while now + small_ns <= start - 200:
            small(0)
            now += small_ns
        rel, offset = divmod(start, frame_ns)
        case.at(0, rel, offset)
        case.packet(0, channel_len, 0)
        now = start + (channel_len + 20) * 8
    while now < end_ns:
        small(0)
        now += small_ns
    case.at(1, 0, 1000)
    for _ in range(int((end_ns - 1000) / small_ns)):
        small(1)

    # Every group keeps members on every port it reaches, and the intervals
    # fit, so nothing may be dropped.
    case.expect_counters = {"INGRESS_NO_MEMBER": 0, "INGRESS_SLOT_EXHAUSTED": 0}
    case.expect_counters.update({f"PORT{port}_NO_FRAME": 0 for port in range(4)})
    case.finish()


def sc_errors(case, desc):
    simple_groups(case, 2, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()
    case.params["port3_error_frame"] = 1
    case.params["port3_error_count"] = 1
    kinds = [("good", 128), ("bad_fcs", 128), ("runt", 60), ("good", 64), ("oversize", 1530),
             ("rx_er", 256), ("not_ipv4", 200), ("no_group", 300), ("good", 1522), ("bad_fcs", 1522)]
    bad = {0: 0, 1: 0}
    rx_er = {0: 0, 1: 0}
    length_bad = {0: 0, 1: 0}
    for index, (kind, size) in enumerate(kinds):
        uplink = index % 2
        case.at(uplink, index // 2, 2000)
        if kind == "runt":
            ident = case.packet(uplink, 64, 0)
            frame = bytes.fromhex(case.packets[ident]["hex"])[:56]
            frame += fcs(frame)
            case.packets[ident].update(hex=frame.hex(), kind="runt")
            case.uplink[uplink][-1] = f"F {ident} {len(frame)} -1\n" + frame.hex(" ")
            length_bad[uplink] += 1
        elif kind == "oversize":
            case.packet(uplink, size, None, vid=None, address=case.groups[1][2], kind="oversize")
            length_bad[uplink] += 1
        elif kind == "rx_er":
            case.packet(uplink, size, 0, kind="rx_er", er_pos=100)
            rx_er[uplink] += 1
        elif kind == "no_group":
            case.packet(uplink, size, kind="no_group")
        elif kind == "not_ipv4":
            case.packet(uplink, size, None, vid=case.groups[0][1], address=case.groups[0][2], kind="not_ipv4")
        else:
            case.packet(uplink, legal_size(case, size, index % 2), index % 2, kind=kind)
            if kind == "bad_fcs":
                bad[uplink] += 1
    # The specification names no counter for a frame with RX_ER, so it may
    # land among the FCS errors or nowhere.
    case.expect_counters = {f"UPLINK{u}_LENGTH_ERRORS": length_bad[u] for u in range(2)}
    case.counter_ranges = {f"UPLINK{u}_FCS_ERRORS": (bad[u], bad[u] + rx_er[u]) for u in range(2)}
    case.finish()


def sc_skew_fill(case, desc):
    simple_groups(case, 2, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()
    # Fill most of the budget just before the cutoff, then more just after.
    copy_1522 = copy_bytes(1522, True)
    for uplink in range(2):
        case.end_at_cutoff(uplink, 1, 1522, 300 + 2000 * uplink)
        case.packet(uplink, 1522, 0)
    case.at(0, 1, -case.lead * CORE_NS + 500)
    case.packet(0, 1522, 0)
    case.packet(0, 64, 1)
    case.checks.append({"kind": "note", "text": f"copy of 1522 B is {copy_1522} B against {case.budget} B"})
    case.finish()


def sc_window(case, desc):
    simple_groups(case, 2, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()
    for uplink in range(2):
        case.end_at_cutoff(uplink, 2, 1522 * 4, 200)
        for _ in range(desc.get("burst", 5)):
            case.packet(uplink, 1522, uplink)
    case.finish(drain_frames=6)


def sc_order(case, desc):
    """Two large packets spill while a small one still fits the earlier frame."""
    case.fanout = [2, 2, 2, 2]
    case.add_group(1, 70, random_address(case.rng), [[0], [], [], []])
    case.add_group(2, None, random_address(case.rng), [[1, 2], [1], [], []])
    case.provision()
    case.start_traffic()
    case.end_at_cutoff(0, 1, 1522, 3000)
    case.packet(0, 1522, 0)
    case.end_at_cutoff(1, 1, 1522, 3000)
    case.packet(1, 1522, 0)
    case.at(0, 1, -case.lead * CORE_NS - 1500)
    case.packet(0, 64, 1)
    case.finish()


def sc_reset(case, desc):
    domain = desc["domain"]
    simple_groups(case, 2, [1, 1, 1, 1])
    case.provision()
    case.start_traffic()
    line_rate(case, desc.get("traffic_frames", 4) + (14 if domain == "core" else 0), 0.75, 64, 800)
    at_rel = 2
    if domain in ("rx0", "rx1"):
        uplink = int(domain[-1])
        case.uplink[uplink] = [line for line in case.uplink[uplink] if not line.startswith("X")]
        case.at(uplink, at_rel + 3, 0)
        case.uplink[uplink].append("C 3000")
        first = case.packet(uplink, 128, 0)
        case.gap(uplink, 100)
        case.packet(uplink, 128, 0)
        case.packets[first]["may_drop"] = True
        case.idle_until(at_rel)
    else:
        case.idle_until(at_rel)
        case.script.append(f"Z {domain} {desc.get('reset_ns', 3000)}")
        if domain == "core":
            case.read("REG_GLOBAL_SCRATCH", "first_after_reset", 0, 0)
            case.wait_ns(1000)
            case.read("REG_GLOBAL_ID", "served_after_reset", case.reg["DEVICE_ID"], 0xFFFFFFFF)
            # A core reset loses every table, so the CPU provisions again after the sweep.
            case.wait_ns(50000)
            case.provision()
        elif domain == "tx":
            case.write("REG_UPLINK_TX_DATA_0", 0x01005E00)
            case.write("REG_UPLINK_TX_COMMAND_0", 1 << 31 | 64)
        else:
            case.read("REG_GLOBAL_STATUS", "first_after_reset", 0, 0)
    ports = {"link_l": [0, 1], "link_r": [2, 3], "sram": [0, 1, 2, 3], "core": [0, 1, 2, 3]}.get(domain, [])
    for port in ports:
        case.exempt.append({"port": port, "from_rel": at_rel - 1, "to_rel": at_rel + 8})
    if domain in ("rx0", "rx1", "tx"):
        case.exempt.append({"port": -1, "from_rel": at_rel + 2, "to_rel": at_rel + 5})
    if domain == "core":
        case.exempt.append({"port": -1, "from_rel": at_rel - 1, "to_rel": at_rel + 14})
    case.finish(drain_frames=10 if domain in ("link_l", "link_r", "sram", "core") else 4,
                counters=domain != "core")


def sc_status(case, desc):
    """Status and fault causes that the pins can raise, read back and cleared."""
    reg = case.reg
    simple_groups(case, 1, [1, 1, 1, 1])
    overflow = desc.get("overflow_members", 8)
    case.fanout = [max(overflow, limit) for limit in case.fanout]
    case.add_group(2, None, random_address(case.rng), [list(range(10, 10 + overflow)), [], [], []])
    case.provision()
    faults = "REG_GLOBAL_FAULT_STATUS"
    every_fault = (1 << reg["REG_GLOBAL_FAULT_ENABLE_MASK_WIDTH"]) - 1
    case.write("REG_GLOBAL_FAULT_ENABLE", every_fault)
    case.read(faults, "faults_at_start", 0, every_fault)
    case.script.append("I 1 irq_at_start")
    case.start_traffic()

    # Group 1 traffic on every port for the first part of the case
    traffic = desc.get("traffic_frames", 12)
    for rel in range(traffic):
        for uplink in range(2):
            case.at(uplink, rel, 3000 + 6000 * uplink)
            for _ in range(2):
                case.packet(uplink, case.rng.randrange(64, 117), 0)

    # SRAM parity, three read words
    case.idle_until(1, 0)
    case.script.append(f"Y {desc.get('parity_words', 3)}")

    # Skew alarm of ports 1 to 3 against a limit of 30 cycles
    case.write("REG_SCHEDULER_SKEW_LIMIT", 30)
    skew_mask = 1 << reg["REG_SCHEDULER_SKEW_ALARM_LAST_LSB"] | 0xF
    case.idle_until(4, 0)
    case.read("REG_SCHEDULER_SKEW_ALARM", "skew_raised", 0xE | 1 << reg["REG_SCHEDULER_SKEW_ALARM_LAST_LSB"], skew_mask)
    case.read("REG_GLOBAL_IRQ_STATUS", "irq_skew", 1 << reg["REG_GLOBAL_IRQ_STATUS_SKEW_ALARM_LSB"],
              1 << reg["REG_GLOBAL_IRQ_STATUS_SKEW_ALARM_LSB"])
    case.write("REG_SCHEDULER_SKEW_LIMIT", 180)

    # STATUS byte from the MAC of port 2, bit 0 clear so the link stays up
    status_byte = desc.get("status_byte", 0xA4)
    case.params["port2_status_frame"] = 2
    case.params["port2_status_byte"] = status_byte
    mac_status = reg["REG_LINK_STATUS_MAC_STATUS_LSB"]
    case.read("REG_LINK_STATUS_2", "mac_status", status_byte << mac_status, 0xFF << mac_status)
    case.read("REG_LINK_STATUS_0", "mac_status_other", 0, 0xFF << mac_status)

    case.idle_until(6, 0)
    case.write("REG_SCHEDULER_SKEW_ALARM", 0xF)
    case.write("REG_GLOBAL_IRQ_STATUS", 1 << reg["REG_GLOBAL_IRQ_STATUS_SKEW_ALARM_LSB"])
    case.idle_until(7, 0)
    case.read("REG_SCHEDULER_SKEW_ALARM", "skew_cleared", 0, skew_mask)

    # Stall flush of port 1: its MAC withholds credits for longer than four
    # closed frames of dispatch
    case.params["port1_hold_from"] = 1
    case.params["port1_hold_max"] = 6
    case.params["port1_starve_ps"] = int(desc.get("starve_us", 150) * 1e6)
    case.params["port1_catchup_frames"] = 12
    stall = 1 << reg["REG_GLOBAL_FAULT_STATUS_STALL_FLUSH_LSB"] + 1
    case.idle_until(12, 0)
    case.read(faults, "stall_flush", stall, every_fault)
    case.script.append("I 0 irq_on_stall_flush")
    case.write(faults, stall)
    case.read(faults, "stall_flush_cleared", 0, every_fault)
    case.script.append("I 1 irq_cleared")
    case.exempt.append({"port": 1, "from_rel": 0, "to_rel": 15})

    # SRAM counters against the SRAM models, with the bus idle
    case.idle_until(traffic + 3, 0)
    case.script.append("M")
    for name in ("WORDS_WRITTEN", "WORDS_READ", "PARITY_ERRORS"):
        case.read(reg.counter("SRAM_" + name), f"sram_{name.lower()}", 0, 0)
    case.checks.append({"kind": "sram_counters", "parity": desc.get("parity_words", 3)})
    parity_irq = 1 << reg["REG_GLOBAL_IRQ_STATUS_PARITY_ERROR_LSB"]
    case.read("REG_GLOBAL_IRQ_STATUS", "irq_parity", parity_irq, parity_irq)
    case.write("REG_GLOBAL_IRQ_STATUS", parity_irq)
    case.read("REG_GLOBAL_IRQ_STATUS", "irq_parity_cleared", 0, parity_irq)

    # List overflow on port 0: a budget beyond the legal largest value lets
    # more than 256 copies into one frame
    at = traffic + 4
    case.write("REG_SCHEDULER_FRAME_BUDGET_0", 0xFFFF)
    burst = desc.get("overflow_packets", 40)
    for uplink in range(2):
        case.at(uplink, at, 3000)
        for _ in range(burst // 2):
            case.packet(uplink, 64, 1)
    case.exempt.append({"port": 0, "from_rel": at - 1, "to_rel": at + 30, "late": True})
    overflow_bit = 1 << reg["REG_GLOBAL_FAULT_STATUS_LIST_OVERFLOW_LSB"]
    case.idle_until(at + 3, 0)
    case.read(faults, "list_overflow", overflow_bit, every_fault)
    case.write(faults, overflow_bit)
    case.read(faults, "list_overflow_cleared", 0, every_fault)

    # A core reset clears the MAC's STATUS byte and every fault
    case.idle_until(at + 5, 0)
    case.script.append("Z core 3000")
    case.wait_ns(50000)
    case.read(faults, "faults_after_reset", 0, every_fault)
    case.read("REG_LINK_STATUS_2", "mac_status_after_reset", 0, 0xFF << mac_status)
    case.script.append("I 1 irq_after_reset")
    case.exempt.append({"port": -1, "from_rel": at + 4, "to_rel": at + 20})
    case.finish(drain_frames=2, counters=False)


SCENARIOS = {
    "smoke": sc_smoke, "line_rate": sc_line_rate, "sparse": sc_sparse, "cutoff": sc_cutoff,
    "key_switch": sc_key_switch, "fanout": sc_fanout, "groups": sc_groups, "qspi": sc_qspi,
    "resync": sc_resync, "latest": sc_latest, "big_walk": sc_big_walk, "stall": sc_stall,
    "live_edit": sc_live_edit, "status": sc_status,
    "errors": sc_errors, "skew_fill": sc_skew_fill, "window": sc_window, "order": sc_order,
    "reset": sc_reset,
}


# ----------------------------------------------------------------------------
# Self-test case for the behavioural replicator
# ----------------------------------------------------------------------------

def selftest_case(regmap):
    desc = {"seed": 7, "frame_us": 20}
    case = Case("selftest", desc, regmap)
    case.params["mac_start_ps"] = 10000000
    simple_groups(case, 2, [1, 1, 1, 1])
    for uplink in range(2):
        case.uplink[uplink].append("B 0")
        case.at(uplink, 3, 1000 + 3000 * uplink)
    for index, size in enumerate([64, 1522, 300, 777, 700, 65]):
        uplink = index % 2
        group_index = index % 2
        case.packet(uplink, legal_size(case, size, group_index), group_index)
    case.packet(0, 200, 0, kind="bad_fcs")
    case.gap(1, 500)
    case.packet(1, 90, 1)
    for uplink in range(2):
        case.uplink[uplink].append("E")
    return case


# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="generate one top-level testbench case")
    parser.add_argument("case", help="case description (.toml) or 'selftest'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--regmap", default=os.path.join(ROOT, "rtl/include/regmap.vh"))
    args = parser.parse_args()

    regmap = RegMap(args.regmap)
    if args.case == "selftest":
        case = selftest_case(regmap)
        case.write_files(args.out, run_frames=9)
        return 0

    with open(args.case, "rb") as handle:
        desc = tomllib.load(handle)
    name = os.path.splitext(os.path.basename(args.case))[0]
    scenario = SCENARIOS.get(desc.get("scenario"))
    if scenario is None:
        print(f"tb_gen: {args.case}: unknown scenario {desc.get('scenario')}", file=sys.stderr)
        return 1
    case = Case(name, desc, regmap)
    scenario(case, desc)
    case.buffer_checks(desc)
    case.write_files(args.out, run_frames=desc.get("run_frames"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
