# ============================================================================
# tables.py : copy lists, ONU tables and key switch state
# ============================================================================
from dataclasses import dataclass, field

PORTS = 4
GROUPS = 4096
ONUS = 256
NODES = 4096
FANOUT_DEFAULT = 10

# Result codes of the lists STATUS register
LIST_OK = 0
LIST_BUSY = 1
FANOUT_LIMIT = 2
POOL_EMPTY = 3
DUPLICATE = 4
NOT_FOUND = 5
BAD_ARGUMENT = 6

# Result codes of the keys STATUS register
KEY_OK = 0
KEY_CMD_BUSY = 1
KEY_BUSY = 2
ARM_LATE = 3
ARM_BUSY = 4


# ----------------------------------------------------------------------------
# Copy lists
# ----------------------------------------------------------------------------

class CopyLists:
    """One bank per port. A member joins at the tail of its group's list."""

    def __init__(self):
        self.members = [dict() for _ in range(PORTS)]
        self.fanout_limit = [FANOUT_DEFAULT] * PORTS

    def pool_free(self, port):
        return NODES - sum(len(onus) for onus in self.members[port].values())

    def count(self, port, group):
        return len(self.members[port].get(group, ()))

    def counts(self, group):
        return [self.count(port, group) for port in range(PORTS)]

    def onus(self, port, group):
        return list(self.members[port].get(group, ()))

    def insert(self, group, port, onu):
        if not (0 <= group < GROUPS and 0 <= port < PORTS and 0 <= onu < ONUS):
            return BAD_ARGUMENT
        current = self.members[port].setdefault(group, [])
        if len(current) >= self.fanout_limit[port]:
            return FANOUT_LIMIT
        if self.pool_free(port) == 0:
            return POOL_EMPTY
        if onu in current:
            return DUPLICATE
        current.append(onu)
        return LIST_OK

    def delete(self, group, port, onu):
        if not (0 <= group < GROUPS and 0 <= port < PORTS and 0 <= onu < ONUS):
            return BAD_ARGUMENT
        current = self.members[port].get(group, [])
        if onu not in current:
            return NOT_FOUND
        current.remove(onu)
        return LIST_OK

    def clear(self, group, port):
        if not (0 <= group < GROUPS and 0 <= port < PORTS):
            return BAD_ARGUMENT
        self.members[port].pop(group, None)
        return LIST_OK


# ----------------------------------------------------------------------------
# ONU tables
# ----------------------------------------------------------------------------

@dataclass
class OnuEntry:
    gem_port: int = 0
    vid: int = 0
    pcp: int = 0
    valid: bool = False

    @property
    def tci(self):
        return ((self.pcp & 7) << 13) | (self.vid & 0xFFF)


# ----------------------------------------------------------------------------
# Key switch
# ----------------------------------------------------------------------------

@dataclass
class KeyState:
    keys: list = field(default_factory=lambda: [bytes(16), bytes(16)])
    armed: bool = False
    frame: int = 0
    current: int = 0

    def slot(self, frame):
        if self.armed and frame >= self.frame:
            return self.current ^ 1
        return self.current

    def write_key(self, key):
        if self.armed:
            return KEY_BUSY
        self.keys[self.current ^ 1] = bytes(key)
        return KEY_OK

    def arm(self, frame, newest_booked):
        """newest_booked is the newest frame already holding bookings on the port, or None."""
        if self.armed:
            return ARM_BUSY
        if newest_booked is not None and frame <= newest_booked:
            return ARM_LATE
        self.armed = True
        self.frame = frame
        return KEY_OK

    def retire(self):
        if self.armed:
            self.current ^= 1
            self.armed = False


@dataclass
class Tables:
    groups: object
    lists: CopyLists
    onus: list
    keys: list

    @classmethod
    def empty(cls):
        from .classifier import GroupTable
        return cls(
            groups=GroupTable(),
            lists=CopyLists(),
            onus=[[OnuEntry() for _ in range(ONUS)] for _ in range(PORTS)],
            keys=[[KeyState() for _ in range(ONUS)] for _ in range(PORTS)],
        )
