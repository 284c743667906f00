from egr_model import (IDLE, INITIAL, LANE_DISCARDS, LANE_STOPS, VERIFY_SENT, VERIFYING, Frame, Port,
                       PortControl, frame_data)
from wire_checks import kinds, receive

EXPRESS = 0x80
GAP = 12


def test_stop_discards_frame_on_wire_and_suspended_frame():
    port = Port(PortControl(preempt=True), express_map=EXPRESS)
    port.add_frame(Frame(frame_data(1500, 1), name="long"))
    port.add_frame(Frame(frame_data(300, 2), priority=7, arrival=100, name="express"))
    port.add_frame(Frame(frame_data(200, 3), arrival=200, name="after"))
    port.lane_stop(200, restart=1000)
    port.run_until_idle()
    assert kinds(port) == [("smd_s", "long"), ("sfd", "express"), ("smd_s", "after")]
    assert port.packets[1].ending == "cut"
    assert port.wire[200:1000] == [IDLE] * 800
    assert port.packets[2].start == 1000 + GAP and port.packets[2].frame_count == 0
    assert port.counters[LANE_DISCARDS] == 2 and port.counters[LANE_STOPS] == 1
    receiver = receive(port)
    assert receiver.error_codes() == ["bad_crc", "lost_frame"]
    assert [frame.data for frame in receiver.frames] == [frame_data(200, 3)]


def test_stop_between_packets_discards_nothing():
    port = Port(PortControl(preempt=True))
    port.add_frame(Frame(frame_data(60, 1), name="first"))
    port.add_frame(Frame(frame_data(60, 2), arrival=90, name="second"))
    port.lane_stop(75, restart=300)
    port.run_until_idle()
    assert [record.start for record in port.packets] == [0, 300 + GAP]
    assert port.counters[LANE_DISCARDS] == 0
    assert receive(port).errors == []


def test_restart_starts_verification_again():
    port = Port(PortControl(preempt=True, verify=True))
    port.lane_stop(30, restart=500)
    port.run_until_idle()
    verifies = [record for record in port.packets if record.kind == "verify"]
    assert [record.start for record in verifies][:2] == [0, 500 + GAP]
    assert verifies[0].ending == "cut"
    events = [(time, detail.get("state")) for time, what, detail in port.events if what == "verify_state"]
    # the cut verify leaves the state at INITIAL, so the restart logs no change
    assert events[:2] == [(0, INITIAL), (583, VERIFYING)]
    assert port.counters[VERIFY_SENT] == 3


def test_restart_keeps_minimum_gap():
    port = Port(PortControl())
    port.add_frame(Frame(frame_data(60, 1), name="first"))
    port.add_frame(Frame(frame_data(60, 2), name="second"))
    port.lane_stop(72, restart=76)
    port.run_until_idle()
    assert port.packets[1].start == 76 + GAP


def test_restart_sends_whole_gap_after_cut_packet():
    # the stop cuts the first frame 4 byte times before its end
    port = Port(PortControl())
    port.add_frame(Frame(frame_data(200, 1), name="cut"))
    port.add_frame(Frame(frame_data(60, 2), name="next"))
    port.lane_stop(208, restart=210)
    port.run_until_idle()
    cut, following = port.packets
    assert (cut.end, cut.ending) == (207, "cut")
    assert following.start == 210 + GAP
    assert receive(port).error_codes() == ["bad_crc"]
