"""Byte output with carry resolution by a count of pending 0xFF bytes."""


class CarrySink:
    """Takes 9-bit values (carry in bit 8) and returns settled bytes.

    The newest byte is held back, together with any run of 0xFF bytes after
    it, because a later carry can still reach them. A carry adds one to the
    held byte and turns the pending run into zeros.
    """

    def __init__(self):
        self.out = bytearray()
        self.held = None
        self.pending = 0

    def push(self, value):
        assert 0 <= value < 0x200
        carry = value >> 8
        byte = value & 0xFF

        if self.held is None:
            assert carry == 0, "carry out of the first byte"
            self.held = byte
            return

        if carry:
            assert self.held < 0xFF, "carry into a settled byte"
            self.out.append(self.held + 1)
            self.out.extend(b"\x00" * self.pending)
            self.pending = 0
            self.held = byte
        elif byte == 0xFF:
            self.pending += 1
        else:
            self.out.append(self.held)
            self.out.extend(b"\xff" * self.pending)
            self.pending = 0
            self.held = byte

    def finish(self):
        if self.held is not None:
            self.out.append(self.held)
            self.out.extend(b"\xff" * self.pending)
        self.held = None
        self.pending = 0
        return bytes(self.out)
