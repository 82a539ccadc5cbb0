"""Saltator-SCPA reference model"""

LANES = 8
CELLS = 128
POOL_SIZES = (32, 32, 64)
CELL_LIMIT = 1024
AXIS_LIMIT = 768

OFF, PLUS_I, MINUS_I, PLUS_Q, MINUS_Q = 0, 1, 2, 3, 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Grid and table

def grid_index(x):
    u = signed(x, 12) + 2048
    t = 15 * u
    return t >> 12, (t >> 4) & 0xFF


def node_bank(i, j):
    return 2 * (i % 2) + (j % 2)


def node_address(i, j):
    return 8 * (i >> 1) + (j >> 1)


def pack_node(corrected_i, corrected_q):
    return ((corrected_q & 0x3FFF) << 14) | (corrected_i & 0x3FFF)


def unpack_node(word):
    return signed(word, 14), signed(word >> 14, 14)


class Table:
    """Node table held as eight banks, two copies of four"""

    def __init__(self, nodes=None):
        self.banks = [[0] * 64 for _ in range(8)]
        if nodes is not None:
            for index, word in enumerate(nodes):
                self.write(index, word)

    def write(self, index, word):
        i, j = index >> 4, index & 15
        for sample in range(2):
            self.banks[4 * sample + node_bank(i, j)][node_address(i, j)] = word & 0xFFFFFFF

    def node(self, i, j, sample=0):
        return self.banks[4 * sample + node_bank(i, j)][node_address(i, j)]

    def read_square(self, i, j, sample=0):
        """One read of each bank, then the parity swap into N00, N10, N01, N11"""
        row_parity, column_parity = i % 2, j % 2
        bank_rows = (i >> 1, (i + 1) >> 1) if row_parity == 0 else ((i + 1) >> 1, i >> 1)
        bank_columns = (j >> 1, (j + 1) >> 1) if column_parity == 0 else ((j + 1) >> 1, j >> 1)
        outputs = [0] * 4
        for row_bit in range(2):
            for column_bit in range(2):
                address = 8 * bank_rows[row_bit] + bank_columns[column_bit]
                outputs[2 * row_bit + column_bit] = self.banks[4 * sample + 2 * row_bit + column_bit][address]

        def pick(di, dj):
            return outputs[2 * ((row_parity + di) % 2) + ((column_parity + dj) % 2)]

        return pick(0, 0), pick(1, 0), pick(0, 1), pick(1, 1)


def interpolate(n00, n10, n01, n11, fx, fy):
    r0 = 256 * n00 + fx * (n10 - n00)
    r1 = 256 * n01 + fx * (n11 - n01)
    return (256 * r0 + fy * (r1 - r0)) >> 16


def predistort(table, sample_i, sample_q, sample=0):
    i, fx = grid_index(sample_i)
    j, fy = grid_index(sample_q)
    corners = [unpack_node(word) for word in table.read_square(i, j, sample)]
    v_i = interpolate(*(corner[0] for corner in corners), fx, fy)
    v_q = interpolate(*(corner[1] for corner in corners), fx, fy)
    return v_i, v_q


# Quantizer and saturation

def quantize(v, residue):
    u = 3 * v + residue
    return u >> 5, u & 31


def saturate(n_i, n_q):
    a, b = abs(n_i), abs(n_q)
    if a + b > CELL_LIMIT:
        excess = a + b - CELL_LIMIT
        if a >= b:
            give_small = min(excess // 2, b)
            b -= give_small
            a -= excess - give_small
        else:
            give_small = min(excess // 2, a)
            a -= give_small
            b -= excess - give_small
    return (-a if n_i < 0 else a), (-b if n_q < 0 else b)


def clipped(n_i, n_q):
    """True when saturation removes cells from the sample"""
    return abs(n_i) + abs(n_q) > CELL_LIMIT


# Clip report latency in ring_clk edges after E8: the bit is set by CLIP_EDGES_LAST through some
# request, and a beat's own request sets it by CLIP_EDGES_OWN after a clear
CLIP_EDGES_FIRST = 3
CLIP_EDGES_LAST = 5
CLIP_EDGES_OWN = 9


# Top ring registers
BLOCK_ID = 0x53435041
REVISION = 0x00000105
REGISTER_CTRL, REGISTER_STATUS, REGISTER_ID, REGISTER_REVISION = 0x00, 0x01, 0x02, 0x03
TX_ACTIVE, TABLE_BUSY, CORE_IN_RESET = 0, 1, 2
WRITE_DROPPED, TABLE_OVERRUN, TABLE_LOST, CLIPPED, TABLE_DONE = 8, 9, 10, 11, 12
STICKY_BITS = (WRITE_DROPPED, TABLE_OVERRUN, TABLE_LOST, CLIPPED, TABLE_DONE)


def revision_fields(value):
    """Major and minor release of a REVISION read, None where other bits are set"""
    if value & ~0xFFFF:
        return None
    return (value >> 8) & 0xFF, value & 0xFF


def sticky_edge(status, set_bits=(), clear_word=0, ring_reset=False):
    """STATUS after one ring_clk edge: a set wins over a write 1 to clear"""
    if ring_reset:
        return 0
    for bit in STICKY_BITS:
        if (clear_word >> bit) & 1:
            status &= ~(1 << bit)
    for bit in set_bits:
        status |= 1 << bit
    return status


def table_write_end(status, applied, ring_reset=False):
    """STATUS after the edge at which a table write in flight ends, applied or lost to a core reset"""
    events = (TABLE_DONE,) if applied else (TABLE_LOST,)
    return sticky_edge(status & ~(1 << TABLE_BUSY), events, ring_reset=ring_reset)


def lane_split(magnitude_i, magnitude_q):
    a, r = divmod(magnitude_i, 8)
    b, q = divmod(magnitude_q, 8)
    return [(a + (1 if k < r else 0), b + (1 if k >= 8 - q else 0)) for k in range(LANES)]


def lane_fields(n_i, n_q):
    """Per lane (count I, sign I, count Q, sign Q) for one saturated sample"""
    split = lane_split(abs(n_i), abs(n_q))
    return [(count_i, int(n_i < 0), count_q, int(n_q < 0)) for count_i, count_q in split]


def lane_word(fields0, fields1):
    word = 0
    for sample, (count_i, sign_i, count_q, sign_q) in enumerate((fields0, fields1)):
        half = count_i | (sign_i << 7) | (count_q << 8) | (sign_q << 15)
        word |= half << (16 * sample)
    return word


def unpack_lane_word(word):
    fields = []
    for sample in range(2):
        half = (word >> (16 * sample)) & 0xFFFF
        fields.append((half & 0x7F, (half >> 7) & 1, (half >> 8) & 0x7F, (half >> 15) & 1))
    return fields


class SamplePath:
    """Top sample path from the input register to the lane words"""

    def __init__(self, table):
        self.table = table
        self.residue = [0, 0]
        self.clipped = False

    def reset(self):
        self.residue = [0, 0]

    def cycle(self, tdata, tvalid=1, transmit=1):
        """Return the saturated counts of both samples and the eight lane words"""
        counts = []
        self.clipped = False
        for sample in range(2):
            if tvalid:
                field = (tdata >> (24 * sample)) & 0xFFFFFF
                x_i, x_q = signed(field, 12), signed(field >> 12, 12)
            else:
                x_i, x_q = 0, 0
            if not transmit:
                self.residue = [0, 0]
                counts.append((0, 0))
                continue
            v_i, v_q = predistort(self.table, x_i, x_q, sample)
            n_i, self.residue[0] = quantize(v_i, self.residue[0])
            n_q, self.residue[1] = quantize(v_q, self.residue[1])
            self.clipped = self.clipped or clipped(n_i, n_q)
            counts.append(saturate(n_i, n_q))
        lanes0 = lane_fields(*counts[0])
        lanes1 = lane_fields(*counts[1])
        return counts, [lane_word(lanes0[k], lanes1[k]) for k in range(LANES)]


# Lane cells

def pool_split(count_i, count_q):
    """Counts taken by the I pool, the Q pool and the shared pool (I part, Q part)"""
    return min(count_i, 32), min(count_q, 32), max(count_i - 32, 0), max(count_q - 32, 0)


def mask_bits(mask_registers):
    """128-bit repair mask from MASK0 to MASK3"""
    value = 0
    for index, register in enumerate(mask_registers):
        value |= (register & 0xFFFFFFFF) << (32 * index)
    return value


class Lane:
    """Pool pointers, rotation and cell states of one lane"""

    def __init__(self, rotation_step=1, mask=0):
        assert rotation_step in (1, 2, 4)
        self.step = rotation_step
        self.mask = mask
        self.pointers = [0, 0, 0]

    def reset(self):
        self.pointers = [0, 0, 0]

    def start(self, position):
        return position - position % self.step

    def cycle(self, word):
        """Cell states [cell][sample] for one lane word, then advance the pointers"""
        fields = unpack_lane_word(word)
        states = [[OFF, OFF] for _ in range(CELLS)]
        used = [[0, 0], [0, 0], [0, 0]]
        for sample, (count_i, sign_i, count_q, sign_q) in enumerate(fields):
            in_i, in_q, shared_i, shared_q = pool_split(count_i, count_q)
            state_i = MINUS_I if sign_i else PLUS_I
            state_q = MINUS_Q if sign_q else PLUS_Q
            pools = (
                (0, 0, in_i, lambda k: state_i),
                (1, 32, in_q, lambda k: state_q),
                (2, 64, shared_i + shared_q, lambda k: state_i if k < shared_i else state_q),
            )
            for pool, base, count, state_of in pools:
                size = POOL_SIZES[pool]
                position = (self.pointers[pool] + (used[pool][0] if sample else 0)) % size
                first = self.start(position)
                for k in range(count):
                    cell = base + (first + k) % size
                    if not (self.mask >> cell) & 1:
                        states[cell][sample] = state_of(k)
                used[pool][sample] = count
        for pool in range(3):
            self.pointers[pool] = (self.pointers[pool] + used[pool][0] + used[pool][1]) % POOL_SIZES[pool]
        return states


def cell_word(states):
    word = 0
    for cell in range(CELLS):
        for sample in range(2):
            word |= states[cell][sample] << (6 * cell + 3 * sample)
    return word


def decode_cell_word(word):
    return [[(word >> (6 * cell + 3 * sample)) & 7 for sample in range(2)] for cell in range(CELLS)]


# Tables

def ramp_table():
    """Corrected value equal to the grid position, 1092 per grid step, zero at the centre"""
    nodes = []
    for i in range(16):
        for j in range(16):
            nodes.append(pack_node(546 * (2 * i - 15), 546 * (2 * j - 15)))
    return nodes
