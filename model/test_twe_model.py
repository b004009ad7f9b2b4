"""Tests of the reference model against doc/interface.rst and the review cases."""

import pathlib
import shutil
import subprocess

import pytest

import twe_model as m

ROOT = pathlib.Path(__file__).resolve().parent.parent


# Hash

def test_hash_is_a_bijection():
    images = [m.twe_hash(handle) for handle in range(8192)]
    assert sorted(images) == list(range(8192))
    assert all(m.twe_unhash(m.twe_hash(handle)) == handle for handle in range(8192))


@pytest.mark.parametrize('handle, hashed, shard, index', [
    (0x0000, 0x0000, 0, 0),
    (0x0001, 0x0220, 0, 544),
    (0x0002, 0x0440, 1, 64),
    (0x007F, 0x11E0, 4, 480),
    (0x0080, 0x1220, 4, 544),
    (0x0123, 0x0631, 1, 561),
    (0x0ABC, 0x078A, 1, 906),
    (0x1000, 0x0510, 1, 272),
    (0x1FFF, 0x19EF, 6, 495),
])
def test_hash_worked_values(handle, hashed, shard, index):
    assert m.twe_hash(handle) == hashed
    assert (hashed >> 10, hashed & 0x3FF) == (shard, index)


def test_hash_spreads_small_and_strided_handles():
    for handles in (range(64), range(0, 8192, 8)):
        counts = [0] * 8
        for handle in handles:
            counts[m.twe_hash(handle) >> 10] += 1
        assert len(set(counts)) == 1


HASH_BENCH = """
module hash_dump;
  import twe_pkg::*;
  initial begin
    for (int value = 0; value < 8192; value++) begin
      $display("%0d %0d %0d", value, twe_hash(13'(value)), twe_unhash(13'(value)));
    end
    $finish;
  end
endmodule
"""


def test_hash_matches_the_package(tmp_path):
    """The package's twe_hash and twe_unhash, run in Verilator, equal the model's."""
    verilator = shutil.which('verilator')
    assert verilator, 'verilator is not on PATH'
    bench = tmp_path / 'hash_dump.sv'
    bench.write_text(HASH_BENCH)
    build = subprocess.run(
        [verilator, '--binary', '-Wno-fatal', '--top-module', 'hash_dump', '-j', '4',
         '--Mdir', str(tmp_path / 'obj'), str(ROOT / 'rtl/common/twe_pkg.sv'), str(bench)],
        capture_output=True, text=True, timeout=300)
    assert build.returncode == 0, build.stderr[-2000:]
    run = subprocess.run([str(tmp_path / 'obj' / 'Vhash_dump')],
                         capture_output=True, text=True, timeout=60)
    assert run.returncode == 0, run.stderr[-2000:]
    rows = [line.split() for line in run.stdout.splitlines() if line[:1].isdigit()]
    assert len(rows) == 8192
    for value, hashed, unhashed in rows:
        assert int(hashed) == m.twe_hash(int(value))
        assert int(unhashed) == m.twe_unhash(int(value))


# Placement

@pytest.mark.parametrize('wheel_time, pending, timeout, cascading, deadline, level, slot, residual, shortened', [
    (0x0100, 3, 10, False, 0x010D, m.FINE, 0x0D, 0, 0),
    (0x0180, 0, 127, False, 0x01FF, m.FINE, 0xFF, 0, 0),
    (0x0180, 0, 128, False, 0x0200, m.COARSE, 2, 0x00, 0),
    (0x00FF, 0, 1, False, 0x0100, m.COARSE, 1, 0x00, 0),
    (0x0123, 0, 16383, False, 0x0122, m.COARSE, 1, 0x22, 0),
    (0x0200, 255, 300, False, 0x042B, m.COARSE, 4, 0x2B, 0),
    (0x00FF, 255, 16383, False, 0x00FF, m.COARSE, 0, 0xFF, 254),
    (0x1200, 1, 16383, True, 0x11FF, m.COARSE, 17, 0xFF, 1),
    (0x1200, 1, 16383, False, 0x1200, m.COARSE, 18, 0x00, 0),
    (0x0000, 0, 16383, False, 0x3FFF, m.COARSE, 63, 0xFF, 0),
])
def test_placement_worked_examples(wheel_time, pending, timeout, cascading,
                                   deadline, level, slot, residual, shortened):
    spot = m.place(wheel_time, pending, timeout, cascading)
    assert spot == m.Placement(deadline, level, slot, residual, shortened)


def test_timeout_zero_is_taken_as_one():
    assert m.place(0x0010, 0, 0, False) == m.place(0x0010, 0, 1, False)


def ticks_until_pop(wheel_time, cascading, spot):
    """Walk the wheel as the popper does and count ticks until the flow is popped."""
    if spot.level == m.COARSE:
        # The slot under cascade is taken now, any other at the start of its next epoch.
        epoch = wheel_time >> 8
        if cascading and spot.slot == epoch:
            epochs = 0
        else:
            epochs = (spot.slot - epoch) % 64 or 64
        return epochs * 256 - (wheel_time & 0xFF) + spot.residual
    assert spot.slot > wheel_time & 0xFF, 'fine slot already drained'
    return spot.slot - (wheel_time & 0xFF)


@pytest.mark.parametrize('timeout', [1, 2, 127, 255, 256, 257, 4096, 16127, 16128, 16129,
                                     16130, 16200, 16382, 16383])
def test_every_position_and_backlog(timeout):
    """Over every T[7:0] and p, a flow is popped at T + min(p + t, reach), never before T + p + t - p."""
    for cascading in (False, True):
        for low in ((0,) if cascading else range(256)):
            wheel_time = 0x2A00 | low
            for pending in range(256):
                spot = m.place(wheel_time, pending, timeout, cascading)
                span = ticks_until_pop(wheel_time, cascading, spot)
                assert span == pending + timeout - spot.shortened
                assert (wheel_time + span) % m.WHEEL == spot.deadline
                assert spot.shortened <= (pending if cascading else max(pending - 1, 0))
                if timeout <= 16128 or pending == 0:
                    assert spot.shortened == 0
                if cascading:
                    assert not (spot.level == m.COARSE and spot.slot == wheel_time >> 8)


def test_due_window():
    assert m.due_window(300) == (300, 300)
    assert m.due_window(16128) == (16128, 16128)
    assert m.due_window(16129) == (16128, 16129)
    assert m.due_window(16383) == (16128, 16383)
    assert m.due_window(16383, pending_max=0) == (16383, 16383)


# Shard simulations

def advance_to(shard, wheel_time):
    while shard.wheel_time != wheel_time:
        shard.tick()
        shard.settle()


def run_ticks(shard, count):
    pops = []
    for _ in range(count):
        shard.tick()
        shard.settle()
        pops += shard.sent
        shard.credits += len(shard.sent)
        shard.sent = []
    return pops


def naive_place(wheel_time, pending, timeout, cascading):
    """Placement before R1 and R6: deadline from T alone, fine when D is in T's epoch."""
    deadline = (wheel_time + timeout) % m.WHEEL
    if deadline >> 8 == wheel_time >> 8:
        return m.Placement(deadline, m.FINE, deadline & 0xFF, 0, 0)
    return m.Placement(deadline, m.COARSE, deadline >> 8, deadline & 0xFF, 0)


def early_expiries(shard, low):
    """Insert flows with timeouts 16,128 to 16,383 at T[7:0] = low and list those popped early."""
    advance_to(shard, 0x0100 | low)
    for index, timeout in enumerate(range(16128, 16384)):
        shard.request(m.REQ_INSERT, index, timeout, timeout)
        shard.settle()
    pops = run_ticks(shard, 16384)
    start = shard.ticks_received - 16384
    assert len(pops) == 256
    return [(pop.record, pop.tick - start) for pop in pops if pop.tick - start != pop.record]


@pytest.mark.parametrize('low', [1, 0x23, 0x80, 0xFF])
def test_r1_long_timeouts_expire_on_time(low):
    assert early_expiries(m.Shard(), low) == []


def test_r1_check_catches_the_old_rule():
    wrong = early_expiries(m.Shard(placement=naive_place), 0x23)
    assert wrong, 'the check passed the old placement rule'
    assert min(elapsed - timeout for timeout, elapsed in wrong) == -16128


def same_list_refresh(shard, second):
    shard.request(m.REQ_INSERT, 7, 60, 0x77)
    if second:
        shard.request(m.REQ_INSERT, 9, 60, 0x99)
    shard.settle()
    for _ in range(3):
        shard.request(m.REQ_REFRESH, 7, 60)
        shard.settle()
        shard.check_lists()
    return run_ticks(shard, 61)


@pytest.mark.parametrize('second', [False, True])
def test_r2_refresh_onto_its_own_list(second):
    pops = same_list_refresh(m.Shard(), second)
    assert sorted(pop.index for pop in pops) == ([7, 9] if second else [7])


@pytest.mark.parametrize('second', [False, True])
def test_r2_check_catches_the_full_relink(second):
    with pytest.raises(AssertionError):
        same_list_refresh(m.Shard(same_list_rule=False), second)


def backlog_refresh(block, placement_shard):
    """Hold del_ready low over 1,000 ticks, refresh one flow with t = 300, and release."""
    handles = [h for h in range(8192) if m.twe_hash(h) >> 10 == placement_shard][:11]
    due_soon, refreshed = handles[:10], handles[10]
    shard = block.shards[placement_shard]
    block.accept(m.command_word(m.CMD_INSERT, refreshed, 16000, 0x1234))
    for handle in due_soon:
        block.accept(m.command_word(m.CMD_INSERT, handle, 5, handle))
    block.settle()
    block.del_ready = False
    for _ in range(1000):
        block.tick()
        block.settle()
    assert shard.pending == 255 and shard.ticks_lost > 0
    block.accept(m.command_word(m.CMD_REFRESH, refreshed, 300))
    block.settle()
    refreshed_at = shard.ticks_received
    block.del_ready = True
    block.settle()
    for _ in range(700):
        block.tick()
        block.settle()
        for word in block.take_records():
            reason, handle, record = m.split_delete_word(word)
            if handle == refreshed:
                return shard.ticks_received - refreshed_at
    return None


def test_r6_backlog_never_expires_a_flow_early():
    assert backlog_refresh(m.Block(), 3) == 300


def test_r6_check_catches_deadlines_from_the_lagging_wheel():
    assert backlog_refresh(m.Block(placement=naive_place), 3) < 300


def cascade_clamp(placement):
    """C1: a timeout of 16,383 admitted with p = 1 while coarse slot 18 is cascading."""
    shard = m.Shard(placement=placement)
    advance_to(shard, 0x1100)
    for index in range(6):
        shard.request(m.REQ_INSERT, index, 256 + 10 * index, index)
        shard.settle()
    while shard.wheel_time != 0x11FF:
        shard.tick()
        shard.settle()
    shard.tick()
    while shard.wheel_time != 0x1200:
        assert shard.popper_step()
    assert shard.cascading
    assert shard.popper_step()
    shard.tick()
    assert shard.cascading and shard.pending == 1
    shard.request(m.REQ_INSERT, 500, 16383, 0x500)
    assert shard.admit_command()
    admitted = shard.ticks_received
    spot = shard.admitted_at[500][1]
    shard.settle()
    pops = run_ticks(shard, 16384)
    elapsed = [pop.tick - admitted for pop in pops if pop.index == 500]
    return spot, elapsed


def test_c1_cascade_clamp():
    spot, elapsed = cascade_clamp(m.place)
    assert (spot.level, spot.slot, spot.residual, spot.shortened) == (m.COARSE, 17, 0xFF, 1)
    assert elapsed == [16382]


def test_c1_check_catches_the_missing_clamp():
    def no_cascade_clamp(wheel_time, pending, timeout, cascading):
        return m.place(wheel_time, pending, timeout, False)
    spot, elapsed = cascade_clamp(no_cascade_clamp)
    assert (spot.level, spot.slot, spot.residual) == (m.COARSE, 18, 0)
    assert elapsed == [0]


# Block behaviour

def test_commands_and_records():
    block = m.Block()
    block.accept(m.config_word(0, 0))
    block.accept(m.command_word(m.CMD_INSERT, 0x0123, 3, 0x2_ABCD))
    block.accept(m.command_word(m.CMD_INSERT, 0x1FFF, 0, 0x1_0001))
    block.accept(m.command_word(m.CMD_REFRESH, 0x0AAA, 5))
    block.accept(m.command_word(m.CMD_DELETE, 0x0BBB))
    block.accept(m.command_word(0, 0x0123, 1))
    block.accept(m.command_word(7, 0x0123, 1))
    block.accept(m.command_word(m.CMD_DELETE, 0x1FFF, 99, 0x3FFFF))
    block.settle()
    assert block.take_records() == [m.delete_word(1, 0x1FFF, 0x1_0001)]
    block.timebase_step(2)
    block.settle()
    assert block.take_records() == []
    block.timebase_step(1)
    block.settle()
    assert block.take_records() == [m.delete_word(0, 0x0123, 0x2_ABCD)]


def test_c2_insert_after_pop_reports_the_old_record():
    block = m.Block()
    block.accept(m.command_word(m.CMD_INSERT, 0x0042, 2, 0xAAAA))
    block.settle()
    block.tick()
    block.tick()
    block.settle()
    block.accept(m.command_word(m.CMD_INSERT, 0x0042, 9, 0xBBBB))
    block.accept(m.command_word(m.CMD_DELETE, 0x0042))
    block.settle()
    assert block.take_records() == [m.delete_word(0, 0x0042, 0xAAAA),
                                    m.delete_word(1, 0x0042, 0xBBBB)]


def test_insert_on_a_live_handle_replaces_the_record():
    block = m.Block()
    block.accept(m.command_word(m.CMD_INSERT, 0x0100, 10, 0x1111))
    block.accept(m.command_word(m.CMD_INSERT, 0x0100, 4, 0x2222))
    block.settle()
    for _ in range(4):
        block.tick()
    block.settle()
    assert block.take_records() == [m.delete_word(0, 0x0100, 0x2222)]


def test_configuration_and_enable():
    block = m.Block()
    block.accept(m.config_word(0, 3))
    block.accept(m.command_word(m.CMD_INSERT, 5, 2, 5))
    block.settle()
    block.timebase_step(4)
    block.accept(m.config_word(1, 0))
    block.timebase_step(100)
    block.accept(m.config_word(1, 1))
    block.timebase_step(3)
    block.settle()
    assert block.take_records() == []
    block.timebase_step(1)
    block.settle()
    assert block.take_records() == [m.delete_word(0, 5, 5)]
    block.accept(m.config_word(0, 1))
    assert block.steps == 0
    block.accept(m.config_word(9, 0))
    assert (block.divider, block.enable) == (1, 1)


def test_merge_is_round_robin():
    block = m.Block()
    per_shard = {}
    for handle in range(8192):
        per_shard.setdefault(m.twe_hash(handle) >> 10, []).append(handle)
    for shard in range(8):
        for handle in per_shard[shard][:3]:
            block.accept(m.command_word(m.CMD_INSERT, handle, 1, handle))
    block.settle()
    block.tick()
    block.settle()
    shards = [m.twe_hash(m.split_delete_word(word)[1]) >> 10 for word in block.take_records()]
    assert len(shards) == 24
    assert all(len(set(shards[start:start + 8])) == 8 for start in range(0, 24, 8))


# Deletes without an expiry credit

def spent_shard(flows, due_now=m.EXP_CREDITS):
    """Shard at T = 0x11 whose credits went to flows due at the last tick."""
    shard = m.Shard()
    advance_to(shard, 0x10)
    for number in range(due_now):
        shard.request(m.REQ_INSERT, 100 + number, 1, 0x100 + number)
        shard.settle()
    for index, timeout in flows.items():
        shard.request(m.REQ_INSERT, index, timeout, 0x1000 + index)
        shard.settle()
    shard.tick()
    shard.settle()
    assert shard.wheel_time == 0x11 and shard.credits == 0
    shard.sent = []
    return shard


def admit_waiting(shard):
    """Admit what the queue can without a credit or a tick, as the admission bound does."""
    while shard.admit_command():
        pass


def records(shard):
    sent, shard.sent = shard.sent, []
    return [(pop.reason, pop.index, pop.record) for pop in sent]


def test_delete_without_credit_parks_the_flow():
    shard = spent_shard({7: 50, 8: 50, 9: 50})
    shard.request(m.REQ_DELETE, 8)
    admit_waiting(shard)
    assert not shard.queue and shard.sent == []
    assert shard.nodes[8].deleted and shard.heads[(m.FINE, 0x11)] == 8
    shard.check_lists()

    shard.tick()
    shard.tick()
    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 8, 0x1008)]
    assert shard.wheel_time == 0x13 and not shard.nodes[8].live
    shard.check_lists()


def test_parking_on_the_draining_slot_rewrites_only_the_word():
    shard = spent_shard({}, due_now=m.EXP_CREDITS + 2)
    head = shard.heads[(m.FINE, 0x11)]
    second = shard.nodes[head].next
    shard.request(m.REQ_DELETE, second)
    admit_waiting(shard)
    assert shard.heads[(m.FINE, 0x11)] == head and shard.nodes[head].next == second
    assert shard.nodes[second].deleted and not shard.nodes[head].deleted
    shard.check_lists()

    shard.return_credit()
    shard.return_credit()
    shard.settle()
    assert [(reason, index) for reason, index, _ in records(shard)] == [
        (m.REASON_TIMEOUT, head), (m.REASON_DELETE, second)]


def test_refresh_and_delete_of_a_parked_handle_are_dropped():
    shard = spent_shard({7: 50})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_REFRESH, 7, 100)
    shard.request(m.REQ_DELETE, 7)
    admit_waiting(shard)
    assert not shard.queue and shard.sent == [] and shard.parked == 1

    # With a credit free, a second delete gives it back and the pop takes it.
    shard.return_credit()
    shard.request(m.REQ_DELETE, 7)
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 7, 0x1007)]
    assert shard.credits == 0
    shard.credits += 1
    assert run_ticks(shard, 200) == []


def test_insert_of_a_parked_handle_takes_a_waiting_entry():
    shard = spent_shard({7: 50, 8: 50, 9: 50})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_DELETE, 8)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    shard.request(m.REQ_REFRESH, 9, 100)
    admit_waiting(shard)
    assert not shard.queue and list(shard.waiting) == [7]
    assert shard.nodes[7].deleted and shard.nodes[7].record == 0x1007
    shard.check_lists()

    # Flow 8 was parked last, so it is at the head and leaves first.
    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 8, 0x1008)]
    assert list(shard.waiting) == [7]

    # The pop of flow 7 sends its old record and links it with the insert's.
    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 7, 0x1007)]
    assert not shard.waiting
    assert shard.nodes[7].live and not shard.nodes[7].deleted
    assert shard.nodes[7].record == 0x777
    shard.check_lists()

    shard.credits += 2
    start = shard.ticks_received
    pops = run_ticks(shard, 100)
    assert [(pop.reason, pop.index, pop.record, pop.tick - start) for pop in pops] == [
        (m.REASON_TIMEOUT, 7, 0x777, 20), (m.REASON_TIMEOUT, 9, 0x1009, 100)]


def test_waiting_insert_ends_with_its_own_flow_pop():
    shard = spent_shard({7: 50, 8: 50, 9: 50})
    shard.request(m.REQ_DELETE, 8)
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    shard.request(m.REQ_REFRESH, 9, 100)
    admit_waiting(shard)
    assert not shard.queue and list(shard.waiting) == [7]

    # Flow 7 was parked last and leaves first, while flow 8 stays parked.
    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 7, 0x1007)]
    assert not shard.waiting and shard.parked == 1
    assert shard.nodes[7].live and not shard.nodes[7].deleted
    assert shard.nodes[7].record == 0x777 and shard.nodes[8].deleted
    shard.check_lists()


def test_other_inserts_pass_parked_flows():
    shard = spent_shard({7: 50, 9: 50})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_INSERT, 20, 5, 0x2020)
    shard.request(m.REQ_INSERT, 9, 5, 0x9999)
    admit_waiting(shard)
    assert not shard.queue and shard.parked == 1
    assert shard.nodes[9].record == 0x9999
    shard.check_lists()


def test_parking_during_a_cascade():
    shard = m.Shard()
    advance_to(shard, 0xFE)
    for number in range(m.EXP_CREDITS):
        shard.request(m.REQ_INSERT, 100 + number, 1, number)
    for index, timeout in ((1, 0x12), (2, 0x12), (3, 0x41)):
        shard.request(m.REQ_INSERT, index, timeout, index)
    shard.settle()
    shard.tick()
    shard.settle()
    assert shard.wheel_time == 0xFF and shard.credits == 0
    shard.sent = []

    shard.tick()
    assert shard.popper_step() and shard.cascading
    assert shard.popper_step() and shard.cascading
    shard.request(m.REQ_DELETE, 1)
    admit_waiting(shard)
    assert shard.nodes[1].deleted and shard.heads[(m.FINE, 0)] == 1
    shard.check_lists()

    shard.settle()
    assert not shard.cascading and shard.sent == []
    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 1, 1)]
    shard.credits += 1
    start = shard.ticks_received
    pops = run_ticks(shard, 0x40)
    assert [(pop.index, pop.tick - start) for pop in pops] == [(2, 0x10), (3, 0x3F)]


def test_refresh_behind_deletes_without_credit_beats_the_pop():
    """The refresh is admitted before the tick, so the pop that the tick makes due never takes it."""
    shard = spent_shard({7: 50, 8: 50, 30: 2})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_DELETE, 8)
    shard.request(m.REQ_REFRESH, 30, 40)
    admit_waiting(shard)
    refreshed_at = shard.ticks_received

    # The returning credits reach the popper first.
    shard.tick()
    for _ in range(m.EXP_CREDITS):
        shard.return_credit()
    while shard.popper_step():
        pass
    shard.settle()
    assert sorted(records(shard)) == [(m.REASON_DELETE, 7, 0x1007), (m.REASON_DELETE, 8, 0x1008)]

    pops = run_ticks(shard, 60)
    assert [(pop.reason, pop.index, pop.tick - refreshed_at) for pop in pops] == [
        (m.REASON_TIMEOUT, 30, 40)]


def test_sixteen_deletes_without_credit_do_not_stop_the_commands_behind():
    block = m.Block()
    shard = block.shards[3]
    local = [h for h in range(8192) if m.twe_hash(h) >> 10 == 3]
    other = [h for h in range(8192) if m.twe_hash(h) >> 10 == 5]
    due, deleted, refreshed = local[:6], local[6:22], local[22]
    for handle in due:
        block.accept(m.command_word(m.CMD_INSERT, handle, 1, handle))
    for handle in deleted + [refreshed]:
        block.accept(m.command_word(m.CMD_INSERT, handle, 1000, 0x10000 + handle))
    block.accept(m.command_word(m.CMD_INSERT, other[0], 1000, 0x20000))
    block.settle()

    # Four records in the shard's merge buffer and two in the output buffer.
    block.del_ready = False
    block.tick()
    block.settle()
    assert shard.credits == 0

    for handle in deleted:
        block.accept(m.command_word(m.CMD_DELETE, handle))
    block.accept(m.command_word(m.CMD_REFRESH, refreshed, 5))
    block.accept(m.command_word(m.CMD_DELETE, other[0]))
    block.accept(m.command_word(m.CMD_INSERT, other[1], 5, 0x20001))
    block.settle()
    assert not shard.queue and shard.parked == 16
    assert block.take_records() == []

    block.del_ready = True
    block.settle()
    words = [m.split_delete_word(word) for word in block.take_records()]
    assert sorted(words) == sorted(
        [(0, handle, handle) for handle in due]
        + [(1, handle, 0x10000 + handle) for handle in deleted]
        + [(1, other[0], 0x20000)])
    for _ in range(5):
        block.tick()
    block.settle()
    assert sorted(m.split_delete_word(word) for word in block.take_records()) == sorted([
        (0, refreshed, 0x10000 + refreshed), (0, other[1], 0x20001)])


# Waiting inserts

def test_refresh_of_a_waiting_insert_replaces_its_deadline():
    shard = spent_shard({7: 50})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    admit_waiting(shard)
    assert not shard.queue

    # T stays while flow 7 is parked, and the refresh counts the pending tick.
    shard.tick()
    shard.settle()
    shard.request(m.REQ_REFRESH, 7, 100)
    admit_waiting(shard)
    refreshed_at = shard.ticks_received
    assert shard.wheel_time == 0x11 and shard.pending == 1
    assert shard.waiting[7] == (m.place(0x11, 1, 100, False), 0x777)
    assert shard.sent == []

    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 7, 0x1007)]
    shard.credits += 1
    pops = run_ticks(shard, 120)
    assert [(pop.reason, pop.index, pop.record, pop.tick - refreshed_at) for pop in pops] == [
        (m.REASON_TIMEOUT, 7, 0x777, 100)]


def test_insert_of_a_waiting_handle_replaces_record_and_deadline():
    shard = spent_shard({7: 50})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    shard.request(m.REQ_INSERT, 7, 30, 0x888)
    admit_waiting(shard)
    assert not shard.queue and shard.sent == []
    assert list(shard.waiting) == [7]
    start = shard.ticks_received

    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 7, 0x1007)]
    shard.credits += 1
    pops = run_ticks(shard, 40)
    assert [(pop.reason, pop.index, pop.record, pop.tick - start) for pop in pops] == [
        (m.REASON_TIMEOUT, 7, 0x888, 30)]


def test_delete_of_a_waiting_handle_is_held_and_meets_the_live_flow():
    """Flow 9 comes due at the next tick; a refresh of it waits behind the held delete
    and still wins, since the popper does not advance while the delete is held."""
    shard = spent_shard({7: 50, 9: 2})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_REFRESH, 9, 40)
    admit_waiting(shard)
    assert [entry[:2] for entry in shard.queue] == [(m.REQ_DELETE, 7), (m.REQ_REFRESH, 9)]

    # The returning credits reach the popper first.
    shard.tick()
    shard.return_credit()
    shard.return_credit()
    while shard.popper_step():
        pass
    assert records(shard) == [(m.REASON_DELETE, 7, 0x1007)]
    assert shard.wheel_time == 0x11 and shard.pending == 1

    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 7, 0x777)]
    assert shard.wheel_time == 0x12 and not shard.nodes[7].live
    shard.check_lists()
    shard.credits += 2
    assert [(pop.index, pop.record) for pop in run_ticks(shard, 45)] == [(9, 0x1009)]


def test_insert_of_another_handle_is_held_while_two_wait():
    shard = spent_shard({5: 50, 6: 50, 7: 50, 9: 2})
    shard.request(m.REQ_DELETE, 5)
    shard.request(m.REQ_DELETE, 6)
    shard.request(m.REQ_INSERT, 5, 20, 0x555)
    shard.request(m.REQ_INSERT, 6, 20, 0x666)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    shard.request(m.REQ_REFRESH, 9, 40)
    admit_waiting(shard)
    assert [entry[:2] for entry in shard.queue] == [(m.REQ_INSERT, 7), (m.REQ_REFRESH, 9)]
    assert list(shard.waiting) == [5, 6]

    shard.tick()
    shard.return_credit()
    while shard.popper_step():
        pass
    assert records(shard) == [(m.REASON_DELETE, 6, 0x1006)]
    assert list(shard.waiting) == [5]

    shard.settle()
    assert not shard.queue and shard.nodes[7].record == 0x777
    shard.return_credit()
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, 5, 0x1005)]
    assert shard.wheel_time == 0x12 and not shard.waiting
    shard.check_lists()
    shard.credits += 2
    assert sorted(pop.index for pop in run_ticks(shard, 45)) == [5, 6, 7, 9]


def test_popper_waits_eleven_commands_after_a_hold():
    shard = spent_shard({7: 50, 9: 50})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    admit_waiting(shard)
    shard.request(m.REQ_DELETE, 7)
    for _ in range(m.QUEUE_DEPTH):
        shard.request(m.REQ_REFRESH, 9, 100)
    assert not shard.admit_command()
    shard.tick()
    shard.credits = m.EXP_CREDITS

    # The pop ends the hold, and the slot is then empty with a tick pending.
    assert shard.popper_step() and not shard.waiting
    admitted = 0
    while admitted < m.HOLD_TAIL:
        assert not shard.popper_step(), f'advanced after {admitted} commands'
        assert shard.admit_command()
        shard.request(m.REQ_REFRESH, 9, 100)
        admitted += 1
    assert shard.popper_step() and shard.wheel_time == 0x12


def test_popper_advances_once_the_queue_is_empty_after_a_hold():
    shard = spent_shard({7: 50})
    shard.request(m.REQ_DELETE, 7)
    shard.request(m.REQ_INSERT, 7, 20, 0x777)
    shard.request(m.REQ_DELETE, 7)
    admit_waiting(shard)
    shard.tick()
    shard.credits = m.EXP_CREDITS
    assert shard.popper_step()
    assert not shard.popper_step()
    assert shard.admit_command() and not shard.queue
    assert shard.popper_step() and shard.wheel_time == 0x12


def test_refresh_behind_a_reinsert_wins_in_the_shard():
    """A refresh behind a reinsert of a parked handle keeps its flow, here with four
    deletes to spend the credits and the returning credits reaching the popper
    ahead of the commands. Release 2.4 popped the flow."""
    shard = m.Shard()
    advance_to(shard, 0x40)
    deleted, refreshed, parked, flow = range(10, 14), range(20, 25), 30, 40
    for index in list(deleted) + list(refreshed) + [parked]:
        shard.request(m.REQ_INSERT, index, 5000, 0x1000 + index)
        shard.settle()
    shard.request(m.REQ_INSERT, flow, 1, 0x1000 + flow)
    shard.settle()

    for index in deleted:
        shard.request(m.REQ_DELETE, index)
    admit_waiting(shard)
    assert shard.credits == 0
    shard.request(m.REQ_DELETE, parked)
    shard.request(m.REQ_INSERT, parked, 5000, 0x2000)
    for index in refreshed:
        shard.request(m.REQ_REFRESH, index, 5000)
    shard.request(m.REQ_REFRESH, flow, 3000)
    admit_waiting(shard)
    refreshed_at = shard.wheel_time + shard.pending

    shard.tick()
    shard.credits = m.EXP_CREDITS
    shard.sent = []
    while shard.popper_step():
        pass
    shard.settle()
    assert records(shard) == [(m.REASON_DELETE, parked, 0x1000 + parked)]
    assert shard.nodes[flow].live and shard.nodes[parked].record == 0x2000
    assert shard.admitted_at[flow][1].deadline == refreshed_at + 3000
    shard.check_lists()


def handles_of(shard):
    return [h for h in range(8192) if m.twe_hash(h) >> 10 == shard]


def records_by_handle(block):
    return [m.split_delete_word(word) for word in block.take_records()]


def test_refresh_behind_a_reinsert_wins_in_the_block():
    """The same at the block's ports, all flows in one shard, a tick every 100 steps."""
    block = m.Block()
    block.accept(m.config_word(0, 99))
    handles = handles_of(2)
    deleted, refreshed, parked, flow = handles[:6], handles[6:13], handles[13], handles[14]
    for handle in deleted + refreshed + [parked]:
        block.accept(m.command_word(m.CMD_INSERT, handle, 5000, handle))
    block.settle()
    block.timebase_step(100)
    block.settle()

    block.accept(m.command_word(m.CMD_INSERT, flow, 1, flow))
    block.del_ready = False
    for handle in deleted:
        block.accept(m.command_word(m.CMD_DELETE, handle))
    block.settle()
    block.accept(m.command_word(m.CMD_DELETE, parked))
    block.accept(m.command_word(m.CMD_INSERT, parked, 5000, 0x20000))
    for handle in refreshed:
        block.accept(m.command_word(m.CMD_REFRESH, handle, 5000))
    block.accept(m.command_word(m.CMD_REFRESH, flow, 3000))
    block.settle()
    assert block.shards[2].parked == 1

    # The flow's due tick, then del_ready high again.
    block.timebase_step(100)
    block.settle()
    block.del_ready = True
    block.settle()
    assert sorted(records_by_handle(block)) == sorted(
        [(1, handle, handle) for handle in deleted] + [(1, parked, parked)])

    block.accept(m.command_word(m.CMD_DELETE, parked))
    block.accept(m.command_word(m.CMD_DELETE, flow))
    block.settle()
    assert records_by_handle(block) == [(1, parked, 0x20000), (1, flow, flow)]


def test_refresh_behind_a_reinsert_wins_in_another_shard():
    """The refreshed flow is in another shard and reaches the ingress behind nine
    refreshes of the parking shard, a tick every 10 steps."""
    block = m.Block()
    block.accept(m.config_word(0, 9))
    handles, other = handles_of(2), handles_of(6)
    deleted, refreshed, parked, flow = handles[:6], handles[6:15], handles[15], other[0]
    for handle in deleted + refreshed + [parked]:
        block.accept(m.command_word(m.CMD_INSERT, handle, 5000, handle))
    block.accept(m.command_word(m.CMD_INSERT, flow, 20, flow))
    block.settle()

    block.del_ready = False
    for handle in deleted:
        block.accept(m.command_word(m.CMD_DELETE, handle))
    block.settle()
    block.accept(m.command_word(m.CMD_DELETE, parked))
    block.accept(m.command_word(m.CMD_INSERT, parked, 5000, 0x20000))
    for handle in refreshed:
        block.accept(m.command_word(m.CMD_REFRESH, handle, 5000))
    block.accept(m.command_word(m.CMD_REFRESH, flow, 3000))
    block.settle()
    assert block.shards[2].parked == 1
    for _ in range(25):
        block.timebase_step(10)
        block.settle()
    block.del_ready = True
    block.settle()
    assert sorted(records_by_handle(block)) == sorted(
        [(1, handle, handle) for handle in deleted] + [(1, parked, parked)])
    assert block.shards[6].nodes[m.twe_hash(flow) & 0x3FF].live


def test_ingress_passes_a_head_whose_shard_holds_a_command():
    block = m.Block()
    handles, other = handles_of(2), handles_of(6)
    deleted, refreshed, parked, flow = handles[:6], handles[6:16], handles[16], other[0]
    for handle in deleted + refreshed + [parked]:
        block.accept(m.command_word(m.CMD_INSERT, handle, 5000, handle))
    block.accept(m.command_word(m.CMD_INSERT, flow, 2, flow))
    block.settle()

    # The second delete of the parked handle is held, and eight refreshes fill
    # the queue behind it.
    block.del_ready = False
    for handle in deleted:
        block.accept(m.command_word(m.CMD_DELETE, handle))
    block.settle()
    block.accept(m.command_word(m.CMD_DELETE, parked))
    block.accept(m.command_word(m.CMD_INSERT, parked, 5000, 0x20000))
    block.accept(m.command_word(m.CMD_DELETE, parked))
    for handle in refreshed[:9]:
        block.accept(m.command_word(m.CMD_REFRESH, handle, 5000))
    block.settle()
    shard = block.shards[2]
    assert shard.held() and len(block.ingress) == 1

    block.accept(m.command_word(m.CMD_REFRESH, flow, 3000))
    block.accept(m.config_word(1, 0))
    block.settle()
    assert len(block.ingress) == 2 and block.enable == 1
    with pytest.raises(RuntimeError):
        block.accept(m.command_word(m.CMD_REFRESH, refreshed[9], 5000))

    for _ in range(5):
        block.tick()
        block.settle()
    assert block.take_records() == []
    block.del_ready = True
    block.settle()
    assert sorted(records_by_handle(block)) == sorted(
        [(1, handle, handle) for handle in deleted] + [(1, parked, parked), (1, parked, 0x20000)])
    assert not block.ingress and block.enable == 0
    assert block.shards[6].nodes[m.twe_hash(flow) & 0x3FF].live
