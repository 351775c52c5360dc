#!/usr/bin/env python3
# ============================================================================
# sfsched_model.py : bit-exact reference model of SFSCHED
# ============================================================================

import sys

# ============================================================================
# Sizes and limits
# ============================================================================

FIELD_SIDE  = 32
SUBFIELDS   = FIELD_SIDE * FIELD_SIDE
FRAME_BYTES = 182

CHARGE_MAX  = (1 << 20) - 1
SHOTS_MAX   = (1 << 12) - 1
TEMP_MAX    = (1 << 14) - 1
PEAK_MAX    = (1 << 16) - 1
STEP_MAX    = 63

# ============================================================================
# Configuration frame
# ============================================================================


class Frame:
    """One configuration frame, kept as its 182 bytes in frame order."""

    def __init__(self, data):
        data = bytes(data)
        if len(data) != FRAME_BYTES:
            raise ValueError("a frame has %d bytes, not %d" % (FRAME_BYTES, len(data)))
        self.data = data

    @classmethod
    def build(cls, decay, kernel, kself, tshift, spare_bits=0, spare_byte=0):
        if len(decay) != 64 or len(kernel) != 25:
            raise ValueError("a frame holds 64 decay entries and 25 weights")
        data = bytearray(FRAME_BYTES)
        for entry, value in enumerate(decay):
            data[2 * entry:2 * entry + 2] = (value & 0xFFFF).to_bytes(2, "little")
        for weight, value in enumerate(kernel):
            data[128 + 2 * weight:130 + 2 * weight] = (value & 0xFFFF).to_bytes(2, "little")
        data[178:180] = (kself & 0xFFFF).to_bytes(2, "little")
        data[180] = ((spare_bits & 0x1F) << 3) | (tshift & 0x7)
        data[181] = spare_byte & 0xFF
        return cls(data)

    def word(self, offset):
        return self.data[offset] | (self.data[offset + 1] << 8)

    @property
    def decay(self):
        return [self.word(2 * entry) for entry in range(64)]

    @property
    def kernel(self):
        return [self.word(128 + 2 * weight) for weight in range(25)]

    @property
    def kself(self):
        return self.word(178)

    @property
    def tshift(self):
        return self.data[180] & 0x7

    def weight(self, dy, dx):
        return self.word(128 + 2 * (5 * (dy + 2) + (dx + 2)))

    def __eq__(self, other):
        return isinstance(other, Frame) and self.data == other.data

    def __hash__(self):
        return hash(self.data)


class Ring:
    """The 182-byte register ring; byte 0 is next to ring_in."""

    def __init__(self, data=None):
        self.bytes = list(data) if data is not None else [0] * FRAME_BYTES

    def shift(self, value):
        out = self.bytes[FRAME_BYTES - 1]
        self.bytes = [value & 0xFF] + self.bytes[:FRAME_BYTES - 1]
        return out

    @property
    def ring_out(self):
        return self.bytes[FRAME_BYTES - 1]

    def frame(self):
        return Frame(self.bytes[FRAME_BYTES - 1 - j] for j in range(FRAME_BYTES))

    def load(self, frame):
        for value in frame.data:
            self.shift(value)


# ============================================================================
# Charge records and pick words
# ============================================================================


def subfield(y, x):
    return ((y & 31) << 5) | (x & 31)


def record(index, shots, charge, field_end=False, reserved=0):
    return ((int(field_end) << 47) | ((reserved & 0x1FFF) << 34) | ((index & 0x3FF) << 24)
            | ((shots & 0xFF) << 16) | (charge & 0xFFFF))


def decode_record(value):
    return {
        "field_end": (value >> 47) & 1,
        "index":     (value >> 24) & 0x3FF,
        "shots":     (value >> 16) & 0xFF,
        "charge":    value & 0xFFFF,
    }


def pick_word(peak, index):
    return ((peak & 0xFFFF) << 10) | (index & 0x3FF)


def end_word(count):
    return (1 << 31) | (count & 0x7FF)


# ============================================================================
# Loading
# ============================================================================


def load_field(records):
    """Sums the records of one field; returns charge and shot sums per subfield."""
    charge = [0] * SUBFIELDS
    shots = [0] * SUBFIELDS
    for value in records:
        fields = decode_record(value)
        index = fields["index"]
        charge[index] = min(charge[index] + fields["charge"], CHARGE_MAX)
        shots[index] = min(shots[index] + fields["shots"], SHOTS_MAX)
    return charge, shots


# ============================================================================
# Ordering
# ============================================================================


def decay_step(n, stamp, tshift):
    return min((n >> tshift) - (stamp >> tshift), STEP_MAX)


def order_field(charge, shots, frame, trace=None):
    """Orders one loaded field; returns the pick words and the end word."""
    decay = frame.decay
    kself = frame.kself
    tshift = frame.tshift

    temp = [0] * SUBFIELDS
    stamp = [0] * SUBFIELDS
    written = [False] * SUBFIELDS
    candidates = [index for index in range(SUBFIELDS) if shots[index] > 0]

    now = 0
    words = []
    while True:
        n = now >> 5

        # Peaks from the state at the start of the pick
        best = None
        for index in candidates:
            if written[index]:
                continue
            step = decay_step(n, stamp[index], tshift)
            tdec = (temp[index] * (decay[step] + 1)) >> 16
            heat = (charge[index] * kself) >> 20
            peak = min(tdec + heat, PEAK_MAX)
            if best is None or (peak, index) < best:
                best = (peak, index)

        if best is None:
            words.append(end_word(len(words)))
            break

        peak, picked = best
        words.append(pick_word(peak, picked))
        if trace is not None:
            trace.append({"pick": picked, "now": now, "peak": peak})

        # Neighbourhood update
        py, px = picked >> 5, picked & 31
        qp = charge[picked]
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                y, x = py + dy, px + dx
                if not (0 <= y < FIELD_SIDE and 0 <= x < FIELD_SIDE):
                    continue
                index = subfield(y, x)
                step = decay_step(n, stamp[index], tshift)
                tdec = (temp[index] * (decay[step] + 1)) >> 16
                weight = frame.weight(dy, dx)
                if trace is not None:
                    trace.append({"update": index, "n": n, "stamp": stamp[index], "step": step,
                                  "temp": temp[index], "weight": weight})
                temp[index] = min(tdec + ((qp * weight) >> 20), TEMP_MAX)
                stamp[index] = n
                if dy == 0 and dx == 0:
                    written[index] = True

        now += shots[picked]

    return words


def run_field(records, frame, trace=None):
    charge, shots = load_field(records)
    return order_field(charge, shots, frame, trace)


# ============================================================================
# Command line
# ============================================================================


def describe(word):
    if word >> 31:
        return "end   count %d" % (word & 0x7FF)
    index = word & 0x3FF
    return "pick  y %2d x %2d peak %5d" % (index >> 5, index & 31, (word >> 10) & 0xFFFF)


def main(argv):
    if len(argv) != 2:
        print("usage: sfsched_model.py CASE_FILE", file=sys.stderr)
        return 2

    # Replays the fields of a generated case file and prints the order
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    from gen_cases import read_case_file
    frames, fields = read_case_file(argv[1])
    for number, field in enumerate(fields):
        print("field %d, frame %d, %d records" % (number, field["frame"], len(field["records"])))
        if field["frame"] >= len(frames):
            continue
        for word in run_field(field["records"], frames[field["frame"]]):
            print("  %08x  %s" % (word, describe(word)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
