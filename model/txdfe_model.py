"""Bit-exact, cycle-based reference model of the Flagstone-TXDFE macro."""

import re
from dataclasses import dataclass, field
from pathlib import Path

CHAINS = 8
IDLE_CODE = 16
FIFO_DEPTH = 4
CAPTURE_SAMPLES = 2048
ID_VALUE = 0x54584446

ADDR_ID = 0x0000
ADDR_CONFIG = 0x0004
ADDR_STREAM = 0x0008
ADDR_STATUS = 0x000C
ADDR_SWAP = 0x0010
ADDR_CAPTURE = 0x0014
ADDR_CAPTURE_TIME = 0x0018

OKAY = 0
ERROR = 1


def package_taps(path=Path(__file__).resolve().parent.parent / "rtl" / "txdfe_pkg.sv"):
    found = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not found:
        raise ValueError(f"no TAPS parameter in {path}")
    return int(found[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


# predistorter arithmetic

def magnitude8(x):
    bits = (x >> 7) & 0xFF
    return bits ^ 0xFF if x < 0 else bits


def gain_index(xi, xq):
    mi = magnitude8(xi)
    mq = magnitude8(xq)
    return min((mi * mi + mq * mq) >> 12, 15)


def round_saturate(acc):
    return clamp((acc + 512) >> 10, -32768, 32767)


def predistort(history, gains):
    """history[k] is x(n-k) as (xi, xq); gains[k][index] is (gi, gq) of tap k."""
    acc_i = 0
    acc_q = 0
    for tap, (xi, xq) in enumerate(history):
        gi, gq = gains[tap][gain_index(xi, xq)]
        acc_i += gi * xi - gq * xq
        acc_q += gi * xq + gq * xi
    return round_saturate(acc_i), round_saturate(acc_q)


# modulator

class NoiseShaper:
    def __init__(self):
        self.errors = [0, 0, 0, 0]
        self.overloads = set()

    def clear(self):
        self.errors = [0, 0, 0, 0]

    def step(self, u, table):
        e1, e2, e3, e4 = self.errors
        v = u + 4 * e1 - 6 * e2 + 4 * e3 - e4
        assert abs(v) < 1 << 18
        decision = ((v + 2048) >> 12) + 16
        code = clamp(decision, 0, 31)
        level = table[code]
        if level is None:
            raise ValueError(f"DAC-level entry {code} was never loaded")
        residue = v - 4096 * (code - 16) - 8 * level
        error = clamp(residue, -8192, 8191)
        self.errors = [error, e1, e2, e3]

        # saturations seen, for tests that must reach them
        if decision != code:
            self.overloads.add("code high" if decision > code else "code low")
        if residue != error:
            self.overloads.add("residue high" if residue > error else "residue low")
        return code


# words at the ports

def split_beat(tdata):
    samples = []
    for chain in range(CHAINS):
        word = (tdata >> (32 * chain)) & 0xFFFFFFFF
        samples.append((signed(word, 16), signed(word >> 16, 16)))
    return samples


def join_codes(codes):
    dac = 0
    for chain, (code_i, code_q) in enumerate(codes):
        dac |= ((code_q << 5) | code_i) << (10 * chain)
    return dac


def capture_word(x, y):
    return ((y[1] & 0xFFFF) << 48) | ((y[0] & 0xFFFF) << 32) | ((x[1] & 0xFFFF) << 16) | (x[0] & 0xFFFF)


def gain_address(tile, tap, entry):
    return 0x1000 | (tile << 8) | (tap << 6) | (entry << 2)


def level_address(tile, rail, entry):
    return 0x2000 | (tile << 8) | (rail << 7) | (entry << 2)


def gain_word(gi, gq):
    return ((gq & 0xFFF) << 12) | (gi & 0xFFF)


@dataclass
class Access:
    write: bool
    address: int
    data: int = 0
    size: int = 2


@dataclass
class Inputs:
    valid: int = 0
    data: int = 0
    last: int = 0
    sync: int = 0
    reset: int = 0


@dataclass
class Outputs:
    tready: int
    dac: int
    sync_out: int
    settled: bool = True
    captures: list = field(default_factory=list)


class Txdfe:
    """The macro, one call of step() for each rising edge of core_clk."""

    def __init__(self, taps):
        assert 1 <= taps <= 3
        self.taps = taps
        self.gains = [[[[None] * 16 for _ in range(taps)] for _ in range(2)] for _ in range(CHAINS)]
        self.levels = [[[None] * 32 for _ in range(2)] for _ in range(CHAINS)]
        self.memory = [None] * CAPTURE_SAMPLES
        self.immediate_delay = 6
        self.edge = -1
        self.history = {}
        self.banks = {}
        self.enables = {}
        self.reset_state()
        self.in_reset = False
        self.tready = 1

    def preload(self, accesses):
        """Accesses executed while the macro is idle, before edge 0; immediate swaps are complete afterwards."""
        results = []
        for access in accesses:
            results.append(self.execute(access))
            for _, mask in self.exchanges:
                for tile in range(CHAINS):
                    self.active[tile] ^= mask >> tile & 1
                self.swap_pending = False
            self.exchanges = []
        return results

    # reset

    def reset_state(self):
        self.fifo = []
        self.input_register = None
        self.running = False
        self.tready = 0
        self.level = 1
        self.underflow = 0
        self.active = [0] * CHAINS
        self.swap_last = 0
        self.swap_pending = False
        self.swap_waiting = False
        self.swap_mask = 0
        self.swap_edge = None
        self.exchanges = []
        self.capture_chain = 0
        self.capture_trigger = 0
        self.capture_armed = False
        self.capture_running = False
        self.capture_done = False
        self.capture_time = 0
        self.capture_edge = None
        self.capture_first = None
        self.sync_register = 0
        self.shapers = [[NoiseShaper(), NoiseShaper()] for _ in range(CHAINS)]
        self.in_reset = True
        self.reset_edges = 0

    def sample(self, edge):
        return self.history.get(edge, [(0, 0)] * CHAINS)

    # register access

    def status(self):
        banks = sum(bit << chain for chain, bit in enumerate(self.active))
        return (self.underflow | self.swap_pending << 1 | self.capture_armed << 2 | self.capture_running << 3
                | self.capture_done << 4 | banks << 8)

    def execute(self, access):
        """Executes an access in the core domain at the current edge, after the strobe of that edge; returns (resp, rdata)."""
        address = access.address
        if access.size != 2 or self.in_reset:
            return ERROR, 0
        if address & 0x3:
            raise ValueError(f"unaligned address {address:#x}")
        capture_busy = self.capture_armed or self.capture_running
        registers = {ADDR_ID: ID_VALUE, ADDR_CONFIG: self.taps, ADDR_STREAM: self.level, ADDR_STATUS: self.status(),
                     ADDR_SWAP: self.swap_last | self.swap_pending << 16,
                     ADDR_CAPTURE: (self.capture_chain | self.capture_trigger << 3 | self.capture_armed << 4
                                    | self.capture_running << 5 | self.capture_done << 6),
                     ADDR_CAPTURE_TIME: self.capture_time}
        if not access.write:
            if address in registers:
                return OKAY, registers[address]
            if 0x8000 <= address <= 0xBFFC:
                if capture_busy:
                    return ERROR, 0
                word = self.memory[(address >> 3) & 0x7FF]
                if word is None:
                    raise ValueError(f"capture word {(address >> 3) & 0x7FF} was never written")
                return OKAY, (word >> 32) & 0xFFFFFFFF if address & 0x4 else word & 0xFFFFFFFF
            return ERROR, 0
        data = access.data
        if address == ADDR_STREAM:
            self.level = data & 3 or 1
        elif address == ADDR_STATUS:
            if data & 1:
                self.underflow = 0
        elif address == ADDR_SWAP:
            if data >> 9 & 1:
                if not self.swap_waiting:
                    return ERROR, 0
                self.swap_waiting = False
                self.swap_pending = False
            else:
                if self.swap_pending:
                    return ERROR, 0
                self.swap_last = data & 0x1FF
                self.swap_mask = data & 0xFF
                self.swap_pending = True
                self.swap_edge = self.edge
                if data >> 8 & 1:
                    self.swap_waiting = True
                else:
                    self.exchanges.append((self.edge + 3, self.swap_mask))
        elif address == ADDR_CAPTURE:
            if data >> 5 & 1:
                if not self.capture_armed:
                    return ERROR, 0
                self.capture_armed = False
            else:
                if capture_busy:
                    return ERROR, 0
                self.capture_chain = data & 7
                self.capture_trigger = data >> 3 & 1
                if data >> 4 & 1:
                    self.capture_done = False
                    self.capture_edge = self.edge
                    if self.capture_trigger:
                        self.capture_armed = True
                    else:
                        self.start_capture(self.edge + self.immediate_delay)
        elif 0x1000 <= address <= 0x17FC:
            tile, tap, entry = address >> 8 & 7, address >> 6 & 3, address >> 2 & 15
            if tap >= self.taps or self.swap_pending:
                return ERROR, 0
            self.gains[tile][1 - self.active[tile]][tap][entry] = (signed(data, 12), signed(data >> 12, 12))
        elif 0x2000 <= address <= 0x27FC:
            tile, rail, entry = address >> 8 & 7, address >> 7 & 1, address >> 2 & 31
            self.levels[tile][rail][entry] = signed(data, 8)
        else:
            return ERROR, 0
        return OKAY, 0

    def start_capture(self, first_edge):
        self.capture_armed = False
        self.capture_running = True
        self.capture_first = first_edge

    def enables_at(self, edge):
        return self.enables.get(edge, (0, 0))

    # one edge

    def step(self, inputs, accesses=()):
        self.edge += 1
        edge = self.edge
        if inputs.reset:
            self.reset_state()
        elif self.in_reset:
            self.reset_edges += 1
            # the synchronizer and its distribution register hold the units in reset for three edges after release
            if self.reset_edges > 3:
                self.in_reset = False
        if self.in_reset:
            return self.step_in_reset(inputs), [(ERROR, 0)] * len(accesses)

        # sync register, then the strobe, then accesses executed at this edge
        self.sync_register = inputs.sync
        strobe = inputs.sync >> 23 & 1
        self.enables[edge] = (inputs.sync & 0xFF, inputs.sync >> 8 & 0x7FFF)
        if strobe and self.swap_waiting and self.swap_edge < edge:
            self.swap_waiting = False
            self.exchanges.append((edge + 3, self.swap_mask))
        if strobe and self.capture_armed and self.capture_edge < edge:
            self.start_capture(edge + 5)
        results = [self.execute(access) for access in accesses]

        for when, mask in [item for item in self.exchanges if item[0] == edge]:
            for tile in range(CHAINS):
                if mask >> tile & 1:
                    self.active[tile] ^= 1
            self.swap_pending = False
        self.exchanges = [item for item in self.exchanges if item[0] != edge]
        self.banks[edge] = list(self.active)

        popped = self.stream_edge(inputs, edge)
        self.history[edge] = popped
        codes, captures = self.datapath(edge)
        return Outputs(self.tready, join_codes(codes), self.sync_register, True, captures), results

    def step_in_reset(self, inputs):
        edge = self.edge
        self.history.clear()
        self.banks.clear()
        self.enables.clear()
        self.history[edge] = [(0, 0)] * CHAINS
        self.banks[edge] = list(self.active)
        return Outputs(0, join_codes([(IDLE_CODE, IDLE_CODE)] * CHAINS), 0, False)

    def stream_edge(self, inputs, edge):
        accepted = inputs.valid and self.tready
        popped = [(0, 0)] * CHAINS
        if not self.running and self.fifo:
            oldest_age = edge - self.fifo[0][2] - 1
            if (len(self.fifo) >= self.level or oldest_age >= self.level - 1
                    or any(entry[1] for entry in self.fifo)):
                self.running = True
        if self.running:
            if self.fifo:
                data, last, _ = self.fifo.pop(0)
                popped = split_beat(data)
                if last:
                    self.running = False
            else:
                self.underflow = 1
        if self.input_register is not None:
            self.fifo.append((*self.input_register, edge))
        assert len(self.fifo) < FIFO_DEPTH, "FIFO overflow is outside the model"
        self.input_register = (inputs.data, inputs.last) if accepted else None
        self.tready = 1
        return popped

    def datapath(self, edge):
        pop = edge - 10
        bank = self.banks.get(pop + 3, self.active)
        enables = self.enables_at(edge - 3)[0]
        codes = []
        captures = []
        for chain in range(CHAINS):
            history = [self.sample(pop - tap)[chain] for tap in range(self.taps)]
            gains = self.gains[chain][bank[chain]]
            for tap, (xi, xq) in enumerate(history):
                if gains[tap][gain_index(xi, xq)] is None:
                    raise ValueError(f"gain of tile {chain} tap {tap} entry {gain_index(xi, xq)} was never loaded")
            y = predistort(history, gains)
            captures.append(capture_word(history[0], y))
            shapers = self.shapers[chain]
            if enables >> chain & 1:
                codes.append(tuple(shapers[rail].step(y[rail], self.levels[chain][rail]) for rail in range(2)))
            else:
                shapers[0].clear()
                shapers[1].clear()
                codes.append((IDLE_CODE, IDLE_CODE))
        if self.capture_running and edge >= self.capture_first:
            index = edge - self.capture_first
            if index == 0:
                self.capture_time = self.enables_at(edge - 5)[1]
            self.memory[index] = captures[self.capture_chain]
            if index == CAPTURE_SAMPLES - 1:
                self.capture_running = False
                self.capture_done = True
        for stale in [key for key in self.history if key < edge - 16]:
            del self.history[stale]
        return codes, captures
