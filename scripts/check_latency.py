import argparse
import re
import sys
from collections import Counter

BANKS = 8
NODES = 85
FIRST_BIG_RECORD = 576
FIRST_BEST_WORD = 54
HALF_MASKS = {0x0000_0000_FFFF_FFFF: 0, 0xFFFF_FFFF_0000_0000: 1}

HEADER = re.compile(r"^bank (-?\d+) (\S+)$")
RESET = re.compile(r"^reset (\d+) ([01])$")
# the block leaves a reset at the sixth edge after the input rises at most
LEAVE_EDGES = 6
ACCESS = re.compile(r"^(\d+) (\d+) ([01]) ([0-9a-f]{2}) ([01]) ([0-9a-f]{2}) ([0-9a-f]{16})$")


def first_record(node):
    return 9 * node if node < 64 else FIRST_BIG_RECORD + 13 * (node - 64)


def first_read(node):
    """word of each bank in read 1: the node's records s to s+7, one a bank"""
    start = first_record(node)
    return tuple((start + (bank - start) % BANKS) >> 4 for bank in range(BANKS))


def best_cost(node):
    """bank, word and half that hold the node's best cost"""
    if node < 64:
        return (node % 4) + 4 * ((node >> 2) % 2), 54 + (node >> 4), (node >> 3) % 2
    if node < 80:
        m = node - 64
        return (m % 4) + 4 * ((m >> 2) % 2), 58, (m >> 3) % 2
    if node < 84:
        return node - 80, 59, 0
    return 4, 59, 0


def layout():
    reads = {first_read(node): node for node in range(NODES)}
    bests = {best_cost(node): node for node in range(NODES)}
    if len(reads) != NODES or len(bests) != NODES:
        raise ValueError("the bank layout gives two nodes the same first read or best cost")
    return reads, bests


def superblocks_in(case):
    """superblocks that the case completes: items with the last-item bit"""
    count = 0
    with open(f"{case}/items.hex") as handle:
        for line in handle:
            word = line.strip()
            if word and not word.startswith("//") and not set(word) <= {"c", "3"}:
                count += (int(word, 16) >> 87) & 1
    return count


def bench_passed(log, problems):
    with open(log) as handle:
        lines = [line.strip() for line in handle]
    if any(line.startswith("BENCH FAIL") for line in lines) or "BENCH PASS" not in lines:
        problems.append(f"{log}: the bench did not pass")


def read_trace(path, problems):
    banks = {}
    reads = {}
    writes = []
    resets = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                bank = int(header.group(1))
                if bank in banks or not 0 <= bank < BANKS:
                    problems.append(f"{path}:{number}: monitor of bank {bank} is unexpected: {header.group(2)}")
                banks[bank] = header.group(2)
                continue
            reset = RESET.match(line)
            if reset:
                resets.append((int(reset.group(1)), int(reset.group(2))))
                continue
            access = ACCESS.match(line)
            if not access:
                problems.append(f"{path}:{number}: unparsed line '{line}'")
                continue
            cycle, bank, ren, raddr, wen, waddr, wmask = access.groups()
            cycle, bank = int(cycle), int(bank)
            if bank not in banks:
                problems.append(f"{path}:{number}: bank {bank} has no monitor line")
                continue
            if ren == "1":
                reads.setdefault(cycle, {})[bank] = int(raddr, 16)
            if wen == "1":
                writes.append((cycle, bank, int(waddr, 16), int(wmask, 16)))
    if len(banks) != BANKS:
        problems.append(f"{path}: {len(banks)} bank monitors, expected {BANKS}")
    if not any(level == 1 for _, level in resets):
        problems.append(f"{path}: the core reset is never released")
    return reads, writes, resets


def latencies(path, reads, writes, resets, problems):
    """accesses from the reset input's fall until the block has left the
    reset are skipped, and a reset drops the nodes in flight"""
    read_nodes, best_nodes = layout()
    events = [(cycle, 0, level) for cycle, level in resets]
    events += [(cycle, 1, write) for cycle, *write in writes]
    events += [(cycle, 2, bank_reads) for cycle, bank_reads in reads.items()]
    pending = {}
    found = []
    quiet_until = float("inf")
    for cycle, kind, event in sorted(events, key=lambda item: (item[0], item[1])):
        if kind == 0:
            if event == 0:
                pending.clear()
                quiet_until = float("inf")
            else:
                quiet_until = cycle + LEAVE_EDGES
            continue
        if cycle <= quiet_until:
            continue
        if kind == 2:
            if len(event) != BANKS:
                continue
            slots = {address >> 6 for address in event.values()}
            words = tuple(event[bank] & 0x3F for bank in range(BANKS))
            node = read_nodes.get(words)
            if len(slots) != 1 or node is None:
                problems.append(f"{path}: cycle {cycle}: eight-bank read {words} of slots {sorted(slots)} "
                                "is no node's first read")
                continue
            key = (slots.pop(), node)
            if key in pending:
                problems.append(f"{path}: cycle {cycle}: node {key[1]} of slot {key[0]} read again "
                                f"before its best cost was written (first read at {pending[key]})")
            pending[key] = cycle
            continue
        bank, address, mask = event
        word = address & 0x3F
        if word < FIRST_BEST_WORD:
            continue
        if mask not in HALF_MASKS:
            problems.append(f"{path}: cycle {cycle}: bank {bank} word {word} written with mask {mask:016x}")
            continue
        node = best_nodes.get((bank, word, HALF_MASKS[mask]))
        if node is None:
            problems.append(f"{path}: cycle {cycle}: bank {bank} word {word} half {HALF_MASKS[mask]} "
                            "holds no best cost")
            continue
        key = (address >> 6, node)
        if key not in pending:
            problems.append(f"{path}: cycle {cycle}: best cost of node {node} of slot {key[0]} written "
                            "without a first read")
            continue
        found.append((cycle - pending.pop(key) + 1, node, cycle))
    for (slot, node), cycle in sorted(pending.items(), key=lambda item: item[1]):
        problems.append(f"{path}: node {node} of slot {slot} read at cycle {cycle}, best cost never written")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", action="append", required=True, help="bank trace of one bench run")
    parser.add_argument("--case", action="append", required=True, help="case folder of that run")
    parser.add_argument("--log", action="append", required=True, help="output of that run")
    parser.add_argument("--limit", type=int, required=True, help="cycles from the first read to a read of the best cost")
    args = parser.parse_args()
    if not len(args.trace) == len(args.case) == len(args.log):
        print("latency: give one --case and one --log for each --trace")
        return 1

    problems = []
    every = []
    for trace, case, log in zip(args.trace, args.case, args.log):
        try:
            bench_passed(log, problems)
            reads, writes, resets = read_trace(trace, problems)
            found = latencies(trace, reads, writes, resets, problems)
            expected = NODES * superblocks_in(case)
        except (OSError, ValueError) as error:
            problems.append(f"{trace}: {error}")
            continue
        print(f"{trace}: {len(found)} nodes, the case merges {expected}")
        if len(found) < expected or expected == 0:
            problems.append(f"{trace}: {len(found)} nodes found, the case merges {expected}")
        for latency, node, cycle in found:
            if latency > args.limit:
                problems.append(f"{trace}: node {node}, best cost written at cycle {cycle}, "
                                f"readable {latency} cycles after its first read")
        every += [latency for latency, _, _ in found]

    print("cycles  nodes")
    for latency, count in sorted(Counter(every).items()):
        print(f"{latency:6d}  {count:5d}{'  over the limit' if latency > args.limit else ''}")
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if problems or not every:
        print(f"latency: {len(problems)} problems")
        return 1
    print(f"latency: {len(every)} nodes, at most {max(every)} cycles, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
