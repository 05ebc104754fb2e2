# ---------------------------------------------------------------------------
# test_model.py    Reference model and trace checker tests
# ---------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ot_model

ROOT    = pathlib.Path(__file__).resolve().parent.parent
CASES   = ROOT / "tests" / "cases"
CHECKER = ROOT / "model" / "check_trace.py"

# ---------------------------------------------------------------------------
# Traces that every correct block may produce
# ---------------------------------------------------------------------------

PASSING = [
    "basic",
    "bank_order",
    "enable_window",
    "enable_window_ignored",
    "flush",
    "full_mask_sectors",
    "line_order",
    "queued_order",
    "release",
    "release_race",
    "release_race_early",
    "release_in_flush",
    "reset",
    "reset_cut",
    "undefined_snoop",
    "upgrade_fill",
]

# ---------------------------------------------------------------------------
# Traces with one fault each, and the words that name it
# ---------------------------------------------------------------------------

FAILING = {
    "fail_apb_id":           (320, "expected 4f540100"),
    "fail_apb_slverr":       (800, "PSLVERR 0, expected 1"),
    "fail_bank_order":       (412, "should have left ahead"),
    "fail_counter":          (740, "ERR_COUNT read 2"),
    "fail_cycle_order":      (5,   "cycle goes backwards"),
    "fail_early_response":   (519, "has not completed"),
    "fail_empty":            (None, "empty trace"),
    "fail_enable_window":    (425, "state found should be 2"),
    "fail_flush_early":      (560, "STATUS.FLUSH clear"),
    "fail_full_mask_sector": (458, "not a command"),
    "fail_id_reuse":         (538, "reused while still allocated"),
    "fail_init_walk":        (200, "clear walk"),
    "fail_line_order":       (525, "ahead of older snoop"),
    "fail_notice":           (654, "state found should be 2"),
    "fail_queued_overtake":  (519, "ahead of older snoop"),
    "fail_release_early":    (530, "release completed before"),
    "fail_release_in_flush": (522, "release completed during a flush"),
    "fail_release_race":     (530, "not a command"),
    "fail_reset":            (664, "not outstanding"),
    "fail_reset_cut":        (420, "PSLVERR 1, expected 0"),
    "fail_reset_cut_data":   (420, "returned 000001e7, expected 0"),
    "fail_state":            (524, "state found should be 3"),
    "fail_unblocked_early":  (415, "has not completed"),
    "fail_undefined_error":  (404, "error 1"),
    "fail_unknown_id":       (658, "not outstanding"),
    "fail_unparsed":         (None, "unparsed"),
    "fail_upgrade_dropped":  (428, "state found should be 2"),
    "fail_upgrade_proto":    (600, "PROTO_COUNT read 2"),
    "fail_wb_mask":          (418, "not a command"),
    "fail_wb_window":        (418, "WINDOW.BASE"),
}


def read_case(name):
    return (CASES / f"{name}.trace").read_text().splitlines()


@pytest.mark.parametrize("name", PASSING)
def test_passing_trace(name):
    ot_model.check_lines(read_case(name))


@pytest.mark.parametrize("name", sorted(FAILING))
def test_failing_trace(name):
    cycle, words = FAILING[name]
    with pytest.raises(ot_model.Mismatch) as caught:
        ot_model.check_lines(read_case(name))
    assert caught.value.cycle == cycle
    assert words in caught.value.message


def test_every_listed_case_exists():
    for name in PASSING + sorted(FAILING):
        assert (CASES / f"{name}.trace").is_file()


# ---------------------------------------------------------------------------
# Line state transitions
# ---------------------------------------------------------------------------

def operation(kind, tag, mask=0, invalidating=False):
    op = ot_model.BankOp(0, 0, 0, kind, tag, 0)
    op.mask = mask
    op.invalidating = invalidating
    return op


def test_write_sets_sectors_and_dirty():
    state = (ot_model.CLEAN, 5, 0, 0, 0)
    mask = (1 << 40) | (1 << 127)
    state, emission, flag = ot_model.apply_queue_op(state, operation(ot_model.WRITE, 5, mask))
    assert state == (ot_model.DIRTY, 5, 0b1010, 0, mask)
    assert emission is None and not flag


def test_fill_recalls_other_line():
    state = (ot_model.DIRTY, 5, 0b0001, 0, 0xFF)
    state, emission, flag = ot_model.apply_queue_op(state, operation(ot_model.FILL_SHARED, 6))
    assert emission == (ot_model.CAUSE_RECALL, 5, ot_model.FULL_MASK, 0xF, -1)
    assert state == (ot_model.SHARED, 6, 0, 0, 0)
    assert not flag


def test_fill_of_held_line_installs_again():
    state = (ot_model.DIRTY, 5, 0b0100, 1, 0xFF << 64)
    state, emission, flag = ot_model.apply_queue_op(state, operation(ot_model.FILL_SHARED, 5))
    assert state == (ot_model.SHARED, 5, 0, 0, 0)
    assert emission is None and not flag


def test_upgrade_of_line_not_held_acts_as_fill_owned():
    occupied = (ot_model.SHARED, 6, 0, 0, 0)
    state, emission, flag = ot_model.apply_queue_op(occupied, operation(ot_model.UPGRADE, 5))
    assert emission == (ot_model.CAUSE_RECALL, 6, 0, 0, -1)
    assert state == (ot_model.CLEAN, 5, 0, 0, 0)
    assert not flag
    empty = (ot_model.INVALID, 0, 0, 0, 0)
    state, emission, flag = ot_model.apply_queue_op(empty, operation(ot_model.UPGRADE, 5))
    assert state == (ot_model.CLEAN, 5, 0, 0, 0)
    assert emission is None and not flag


def test_protocol_errors_flagged():
    shared = (ot_model.SHARED, 5, 0, 0, 0)
    clean = (ot_model.CLEAN, 5, 0, 0, 0)
    assert ot_model.apply_queue_op(shared, operation(ot_model.EVICT, 6))[2]
    assert ot_model.apply_queue_op(clean, operation(ot_model.UPGRADE, 5)) == (clean, None, True)
    assert ot_model.apply_queue_op(shared, operation(ot_model.WRITE, 5, 1))[2]
    assert not ot_model.apply_queue_op(shared, operation(ot_model.FILL_OWNED, 5))[2]


def test_full_mask_commands_report_every_sector():
    dirty = (ot_model.DIRTY, 5, 0b0010, 0, 0xFF << 32)
    _, emission, _ = ot_model.apply_queue_op(dirty, operation(ot_model.SNOOP, 5))
    assert emission == (ot_model.CAUSE_DOWNGRADE, 5, ot_model.FULL_MASK, 0xF, -1)
    _, emission, _ = ot_model.apply_queue_op(dirty, operation(ot_model.SNOOP, 5, invalidating=True))
    assert emission == (ot_model.CAUSE_RECALL, 5, ot_model.FULL_MASK, 0xF, -1)
    _, emission, _ = ot_model.apply_queue_op(dirty, operation(ot_model.EVICT, 5))
    assert emission == (ot_model.CAUSE_EVICTION, 5, 0xFF << 32, 0b0010, -1)
    flush = ot_model.Floating(0, "flush", 0, 0, 0)
    assert ot_model.apply_floating(dirty, flush)[1] == (ot_model.CAUSE_RECALL, 5, ot_model.FULL_MASK, 0xF, -1)


def test_clean_eviction_sends_empty_mask():
    state = (ot_model.CLEAN, 5, 0, 0, 0)
    _, emission, _ = ot_model.apply_queue_op(state, operation(ot_model.EVICT, 5))
    assert emission == (ot_model.CAUSE_EVICTION, 5, 0, 0, -1)


def test_invalidating_snoop_of_shared_line():
    state = (ot_model.SHARED, 5, 0, 0, 0)
    state, emission, _ = ot_model.apply_queue_op(state, operation(ot_model.SNOOP, 5, invalidating=True))
    assert emission == (ot_model.CAUSE_RECALL, 5, 0, 0, -1)
    assert state[0] == ot_model.INVALID


def test_notice_needs_pending_bit():
    notice = ot_model.Floating(0, "notice", 0, 5, 0)
    released = (ot_model.DIRTY, 5, 0, 1, 0)
    assert ot_model.apply_floating(released, notice)[0] == (ot_model.CLEAN, 5, 0, 0, 0)
    downgraded = (ot_model.SHARED, 5, 0, 0, 0)
    assert ot_model.apply_floating(downgraded, notice)[0] == downgraded


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def run_checker(*arguments, text=None):
    return subprocess.run([sys.executable, str(CHECKER), *arguments], input=text,
                          capture_output=True, text=True)


def test_checker_passes_and_reports_latency():
    result = run_checker(str(CASES / "basic.trace"), "--latency")
    assert result.returncode == 0
    assert "TRACE PASS" in result.stdout
    assert "unblocked snoop latency" in result.stdout


def test_checker_reads_stdin_and_fails():
    result = run_checker("-", text=(CASES / "fail_state.trace").read_text())
    assert result.returncode == 1
    assert "TRACE FAIL cycle 524" in result.stdout


def test_checker_fails_on_open_items_when_drained():
    lines = [line for line in read_case("basic") if "rsp 00044" not in line]
    result = run_checker("-", "--drained", text="\n".join(lines))
    assert result.returncode == 1
    assert "open at the end" in result.stdout


def test_checker_log_mode_skips_other_lines():
    text = "BENCH START\n" + (CASES / "basic.trace").read_text() + "BENCH PASS\n"
    assert run_checker("-", text=text).returncode == 1
    assert run_checker("-", "--log", text=text).returncode == 0


# ---------------------------------------------------------------------------
# Random traffic from a simple in-order implementation
# ---------------------------------------------------------------------------

def legal_trace(seed, cycles=3000, lines_used=24):
    """One legal schedule: each request is processed two cycles after it is
    accepted, and the ports add random delays."""
    import random
    generator = random.Random(seed)
    # few slots and several tags a slot, so fills recall and releases meet writes
    slots = [generator.randrange(1 << 11) for _ in range(lines_used // 3)]
    addresses = [generator.randrange(1 << 9) << 11 | generator.choice(slots) for _ in range(lines_used)]
    trace = ["TRACE 0 reset rst_n", "TRACE 300 apb 1 000 00000001 0"]
    lines = {}
    free_ids = list(range(ot_model.PWT_ENTRIES))
    entries = {}
    rows = []
    pending = []
    wb_queue = [[] for _ in range(4)]
    walk = []
    notices = []
    rsp_queue = []
    cpl_queue = []
    release = None
    snoop_id = 0

    def emit(cycle, address, mask, sector, cause, snoop_row=None, walk=False):
        ident = free_ids.pop(0)
        entries[ident] = {"line": address, "sector": sector, "done": False, "release": walk}
        wb_queue[address & 3].append((address, mask, ident, sector, cause))
        return ident

    def held(address):
        found, sector, pending_bit, mask, tag = lines.get(address & 0x7FF, (0, 0, 0, 0, 0))
        if found and tag == address >> 11:
            return found, sector, pending_bit, mask
        return 0, 0, 0, 0

    def store(address, found, sector=0, pending_bit=0, mask=0):
        lines[address & 0x7FF] = (found, sector, pending_bit, mask, address >> 11)

    def lookup(cycle, address, ident, invalidating):
        found, sector, pending_bit, mask = held(address)
        own = None
        if found == ot_model.SHARED and invalidating:
            own = emit(cycle, address, 0, 0, ot_model.CAUSE_RECALL)
            store(address, 0)
        elif found >= ot_model.CLEAN:
            cause = ot_model.CAUSE_RECALL if invalidating else ot_model.CAUSE_DOWNGRADE
            own = emit(cycle, address, ot_model.FULL_MASK, 0xF, cause)
            store(address, 0 if invalidating else ot_model.SHARED)
        matched = [key for key, entry in entries.items() if entry["line"] == address and key != own]
        if not matched and own is None:
            rsp_queue.append(ident | found << 12)
            return
        blocked = {key for key in matched if not entries[key]["done"]}
        if own is not None:
            blocked.add(own)
            matched.append(own)
        sectors = 0
        for key in matched:
            sectors |= entries[key]["sector"]
        rows.append({"data": ident | found << 12 | sectors << 14 | 1 << 18, "blocked": blocked,
                     "keys": set(matched)})

    def update(cycle, address, opcode, mask):
        found, sector, pending_bit, stored = held(address)
        if opcode == ot_model.UPGRADE and found:
            if found == ot_model.SHARED:
                store(address, ot_model.CLEAN, sector, pending_bit, stored)
        elif opcode in (ot_model.FILL_SHARED, ot_model.FILL_OWNED, ot_model.UPGRADE):
            if found == 0:
                other, other_sector, _, _, other_tag = lines.get(address & 0x7FF, (0, 0, 0, 0, 0))
                if other:
                    victim = other_tag << 11 | (address & 0x7FF)
                    if other >= ot_model.CLEAN:
                        emit(cycle, victim, ot_model.FULL_MASK, 0xF, ot_model.CAUSE_RECALL)
                    else:
                        emit(cycle, victim, 0, other_sector, ot_model.CAUSE_RECALL)
            store(address, ot_model.SHARED if opcode == ot_model.FILL_SHARED else ot_model.CLEAN)
        elif opcode == ot_model.WRITE and found >= ot_model.CLEAN:
            store(address, ot_model.DIRTY, sector | ot_model.mask_sectors(mask), 0, stored | mask)
        elif opcode == ot_model.EVICT and found:
            if found == ot_model.DIRTY:
                emit(cycle, address, stored, sector, ot_model.CAUSE_EVICTION)
            elif found == ot_model.CLEAN:
                emit(cycle, address, 0, 0, ot_model.CAUSE_EVICTION)
            store(address, 0)

    for cycle in range(320, cycles):
        # port outputs
        banks = [queue for queue in wb_queue if queue]
        if banks and generator.random() < 0.7:
            address, mask, ident, sector, cause = generator.choice(banks).pop(0)
            trace.append(f"TRACE {cycle} wb {address:x} {mask:x} {ident:x} {sector:x} {cause:x}")
            cpl_queue.append((cycle + generator.randrange(20, 100), ident))
        if rsp_queue:
            trace.append(f"TRACE {cycle} rsp {rsp_queue.pop(0):x}")
        if release and release["ends"] is not None and cycle >= release["ends"]:
            trace.append(f"TRACE {cycle} rel {release['address']:x} {release['length']:x}")
            release = None

        # completions
        cpl_queue.sort()
        if cpl_queue and cpl_queue[0][0] <= cycle:
            _, ident = cpl_queue.pop(0)
            trace.append(f"TRACE {cycle} cpl {ident:x}")
            entry = entries[ident]
            entry["done"] = True
            if entry["release"]:
                notices.append((cycle + generator.randrange(6), entry["line"]))
            for row in rows:
                row["blocked"].discard(ident)
        for notice in [notice for notice in notices if notice[0] <= cycle]:
            notices.remove(notice)
            found, sector, pending_bit, mask = held(notice[1])
            if found >= ot_model.CLEAN and pending_bit:
                store(notice[1], ot_model.CLEAN, sector, 0, mask)
        if walk and generator.random() < 0.3 and len(free_ids) > 1:
            address = walk.pop(0)
            found, sector, pending_bit, mask = held(address)
            if found == ot_model.DIRTY:
                key = emit(cycle, address, mask, sector, ot_model.CAUSE_RELEASE, walk=True)
                release["keys"].add(key)
                store(address, ot_model.DIRTY, 0, 1, 0)
            if not walk:
                release["keys"] |= set(entries)
                release["walked"] = True
        ready = [row for row in rows if not row["blocked"]]
        if ready:
            rows.remove(ready[0])
            rsp_queue.append(ready[0]["data"])
        for key in [key for key, entry in entries.items() if entry["done"]]:
            if not any(key in row["keys"] for row in rows):
                del entries[key]
                free_ids.append(key)
        if release and release["walked"] and release["ends"] is None and not notices and \
                not any(entries.get(key) for key in release["keys"]):
            release["ends"] = cycle + 3

        # processing, two cycles after acceptance
        while pending and pending[0][0] <= cycle - 2 and len(free_ids) > 2:
            _, kind, arguments = pending.pop(0)
            if kind == "upd":
                update(cycle, *arguments)
            elif kind == "snp":
                lookup(cycle, *arguments)
            else:
                walk.extend(arguments)
                generator.shuffle(walk)

        # port inputs
        if generator.random() < 0.4 and len(pending) < 8:
            address = generator.choice(addresses)
            opcode = generator.choice([0, 1, 1, 2, 3, 3, 3, 4])
            mask = generator.getrandbits(128) & generator.choice([0xFF, 0xFF << 40, ot_model.FULL_MASK])
            trace.append(f"TRACE {cycle} upd {address:x} {mask:x} {opcode:x}")
            pending.append((cycle, "upd", (address, opcode, mask)))
        if generator.random() < 0.3 and len(pending) < 8:
            address = generator.choice(addresses)
            snoop_id = (snoop_id + 1) & 0xFFF
            invalidating = generator.random() < 0.3
            trace.append(f"TRACE {cycle} snp {address:x} 0 {snoop_id | invalidating << 12:x}")
            pending.append((cycle, "snp", (address, snoop_id, invalidating)))
        if release is None and generator.random() < 0.01:
            length = generator.randrange(5)
            base = generator.choice(addresses)
            low = base >> length << length
            release = {"address": base, "length": length, "ends": None, "keys": set(), "walked": False}
            trace.append(f"TRACE {cycle} relstart {base:x} {length:x}")
            pending.append((cycle, "rel", list(range(low, low + (1 << length)))))
    return trace


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_legal_traffic_passes(seed):
    trace = legal_trace(seed)
    model = ot_model.check_lines(trace)
    assert model.stats["rsp"] > 100 and model.stats["wb"] > 50


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_traffic_with_wrong_state_fails(seed):
    trace = legal_trace(seed)
    position = next(index for index, line in enumerate(trace)
                    if " rsp " in line and index > len(trace) // 2)
    fields = trace[position].split()
    data = int(fields[3], 16) ^ (1 << 12)
    trace[position] = " ".join(fields[:3] + [f"{data:x}"])
    with pytest.raises(ot_model.Mismatch):
        ot_model.check_lines(trace)
