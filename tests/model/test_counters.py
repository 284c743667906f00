from egr_model import READ_MISSES, Frame, Port, PortControl, frame_data, steps
from wire_checks import receive


def test_counter_table():
    port = Port(PortControl(preempt=True), express_map=0x80)
    port.add_frame(Frame(frame_data(1000, 1), priority=0, name="long"))
    port.add_frame(Frame(frame_data(60, 2), priority=7, arrival=100, name="express"))
    port.add_frame(Frame(frame_data(1000, 3), priority=3, arrival=100,
                         buffered=steps((0, 500), (3000, 1000)), name="slow"))
    port.add_frame(Frame(frame_data(100, 4), priority=7, arrival=2000, buffered=steps((0, 40)), name="dry"))
    port.hold(400, 450)
    port.verify_pulse(1500)
    port.respond_pulse(1600)
    port.lane_stop(5000, 5100)
    port.run_until_idle()

    assert [(record.kind, record.name, record.cause or record.ending) for record in port.packets] == [
        ("smd_s", "long", "express"), ("sfd", "express", "fcs"), ("smd_c", "long", "hold"),
        ("smd_c", "long", "fcs"), ("smd_s", "slow", "express"), ("respond", "", None),
        ("smd_c", "slow", "underrun"), ("sfd", "dry", "abort"), ("smd_c", "slow", "fcs")]
    expected = {
        1: 1, 3: 1, 7: 1, 9: 1000, 11: 1000, 15: 60,
        16: 4, 17: 1, 18: 2, 19: 4, 20: 2, 21: 1, 22: 1, 23: 1, 25: 1, 28: 1, 29: 1, 30: 1,
    }
    assert port.counters == [None if index == READ_MISSES else expected.get(index, 0) for index in range(32)]
    assert receive(port).error_codes() == ["abort"]


def test_reset_class_map_sends_best_effort_first():
    port = Port(PortControl())
    port.add_frame(Frame(frame_data(60, 1), priority=1, name="background"))
    port.add_frame(Frame(frame_data(60, 2), priority=0, name="best effort"))
    port.run_until_idle()
    assert [record.name for record in port.packets] == ["best effort", "background"]
    assert port.counters[0] == 1 and port.counters[1] == 1


def test_hold_ignored_without_preemption():
    port = Port(PortControl(preempt=False))
    port.add_frame(Frame(frame_data(1000, 1), name="frame"))
    port.hold(0, 2000)
    port.run_until_idle()
    assert [(record.kind, record.start, record.ending) for record in port.packets] == [("sfd", 0, "fcs")]
    assert port.counters[22] == 0


def test_stuck_port_is_reported():
    port = Port(PortControl())
    port.add_frame(Frame(frame_data(60, 1), buffered=steps((0, 0)), name="never"))
    try:
        port.run_until_idle(limit=500)
    except RuntimeError as error:
        assert "not idle" in str(error)
    else:
        raise AssertionError("a frame that never arrives must not end the run quietly")
