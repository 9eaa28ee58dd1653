# ============================================================================
# dmc_model.py
# Transaction and command reference model
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field

# ============================================================================
# Timing parameters
# ============================================================================

PARAMETER_NAMES = ("RL", "WL", "tRCD", "tRAS", "tRPpb", "tRPab", "tRRD", "tFAW",
                   "tWR", "tRTP", "tWTR", "tCCD_L", "tRTRS", "tPPD", "tRFCab", "tREFI")
PARAMETER_BITS  = (6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 9, 12)
RESET_VALUES    = (17, 9, 15, 34, 15, 17, 4, 16, 28, 6, 8, 4, 2, 2, 224, 3125)

QUEUE_DEPTH      = 24
READY_THRESHOLD  = 8      # free entries beyond the packet in the pin registers
OUTSTANDING      = 32
REFRESH_LIMIT    = 8
URGENT_CYCLES    = 256    # wait of a queue head before it takes the urgency token
RANKS            = 2
BANK_GROUPS      = 4
BANKS_PER_GROUP  = 4
REFRESH_SLACK    = 128
FIRST_COMMAND    = 5      # from the accepting edge to the earliest DFI cycle of a burst's first command


class TimingSet:

    def __init__(self, values=None):
        values = dict(zip(PARAMETER_NAMES, RESET_VALUES)) if values is None else dict(values)
        for name, bits in zip(PARAMETER_NAMES, PARAMETER_BITS):
            values[name] &= (1 << bits) - 1
        self.values = values
        for name in PARAMETER_NAMES:
            setattr(self, name, values[name])

    def with_value(self, name, value):
        values = dict(self.values)
        values[name] = value
        return TimingSet(values)

    # rule distances that combine parameters
    @property
    def write_to_precharge(self):
        return self.WL + 2 + self.tWR

    @property
    def write_to_read_same(self):
        return self.WL + 2 + self.tWTR

    @property
    def write_to_read_other(self):
        return max(2, self.WL + 2 + self.tRTRS - self.RL)

    @property
    def read_to_write(self):
        return max(2, self.RL + 2 + self.tRTRS - self.WL)

    @property
    def column_other_rank(self):
        return 2 + self.tRTRS


# ============================================================================
# Addresses and commands
# ============================================================================

@dataclass(frozen=True)
class Location:
    rank: int
    bank_group: int
    bank: int
    row: int
    column: int

    @property
    def bank_key(self):
        return (self.rank, self.bank_group, self.bank)

    @property
    def block(self):
        return (self.rank, self.bank_group, self.bank, self.row, self.column)


def decode_address(address):
    return Location(rank=(address >> 15) & 1,
                    bank_group=(address >> 5) & 3,
                    bank=(address >> 13) & 3,
                    row=(address >> 16) & 0x3FFFF,
                    column=(address >> 7) & 0x3F)


def encode_location(location):
    return ((location.row << 16) | (location.rank << 15) | (location.bank << 13)
            | (location.column << 7) | (location.bank_group << 5))


@dataclass
class Command:
    cycle: int
    kind: str                 # ACT1 ACT2 RD16 WR16 PREpb PREab REFab CAS NOP
    rank: int = 0
    bank_group: int = 0
    bank: int = 0
    row: int = 0
    column: int = 0
    auto_precharge: bool = False
    tag: tuple = None         # (id, burst) of a column command
    wptr: int = None

    @property
    def bank_key(self):
        return (self.rank, self.bank_group, self.bank)

    def text(self):
        if self.kind in ("ACT1", "ACT2"):
            return (f"{self.cycle:7d} {self.kind:5s} rank {self.rank} bg {self.bank_group}"
                    f" ba {self.bank} row {self.row:#x}")
        if self.kind in ("RD16", "WR16"):
            precharge = " AP" if self.auto_precharge else ""
            return (f"{self.cycle:7d} {self.kind:5s} rank {self.rank} bg {self.bank_group}"
                    f" ba {self.bank} col {self.column}{precharge} tag {self.tag}")
        if self.kind == "PREpb":
            return f"{self.cycle:7d} PREpb rank {self.rank} bg {self.bank_group} ba {self.bank}"
        return f"{self.cycle:7d} {self.kind:5s} rank {self.rank}"


COLUMN_KINDS = ("RD16", "WR16")


# ============================================================================
# DFI encoding
# ============================================================================

def _bits(value, count):
    return [(value >> i) & 1 for i in reversed(range(count))]


def _pack(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def encode(command):
    """Return (dfi_cs, dfi_address) of one command."""
    if command.kind == "NOP":
        return 1, 0
    bank_bits = _bits(command.bank_group, 2) + _bits(command.bank, 2)
    kind = command.kind
    if kind == "ACT1":
        rising = _bits(command.row >> 14, 4) + [1, 1, 1]
        falling = _bits(command.row >> 11, 3) + bank_bits
    elif kind == "ACT2":
        rising = _bits(command.row >> 7, 4) + [0, 1, 1]
        falling = _bits(command.row, 7)
    elif kind in COLUMN_KINDS:
        rising = _bits(command.column >> 3, 3) + [int(command.auto_precharge), int(kind == "RD16"), 0, 1]
        falling = _bits(command.column, 3) + bank_bits
    elif kind == "PREpb":
        rising = [0, 0, 0, 0, 0, 1, 0]
        falling = [0, 0, 0] + bank_bits
    elif kind == "PREab":
        rising = [0, 0, 0, 0, 1, 1, 0]
        falling = [0] * 7
    elif kind == "REFab":
        rising = [0, 0, 0, 1, 0, 1, 0]
        falling = [0] * 7
    elif kind == "CAS":
        rising = [0, 0, 0, 1, 1, 1, 0]
        falling = [0] * 7
    else:
        raise ValueError(f"unknown command {kind}")
    return 1 << command.rank, (_pack(falling) << 7) | _pack(rising)


def decode(cycle, cs, address):
    """Return the Command on the DFI in one cycle, or None for a deselect."""
    if cs == 0:
        if address != 0:
            raise ValueError(f"cycle {cycle}: deselect with address {address:#x}")
        return None
    if cs not in (1, 2):
        raise ValueError(f"cycle {cycle}: chip select {cs:#b}")
    rank = 0 if cs == 1 else 1
    rising = address & 0x7F
    falling = address >> 7
    bank_group = (falling >> 2) & 3
    bank = falling & 3
    low = rising & 7
    if rising == 0 and falling == 0:
        if rank != 0:
            raise ValueError(f"cycle {cycle}: NOP on rank 1")
        return Command(cycle, "NOP", rank)
    if low == 0b111:
        row = ((rising >> 3) << 14) | ((falling >> 4) << 11)
        return Command(cycle, "ACT1", rank, bank_group, bank, row)
    if low == 0b011:
        return Command(cycle, "ACT2", rank, row=((rising >> 3) << 7) | falling)
    if rising & 3 == 0b01:
        kind = "RD16" if rising & 4 else "WR16"
        column = ((rising >> 4) << 3) | (falling >> 4)
        return Command(cycle, kind, rank, bank_group, bank, column=column,
                       auto_precharge=bool(rising & 8))
    names = {0b0000010: "PREpb", 0b0000110: "PREab", 0b0001010: "REFab", 0b0001110: "CAS"}
    if rising not in names:
        raise ValueError(f"cycle {cycle}: unknown command {address:#06x}")
    kind = names[rising]
    if kind == "PREpb":
        return Command(cycle, kind, rank, bank_group, bank)
    return Command(cycle, kind, rank)


# ============================================================================
# Protocol checker
# ============================================================================

@dataclass
class Violation:
    cycle: int
    rule: str
    text: str

    def __str__(self):
        return f"cycle {self.cycle}: {self.rule}: {self.text}"


def check_trace(commands, timing_sets=None, from_reset=True):
    """Judge a DFI command trace against rules T1 to T16 and the bank-state rules.

    Commands are judged pairwise against every earlier command within reach of
    the longest rule, each distance taken from the set in force at the earlier
    command. The set advances at every NOP marker, which must come after every
    distance of the old set has ended, with no activate or auto-precharge open.
    """
    timing_sets = timing_sets or [TimingSet()]
    violations = []
    set_index = 0
    history = []
    bank_open = {}
    activating = {}
    activating_row = {}
    activates = {rank: [] for rank in range(RANKS)}
    bursts = []
    cas_done = {rank: not from_reset for rank in range(RANKS)}
    start_up = {rank: [] if from_reset else ["PREab", "CAS", "REFab"] for rank in range(RANKS)}
    refreshes = {rank: [] for rank in range(RANKS)}
    owed = {rank: REFRESH_LIMIT if from_reset else 0 for rank in range(RANKS)}
    next_due = timing_sets[0].tREFI
    last_cycle = None
    running_until = 0
    precharge_effects = []

    def fail(cycle, rule, text):
        violations.append(Violation(cycle, rule, text))

    for command in sorted(commands, key=lambda item: item.cycle):
        t = command.cycle
        timing = timing_sets[min(set_index, len(timing_sets) - 1)]
        rank = command.rank
        kind = command.kind

        # one command per cycle
        if last_cycle == t:
            fail(t, "DFI", "two commands in one cycle")
        last_cycle = t

        # refresh falls due
        while next_due <= t:
            for each_rank in range(RANKS):
                owed[each_rank] += 1
                if owed[each_rank] > REFRESH_LIMIT:
                    fail(next_due, "refresh", f"more than eight refreshes owed by rank {each_rank}")
            next_due += timing.tREFI

        if kind == "NOP":
            if rank != 0:
                fail(t, "NOP", "marker on rank 1")
            if running_until > t:
                fail(t, "switch", f"a distance of the old set runs to {running_until}")
            if activating or any(effect > t for effect in precharge_effects):
                fail(t, "switch", "activate or auto-precharge open at the marker")
            set_index += 1
            history.append((command, timing))
            continue

        # start-up sequence
        if len(start_up[rank]) < 3:
            expected = ("PREab", "CAS", "REFab")[len(start_up[rank])]
            if kind != expected:
                fail(t, "start-up", f"{kind} to rank {rank} before its {expected}")
            else:
                start_up[rank].append(kind)

        # activate pairs
        for key in [key for key, cycle in activating.items() if cycle + 2 < t]:
            fail(activating[key] + 2, "ACT", "no ACT-2 two cycles after ACT-1")
            del activating[key]
            del activating_row[key]
        for earlier, _ in history[-2:]:
            if earlier.kind == "ACT1" and t - earlier.cycle == 1 and kind == "ACT1":
                fail(t, "ACT", "ACT-1 between ACT-1 and ACT-2")
        pending = [key for key, cycle in activating.items() if cycle + 2 == t]
        if kind == "ACT2":
            match = [key for key in pending if key[0] == rank]
            if not match:
                fail(t, "ACT", "ACT-2 without an ACT-1 two cycles before")
            else:
                key = match[0]
                if command.row & 0x7FF != activating_row[key] & 0x7FF:
                    fail(t, "ACT", "ACT-2 row differs from its ACT-1")
                command = Command(t, "ACT2", rank, key[1], key[2], activating_row[key])
        elif pending:
            fail(t, "ACT", "no ACT-2 two cycles after ACT-1")
        for key in pending:
            if kind != "ACT2" or key[0] != rank:
                del activating[key]
                del activating_row[key]

        # bank state
        if kind == "ACT1":
            if bank_open.get(command.bank_key) is not None or command.bank_key in activating:
                fail(t, "bank", "ACT-1 to a bank that is not closed")
            if owed[rank] >= REFRESH_LIMIT:
                fail(t, "refresh", f"activate to rank {rank} with eight refreshes owed")
        elif kind in COLUMN_KINDS or kind == "PREpb":
            if bank_open.get(command.bank_key) is None:
                fail(t, "bank", f"{kind} to a bank that is not open")
            if kind in COLUMN_KINDS and not cas_done[rank]:
                fail(t, "CAS", f"{kind} to rank {rank} before its CAS")
        elif kind == "REFab":
            if any(key[0] == rank and row is not None for key, row in bank_open.items()) \
                    or any(key[0] == rank for key in activating):
                fail(t, "bank", "REFab to a rank with a bank not closed")

        # timing rules against every earlier command in reach
        effect = None
        if kind in COLUMN_KINDS and command.auto_precharge:
            effect = t + (timing.tRTP if kind == "RD16" else timing.write_to_precharge)
        for earlier, used in history:
            distance = t - earlier.cycle
            if distance > 1024:
                continue
            _check_pair(earlier, used, command, distance, effect, fail)
        if kind == "ACT2":
            recent = activates[rank]
            if len(recent) >= 4 and t - recent[-4] < timing.tFAW:
                fail(t, "T6", f"fifth activate {t - recent[-4]} after the first, tFAW {timing.tFAW}")
            recent.append(t)

        # data bus
        if kind in COLUMN_KINDS:
            start = t + (timing.RL if kind == "RD16" else timing.WL)
            for begin, end in bursts[-8:]:
                if start < end and begin < start + 2:
                    fail(t, "bus", f"burst {start} to {start + 2} overlaps {begin} to {end}")
            bursts.append((start, start + 2))

        # state after the command
        if kind == "ACT1":
            activating[command.bank_key] = t
            activating_row[command.bank_key] = command.row
        elif kind == "ACT2" and command.bank_key in activating:
            bank_open[command.bank_key] = activating_row.pop(command.bank_key)
            del activating[command.bank_key]
        elif kind == "PREpb" or (kind in COLUMN_KINDS and command.auto_precharge):
            bank_open[command.bank_key] = None
        elif kind == "PREab":
            for key in list(bank_open):
                if key[0] == rank:
                    bank_open[key] = None
        elif kind == "CAS":
            cas_done[rank] = True
        elif kind == "REFab":
            if refreshes[rank]:
                gap = t - refreshes[rank][-1]
                if gap > 9 * timing.tREFI + REFRESH_SLACK:
                    fail(t, "refresh", f"{gap} cycles since the last REFab to rank {rank}")
            refreshes[rank].append(t)
            owed[rank] = max(0, owed[rank] - 1)
        running_until = max(running_until, t + _longest_distance(command, timing))
        if effect is not None:
            precharge_effects = [cycle for cycle in precharge_effects if cycle > t] + [effect]
        history.append((command, timing))
        if len(history) > 4096:
            del history[:1024]
    for key, cycle in activating.items():
        fail(cycle + 2, "ACT", "no ACT-2 two cycles after ACT-1")
    return violations



def _longest_distance(command, timing):
    """Longest rule distance that a command starts, auto-precharge included."""
    kind = command.kind
    if kind == "ACT2":
        return max(timing.tRCD, timing.tRAS, timing.tRRD, timing.tFAW)
    if kind in COLUMN_KINDS:
        write = kind == "WR16"
        close = timing.write_to_precharge if write else timing.tRTP
        bus = (timing.write_to_read_same, timing.write_to_read_other) if write else (timing.read_to_write,)
        longest = max(close, timing.tCCD_L, 2, timing.column_other_rank, *bus)
        if command.auto_precharge:
            longest = max(longest, close + max(timing.tRPpb, timing.tPPD))
        return longest
    if kind == "PREpb":
        return max(timing.tRPpb, timing.tPPD)
    if kind == "PREab":
        return max(timing.tRPab, timing.tPPD)
    if kind == "REFab":
        return timing.tRFCab
    return 0


def _check_pair(earlier, timing, command, distance, effect, fail):
    """Apply every rule between one earlier command and the new one."""
    kind = command.kind
    earlier_kind = earlier.kind
    same_rank = earlier.rank == command.rank
    bank_commands = ("ACT1", "ACT2", "RD16", "WR16", "PREpb")
    same_bank = (same_rank and earlier.bank_key == command.bank_key
                 and earlier_kind in bank_commands and kind in bank_commands)
    bank_in_rank = same_rank and earlier_kind in ("ACT2", "RD16", "WR16", "PREpb")

    def need(rule, minimum, actual=distance):
        if actual < minimum:
            fail(command.cycle, rule, f"{earlier_kind} at {earlier.cycle} to {kind}: {actual} < {minimum}")

    # auto-precharge of the earlier command, as a PREpb where it takes effect
    earlier_effect = None
    if earlier_kind in COLUMN_KINDS and earlier.auto_precharge:
        earlier_effect = earlier.cycle + (timing.tRTP if earlier_kind == "RD16" else timing.write_to_precharge)

    if kind == "ACT1":
        if earlier_kind == "PREpb" and same_bank:
            need("T1", timing.tRPpb)
        if earlier_effect is not None and same_bank:
            need("T1", timing.tRPpb, command.cycle - earlier_effect)
        if earlier_kind == "PREab" and same_rank:
            need("T2", timing.tRPab)
    if kind == "REFab" and same_rank:
        if earlier_kind == "PREab":
            need("T2", timing.tRPab)
        if earlier_kind == "PREpb":
            need("T1", timing.tRPpb)
        if earlier_effect is not None:
            need("T1", timing.tRPpb, command.cycle - earlier_effect)
    if earlier_kind == "ACT2" and same_bank:
        if kind in COLUMN_KINDS:
            need("T3", timing.tRCD)
        if kind == "PREpb":
            need("T4", timing.tRAS)
        if effect is not None:
            need("T4", timing.tRAS, effect - earlier.cycle)
    if earlier_kind == "ACT2" and kind == "PREab" and same_rank:
        need("T4", timing.tRAS)
    if earlier_kind == "ACT2" and kind == "ACT2" and same_rank:
        need("T5", timing.tRRD)
    if earlier_kind == "RD16" and (same_bank and kind == "PREpb" or bank_in_rank and kind == "PREab"):
        need("T7", timing.tRTP)
    if earlier_kind == "RD16" and same_bank and effect is not None:
        need("T7", timing.tRTP, effect - earlier.cycle)
    if earlier_kind == "WR16" and (same_bank and kind == "PREpb" or bank_in_rank and kind == "PREab"):
        need("T8", timing.write_to_precharge)
    if earlier_kind == "WR16" and same_bank and effect is not None:
        need("T8", timing.write_to_precharge, effect - earlier.cycle)
    if earlier_kind in ("PREpb", "PREab") and kind in ("PREpb", "PREab") and same_rank:
        need("T9", timing.tPPD)
    if earlier_kind in COLUMN_KINDS and kind in COLUMN_KINDS:
        if same_rank and earlier.bank_group == command.bank_group:
            need("T10", timing.tCCD_L)
        need("T11", 2)
        if not same_rank and earlier_kind == kind:
            need("T12", timing.column_other_rank)
        if earlier_kind == "RD16" and kind == "WR16":
            need("T13", timing.read_to_write)
        if earlier_kind == "WR16" and kind == "RD16":
            need("T14" if same_rank else "T15",
                 timing.write_to_read_same if same_rank else timing.write_to_read_other)
    if earlier_kind == "REFab" and same_rank:
        need("T16", timing.tRFCab)


# ============================================================================
# Scheduler
# ============================================================================

@dataclass(eq=False)
class Entry:
    sequence: int
    write: bool
    location: Location
    request_id: int
    burst: int
    wptr: int
    accept_edge: int
    head: "Entry" = None
    depends: "Entry" = None
    issued: bool = False


@dataclass
class Request:
    write: bool
    address: int
    request_id: int = 0
    length: int = 0
    wptr: int = 0


@dataclass
class Result:
    commands: list
    issue_cycle: dict = field(default_factory=dict)     # sequence -> DFI cycle of the column command
    accept_edge: dict = field(default_factory=dict)     # sequence -> accepting edge
    entries: list = field(default_factory=list)
    read_tags: list = field(default_factory=list)
    write_tags: list = field(default_factory=list)


class Controller:
    """Cycle model of the block from the request port to the DFI.

    Times are DFI cycles. A burst accepted at edge e has its row state looked
    up in cycle e + 1 and is seen by the picker in cycle e + 2, so its first
    command can be on the DFI in cycle e + 5.
    """

    def __init__(self, timing=None, queue_depth=QUEUE_DEPTH, high_watermark=None, low_watermark=None,
                 read_done_delay=None, write_done_delay=None):
        self.timing = timing or TimingSet()
        self.queue_depth = queue_depth
        self.high_watermark = queue_depth // 2 if high_watermark is None else high_watermark
        self.low_watermark = queue_depth // 8 if low_watermark is None else low_watermark
        self.read_done_delay = read_done_delay
        self.write_done_delay = write_done_delay
        self.commands = []
        self.reads = []
        self.writes = []
        self.sequence = 0
        self.draining = False
        self.column_hold = [{False: False, True: False}] * 2
        self.bank_row = {}
        self.act2 = None
        self.not_before = {}
        self.owed = [REFRESH_LIMIT] * RANKS
        self.refresh_started = [False] * RANKS
        self.next_due = self.timing.tREFI
        self.start_up = [["PREab", "CAS", "REFab"] for _ in range(RANKS)]
        self.outstanding = {False: [], True: []}
        self.urgent = None
        self.head_since = {False: 0, True: 0}
        self.heads = {False: None, True: None}
        self.staged = None
        self.apply_edge = None
        self.marker_cycle = None
        self.ready_edge = 0
        self.room = True
        self.effects_until = 0
        self.result = Result(self.commands)
        self._reset_counters()

    # ------------------------------------------------------------------------
    # timing bookkeeping
    # ------------------------------------------------------------------------

    def _reset_counters(self):
        # every counter starts as if each command had just been issued
        timing = self.timing
        longest = max(timing.tRFCab, timing.tRAS, timing.write_to_precharge, timing.tRPab)
        for rank in range(RANKS):
            self.not_before[("any", rank)] = longest

    def _raise(self, key, cycle):
        if cycle > self.not_before.get(key, 0):
            self.not_before[key] = cycle

    def _ready(self, key, cycle):
        return self.not_before.get(key, 0) <= cycle

    def _legal(self, command):
        """Scheduler's own view of the rules, kept as earliest cycles per resource."""
        t = command.cycle
        kind = command.kind
        rank = command.rank
        key = command.bank_key
        if not self._ready(("any", rank), t):
            return False
        if kind == "ACT1":
            return (self.bank_row.get(key) is None and self._ready(("act1", key), t)
                    and self._ready(("activate", rank), t + 2) and self._faw_ready(rank, t + 2))
        if kind in COLUMN_KINDS:
            if self.bank_row.get(key) is None or not self._ready(("column", key), t):
                return False
            if not self._ready(("bg", rank, command.bank_group), t):
                return False
            if not self._ready((kind, rank), t):
                return False
            if command.auto_precharge:
                close = self.timing.tRTP if kind == "RD16" else self.timing.write_to_precharge
                return self._ready(("precharge", key), t + close)
            return True
        if kind == "PREpb":
            return (self.bank_row.get(key) is not None and self._ready(("precharge", key), t)
                    and self._ready(("precharge rank", rank), t))
        if kind == "PREab":
            banks = [k for k in self.bank_row if k[0] == rank]
            return (all(self._ready(("precharge", k), t) for k in banks)
                    and self._ready(("precharge rank", rank), t)
                    and not (self.act2 and self.act2.rank == rank))
        if kind == "REFab":
            return (all(row is None for k, row in self.bank_row.items() if k[0] == rank)
                    and self._ready(("refresh", rank), t)
                    and not (self.act2 and self.act2.rank == rank))
        if kind in ("CAS", "NOP"):
            return True
        return False

    def _faw_ready(self, rank, cycle):
        recent = self.not_before.get(("faw", rank), [])
        return len(recent) < 4 or cycle - recent[-4] >= self.timing.tFAW

    def _apply(self, command):
        timing = self.timing
        t = command.cycle
        kind = command.kind
        rank = command.rank
        key = command.bank_key
        if kind == "ACT1":
            self.bank_row[key] = command.row
            self.act2 = Command(t + 2, "ACT2", rank, command.bank_group, command.bank, command.row)
        elif kind == "ACT2":
            self._raise(("act2", rank), t)
            self._raise(("column", key), t + timing.tRCD)
            self._raise(("precharge", key), t + timing.tRAS)
            self._raise(("activate", rank), t + timing.tRRD)
            recent = self.not_before.setdefault(("faw", rank), [])
            recent.append(t)
            del recent[:-4]
        elif kind in COLUMN_KINDS:
            write = kind == "WR16"
            close = timing.write_to_precharge if write else timing.tRTP
            self._raise(("precharge", key), t + close)
            self._raise(("bg", rank, command.bank_group), t + timing.tCCD_L)
            for other in range(RANKS):
                same = other == rank
                if write:
                    self._raise(("WR16", other), t + (2 if same else timing.column_other_rank))
                    self._raise(("RD16", other), t + (timing.write_to_read_same if same
                                                      else timing.write_to_read_other))
                else:
                    self._raise(("RD16", other), t + (2 if same else timing.column_other_rank))
                    self._raise(("WR16", other), t + timing.read_to_write)
            if command.auto_precharge:
                self.bank_row[key] = None
                self._raise(("act1", key), t + close + timing.tRPpb)
                self._raise(("refresh", rank), t + close + timing.tRPpb)
                self.effects_until = max(self.effects_until, t + close + timing.tPPD)
        elif kind == "PREpb":
            self.bank_row[key] = None
            self._raise(("act1", key), t + timing.tRPpb)
            self._raise(("refresh", rank), t + timing.tRPpb)
            self._raise(("precharge rank", rank), t + timing.tPPD)
        elif kind == "PREab":
            for bank_key in self._banks(rank):
                self.bank_row[bank_key] = None
                self._raise(("act1", bank_key), t + timing.tRPab)
            self._raise(("refresh", rank), t + timing.tRPab)
            self._raise(("precharge rank", rank), t + timing.tPPD)
        elif kind == "REFab":
            self._raise(("any", rank), t + timing.tRFCab)
            self.owed[rank] -= 1
        self.commands.append(command)

    @staticmethod
    def _banks(rank):
        return [(rank, group, bank) for group in range(BANK_GROUPS) for bank in range(BANKS_PER_GROUP)]

    def apply(self, timing, edge):
        """Apply packet accepted at an edge: quiesce, then a NOP marker takes the new set."""
        self.staged = timing
        self.apply_edge = edge

    def _distances_end(self):
        """Cycle by which every distance started so far has ended."""
        end = self.effects_until
        for key, value in self.not_before.items():
            if key[0] == "faw":
                end = max([end] + [cycle + self.timing.tFAW for cycle in value])
            else:
                end = max(end, value)
        return end

    # ------------------------------------------------------------------------
    # requests
    # ------------------------------------------------------------------------

    def _occupancy(self, write):
        # the first burst's entry holds the payload word until its whole request has issued
        queue = self.writes if write else self.reads
        held = {entry.head for entry in queue if entry.head.issued}
        return len(queue) + len(held)

    def ready(self, edge):
        if self.staged is not None or edge < self.ready_edge:
            return False
        return self.room

    def _register_room(self, taken):
        """Set req_ready's room term at the end of a cycle for the next edge.

        The RTL sets it at an edge from the free count of the cycle before plus
        the packet then in the pin registers, so it already holds the entries
        freed by the command on the DFI in this cycle but not the packet taken
        at this edge. With the packet taken at the next edge, two packets
        escape the threshold.
        """
        self.room = all(self.queue_depth - self._occupancy(write) + taken[write] >= READY_THRESHOLD
                        for write in (False, True))

    def accept(self, request, edge):
        base = request.address & ~0x1F
        head = None
        for burst in range(request.length + 1):
            address = (base + 32 * burst) % (1 << 34)
            location = decode_address(address)
            entry = Entry(self.sequence, request.write, location, request.request_id, burst,
                          (request.wptr + burst) % 64, edge)
            head = head or entry
            entry.head = head
            self.sequence += 1
            other = self.reads if request.write else self.writes
            for older in other:
                if older.location.block == location.block:
                    entry.depends = older
            (self.writes if request.write else self.reads).append(entry)
            self.result.accept_edge[entry.sequence] = edge
            self.result.entries.append(entry)

    # ------------------------------------------------------------------------
    # picker
    # ------------------------------------------------------------------------

    def _queued(self, cycle):
        return [entry for entry in self.reads + self.writes if entry.accept_edge + FIRST_COMMAND <= cycle]

    def _hits(self, entry, cycle):
        return [other for other in self._queued(cycle)
                if other is not entry and other.location.bank_key == entry.location.bank_key
                and other.location.row == entry.location.row]

    def _next_command(self, entry, cycle, urgent):
        location = entry.location
        key = location.bank_key
        row = self.bank_row.get(key)
        base = dict(rank=location.rank, bank_group=location.bank_group, bank=location.bank)
        if row == location.row and not (self.act2 and self.act2.bank_key == key):
            if entry.depends is not None and not entry.depends.issued:
                return None
            if len(self.outstanding[entry.write]) >= OUTSTANDING:
                return None
            kind = "WR16" if entry.write else "RD16"
            after_marker = self.marker_cycle is not None and cycle - self.marker_cycle <= 2
            precharge = not self._hits(entry, cycle) and not after_marker
            return Command(cycle, kind, column=location.column, auto_precharge=precharge,
                           tag=(entry.request_id, entry.burst), wptr=entry.wptr if entry.write else None,
                           **base)
        if row is not None and row != location.row:
            if urgent or not any(other.location.row == row for other in self._queued(cycle)
                                 if other.location.bank_key == key):
                return Command(cycle, "PREpb", **base)
            return None
        if row is None:
            rank = location.rank
            if self.owed[rank] >= REFRESH_LIMIT or self.start_up[rank] or self.refresh_started[rank]:
                return None
            return Command(cycle, "ACT1", row=location.row, **base)
        return None

    def _masked(self, command, previous):
        """One-cycle-old eligibility: the command in the pick register masks what it affects."""
        if previous is None or previous.kind in ("NOP", "ACT2"):
            return False
        kind = command.kind
        rank_wide = kind in ("PREab", "REFab", "CAS")
        if previous.kind in ("PREab", "REFab", "CAS"):
            return command.rank == previous.rank
        if rank_wide and command.rank == previous.rank:
            return True
        if not rank_wide and command.bank_key == previous.bank_key:
            return True
        if previous.kind == "ACT1" and kind == "ACT1":
            return True
        if previous.kind == "PREpb" and kind == "PREpb" and command.rank == previous.rank:
            return True
        return previous.kind in COLUMN_KINDS and kind in COLUMN_KINDS

    def _winner(self, queue, write, cycle, previous, held=False):
        urgent_head = self.urgent == write and queue and queue[0].accept_edge + FIRST_COMMAND <= cycle
        if urgent_head:
            command = self._next_command(queue[0], cycle, True)
            if command and self._legal(command) and not self._masked(command, previous):
                return queue[0], command, True
        hit = None
        other = None
        for entry in queue:
            if entry.accept_edge + FIRST_COMMAND > cycle or self._urgent_mask(entry, cycle):
                continue
            command = self._next_command(entry, cycle, False)
            if command is None or not self._legal(command) or self._masked(command, previous):
                continue
            if held and command.kind in COLUMN_KINDS and not (urgent_head and entry is queue[0]):
                continue
            if command.kind in COLUMN_KINDS and hit is None:
                hit = (entry, command, False)
            elif other is None:
                other = (entry, command, False)
        return hit or other

    def _hold_condition(self, cycle):
        """Column holds of the read and write queues, judged for the given cycle.

        The urgent head stands for the RTL's starved entry. While it is ready
        and its bank open, on a conflicting row or on its own row with a column
        credit left, both queues are held. The reads alone are held in a drain,
        or while a read waits on a write, if a ready row-hit write has a credit.
        """
        def ready(entry):
            return (entry.accept_edge + FIRST_COMMAND <= cycle
                    and (entry.depends is None or entry.depends.issued))

        def hit(entry):
            return self.bank_row.get(entry.location.bank_key) == entry.location.row

        def credit(write):
            return len(self.outstanding[write]) < OUTSTANDING

        starved_open = False
        head = self.heads[self.urgent] if self.urgent is not None else None
        if head is not None and not head.issued and ready(head) \
                and self.bank_row.get(head.location.bank_key) is not None:
            starved_open = not hit(head) or credit(head.write)

        awaited = any(entry.depends is not None and not entry.depends.issued for entry in self.reads)
        write_waits = ((self.draining or awaited) and credit(True)
                       and any(ready(entry) and hit(entry) for entry in self.writes))
        return {False: starved_open or write_waits, True: starved_open}

    def _urgent_mask(self, entry, cycle):
        if self.urgent is None:
            return False
        queue = self.writes if self.urgent else self.reads
        head = queue[0]
        if entry is head:
            return False
        key = head.location.bank_key
        if entry.location.bank_key == key and self.bank_row.get(key) != head.location.row:
            return True
        needed = self._next_command(head, cycle, True)
        command = self._next_command(entry, cycle, False)
        if needed is None or command is None:
            return False
        classes = {"ACT1": "activate", "PREpb": "precharge", "RD16": "column", "WR16": "column"}
        return classes.get(needed.kind) == classes.get(command.kind)

    def _refresh_command(self, cycle, previous, urgent):
        """Start-up, refresh at the limit and a started refresh that queued work
        waits on when urgent, else refresh of an idle rank or a started one."""
        for rank in range(RANKS):
            if self.start_up[rank]:
                command = Command(cycle, self.start_up[rank][0], rank)
                if urgent and self._legal(command) and not self._masked(command, previous):
                    return command
                continue
            queued = any(entry.location.rank == rank for entry in self.reads + self.writes)
            started = self.refresh_started[rank]
            if urgent:
                due = self.owed[rank] >= REFRESH_LIMIT or (started and queued)
            else:
                due = self.owed[rank] > 0 and (started or not queued)
            if due:
                if self.act2 and self.act2.rank == rank:
                    continue
                if any(row is not None for key, row in self.bank_row.items() if key[0] == rank):
                    command = Command(cycle, "PREab", rank)
                else:
                    command = Command(cycle, "REFab", rank)
                if self._legal(command) and not self._masked(command, previous):
                    return command
        return None

    def _issue_refresh(self, command):
        """A refresh starts with its PREab and runs until its REFab."""
        rank = command.rank
        if self.start_up[rank] and self.start_up[rank][0] == command.kind:
            self.start_up[rank].pop(0)
        elif command.kind in ("PREab", "REFab"):
            self.refresh_started[rank] = command.kind == "PREab"
        self._apply(command)

    def _update_urgency(self, cycle):
        for write, queue in ((False, self.reads), (True, self.writes)):
            head = queue[0] if queue else None
            if head is not self.heads[write]:
                self.heads[write] = head
                self.head_since[write] = cycle
                if self.urgent == write:
                    self.urgent = None
        if self.urgent is None:
            for write, queue in ((False, self.reads), (True, self.writes)):
                if queue and cycle - max(self.head_since[write], queue[0].accept_edge + FIRST_COMMAND) >= URGENT_CYCLES:
                    self.urgent = write
                    break

    def step(self, cycle):
        """Decide the command on the DFI in one cycle."""
        previous = self.commands[-1] if self.commands and self.commands[-1].cycle == cycle - 1 else None

        # refresh falls due
        while self.next_due <= cycle:
            for rank in range(RANKS):
                self.owed[rank] = min(self.owed[rank] + 1, REFRESH_LIMIT + 1)
            self.next_due += self.timing.tREFI

        # data-path answers
        for write, delay in ((False, self.read_done_delay), (True, self.write_done_delay)):
            done = self.outstanding[write]
            while done and done[0][0] <= cycle:
                _, tag = done.pop(0)
                (self.result.write_tags if write else self.result.read_tags).append((cycle + 3, tag))

        # The RTL registers its hold from flags that lag the picks by two
        # cycles, so the hold judged here acts two cycles later. It counts the
        # entries that the picker sees in the next cycle, when the RTL's
        # register samples them.
        held = self.column_hold.pop(0)
        self.column_hold.append(self._hold_condition(cycle + 1))

        # reserved ACT-2 slot
        if self.act2 and self.act2.cycle == cycle:
            command = self.act2
            self.act2 = None
            self._apply(command)
            return command

        # A switch lets the commands picked by the apply's edge leave, then
        # sends the marker once every distance has ended, both flags counted.
        if self.staged is not None and cycle >= self.apply_edge + 4:
            if self.act2 is None and cycle >= max(self.apply_edge + 7, self._distances_end() + 4):
                command = Command(cycle, "NOP", 0)
                self.commands.append(command)
                self.timing = self.staged
                self.staged = None
                self.marker_cycle = cycle
                self.ready_edge = cycle + 2
                return command
            return None

        self._update_urgency(cycle)
        command = self._refresh_command(cycle, previous, True)
        if command is not None:
            self._issue_refresh(command)
            return command

        read = self._winner(self.reads, False, cycle, previous, held[False])
        write = self._winner(self.writes, True, cycle, previous, held[True])
        if len(self.writes) >= self.high_watermark:
            self.draining = True
        elif len(self.writes) <= self.low_watermark:
            self.draining = False

        # A read that waits on a write starts a drain in the usual write order,
        # because issuing the awaited write ahead of older writes of its block
        # would break their order.
        awaited = any(entry.depends is not None and not entry.depends.issued for entry in self.reads)
        if read and read[2]:
            chosen = read
        elif write and write[2]:
            chosen = write
        elif write and (self.draining or awaited):
            chosen = write
        elif read:
            chosen = read
        else:
            chosen = write

        # refresh of an idle rank takes only a slot that no burst wants
        if chosen is None:
            command = self._refresh_command(cycle, previous, False)
            if command is not None:
                self._issue_refresh(command)
            return command
        entry, command, _ = chosen
        if command.kind in COLUMN_KINDS:
            entry.issued = True
            (self.writes if entry.write else self.reads).remove(entry)
            self.result.issue_cycle[entry.sequence] = cycle
            delay = self.write_done_delay if entry.write else self.read_done_delay
            if delay is None:
                delay = (self.timing.WL if entry.write else self.timing.RL) + 4
            self.outstanding[entry.write].append((cycle + delay, command.tag))
        self._apply(command)
        return command

    # ------------------------------------------------------------------------
    # run
    # ------------------------------------------------------------------------

    def run(self, requests, cycles, start=0):
        """Offer timed packets at the port and decide every DFI cycle.

        A packet is an (edge, Request) or an apply packet (edge, TimingSet). It
        is taken at the first edge at or after its time at which req_ready is
        high, and packets keep their order.
        """
        pending = sorted(requests, key=lambda item: item[0])
        index = 0
        for cycle in range(start, start + cycles):
            edge = cycle
            taken = {False: 0, True: 0}
            if index < len(pending) and pending[index][0] <= edge and self.ready(edge):
                packet = pending[index][1]
                if isinstance(packet, TimingSet):
                    self.apply(packet, edge)
                else:
                    self.accept(packet, edge)
                    taken[packet.write] = packet.length + 1
                index += 1
            self.step(cycle)
            self._register_room(taken)
        return self.result


# ============================================================================
# Scenarios
# ============================================================================

def quiet_cycle(controller):
    """First cycle after start-up at which no refresh is owed or running."""
    cycle = 0
    while controller.start_up[0] or controller.start_up[1] or any(controller.owed):
        controller.step(cycle)
        cycle += 1
    return max(cycle, controller.not_before[("any", 0)], controller.not_before[("any", 1)]) + 1


def sequential_read_stream(bursts=1024):
    """Row-hit read stream of 128-byte requests from address 0.

    The interval is the mean over the stream after its first four RD16 commands,
    which wait for the activates of the four bank groups. The default length
    keeps the stream in rank 0, because every change of rank adds tRTRS.
    """
    controller = Controller()
    start = quiet_cycle(controller)
    requests = [(start + i, Request(False, 128 * i, request_id=i % 1024, length=3))
                for i in range(bursts // 4)]
    result = controller.run(requests, 4 * bursts + 2000, start)
    reads = [command.cycle for command in result.commands if command.kind == "RD16"]
    interval = (reads[-1] - reads[4]) / (len(reads) - 5)
    return controller, result, interval


def read_stream_with_writes(bursts=512):
    """Rank 0 row-hit read stream with a lone write to rank 1 taken after the
    21st request, and a write and a read of one rank 0 block after the 101st.
    Returns the result and the entries of the three bursts."""
    controller = Controller()
    start = quiet_cycle(controller)
    requests = [(start + i, Request(False, 128 * i, request_id=i, length=3)) for i in range(bursts // 4)]
    lone = encode_location(Location(1, 2, 1, 0x155, 5))
    block = encode_location(Location(0, 1, 3, 0x2AA, 9))
    requests += [(start + 20, Request(True, lone, request_id=1000)),
                 (start + 100, Request(True, block, request_id=1001)),
                 (start + 100, Request(False, block, request_id=1002))]
    result = controller.run(requests, 4 * bursts + 2000, start)
    marked = {entry.request_id: entry for entry in result.entries if entry.request_id >= 1000}
    return controller, result, marked[1000], marked[1001], marked[1002]


def idle_read(bank_group=2, bank=1, row=0x155):
    controller = Controller()
    start = quiet_cycle(controller) + 50
    address = encode_location(Location(0, bank_group, bank, row, 5))
    result = controller.run([(start, Request(False, address, request_id=7))], 200, start)
    act = next(command for command in result.commands if command.kind == "ACT1" and command.cycle >= start)
    edge = result.accept_edge[result.entries[0].sequence]
    return controller, result, act.cycle - edge + 1


def one_bank_row_misses(count=24, depth=QUEUE_DEPTH):
    """Reads and writes to different rows of one bank, as fast as the port takes them."""
    controller = Controller(queue_depth=depth)
    start = quiet_cycle(controller)
    requests = []
    for i in range(count):
        requests.append((start, Request(False, encode_location(Location(0, 0, 0, 2 * i, 0)), i)))
        requests.append((start, Request(True, encode_location(Location(0, 0, 0, 2 * i + 1, 0)), i)))
    result = controller.run(requests, 8000, start)
    latency = max(result.issue_cycle[sequence] - result.accept_edge[sequence] + 1
                  for sequence in result.issue_cycle)
    return controller, result, latency


def queue_fill(write, length, depth=QUEUE_DEPTH):
    """Entries in use once a queue that cannot drain stops taking requests.

    Single bursts whose data path never answers first use up the queue's 32
    column credits, as in the bench's fill. Requests of length + 1 bursts then
    wait at the port from a later edge. Returns the entries in use and the
    number of bursts of the fill that issued.
    """
    never = 1 << 30
    controller = Controller(queue_depth=depth, read_done_delay=never, write_done_delay=never)
    start = quiet_cycle(controller)
    requests = [(start + i, Request(write, 32 * i, request_id=i)) for i in range(OUTSTANDING)]
    fill = start + 200
    requests += [(fill, Request(write, 0x100000 + 128 * i, request_id=OUTSTANDING + i, length=length))
                 for i in range(depth // (length + 1) + 4)]
    result = controller.run(requests, 400, start)
    credits = [entry for entry in result.entries if entry.request_id < OUTSTANDING]
    if len(credits) != OUTSTANDING or any(result.issue_cycle.get(entry.sequence, fill) >= fill for entry in credits):
        raise RuntimeError("queue fill: the column credits are not used up before the fill")
    filling = [entry for entry in result.entries if entry.request_id >= OUTSTANDING]
    issued = sum(entry.issued for entry in filling)
    return controller._occupancy(write), issued


def mixed_traffic(seed=1, count=600, switch_sets=()):
    """Random reads and writes over few blocks, so that bursts meet on one block.

    With switch_sets, an apply packet follows every 60th request, taking the
    sets in turn, and the sets in force are returned with the result.
    """
    generator = random.Random(seed)
    controller = Controller(high_watermark=6, low_watermark=2)
    start = quiet_cycle(controller)
    requests = []
    for i in range(count):
        location = Location(generator.randrange(2), generator.randrange(4), generator.randrange(2),
                            generator.randrange(3), generator.randrange(2))
        edge = start + i * generator.randrange(1, 4)
        requests.append((edge, Request(generator.random() < 0.5, encode_location(location), i % 1024,
                                       generator.randrange(4), generator.randrange(64))))
        if switch_sets and i % 60 == 30:
            requests.append((edge, switch_sets[i // 60 % len(switch_sets)]))
    result = controller.run(requests, 20 * count + 4000, start)
    if switch_sets:
        requests.sort(key=lambda item: item[0])
        applied = [packet for _, packet in requests if isinstance(packet, TimingSet)]
        return controller, result, [TimingSet()] + applied
    return controller, result


def idle_rank_refresh(late_read=None, stream=True):
    """Rank 0 row-hit read stream across a refresh that falls due while rank 1
    is idle with one row left open, optionally with a read for rank 1 accepted
    at the edge late_read. Returns the rank 1 PREab and REFab and the interval."""
    controller = Controller()
    start = quiet_cycle(controller)
    controller.bank_row[(1, 0, 0)] = 0x40
    first = controller.next_due - 1000
    count = 256 if stream else 0
    requests = [(first + i, Request(False, 128 * i, request_id=i % 1024, length=3)) for i in range(count)]
    if late_read is not None:
        requests.append((late_read, Request(False, encode_location(Location(1, 2, 1, 0x155, 5)), request_id=2)))
    result = controller.run(requests, 5000, start)
    reads = [c.cycle for c in result.commands if c.kind == "RD16" and c.rank == 0]
    refresh = [c for c in result.commands if c.rank == 1 and c.kind in ("PREab", "REFab") and c.cycle > first]
    preab = next((c for c in refresh if c.kind == "PREab"), None)
    refab = next((c for c in refresh if c.kind == "REFab"), None)
    interval = (reads[-1] - reads[4]) / (len(reads) - 5) if stream else None
    return controller, reads, preab, refab, interval


def memory_check(result):
    """Replay the column commands and check every read against the last older write."""
    errors = []
    order = sorted(result.entries, key=lambda entry: entry.sequence)
    expected = {}
    latest = {}
    for entry in order:
        block = entry.location.block
        if entry.write:
            latest[block] = entry.sequence
        else:
            expected[entry.sequence] = latest.get(block)
    memory = {}
    by_cycle = sorted((cycle, sequence) for sequence, cycle in result.issue_cycle.items())
    entries = {entry.sequence: entry for entry in order}
    for _, sequence in by_cycle:
        entry = entries[sequence]
        block = entry.location.block
        if entry.write:
            if memory.get(block, -1) > sequence:
                errors.append(f"write {sequence} after younger write {memory[block]}")
            memory[block] = sequence
        elif memory.get(block) != expected[sequence]:
            errors.append(f"read {sequence} sees write {memory.get(block)}, expected {expected[sequence]}")
    missing = [entry.sequence for entry in order if entry.sequence not in result.issue_cycle]
    if missing:
        errors.append(f"{len(missing)} bursts never issued")
    return errors


# ============================================================================
# Self-test
# ============================================================================

def self_test():
    failures = []

    def expect(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # encoding round trip
    samples = [Command(0, "ACT1", 1, 2, 3, 0x2ABCD), Command(0, "ACT2", 1, 2, 3, 0x2ABCD),
               Command(0, "RD16", 0, 1, 2, column=45, auto_precharge=True),
               Command(0, "WR16", 1, 3, 0, column=18), Command(0, "PREpb", 0, 3, 3),
               Command(0, "PREab", 1), Command(0, "REFab", 0), Command(0, "CAS", 1), Command(0, "NOP", 0)]
    for sample in samples:
        cs, address = encode(sample)
        back = decode(0, cs, address)
        fields = ("kind", "rank", "column", "auto_precharge")
        same = all(getattr(back, name) == getattr(sample, name) for name in fields)
        if sample.kind in ("ACT1", "RD16", "WR16", "PREpb"):
            same = same and back.bank_key == sample.bank_key
        if sample.kind == "ACT1":
            same = same and back.row == sample.row & 0x3F800
        if sample.kind == "ACT2":
            same = same and back.row == sample.row & 0x7FF
        expect(same, f"{sample.kind} encodes and decodes")

    # the model's own traces pass the checker
    controller, result, figure = idle_read()
    violations = check_trace(result.commands)
    expect(not violations, f"idle-read trace passes the checker {violations[:1]}")
    expect(figure == 6, f"idle read ACT-1 in cycle {figure}")
    _, stream, interval = sequential_read_stream(1024)
    violations = check_trace(stream.commands)
    expect(not violations, f"read-stream trace passes the checker {violations[:1]}")
    expect(interval <= 2.0, f"read stream interval {interval:.3f}")
    _, mixed = mixed_traffic()
    violations = check_trace(mixed.commands)
    expect(not violations, f"mixed trace passes the checker {violations[:1]}")
    errors = memory_check(mixed)
    expect(not errors, f"mixed traffic keeps same-block order and data {errors[:1]}")
    issued = [command.tag for command in mixed.commands if command.kind == "RD16"]
    returned = [tag for _, tag in mixed.read_tags]
    expect(returned == issued[:len(returned)] and len(returned) == len(issued),
           "read tags return in the order of the RD16 commands")

    # Column holds behind a rank 0 read stream. Every RD16 starts T13 again,
    # so the lone write leaves only under the hold of the urgent head, and
    # the awaited write only under the hold of the read that waits on it.
    # That read then goes ahead of every younger read.
    _, held, lone, awaited, waiting = read_stream_with_writes()
    never = 1 << 30
    issue = {entry.sequence: held.issue_cycle.get(entry.sequence, never) for entry in held.entries}
    age = {entry: issue[entry.sequence] - held.accept_edge[entry.sequence] + 1 for entry in (lone, awaited, waiting)}
    expect(age[lone] <= URGENT_CYCLES + 32, f"lone write to rank 1 leaves the read stream at an age of {age[lone]}")
    expect(age[awaited] <= 32, f"write awaited by a read of its block leaves at an age of {age[awaited]}")
    passed = [entry for entry in held.entries if not entry.write and entry.sequence > waiting.sequence
              and issue[entry.sequence] < issue[waiting.sequence]]
    expect(not passed, f"waiting read leaves at an age of {age[waiting]}, {len(passed)} younger reads before it")
    violations = check_trace(held.commands)
    errors = memory_check(held)
    expect(not violations and not errors, f"held read stream passes the checker {violations[:1]}{errors[:1]}")

    # Every entry in use. req_ready keeps room for two packets of four bursts,
    # so single bursts stop six entries short.
    for depth in (QUEUE_DEPTH, 48):
        for write in (False, True):
            for length, expected in ((3, depth), (0, depth - 6)):
                in_use, issued = queue_fill(write, length, depth)
                expect(in_use == expected and not issued,
                       f"{length + 1}-burst {'write' if write else 'read'} requests fill {in_use} of {depth} entries"
                       f" (expected {expected}), {issued} issued during the fill")

    # timing-set change in mid-traffic
    controller = Controller()
    start = quiet_cycle(controller)
    slower = TimingSet().with_value("tRCD", 16)
    requests = [(start + 3 * i, Request(False, encode_location(Location(i // 2 % 2, i // 2 % 4, i // 2 % 3,
                                                                          i // 2, i % 2)), i))
                for i in range(200)]
    requests.insert(100, (start + 300, slower))
    controller.run(requests, 1800, start)
    violations = check_trace(controller.commands, [TimingSet(), slower])
    markers = [command.cycle for command in controller.commands if command.kind == "NOP"]
    expect(len(markers) == 1 and not violations, f"tRCD 15 to 16 under traffic passes {violations[:1]}")
    activated = {}
    shortest = None
    for command in controller.commands:
        if command.kind == "ACT2":
            activated[command.bank_key] = command.cycle
        elif command.kind == "RD16" and activated.get(command.bank_key, 0) > markers[0]:
            distance = command.cycle - activated[command.bank_key]
            shortest = distance if shortest is None else min(shortest, distance)
    stricter = TimingSet().with_value("tRCD", shortest + 1)
    violations = check_trace(controller.commands, [TimingSet(), stricter])
    expect(shortest >= 16 and any(v.rule == "T3" for v in violations),
           f"after the marker the shortest tRCD is {shortest}, and judged with {shortest + 1} the trace breaks T3")

    # switches under traffic
    sets = (TimingSet(), TimingSet().with_value("tWTR", 3).with_value("tRCD", 18).with_value("tRFCab", 180),
            TimingSet().with_value("tRPpb", 20).with_value("tWR", 12))
    _, switched, in_force = mixed_traffic(seed=5, switch_sets=sets)
    markers = [command for command in switched.commands if command.kind == "NOP"]
    violations = check_trace(switched.commands, in_force)
    errors = memory_check(switched)
    expect(len(markers) == len(in_force) - 1 and not violations and not errors,
           f"{len(markers)} switches in mixed traffic pass the checker {violations[:1]}{errors[:1]}")

    # Quiesced switch. The apply is taken while a lone write with
    # auto-precharge is in the pipeline, so the marker waits for the end of
    # the write's precharge and tRPpb.
    controller = Controller()
    start = quiet_cycle(controller) + 50
    faster = TimingSet().with_value("tRPpb", 10)
    address = encode_location(Location(0, 1, 2, 0x40, 3))
    apply_edge = start + FIRST_COMMAND + 2 + TimingSet().tRCD - 3
    packets = [(start, Request(True, address, request_id=3)), (apply_edge, faster),
               (apply_edge + 1, Request(False, address + 0x10000, request_id=4))]
    switch = controller.run(packets, 400, start)
    write = next(c for c in switch.commands if c.kind == "WR16")
    marker = next(c.cycle for c in switch.commands if c.kind == "NOP")
    reset_values = TimingSet()
    effect_end = write.cycle + reset_values.write_to_precharge + reset_values.tRPpb
    between = [c.kind for c in switch.commands if apply_edge + 3 < c.cycle < marker]
    read_edge = switch.accept_edge[switch.entries[1].sequence]
    expect(write.cycle <= apply_edge + 3 and write.auto_precharge,
           f"write with auto-precharge at {write.cycle} is picked by the apply's edge {apply_edge}")
    expect(marker == max(apply_edge + 7, effect_end + 4),
           f"marker at {marker}, four after the write's last distance at {effect_end}")
    expect(not between, f"nothing but deselects between the apply and the marker {between[:1]}")
    expect(read_edge == marker + 2, f"next packet taken at edge {read_edge}, two after the marker")
    violations = check_trace(switch.commands, [TimingSet(), faster])
    expect(not violations, f"quiesced switch passes the checker {violations[:1]}")
    early = [Command(c.cycle, c.kind, c.rank, c.bank_group, c.bank, c.row, c.column, c.auto_precharge)
             for c in switch.commands]
    next(c for c in early if c.kind == "NOP").cycle = effect_end - 1
    violations = check_trace(sorted(early, key=lambda c: c.cycle), [TimingSet(), faster])
    expect(any(v.rule == "switch" for v in violations),
           f"a marker one cycle before the write's last distance ends is rejected: {violations[:1]}")

    # Refresh of an idle rank inside a rank 0 read stream. Rank 1 has a row
    # open, so its refresh needs a PREab and a REFab, and both must take
    # slots that the stream leaves free.
    streamed, stream, preab, refab, interval = idle_rank_refresh()
    expect(preab is not None and refab is not None and stream[4] < preab.cycle < refab.cycle < stream[-1],
           "PREab and REFab to idle rank 1 fall inside the rank 0 read stream")
    expect(interval == 2.0, f"read stream interval {interval:.3f} with the refresh of rank 1 in it")
    expect(not check_trace(streamed.commands), "idle-rank refresh trace passes the checker")

    # Work for rank 1 that arrives after its PREab waits for the REFab, which
    # then goes at once
    _, _, preab, _, _ = idle_rank_refresh(stream=False)
    controller, _, preab, refab, _ = idle_rank_refresh(preab.cycle + 1, stream=False)
    activate = next((c for c in controller.commands if c.kind == "ACT1" and c.rank == 1 and c.cycle > preab.cycle),
                    None)
    expect(activate is not None and refab.cycle < activate.cycle
           and refab.cycle <= preab.cycle + TimingSet().tRPab + 2,
           f"REFab {refab.cycle - preab.cycle} cycles after the PREab, ahead of the waiting ACT-1 of rank 1")
    expect(not check_trace(controller.commands), "started refresh with waiting work passes the checker")

    # a deliberately early command is rejected
    timing = TimingSet()
    start_up = [c for c in result.commands if c.cycle < quiet_cycle(Controller())]
    at = start_up[-1].cycle + timing.tRFCab + 10
    directed = start_up + [Command(at, "ACT1", 0, 1, 2, 0x1234), Command(at + 2, "ACT2", 0, 1, 2, 0x1234),
                           Command(at + 2 + timing.tRCD, "RD16", 0, 1, 2, column=3)]
    violations = check_trace(directed)
    expect(not violations, f"RD16 at tRCD after ACT-2 passes {violations[:1]}")
    directed[-1].cycle -= 1
    violations = check_trace(directed)
    expect(any(v.rule == "T3" for v in violations), f"RD16 one cycle early breaks T3: {violations[:1]}")
    commands = [Command(c.cycle, c.kind, c.rank, c.bank_group, c.bank, c.row) for c in result.commands]
    refresh = [c for c in commands if c.kind == "REFab" and c.rank == 0]
    refresh[1].cycle = refresh[0].cycle + TimingSet().tRFCab - 1
    violations = check_trace(commands)
    expect(any(v.rule == "T16" for v in violations), f"REFab one cycle early breaks T16: {violations[:1]}")
    commands = [c for c in result.commands if c.kind != "ACT2"]
    violations = check_trace(commands)
    expect(any(v.rule == "ACT" for v in violations), "ACT-1 without its ACT-2 is rejected")

    print(f"{len(failures)} failed" if failures else "self-test passed")
    return not failures


# ============================================================================
# Command line
# ============================================================================

def main(arguments=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.dmc_model")
    parser.add_argument("--self-test", action="store_true", help="check the model and its checker")
    parser.add_argument("--trace", choices=("idle", "stream", "mixed", "row-misses"),
                        help="print the DFI command trace of one scenario")
    parser.add_argument("--row-misses", action="store_true",
                        help="print the worst burst latency of reads and writes to rows of one bank")
    parser.add_argument("--depth", type=int, default=QUEUE_DEPTH, choices=range(24, 49), metavar="24..48",
                        help="queue depth of --row-misses, with the watermarks that the RTL resets at it")
    options = parser.parse_args(arguments)

    if options.self_test:
        return 0 if self_test() else 1

    if options.trace:
        scenario = {"idle": idle_read, "stream": lambda: sequential_read_stream(256),
                    "mixed": mixed_traffic, "row-misses": one_bank_row_misses}[options.trace]
        result = scenario()[1]
        for command in result.commands:
            cs, address = encode(command)
            print(f"{command.text():60s} cs {cs:02b} address {address:04x}")
        violations = check_trace(result.commands)
        for violation in violations:
            print(f"VIOLATION {violation}")
        return 1 if violations else 0

    if options.row_misses:
        _, result, latency = one_bank_row_misses(depth=options.depth)
        violations = check_trace(result.commands)
        print(f"worst_burst_latency_cycles {latency}")
        return 1 if violations else 0

    _, stream, interval = sequential_read_stream()
    _, idle, figure = idle_read()
    violations = check_trace(stream.commands) + check_trace(idle.commands)
    print(f"FIGURE read_column_interval_cycles {interval:.3f}")
    print(f"FIGURE idle_read_activate_cycles {figure}")
    for violation in violations:
        print(f"VIOLATION {violation}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
