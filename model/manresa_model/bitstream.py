# ============================================================================
# bitstream.py : LSB-first bit packing and extraction
# ============================================================================


class BitWriter:
    """Appends LSB-first bit fields to a bytearray."""

    FLUSH_BITS = 4096

    def __init__(self):
        self.data = bytearray()
        self.acc = 0
        self.acc_bits = 0
        self.length = 0

    def put(self, value, nbits):
        self.acc |= (value & ((1 << nbits) - 1)) << self.acc_bits
        self.acc_bits += nbits
        self.length += nbits
        if self.acc_bits >= self.FLUSH_BITS:
            self._flush(self.FLUSH_BITS)

    def put_bits_from(self, source, start, nbits):
        # Copy in large chunks so long ranges stay linear in time.
        chunk = 1 << 16
        while nbits > 0:
            take = min(nbits, chunk)
            self.put(read_bits(source, start, take), take)
            start += take
            nbits -= take

    def _flush(self, nbits):
        nbytes = nbits // 8
        self.data += (self.acc & ((1 << (8 * nbytes)) - 1)).to_bytes(nbytes, "little")
        self.acc >>= 8 * nbytes
        self.acc_bits -= 8 * nbytes

    def getvalue(self):
        tail = (self.acc_bits + 7) // 8
        return bytes(self.data) + self.acc.to_bytes(tail, "little")


def read_bits(buffer, start, nbits):
    """Bits start .. start+nbits-1 of an LSB-first buffer, as an integer."""
    first = start >> 3
    last = (start + nbits + 7) >> 3
    value = int.from_bytes(buffer[first:last], "little") >> (start & 7)
    return value & ((1 << nbits) - 1)


def flip_bit(buffer, position):
    buffer[position >> 3] ^= 1 << (position & 7)
