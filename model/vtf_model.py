"""Bit-exact reference model of Chiffon-VTF: pipe arithmetic, lane filter, tile lists, bank hash and ring rules."""

KEY_MASK = (1 << 44) - 1
LIST_ENTRIES = 128
BANK_ROWS = 256
VICTIM_ENTRIES = 4
LOD_RESET = 0x00F00000
RING_PAGE_BEATS = 256

# Internal numbers are None for zero or a tuple (sign, E, M) with M from 2^16 to 2^17 - 1.
ZERO = None


class Rejected(Exception):
    """The sample gives no key."""


def fp24(word):
    """Decode a 24-bit record coefficient, raising Rejected for an exponent field of 127."""
    sign = (word >> 23) & 1
    exponent = (word >> 16) & 0x7F
    fraction = word & 0xFFFF
    if exponent == 127:
        raise Rejected("coefficient is not a number")
    if exponent == 0:
        return ZERO
    return (sign, exponent - 63, (1 << 16) + fraction)


def coordinate(value):
    """Turn an integer sample coordinate (0 to 31) into an internal number."""
    if value == 0:
        return ZERO
    exponent = value.bit_length() - 1
    return (0, exponent, value << (16 - exponent))


def normalize(sign, magnitude, exponent_of_bit16):
    """Normalize a nonzero magnitude whose bit 16 has weight 2^exponent_of_bit16 (truncating)."""
    lead = magnitude.bit_length() - 1
    if lead >= 16:
        mantissa = magnitude >> (lead - 16)
    else:
        mantissa = magnitude << (16 - lead)
    return (sign, exponent_of_bit16 + lead - 16, mantissa)


def multiply(a, b):
    """Product of two internal numbers."""
    if a is ZERO or b is ZERO:
        return ZERO
    product = a[2] * b[2]
    if product >> 33:
        return (a[0] ^ b[0], a[1] + b[1] + 1, product >> 17)
    return (a[0] ^ b[0], a[1] + b[1], product >> 16)


def negate(a):
    """Negation; zero stays zero."""
    if a is ZERO:
        return ZERO
    return (a[0] ^ 1, a[1], a[2])


def add(*terms):
    """Sum of two or three internal numbers, aligned to the largest exponent with 8 guard bits."""
    present = [term for term in terms if term is not ZERO]
    if not present:
        return ZERO
    largest = max(term[1] for term in present)
    total = 0
    for sign, exponent, mantissa in present:
        shift = largest - exponent
        aligned = 0 if shift >= 25 else (mantissa << 8) >> shift
        total += -aligned if sign else aligned
    if total == 0:
        return ZERO
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    lead = magnitude.bit_length() - 1
    if lead >= 16:
        mantissa = magnitude >> (lead - 16)
    else:
        mantissa = magnitude << (16 - lead)
    return (sign, largest + lead - 24, mantissa)


RECIPROCAL_TABLE = [((1 << 24) - 1) // (128 + k) for k in range(129)]


def reciprocal(q):
    """Reciprocal of a positive internal number by table and linear interpolation."""
    fraction = q[2] - (1 << 16)
    index = fraction >> 9
    step = fraction & 511
    base = RECIPROCAL_TABLE[index]
    mantissa = base - (((base - RECIPROCAL_TABLE[index + 1]) * step) >> 9)
    return (0, -q[1] - 1, mantissa)


def log2(a):
    """log2 of a nonzero internal number in 1/16 of a unit."""
    return 16 * a[1] + ((a[2] >> 12) & 15)


def fixed_point(a):
    """Signed fixed-point value with 16 fraction bits, truncated and saturated at 2^23 - 1."""
    if a is ZERO:
        return 0
    sign, exponent, mantissa = a
    if exponent >= 7:
        magnitude = (1 << 23) - 1
    elif exponent >= 0:
        magnitude = min(mantissa << exponent, (1 << 23) - 1)
    else:
        magnitude = mantissa >> -exponent
    return -magnitude if sign else magnitude


def texture_coordinate(value, clamp):
    """16-bit texture coordinate in repeat or clamp addressing."""
    fixed = fixed_point(value)
    if not clamp:
        return fixed & 0xFFFF
    if fixed < 0:
        return 0
    return min(fixed, 0xFFFF)


def scale(a, log2_size):
    """Multiply by a power of two through the exponent."""
    if a is ZERO:
        return ZERO
    return (a[0], a[1] + log2_size, a[2])


def magnitude_order(a):
    """Sort key for the largest-magnitude choice; zero is below every nonzero number."""
    if a is ZERO:
        return (0, 0, 0)
    return (1, a[1], a[2])


def signed8(value):
    """Sign-extend an 8-bit field."""
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def record_fields(record):
    """Split a 256-bit record into its nine coefficient words and descriptor fields."""
    coefficients = [(record >> (24 * index)) & 0xFFFFFF for index in range(9)]
    return {
        "coefficients": coefficients,
        "texture": (record >> 216) & 0xFFFF,
        "log2_width": (record >> 232) & 15,
        "log2_height": (record >> 236) & 15,
        "last_level": (record >> 240) & 15,
        "clamp_u": (record >> 244) & 1,
        "clamp_v": (record >> 245) & 1,
    }


def make_record(coefficients, texture, log2_width, log2_height, last_level, clamp_u=0, clamp_v=0, spare=0):
    """Pack nine 24-bit coefficient words and a descriptor into a 256-bit record."""
    record = 0
    for index, word in enumerate(coefficients):
        record |= (word & 0xFFFFFF) << (24 * index)
    record |= (texture & 0xFFFF) << 216
    record |= (log2_width & 15) << 232
    record |= (log2_height & 15) << 236
    record |= (last_level & 15) << 240
    record |= (clamp_u & 1) << 244
    record |= (clamp_v & 1) << 245
    record |= (spare & 0xFF) << 248
    return record


def lod_level(numerators, fields, w, lod_register):
    """Mip level from the four derivative numerators, W and the LOD register."""
    bias = signed8(lod_register)
    low = (lod_register >> 8) & 0xFF
    high = min((lod_register >> 16) & 0xFF, 16 * fields["last_level"])
    nux, nuy, nvx, nvy = numerators
    scaled = [scale(nux, fields["log2_width"]), scale(nuy, fields["log2_width"]),
              scale(nvx, fields["log2_height"]), scale(nvy, fields["log2_height"])]
    largest = max(scaled, key=magnitude_order)
    if largest is ZERO:
        lod = -32768
    else:
        lod = log2(largest) + 2 * log2(w) + bias
        lod = max(-32768, min(32767, lod))
    clamped = min(max(lod, low), high)
    return clamped >> 4


def page(value, clamp, log2_size, mip):
    """Page number along one axis at the given mip level."""
    coordinate_value = texture_coordinate(value, clamp)
    shift = log2_size - mip - 7
    if shift < 1:
        return 0
    return coordinate_value >> (16 - shift)


def sample_key(record, x, y, lod_register=LOD_RESET):
    """44-bit page key of the sample at (x, y) of a primitive, raising Rejected where it gives none."""
    fields = record_fields(record)
    au, bu, cu, av, bv, cv, aq, bq, cq = [fp24(word) for word in fields["coefficients"]]
    xn = coordinate(x)
    yn = coordinate(y)

    # plane evaluation
    u_plane = add(multiply(au, xn), multiply(bu, yn), cu)
    v_plane = add(multiply(av, xn), multiply(bv, yn), cv)
    q_plane = add(multiply(aq, xn), multiply(bq, yn), cq)
    if q_plane is ZERO or q_plane[0]:
        raise Rejected("Q is zero or negative")
    w = reciprocal(q_plane)

    # derivatives and mip level
    numerators = (
        add(multiply(au, q_plane), negate(multiply(u_plane, aq))),
        add(multiply(bu, q_plane), negate(multiply(u_plane, bq))),
        add(multiply(av, q_plane), negate(multiply(v_plane, aq))),
        add(multiply(bv, q_plane), negate(multiply(v_plane, bq))),
    )
    mip = lod_level(numerators, fields, w, lod_register)

    # pages
    page_x = page(multiply(u_plane, w), fields["clamp_u"], fields["log2_width"], mip)
    page_y = page(multiply(v_plane, w), fields["clamp_v"], fields["log2_height"], mip)
    return (fields["texture"] << 28) | (mip << 24) | (page_y << 12) | page_x


def slot_fields(slot):
    """Valid bit, x, y and primitive index of a 32-bit sample slot."""
    return (slot >> 31) & 1, slot & 31, (slot >> 5) & 31, (slot >> 10) & 63


def make_slot(x, y, primitive, valid=1):
    """Pack a sample slot."""
    return (valid << 31) | ((primitive & 63) << 10) | ((y & 31) << 5) | (x & 31)


def beat_keys(records, beat, lod_register=LOD_RESET):
    """Keys of the eight slots of a beat: a key, 'rejected', or None for an empty slot."""
    count = min(len(records), 64)
    result = []
    for slot_index in range(8):
        valid, x, y, primitive = slot_fields((beat >> (32 * slot_index)) & 0xFFFFFFFF)
        if not valid:
            result.append(None)
            continue
        if primitive >= count:
            result.append("rejected")
            continue
        try:
            result.append(sample_key(records[primitive], x, y, lod_register))
        except Rejected:
            result.append("rejected")
    return result


class LaneFilter:
    """Drops a key that matches one of the last four keys the lane sent or the first pipe's key of the same beat."""

    def __init__(self):
        self.history = []

    def tile_marker(self):
        """Empty the history, since a repeat across tiles must reach the next tile's list."""
        self.history = []

    def beat(self, first, second):
        """Filter one beat's two keys (None for no key); returns the keys sent, in slot order."""
        sent = []
        if first is not None and first not in self.history:
            sent.append(first)
        if second is not None and second not in self.history and second != first:
            sent.append(second)
        for key in sent:
            self.history = (self.history + [key])[-4:]
        return sent


def bank_hash(key):
    """Bank (3 bits) and row (8 bits) of a key."""
    h = (key & 0x7FF) ^ ((key >> 11) & 0x7FF) ^ ((key >> 22) & 0x7FF) ^ ((key >> 33) & 0x7FF)
    return h & 7, h >> 3


class Banks:
    """One tile's view of the eight banks: rows taken this tile, victim tables and next-row retries."""

    def __init__(self):
        self.rows = {}
        self.victims = {bank: [] for bank in range(8)}
        self.reach = {bank: 0 for bank in range(8)}
        self.retries = 0

    def lookup(self, key, list_full=False, issued_full=None):
        """Look a key up: 'new' for a first sighting entered in its bank, 'hit', or 'lost'.

        A key that finds its row taken and the victim table full is retried in the next rows until it finds
        itself or a free row. Once the tile has a full list, it goes no farther past its own row than the
        farthest that a key of its bank went to take a row before the list was full, which holds every key of
        the list; a key not found by then is dropped without entering the bank ('lost'). A retried key may be
        decided after the list has filled behind its first attempt: then issued_full gives the list's state
        at the first attempt and list_full its state at the retries.
        """
        bank, row = bank_hash(key)
        retried = False
        for step in range(BANK_ROWS):
            full = issued_full if step == 0 and issued_full is not None else list_full
            place = (bank, (row + step) % BANK_ROWS)
            holder = self.rows.get(place)
            if holder == key or key in self.victims[bank]:
                return "hit"
            if holder is None:
                self.rows[place] = key
                if not full:
                    self.reach[bank] = max(self.reach[bank], step)
                return "new"
            if len(self.victims[bank]) < VICTIM_ENTRIES:
                self.victims[bank].append(key)
                return "new"
            if full and step >= self.reach[bank]:
                return "lost"
            if not retried:
                self.retries += 1
                retried = True
        raise RuntimeError("bank full")

    def will_retry(self, key, list_full):
        """Whether a key's first attempt finds its row taken and the victim table full and goes on to a retry."""
        bank, row = bank_hash(key)
        holder = self.rows.get((bank, row))
        return (holder is not None and holder != key and key not in self.victims[bank]
                and len(self.victims[bank]) == VICTIM_ENTRIES and not (list_full and self.reach[bank] == 0))


def tile_result(records, beats, lod_register=LOD_RESET, retry_lag=0):
    """Expected outcome of one tile.

    Returns a dict with the distinct keys in sample order (slot order within a beat), the rejected count,
    the lanes that carry samples, the keys and rejected count that each lane sends after its filter, the
    list and dropped count for one arrival order (exact for a tile on one lane), whether the dropped count
    is exact, and the number of next-row retries. retry_lag is the number of later keys of a lane that are
    decided ahead of a retried key.
    """
    filters = [LaneFilter() for _ in range(4)]
    lane_keys = [[] for _ in range(4)]
    lane_rejected = [0] * 4
    lanes_used = set()
    order = []
    seen = set()
    rejected = 0
    for beat in beats:
        keys = beat_keys(records, beat, lod_register)
        for slot_index, key in enumerate(keys):
            if key is None:
                continue
            lanes_used.add(slot_index // 2)
            if key == "rejected":
                rejected += 1
                lane_rejected[slot_index // 2] += 1
            elif key not in seen:
                seen.add(key)
                order.append(key)
        for lane in range(4):
            pair = [key if isinstance(key, int) else None for key in keys[2 * lane:2 * lane + 2]]
            lane_keys[lane].extend(filters[lane].beat(pair[0], pair[1]))
    # The dedupe sees one lane's filtered keys in order; with several lanes only the set is fixed.
    single = len(lanes_used) <= 1
    arrivals = lane_keys[min(lanes_used)] if single and lanes_used else order
    banks = Banks()
    listed = []
    dropped = 0
    dropped_exact = True

    def decide(key, issued_full=None):
        nonlocal dropped, dropped_exact
        outcome = banks.lookup(key, len(listed) >= LIST_ENTRIES, issued_full)
        if outcome == "new" and len(listed) < LIST_ENTRIES:
            listed.append(key)
        elif outcome != "hit":
            dropped += 1
            if outcome == "lost" and not single:
                dropped_exact = False

    # With retry_lag set, a key that goes on to a retry is decided after that many later keys of its lane, which
    # issued before the retry held the lanes.
    waiting = None
    for key in arrivals:
        full = len(listed) >= LIST_ENTRIES
        if retry_lag and banks.will_retry(key, full):
            if waiting is not None:
                raise ValueError("a retry behind another retry's first attempt has no known order")
            waiting = [key, full, retry_lag]
            continue
        decide(key)
        if waiting is not None:
            waiting[2] -= 1
            if waiting[2] == 0:
                decide(waiting[0], waiting[1])
                waiting = None
    if waiting is not None:
        decide(waiting[0], waiting[1])
    return {
        "keys": order,
        "rejected": rejected,
        "lanes": sorted(lanes_used),
        "retries": banks.retries,
        "lane_keys": lane_keys,
        "lane_rejected": lane_rejected,
        "listed": listed,
        "dropped": dropped,
        "dropped_exact": dropped_exact,
    }


def list_beats(entries):
    """Ring beats taken by a list of this many entries: a header and two entries a beat."""
    return 1 + (entries + 1) // 2


def header_beat(tile_number, entries, dropped, rejected):
    """128-bit header beat of a list."""
    return (tile_number & 0xFFFFFFFF) | ((entries & 0xFFFF) << 32) | ((dropped & 0xFFFF) << 48) | ((rejected & 0xFFFFFFFF) << 64)


def list_fits(beats, ring_pages, read_pointer, write_offset):
    """A list fits when its beats are at most the ring's free space, one beat always staying free."""
    if ring_pages == 0 or ring_pages > 4096:
        return False
    ring = ring_pages * RING_PAGE_BEATS
    used = (write_offset - read_pointer) % ring
    return beats <= ring - 1 - used


def list_addresses(base, ring_pages, write_offset, beats):
    """Byte addresses of a list's beats, wrapping at the ring's end."""
    ring = ring_pages * RING_PAGE_BEATS
    return [base + 16 * ((write_offset + index) % ring) for index in range(beats)]


def bursts(addresses):
    """Split consecutive beat addresses into INCR bursts of at most 16 beats that never cross 4 KB."""
    result = []
    for address in addresses:
        if result:
            start, length = result[-1]
            if address == start + 16 * length and length < 16 and (address & 0xFFF) != 0:
                result[-1] = (start, length + 1)
                continue
        result.append((address, 1))
    return result


class Ring:
    """The write master's ring rules: sample, fit or discard, write, and publish in list order.

    Lists wait for their responses in the order of their starts. A ring write or a register reset spoils every list
    that waits, and one in the cycle of a list's last response spoils that list too: a caller with both in one cycle
    calls ring_write or register_reset before publish. A list that starts while a register reset is under way is
    offered with enable False, as after the reset.
    """

    def __init__(self):
        self.write_pointer = 0
        self.waiting = []  # [end offset, spoiled] of each list that waits for its responses, oldest first
        self.written = 0
        self.discarded = 0

    def next_offset(self):
        """The end of the newest list that waits and is not spoiled, else the write pointer."""
        if self.waiting and not self.waiting[-1][1]:
            return self.waiting[-1][0]
        return self.write_pointer

    def offer(self, entries, enable, base, ring_pages, read_pointer):
        """A list starts; returns its beat addresses, or None when it is discarded."""
        beats = list_beats(entries)
        start = self.next_offset()
        if not enable or not list_fits(beats, ring_pages, read_pointer, start):
            self.discarded += 1
            return None
        self.waiting.append([(start + beats) % (ring_pages * RING_PAGE_BEATS), False])
        return list_addresses(base, ring_pages, start, beats)

    def ring_write(self):
        """A write to RING_BASE_LO, RING_BASE_HI or RING_SIZE: every waiting list is spoiled."""
        for waiting in self.waiting:
            waiting[1] = True

    def register_reset(self):
        """A register reset: every waiting list is spoiled, and the write pointer returns to 0."""
        self.ring_write()
        self.write_pointer = 0

    def publish(self):
        """The oldest list's last response: the write pointer moves past the list unless it was spoiled."""
        end, spoiled = self.waiting.pop(0)
        if spoiled:
            self.discarded += 1
            return
        self.write_pointer = end
        self.written += 1


def self_test():
    """Check the worked example of the plan and a few fixed points; raises AssertionError on a fault."""
    one_over_32 = (58 << 16)
    one = (63 << 16)
    record = make_record([one_over_32, 0, 0, 0, one_over_32, 0, 0, 0, one], 0x1234, 10, 10, 10)
    assert sample_key(record, 17, 3) == (0x1234 << 28) | (4 << 24), hex(sample_key(record, 17, 3))
    w = reciprocal((0, 0, 1 << 16))
    assert w == (0, -1, (1 << 17) - 1) and log2(w) == -1
    assert multiply(fp24(one_over_32), coordinate(17)) == (0, -1, 17 << 12)
    assert add((0, 0, 1 << 16), (1, 0, 1 << 16)) is ZERO
    assert bank_hash(0x1 << 33) == (1, 0)
    assert list_beats(0) == 1 and list_beats(1) == 2 and list_beats(128) == 65
    assert list_fits(255, 1, 0, 0) and not list_fits(256, 1, 0, 0)
    assert bursts([0xFF0, 0x1000, 0x1010]) == [(0xFF0, 1), (0x1000, 2)]
    for published_first in (False, True):
        # lists of 80 and 30 keys; RING_SIZE written in the cycle of A's last response, in which B starts
        ring = Ring()
        ring.write_pointer = 246
        assert ring.offer(80, True, 0x1300000, 2, 246)[0] == 0x1300000 + 16 * 246
        if published_first:
            ring.publish()
        ring.ring_write()
        if not published_first:
            ring.publish()
        start = 287 if published_first else 246
        assert ring.write_pointer == start and ring.offer(30, True, 0x1300000, 2, 246)[0] == 0x1300000 + 16 * start
        ring.publish()
        assert ring.write_pointer == start + 16 and ring.written + ring.discarded == 2
    ring = Ring()
    ring.offer(80, True, 0x1300000, 2, 0)
    assert ring.offer(30, True, 0x1300000, 2, 0)[0] == 0x1300000 + 16 * 41
    ring.register_reset()
    assert ring.offer(30, False, 0x1300000, 2, 0) is None
    ring.publish()
    ring.publish()
    assert ring.write_pointer == 0 and ring.written == 0 and ring.discarded == 3
    nan = make_record([0, 0, 0, 0, 0, 0, 0, 0, 127 << 16], 1, 7, 7, 0)
    assert beat_keys([nan], make_slot(1, 1, 0))[0] == "rejected"
    negative = make_record([0, 0, 0, 0, 0, 0, 0, 0, (1 << 23) | one], 1, 7, 7, 0)
    assert beat_keys([negative], make_slot(1, 1, 0))[0] == "rejected"
    assert beat_keys([negative], make_slot(1, 1, 5))[0] == "rejected"
    lane = LaneFilter()
    assert lane.beat(1, 1) == [1] and lane.beat(2, 1) == [2]

    # with a full list a key goes as far past its row as the bank's keys of the list went, and finds them there
    def on_row(bank, row, tag):
        return (row << 3 | bank) | (tag << 11) | (tag << 22)
    wrapped = Banks()
    last_row = [on_row(1, 255, tag) for tag in range(1, 8)]
    assert [wrapped.lookup(key) for key in last_row] == ["new"] * 7 and wrapped.rows[(1, 1)] == last_row[6]
    assert all(wrapped.lookup(key, True) == "hit" for key in last_row) and wrapped.reach[1] == 2
    assert wrapped.lookup(on_row(1, 255, 9), True) == "lost" and wrapped.lookup(on_row(1, 255, 9), True) == "lost"
    assert wrapped.lookup(on_row(1, 0, 9), True) == "new" and wrapped.lookup(on_row(1, 0, 9), True) == "hit"
    assert wrapped.reach[1] == 2 and wrapped.rows[(1, 2)] == on_row(1, 0, 9)

    # a retry decided after the list filled behind its first attempt takes its row but widens no reach
    late = Banks()
    assert [late.lookup(on_row(2, 10, tag)) for tag in range(1, 6)] == ["new"] * 5 and late.lookup(on_row(2, 20, 1)) == "new"
    assert late.will_retry(on_row(2, 10, 6), False) and not late.will_retry(on_row(2, 10, 6), True)
    assert late.lookup(on_row(2, 10, 6), True, False) == "new" and late.rows[(2, 11)] == on_row(2, 10, 6)
    assert late.reach[2] == 0 and late.lookup(on_row(2, 20, 2), True) == "lost"
    banks = Banks()
    colliding = [key for key in range(1 << 20) if bank_hash(key << 24) == (0, 0)][:7]
    assert all(banks.lookup(key << 24) == "new" for key in colliding) and banks.retries == 2
    assert all(banks.lookup(key << 24) == "hit" for key in colliding)
    full = Banks()
    assert [full.lookup(key << 24, True) for key in colliding] == ["new"] * 5 + ["lost"] * 2
    return True


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
