import argparse
import os
import random
import sys

import pse_model as m

MAX_BEATS = 8192
MAX_ITEMS = 8192
MAX_SEGMENTS = 128
MAX_CONFIGS = 16
CONFIG_WORDS = m.RATE_WORDS + 4
EXPENSIVE = 1 << 26

BEAT_SENTINEL = (1 << 480) | int("C3" * 60, 16)
ITEM_SENTINEL = int("C3" * 20, 16)
SEGMENT_SENTINEL = int("C3" * 12, 16)
WORD_SENTINEL = 0xC3C3C3C3


def effective(cfg):
    return ([r & m.RATE_BITS for r in cfg.rates], [x & m.MASK_BITS for x in cfg.masks])


def config_address(word):
    return word if word < m.RATE_WORDS else m.MASK_BASE + word - m.RATE_WORDS


class CaseBuilder:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.configs = []
        self.engine = m.Engine()
        self.label = None
        self.beats = []
        self.segments = []
        self.items = []
        self.sb_items = []

    # configuration

    def add_config(self, cfg):
        self.configs.append(cfg.copy())
        return len(self.configs) - 1

    def load(self, index):
        self.engine.load(self.configs[index])
        self.label = index

    def write_word(self, index, word):
        self.engine.write(config_address(word), self.configs[index].words()[word])

    def expect(self, index):
        assert effective(self.engine.config()) == effective(self.configs[index]), \
            f"{self.name}: state differs from config {index}"
        self.label = index

    def reset(self):
        self.engine.core_reset()

    # stream

    def send(self, beats):
        first_beat = len(self.beats)
        first_item = len(self.items)
        stray = shape = framing = 0
        for header, data in beats:
            if header:
                self.expect(self.label)
                if self.engine.open_header is not None:
                    framing = 1
            elif self.engine.open_header is None:
                stray += 1
            before = self.engine.shape_error
            self.engine.shape_error = False
            done = self.engine.beat(header, data)
            shape |= int(self.engine.shape_error)
            self.engine.shape_error |= before
            if done is not None:
                self.items += done.items
                self.sb_items.append(done.items)
            self.beats.append((header, data))
        open_flag = int(self.engine.open_header is not None)
        self.segments.append({
            "first_beat": first_beat, "n_beats": len(beats),
            "first_item": first_item, "n_items": len(self.items) - first_item,
            "config": self.label, "dropped": min(stray, 255),
            "shape": shape, "framing": framing, "open": open_flag,
        })
        return len(self.segments) - 1

    def superblock(self, sb, start=0, stop=None):
        return self.send(m.superblock_beats(sb)[start:stop])

    # output

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        assert len(self.beats) < MAX_BEATS and len(self.items) < MAX_ITEMS
        assert len(self.segments) < MAX_SEGMENTS and len(self.configs) < MAX_CONFIGS
        with open(os.path.join(folder, "beats.hex"), "w") as out:
            for header, data in self.beats:
                out.write(f"{(header << 480) | data:0121x}\n")
            out.write(f"{BEAT_SENTINEL:0121x}\n")
        with open(os.path.join(folder, "items.hex"), "w") as out:
            for item in self.items:
                out.write(f"{item:040x}\n")
            out.write(f"{ITEM_SENTINEL:040x}\n")
        with open(os.path.join(folder, "segments.hex"), "w") as out:
            for seg in self.segments:
                word = (seg["first_beat"] | seg["n_beats"] << 16 | seg["first_item"] << 32
                        | seg["n_items"] << 48 | seg["config"] << 64 | seg["dropped"] << 72
                        | seg["shape"] << 80 | seg["framing"] << 81 | seg["open"] << 82)
                out.write(f"{word:024x}\n")
            out.write(f"{SEGMENT_SENTINEL:024x}\n")
        with open(os.path.join(folder, "configs.hex"), "w") as out:
            for cfg in self.configs:
                for word in cfg.words():
                    out.write(f"{word & m.MAX32:08x}\n")
            out.write(f"{WORD_SENTINEL:08x}\n")
        with open(os.path.join(folder, "counts.hex"), "w") as out:
            for value in (len(self.beats), len(self.segments), len(self.items),
                          len(self.configs), WORD_SENTINEL):
                out.write(f"{value:08x}\n")


# configurations

def random_config(rng, masks=None, upper=False):
    rates = []
    for _ in range(m.RATE_WORDS):
        word = rng.getrandbits(12)
        if upper:
            word |= rng.getrandbits(20) << 12
        rates.append(word)
    return m.Config(rates, list(masks) if masks else [m.MASK_RESET] * 4)


def random_masks(rng, upper=False):
    masks = [rng.getrandbits(10) for _ in range(4)]
    if upper:
        masks = [x | rng.getrandbits(22) << 10 for x in masks]
    return masks


# superblock builders

def random_contexts(rng):
    return [rng.randrange(4) for _ in range(m.NODES)]


def fill_unused(rng, sb):
    # unused slots of the last beat carry payload the engine must ignore
    sb.unused_fill = [m.Record(rng.getrandbits(28), rng.getrandbits(18), rng.getrandbits(64)) for _ in range(3)]


def random_superblock(rng, lam=None):
    sb = m.Superblock(lam=rng.getrandbits(16) if lam is None else lam,
                      contexts=random_contexts(rng))
    for i in range(m.RECORDS):
        sb.records[i] = m.Record(rng.getrandbits(28), rng.getrandbits(18), rng.getrandbits(64))
    sb.reserved = rng.getrandbits(294)
    fill_unused(rng, sb)
    return sb


def random_targets(rng, split_bias=0.35):
    targets = [None] * m.NODES
    forced = set()

    def visit(node):
        if node in forced:
            targets[node] = m.NONE
        elif node < 64:
            targets[node] = rng.randrange(4)
        elif rng.random() < split_bias:
            targets[node] = m.SPLIT
        else:
            targets[node] = rng.randrange(10)
        kids = m.children(node)
        if targets[node] in m.AB_CHILDREN:
            forced.update(kids[i] for i in m.AB_CHILDREN[targets[node]])
        for kid in kids:
            visit(kid)

    visit(84)
    return targets


def cheap_cost(rng, partition, node):
    used = len((m.SMALL_RECORDS if node < 64 else m.LARGE_RECORDS)[partition])
    if partition in m.AB_CHILDREN:
        return 300 + rng.randrange(100)
    return 1000 // used + rng.randrange(200 // used)


def target_superblock(rng, cfg, targets, lam=None, contexts=None):
    sb = m.Superblock(lam=rng.randrange(1, 65) if lam is None else lam,
                      contexts=contexts or random_contexts(rng))
    for node in range(m.NODES):
        table = m.SMALL_RECORDS if node < 64 else m.LARGE_RECORDS
        used = table[targets[node]]
        for t in range(m.record_count(node)):
            if t in used:
                d = cheap_cost(rng, targets[node], node)
            else:
                d = EXPENSIVE + rng.getrandbits(20)
            sb.records[m.record_index(node, t)] = m.Record(d, rng.randrange(1024), rng.getrandbits(64))
    sb.reserved = rng.getrandbits(294)
    fill_unused(rng, sb)
    decision = m.decide(sb, cfg)
    assert decision.partition == targets, "directed tree not reached"
    return sb


def workload_superblock(rng):
    # every node splits, so each superblock carries the full 341 items
    lam = rng.getrandbits(16)
    sb = m.Superblock(lam=lam, contexts=random_contexts(rng))
    small_r = min((1 << 18) - 1, (1 << 27) // max(lam, 1))
    for node in range(m.NODES):
        for t in range(m.record_count(node)):
            if node < 64 and t >= 5:
                rec = m.Record(rng.getrandbits(18), rng.randrange(small_r + 1), rng.getrandbits(64))
            else:
                rec = m.Record(rng.randrange(3 << 26, 1 << 28), rng.getrandbits(18), rng.getrandbits(64))
            sb.records[m.record_index(node, t)] = rec
    sb.reserved = rng.getrandbits(294)
    fill_unused(rng, sb)
    return sb


def near_tie_superblock(rng, cfg, scale, deep=False):
    # every node weighs SPLIT against one rival a few units away, so one wrong bit of a
    # child's best cost turns a decision
    # symbol costs stay below a quarter of the smallest record cost
    sb = m.Superblock(lam=rng.randrange(1 << (scale - 5)), contexts=random_contexts(rng))
    for i in range(m.RECORDS):
        sb.records[i] = m.Record((3 << 26) + rng.getrandbits(25), rng.getrandbits(10), rng.getrandbits(64))
    sb.reserved = rng.getrandbits(294)
    fill_unused(rng, sb)
    best = [None] * m.NODES
    partition = [None] * m.NODES
    split_odds = {3: 0.5, 2: 0.5, 1: 0.7, 0: rng.choice((0.2, 0.8))}
    if deep:
        split_odds.update({2: 1.0, 1: 1.0, 0: 1.0})
    for node in range(m.NODES):
        if node < 64:
            for t in range(5, 9):
                set_cost(sb, node, t, rng.randrange(1 << (scale - 1), 1 << scale))
            rivals = [m.NONE, m.HORZ, m.VERT]
        else:
            rivals = [m.NONE, m.HORZ_4, m.VERT_4]
        _, sums, _ = m.decide_node(node, sb, cfg, best, partition)
        sign = 1 if rng.random() < split_odds[m.size_code(node)] else -1
        delta = sign * rng.randrange(1 << rng.randrange(min(11, scale - 2)))
        rival = rng.choice(rivals)
        ctx = sb.contexts[node]
        own = sums[m.SPLIT] + delta - m.symbol_cost(cfg.rate(m.size_code(node), ctx, rival), sb.lam)
        shapes = (m.SMALL_RECORDS if node < 64 else m.LARGE_RECORDS)[rival]
        parts = [own // len(shapes)] * len(shapes)
        parts[0] += own - sum(parts)
        for t, cost in zip(shapes, parts):
            set_cost(sb, node, t, cost)
        choice, sums, _ = m.decide_node(node, sb, cfg, best, partition)
        assert sums[rival] == sums[m.SPLIT] + delta and choice in (rival, m.SPLIT)
        partition[node] = choice
        best[node] = sums[choice]
    assert m.decide(sb, cfg).partition == partition
    return sb


def split_targets(levels=(0, 1, 2, 3)):
    targets = []
    for node in range(m.NODES):
        targets.append(m.SPLIT if m.size_code(node) in levels else m.NONE)
    return targets


def set_cost(sb, node, shape, cost):
    rec = sb.records[m.record_index(node, shape)]
    if (rec.r * sb.lam + 256) >> 9 > cost:
        rec.r = 0
    rec.d = cost - ((rec.r * sb.lam + 256) >> 9)
    assert 0 <= rec.d < 1 << 28, f"cost {cost} out of reach at node {node} shape {shape}"


def exact_cost(sb, node, shape):
    rec = sb.records[m.record_index(node, shape)]
    return m.record_cost(rec.d, rec.r, sb.lam)


# ties: the record adjusted for each partition of a tie
TIE_RECORD = {m.NONE: 0, m.HORZ: 1, m.VERT: 3, m.SPLIT: None, m.HORZ_A: 2, m.HORZ_B: 1,
              m.VERT_A: 4, m.VERT_B: 3, m.HORZ_4: 5, m.VERT_4: 9}
TIE_RECORD_SMALL = {m.NONE: 0, m.HORZ: 1, m.VERT: 3, m.SPLIT: 5}


def make_tie(rng, sb, cfg, node, parts):
    # equal sums for parts, below every other eligible sum
    table = m.SMALL_RECORDS if node < 64 else m.LARGE_RECORDS
    adjust = TIE_RECORD_SMALL if node < 64 else TIE_RECORD
    used = set()
    for p in parts:
        used.update(table[p])
    for t in range(m.record_count(node)):
        if t not in used:
            set_cost(sb, node, t, EXPENSIVE + rng.getrandbits(16))
        else:
            set_cost(sb, node, t, 300 + rng.randrange(100))
    for p in parts:
        if adjust[p] is not None:
            sb.records[m.record_index(node, adjust[p])].d = 0
    decision = m.decide(sb, cfg)
    zero_sums = decision.sums[node]
    if m.SPLIT in parts:
        target = zero_sums[m.SPLIT]
    else:
        target = max(zero_sums[p] for p in parts) + rng.randrange(1, 500)
    for p in parts:
        if adjust[p] is None:
            continue
        t = adjust[p]
        set_cost(sb, node, t, exact_cost(sb, node, t) + target - zero_sums[p])
    decision = m.decide(sb, cfg)
    sums = decision.sums[node]
    assert all(sums[p] == target for p in parts), f"tie not exact at node {node}"
    assert decision.partition[node] == min(parts), f"tie winner wrong at node {node}"
    for p in range(len(sums)):
        if p not in parts and decision.eligible[node][p]:
            assert sums[p] > target, f"partition {p} undercuts the tie at node {node}"
    return target


def differs(sb, cfg_a, cfg_b):
    return m.expected_items(sb, cfg_a) != m.expected_items(sb, cfg_b)


def with_header(sb, other):
    return m.Superblock(other.lam, list(other.contexts), sb.records, sb.unused_shapes, sb.unused_fill, sb.reserved)


def stray_beats(sb, count, beat=1):
    data = m.superblock_beats(sb)[beat][1]
    return [(0, data)] * count


# cases

def case_workload():
    case = CaseBuilder("workload", 101)
    rng = case.rng
    case.load(case.add_config(random_config(rng)))
    for _ in range(12):
        sb = workload_superblock(rng)
        seg = case.superblock(sb)
        assert case.segments[seg]["n_items"] == 341
    return case


def case_trees():
    case = CaseBuilder("trees", 102)
    rng = case.rng
    cfg = random_config(rng)
    case.load(case.add_config(cfg))

    none_targets = [m.NONE] * m.NODES
    case.superblock(target_superblock(rng, cfg, none_targets))
    case.superblock(target_superblock(rng, cfg, split_targets()))

    def targets_with(fixed):
        for _ in range(1000):
            targets = random_targets(rng)
            for node, p in fixed.items():
                targets[node] = p
            for node in range(m.NODES - 1, 63, -1):
                if targets[node] in m.AB_CHILDREN:
                    for i in m.AB_CHILDREN[targets[node]]:
                        targets[m.children(node)[i]] = m.NONE
            if all(targets[n] == p for n, p in fixed.items()):
                return targets
        raise AssertionError("fixed targets conflict")

    for p in range(10):
        case.superblock(target_superblock(rng, cfg, targets_with({84: p})))
    for group in ((0, 1, 2, 3), (4, 5, 6, 7), (8, 9, 0, 3)):
        fixed = {84: m.SPLIT}
        fixed.update({80 + q: p for q, p in enumerate(group)})
        case.superblock(target_superblock(rng, cfg, targets_with(fixed)))
    fixed = {84: m.SPLIT, 80: m.SPLIT, 81: m.SPLIT, 82: m.SPLIT, 83: m.SPLIT}
    sixteen = list(range(10)) + [m.SPLIT] * 6
    fixed.update({64 + k: p for k, p in enumerate(sixteen)})
    for node in range(64):
        parent_p = fixed.get(m.parent(node))
        if parent_p not in m.AB_CHILDREN:
            fixed[node] = node % 4
    case.superblock(target_superblock(rng, cfg, targets_with(fixed)))
    for _ in range(4):
        case.superblock(target_superblock(rng, cfg, random_targets(rng, 0.5)))
    for scale in (10, 14, 19, 12, 17, 19, 8, 15):
        case.superblock(near_tie_superblock(rng, cfg, scale))
    # every 8x8 decision shows, and consecutive superblocks in the two slots differ
    for scale in (11, 16, 13, 18):
        case.superblock(near_tie_superblock(rng, cfg, scale, deep=True))
    return case


def saturation_rates(rng):
    cfg = random_config(rng)
    for ctx in range(4):
        cfg.rates[m.rate_address(3, ctx, m.NONE)] = 4000 + rng.randrange(96)
        cfg.rates[m.rate_address(3, ctx, m.SPLIT)] = rng.randrange(8)
    return cfg


def fill_split_sum(rng, sb, nodes, total):
    records = [m.record_index(n, t) for n in nodes for t in range(5, 9)]
    for i in records[:-1]:
        rec = sb.records[i]
        rec.r = (1 << 18) - 1 - rng.randrange(1 << 12)
        rec.d = (1 << 28) - 1 - rng.randrange(1 << 10)
    rest = total - sum(m.record_cost(sb.records[i].d, sb.records[i].r, sb.lam) for i in records[:-1])
    last = sb.records[records[-1]]
    last.r = rng.getrandbits(10)
    last.d = rest - ((last.r * sb.lam + 256) >> 9)
    assert 0 <= last.d < 1 << 28


def saturation_superblock_a(rng, cfg):
    # 8x8 nodes take SPLIT only; 16x16 SPLIT sums sit just below, at and above 2^32
    targets = [m.SPLIT] * m.NODES
    choices = [m.NONE, m.HORZ, m.VERT, m.HORZ_4, m.VERT_4]
    for k in range(16):
        targets[64 + k] = choices[k % len(choices)]
    for node in range(64):
        targets[node] = m.SPLIT
    sb = m.Superblock(lam=512, contexts=random_contexts(rng))
    for node in range(m.NODES):
        for t in range(m.record_count(node)):
            sb.records[m.record_index(node, t)] = m.Record(EXPENSIVE + rng.getrandbits(20),
                                                           rng.randrange(1024), rng.getrandbits(64))
        if node >= 64 and targets[node] != m.SPLIT:
            for t in m.LARGE_RECORDS[targets[node]]:
                set_cost(sb, node, t, 1000 + rng.randrange(500))
    offsets = [-2, -1, 0, 1, 2, 5, 100, 1000, 1 << 16, 1 << 20, -1, 0, 1, 3, 7, 1 << 21]
    for k in range(16):
        kids = m.children(64 + k)
        symbols = sum(m.symbol_cost(cfg.rate(3, sb.contexts[n], m.SPLIT), sb.lam) for n in kids)
        fill_split_sum(rng, sb, kids, (1 << 32) + offsets[k] - symbols)
    decision = m.decide(sb, cfg)
    for k in range(16):
        raw = sum(decision.best[n] for n in m.children(64 + k)) + m.symbol_cost(
            cfg.rate(2, sb.contexts[64 + k], m.SPLIT), sb.lam)
        assert raw >= m.MAX32 - 3
    assert decision.partition == targets
    return sb


def saturation_superblock_b(rng, cfg, levels):
    # below the judged level only SPLIT is enabled, and one child subtree saturates
    top = min(levels)
    judge = top - 1
    sb = m.Superblock(lam=512, contexts=random_contexts(rng))
    for node in range(m.NODES):
        for t in range(m.record_count(node)):
            sb.records[m.record_index(node, t)] = m.Record(EXPENSIVE + rng.getrandbits(20),
                                                           rng.randrange(1024), rng.getrandbits(64))
    for node in range(64):
        for t in range(5, 9):
            set_cost(sb, node, t, 5 + rng.randrange(20))
    judged = [n for n in range(m.NODES) if m.size_code(n) == judge]
    choices = [m.NONE, m.HORZ, m.VERT, m.HORZ_4, m.VERT_4]
    for index, node in enumerate(judged):
        p = choices[(index + rng.randrange(5)) % 5]
        for t in m.LARGE_RECORDS[p]:
            set_cost(sb, node, t, 1000 + rng.randrange(500))
        # saturate the subtree of one or more children
        count = 4 if index == 1 else 1
        for kid in m.children(node)[:count]:
            leaves = [kid]
            while leaves[0] >= 64:
                leaves = [c for n in leaves for c in m.children(n)]
            for leaf in leaves:
                for t in range(5, 9):
                    sb.records[m.record_index(leaf, t)] = m.Record(
                        (1 << 28) - 1 - rng.randrange(1 << 10), (1 << 18) - 1 - rng.randrange(1 << 10),
                        rng.getrandbits(64))
    decision = m.decide(sb, cfg)
    for node in judged:
        assert decision.sums[node][m.SPLIT] == m.MAX32
        assert decision.partition[node] != m.SPLIT
    return sb


def negative_ab_superblock(rng, cfg):
    # children 0 and 1 of every 16x16 node split cheaply below their NONE symbol cost
    sb = m.Superblock(lam=65535, contexts=random_contexts(rng))
    targets = split_targets((0, 1, 2))
    for node in range(64):
        targets[node] = m.SPLIT if node % 4 < 2 else m.NONE
    for node in range(m.NODES):
        for t in range(m.record_count(node)):
            sb.records[m.record_index(node, t)] = m.Record(EXPENSIVE + rng.getrandbits(20), 0,
                                                           rng.getrandbits(64))
    for node in range(64):
        if targets[node] == m.SPLIT:
            for t in range(5, 9):
                sb.records[m.record_index(node, t)].d = rng.randrange(4)
        else:
            sb.records[m.record_index(node, 0)].d = 1000 + rng.randrange(100)
    for node in range(64, 80):
        sb.records[m.record_index(node, 2)].d = rng.randrange(10)
    decision = m.decide(sb, cfg)
    for node in range(64, 80):
        raw = [decision.best[k] for k in m.children(node)]
        assert decision.sums[node][m.HORZ_A] == 0 and not decision.eligible[node][m.HORZ_A]
        assert decision.partition[node] == m.SPLIT, raw
    return sb


def tie_superblocks(rng, cfg):
    out = []
    # ties at 8x8 nodes under split 16x16 nodes, and at the other 16x16 nodes
    targets = split_targets((0, 1))
    small_ties = [(m.NONE, m.HORZ), (m.HORZ, m.VERT), (m.VERT, m.SPLIT), (m.NONE, m.HORZ, m.VERT, m.SPLIT),
                  (m.NONE, m.VERT), (m.HORZ, m.SPLIT)]
    large_ties = [(m.SPLIT, m.HORZ_A), (m.HORZ_A, m.VERT_B), (m.HORZ_B, m.VERT_A), (m.HORZ_4, m.VERT_4),
                  (m.NONE, m.VERT_4), (m.HORZ_B, m.VERT_B), (m.HORZ, m.VERT), (m.NONE, m.HORZ),
                  (m.SPLIT, m.VERT_B), (m.VERT_B, m.HORZ_4)]
    for k in range(16):
        targets[64 + k] = m.SPLIT if k < 6 else m.NONE
    for node in range(64):
        targets[node] = m.NONE
    sb = target_superblock(rng, cfg, targets)
    for node in range(24):
        make_tie(rng, sb, cfg, node, small_ties[node % len(small_ties)])
    for k in range(6, 16):
        make_tie(rng, sb, cfg, 64 + k, large_ties[k - 6])
    # parents were built before the ties: keep them split
    for node in range(64, 85):
        if node < 70 or node >= 80:
            for t in range(m.record_count(node)):
                set_cost(sb, node, t, EXPENSIVE + rng.getrandbits(16))
    decision = m.decide(sb, cfg)
    assert all(decision.partition[n] == m.SPLIT for n in range(64, 70)) and decision.partition[84] == m.SPLIT
    out.append(sb)
    # ties at 32x32 nodes
    targets = split_targets((0,))
    for node in range(84):
        targets[node] = m.NONE
    sb = target_superblock(rng, cfg, targets)
    for q, parts in enumerate([(m.SPLIT, m.HORZ_A), (m.HORZ_A, m.VERT_B), (m.HORZ_B, m.VERT_A), (m.HORZ_4, m.VERT_4)]):
        make_tie(rng, sb, cfg, 80 + q, parts)
    for t in range(13):
        set_cost(sb, 84, t, EXPENSIVE + rng.getrandbits(16))
    assert m.decide(sb, cfg).partition[84] == m.SPLIT
    out.append(sb)
    # ties at the 64x64 node
    for parts in [(m.NONE, m.HORZ, m.VERT, m.HORZ_4, m.VERT_4), (m.SPLIT, m.VERT_A), (m.HORZ_B, m.VERT_B),
                  (m.HORZ_A, m.VERT_A)]:
        targets = [m.NONE] * m.NODES
        sb = target_superblock(rng, cfg, targets)
        make_tie(rng, sb, cfg, 84, parts)
        out.append(sb)
    return out


def case_saturation():
    case = CaseBuilder("saturation", 103)
    rng = case.rng
    base = saturation_rates(rng)
    c_default = case.add_config(base)
    masks_a = [0x3FF, 0x3FF, 0x3FF, 1 << m.SPLIT]
    masks_b = [0x3FF, 0x3FF, 1 << m.SPLIT, 1 << m.SPLIT]
    masks_c = [0x3FF, 1 << m.SPLIT, 1 << m.SPLIT, 1 << m.SPLIT]
    masks_d = [1 << m.SPLIT] * 4
    c_a, c_b, c_c, c_d = (case.add_config(m.Config(list(base.rates), x))
                          for x in (masks_a, masks_b, masks_c, masks_d))
    cfgs = case.configs

    case.load(c_a)
    for _ in range(2):
        case.superblock(saturation_superblock_a(rng, cfgs[c_a]))
    case.load(c_b)
    case.superblock(saturation_superblock_b(rng, cfgs[c_b], (2, 3)))
    case.load(c_c)
    case.superblock(saturation_superblock_b(rng, cfgs[c_c], (1, 2, 3)))
    case.load(c_d)
    full = m.Superblock(lam=65535, contexts=random_contexts(rng))
    for i in range(m.RECORDS):
        full.records[i] = m.Record((1 << 28) - 1, (1 << 18) - 1, rng.getrandbits(64))
    seg = case.superblock(full)
    assert case.segments[seg]["n_items"] == 341
    assert m.decide(full, cfgs[c_d]).best[84] == m.MAX32
    case.load(c_default)
    case.superblock(negative_ab_superblock(rng, cfgs[c_default]))
    for sb in tie_superblocks(rng, cfgs[c_default]):
        case.superblock(sb)
    return case


def masks_fallback_superblock(rng, cfg):
    # 16x16 masks allow HORZ_A only: eligible where children 0 and 1 chose NONE, else NONE with c0 + S0
    targets = [m.SPLIT] * m.NODES
    for node in range(64):
        targets[node] = m.NONE
    for k in range(16):
        if k % 2 == 0:
            targets[4 * k] = m.SPLIT
    full = m.Config(list(cfg.rates), [0x3FF] * 4)
    plain = targets[:]
    for k in range(16):
        plain[64 + k] = m.SPLIT
    sb = target_superblock(rng, full, plain)
    for k in range(16):
        node = 64 + k
        set_cost(sb, node, 0, 1500 + rng.randrange(100))
        set_cost(sb, node, 2, 5000 + rng.randrange(100))
    # node 80 weighs SPLIT against NONE, with its NONE cost between the right and the wrong SPLIT sums
    decision = m.decide(sb, cfg)
    right = decision.sums[80][m.SPLIT]
    wrong = right - decision.best[64] + decision.sums[64][m.HORZ_A]
    assert decision.partition[64] == m.NONE and wrong > right + 1000
    s0 = m.symbol_cost(cfg.rate(1, sb.contexts[80], m.NONE), sb.lam)
    set_cost(sb, 80, 0, (right + wrong) // 2 - s0)
    decision = m.decide(sb, cfg)
    assert decision.partition[80] == m.SPLIT
    for k in range(16):
        expected = m.NONE if k % 2 == 0 else m.HORZ_A
        assert decision.partition[64 + k] == expected
    return sb


def ab_tie_superblock(rng, cfg_build, cfg):
    # HORZ_A against HORZ_B and VERT_A against VERT_B, with HORZ and VERT masked at 16x16
    targets = split_targets((0, 1))
    for node in range(80):
        targets[node] = m.NONE
    sb = target_superblock(rng, cfg_build, targets)
    for k in range(16):
        pair = (m.HORZ_A, m.HORZ_B) if k % 2 == 0 else (m.VERT_A, m.VERT_B)
        make_tie(rng, sb, cfg, 64 + k, pair)
    decision = m.decide(sb, cfg)
    assert all(decision.partition[n] == m.SPLIT for n in range(80, 85))
    return sb


def case_masks():
    case = CaseBuilder("masks", 104)
    rng = case.rng
    base = random_config(rng)
    split = 1 << m.SPLIT
    mask_sets = [
        [0x3FF, 0x3FF, 0x3FF, 0x3FF],
        [0x000, 0x3FF, 0x3FF, 0x3FF],
        [0x000, 0x000, 0x000, 0x000],
        [split, split, split, 0x000],
        [split, split | 1, 1 << m.HORZ_A, 0x3FF],
        [split, split, split, 0x3F0],
        [split, split, 0x3EE, 0xFFFFFC0E],
        [0x3FF, 0x3FF, 0x3F9, 0x3FF],
    ]
    for _ in range(4):
        mask_sets.append(random_masks(rng, upper=True))
    indices = [case.add_config(m.Config(list(base.rates), masks)) for masks in mask_sets]
    cfgs = case.configs
    full = cfgs[indices[0]]

    case.load(indices[0])
    case.superblock(target_superblock(rng, full, random_targets(rng, 0.5)))

    case.load(indices[1])
    targets = random_targets(rng, 0.6)
    while targets[84] == m.NONE:
        targets = random_targets(rng, 0.6)
    sb = target_superblock(rng, full, targets)
    assert differs(sb, full, cfgs[indices[1]])
    case.superblock(sb)

    case.load(indices[2])
    case.superblock(target_superblock(rng, full, split_targets()))

    case.load(indices[3])
    sb = target_superblock(rng, full, random_targets(rng, 0.5))
    assert m.decide(sb, cfgs[indices[3]]).partition[:64] == [m.NONE] * 64
    case.superblock(sb)

    case.load(indices[4])
    case.superblock(masks_fallback_superblock(rng, cfgs[indices[4]]))

    case.load(indices[5])
    sb = target_superblock(rng, full, split_targets())
    assert m.decide(sb, cfgs[indices[5]]).partition[:64] == [m.NONE] * 64
    case.superblock(sb)

    # ties under masks that remove the lower partition of each tie
    case.load(indices[6])
    tie_sb = tie_superblocks(rng, full)[0]
    assert differs(tie_sb, full, cfgs[indices[6]])
    case.superblock(tie_sb)

    case.load(indices[7])
    case.superblock(ab_tie_superblock(rng, full, cfgs[indices[7]]))

    for index in indices[8:]:
        case.load(index)
        for _ in range(2):
            case.superblock(target_superblock(rng, full, random_targets(rng, 0.5)))
        case.superblock(random_superblock(rng))
    return case


def case_stalls():
    case = CaseBuilder("stalls", 105)
    rng = case.rng
    cfg = random_config(rng)
    case.load(case.add_config(cfg))
    for k in range(8):
        if k in (1, 5):
            sb = workload_superblock(rng)
        elif k in (3, 6):
            sb = random_superblock(rng)
        else:
            sb = target_superblock(rng, cfg, random_targets(rng, 0.5))
        case.superblock(sb)
    return case


# superblocks whose items tell two configurations apart

FIRST_NODE = {0: 84, 1: 80, 2: 64, 3: 0}


def flip_superblock(rng, cfg_eval, cfg_other, size, ctx, p):
    # a tie at a visible node, broken by one changed word of the table or masks
    node = FIRST_NODE[size]
    partners = [q for q in range(m.partitions_allowed(node)) if q != p]
    rng.shuffle(partners)
    for q in partners:
        for cfg_build in (cfg_eval, cfg_other):
            targets = [m.NONE] * m.NODES
            walk = node
            while walk != 84:
                walk = m.parent(walk)
                targets[walk] = m.SPLIT
            contexts = random_contexts(rng)
            contexts[node] = ctx
            full = m.Config(list(cfg_build.rates), [m.MASK_RESET] * 4)
            sb = target_superblock(rng, full, targets, contexts=contexts)
            try:
                make_tie(rng, sb, cfg_build, node, tuple(sorted((p, q))))
            except AssertionError:
                continue
            if m.decide(sb, cfg_eval).partition[84] != targets[84]:
                continue
            if differs(sb, cfg_eval, cfg_other):
                return sb
    raise AssertionError("no superblock tells the two configurations apart")


def sensitive_change(rng, cfg, kind):
    # one RATE or MASK word changed, with superblocks of the old and the new values that it alters
    for _ in range(50):
        new = cfg.copy()
        size = rng.randrange(1, 4)
        p = rng.choice([x for x in range(4 if size == 3 else 10) if x != m.SPLIT])
        ctx = rng.randrange(4)
        if kind == "mask":
            new.masks[size] = (cfg.masks[size] & m.MASK_BITS) ^ (1 << p)
            word = m.RATE_WORDS + size
        else:
            word = m.rate_address(size, ctx, p)
            new.rates[word] = (cfg.rates[word] & m.RATE_BITS) ^ 0x800
        try:
            old_sb = flip_superblock(rng, cfg, new, size, ctx, p)
            new_sb = flip_superblock(rng, new, cfg, size, ctx, p)
        except AssertionError:
            continue
        return new, word, old_sb, new_sb
    raise AssertionError("no change that the items can show")


def case_registers():
    case = CaseBuilder("registers", 106)
    rng = case.rng
    pattern = random_config(rng, random_masks(rng, upper=True), upper=True)
    inverse = m.Config([r ^ m.MAX32 for r in pattern.rates], [x ^ m.MAX32 for x in pattern.masks])
    c_pattern = case.add_config(pattern)
    c_inverse = case.add_config(inverse)
    base = random_config(rng, upper=True)
    c_base = case.add_config(base)
    mask_cfg, mask_word, mask_old, mask_new = sensitive_change(rng, base, "mask")
    c_mask = case.add_config(mask_cfg)
    rate_cfg, rate_word, rate_old, rate_new = sensitive_change(rng, mask_cfg, "rate")
    c_rate = case.add_config(rate_cfg)
    held_mask_cfg, held_mask_word, held_mask_old, held_mask_new = sensitive_change(rng, rate_cfg, "mask")
    c_held_mask = case.add_config(held_mask_cfg)
    held_rate_cfg, held_rate_word, held_rate_old, held_rate_new = sensitive_change(rng, held_mask_cfg, "rate")
    c_held_rate = case.add_config(held_rate_cfg)

    case.load(c_pattern)
    case.load(c_inverse)
    case.load(c_base)
    # 0-3 status with one and two in flight and a header held
    for _ in range(2):
        case.superblock(target_superblock(rng, base, random_targets(rng, 0.6)))
    held = target_superblock(rng, base, random_targets(rng, 0.6))
    case.superblock(held, 0, 1)
    case.superblock(held, 1)
    # 4-7 sticky bits: shape error, short superblock, strays
    shaped = target_superblock(rng, base, random_targets(rng, 0.6))
    shaped.records[100].shape = 101
    case.superblock(shaped)
    short = target_superblock(rng, base, random_targets(rng, 0.6))
    case.superblock(short, 0, 101)
    case.superblock(target_superblock(rng, base, random_targets(rng, 0.6)))
    case.send(stray_beats(short, 5))
    # 8-9 MASK write during decision back-pressure
    case.superblock(mask_old)
    case.write_word(c_mask, mask_word)
    case.expect(c_mask)
    case.superblock(mask_new)
    # 10-11 RATE write the same way
    case.superblock(rate_old)
    case.write_word(c_rate, rate_word)
    case.expect(c_rate)
    case.superblock(rate_new)
    # 12-14 MASK write held while the input stalls mid-superblock
    case.superblock(held_mask_old, 0, 121)
    case.superblock(held_mask_old, 121)
    case.write_word(c_held_mask, held_mask_word)
    case.expect(c_held_mask)
    case.superblock(held_mask_new)
    # 15-17 RATE write held the same way
    case.superblock(held_rate_old, 0, 81)
    case.superblock(held_rate_old, 81)
    case.write_word(c_held_rate, held_rate_word)
    case.expect(c_held_rate)
    case.superblock(held_rate_new)
    return case


def case_core_reset():
    case = CaseBuilder("core_reset", 107)
    rng = case.rng
    first = random_config(rng, [x | 1 << m.SPLIT for x in random_masks(rng)])
    c_first = case.add_config(first)
    default = m.Config(list(first.rates), [m.MASK_RESET] * 4)
    c_default = case.add_config(default)
    changed, word, _, changed_sb = sensitive_change(rng, default, "rate")
    c_changed = case.add_config(changed)

    case.load(c_first)
    # 0-3 sticky bits, then two superblocks stuck behind the decision port
    shaped = target_superblock(rng, default, random_targets(rng, 0.6))
    shaped.records[7].shape = 8
    case.superblock(shaped)
    case.send(stray_beats(shaped, 4))
    for _ in range(2):
        seg = case.superblock(workload_superblock(rng))
        assert case.segments[seg]["n_items"] > 20
    case.reset()
    case.expect(c_default)
    # 4
    case.superblock(target_superblock(rng, default, random_targets(rng, 0.6)))
    # 5-6 upstream idle mid-superblock
    case.superblock(workload_superblock(rng), 0, 101)
    case.reset()
    case.superblock(target_superblock(rng, default, random_targets(rng, 0.6)))
    # 7-9 upstream carries on through the reset
    cut = workload_superblock(rng)
    case.superblock(cut, 0, 101)
    case.reset()
    case.superblock(cut, 101)
    case.superblock(target_superblock(rng, default, random_targets(rng, 0.6)))
    # 10-11 RATE write held at the reset
    case.superblock(workload_superblock(rng), 0, 51)
    case.reset()
    case.write_word(c_changed, word)
    case.expect(c_changed)
    case.superblock(changed_sb)
    # 12-15 two in flight, a header held, then the reset
    case.superblock(workload_superblock(rng))
    case.superblock(workload_superblock(rng))
    case.superblock(target_superblock(rng, changed, random_targets(rng, 0.6)), 0, 1)
    case.reset()
    case.expect(c_changed)
    case.superblock(target_superblock(rng, changed, random_targets(rng, 0.6)))
    return case


def case_cfg_reset():
    case = CaseBuilder("cfg_reset", 108)
    rng = case.rng
    base = random_config(rng)
    c_base = case.add_config(base)
    changed, word, old_sb, new_sb = sensitive_change(rng, base, "rate")
    c_changed = case.add_config(changed)
    swept = changed.copy()
    for address in range(8, 160, 19):
        swept.rates[address] = (changed.rates[address] & m.RATE_BITS) ^ 0xA5A
    case.add_config(swept)

    case.load(c_base)
    # 0-5 traffic while the register port resets
    for k in range(6):
        if k % 3 == 1:
            sb = workload_superblock(rng)
        else:
            sb = target_superblock(rng, base, random_targets(rng, 0.6))
        case.superblock(sb)
    # 6-8 held write carried out across a cfg reset
    case.superblock(old_sb, 0, 81)
    case.superblock(old_sb, 81)
    case.write_word(c_changed, word)
    case.expect(c_changed)
    case.superblock(new_sb)
    # 9-10 after the interrupted writes, with the table restored
    for _ in range(2):
        case.superblock(target_superblock(rng, changed, random_targets(rng, 0.6)))
    return case


def case_reset_edges():
    case = CaseBuilder("reset_edges", 109)
    rng = case.rng
    start = random_config(rng, [0x3FF & ~(1 << m.SPLIT), 0x1FF, 0x2DF, 0x3F7])
    c_start = case.add_config(start)
    plain = m.Config(list(start.rates), [m.MASK_RESET] * 4)
    c_plain = case.add_config(plain)
    while True:
        after_mask, mask_word, _, mask_sb = sensitive_change(rng, plain, "mask")
        kept = m.Config(list(start.rates), list(start.masks))
        kept.masks[mask_word - m.RATE_WORDS] = after_mask.masks[mask_word - m.RATE_WORDS]
        if differs(mask_sb, after_mask, kept):
            break
    c_mask = case.add_config(after_mask)
    while True:
        after_rate, rate_word, _, rate_sb = sensitive_change(rng, plain, "rate")
        if differs(rate_sb, after_rate, m.Config(list(after_rate.rates), list(after_mask.masks))):
            break
    c_rate = case.add_config(after_rate)
    read_cfg = m.Config(list(after_rate.rates), [0x155, 0x2AA, 0x0F0, 0x30F])
    c_read = case.add_config(read_cfg)
    c_after_read = case.add_config(m.Config(list(after_rate.rates), [0x3FF, 0x3FF, 0x3FF, 0x30F]))

    case.load(c_start)
    # 0-1 MASK write pending across a core reset, header offered as the reset ends
    case.superblock(target_superblock(rng, plain, random_targets(rng, 0.6)), 0, 61)
    case.reset()
    case.expect(c_plain)
    case.write_word(c_mask, mask_word)
    case.expect(c_mask)
    case.superblock(mask_sb)
    # 2-3 RATE write pending across a core reset, header offered during the reset
    case.superblock(target_superblock(rng, plain, random_targets(rng, 0.6)), 0, 61)
    case.reset()
    case.write_word(c_rate, rate_word)
    case.expect(c_rate)
    case.superblock(rate_sb)
    # 4 a read and a write pending across core resets
    case.load(c_read)
    case.reset()
    case.reset()
    case.write_word(c_read, m.RATE_WORDS + 3)
    case.expect(c_after_read)
    case.superblock(target_superblock(rng, plain, random_targets(rng, 0.6)))
    return case


def case_framing():
    case = CaseBuilder("framing", 110)
    rng = case.rng
    cfg = random_config(rng)
    case.load(case.add_config(cfg))

    def tree():
        return target_superblock(rng, cfg, random_targets(rng, 0.6))

    def check(seg, **fields):
        for key, value in fields.items():
            assert case.segments[seg][key] == value, (seg, key, case.segments[seg][key])

    first = tree()
    check(case.send(stray_beats(first, 3, beat=1)), dropped=3)
    case.superblock(first)
    check(case.superblock(tree(), 0, 213), open=1, n_items=0)
    check(case.superblock(tree()), framing=1)
    # 4-8
    case.superblock(tree())
    check(case.send(stray_beats(first, 2, beat=1)), dropped=2)
    check(case.superblock(tree(), 0, 1), open=1)
    check(case.superblock(tree(), 0, 2), framing=1, open=1)
    check(case.superblock(tree()), framing=1)
    # 9 shape codes
    shaped = tree()
    shaped.records[5].shape, shaped.records[6].shape = 6, 5
    shaped.records[600].shape = 1023
    shaped.records[848].shape = 0
    shaped.unused_shapes[1] = 0
    check(case.superblock(shaped), shape=1)
    # 10-11 abort while the lanes are busy
    check(case.superblock(workload_superblock(rng), 0, 151), open=1)
    check(case.superblock(tree()), framing=1)
    # 12 saturating count
    check(case.send(stray_beats(first, 300, beat=1)), dropped=255)
    # 13
    case.superblock(tree())
    return case


def codable_superblock(rng, cfg, node, node_ctx, child_ctx):
    # HORZ_A must win with 4500 against NONE 4800 at lambda 512
    sb = m.Superblock(lam=512, contexts=random_contexts(rng))
    targets = [m.NONE] * m.NODES
    chain = []
    walk = node
    while walk != 84:
        walk = m.parent(walk)
        chain.append(walk)
    for anc in chain:
        targets[anc] = m.SPLIT
    for n in range(m.NODES):
        for t in range(m.record_count(n)):
            sb.records[m.record_index(n, t)] = m.Record(EXPENSIVE + rng.getrandbits(16),
                                                        rng.randrange(1000), rng.getrandbits(64))
        sb.records[m.record_index(n, 0)].d = 1000 + rng.randrange(1000)
    for anc in chain:
        sb.records[m.record_index(anc, 0)].d = EXPENSIVE
    sb.contexts[node] = node_ctx
    kids = m.children(node)
    for kid in kids:
        sb.contexts[kid] = child_ctx
        set_cost(sb, kid, 0, 1000)
        # keep the grandchildren dear so the children take NONE
        for grand in m.children(kid):
            set_cost(sb, grand, 0, 5000 + rng.randrange(100))
    size = m.size_code(node)
    s0 = m.symbol_cost(cfg.rate(size, node_ctx, m.NONE), 512)
    set_cost(sb, node, 0, 4800 - s0)
    set_cost(sb, node, 2, 2000)
    decision = m.decide(sb, cfg)
    assert all(decision.best[k] == 1300 for k in kids)
    assert decision.sums[node][m.NONE] == 4800
    assert decision.sums[node][m.HORZ_A] == 4500
    assert decision.partition[node] == m.HORZ_A
    return sb


def child_split_superblock(rng, cfg):
    # node 64: child 0 has NONE 1000 and SPLIT 400, so SPLIT must beat the ineligible HORZ_A
    sb = m.Superblock(lam=0, contexts=random_contexts(rng))
    for n in range(m.NODES):
        for t in range(m.record_count(n)):
            sb.records[m.record_index(n, t)] = m.Record(EXPENSIVE + rng.getrandbits(16),
                                                        rng.getrandbits(18), rng.getrandbits(64))
        sb.records[m.record_index(n, 0)].d = 1000 + rng.randrange(100)
    for anc in (80, 84):
        sb.records[m.record_index(anc, 0)].d = EXPENSIVE
    sb.records[m.record_index(0, 0)].d = 1000
    for t in range(5, 9):
        sb.records[m.record_index(0, t)].d = 100
    for kid in (1, 2, 3):
        sb.records[m.record_index(kid, 0)].d = 1000
    sb.records[m.record_index(64, 0)].d = 5000
    sb.records[m.record_index(64, 2)].d = 1500
    decision = m.decide(sb, cfg)
    assert decision.partition[0] == m.SPLIT and decision.best[0] == 400
    assert decision.sums[64][m.HORZ_A] == 2900 and not decision.eligible[64][m.HORZ_A]
    assert decision.partition[64] == m.SPLIT and decision.best[64] == 3400
    assert decision.partition[80] == m.SPLIT and decision.partition[84] == m.SPLIT
    return sb


def case_review():
    case = CaseBuilder("review", 111)
    rng = case.rng
    cfg = random_config(rng)
    # children of the codable cases have context 2, their parents context 1
    for size in (1, 2, 3):
        cfg.rates[m.rate_address(size, 2, m.NONE)] = 300
    for size in (0, 1, 2):
        cfg.rates[m.rate_address(size, 1, m.HORZ_A)] = 500
    case.load(case.add_config(cfg))

    coarse_targets = [m.NONE] * m.NODES
    coarse_targets[84] = m.HORZ
    coarse = target_superblock(rng, cfg, coarse_targets)
    case.superblock(coarse)
    # two full trees whose items depend on their own lambda and contexts
    fulls = []
    while len(fulls) < 2:
        sb = target_superblock(rng, cfg, random_targets(rng, 0.7))
        sb.lam = rng.randrange(1024, 16384)
        items = m.expected_items(sb, cfg)
        if len(items) < 100:
            continue
        others = fulls + [coarse]
        if any(m.expected_items(with_header(sb, other), cfg) == items for other in others):
            continue
        if fulls and m.expected_items(with_header(fulls[0], sb), cfg) == m.expected_items(fulls[0], cfg):
            continue
        fulls.append(sb)
    for sb in fulls:
        case.superblock(sb)
    case.superblock(child_split_superblock(rng, cfg))
    for node in (64, 81, 84):
        case.superblock(codable_superblock(rng, cfg, node, 1, 2))
    return case


CASES = [case_workload, case_trees, case_saturation, case_masks, case_stalls, case_registers,
         case_core_reset, case_cfg_reset, case_reset_edges, case_framing, case_review]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    for build in CASES:
        case = build()
        case.write(args.out)
        print(f"{case.name}: {len(case.segments)} segments, {len(case.beats)} beats, "
              f"{len(case.items)} items, {len(case.configs)} configs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
