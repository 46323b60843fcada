from dataclasses import dataclass, field

MAX32 = (1 << 32) - 1

NODES = 85
RECORDS = 849
RECORD_BEATS = 213
SLOTS = 4
UNUSED_SHAPE = 1023

NONE, HORZ, VERT, SPLIT, HORZ_A, HORZ_B, VERT_A, VERT_B, HORZ_4, VERT_4 = range(10)
PARTITION_NAMES = ["NONE", "HORZ", "VERT", "SPLIT", "HORZ_A", "HORZ_B",
                   "VERT_A", "VERT_B", "HORZ_4", "VERT_4"]

RATE_WORDS = 160
MASK_BASE = 0x100
STATUS_ADDR = 0x200
CLEAR_ADDR = 0x201
MASK_RESET = 0x3FF
RATE_BITS = 0xFFF
MASK_BITS = 0x3FF

# child squares used by the A/B partitions
AB_CHILDREN = {HORZ_A: (0, 1), HORZ_B: (2, 3), VERT_A: (0, 2), VERT_B: (1, 3)}

# own records used by each partition of a larger node
LARGE_RECORDS = {
    NONE: (0,), HORZ: (1, 2), VERT: (3, 4), SPLIT: (),
    HORZ_A: (2,), HORZ_B: (1,), VERT_A: (4,), VERT_B: (3,),
    HORZ_4: (5, 6, 7, 8), VERT_4: (9, 10, 11, 12),
}
SMALL_RECORDS = {NONE: (0,), HORZ: (1, 2), VERT: (3, 4), SPLIT: (5, 6, 7, 8)}


# tree geometry

def size_code(node):
    if node < 64:
        return 3
    if node < 80:
        return 2
    if node < 84:
        return 1
    return 0


def children(node):
    if node < 64:
        return ()
    if node < 80:
        m = node - 64
        return tuple(range(4 * m, 4 * m + 4))
    if node < 84:
        q = node - 80
        return tuple(range(64 + 4 * q, 64 + 4 * q + 4))
    return (80, 81, 82, 83)


def parent(node):
    if node < 64:
        return 64 + node // 4
    if node < 80:
        return 80 + (node - 64) // 4
    if node < 84:
        return 84
    return None


def record_count(node):
    return 9 if node < 64 else 13


def first_record(node):
    if node < 64:
        return 9 * node
    return 576 + 13 * (node - 64)


def record_index(node, shape):
    return first_record(node) + shape


def record_owner(index):
    if index < 576:
        return index // 9
    return 64 + (index - 576) // 13


def rate_address(size, context, partition):
    return 40 * size + 10 * context + partition


def partitions_allowed(node):
    return 4 if node < 64 else 10


# cost rules

def record_cost(distortion, rate, lam):
    return distortion + ((rate * lam + 256) >> 9)


def symbol_cost(rate, lam):
    return (rate * lam + 256) >> 9


def clamp(value):
    return min(max(value, 0), MAX32)


@dataclass
class Record:
    d: int = 0
    r: int = 0
    mode: int = 0
    shape: int = -1              # -1: the expected code


@dataclass
class Superblock:
    lam: int = 0
    contexts: list = field(default_factory=lambda: [0] * NODES)
    records: list = field(default_factory=lambda: [Record() for _ in range(RECORDS)])
    unused_shapes: list = field(default_factory=lambda: [UNUSED_SHAPE] * 3)
    unused_fill: list = field(default_factory=lambda: [Record() for _ in range(3)])
    reserved: int = 0            # header bits 479:186

    def shape_of(self, index):
        code = self.records[index].shape
        return index if code < 0 else code

    def shape_error(self):
        if any(self.shape_of(i) != i for i in range(RECORDS)):
            return True
        return any(code != UNUSED_SHAPE for code in self.unused_shapes)


@dataclass
class Config:
    rates: list = field(default_factory=lambda: [0] * RATE_WORDS)
    masks: list = field(default_factory=lambda: [MASK_RESET] * 4)

    def rate(self, size, context, partition):
        return self.rates[rate_address(size, context, partition)] & RATE_BITS

    def mask(self, size):
        return self.masks[size] & MASK_BITS

    def words(self):
        return list(self.rates) + list(self.masks)

    def copy(self):
        return Config(list(self.rates), list(self.masks))


# beat formats

def pack_header(sb):
    data = sb.lam & 0xFFFF
    for node, ctx in enumerate(sb.contexts):
        data |= (ctx & 3) << (16 + 2 * node)
    data |= (sb.reserved & ((1 << 294) - 1)) << 186
    return data


def pack_slot(shape, d, r, mode):
    return (shape & 0x3FF) | (d & ((1 << 28) - 1)) << 10 | (r & ((1 << 18) - 1)) << 38 \
        | (mode & ((1 << 64) - 1)) << 56


def pack_record_beat(sb, beat):
    data = 0
    for slot in range(SLOTS):
        index = SLOTS * beat + slot
        if index < RECORDS:
            rec = sb.records[index]
            word = pack_slot(sb.shape_of(index), rec.d, rec.r, rec.mode)
        else:
            fill = sb.unused_fill[index - RECORDS]
            word = pack_slot(sb.unused_shapes[index - RECORDS], fill.d, fill.r, fill.mode)
        data |= word << (120 * slot)
    return data


def superblock_beats(sb):
    beats = [(1, pack_header(sb))]
    beats += [(0, pack_record_beat(sb, b)) for b in range(RECORD_BEATS)]
    return beats


def unpack_header(data):
    lam = data & 0xFFFF
    contexts = [(data >> (16 + 2 * node)) & 3 for node in range(NODES)]
    return lam, contexts


def unpack_slot(word):
    return (word & 0x3FF, (word >> 10) & ((1 << 28) - 1),
            (word >> 38) & ((1 << 18) - 1), (word >> 56) & ((1 << 64) - 1))


# merge

@dataclass
class Decision:
    partition: list
    best: list
    sums: list
    eligible: list


def node_sums(node, sb, cfg, best, partition):
    lam = sb.lam
    size = size_code(node)
    ctx = sb.contexts[node]
    base = first_record(node)
    c = [record_cost(sb.records[base + t].d, sb.records[base + t].r, lam)
         for t in range(record_count(node))]
    s = [symbol_cost(cfg.rate(size, ctx, p), lam) for p in range(10)]
    if node < 64:
        return [clamp(c[0] + s[0]), clamp(c[1] + c[2] + s[1]), clamp(c[3] + c[4] + s[2]),
                clamp(c[5] + c[6] + c[7] + c[8] + s[3])], [True] * 4
    kids = children(node)
    b = [best[k] for k in kids]
    n = [symbol_cost(cfg.rate(size + 1, sb.contexts[k], NONE), lam) for k in kids]
    sums = [
        c[0] + s[0],
        c[1] + c[2] + s[1],
        c[3] + c[4] + s[2],
        b[0] + b[1] + b[2] + b[3] + s[3],
        (b[0] - n[0]) + (b[1] - n[1]) + c[2] + s[4],
        c[1] + (b[2] - n[2]) + (b[3] - n[3]) + s[5],
        (b[0] - n[0]) + (b[2] - n[2]) + c[4] + s[6],
        c[3] + (b[1] - n[1]) + (b[3] - n[3]) + s[7],
        c[5] + c[6] + c[7] + c[8] + s[8],
        c[9] + c[10] + c[11] + c[12] + s[9],
    ]
    structural = [True] * 10
    for p, used in AB_CHILDREN.items():
        structural[p] = all(partition[kids[i]] == NONE for i in used)
    return [clamp(v) for v in sums], structural


def decide_node(node, sb, cfg, best, partition):
    sums, structural = node_sums(node, sb, cfg, best, partition)
    mask = cfg.mask(size_code(node))
    eligible = [bool(mask >> p & 1) and structural[p] for p in range(len(sums))]
    choice = None
    for p in range(len(sums)):
        if eligible[p] and (choice is None or sums[p] < sums[choice]):
            choice = p
    if choice is None:
        choice = NONE
    return choice, sums, eligible


def decide(sb, cfg):
    partition = [None] * NODES
    best = [None] * NODES
    all_sums = [None] * NODES
    all_eligible = [None] * NODES
    for node in range(NODES):
        choice, sums, eligible = decide_node(node, sb, cfg, best, partition)
        partition[node] = choice
        best[node] = sums[choice]
        all_sums[node] = sums
        all_eligible[node] = eligible
    return Decision(partition, best, all_sums, all_eligible)


# decision items

def partition_item(node, p):
    return (node << 74) | (p << 81)


def leaf_item(sb, index):
    return (sb.records[index].mode & ((1 << 64) - 1)) | (index << 64) \
        | (record_owner(index) << 74) | (1 << 85)


def item_walk(node, decision, out):
    p = decision.partition[node]
    out.append(("part", node, p))
    kids = children(node)
    if p == SPLIT and node >= 64:
        for kid in kids:
            item_walk(kid, decision, out)
        return
    if node < 64:
        shapes = SMALL_RECORDS[p]
        out.extend(("leaf", record_index(node, t)) for t in shapes)
        return
    if p in (NONE, HORZ, VERT, HORZ_4, VERT_4):
        out.extend(("leaf", record_index(node, t)) for t in LARGE_RECORDS[p])
    elif p == HORZ_A:
        out += [("leaf", first_record(kids[0])), ("leaf", first_record(kids[1])),
                ("leaf", record_index(node, 2))]
    elif p == HORZ_B:
        out += [("leaf", record_index(node, 1)), ("leaf", first_record(kids[2])),
                ("leaf", first_record(kids[3]))]
    elif p == VERT_A:
        out += [("leaf", first_record(kids[0])), ("leaf", first_record(kids[2])),
                ("leaf", record_index(node, 4))]
    elif p == VERT_B:
        out += [("leaf", record_index(node, 3)), ("leaf", first_record(kids[1])),
                ("leaf", first_record(kids[3]))]


def items_for(sb, decision):
    walk = []
    item_walk(84, decision, walk)
    items = []
    for entry in walk:
        if entry[0] == "part":
            items.append(partition_item(entry[1], entry[2]))
        else:
            items.append(leaf_item(sb, entry[1]))
    items[0] |= 1 << 86
    items[-1] |= 1 << 87
    return items


def expected_items(sb, cfg):
    return items_for(sb, decide(sb, cfg))


def decode_item(item):
    fields = {
        "leaf": item >> 85 & 1,
        "first": item >> 86 & 1,
        "last": item >> 87 & 1,
        "node": item >> 74 & 0x7F,
        "partition": item >> 81 & 0xF,
        "record": item >> 64 & 0x3FF,
        "mode": item & ((1 << 64) - 1),
        "upper": item >> 88,
    }
    return fields


# port-level behaviour of the stream, the registers and the core reset

@dataclass
class Completed:
    superblock: Superblock
    config: Config
    items: list


class Engine:
    def __init__(self):
        self.rates = [None] * RATE_WORDS
        self.masks = [MASK_RESET] * 4
        self.shape_error = False
        self.framing_error = False
        self.dropped = 0
        self.open_header = None      # (lam, contexts, config) of the superblock being received
        self.open_records = []
        self.open_unused = []
        self.completed = []

    # registers

    def config(self):
        if any(v is None for v in self.rates):
            raise ValueError("RATE table used before it was written")
        return Config(list(self.rates), list(self.masks))

    def write(self, addr, data):
        data &= MAX32
        if addr < RATE_WORDS:
            self.rates[addr] = data & RATE_BITS
        elif MASK_BASE <= addr < MASK_BASE + 4:
            self.masks[addr - MASK_BASE] = data & MASK_BITS
        elif addr == CLEAR_ADDR:
            self.shape_error = False
            self.framing_error = False
            self.dropped = 0

    def read(self, addr):
        if addr < RATE_WORDS:
            return self.rates[addr]
        if MASK_BASE <= addr < MASK_BASE + 4:
            return self.masks[addr - MASK_BASE]
        if addr == STATUS_ADDR:
            return self.status()
        return 0

    def load(self, cfg):
        for addr, word in enumerate(cfg.rates):
            self.write(addr, word)
        for size, word in enumerate(cfg.masks):
            self.write(MASK_BASE + size, word)

    def status(self, busy=0, in_flight=0):
        return (busy | in_flight << 1 | int(self.shape_error) << 3
                | int(self.framing_error) << 4 | self.dropped << 8)

    # stream

    def beat(self, header, data):
        if header:
            if self.open_header is not None:
                self.framing_error = True
            lam, contexts = unpack_header(data)
            self.open_header = (lam, contexts, self.config())
            self.open_records = []
            self.open_unused = []
            return None
        if self.open_header is None:
            self.dropped = min(self.dropped + 1, 255)
            return None
        beat = len(self.open_records) // SLOTS
        for slot in range(SLOTS):
            shape, d, r, mode = unpack_slot(data >> (120 * slot))
            index = SLOTS * beat + slot
            if index < RECORDS:
                if shape != index:
                    self.shape_error = True
                self.open_records.append(Record(d, r, mode, shape))
            else:
                if shape != UNUSED_SHAPE:
                    self.shape_error = True
                self.open_unused.append(shape)
        if len(self.open_records) == RECORDS:
            lam, contexts, cfg = self.open_header
            sb = Superblock(lam, contexts, self.open_records, self.open_unused)
            done = Completed(sb, cfg, expected_items(sb, cfg))
            self.completed.append(done)
            self.open_header = None
            return done
        return None

    def core_reset(self):
        self.masks = [MASK_RESET] * 4
        self.shape_error = False
        self.framing_error = False
        self.dropped = 0
        self.open_header = None
        self.open_records = []
        self.open_unused = []
