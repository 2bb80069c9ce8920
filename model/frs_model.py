MASK32 = 0xFFFFFFFF

OP_READ, OP_SUSPEND, OP_RESUME, OP_CANCEL = 0, 1, 2, 3
CPL_DONE, CPL_CANCELLED, CPL_ERROR, CPL_SUSPENDED = 0, 1, 2, 3
RSP_OK, RSP_DATA_ERROR, RSP_READ_FAILED = 0, 1, 2
RING_OK, RING_CORE_IN_RESET, RING_NO_REGISTER = 0, 1, 2

BEATS = 128
GRACE = 16             # core cycles for a request to reach the read it waits on
COUNTER_SLACK = 8      # core cycles between a port event and its counter
RESET_EDGE_CYCLES = 50  # a counter read this close to a core reset edge may answer either way
LATE_COMMAND = 40      # a SUSPEND or CANCEL may still leave this long after its read retired
HOST_QUIET = 50        # admission is checked only this long after the last host request
EXPIRY_MARGIN = 3      # core cycles from a hint's transfer until its deadline is registered
SCAN_CYCLES = 6        # the expiry scan visits every entry of a die in this many unpaused cycles
TAKE_CYCLES = 10       # arbiter take to flash_cmd, including a full round of the command link
JOIN_CYCLES = 5        # a hint seen this close to its READ was applied after the pick
DEMAND_HOLD = 2000     # a request for a sector never filled waits no longer on a die with no read in flight
PAUSE_HISTORY = 8192

# Counters whose value the bench can predict from the ports alone
EXACT_COUNTERS = {
    0x10: "hints",
    0x16: "reads",
    0x17: "suspends",
    0x18: "cancels",
    0x19: "requests",
    0x1B: "errors",
    0x1C: "fills",
}


def mix32(value):
    x = value & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def sector_beat(address, beat):
    """Beat ``beat`` of the sector at ``address`` as a 256-bit integer."""
    data = 0
    for word in range(8):
        seed = ((((address >> 32) & 0xF) << 24) | ((beat & 0xFF) << 16) | (word << 8) | 0x5A) ^ (address & MASK32)
        data |= mix32(mix32(seed) ^ 0x9E3779B9) << (32 * word)
    return data


def line_beats(address, line):
    return sector_beat(address, 2 * line), sector_beat(address, 2 * line + 1)


def make_address(page, die, sector):
    return (page << 7) | (die << 2) | sector


def split_address(address):
    return (address >> 7), (address >> 2) & 0x1F, address & 3


class Read:
    def __init__(self, page, mask, cycle, demand):
        self.page = page
        self.mask = mask
        self.issue = cycle
        self.demand = demand
        self.final = None
        self.final_mask = 0
        self.filled = 0
        self.started = 0
        self.suspend_out = False
        self.cancel_out = False


class ErrorRecord:
    def __init__(self, die, page, failed, cycle):
        self.die = die
        self.page = page
        self.failed = failed
        self.error_cycle = cycle
        self.retire_cycle = None


class Request:
    def __init__(self, tag, address, line, cycle):
        self.tag = tag
        self.address = address
        self.line = line
        self.cycle = cycle
        self.first_status = None
        self.beats = 0


class BlockModel:
    def __init__(self):
        self.errors = []
        self.cycle = 0
        self.limit = 16
        self.limit_bound = 16
        self.limit_floor = 16
        self.host_busy = 0
        self.core_edges = []
        self.responses = 0
        self.commands = 0
        self.reset_core()

    def fail(self, message):
        self.errors.append("cycle %d: %s" % (self.cycle, message))

    # RESETS
    def reset_core(self):
        self.requests = {}
        self.open_response = None
        self.reads = {}
        self.last = {}
        self.retired_at = {}
        self.parked = {}
        self.resume_step = {}
        self.idle_since = {}
        self.held = set()
        self.error_records = []
        self.claim_until = {}
        self.claim_since = {}
        self.anchored = set()
        self.refresh = {}
        self.demand_open = {}
        self.pauses = {}
        self.refusal_cycle = [-1] * 5
        self.fills = {}
        self.fills_at = {}
        self.fill_open = False
        self.pending_counters = []
        self.events = {name: [] for name in EXACT_COUNTERS.values()}

    def core_reset(self, asserted):
        self.core_edges.append(self.cycle)
        if asserted:
            self.settle_counters(final=True)
            self.reset_core()

    # HINTS AND REQUESTS
    def hint(self, address, hint_id, priority, lifetime):
        page, die, sector = split_address(address)
        self.events["hints"].append(self.cycle)
        self._pause(die, 1)
        until = self.cycle + 64 * (lifetime + 1) + EXPIRY_MARGIN
        if self._refreshes_read(die, page, sector):
            self.refresh[address] = (self.cycle, until)
        else:
            self._claim(address, until)

    # QUEUED SECTORS AS THE PORTS SHOW THEM
    def _pause(self, die, count):
        history = self.pauses.setdefault(die, [])
        history.extend([self.cycle] * count)
        while history and history[0] < self.cycle - PAUSE_HISTORY:
            history.pop(0)

    def _pauses_since(self, die, start):
        return sum(1 for at in self.pauses.get(die, []) if at >= start)

    def _page_until(self, die, page):
        # merges and closed-entry refreshes move the whole entry's deadline
        return max((self.claim_until.get(make_address(page, die, s), -1) for s in range(4)), default=-1)

    def _page_live_until(self, die, page):
        until = self._page_until(die, page)
        if until < 0:
            return -1
        return until + SCAN_CYCLES + TAKE_CYCLES + self._pauses_since(die, until - 2)

    def _page_demand(self, die, page):
        return any(make_address(page, die, s) in self.demand_open for s in range(4))

    def _claim(self, address, until):
        page, die, _ = split_address(address)
        self.claim_since.setdefault(address, self.cycle)
        self.claim_until[address] = max(self.claim_until.get(address, -1), until)
        if self._page_demand(die, page):
            self.anchored.add(address)

    def _anchor_page(self, die, page):
        if self._page_live_until(die, page) < self.cycle:
            return
        for s in range(4):
            address = make_address(page, die, s)
            if address in self.claim_until:
                self.anchored.add(address)

    def _refreshes_read(self, die, page, sector):
        read = self.reads.get(die)
        if (read is not None and read.page == page and (read.mask >> sector) & 1
                and not read.cancel_out and read.final is None):
            return True
        parked = self.parked.get(die)
        return parked is not None and parked[0] == page and (parked[1] >> sector) & 1

    def _promised_now(self):
        promised = (1 if self.fill_open else 0) + min(16, len(self.requests))
        for read in self.reads.values():
            expected = read.mask & ~read.started
            if read.final is not None:
                expected &= read.final_mask
            promised += bin(expected).count("1")
        return promised

    def note_refusal_risk(self):
        promised = self._promised_now()
        for count in range(1, 5):
            if promised + count > self.limit_floor:
                self.refusal_cycle[count] = self.cycle

    def ring_reset(self, asserted):
        if asserted:
            self.limit = 16
            self.limit_bound = 16

    def ring_write(self, address, data):
        if address == 0x02:
            limit = data & 0x1F
            self.limit = 16 if limit == 0 or limit > 16 else limit
            self.limit_bound = max(self.limit_bound, self.limit)
            self.limit_floor = min(self.limit_floor, self.limit)

    def settle_config(self):
        self.limit_bound = self.limit
        self.limit_floor = self.limit

    def request(self, tag, address, line):
        if tag in self.requests:
            self.fail("tag %d taken again before its response" % tag)
        self.requests[tag] = Request(tag, address, line, self.cycle)
        self.host_busy = self.cycle
        self.events["requests"].append(self.cycle)
        self.demand_open[address] = self.cycle
        page, die, _ = split_address(address)
        self._pause(die, 2)
        self._anchor_page(die, page)

    def _waiting(self, address):
        return any(r.address == address for r in self.requests.values())

    def _wanted(self, address, mask):
        # A READ refused at admission is taken again from its pick register, so while a refusal
        # is possible an expired prefetch may still leave.
        page, die, _ = split_address(address)
        if self._waiting(address) or address in self.demand_open or address in self.anchored:
            return True
        if address not in self.claim_until or self.claim_since[address] > self.cycle - JOIN_CYCLES:
            return False
        if self.cycle <= self._page_live_until(die, page):
            return True
        return self.refusal_cycle[bin(mask).count("1")] >= self._page_until(die, page)

    def _read_failed_allowed(self, request):
        page, die, sector = split_address(request.address)
        for record in self.error_records:
            if record.die == die and record.page == page and (record.failed >> sector) & 1:
                if record.retire_cycle is None or request.cycle <= record.retire_cycle + GRACE:
                    return True
        return False

    def response(self, tag, beat, status, data):
        request = self.requests.get(tag)
        if request is None:
            self.fail("response for tag %d, which is not outstanding" % tag)
            return
        if self.open_response is not None and self.open_response != tag:
            self.fail("beat of tag %d inside the response of tag %d" % (tag, self.open_response))
        if beat != request.beats:
            self.fail("tag %d beat %d out of order" % (tag, beat))
        if beat == 0:
            request.first_status = status
            self.open_response = tag
            flags = self.fills.get(request.address, 0)
            if status == RSP_OK and not flags & 1:
                self.fail("tag %d OK for %09x, never filled without error" % (tag, request.address))
            elif status == RSP_DATA_ERROR and not flags & 2:
                self.fail("tag %d DATA_ERROR for %09x, never filled with its error flag" % (tag, request.address))
            elif status == RSP_READ_FAILED and not self._read_failed_allowed(request):
                self.fail("tag %d READ_FAILED for %09x without an ERROR that left it out" % (tag, request.address))
            elif status > RSP_READ_FAILED:
                self.fail("tag %d answered with the reserved status" % tag)
            if status != RSP_OK:
                self.events["errors"].append(self.cycle)
        elif status != request.first_status:
            self.fail("tag %d changes status between its beats" % tag)
        if status == RSP_READ_FAILED:
            expected = 0
        else:
            expected = line_beats(request.address, request.line)[beat]
        if data != expected:
            self.fail("tag %d beat %d data for %09x line %d: %064x, expected %064x"
                      % (tag, beat, request.address, request.line, data, expected))
        request.beats += 1
        self.host_busy = self.cycle
        if request.beats == 2:
            del self.requests[tag]
            if not self._waiting(request.address):
                self.demand_open.pop(request.address, None)
            self.open_response = None
            self.responses += 1

    # COMMAND STREAM
    def _has_waiter(self, die, read):
        for request in self.requests.values():
            page, request_die, sector = split_address(request.address)
            if request_die != die or page != read.page or not (read.mask >> sector) & 1:
                continue
            if self.cycle - request.cycle <= GRACE:
                continue
            filled = self.fills_at.get(request.address)
            if filled is not None and filled <= request.cycle:
                continue
            return True
        return False

    def _demand_waiting(self, die):
        read = self.reads.get(die)
        for request in self.requests.values():
            page, request_die, sector = split_address(request.address)
            if request_die != die or request.cycle >= self.cycle:
                continue
            if read is not None and page == read.page and (read.mask >> sector) & 1:
                continue
            return True
        return False

    def _parked_waiter(self, die):
        # a request that has reached the suspended read gives it a demand mark
        parked = self.parked.get(die)
        if parked is None:
            return False
        for request in self.requests.values():
            page, request_die, sector = split_address(request.address)
            if (request_die == die and page == parked[0] and (parked[1] >> sector) & 1
                    and self.cycle - request.cycle > GRACE):
                return True
        return False

    def check_held_demands(self):
        # A miss becomes a demand read that nothing refuses, so its die cannot stay idle while it waits.
        # A sector that was ever filled is left out, because its request may be a hit behind a stalled port.
        for tag, request in self.requests.items():
            die = split_address(request.address)[1]
            if die in self.reads or request.address in self.fills or (tag, request.cycle) in self.held:
                continue
            since = max(request.cycle, self.idle_since.get(die, 0))
            if self.cycle - since > DEMAND_HOLD:
                self.held.add((tag, request.cycle))
                self.fail("tag %d waits for %09x while die %d has had no read in flight for %d cycles"
                          % (tag, request.address, die, self.cycle - since))

    def _request_for(self, die, page, mask):
        for request in self.requests.values():
            request_page, request_die, sector = split_address(request.address)
            if request_die == die and request_page == page and (mask >> sector) & 1:
                return True
        return False

    def _check_admission(self, die, mask):
        if self.requests or self.demand_open or self.cycle - self.host_busy <= HOST_QUIET:
            return
        promised = bin(mask).count("1") + (1 if self.fill_open else 0)
        for read in self.reads.values():
            expected = read.mask & ~read.started
            if read.final is not None:
                expected &= read.final_mask
            promised += bin(expected).count("1")
        if promised > self.limit_bound:
            self.fail("prefetch on die %d promises %d sectors, above PREFETCH_LIMIT %d" % (die, promised, self.limit_bound))

    def _start(self, die, page, mask, resumed):
        read = Read(page, mask, self.cycle, False)
        read.demand = self._has_waiter(die, read)
        self.reads[die] = read
        self.idle_since.pop(die, None)
        self.last[die] = (page, mask)
        for sector in range(4):
            if (mask >> sector) & 1:
                address = make_address(page, die, sector)
                self.demand_open.pop(address, None)
                if not resumed:
                    self.claim_until.pop(address, None)
                    self.claim_since.pop(address, None)
                    self.anchored.discard(address)
                    self.refresh.pop(address, None)

    def _retire(self, die):
        waiters = sum(1 for r in self.requests.values() if split_address(r.address)[1] == die)
        self._pause(die, 1 + waiters)
        read = self.reads.pop(die)
        self.retired_at[die] = self.cycle
        self.idle_since[die] = self.cycle
        if self.resume_step.get(die) == 2:
            self.resume_step[die] = 3
        for record in self.error_records:
            if record.die == die and record.page == read.page and record.retire_cycle is None:
                record.retire_cycle = self.cycle

    def command(self, op, die, page, mask):
        self.commands += 1
        names = ["READ", "SUSPEND", "RESUME", "CANCEL"]
        name = names[op]
        step = self.resume_step.get(die, 0)
        if step == 3 and op == OP_READ and self._parked_waiter(die):
            self.fail("READ on die %d ahead of the RESUME of a suspended read that a request waits on" % die)
        elif step == 3 and op == OP_READ and self._request_for(die, page, mask):
            # a demand read goes ahead of the RESUME of a suspended prefetch, which stays due
            self.resume_step[die] = 2
        elif step == 3 and op != OP_RESUME:
            self.fail("die %d sent %s where RESUME was due" % (die, name))
        if step == 1 and op == OP_READ:
            if not self._request_for(die, page, mask):
                self.fail("READ on die %d after SUSPENDED is not a demand read" % die)
            self.resume_step[die] = 2
        if op == OP_RESUME:
            self.resume_step[die] = 0

        if op in (OP_READ, OP_RESUME):
            if die in self.reads:
                self.fail("%s on die %d before its read retired" % (name, die))
            if mask == 0:
                self.fail("%s on die %d with an empty mask" % (name, die))
            self._check_admission(die, mask)
            if op == OP_READ:
                self.events["reads"].append(self.cycle)
                for sector in range(4):
                    if (mask >> sector) & 1 and not self._wanted(make_address(page, die, sector), mask):
                        self.fail("READ die %d page %x sector %d wanted by no live hint or request" % (die, page, sector))
            else:
                if self.parked.get(die) != (page, mask):
                    self.fail("RESUME on die %d page %x without a matching SUSPENDED read" % (die, page))
                self.parked.pop(die, None)
            self._start(die, page, mask, op == OP_RESUME)
            return

        self.events["suspends" if op == OP_SUSPEND else "cancels"].append(self.cycle)
        if self.last.get(die) != (page, mask):
            self.fail("%s on die %d page %x names no read that was sent" % (name, die, page))
            return
        read = self.reads.get(die)
        if read is None:
            if self.cycle - self.retired_at.get(die, -10**9) > LATE_COMMAND:
                self.fail("%s on die %d long after its read retired" % (name, die))
            return
        if read.suspend_out or read.cancel_out:
            self.fail("%s on die %d with a SUSPEND or CANCEL outstanding" % (name, die))
        if read.demand or self._has_waiter(die, read):
            self.fail("%s on die %d of a demand read" % (name, die))
        if op == OP_SUSPEND:
            if die in self.parked:
                self.fail("SUSPEND on die %d, which holds a suspended read" % die)
            if not self._demand_waiting(die):
                self.fail("SUSPEND on die %d with no demand waiting" % die)
        if op == OP_CANCEL:
            for sector in range(4):
                address = make_address(page, die, sector)
                seen = self.refresh.get(address)
                if (mask >> sector) & 1 and seen is not None and seen[0] >= self.cycle - 3:
                    self._claim(address, seen[1])
        if read.final is None:
            if op == OP_SUSPEND:
                read.suspend_out = True
            else:
                read.cancel_out = True

    def completion(self, die, status, mask):
        read = self.reads.get(die)
        if read is None:
            self.fail("completion for die %d with no read in flight" % die)
            return
        if mask & ~read.mask:
            self.fail("completion mask %x outside the read's mask %x" % (mask, read.mask))
        if status == CPL_SUSPENDED:
            if not read.suspend_out:
                self.fail("SUSPENDED on die %d without a SUSPEND outstanding" % die)
            self.parked[die] = (read.page, read.mask)
            self.resume_step[die] = 1
            self._retire(die)
            return
        read.final = status
        read.final_mask = mask
        read.suspend_out = False
        read.cancel_out = False
        if status == CPL_ERROR and read.mask & ~mask:
            self.error_records.append(ErrorRecord(die, read.page, read.mask & ~mask, self.cycle))
        if read.filled & mask == mask:
            self._retire(die)

    def fill_start(self, address):
        page, die, sector = split_address(address)
        self.fill_open = True
        read = self.reads.get(die)
        if read is not None and read.page == page:
            read.started |= 1 << sector

    def fill(self, address, bad):
        page, die, sector = split_address(address)
        self.fill_open = False
        self.events["fills"].append(self.cycle)
        self.fills[address] = self.fills.get(address, 0) | (2 if bad else 1)
        self.fills_at[address] = self.cycle
        read = self.reads.get(die)
        if read is None or read.page != page:
            self.fail("fill of %09x with no such read on die %d" % (address, die))
            return
        read.filled |= 1 << sector
        if read.final is not None and read.filled & read.final_mask == read.final_mask:
            self._retire(die)

    # REGISTER RING
    def counter_read(self, address, status, value, request_cycle):
        if address not in EXACT_COUNTERS:
            return
        if status == RING_CORE_IN_RESET and value != 0:
            self.fail("counter %x answered CORE_IN_RESET with data" % address)
        if any(request_cycle - RESET_EDGE_CYCLES <= edge <= self.cycle for edge in self.core_edges):
            return
        if status != RING_OK:
            return
        times = self.events[EXACT_COUNTERS[address]]
        low = sum(1 for t in times if t <= request_cycle - COUNTER_SLACK)
        self.pending_counters.append((address, value, low, self.cycle, request_cycle))

    def settle_counters(self, final=False):
        keep = []
        for address, value, low, response_cycle, request_cycle in self.pending_counters:
            if not final and self.cycle <= response_cycle + COUNTER_SLACK:
                keep.append((address, value, low, response_cycle, request_cycle))
                continue
            times = self.events[EXACT_COUNTERS[address]]
            high = sum(1 for t in times if t <= response_cycle + COUNTER_SLACK)
            if address == 0x1B:
                high += 32
            if not low <= value <= high:
                self.fail("counter %x = %d, expected %d to %d" % (address, value, low, high))
        self.pending_counters = keep

    def finish(self):
        self.settle_counters(final=True)
        self.check_held_demands()
        if self.requests:
            self.fail("%d tags never answered" % len(self.requests))

