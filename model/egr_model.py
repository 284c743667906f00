from collections import Counter, deque
from dataclasses import dataclass, field

# wire codes
PREAMBLE = 0x55
SFD = 0xD5
SMD_V = 0x07
SMD_R = 0x19
SMD_S = (0xE6, 0x4C, 0x7F, 0xB3)
SMD_C = (0x61, 0x52, 0x9E, 0x2A)
FRAGMENT_CODE = (0xE6, 0x4C, 0x7F, 0xB3)

# sizes
MIN_GAP = 12
TAIL = 64
WORD = 4
MIN_LENGTH = 60
MAX_LENGTH = 1518
VERIFY_BODY = 60
VERIFY_ATTEMPTS = 3
VERIFY_UNIT = 128

# crc
CRC_POLY = 0xEDB88320
CRC_PRESET = 0xFFFFFFFF
MCRC_MASK = 0x0000FFFF

# verify states
DISABLED, INITIAL, VERIFYING, SUCCEEDED, FAILED = range(5)

# counter numbers
FRAMES_SENT = 0
BYTES_SENT = 8
DESCRIPTORS = 16
EXPRESS_SENT = 17
PREEMPTABLE_SENT = 18
CONTINUATIONS = 19
END_EXPRESS = 20
END_UNDERRUN = 21
END_HOLD = 22
ABORTS = 23
LANE_DISCARDS = 24
LANE_STOPS = 25
READ_MISSES = 26
VERIFY_SENT = 27
RESPOND_SENT = 28
VERIFY_RECEIVED = 29
RESPOND_RECEIVED = 30
VERIFY_FAILURES = 31
COUNTERS = 32

END_COUNTER = {"express": END_EXPRESS, "hold": END_HOLD, "underrun": END_UNDERRUN}

# class of each priority after reset, with background (1) below best effort (0)
RESET_CLASS_MAP = (1, 0, 2, 3, 4, 5, 6, 7)

# one byte time on the wire as (txd, tx_en, tx_er)
IDLE = (0x00, 0, 0)


def _crc_table():
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLY if value & 1 else 0)
        table.append(value)
    return tuple(table)


CRC_TABLE = _crc_table()


def crc_update(register, data):
    for byte in data:
        register = (register >> 8) ^ CRC_TABLE[(register ^ byte) & 0xFF]
    return register


def fcs_value(data):
    return crc_update(CRC_PRESET, data) ^ 0xFFFFFFFF


def mcrc_value(data):
    return fcs_value(data) ^ MCRC_MASK


def check_word(value):
    return list(value.to_bytes(4, "little"))


def minimum_fragment(add_frag_size):
    return 64 * (1 + add_frag_size)


# data availability, as bytes of the frame buffered at byte time t

def whole(delay=0):
    def buffered(time, head):
        return MAX_LENGTH if time >= head + delay else 0
    return buffered


def steps(*points, relative=False):
    points = sorted(points)

    def buffered(time, head):
        local = time - head if relative else time
        count = 0
        for start, bytes_in in points:
            if local >= start:
                count = bytes_in
        return count
    return buffered


def paced(period, chunk=8, start=0, relative=True):
    def buffered(time, head):
        local = (time - head if relative else time) - start
        return 0 if local < 0 else (local // period + 1) * chunk
    return buffered


def frame_data(length, seed=0):
    header = bytes([0x02, 0x00, 0x00, 0x00, 0x00, seed & 0xFF,
                    0x02, 0x00, 0x00, 0x00, 0x01, 0x00, 0x88, 0xB5])
    return header + bytes((seed + index) & 0xFF for index in range(length - len(header)))


@dataclass
class Frame:
    data: bytes
    priority: int = 0
    arrival: int = 0
    buffered: object = None
    name: str = ""

    def __post_init__(self):
        self.data = bytes(self.data)
        if not MIN_LENGTH <= len(self.data) <= MAX_LENGTH:
            raise ValueError(f"frame length {len(self.data)} outside {MIN_LENGTH} to {MAX_LENGTH}")


@dataclass
class PortControl:
    preempt: bool = False
    verify: bool = False
    add_frag_size: int = 0
    verify_time: int = 1


@dataclass
class Sent:
    kind: str
    start: int
    end: int = None
    name: str = ""
    first: int = None
    last: int = None
    ending: str = None
    cause: str = None
    frame_count: int = None
    fragment_count: int = None


class _Job:
    def __init__(self, frame, klass, express, head):
        self.frame = frame
        self.data = frame.data
        self.length = len(frame.data)
        self.klass = klass
        self.express = express
        self.head = head
        self.offset = 0
        self.register = CRC_PRESET
        self.mpacket_start = 0
        self.split = False
        self.frame_count = None
        self.next_fragment = 0

    def buffered(self, time):
        if self.frame.buffered is None:
            return self.length
        return max(0, min(self.length, self.frame.buffered(time, self.head)))

    def waiting(self, time):
        return self.buffered(time) >= min(WORD, self.length)


class _Transfer:
    def __init__(self, record, header, job=None, check=()):
        self.record = record
        self.header = deque(header)
        self.job = job
        self.check = deque(check)
        self.phase = "header"


class Port:
    def __init__(self, control=None, class_map=None, express_map=0, traffic_classes=8):
        self.control = control or PortControl()
        self.traffic_classes = traffic_classes
        self.class_map = list(class_map if class_map is not None else RESET_CLASS_MAP)
        self.express_map = express_map
        self.time = 0
        self.wire = []
        self.counters = [0] * COUNTERS
        # no read requests are modelled, so the miss count is not predicted
        self.counters[READ_MISSES] = None
        self.events = []
        self.packets = []
        self.frame_count = 0
        self.lane_running = True
        self.respond_due = False
        self._arrivals = []
        self._queues = [deque() for _ in range(traffic_classes)]
        self._heads = {True: None, False: None}
        self._holds = []
        self._verify_pulses = Counter()
        self._respond_pulses = Counter()
        self._writes = []
        self._stops = []
        self._restarts = []
        self._transfer = None
        self._next_start = 0
        self._restart_verification()

    # stimulus

    def add_frame(self, frame):
        self._arrivals.append(frame)
        self._arrivals.sort(key=lambda item: item.arrival)
        return frame

    def hold(self, start, end):
        self._holds.append((start, end))

    def verify_pulse(self, time):
        self._verify_pulses[time] += 1

    def respond_pulse(self, time):
        self._respond_pulses[time] += 1

    def write_control(self, time, **fields):
        self._writes.append((time, fields))
        self._writes.sort(key=lambda item: item[0])

    def lane_stop(self, stop, restart=None):
        self._stops.append(stop)
        if restart is not None:
            self._restarts.append(restart)

    # status

    @property
    def min_fragment(self):
        return minimum_fragment(self.control.add_frag_size)

    @property
    def preemption_active(self):
        control = self.control
        return control.preempt and (not control.verify or self.verify_state == SUCCEEDED)

    def class_of(self, priority):
        return min(self.class_map[priority], self.traffic_classes - 1)

    def is_express(self, klass):
        return bool(self.express_map >> klass & 1)

    def holding(self, time):
        return any(start <= time < end for start, end in self._holds)

    def status(self):
        return {
            "verify_state": self.verify_state,
            "preemption_active": self.preemption_active,
            "lane_running": self.lane_running,
            "hold": self.holding(self.time),
        }

    # running

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self

    def run_until_idle(self, limit=1_000_000):
        end = self.time + limit
        while not self._quiet():
            if self.time >= end:
                raise RuntimeError(f"port not idle after {limit} byte times")
            self.step()
        return self

    def _quiet(self):
        pending = (self._arrivals or any(self._queues) or self._heads[True] or self._heads[False]
                   or self._transfer or self.respond_due or self.verify_due
                   or self._wait_end is not None or self._writes)
        later = [time for time in list(self._stops) + self._restarts if time >= self.time]
        later += [time for time in self._verify_pulses if time >= self.time]
        later += [time for time in self._respond_pulses if time >= self.time]
        return not pending and not later and self.time >= self._next_start

    def step(self):
        time = self.time
        self._take_inputs(time)
        byte = IDLE
        if self.lane_running:
            if self._transfer is None and time >= self._next_start:
                self._transfer = self._choose(time)
            if self._transfer is not None:
                byte = self._next_byte(time)
        self.wire.append(byte)
        self.time += 1
        return byte

    def _log(self, time, what, **detail):
        self.events.append((time, what, detail))

    # inputs of one byte time

    def _take_inputs(self, time):
        if time in self._stops:
            self._stop_lane(time)
        if time in self._restarts:
            self._restart_lane(time)

        while self._arrivals and self._arrivals[0].arrival <= time:
            frame = self._arrivals.pop(0)
            self._queues[self.class_of(frame.priority)].append(frame)
            self.counters[DESCRIPTORS] += 1

        for _ in range(self._verify_pulses[time]):
            self.counters[VERIFY_RECEIVED] += 1
            if self.control.preempt:
                self.respond_due = True
        for _ in range(self._respond_pulses[time]):
            self.counters[RESPOND_RECEIVED] += 1
            if self.verify_state == VERIFYING and self._wait_end is not None and time < self._wait_end:
                self._set_verify_state(time, SUCCEEDED)
                self._wait_end = None

        if self._wait_end is not None and time >= self._wait_end:
            self._wait_end = None
            if self._attempts < VERIFY_ATTEMPTS:
                self.verify_due = True
            else:
                self._set_verify_state(time, FAILED)
                self.counters[VERIFY_FAILURES] += 1

        if self._transfer is None and not self._suspended():
            while self._writes and self._writes[0][0] <= time:
                _, fields = self._writes.pop(0)
                for name, value in fields.items():
                    setattr(self.control, name, value)
                if not self.control.preempt:
                    self.respond_due = False
                self._restart_verification(time)

        for express in (True, False):
            if self._heads[express] is None:
                self._heads[express] = self._take_head(time, express)

    def _take_head(self, time, express):
        # A class whose frame is still on the other stream waits for it, so
        # the frames of a class keep their order across an EXPRESS_MAP write.
        other = self._heads[not express]
        for klass in reversed(range(self.traffic_classes)):
            queue = self._queues[klass]
            if other is not None and other.klass == klass:
                continue
            if queue and self.is_express(klass) == express:
                return _Job(queue.popleft(), klass, express, time)
        return None

    def _suspended(self):
        job = self._heads[False]
        return job is not None and job.offset > 0

    # verification

    def _restart_verification(self, time=0):
        self._attempts = 0
        self._wait_end = None
        if self.control.preempt and self.control.verify:
            self.verify_due = True
            self._set_verify_state(time, INITIAL)
        else:
            self.verify_due = False
            self._set_verify_state(time, DISABLED)

    def _set_verify_state(self, time, state):
        if getattr(self, "verify_state", None) != state:
            self._log(time, "verify_state", state=state)
        self.verify_state = state

    # lane

    def _stop_lane(self, time):
        self.lane_running = False
        self.counters[LANE_STOPS] += 1
        self._log(time, "lane_stop")
        transfer = self._transfer
        if transfer is not None:
            transfer.record.end = time - 1
            transfer.record.ending = "cut"
            if transfer.job is not None:
                self._discard(time, transfer.job)
        self._transfer = None
        if self._suspended():
            self._discard(time, self._heads[False])
        self.frame_count = 0
        self.verify_due = False
        self._wait_end = None

    def _discard(self, time, job):
        self.counters[LANE_DISCARDS] += 1
        self._heads[job.express] = None
        self._log(time, "discard", name=job.frame.name, offset=job.offset)

    def _restart_lane(self, time):
        self.lane_running = True
        # the flush leaves a whole minimum gap to send after the restart
        self._next_start = max(self._next_start, time + MIN_GAP)
        self._log(time, "lane_restart")
        self._restart_verification(time)

    # packet choice between packets

    def _choose(self, time):
        if self.respond_due:
            self.respond_due = False
            return self._control_packet(time, "respond", SMD_R)
        if self.verify_due:
            self.verify_due = False
            return self._control_packet(time, "verify", SMD_V)

        express = self._heads[True]
        if express is not None and express.waiting(time):
            return self._first_packet(time, express, split=False)

        job = self._heads[False]
        if job is None:
            return None
        if job.offset > 0:
            return self._continuation(time, job) if self._may_resume(job, time) else None
        if not job.waiting(time):
            return None
        if self.preemption_active and self.holding(time):
            return None
        return self._first_packet(time, job, split=self.preemption_active)

    def _may_resume(self, job, time):
        if self._express_waiting(time) or self.holding(time):
            return False
        rest = job.length - job.offset
        buffered = job.buffered(time) - job.offset
        fragment = self.min_fragment
        return buffered >= rest or (buffered >= fragment and rest >= fragment + TAIL)

    def _express_waiting(self, time):
        job = self._heads[True]
        return job is not None and job.waiting(time)

    def _control_packet(self, time, kind, code):
        record = Sent(kind, time)
        self.packets.append(record)
        self._log(time, "start", kind=kind)
        body = [0x00] * VERIFY_BODY
        return _Transfer(record, [PREAMBLE] * 7 + [code] + body, check=check_word(mcrc_value(body)))

    def _first_packet(self, time, job, split):
        job.split = split
        job.mpacket_start = 0
        if split:
            job.frame_count = self.frame_count
            self.frame_count = (self.frame_count + 1) % 4
            kind, code = "smd_s", SMD_S[job.frame_count]
        else:
            kind, code = "sfd", SFD
        record = Sent(kind, time, name=job.frame.name, first=0, frame_count=job.frame_count)
        self.packets.append(record)
        self._log(time, "start", kind=kind, name=job.frame.name)
        return _Transfer(record, [PREAMBLE] * 7 + [code], job=job)

    def _continuation(self, time, job):
        fragment = job.next_fragment
        job.next_fragment = (fragment + 1) % 4
        job.mpacket_start = job.offset
        record = Sent("smd_c", time, name=job.frame.name, first=job.offset,
                      frame_count=job.frame_count, fragment_count=fragment)
        self.packets.append(record)
        self._log(time, "start", kind="smd_c", name=job.frame.name, offset=job.offset)
        header = [PREAMBLE] * 6 + [SMD_C[job.frame_count], FRAGMENT_CODE[fragment]]
        return _Transfer(record, header, job=job)

    # transmitter, one byte a call

    def _next_byte(self, time):
        transfer = self._transfer
        if transfer.phase == "header":
            byte = transfer.header.popleft()
            if not transfer.header:
                transfer.phase = "data" if transfer.job is not None else "check"
            return (byte, 1, 0)
        if transfer.phase == "data":
            return self._data_byte(time, transfer)
        byte = transfer.check.popleft()
        if not transfer.check:
            self._finish(time, transfer)
        return (byte, 1, 0)

    def _data_byte(self, time, transfer):
        job = transfer.job
        offset = job.offset
        if offset % WORD == 0:
            cause = self._split_cause(job, time)
            if cause is not None:
                self.counters[END_COUNTER[cause]] += 1
                transfer.record.cause = cause
                transfer.record.ending = "mcrc"
                transfer.record.last = offset
                transfer.check = deque(check_word(job.register ^ 0xFFFFFFFF ^ MCRC_MASK))
                transfer.phase = "check"
                self._log(time, "split", name=job.frame.name, offset=offset, cause=cause)
                return self._next_byte(time)
            if job.buffered(time) < min(offset + WORD, job.length):
                self._abort(time, transfer)
                return (0x00, 1, 1)

        byte = job.data[offset]
        job.register = crc_update(job.register, (byte,))
        job.offset += 1
        if job.offset == job.length:
            transfer.record.ending = "fcs"
            transfer.record.last = job.length
            transfer.check = deque(check_word(job.register ^ 0xFFFFFFFF))
            transfer.phase = "check"
        return (byte, 1, 0)

    def _split_cause(self, job, time):
        if not job.split:
            return None
        fragment = self.min_fragment
        length = job.length
        offset = job.offset
        if length < fragment + TAIL:
            return None
        if offset - job.mpacket_start < fragment or length - offset < TAIL:
            return None
        if self._express_waiting(time) or self.verify_due or self.respond_due:
            return "express"
        if self.holding(time):
            return "hold"
        buffered = job.buffered(time)
        last = length - (offset + WORD) < TAIL
        if buffered < offset + WORD or (last and buffered < length):
            return "underrun"
        return None

    def _abort(self, time, transfer):
        job = transfer.job
        self.counters[ABORTS] += 1
        transfer.record.end = time
        transfer.record.ending = "abort"
        transfer.record.last = job.offset
        self._heads[job.express] = None
        self._transfer = None
        self._next_start = time + 1 + MIN_GAP
        self._log(time, "abort", name=job.frame.name, offset=job.offset)

    def _finish(self, time, transfer):
        record = transfer.record
        record.end = time
        self._transfer = None
        self._next_start = time + 1 + MIN_GAP
        if record.kind == "verify":
            self.counters[VERIFY_SENT] += 1
            self._attempts += 1
            self._set_verify_state(time, VERIFYING)
            self._wait_end = time + 1 + VERIFY_UNIT * max(1, self.control.verify_time)
            return
        if record.kind == "respond":
            self.counters[RESPOND_SENT] += 1
            return

        job = transfer.job
        if record.kind == "smd_c":
            self.counters[CONTINUATIONS] += 1
        if record.ending == "fcs":
            self.counters[FRAMES_SENT + job.klass] += 1
            self.counters[BYTES_SENT + job.klass] += job.length
            self.counters[EXPRESS_SENT if job.express else PREEMPTABLE_SENT] += 1
            self._heads[job.express] = None
            self._log(time, "done", name=job.frame.name)


# receiver

@dataclass
class WirePacket:
    start: int
    end: int
    data: list
    error_at: list


@dataclass
class Received:
    kind: str
    data: bytes
    start: int
    end: int
    frame_count: int = None
    mpackets: list = field(default_factory=list)


@dataclass
class ReceiveError:
    time: int
    code: str
    detail: str = ""


def packets_on(wire):
    packets = []
    current = None
    for time, (_, enable, _) in enumerate(wire):
        if enable and current is None:
            current = WirePacket(time, time, [], [])
        if enable:
            txd, _, error = wire[time]
            current.end = time
            current.data.append(txd)
            if error:
                current.error_at.append(time)
        elif current is not None:
            packets.append(current)
            current = None
    if current is not None:
        packets.append(current)
    return packets


class _Assembly:
    def __init__(self, start, frame_count):
        self.start = start
        self.frame_count = frame_count
        self.data = []
        self.register = CRC_PRESET
        self.next_fragment = 0
        self.mpackets = []


class Receiver:
    def __init__(self, min_fragment=None, check_sequence=False):
        self.min_fragment = min_fragment
        self.check_sequence = check_sequence
        self.frames = []
        self.controls = []
        self.errors = []
        self._assembly = None
        self._expected_count = 0

    def receive(self, wire):
        previous_end = None
        for time, (txd, enable, error) in enumerate(wire):
            if not enable and (txd or error):
                self._error(time, "dirty_idle", f"txd {txd:#04x} er {error}")
        for packet in packets_on(wire):
            if previous_end is not None and packet.start - previous_end - 1 < MIN_GAP:
                self._error(packet.start, "short_gap", f"{packet.start - previous_end - 1} idle bytes")
            previous_end = packet.end
            self._packet(packet)
        if self._assembly is not None:
            self._error(len(wire), "unfinished", f"frame from {self._assembly.start} still open")
        return self

    def _error(self, time, code, detail=""):
        self.errors.append(ReceiveError(time, code, detail))

    def error_codes(self):
        return [error.code for error in self.errors]

    def _packet(self, packet):
        data = packet.data
        if packet.error_at:
            self._error(packet.error_at[0], "abort", f"packet from {packet.start}")
            if len(data) > 7 and (data[6] in SMD_C or data[7] in SMD_S):
                self._assembly = None
            return
        if len(data) < 12:
            self._error(packet.start, "truncated", f"{len(data)} bytes")
            return

        check = data[-4:]
        if data[:7] == [PREAMBLE] * 7:
            code = data[7]
            body = data[8:-4]
            if code == SFD:
                self._sfd_frame(packet, body, check)
            elif code in (SMD_V, SMD_R):
                self._control(packet, "verify" if code == SMD_V else "respond", body, check)
            elif code in SMD_S:
                self._first_mpacket(packet, SMD_S.index(code), body, check)
            else:
                self._error(packet.start, "bad_delimiter", f"{code:#04x}")
        elif data[:6] == [PREAMBLE] * 6 and data[6] in SMD_C:
            self._continuation(packet, SMD_C.index(data[6]), data[7], data[8:-4], check)
        else:
            self._error(packet.start, "bad_preamble", " ".join(f"{byte:02x}" for byte in data[:8]))

    def _sfd_frame(self, packet, body, check):
        if check != check_word(fcs_value(body)):
            self._error(packet.start, "bad_crc", "frame")
            return
        self._length_ok(packet.start, body)
        self.frames.append(Received("sfd", bytes(body), packet.start, packet.end,
                                    mpackets=[(packet.start, 0, len(body))]))

    def _control(self, packet, kind, body, check):
        if body != [0x00] * VERIFY_BODY:
            self._error(packet.start, "bad_verify", f"{kind} body of {len(body)} bytes")
            return
        if check != check_word(mcrc_value(body)):
            self._error(packet.start, "bad_crc", kind)
            return
        self.controls.append((packet.start, kind))

    def _first_mpacket(self, packet, frame_count, body, check):
        if self._assembly is not None:
            self._error(packet.start, "lost_frame", f"frame from {self._assembly.start} never ended")
        if self.check_sequence and frame_count != self._expected_count:
            self._error(packet.start, "frame_count", f"SMD-S {frame_count}, expected {self._expected_count}")
        self._expected_count = (frame_count + 1) % 4
        self._assembly = _Assembly(packet.start, frame_count)
        self._mpacket_body(packet, body, check)

    def _continuation(self, packet, frame_count, fragment_code, body, check):
        assembly = self._assembly
        if assembly is None:
            self._error(packet.start, "no_frame", "continuation without a frame")
            return
        if fragment_code not in FRAGMENT_CODE:
            self._error(packet.start, "bad_code", f"fragment count {fragment_code:#04x}")
            self._assembly = None
            return
        if frame_count != assembly.frame_count:
            self._error(packet.start, "frame_count", f"SMD-C {frame_count}, frame {assembly.frame_count}")
            self._assembly = None
            return
        fragment = FRAGMENT_CODE.index(fragment_code)
        if fragment != assembly.next_fragment:
            self._error(packet.start, "fragment_count", f"{fragment}, expected {assembly.next_fragment}")
            self._assembly = None
            return
        assembly.next_fragment = (fragment + 1) % 4
        self._mpacket_body(packet, body, check)

    def _mpacket_body(self, packet, body, check):
        assembly = self._assembly
        offset = len(assembly.data)
        assembly.register = crc_update(assembly.register, body)
        assembly.data.extend(body)
        assembly.mpackets.append((packet.start, offset, len(body)))
        value = assembly.register ^ 0xFFFFFFFF
        if check == check_word(value):
            self._assembly = None
            self._split_rules(packet.start, assembly, final=True)
            self._length_ok(packet.start, assembly.data)
            self.frames.append(Received("smd", bytes(assembly.data), assembly.start, packet.end,
                                        assembly.frame_count, assembly.mpackets))
        elif check == check_word(value ^ MCRC_MASK):
            self._split_rules(packet.start, assembly, final=False)
        else:
            self._error(packet.start, "bad_crc", "mpacket")
            self._assembly = None

    def _split_rules(self, time, assembly, final):
        _, offset, length = assembly.mpackets[-1]
        if not final and (offset + length) % WORD:
            self._error(time, "bad_split", f"split at offset {offset + length}")
        if self.min_fragment is not None and not final and length < self.min_fragment:
            self._error(time, "short_fragment", f"{length} bytes")
        if final and len(assembly.mpackets) > 1 and length < TAIL:
            self._error(time, "short_tail", f"{length} bytes")

    def _length_ok(self, time, body):
        if not MIN_LENGTH <= len(body) <= MAX_LENGTH:
            self._error(time, "bad_length", f"{len(body)} bytes")
