"""Register-level model of the lookup-error interrupt of ECO 1.

IRQ_STATUS bit 2 (LOOKUP_ERROR) and IRQ_ENABLE bit 2 as the interface
specification gives them (sections "Register map" and "Lookup-error
interrupt"). Times are in nanoseconds; an error is the time of the clk edge at
which its result leaves with result_error, and the fabric side is a list of
hclk edge times.

The specification leaves the edge of each set free within a window: no earlier
than the result's clk edge, and no later than the eighth hclk edge after it.
The model therefore gives, for each hclk edge, the set of values that the bit
may hold after it, over every choice of set edges. The bench's monitor checks
the same rules on the ports.
"""

ID_VALUE = 0x4C504D02        # release 1.3 read 0x4C504D01
LOOKUP_ERROR = 1 << 2
RSP_WAITING = 1 << 0
CMD_SPACE = 1 << 1
SET_BOUND = 8                # hclk edges from a result to the bit
STRETCH = 16                 # hclk cycles of the fabric reset's stretch


class InterruptRegisters:
    """IRQ_ENABLE, IRQ_STATUS and irq, one hclk edge at a time.

    rsp_waiting and cmd_space are the two causes that follow the queues; set
    is a set of LOOKUP_ERROR by the crossing at the edge.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 0
        self.lookup_error = 0
        self.irq = 0

    def status(self, rsp_waiting=0, cmd_space=0):
        return (LOOKUP_ERROR if self.lookup_error else 0) | (RSP_WAITING if rsp_waiting else 0) | (
            CMD_SPACE if cmd_space else 0)

    def edge(self, set_bit=False, write_status=None, write_enable=None, rsp_waiting=0, cmd_space=0):
        """One hclk edge, with the data phase of at most one write ending at it.

        irq takes the causes and enables as they stood before the edge, so it
        follows a change one cycle later. A write of 1 to IRQ_STATUS bit 2
        clears the bit unless a set meets it at the same edge; other bits of
        the write change nothing.
        """
        self.irq = int(bool(self.status(rsp_waiting, cmd_space) & self.enable))
        if set_bit:
            self.lookup_error = 1
        elif write_status is not None and write_status & LOOKUP_ERROR:
            self.lookup_error = 0
        if write_enable is not None:
            self.enable = write_enable & 0x7
        return self.lookup_error

    def read_status(self, rsp_waiting=0, cmd_space=0):
        return self.status(rsp_waiting, cmd_space)

    def read_enable(self):
        return self.enable


def first_edge_after(edges, time):
    """Index of the first hclk edge strictly after time (len(edges) if none)."""
    for index, edge in enumerate(edges):
        if edge > time:
            return index
    return len(edges)


def envelope(edges, errors, clears=(), start=0):
    """The values LOOKUP_ERROR may hold after each hclk edge.

    edges: hclk edge times, increasing. errors: clk edge times of error
    results. clears: indices of the edges that end the data phase of a write of
    1 to IRQ_STATUS bit 2. start: the bit before the first edge. Returns one
    set of values, {0}, {1} or {0, 1}, for each edge.
    """
    clears = set(clears)
    windows = []
    for leave in errors:
        first = first_edge_after(edges, leave)
        windows.append((first, first + SET_BOUND - 1))
    result = []
    for x in range(len(edges)):
        last_clear = max((c for c in clears if c <= x), default=-1)
        values = set()
        # 1: some error can be set at an edge s <= x with no clear after s
        # (a set wins over a clear at its own edge), or the start value stands
        if start and last_clear < 0:
            values.add(1)
        for first, last in windows:
            if first <= x and min(x, last) >= last_clear:
                values.add(1)
        # 0: the start value is cleared or was 0, and every error whose result
        # left before edge x can be set before the last clear
        # (its set at an edge before that clear), or can still be set after x
        can_be_zero = not start or last_clear >= 0
        for first, last in windows:
            if first <= x and not first < last_clear and not x < last:
                can_be_zero = False
        if can_be_zero:
            values.add(0)
        result.append(values)
    return result


def after_clear(errors, clear, hclk_period):
    """The values the bit may hold once every error has had its eight cycles,
    given the time of the clear's edge and no other clear or error.

    An error after the clear's edge sets the bit again; one that left eight or
    more hclk cycles before it has set the bit before it and is cleared; one
    less than eight cycles before it may go either way.
    """
    values = set()
    if not errors:
        return {0}
    if any(leave > clear for leave in errors):
        return {1}
    for leave in errors:
        if leave > clear - SET_BOUND * hclk_period:
            values.update({0, 1})
    return values or {0}


def fabric_reset_outcome(leave, first_low_edge, h16, clk_period):
    """What an error result does near a fabric reset.

    first_low_edge: the first hclk edge at which hresetn is low. h16: the 16th
    hclk edge with hresetn high. The n-th clk edge after h16 leaves at most n
    clk periods after it. Returns "before" (left before the fall: set before
    the reset cleared it, or dropped; the bit is 0 after the reset either way),
    "dropped", "synchronizer" (the third clk edge: set in a simulation without
    metastability) or "set".
    """
    if leave < first_low_edge:
        return "before"
    clk_edges_after = -(-(leave - h16) // clk_period) if leave > h16 else 0
    if clk_edges_after <= 2:
        return "dropped"
    if clk_edges_after == 3:
        return "synchronizer"
    return "set"
