# ---------------------------------------------------------------------------
# ot_model.py    Transaction-level reference model of ot_top
# ---------------------------------------------------------------------------

import bisect

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

PWT_ENTRIES     = 48
CQ_ENTRIES      = 24
INIT_CYCLES     = 256
ID_VALUE        = 0x4F540100
FULL_MASK       = (1 << 128) - 1
ALL_SECTORS     = 0xF
INFINITE        = 1 << 62
UNBLOCKED_LIMIT = 10
BLOCKED_LIMIT   = 7

FILL_SHARED = 0
FILL_OWNED  = 1
UPGRADE     = 2
WRITE       = 3
EVICT       = 4
SNOOP       = 8

INVALID = 0
SHARED  = 1
CLEAN   = 2
DIRTY   = 3

CAUSE_RELEASE   = 0
CAUSE_EVICTION  = 1
CAUSE_DOWNGRADE = 2
CAUSE_RECALL    = 3

REG_CTRL   = 0x000
REG_WINDOW = 0x004
REG_STATUS = 0x008
REG_ERR    = 0x00C
REG_PROTO  = 0x010
REG_CPL    = 0x014
REG_DROP   = 0x018
REG_LATE   = 0x01C
REG_ID     = 0x020

COUNTER_REGS = {REG_ERR: "ERR_COUNT", REG_PROTO: "PROTO_COUNT", REG_CPL: "CPL_COUNT",
                REG_DROP: "DROP_COUNT", REG_LATE: "LATE_COUNT"}

# in-cycle order of trace lines: outputs of a cycle never depend on its inputs
KIND_ORDER = {"reset": 0, "wb": 1, "rsp": 2, "rel": 3, "apb": 4, "cpl": 5,
              "upd": 6, "snp": 7, "relstart": 8}

# Only reset releases are traced. A transfer that ends with PSLVERR is taken
# as cut by a reset when a release follows before the next transfer, and for
# rst_n only when no clk-domain port has a handshake in between, because
# every clk-domain port is closed for the whole reset.
CLOCK_HANDSHAKES = {"upd", "snp", "rsp", "wb", "cpl", "rel"}

FIELD_COUNTS = {"upd": 3, "snp": 3, "rsp": 1, "wb": 5, "cpl": 1, "rel": 2,
                "relstart": 2, "apb": 4, "reset": 1}

# world tuple fields
W_STATE, W_TAG, W_SECTOR, W_PENDING, W_MASK, W_K, W_FLOAT, W_EMIT, W_VIEWS = range(9)


class Mismatch(Exception):
    def __init__(self, cycle, message):
        super().__init__(f"cycle {cycle}: {message}")
        self.cycle = cycle
        self.message = message


# ---------------------------------------------------------------------------
# Trace parsing
# ---------------------------------------------------------------------------

def parse_line(text):
    fields = text.split()
    if len(fields) < 3 or fields[0] != "TRACE":
        raise ValueError("not a TRACE line")
    kind = fields[2]
    if kind not in FIELD_COUNTS:
        raise ValueError(f"unknown channel '{kind}'")
    if len(fields) != 3 + FIELD_COUNTS[kind]:
        raise ValueError(f"'{kind}' needs {FIELD_COUNTS[kind]} fields")
    cycle = int(fields[1], 10)
    if cycle < 0:
        raise ValueError("negative cycle")
    if kind == "reset":
        if fields[3] not in ("rst_n", "presetn"):
            raise ValueError(f"unknown reset '{fields[3]}'")
        return cycle, kind, (fields[3],)
    return cycle, kind, tuple(int(value, 16) for value in fields[3:])


def parse_trace(lines):
    events = []
    for number, text in enumerate(lines, 1):
        text = text.strip()
        if not text:
            continue
        try:
            cycle, kind, values = parse_line(text)
        except ValueError as error:
            raise Mismatch(None, f"line {number}: unparsed ({error}): {text}")
        if events and cycle < events[-1][0]:
            raise Mismatch(cycle, f"line {number}: cycle goes backwards: {text}")
        events.append((cycle, kind, values, number, text))
    if not events:
        raise Mismatch(None, "empty trace")
    events.sort(key=lambda event: (event[0], KIND_ORDER[event[1]], event[3]))
    return events


# ---------------------------------------------------------------------------
# Address and mask helpers
# ---------------------------------------------------------------------------

def split_address(address):
    return address & 3, (address >> 2) & 0x1FF, (address >> 11) & 0x1FF, address >> 20


def mask_sectors(mask):
    sectors = 0
    for sector in range(4):
        if (mask >> (32 * sector)) & 0xFFFFFFFF:
            sectors |= 1 << sector
    return sectors


# ---------------------------------------------------------------------------
# Requests, entries and floating operations
# ---------------------------------------------------------------------------

class BankOp:
    def __init__(self, serial, bank, index, kind, tag, cycle):
        self.serial = serial
        self.bank = bank
        self.index = index
        self.kind = kind
        self.tag = tag
        self.cycle = cycle
        self.mask = 0
        self.invalidating = False
        self.snoop = None
        self.maybe_skip = False
        self.ignored = False
        self.is_update = kind != SNOOP
        self.ordinal = None
        self.proof_time = None
        self.flags = set()
        self.slot = None
        self.slot_position = 0


class Snoop:
    def __init__(self, serial, cycle, address, sector, attr):
        self.serial = serial
        self.cycle = cycle
        self.address = address
        self.sector = sector
        self.ident = attr & 0xFFF
        self.kind = (attr >> 12) & 3
        self.bank, self.slot, self.tag, self.window = split_address(address)
        self.can_bank = False
        self.can_top = False
        self.top_errors = set()
        self.op = None
        self.answered = False
        self.err_increment = None


class Entry:
    def __init__(self, serial, ident, bank, slot, tag, sector, cause, cycle, release):
        self.serial = serial
        self.ident = ident
        self.bank = bank
        self.slot = slot
        self.tag = tag
        self.sector = sector
        self.cause = cause
        self.wb_cycle = cycle
        self.release = release
        self.cpl_cycle = None
        self.freed_by = None


class Floating:
    """A bank operation whose place among the queue operations is not visible."""

    def __init__(self, serial, kind, bank, tag, avail_position, optional=False):
        self.serial = serial
        self.kind = kind
        self.bank = bank
        self.tag = tag
        self.avail_position = avail_position
        self.optional = optional
        self.upper_index = None
        self.no_emit = False
        self.release = -1
        self.low_line = 0
        self.high_line = 0


class Release:
    def __init__(self, serial, cycle, address, attr):
        self.serial = serial
        self.cycle = cycle
        self.address = address
        self.attr = attr
        self.tracked = False
        self.optional = False
        self.behind_flush = False
        self.floats = []
        self.notices = []
        self.err_increment = None


class Increment:
    def __init__(self, cycle, op=None, certain=True, ordinal=None, proof=None):
        self.cycle = cycle
        self.op = op
        self.certain = certain
        self.ordinal = ordinal
        self.proof = proof


# ---------------------------------------------------------------------------
# Line state transitions
# ---------------------------------------------------------------------------

def recall(tag, owned, sector):
    # A full-mask command reports every sector, because the L2 may have
    # written any of them after the lookup.
    if owned:
        return (CAUSE_RECALL, tag, FULL_MASK, ALL_SECTORS, -1)
    return (CAUSE_RECALL, tag, 0, sector, -1)


def apply_queue_op(state, op):
    """Return (new_state, emission, flag) for one queue operation on a slot."""
    valid, tag, sector, pending, mask = state
    hit = valid != INVALID and tag == op.tag
    owned = valid in (CLEAN, DIRTY)

    if op.kind == UPGRADE and hit:
        if valid == SHARED:
            return (CLEAN, tag, sector, pending, mask), None, False
        return state, None, True

    # fills, and an upgrade of a line that the slot does not hold
    if op.kind in (FILL_SHARED, FILL_OWNED, UPGRADE):
        emission = None
        if valid != INVALID and not hit:
            emission = recall(tag, owned, sector)
        installed = SHARED if op.kind == FILL_SHARED else CLEAN
        return (installed, op.tag, 0, 0, 0), emission, False

    if op.kind == WRITE:
        if hit and owned:
            return (DIRTY, tag, sector | mask_sectors(op.mask), 0, mask | op.mask), None, False
        return state, None, True

    if op.kind == EVICT:
        if hit and valid == DIRTY:
            return (INVALID, 0, 0, 0, 0), (CAUSE_EVICTION, tag, mask, sector, -1), False
        if hit and valid == CLEAN:
            return (INVALID, 0, 0, 0, 0), (CAUSE_EVICTION, tag, 0, 0, -1), False
        if hit:
            return (INVALID, 0, 0, 0, 0), None, False
        return state, None, True

    # snoop lookup
    if not hit:
        return state, None, False
    if not op.invalidating:
        if owned:
            return (SHARED, tag, 0, 0, 0), (CAUSE_DOWNGRADE, tag, FULL_MASK, ALL_SECTORS, -1), False
        return state, None, False
    return (INVALID, 0, 0, 0, 0), recall(tag, owned, sector), False


def apply_floating(state, floating):
    valid, tag, sector, pending, mask = state
    if floating.kind == "walk":
        if valid == DIRTY and tag == floating.tag:
            return (DIRTY, tag, 0, 1, 0), (CAUSE_RELEASE, tag, mask, sector, floating.release)
        return state, None
    if floating.kind == "flush":
        if valid == INVALID:
            return state, None
        return (INVALID, 0, 0, 0, 0), recall(tag, valid in (CLEAN, DIRTY), sector)
    if valid in (CLEAN, DIRTY) and tag == floating.tag and pending:
        return (CLEAN, tag, sector, 0, mask), None
    return state, None


def notice_effective(world, floating):
    return (world[W_STATE] in (CLEAN, DIRTY) and world[W_TAG] == floating.tag
            and world[W_PENDING] == 1)


# ---------------------------------------------------------------------------
# Slot: every history of one bank slot that the outputs so far allow
# ---------------------------------------------------------------------------

class Slot:
    def __init__(self, bank, index, floats):
        self.bank = bank
        self.index = index
        self.ops = []
        self.entries = []
        self.worlds = {(INVALID, 0, 0, 0, 0, 0, frozenset(floats), (), ())}

    def normalize(self, world):
        # A notice that misses now will miss at every later point too, because
        # only a walk of the same release could set the pending bit again.
        floats = world[W_FLOAT]
        dead = [f for f in floats if f.kind == "notice" and not notice_effective(world, f)]
        if not dead:
            return world
        return world[:W_FLOAT] + (floats.difference(dead),) + world[W_EMIT:]

    def successors(self, world):
        valid, tag, sector, pending, mask, k, floats, emitted, views = world
        state = (valid, tag, sector, pending, mask)
        following = self.ops[k] if k < len(self.ops) else None
        previous_position = 2 * self.ops[k - 1].index + 1 if k > 0 else -1
        next_position = 2 * following.index + 1 if following else INFINITE
        children = []

        # next queue operation
        if following is not None:
            forced = [f for f in floats if f.upper_index is not None
                      and following.index >= f.upper_index]
            if not any(not f.optional for f in forced):
                remaining = floats.difference(forced)
                if following.ignored:
                    children.append(state + (k + 1, remaining, emitted, views))
                else:
                    new_state, emission, flag = apply_queue_op(state, following)
                    if following.kind != SNOOP:
                        following.flags.add(flag)
                    new_emitted = emitted
                    if emission is not None:
                        new_emitted = emitted + (emission + (next_position, next_position),)
                    new_views = views
                    if following.kind == SNOOP:
                        before = len(self.entries) + len(emitted)
                        view = (following.snoop.serial, valid if valid != INVALID and tag == following.tag else 0,
                                before, emission is not None)
                        new_views = views + (view,)
                    children.append(new_state + (k + 1, remaining, new_emitted, new_views))
                    if following.maybe_skip:
                        skip_views = views
                        if following.kind == SNOOP:
                            skip_views = views + ((following.snoop.serial, -1, 0, False),)
                        children.append(state + (k + 1, remaining, emitted, skip_views))

        # floating operations placed before the next queue operation
        for floating in floats:
            if floating.avail_position >= next_position:
                continue
            remaining = floats.difference((floating,))
            if floating.optional:
                children.append(state + (k, remaining, emitted, views))
            new_state, emission = apply_floating(state, floating)
            new_emitted = emitted
            if emission is not None:
                if floating.no_emit:
                    continue
                low = max(previous_position + 1, floating.avail_position)
                new_emitted = emitted + (emission + (low, next_position - 1),)
            children.append(new_state + (k, remaining, new_emitted, views))

        return [self.normalize(child) for child in children]

    def explore(self, worlds, goal):
        """goal(world) returns 'done', 'dead' or None (keep going)."""
        frontier = list(worlds)
        seen = set()
        results = set()
        while frontier:
            world = frontier.pop()
            if world in seen:
                continue
            seen.add(world)
            verdict = goal(world)
            if verdict == "done":
                results.add(world)
            elif verdict is None:
                frontier.extend(self.successors(world))
        return results

    def lagging(self):
        return any(world[W_K] < len(self.ops) for world in self.worlds)

    def has_pending(self):
        return any(world[W_EMIT] for world in self.worlds)

    def add_float(self, floating):
        self.worlds = {world[:W_FLOAT] + (world[W_FLOAT] | {floating},) + world[W_EMIT:]
                       for world in self.worlds}
        self.worlds = {self.normalize(world) for world in self.worlds}


class Bank:
    def __init__(self, index):
        self.index = index
        self.ops = []
        self.slots = {}
        self.proven = 0
        self.active = []

    def next_index(self):
        return len(self.ops)

    def last_update_before(self, cycle):
        for op in reversed(self.ops):
            if op.is_update and op.cycle < cycle:
                return op.index
        return -1


# ---------------------------------------------------------------------------
# Counters read over APB
# ---------------------------------------------------------------------------

class Counter:
    def __init__(self, name):
        self.name = name
        self.increments = []
        self.clear_window = (-1, -1)
        self.last_read = None


# ---------------------------------------------------------------------------
# The model
# ---------------------------------------------------------------------------

class Model:
    def __init__(self, pwt_entries=PWT_ENTRIES, apb_cycles=None):
        self.pwt_entries = pwt_entries
        self.apb_cycles = apb_cycles
        self.serial = 0
        self.cycle = 0
        self.schedule = []
        self.apb_resets = []
        self.cut_transfers = set()
        self.unblocked = []
        self.blocked = []
        self.queued_behind = []
        self.stats = {kind: 0 for kind in FIELD_COUNTS}
        self.clock_reset(0)
        self.last_apb = -1

    # ------------------------------------------------------------------
    # Reset of the clk domain
    # ------------------------------------------------------------------

    def clock_reset(self, cycle):
        self.reset_cycle = cycle
        self.enable = 0
        self.base = 0
        self.flushing = False
        self.flush_floats = []
        self.banks = [Bank(index) for index in range(4)]
        self.ids = {}
        self.entries = []
        self.snoops = {}
        self.line_order = {}
        self.release = None
        self.first_access = None
        self.update_ordinal = 0
        self.ordinal_proofs = []
        self.counters = {name: Counter(name) for name in COUNTER_REGS.values()}

    def next_serial(self):
        self.serial += 1
        return self.serial

    # ------------------------------------------------------------------
    # Enable schedule (taken from the whole trace before the run)
    # ------------------------------------------------------------------

    def prescan(self, events):
        enable = 0
        previous = -1
        resets = []
        errored = None
        for cycle, kind, values, _, _ in events:
            if kind == "reset":
                resets.append(cycle)
                if values[0] == "rst_n":
                    enable = 0
                if errored is not None and (values[0] == "presetn" or errored[1]):
                    self.cut_transfers.add(errored[0])
                errored = None
                continue
            if kind in CLOCK_HANDSHAKES and errored is not None:
                errored = (errored[0], False)
            if kind != "apb":
                continue
            write, address, data, slverr = values
            errored = (cycle, True) if slverr else None
            start = self.apb_start(previous, cycle)
            previous = cycle
            if write and address == REG_CTRL and not slverr and (data & 1) != enable:
                self.schedule.append((start, cycle, data & 1))
                enable = data & 1
        self.pending_schedule = sorted(self.schedule)
        self.apb_resets = resets

    def apb_start(self, previous, cycle):
        # Only the last cycle of a transfer is traced, so its register access
        # may lie anywhere after the previous transfer unless a bound is given.
        start = previous + 1
        if self.apb_cycles is not None:
            start = max(start, cycle - self.apb_cycles + 1)
        return start

    def enable_at(self, cycle):
        """1, 0, or None when an ENABLE write may take effect at this cycle."""
        value = 0
        for start, end, new in self.schedule:
            if start < self.reset_cycle:
                continue
            if cycle > end:
                value = new
            elif cycle >= start:
                return None
        return value

    def start_scheduled(self, cycle):
        while self.pending_schedule and self.pending_schedule[0][0] <= cycle:
            start, end, new = self.pending_schedule.pop(0)
            if start >= self.reset_cycle and new == 0:
                self.start_flush(start)

    # ------------------------------------------------------------------
    # Slots and bank operations
    # ------------------------------------------------------------------

    def slot(self, bank_index, slot_index):
        bank = self.banks[bank_index]
        slot = bank.slots.get(slot_index)
        if slot is None:
            floats = [f for f, test in bank.active if test(slot_index)]
            slot = Slot(bank_index, slot_index, floats)
            bank.slots[slot_index] = slot
        return slot

    def add_op(self, bank_index, slot_index, kind, tag, cycle):
        bank = self.banks[bank_index]
        op = BankOp(self.next_serial(), bank_index, bank.next_index(), kind, tag, cycle)
        bank.ops.append(op)
        slot = self.slot(bank_index, slot_index)
        op.slot = slot
        op.slot_position = len(slot.ops)
        slot.ops.append(op)
        return op

    def prove(self, bank, upto, cycle):
        if upto <= bank.proven:
            return
        best = None
        for op in bank.ops[bank.proven:upto]:
            op.proof_time = cycle
            if op.ordinal is not None:
                best = op.ordinal if best is None else max(best, op.ordinal)
        bank.proven = upto
        if best is not None and (not self.ordinal_proofs or best > self.ordinal_proofs[-1][0]):
            self.ordinal_proofs.append((best, cycle))

    def ordinal_proof(self, ordinal):
        keys = [item[0] for item in self.ordinal_proofs]
        position = bisect.bisect_right(keys, ordinal)
        if position < len(self.ordinal_proofs):
            return self.ordinal_proofs[position][1]
        return None

    def check_init(self, cycle, what):
        if cycle < self.reset_cycle + INIT_CYCLES:
            raise Mismatch(cycle, f"{what} accepted {cycle - self.reset_cycle} cycles after rst_n, "
                                  f"inside the {INIT_CYCLES}-cycle clear walk")
        if self.first_access is None:
            self.first_access = cycle

    def count(self, name, increment):
        self.counters[name].increments.append(increment)

    # ------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------

    def on_upd(self, cycle, address, mask, attr):
        self.check_init(cycle, "update")
        opcode = attr & 7
        bank_index, slot_index, tag, window = split_address(address)
        enable = self.enable_at(cycle)
        undefined = opcode > EVICT or (attr >> 3) != 0
        ordinal = self.update_ordinal
        self.update_ordinal += 1

        if undefined:
            self.count("ERR_COUNT", Increment(cycle, certain=enable == 1, ordinal=ordinal))
            if window != self.base and enable != 0:
                self.count("DROP_COUNT", Increment(cycle, certain=False, ordinal=ordinal))
            return
        if enable == 0:
            return
        if window != self.base:
            self.count("DROP_COUNT", Increment(cycle, certain=enable == 1, ordinal=ordinal))
            return

        op = self.add_op(bank_index, slot_index, opcode, tag, cycle)
        op.mask = mask
        op.ordinal = ordinal
        op.maybe_skip = enable is None
        if opcode == WRITE:
            self.count("LATE_COUNT", Increment(cycle, op=op))
        elif opcode in (UPGRADE, EVICT):
            self.count("PROTO_COUNT", Increment(cycle, op=op))

    def on_snp(self, cycle, address, sector, attr):
        self.check_init(cycle, "snoop")
        snoop = Snoop(self.next_serial(), cycle, address, sector, attr)
        enable = self.enable_at(cycle)
        tracked_mode = {True} if enable == 1 or self.flushing else ({False} if enable == 0 else {True, False})
        if self.flushing and enable != 1:
            # flush_done is not visible, so the top may already answer
            tracked_mode = {True, False}

        if snoop.kind > 1:
            snoop.can_top = True
            snoop.top_errors = {1} if enable == 1 else {0, 1}
            self.count("ERR_COUNT", Increment(cycle, certain=enable == 1))
            snoop.err_increment = self.counters["ERR_COUNT"].increments[-1]
        else:
            if snoop.window != self.base:
                tracked_mode = {False}
            if False in tracked_mode:
                snoop.can_top = True
                snoop.top_errors = {0}
            if True in tracked_mode:
                snoop.can_bank = True
                op = self.add_op(snoop.bank, snoop.slot, SNOOP, snoop.tag, cycle)
                op.invalidating = snoop.kind == 1
                op.snoop = snoop
                op.maybe_skip = snoop.can_top
                snoop.op = op
                self.line_order.setdefault(address, []).append(snoop)

        self.snoops.setdefault(snoop.ident, []).append(snoop)

    def on_cpl(self, cycle, ident):
        entry = self.ids.get(ident)
        if entry is None or entry.cpl_cycle is not None:
            self.count("CPL_COUNT", Increment(cycle, certain=entry is None or entry.cpl_cycle is not None))
            return
        entry.cpl_cycle = cycle
        if entry.release >= 0:
            bank = self.banks[entry.bank]
            notice = Floating(self.next_serial(), "notice", entry.bank, entry.tag, 2 * bank.proven)
            if self.release is not None and self.release.serial == entry.release:
                self.release.notices.append(notice)
            self.slot(entry.bank, entry.slot).add_float(notice)

    def on_relstart(self, cycle, address, attr):
        if self.release is not None:
            raise Mismatch(cycle, "release presented while another release is open")
        release = Release(self.next_serial(), cycle, address, attr)
        self.release = release
        length = attr & 0xF
        undefined = length > 11 or (attr >> 4) != 0
        enable = self.enable_at(cycle)
        window = address >> 20
        if undefined:
            self.count("ERR_COUNT", Increment(cycle, certain=enable == 1))
            release.err_increment = self.counters["ERR_COUNT"].increments[-1]
            return
        if enable == 0 and not self.flushing or window != self.base:
            return
        release.tracked = enable == 1 and not self.flushing
        release.optional = not release.tracked
        release.behind_flush = enable == 0 and self.flushing

        low_line = ((address & 0xFFFFF) >> length) << length
        high_line = low_line + (1 << length)
        release_tag = (address >> 11) & 0x1FF
        for bank in self.banks:
            start = bank.last_update_before(cycle)
            floating = Floating(self.next_serial(), "walk", bank.index, release_tag,
                                2 * start + 2, optional=release.optional)
            floating.release = release.serial
            low = low_line & 0x7FF
            high = low + (high_line - low_line)

            def in_range(slot_index, bank_index=bank.index, low=low, high=high):
                line = (slot_index << 2) | bank_index
                return low <= line < high

            release.floats.append(floating)
            bank.active.append((floating, in_range))
            for slot_index, slot in bank.slots.items():
                if in_range(slot_index):
                    slot.add_float(floating)

    def start_flush(self, cycle):
        self.flushing = True
        self.flush_floats = []
        for bank in self.banks:
            start = bank.last_update_before(cycle)
            floating = Floating(self.next_serial(), "flush", bank.index, 0, 2 * start + 2)
            self.flush_floats.append(floating)
            bank.active.append((floating, lambda slot_index: True))
            for slot in bank.slots.values():
                slot.add_float(floating)

    # ------------------------------------------------------------------
    # Writeback commands
    # ------------------------------------------------------------------

    def on_wb(self, cycle, address, mask, ident, sector, cause):
        bank_index, slot_index, tag, window = split_address(address)
        if window != self.base:
            raise Mismatch(cycle, f"wb_addr {address:09x} carries window {window:x}, WINDOW.BASE is {self.base:x}")
        if ident >= self.pwt_entries:
            raise Mismatch(cycle, f"wb_id {ident} is outside the {self.pwt_entries}-entry PWT")
        previous = self.ids.get(ident)
        if previous is not None and previous.cpl_cycle is None:
            raise Mismatch(cycle, f"wb_id {ident} reused while still allocated (issued at cycle {previous.wb_cycle})")

        bank = self.banks[bank_index]
        slot = self.slot(bank_index, slot_index)
        wanted = (cause, tag, mask, sector)

        def goal(world):
            emitted = world[W_EMIT]
            if not emitted:
                return None
            return "done" if emitted[0][:4] == wanted else "dead"

        results = slot.explore(slot.worlds, goal)
        if not results:
            raise Mismatch(cycle, f"wb {address:09x} cause {cause} mask {mask:032x} sector {sector:x} "
                                  f"is not a command that bank {bank_index} slot {slot_index:x} can issue now")
        new_worlds = set()
        lows = []
        releases = set()
        for world in results:
            emission = world[W_EMIT][0]
            releases.add(emission[4])
            lows.append(emission[5])
            new_worlds.add(world[:W_EMIT] + (world[W_EMIT][1:],) + world[W_VIEWS:])
        slot.worlds = new_worlds

        # release writebacks carry their release
        release_serial = releases.pop() if len(releases) == 1 else -1
        entry = Entry(self.next_serial(), ident, bank_index, slot_index, tag, sector, cause, cycle,
                      release_serial if cause == CAUSE_RELEASE else -1)
        slot.entries.append(entry)
        self.entries.append(entry)
        if previous is not None:
            previous.freed_by = cycle
        self.ids[ident] = entry

        # earlier operations of the bank must not owe a command ahead of this one
        low = min(lows)
        proven = (low + 1) // 2
        self.prove(bank, proven, cycle)
        for other in list(bank.slots.values()):
            if other is slot:
                continue
            if other.has_pending():
                kept = {world for world in other.worlds
                        if all(emission[6] >= low for emission in world[W_EMIT])}
                if not kept:
                    raise Mismatch(cycle, f"wb {address:09x} overtook an earlier command of bank {bank_index} "
                                          f"slot {other.index:x}")
                other.worlds = kept
            if other.lagging():
                self.advance_silent(other, proven, cycle, address)

    def advance_silent(self, slot, upto, cycle, address):
        results = set()
        for start in slot.worlds:
            base = len(start[W_EMIT])

            def goal(world, base=base):
                if len(world[W_EMIT]) > base:
                    return "dead"
                k = world[W_K]
                if k >= len(slot.ops) or slot.ops[k].index >= upto:
                    return "done"
                return None

            results |= slot.explore([start], goal)
        if not results:
            raise Mismatch(cycle, f"bank {slot.bank} slot {slot.index:x} owes a command that should have "
                                  f"left ahead of wb {address:09x}")
        slot.worlds = results

    # ------------------------------------------------------------------
    # Snoop responses
    # ------------------------------------------------------------------

    def on_rsp(self, cycle, data):
        ident = data & 0xFFF
        candidates = [snoop for snoop in self.snoops.get(ident, []) if not snoop.answered]
        if not candidates:
            raise Mismatch(cycle, f"response {data:05x} for snoop id {ident:x}, which is not outstanding")
        errors = []
        for snoop in candidates:
            try:
                commit = self.evaluate_response(cycle, snoop, data)
            except Mismatch as error:
                errors.append(error)
                continue
            commit()
            return
        raise errors[0]

    def evaluate_response(self, cycle, snoop, data):
        state = (data >> 12) & 3
        sectors = (data >> 14) & 0xF
        waited = (data >> 18) & 1
        error = (data >> 19) & 1
        reasons = []

        # answered by the top
        if snoop.can_top and state == 0 and sectors == 0 and waited == 0 and error in snoop.top_errors:
            slot = None
            worlds = None
            if snoop.op is not None:
                slot = snoop.op.slot
                worlds = {world for world in slot.worlds
                          if world[W_K] <= snoop.op.slot_position
                          or (snoop.serial, -1, 0, False) in world[W_VIEWS]}
            if worlds is None or worlds:
                def commit_top():
                    snoop.answered = True
                    if snoop.err_increment is not None:
                        snoop.err_increment.proof = cycle
                    if snoop.op is not None:
                        snoop.op.ignored = True
                        slot.worlds = {self.drop_view(world, snoop.serial) for world in worlds}
                        self.line_order[snoop.address].remove(snoop)
                return commit_top
            reasons.append("a bank already processed it")
        elif snoop.can_top and not snoop.can_bank:
            errors = "/".join(str(value) for value in sorted(snoop.top_errors))
            raise Mismatch(cycle, f"snoop {snoop.ident:x} ({snoop.address:09x}) is answered by the top: "
                                  f"expected state 0, sectors 0, waited 0, error {errors}, got {data:05x}")

        if not snoop.can_bank:
            raise Mismatch(cycle, f"snoop {snoop.ident:x}: response {data:05x} does not match ({'; '.join(reasons)})")
        if error:
            raise Mismatch(cycle, f"snoop {snoop.ident:x} ({snoop.address:09x}) has a defined type but error is set")

        # per-line order among bank-answered snoops
        order = self.line_order[snoop.address]
        older = order[:order.index(snoop)]
        for earlier in older:
            if not earlier.can_top:
                raise Mismatch(cycle, f"snoop {snoop.ident:x} ({snoop.address:09x}) answered ahead of older "
                                      f"snoop {earlier.ident:x} of the same line (accepted at cycle {earlier.cycle})")

        op = snoop.op
        slot = op.slot
        bank = self.banks[snoop.bank]

        def goal(world):
            return "done" if world[W_K] > op.slot_position else None

        reached = slot.explore(slot.worlds, goal)
        outcome = {}
        for world in reached:
            verdict = self.check_view(cycle, snoop, world, state, sectors, waited)
            if isinstance(verdict, str):
                outcome.setdefault("why", verdict)
                continue
            outcome.setdefault("latency", verdict)
            outcome.setdefault("worlds", set()).add(self.drop_view(world, snoop.serial))
        if "worlds" not in outcome:
            why = outcome.get("why", "no history of the line reaches this snoop")
            raise Mismatch(cycle, f"snoop {snoop.ident:x} ({snoop.address:09x}) response {data:05x}: {why}")

        def commit_bank():
            snoop.answered = True
            slot.worlds = outcome["worlds"]
            for earlier in older:
                earlier.can_bank = False
                earlier.op.ignored = True
                order.remove(earlier)
            order.remove(snoop)
            self.prove(bank, op.index + 1, cycle)
            kind, value = outcome["latency"]
            {"unblocked": self.unblocked, "blocked": self.blocked,
             "queued": self.queued_behind}[kind].append(value)

        return commit_bank

    def drop_view(self, world, serial):
        views = tuple(view for view in world[W_VIEWS] if view[0] != serial)
        return world[:W_VIEWS] + (views,)

    def check_view(self, cycle, snoop, world, state, sectors, waited):
        view = next((view for view in world[W_VIEWS] if view[0] == snoop.serial), None)
        if view is None or view[1] < 0:
            return "the top skipped it"
        _, found, before, own = view
        slot = snoop.op.slot
        consumed = len(slot.entries)
        if found != state:
            return f"state found should be {found}"
        for emission in world[W_EMIT][:max(0, before - consumed)]:
            if emission[1] == snoop.tag:
                return "an earlier command of the line has not left yet"
        if own and before >= consumed:
            return "its own writeback has not left yet"

        mandatory = 0
        must_wait = bool(own)
        optional = []
        last_completion = None
        proof = snoop.op.proof_time
        matched = [entry for entry in slot.entries[:before]
                   if entry.tag == snoop.tag and not (entry.freed_by is not None and entry.freed_by <= snoop.cycle)]
        if own:
            matched.append(slot.entries[before])
        for position, entry in enumerate(matched):
            if entry.cpl_cycle is None or entry.cpl_cycle >= cycle:
                return f"writeback id {entry.ident} (cycle {entry.wb_cycle}) of the line has not completed"
            if entry.cpl_cycle >= snoop.cycle:
                last_completion = max(last_completion or 0, entry.cpl_cycle)
            is_own = own and position == len(matched) - 1
            if is_own or (proof is not None and proof < cycle and proof <= entry.cpl_cycle):
                mandatory |= entry.sector
                must_wait = True
            else:
                optional.append(entry.sector)

        if waited == 0:
            if must_wait:
                return "it had to wait for a writeback of its line"
            if sectors:
                return "an unblocked answer reports no sectors"
            return ("unblocked", cycle - snoop.cycle)
        if mandatory & ~sectors:
            return f"sectors should include {mandatory:x}"
        reachable = mandatory
        usable = [value for value in optional if value & ~sectors == 0]
        for value in usable:
            reachable |= value
        if reachable != sectors:
            return f"sectors {sectors:x} cannot be formed from the matched writebacks"
        if not must_wait and not usable:
            return "no writeback of the line was pending"
        if last_completion is not None:
            return ("blocked", cycle - last_completion)
        return ("queued", cycle - snoop.cycle)

    # ------------------------------------------------------------------
    # Release completion
    # ------------------------------------------------------------------

    def on_rel(self, cycle, address, attr):
        release = self.release
        if release is None:
            raise Mismatch(cycle, "release completed but none was presented")
        if (address, attr) != (release.address, release.attr):
            raise Mismatch(cycle, f"release completed with {address:09x}/{attr:x}, "
                                  f"presented {release.address:09x}/{release.attr:x}")
        self.release = None
        if release.err_increment is not None:
            release.err_increment.proof = cycle

        # A release of the window that starts in a flush waits for its end,
        # and the flush ends only after every writeback in flight completed.
        if release.behind_flush and self.flushing:
            for entry in self.entries:
                if entry.cpl_cycle is None or entry.cpl_cycle >= cycle:
                    raise Mismatch(cycle, f"release completed during a flush while writeback id {entry.ident} "
                                          f"(cycle {entry.wb_cycle}) was still allocated")

        if release.tracked:
            for entry in self.entries:
                late = entry.cpl_cycle is None or entry.cpl_cycle >= cycle
                if entry.release == release.serial and late:
                    raise Mismatch(cycle, f"release completed before its writeback id {entry.ident} "
                                          f"(cycle {entry.wb_cycle}) completed")
                if entry.wb_cycle < release.cycle and late:
                    raise Mismatch(cycle, f"release completed while writeback id {entry.ident} from "
                                          f"cycle {entry.wb_cycle} was still allocated")
        for floating in release.floats + release.notices:
            bank = self.banks[floating.bank]
            floating.upper_index = bank.next_index()
            if floating.kind == "walk":
                floating.no_emit = True
                bank.active = [item for item in bank.active if item[0] is not floating]
        for bank in self.banks:
            for slot in bank.slots.values():
                if not slot.has_pending():
                    continue
                kept = {world for world in slot.worlds
                        if all(emission[4] != release.serial for emission in world[W_EMIT])}
                if not kept and release.tracked:
                    raise Mismatch(cycle, f"release completed while bank {bank.index} slot {slot.index:x} "
                                          f"still owes a release writeback")
                if kept:
                    slot.worlds = kept

    # ------------------------------------------------------------------
    # Flush completion (learned from APB)
    # ------------------------------------------------------------------

    def flush_cannot_be_done(self):
        return any(entry.cpl_cycle is None for entry in self.entries)

    def finish_flush(self, cycle, start):
        for entry in self.entries:
            if entry.wb_cycle < start and entry.cpl_cycle is None:
                raise Mismatch(cycle, f"flush finished while writeback id {entry.ident} "
                                      f"(cycle {entry.wb_cycle}) was still allocated")
        for floating in self.flush_floats:
            bank = self.banks[floating.bank]
            floating.upper_index = bank.next_index()
            floating.no_emit = True
            bank.active = [item for item in bank.active if item[0] is not floating]
        for bank in self.banks:
            for slot in bank.slots.values():
                if slot.has_pending():
                    kept = {world for world in slot.worlds if not world[W_EMIT]}
                    if not kept:
                        raise Mismatch(cycle, f"flush finished while bank {bank.index} slot {slot.index:x} "
                                              f"still owes a command")
                    slot.worlds = kept
        self.flushing = False

    # ------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------

    def on_apb(self, cycle, write, address, data, slverr):
        start = self.apb_start(self.last_apb, cycle)
        self.last_apb = cycle
        if slverr and not write and data:
            raise Mismatch(cycle, f"APB read of {address:03x} ended with PSLVERR and returned {data:08x}, expected 0")

        # a transfer cut by a reset ends with PSLVERR and changes nothing
        if slverr and (cycle in self.cut_transfers
                       or any(start <= reset <= cycle for reset in self.apb_resets)):
            return
        if write:
            self.apb_write(cycle, start, address, data, slverr)
        else:
            self.apb_read(cycle, start, address, data, slverr)

    def expect_slverr(self, cycle, address, slverr, expected):
        if slverr not in expected:
            raise Mismatch(cycle, f"APB {address:03x}: PSLVERR {slverr}, expected {'/'.join(map(str, sorted(expected)))}")

    def apb_write(self, cycle, start, address, data, slverr):
        if address == REG_CTRL:
            new = data & 1
            if new and self.flushing:
                expected = {1} if self.flush_cannot_be_done() else {0, 1}
                self.expect_slverr(cycle, address, slverr, expected)
                if slverr:
                    return
                self.finish_flush(cycle, start)
            else:
                self.expect_slverr(cycle, address, slverr, {0})
            self.enable = new
        elif address == REG_WINDOW:
            if self.enable:
                self.expect_slverr(cycle, address, slverr, {1})
                return
            if self.flushing:
                expected = {1} if self.flush_cannot_be_done() else {0, 1}
                self.expect_slverr(cycle, address, slverr, expected)
                if slverr:
                    return
                self.finish_flush(cycle, start)
            self.expect_slverr(cycle, address, slverr, {0})
            self.base = data & 0x3FFF
        elif address in COUNTER_REGS:
            self.expect_slverr(cycle, address, slverr, {0})
            counter = self.counters[COUNTER_REGS[address]]
            counter.clear_window = (start, cycle)
            counter.last_read = None
        else:
            self.expect_slverr(cycle, address, slverr, {1})

    def apb_read(self, cycle, start, address, data, slverr):
        if address not in (REG_CTRL, REG_WINDOW, REG_STATUS, REG_ID) and address not in COUNTER_REGS:
            self.expect_slverr(cycle, address, slverr, {1})
            if data:
                raise Mismatch(cycle, f"APB read of unlisted {address:03x} returned {data:08x}, expected 0")
            return
        self.expect_slverr(cycle, address, slverr, {0})
        if address == REG_CTRL:
            self.expect_value(cycle, address, data, self.enable)
        elif address == REG_WINDOW:
            self.expect_value(cycle, address, data, self.base)
        elif address == REG_ID:
            self.expect_value(cycle, address, data, ID_VALUE)
        elif address == REG_STATUS:
            self.check_status(cycle, start, data)
        else:
            self.check_counter(cycle, start, self.counters[COUNTER_REGS[address]], data)

    def expect_value(self, cycle, address, data, expected):
        if data != expected:
            raise Mismatch(cycle, f"APB read of {address:03x} returned {data:08x}, expected {expected:08x}")

    def check_status(self, cycle, start, data):
        if data >> 15:
            raise Mismatch(cycle, f"STATUS {data:08x} sets unused bits")
        enable = data & 1
        init = (data >> 1) & 1
        flush = (data >> 2) & 1
        release = (data >> 3) & 1
        pwt_used = (data >> 4) & 0x3F
        cq_used = (data >> 10) & 0x1F
        if enable != self.enable:
            raise Mismatch(cycle, f"STATUS.ENABLE {enable}, CTRL.ENABLE is {self.enable}")
        if init and (self.first_access is not None and self.first_access < start):
            raise Mismatch(cycle, "STATUS.INIT set after the clear walk had ended")
        if not init and cycle < self.reset_cycle + INIT_CYCLES:
            raise Mismatch(cycle, "STATUS.INIT clear before the 256-cycle walk could end")
        if flush and not self.flushing:
            raise Mismatch(cycle, "STATUS.FLUSH set with no flush running")
        if self.flushing and not flush:
            if self.flush_cannot_be_done():
                raise Mismatch(cycle, "STATUS.FLUSH clear while writebacks are still allocated")
            self.finish_flush(cycle, start)
        if release and self.release is None:
            raise Mismatch(cycle, "STATUS.RELEASE set with no release open")
        held = sum(1 for entry in self.entries if entry.wb_cycle < start and entry.cpl_cycle is None)
        if not held <= pwt_used <= self.pwt_entries:
            raise Mismatch(cycle, f"STATUS PWT count {pwt_used}, at least {held} entries are allocated")
        if cq_used > CQ_ENTRIES:
            raise Mismatch(cycle, f"STATUS conflict-queue count {cq_used} exceeds {CQ_ENTRIES}")

    def increment_bounds(self, increment):
        """Return (certain, proof_time, possible) for one counted event."""
        op = increment.op
        if op is None:
            proof = increment.proof
            if proof is None and increment.ordinal is not None:
                proof = self.ordinal_proof(increment.ordinal)
            return increment.certain, proof, True
        if op.ignored:
            return False, None, False
        slot = op.slot
        applied = all(world[W_K] > op.slot_position for world in slot.worlds)
        certain = applied and op.flags == {True} and not op.maybe_skip
        possible = (not applied) or True in op.flags
        return certain, op.proof_time, possible

    def check_counter(self, cycle, start, counter, data):
        if data >> 16:
            raise Mismatch(cycle, f"{counter.name} {data:08x} sets unused bits")
        clear_start, clear_end = counter.clear_window
        low = 0
        high = 0
        for increment in counter.increments:
            certain, proof, possible = self.increment_bounds(increment)
            if certain and proof is not None and proof < start and increment.cycle > clear_end:
                low += 1
            if possible and increment.cycle <= cycle and (proof is None or proof >= clear_start):
                high += 1
        if counter.last_read is not None:
            low = max(low, counter.last_read)
        low = min(low, 0xFFFF)
        high = min(high, 0xFFFF)
        if not low <= data <= high:
            raise Mismatch(cycle, f"{counter.name} read {data}, expected {low} to {high}")
        counter.last_read = data

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------

    def step(self, event):
        cycle, kind, values, number, text = event
        self.cycle = cycle
        self.start_scheduled(cycle)
        self.stats[kind] += 1
        try:
            if kind == "reset":
                if values[0] == "rst_n":
                    self.clock_reset(cycle)
            else:
                getattr(self, "on_" + kind)(cycle, *values)
        except Mismatch as error:
            raise Mismatch(cycle, f"line {number}: {error.message}\n    {text}")

    def run(self, events):
        self.prescan(events)
        for event in events:
            self.step(event)

    def open_items(self):
        items = []
        for snoops in self.snoops.values():
            for snoop in snoops:
                if not snoop.answered:
                    items.append(f"snoop {snoop.ident:x} ({snoop.address:09x}) from cycle {snoop.cycle} unanswered")
        if self.release is not None:
            items.append(f"release {self.release.address:09x} from cycle {self.release.cycle} not completed")
        for entry in self.entries:
            if entry.cpl_cycle is None and self.ids.get(entry.ident) is entry:
                items.append(f"writeback id {entry.ident} from cycle {entry.wb_cycle} not completed")
        return items

    def latency_report(self):
        lines = []
        for name, values, limit in (("unblocked snoop latency", self.unblocked, UNBLOCKED_LIMIT),
                                    ("blocked latency after last completion", self.blocked, BLOCKED_LIMIT),
                                    ("queued behind completed writeback", self.queued_behind, None)):
            if not values:
                lines.append(f"{name:40s} none")
                continue
            over = "" if limit is None else f"  over {limit}: {sum(1 for v in values if v > limit)}"
            lines.append(f"{name:40s} n {len(values):6d}  min {min(values):4d}  "
                         f"mean {sum(values) / len(values):7.2f}  max {max(values):4d}{over}")
        return lines


def check_lines(lines, pwt_entries=PWT_ENTRIES, apb_cycles=None):
    model = Model(pwt_entries, apb_cycles)
    model.run(parse_trace(lines))
    return model
