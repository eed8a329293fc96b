READ = 0x01
WRITE = 0x02
RESPONSE = 0x80

ID = 0x00
CONTROL = 0x01
FRAMES = 0x02
FRAME_ERRORS = 0x03
INNER_FAILS = 0x04
OUTER_FIXES = 0x05
STALE_DROPS = 0x06
SCRATCH = 0x07
COUNTERS = (FRAMES, FRAME_ERRORS, INNER_FAILS, OUTER_FIXES, STALE_DROPS)

ID_VALUE = {1: 0x4B460001, 2: 0x4B460002}
CONTROL_RESET = 0x00000001
MASK = 0xFFFFFFFF

MALFORMED = 1 << 9
UNMAPPED = 1 << 8


class Registers:
    # One cycle a call. A request whose last word is transferred in cycle T executes in T + 1, so
    # a read returns the counters with the events up to T. Revision 1 clears a counter by a write
    # alone. Revision 2 also clears it by a read, which keeps the event of its own cycle as the
    # first count of the new value, while a clearing write drops that event in both.
    def __init__(self, revision):
        assert revision in ID_VALUE
        self.revision = revision
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.scratch = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.packet = None
        self.complete = None

    def value(self, address):
        if address == ID:
            return ID_VALUE[self.revision]
        if address == CONTROL:
            return self.control
        if address == SCRATCH:
            return self.scratch
        return self.counters.get(address, 0)

    def cycle(self, word=None, events=()):
        # word is (sop, last, data) when one is transferred in this cycle; events are the counter
        # addresses with an event in this cycle. Returns the response of the request that executes
        # in this cycle, as a list of words, or None.
        response = None
        cleared = set()
        if self.complete is not None:
            response, cleared = self.execute(*self.complete)
            self.complete = None
        for address in COUNTERS:
            if address in cleared:
                self.counters[address] = int(address in events and cleared[address] == READ)
            elif address in events:
                self.counters[address] = (self.counters[address] + 1) & MASK
        if word is not None:
            self.take(*word)
        return response

    def take(self, sop, last, data):
        # a new sop abandons the packet in progress, and words outside a packet are dropped
        if sop:
            self.packet = [data]
        elif self.packet is not None:
            self.packet.append(data)
        else:
            return
        if last:
            self.complete = (self.packet[0], self.packet[1:])
            self.packet = None

    def execute(self, header, rest):
        opcode = header >> 24
        address = header & 0xFF
        mapped = address <= SCRATCH
        status = 0
        cleared = {}
        words = []
        if opcode == READ:
            status |= 0 if mapped else UNMAPPED
            status |= MALFORMED if rest else 0
            words = [self.value(address) if mapped else 0]
            if self.revision == 2 and address in COUNTERS:
                cleared[address] = READ
        elif opcode == WRITE:
            writable = mapped and address != ID
            status |= 0 if writable else UNMAPPED
            status |= MALFORMED if len(rest) != 1 else 0
            if rest and writable:
                self.write(address, rest[0])
                if address in COUNTERS:
                    cleared[address] = WRITE
        else:
            status |= MALFORMED
        head = ((RESPONSE | opcode) << 24) | status | address
        return [head] + words, cleared

    def write(self, address, data):
        if address == CONTROL:
            self.control = data & 1
        elif address == SCRATCH:
            self.scratch = data & MASK


def read(address):
    return [(True, True, (READ << 24) | address)]


def write(address, data):
    return [(True, False, (WRITE << 24) | address), (False, True, data)]
