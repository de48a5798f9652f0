#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gate_shift.py
# Chain lengths and mismatches of the shift simulation
#------------------------------------------------------------------------------
import re
import sys

MARGIN = 300

# Scan ports, and groups 0 to 3 for the partitions and 4 for the top
CHAINS = 20
GROUPS = 5


def fail(text):
    print(f"shift-sim FAIL {text}")
    sys.exit(1)


def read_chain_list(path):
    chains = {}
    blocks = {}
    groups = {}
    current = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"chain scan_in\[(\d+)\] to scan_out\[(\d+)\] flops (\d+)$", line.strip())
            if match:
                if match.group(1) != match.group(2):
                    fail(f"{path}: chain from scan_in[{match.group(1)}] ends at scan_out[{match.group(2)}]")
                current = int(match.group(1))
                chains[current] = int(match.group(3))
                groups[current] = set()
                continue
            if current is None or not re.match(r"\d+ ", line.strip()):
                continue
            match = re.match(r"\d+ u_stripe(\d+) chain (\d+) \((\d+) flops\)$", line.strip())
            if match:
                blocks[current] = (f"u_stripe{match.group(1)}", int(match.group(2)), int(match.group(3)))
                groups[current].add(int(match.group(1)))
            else:
                groups[current].add(None)
    return chains, blocks, groups


def chain_groups(path):
    chains, _, members = read_chain_list(path)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: {len(chains)} chains, expected scan_in[0] to scan_in[{CHAINS - 1}]")
    partitions = {group for found in members.values() for group in found if group is not None}
    if sorted(partitions) != list(range(GROUPS - 1)):
        fail(f"{path}: chains of partitions {sorted(partitions)}, expected 0 to {GROUPS - 2}")
    groups = {}
    for chain, found in members.items():
        found = {GROUPS - 1 if group is None else group for group in found}
        if len(found) != 1:
            fail(f"{path}: chain {chain} crosses groups {sorted(found)}")
        groups[chain] = found.pop()
    return chains, groups


def latency(bits_in, bits_out):
    # out[n] follows shift n + 1, so a chain of d flops gives out[n] = in[n + 1 - d]
    for d in range(1, len(bits_out) - MARGIN + 1):
        compared = bits_out[d - 1:]
        if all(o == i for o, i in zip(compared, bits_in)):
            return d
    return None


def plan(top_list):
    try:
        chains, groups = chain_groups(top_list)
    except OSError as error:
        fail(f"chain list: {error}")
    print("".join(str(groups[chain]) for chain in sorted(chains)), max(chains.values()))


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "plan":
        plan(sys.argv[2])
        return
    if len(sys.argv) != 4:
        fail("usage: gate_shift.py plan TOP_CHAINS | gate_shift.py TOP_CHAINS PARTITION_CHAINS DUMP")
    top_list, partition_list, dump = sys.argv[1:]

    try:
        listed, blocks, _ = read_chain_list(top_list)
        _, groups = chain_groups(top_list)
        partition, _, _ = read_chain_list(partition_list)
    except OSError as error:
        fail(f"chain list: {error}")
    count = len(listed)

    shifts = None
    pulses = {}
    data_in = {}
    data_out = {}
    try:
        with open(dump) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "shifts":
                    shifts = int(words[1])
                elif words[0] == "group":
                    pulses[int(words[1])] = (int(words[3]), int(words[5]))
                elif words[0] == "in":
                    data_in[int(words[1])] = words[2]
                elif words[0] == "out":
                    data_out[int(words[1])] = words[2]
                else:
                    fail(f"{dump}: unparsed line '{line.strip()[:40]}'")
    except (OSError, ValueError, IndexError) as error:
        fail(f"{dump}: {error}")
    if shifts is None or sorted(data_in) != list(range(count)) or sorted(data_out) != list(range(count)):
        fail(f"{dump}: incomplete")

    faults = []
    if len(set(data_in.values())) != count:
        faults.append("input sequences not distinct")
    for group in sorted(set(groups.values())):
        pulse_count, misplaced = pulses.get(group, (0, 1))
        print(f"group {group}  clock pulses {pulse_count:5d}  out of slot {misplaced}")
        if pulse_count != shifts or misplaced:
            faults.append(f"group {group} clock")

    # One line a chain, as a table for a run record
    rule = "=====  =====  ======  ======  ======"
    print(rule)
    print("Chain  Group  Length  Shifts  Result")
    print(rule)
    for chain in range(count):
        length = listed[chain]
        problems = []
        if chain in blocks:
            name, inner, flops = blocks[chain]
            if partition.get(inner) != flops or flops != length:
                problems.append(f"top list {length}, {name} chain {inner} {flops}, "
                                f"partition list {partition.get(inner)}")
        bits_in = data_in[chain]
        bits_out = data_out[chain]
        if len(bits_in) != shifts or len(bits_out) != shifts:
            fail(f"{dump}: chain {chain} holds {len(bits_out)} of {shifts} shifts")
        compared = bits_out[length - 1:]
        expected = bits_in[:len(compared)]
        mismatches = sum(1 for o, i in zip(compared, expected) if o != i)
        unknown = sum(1 for o in compared if o not in "01")
        found = latency(bits_in, bits_out)
        if found != length:
            problems.append(f"found {found}")
        if mismatches or unknown:
            problems.append(f"{mismatches} mismatches, {unknown} unknown in {len(compared)} compared")
        if len(compared) < MARGIN:
            problems.append(f"{len(compared)} compared, fewer than {MARGIN}")
        result = "fail: " + "; ".join(problems) if problems else "pass"
        print(f"{chain:<5d}  {groups[chain]:<5d}  {length:<6d}  {shifts:<6d}  {result}")
        if problems:
            faults.append(f"chain {chain}")
    print(rule)

    longest = max(listed.values())
    if faults:
        print(f"shift-sim FAIL {len(faults)} faults: {', '.join(faults)}")
        sys.exit(1)
    print(f"shift-sim PASS {count} chains at their listed lengths, {shifts} shifts each, longest {longest}, "
          f"no mismatch or X")


if __name__ == "__main__":
    main()
