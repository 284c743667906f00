from egr_model import (DISABLED, END_EXPRESS, FAILED, INITIAL, RESPOND_RECEIVED, RESPOND_SENT, SMD_V,
                       SUCCEEDED, VERIFY_FAILURES, VERIFY_RECEIVED, VERIFY_SENT, VERIFYING, Frame, Port,
                       PortControl, frame_data)
from wire_checks import kinds, receive

EXPRESS = 0x80


def verify_port(verify_time=1, **fields):
    return Port(PortControl(preempt=True, verify=True, verify_time=verify_time, **fields), express_map=EXPRESS)


def states(port):
    return [(time, detail["state"]) for time, what, detail in port.events if what == "verify_state"]


def test_verify_fails_after_three_attempts():
    port = verify_port()
    port.run_until_idle()
    verifies = [record for record in port.packets if record.kind == "verify"]
    assert [record.start for record in verifies] == [0, 200, 400]
    assert all(port.wire[record.start + 7][0] == SMD_V for record in verifies)
    assert states(port) == [(0, INITIAL), (71, VERIFYING), (600, FAILED)]
    assert port.counters[VERIFY_SENT] == 3 and port.counters[VERIFY_FAILURES] == 1
    assert not port.preemption_active
    receiver = receive(port)
    assert receiver.errors == [] and [kind for _, kind in receiver.controls] == ["verify"] * 3


def test_failed_port_sends_frames_whole():
    port = verify_port()
    port.run(700)
    port.add_frame(Frame(frame_data(1000, 1), arrival=700, name="long"))
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=800, name="express"))
    port.run_until_idle()
    assert kinds(port)[-2:] == [("sfd", "long"), ("sfd", "express")]
    assert port.counters[END_EXPRESS] == 0


def test_respond_in_second_wait_succeeds():
    port = verify_port()
    port.respond_pulse(350)
    port.add_frame(Frame(frame_data(1000, 1), arrival=360, name="long"))
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=500, name="express"))
    port.run_until_idle()
    assert states(port) == [(0, INITIAL), (71, VERIFYING), (350, SUCCEEDED)]
    assert port.counters[VERIFY_SENT] == 2 and port.counters[VERIFY_FAILURES] == 0
    assert kinds(port)[2:] == [("smd_s", "long"), ("sfd", "express"), ("smd_c", "long")]


def test_respond_outside_wait_is_ignored():
    port = verify_port()
    for time in (5, 71, 200, 271):
        port.respond_pulse(time)
    port.run_until_idle()
    assert port.verify_state == FAILED
    assert port.counters[RESPOND_RECEIVED] == 4
    late = verify_port()
    late.respond_pulse(199)
    late.run_until_idle()
    assert late.verify_state == SUCCEEDED
    assert [record.kind for record in late.packets] == ["verify"]


def test_verify_time_zero_counts_as_one():
    port = verify_port(verify_time=0)
    port.run_until_idle()
    assert [record.start for record in port.packets] == [0, 200, 400]


def test_verify_time_scales_wait():
    port = verify_port(verify_time=3)
    port.run_until_idle()
    assert [record.start for record in port.packets] == [0, 72 + 384, 2 * (72 + 384)]


def test_control_write_restarts_verification():
    port = verify_port()
    port.write_control(1000, verify_time=2)
    port.respond_pulse(1100)
    port.run_until_idle()
    assert states(port)[-3:] == [(1000, INITIAL), (1071, VERIFYING), (1100, SUCCEEDED)]
    assert port.counters[VERIFY_SENT] == 4


def test_verify_pulse_sends_one_respond():
    port = Port(PortControl(preempt=True))
    port.add_frame(Frame(frame_data(200, 1), name="frame"))
    port.verify_pulse(10)
    port.verify_pulse(20)
    port.run_until_idle()
    assert kinds(port) == [("smd_s", "frame"), ("respond", ""), ("smd_c", "frame")]
    assert port.counters[VERIFY_RECEIVED] == 2 and port.counters[RESPOND_SENT] == 1
    assert receive(port).errors == []


def test_verify_pulse_during_respond_sends_another():
    port = Port(PortControl(preempt=True))
    port.verify_pulse(0)
    port.verify_pulse(30)
    port.run_until_idle()
    assert [record.start for record in port.packets] == [0, 84]


def test_no_respond_without_preempt():
    port = Port(PortControl(preempt=False, verify=True))
    port.verify_pulse(10)
    port.run_until_idle()
    assert port.packets == [] and port.counters[VERIFY_RECEIVED] == 1
    assert port.verify_state == DISABLED
