"""Reference model of Morlaix-TPR as seen at its ports and registers."""

PORTS = 4
BLOCK_BYTES = 256
UNIT_BYTES = 16
MESSAGE_BYTES_MAX = 4096
POOL_BLOCKS = 128
CREDITS_PER_PORT = 4
CONTEXTS_MIN = 32
DID_ENTRIES = 32
PORT_CFG_RESET = 0x771A1C81

# Event codes and port counter indices
HEADER = 1
OFFSET = 2
OVERLAP = 3
LENGTH = 4
RXERROR = 5
TIMEOUT = 6
NOCONTEXT = 7
POOL = 8
OVERFLOW = 9
COUNT_COMPLETED = 0
COUNT_FLUSHED = 10
COUNT_NOT_OWNED = 11
COUNT_IGNORED = 12
COUNT_RESTARTS = 13
PORT_COUNTERS = 14

# E2E status codes
E2E_OK = 0
E2E_REPEATED = 1
E2E_WRONGSEQUENCE = 2
E2E_ERROR = 3
E2E_NODATAID = 4

# Slack on the timeout scanner: one full scan of 64 contexts plus a frame.
TIMEOUT_SLACK_CYCLES = 512

# Counter 12 counts one EVENT 12 for each ignored frame. The port holds up to
# IGNORED_WAITING_MAX ignored frames whose EVENT is not yet written and does
# not count one that finds that many waiting; frames of at least 60 bytes
# never leave more than one waiting. The model counts every ignored frame, so
# it refuses a stream whose last IGNORED_WAITING_MAX ignored frames started
# fewer than IGNORED_SPACING_CYCLES apart on average, where the port's count
# could fill.
IGNORED_WAITING_MAX = 31
IGNORED_SPACING_CYCLES = 15


class Ambiguous(Exception):
    """The interface leaves the outcome of this input open, so a test must avoid it."""


def crc32p4(data, crc=0xFFFFFFFF):
    reflected_polynomial = 0xC8DF352F
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (reflected_polynomial if crc & 1 else 0)
    return crc


def e2e_crc(message):
    return crc32p4(bytes(message[0:8]) + bytes(message[12:])) ^ 0xFFFFFFFF


def be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def be32(data, offset):
    return (be16(data, offset) << 16) | be16(data, offset + 2)


class PortSettings:
    def __init__(self, value=PORT_CFG_RESET):
        self.value = value
        self.enable = value & 1
        self.timeout = (value >> 1) & 0xFF
        self.tick_shift = (value >> 9) & 0xF
        self.udp_port = (value >> 16) & 0xFFFF

    def tick_cycles(self):
        return 1 << (self.tick_shift + 6)


class Segment:
    """A frame taken apart as the partition's header walker sees it."""

    def __init__(self, frame, udp_port):
        self.kind = "ignored"
        self.code = 0
        position = 14
        if len(frame) < 14:
            return
        ethertype = be16(frame, 12)
        if ethertype == 0x8100:
            if len(frame) < 18:
                return
            ethertype = be16(frame, 16)
            position = 18
        if ethertype != 0x0800:
            return
        ip = position
        udp = ip + 20
        someip = udp + 8
        tp = someip + 16
        # Classification needs every byte up to the SOME/IP message type.
        if len(frame) < someip + 15:
            return
        if frame[ip] != 0x45:
            return
        if be16(frame, ip + 6) & 0x3FFF:
            return
        if frame[ip + 9] != 17:
            return
        if be16(frame, udp + 2) != udp_port:
            return
        if not frame[someip + 14] & 0x20:
            return
        self.kind = "segment"
        if len(frame) < tp + 4 or frame[someip + 12] != 1 or be32(frame, someip + 4) < 12:
            self.code = HEADER
            return
        self.key = (be32(frame, ip + 12), be16(frame, udp), be32(frame, someip), be32(frame, someip + 8))
        word = be32(frame, tp)
        self.offset = (word >> 4) * UNIT_BYTES
        self.more = word & 1
        self.header_length = be32(frame, someip + 4) - 12
        self.payload = bytes(frame[tp + 4:])


class Session:
    def __init__(self, start_cycle):
        self.units = set()
        self.blocks = set()
        self.data = bytearray(MESSAGE_BYTES_MAX)
        self.length = None
        self.last_start = start_cycle
        self.last_end = start_cycle


class Message:
    def __init__(self, port, data, cycle, tag=0):
        self.port = port
        self.data = bytes(data)
        self.cycle = cycle
        self.tag = tag
        self.status = None
        self.optional = False


class PortModel:
    """One partition with its share of the core: sessions, drops, flush and counters."""

    def __init__(self, port, contexts=None, pool_blocks=None):
        self.port = port
        self.contexts = contexts
        self.pool_blocks = pool_blocks
        self.settings = PortSettings()
        self.sessions = {}
        self.counters = [0] * PORT_COUNTERS
        self.messages = []
        self.ignored_starts = []

    def reset(self):
        self.settings = PortSettings()
        self.sessions = {}
        self.counters = [0] * PORT_COUNTERS
        self.ignored_starts = []

    def configure(self, value):
        self.settings = PortSettings(value)

    def blocks_in_use(self):
        return sum(len(session.blocks) for session in self.sessions.values())

    @staticmethod
    def blocks_of(offset, length):
        """Block indices of a byte range."""
        if length <= 0:
            return set()
        first = offset // BLOCK_BYTES
        last = (offset + length - 1) // BLOCK_BYTES
        return set(range(first, last + 1))

    def expire(self, cycle, strict=False):
        """Drops sessions certainly past their timeout; strict also refuses any near it."""
        timeout = self.settings.timeout
        if timeout == 0:
            return
        tick = self.settings.tick_cycles()
        for key in list(self.sessions):
            session = self.sessions[key]
            if cycle - session.last_end >= (timeout + 1) * tick + TIMEOUT_SLACK_CYCLES:
                self.drop(TIMEOUT, key)
            elif strict and cycle - session.last_start >= (timeout - 1) * tick:
                raise Ambiguous(f"port {self.port}: session {key} near its timeout at cycle {cycle}")

    def near_timeout(self, session, cycle):
        timeout = self.settings.timeout
        return timeout != 0 and cycle - session.last_start >= (timeout - 1) * self.settings.tick_cycles()

    def ignore(self, start_cycle):
        """One ignored frame, counted exactly while the port's count of waiting EVENTs cannot fill."""
        self.ignored_starts = (self.ignored_starts + [start_cycle])[-IGNORED_WAITING_MAX:]
        if (len(self.ignored_starts) == IGNORED_WAITING_MAX
                and start_cycle - self.ignored_starts[0] < (IGNORED_WAITING_MAX - 1) * IGNORED_SPACING_CYCLES):
            raise Ambiguous(f"port {self.port}: {IGNORED_WAITING_MAX} ignored frames within "
                            f"{start_cycle - self.ignored_starts[0]} cycles could fill the port's count")
        self.counters[COUNT_IGNORED] += 1

    def drop(self, code, key=None):
        self.counters[code] += 1
        if key is not None and code >= TIMEOUT:
            del self.sessions[key]

    @staticmethod
    def walker_offset(segment):
        """The offset checks that need no session."""
        length = segment.header_length
        end = segment.offset + length
        return bool(segment.more and length % UNIT_BYTES) or end > MESSAGE_BYTES_MAX or (not segment.more and end == 0)

    def frame(self, frame, start_cycle, end_cycle, error=False, tag=0, late=False):
        """Take one whole frame; returns the finished message or None.

        late marks a segment that is still undecided when the port takes
        bytes 24 to 27 of the next frame, which the caller knows from the
        stream.
        """
        self.expire(start_cycle)
        if not self.settings.enable:
            self.ignore(start_cycle)
            return None
        segment = Segment(frame, self.settings.udp_port)
        if segment.kind == "ignored":
            self.ignore(start_cycle)
            return None
        if segment.code:
            self.drop(segment.code)
            return None

        key = segment.key
        session = self.sessions.get(key)
        if session is not None and self.near_timeout(session, start_cycle):
            raise Ambiguous(f"port {self.port}: segment for session {key} near its timeout")
        length = segment.header_length

        # A late segment keeps the walker's OFFSET, and any other is dropped
        # with OVERFLOW, which releases the session it belongs to.
        if late:
            if self.walker_offset(segment):
                self.drop(OFFSET)
            else:
                self.drop(OVERFLOW, key if session is not None else None)
            return None
        if session is None:
            limit = self.contexts or CONTEXTS_MIN
            if len(self.sessions) >= limit:
                if self.contexts is None:
                    raise Ambiguous(f"port {self.port}: more than {CONTEXTS_MIN} open sessions")
                self.drop(NOCONTEXT)
                return None

        if self.walker_offset(segment):
            if session is None:
                raise Ambiguous(f"port {self.port}: first segment of a session dropped with OFFSET")
            self.drop(OFFSET)
            return None

        first_unit = segment.offset // UNIT_BYTES
        units = set(range(first_unit, first_unit + (length + UNIT_BYTES - 1) // UNIT_BYTES))
        if not units:
            # An empty segment with More Segments set passes every check and
            # changes nothing but the session's timeout stamp.
            if session is None or not segment.more or len(segment.payload) or error:
                raise Ambiguous(f"port {self.port}: segment without payload")
            session.last_start = start_cycle
            session.last_end = end_cycle
            return None
        if session is not None:
            # The end checks come from the context word at the decision, ahead of
            # the bitmap check, so a segment that fails both counts OFFSET.
            if not segment.more and session.length is not None:
                self.drop(OVERLAP)
                return None
            if session.length is not None and max(units) * UNIT_BYTES >= session.length:
                self.drop(OFFSET)
                return None
            if session.length is not None and segment.offset + length > session.length:
                raise Ambiguous(f"port {self.port}: segment ends inside the last unit but past the end")
            if not segment.more and session.units and max(session.units) >= max(units) + 1:
                self.drop(OFFSET)
                return None
            if units & session.units:
                self.drop(OVERLAP)
                return None

        errored = len(segment.payload) != length or error
        if errored and session is None:
            raise Ambiguous(f"port {self.port}: first segment of a session dropped at its end")

        # Blocks are taken while the payload enters, before the end of the frame
        # is known, so an errored frame takes blocks for the payload it carried,
        # but never past the end that its Length field gives.
        carried = min(len(segment.payload), length)
        blocks = self.blocks_of(segment.offset, carried)
        if session is not None:
            blocks -= session.blocks
        if self.pool_blocks is not None and self.blocks_in_use() + len(blocks) > self.pool_blocks:
            if session is not None:
                self.drop(POOL, key)
            else:
                self.drop(POOL)
            return None

        # An errored frame sets no unit, but its blocks stay in the session's
        # pointer rows until its DESC or RELEASE, and a later segment reuses them.
        if errored:
            session.blocks |= blocks
            self.drop(RXERROR if error else LENGTH)
            return None

        if session is None:
            session = Session(start_cycle)
            self.sessions[key] = session
        session.units |= units
        session.blocks |= blocks
        session.data[segment.offset:segment.offset + length] = segment.payload
        session.last_start = start_cycle
        session.last_end = end_cycle
        if not segment.more:
            session.length = segment.offset + length
        if session.length is None:
            return None
        if session.units != set(range((session.length + UNIT_BYTES - 1) // UNIT_BYTES)):
            return None

        del self.sessions[key]
        self.counters[COUNT_COMPLETED] += 1
        message = Message(self.port, session.data[:session.length], end_cycle, tag)
        self.messages.append(message)
        return message

    def down(self):
        """Port request seen: every open session is flushed and counted."""
        flushed = len(self.sessions)
        self.counters[COUNT_FLUSHED] += flushed
        self.sessions = {}
        return flushed

    def restart(self):
        self.counters[COUNT_RESTARTS] += 1

    def finish(self, cycle):
        self.expire(cycle, strict=True)


class TopModel:
    """Register map and E2E Profile 4 checker."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.port_cfg = [PORT_CFG_RESET] * PORTS
        self.did_value = [0] * DID_ENTRIES
        self.did_ctrl = [0] * DID_ENTRIES
        self.did_state = [0] * DID_ENTRIES
        self.e2e_count = [0] * 5

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address < PORTS:
            self.port_cfg[address] = value
        elif 0x100 <= address < 0x100 + 2 * DID_ENTRIES:
            entry = (address - 0x100) // 2
            if address & 1:
                self.did_ctrl[entry] = value & 0x1FFFF
            else:
                self.did_value[entry] = value
            self.did_state[entry] = 0

    def read(self, address, ports):
        if address < PORTS:
            return self.port_cfg[address]
        if 0x100 <= address < 0x100 + 2 * DID_ENTRIES:
            entry = (address - 0x100) // 2
            return self.did_ctrl[entry] if address & 1 else self.did_value[entry]
        if 0x180 <= address < 0x180 + DID_ENTRIES:
            return self.did_state[address - 0x180]
        if 0x200 <= address < 0x200 + 16 * PORTS and (address & 15) < PORT_COUNTERS:
            return ports[(address - 0x200) >> 4].counters[address & 15] & 0xFFFFFFFF
        if 0x300 <= address < 0x305:
            return self.e2e_count[address - 0x300] & 0xFFFFFFFF
        return 0

    def lookup(self, data_id):
        for entry in range(DID_ENTRIES):
            if self.did_ctrl[entry] >> 16 & 1 and self.did_value[entry] == data_id:
                return entry
        return None

    def check(self, message):
        data = message.data
        status = self.status(data)
        self.e2e_count[status] += 1
        message.status = status
        return status

    def status(self, data):
        if len(data) < 12 or be16(data, 0) != len(data) or be32(data, 8) != e2e_crc(data):
            return E2E_ERROR
        entry = self.lookup(be32(data, 4))
        if entry is None:
            return E2E_NODATAID
        counter = be16(data, 2)
        state = self.did_state[entry]
        delta = (counter - (state & 0xFFFF)) & 0xFFFF
        max_delta = self.did_ctrl[entry] & 0xFFFF
        if not state >> 16 & 1 or 1 <= delta <= max_delta:
            status = E2E_OK
        elif delta == 0:
            status = E2E_REPEATED
        else:
            status = E2E_WRONGSEQUENCE
        self.did_state[entry] = 0x10000 | counter
        return status


def e2e_message(data_id, counter, body, length=None, corrupt=False):
    """Builds a message with a Profile 4 header in front of body."""
    total = 12 + len(body)
    message = bytearray(total)
    message[0:2] = (total if length is None else length).to_bytes(2, "big")
    message[2:4] = (counter & 0xFFFF).to_bytes(2, "big")
    message[4:8] = data_id.to_bytes(4, "big")
    message[12:] = body
    crc = e2e_crc(message)
    if corrupt:
        crc ^= 0x00010000
    message[8:12] = crc.to_bytes(4, "big")
    return bytes(message)


if __name__ == "__main__":
    # The published check value of CRC-32P4 over the ASCII digits 1 to 9
    check = crc32p4(b"123456789") ^ 0xFFFFFFFF
    print(f"CRC-32P4 check value 0x{check:08X}")
    if check != 0x1697D06A:
        raise SystemExit("CRC-32P4 check value wrong, expected 0x1697D06A")
