import pytest

from egr_model import (END_EXPRESS, END_HOLD, EXPRESS_SENT, FRAGMENT_CODE, PREEMPTABLE_SENT, SMD_C,
                       CONTINUATIONS, Frame, Port, PortControl, frame_data, minimum_fragment, steps)
from wire_checks import gaps, kinds, receive

GAP = 12
EXPRESS = 0x80


def preempt_port(length=1500, add_frag_size=0, preempt=True):
    port = Port(PortControl(preempt=preempt, add_frag_size=add_frag_size), express_map=EXPRESS)
    port.add_frame(Frame(frame_data(length, 1), priority=0, name="long"))
    return port


def first_split(length, fragment, arrival):
    # data byte o of a frame that starts at 0 is sent at 8 + o
    for offset in range(0, length, 4):
        if offset >= fragment and length - offset >= 64 and 8 + offset >= arrival:
            return offset
    return None


@pytest.mark.parametrize("arrival", [1, 50, 72, 73, 75, 76, 77, 300, 301, 302, 303, 1000, 1441, 1444, 1445, 1500])
def test_express_ends_mpacket_at_first_split_point(arrival):
    port = preempt_port()
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=arrival, name="express"))
    port.run_until_idle()
    split = first_split(1500, 64, arrival)
    receiver = receive(port)
    assert receiver.errors == []
    assert sorted(frame.data for frame in receiver.frames) == sorted([frame_data(1500, 1), frame_data(60, 2)])
    assert all(gap == GAP for gap in gaps(port.wire))

    if split is None:
        assert kinds(port) == [("smd_s", "long"), ("sfd", "express")]
        assert port.counters[END_EXPRESS] == 0
        return
    first, express, rest = port.packets
    assert (first.kind, first.last, first.ending, first.cause) == ("smd_s", split, "mcrc", "express")
    assert first.end == 8 + split + 3
    assert (express.kind, express.start) == ("sfd", first.end + 1 + GAP)
    assert (rest.kind, rest.first, rest.start, rest.fragment_count) == ("smd_c", split, express.end + 13, 0)
    assert [port.counters[index] for index in (END_EXPRESS, EXPRESS_SENT, PREEMPTABLE_SENT, CONTINUATIONS)] == [1, 1, 1, 1]


@pytest.mark.parametrize("add_frag_size", range(4))
def test_minimum_fragment_sets_first_split_point(add_frag_size):
    fragment = minimum_fragment(add_frag_size)
    port = preempt_port(add_frag_size=add_frag_size)
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=1, name="express"))
    port.run_until_idle()
    assert fragment == 64 * (1 + add_frag_size)
    assert port.packets[0].last == fragment
    assert receive(port).errors == []


@pytest.mark.parametrize("length, splittable", [(127, False), (128, True), (255, False), (256, True)])
def test_splittable_length(length, splittable):
    add_frag_size = 0 if length < 200 else 2
    port = preempt_port(length, add_frag_size)
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=1, name="express"))
    port.run_until_idle()
    if splittable:
        assert kinds(port) == [("smd_s", "long"), ("sfd", "express"), ("smd_c", "long")]
        assert port.packets[0].last == minimum_fragment(add_frag_size)
    else:
        assert kinds(port) == [("smd_s", "long"), ("sfd", "express")]
    assert receive(port).errors == []


def test_fragment_count_wraps():
    port = preempt_port(1518)
    arrivals = [10, 300, 600, 900, 1200]
    for index, arrival in enumerate(arrivals):
        port.add_frame(Frame(frame_data(60, 10 + index), priority=7, arrival=arrival, name=f"e{index}"))
    port.run_until_idle()
    continuations = [record for record in port.packets if record.kind == "smd_c"]
    assert [record.fragment_count for record in continuations] == [0, 1, 2, 3, 0]
    codes = [port.wire[record.start + 7][0] for record in continuations]
    assert codes == [FRAGMENT_CODE[count] for count in (0, 1, 2, 3, 0)]
    assert all(port.wire[record.start + 6][0] == SMD_C[0] for record in continuations)
    receiver = receive(port)
    assert receiver.errors == []
    assert len(receiver.frames) == 6


def test_frame_count_advances_with_each_smd_s():
    port = Port(PortControl(preempt=True), express_map=EXPRESS)
    for index in range(6):
        port.add_frame(Frame(frame_data(60, index), priority=0, name=f"p{index}"))
        port.add_frame(Frame(frame_data(60, 20 + index), priority=7, name=f"e{index}"))
    port.run_until_idle()
    counts = [record.frame_count for record in port.packets if record.kind == "smd_s"]
    assert counts == [0, 1, 2, 3, 0, 1]
    assert receive(port, check_sequence=True).errors == []


def test_without_preemption_express_waits():
    port = preempt_port(preempt=False)
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=100, name="express"))
    port.run_until_idle()
    assert kinds(port) == [("sfd", "long"), ("sfd", "express")]
    assert port.packets[1].start == port.packets[0].end + 13


def test_express_first_between_packets():
    port = Port(PortControl(preempt=True), express_map=EXPRESS)
    port.add_frame(Frame(frame_data(60, 1), priority=0, name="preemptable"))
    port.add_frame(Frame(frame_data(60, 2), priority=7, name="express"))
    port.run_until_idle()
    assert kinds(port) == [("sfd", "express"), ("smd_s", "preemptable")]


def test_hold_ends_mpacket_and_blocks_resume():
    port = preempt_port()
    port.add_frame(Frame(frame_data(60, 5), priority=0, name="next"))
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=400, name="express"))
    port.hold(200, 900)
    port.run_until_idle()
    assert kinds(port) == [("smd_s", "long"), ("sfd", "express"), ("smd_c", "long"), ("smd_s", "next")]
    first, express, rest, _ = port.packets
    assert (first.last, first.cause) == (192, "hold")
    assert express.start == 400
    assert rest.start == 900
    assert port.counters[END_HOLD] == 1 and port.counters[END_EXPRESS] == 0
    assert receive(port).errors == []


def test_hold_keeps_new_preemptable_frame_back():
    port = Port(PortControl(preempt=True), express_map=EXPRESS)
    port.add_frame(Frame(frame_data(60, 1), priority=0, name="held"))
    port.hold(0, 50)
    port.run_until_idle()
    assert port.packets[0].start == 50


def test_respond_ends_mpacket():
    port = preempt_port()
    port.verify_pulse(100)
    port.run_until_idle()
    assert kinds(port) == [("smd_s", "long"), ("respond", ""), ("smd_c", "long")]
    assert (port.packets[0].last, port.packets[0].cause) == (92, "express")
    assert port.counters[END_EXPRESS] == 1
    receiver = receive(port)
    assert receiver.errors == [] and receiver.controls == [(port.packets[1].start, "respond")]


def test_express_waits_for_its_first_word():
    # the descriptor is in at 100 but the first word only at 300
    port = preempt_port()
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=100, buffered=steps((300, 60)), name="express"))
    port.run_until_idle()
    assert port.packets[0].last == first_split(1500, 64, 300) == 292
    assert port.packets[1].start == 8 + 292 + 4 + GAP


def test_continuation_carries_minimum_fragment_before_next_split():
    port = preempt_port()
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=1, name="e0"))
    port.add_frame(Frame(frame_data(60, 3), priority=7, arrival=190, name="e1"))
    port.run_until_idle()
    assert kinds(port) == [("smd_s", "long"), ("sfd", "e0"), ("smd_c", "long"), ("sfd", "e1"), ("smd_c", "long")]
    first, _, second, _, third = port.packets
    assert (first.last, second.first, second.last, third.first) == (64, 64, 128, 128)
    assert receive(port).errors == []


def test_class_keeps_order_across_express_map_write():
    # the first frame is still on the wire when its class becomes express
    port = Port(PortControl(preempt=True), express_map=EXPRESS)
    port.add_frame(Frame(frame_data(1000, 1), name="first"))
    port.add_frame(Frame(frame_data(60, 2), arrival=10, name="second"))
    port.run(100)
    port.express_map = EXPRESS | 0x02
    port.run_until_idle()
    assert kinds(port)[-1] == ("sfd", "second")
    receiver = receive(port)
    assert receiver.errors == []
    assert [frame.data for frame in receiver.frames] == [frame_data(1000, 1), frame_data(60, 2)]
