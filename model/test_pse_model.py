import sys

import pse_model as m

EXPENSIVE = 1 << 27


def flat_superblock(lam=0, cost=EXPENSIVE):
    sb = m.Superblock(lam=lam)
    for i in range(m.RECORDS):
        sb.records[i] = m.Record(d=cost, r=0, mode=(i * 0x9E3779B97F4A7C15) & ((1 << 64) - 1))
    return sb


def zero_config():
    return m.Config([0] * m.RATE_WORDS, [m.MASK_RESET] * 4)


def set_cost(sb, node, shape, value):
    sb.records[m.record_index(node, shape)].d = value


def test_record_cost_rounding():
    assert m.record_cost(0, 1, 256) == 1
    assert m.record_cost(0, 1, 255) == 0
    assert m.record_cost(7, 3, 512) == 10
    assert m.record_cost((1 << 28) - 1, (1 << 18) - 1, 0xFFFF) < 1 << 29


def test_symbol_cost():
    assert m.symbol_cost(300, 512) == 300
    assert m.symbol_cost(1, 256) == 1
    assert m.symbol_cost(4095, 65535) == (4095 * 65535 + 256) >> 9


def test_geometry():
    assert m.children(84) == (80, 81, 82, 83)
    assert m.children(81) == (68, 69, 70, 71)
    assert m.children(79) == (60, 61, 62, 63)
    assert m.first_record(84) + 12 == m.RECORDS - 1
    assert m.record_owner(575) == 63 and m.record_owner(576) == 64
    assert m.record_owner(848) == 84
    assert all(m.parent(k) == 84 for k in (80, 81, 82, 83))
    assert m.rate_address(3, 3, 9) == 0x9F


def test_all_none():
    sb = flat_superblock()
    for node in range(m.NODES):
        set_cost(sb, node, 0, 10)
    items = m.expected_items(sb, zero_config())
    assert len(items) == 2
    first = m.decode_item(items[0])
    leaf = m.decode_item(items[1])
    assert first["first"] and not first["last"] and not first["leaf"]
    assert first["node"] == 84 and first["partition"] == m.NONE
    assert leaf["leaf"] and leaf["last"] and leaf["record"] == 836 and leaf["node"] == 84
    assert leaf["mode"] == sb.records[836].mode


def test_all_split():
    sb = flat_superblock()
    for node in range(64):
        for shape in range(5, 9):
            set_cost(sb, node, shape, 1)
    items = m.expected_items(sb, zero_config())
    assert len(items) == 341
    decoded = [m.decode_item(x) for x in items]
    assert sum(1 for d in decoded if d["leaf"]) == 256
    assert [d["node"] for d in decoded[:3]] == [84, 80, 64]
    assert decoded[3]["node"] == 0 and decoded[3]["partition"] == m.SPLIT
    assert [d["record"] for d in decoded[4:8]] == [5, 6, 7, 8]


def test_tie_goes_to_lower_partition():
    sb = flat_superblock()
    set_cost(sb, 0, 1, 50)
    set_cost(sb, 0, 2, 50)
    set_cost(sb, 0, 3, 60)
    set_cost(sb, 0, 4, 40)
    decision = m.decide(sb, zero_config())
    assert decision.partition[0] == m.HORZ
    assert decision.best[0] == 100


def test_none_fallback_with_empty_mask():
    sb = flat_superblock(lam=512)
    cfg = zero_config()
    cfg.masks[3] = 0x3F0
    cfg.rates[m.rate_address(3, 0, m.NONE)] = 77
    decision = m.decide(sb, cfg)
    assert decision.partition[5] == m.NONE
    assert decision.best[5] == EXPENSIVE + 77


def test_split_saturates():
    sb = flat_superblock(cost=(1 << 28) - 1)
    cfg = zero_config()
    cfg.masks = [1 << m.SPLIT] * 4
    decision = m.decide(sb, cfg)
    assert decision.sums[64][m.SPLIT] == 16 * ((1 << 28) - 1)
    assert decision.sums[80][m.SPLIT] == m.MAX32
    assert decision.best[84] == m.MAX32 and decision.partition[84] == m.SPLIT


def test_ab_requires_children_none():
    # child 0 of node 64 is cheaper split, so HORZ_A is out even though it sums lower
    sb = flat_superblock()
    set_cost(sb, 0, 0, 1000)
    for shape in range(5, 9):
        set_cost(sb, 0, shape, 100)
    for node in (1, 2, 3):
        set_cost(sb, node, 0, 1000)
    set_cost(sb, 64, 2, 1500)
    decision = m.decide(sb, zero_config())
    assert decision.partition[0] == m.SPLIT
    assert not decision.eligible[64][m.HORZ_A]
    assert decision.partition[64] == m.SPLIT and decision.best[64] == 3400


def test_ab_uses_record_cost_of_children():
    sb = flat_superblock(lam=512)
    cfg = zero_config()
    for node in (0, 1):
        set_cost(sb, node, 0, 1000)
    for node in (2, 3):
        set_cost(sb, node, 0, 1000)
    cfg.rates[m.rate_address(3, 0, m.NONE)] = 300
    cfg.rates[m.rate_address(2, 0, m.HORZ_A)] = 500
    set_cost(sb, 64, 2, 2000)
    set_cost(sb, 64, 0, 4800)
    cfg.masks[0] = cfg.masks[1] = 1 << m.SPLIT
    decision = m.decide(sb, cfg)
    assert decision.sums[64][m.HORZ_A] == 4500
    assert decision.sums[64][m.NONE] == 4800
    assert decision.partition[64] == m.HORZ_A
    items = m.expected_items(sb, cfg)
    decoded = [m.decode_item(x) for x in items]
    walk = [(d["node"], d["leaf"], d["record"]) for d in decoded[:8]]
    assert walk[2] == (64, 0, 0)
    assert walk[3:6] == [(0, 1, 0), (1, 1, 9), (64, 1, 578)]


def test_stream_framing():
    engine = m.Engine()
    engine.load(zero_config())
    sb = flat_superblock()
    beats = m.superblock_beats(sb)
    engine.beat(*beats[1])
    for beat in beats[:-1]:
        engine.beat(*beat)
    assert engine.dropped == 1 and not engine.framing_error
    for beat in beats:
        engine.beat(*beat)
    assert engine.framing_error
    assert len(engine.completed) == 1
    for _ in range(300):
        engine.beat(*beats[5])
    assert engine.dropped == 255
    engine.write(m.CLEAR_ADDR, 0)
    assert engine.status() == 0


def test_shape_code_used_by_position():
    engine = m.Engine()
    engine.load(zero_config())
    sb = flat_superblock()
    sb.records[3].shape = 4
    sb.unused_shapes[2] = 5
    for beat in m.superblock_beats(sb):
        engine.beat(*beat)
    assert engine.shape_error
    done = engine.completed[0]
    assert done.superblock.records[3].mode == sb.records[3].mode


def test_register_fields():
    engine = m.Engine()
    engine.write(0x09F, 0xFFFFFFFF)
    engine.write(0x103, 0xFFFFFFFF)
    engine.write(0x0A0, 5)
    assert engine.read(0x09F) == 0xFFF
    assert engine.read(0x103) == 0x3FF
    assert engine.read(0x0A0) == 0
    engine.core_reset()
    assert engine.read(0x103) == 0x3FF and engine.read(0x09F) == 0xFFF


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
