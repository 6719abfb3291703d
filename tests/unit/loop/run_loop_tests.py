#!/usr/bin/env python3
# ============================================================================
# run_loop_tests.py : NCO, derotator and tracker unit tests
# ============================================================================

import argparse
import math
import random
import subprocess
import sys
from pathlib import Path

ROOT  = Path(__file__).resolve().parents[3]
BENCH = Path(__file__).resolve().parent
RTL   = ROOT / "rtl"

sys.path.insert(0, str(ROOT / "model"))

import iqc_model as model

MASK32       = (1 << 32) - 1
BLOCK_WORDS  = 256
UPDATE_LEAD  = 1
CORDIC_WIDTH = {10: 18, 12: 20, 14: 22}

# Records are taken after each clock edge, so a value that appears in the
# cycle after the edge of input k sits in record k.
DEROTATOR_RECORD_DELAY = 4
CORDIC_RECORD_DELAY    = 6
FLUSH_RECORD_DELAY     = 0
PHASE_RECORD_DELAY     = 7
UPDATE_RECORD_DELAY    = 8
TRANSPORT_RECORD_DELAY = 11
RETURN_LIMIT           = 10


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(build_dir, name, top, sources, parameters):
    object_dir = build_dir / f"obj_{name}"
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal",
               "-j", "4", "--top-module", top, "--Mdir", str(object_dir), "-o", name]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [str(source) for source in sources]
    log = build_dir / f"{name}.build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"build of {name} failed, see {log}")
    return object_dir / name


def simulate(binary, build_dir, name, stimulus):
    stimulus_file = build_dir / f"{name}.stimulus.hex"
    record_file = build_dir / f"{name}.record.txt"
    stimulus_file.write_text("".join(f"{line:x}\n" for line in stimulus))
    result = subprocess.run([str(binary), f"+stimulus={stimulus_file}",
                             f"+record={record_file}", f"+cycles={len(stimulus)}"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (build_dir / f"{name}.sim.log").write_text(output)
    failed = result.returncode != 0 or "%Error" in output or "Assertion failed" in output
    records = []
    if record_file.exists():
        for line in record_file.read_text().split("\n"):
            if line:
                records.append([int(field, 16) for field in line.split()])
    return failed, output, records


def pack_fields(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_lanes(samples, width):
    word = 0
    for position, value in enumerate((samples[0][0], samples[0][1],
                                      samples[1][0], samples[1][1])):
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


class Checker:

    def __init__(self, name):
        self.name = name
        self.errors = []
        self.checked = 0

    def expect(self, condition, message):
        self.checked += 1
        if not condition and len(self.errors) < 20:
            self.errors.append(message)
        elif not condition:
            self.errors.append(None)

    def report(self):
        shown = [error for error in self.errors if error]
        for error in shown:
            print(f"  {self.name}: {error}")
        if len(self.errors) > len(shown):
            print(f"  {self.name}: {len(self.errors) - len(shown)} more mismatches")
        status = "FAIL" if self.errors else "PASS"
        print(f"{status} {self.name}: {self.checked} checks, {len(self.errors)} mismatches")
        return not self.errors


def corrupt(expected, enabled):
    if enabled and expected:
        entry = list(expected[0])
        entry[-1] ^= 1
        expected[0] = tuple(entry)


# ----------------------------------------------------------------------------
# Derotator
# ----------------------------------------------------------------------------

def random_rx_word(rng, kind):
    if kind == "flush":
        return 0
    if kind == "extreme":
        values = [rng.choice((-512, 511, -511, -512)) for _ in range(4)]
    else:
        values = [rng.randrange(-512, 512) for _ in range(4)]
    return model.pack_rx((values[0], values[1]), (values[2], values[3]))


def derotator_timeline(rng, blocks, packet_rate=0.06):
    cycles = []
    starts = []
    packet = []
    start_freq = rng.getrandbits(32)
    start_phase = rng.getrandbits(32)

    def idle():
        cycles.append({"valid": 0, "first": rng.random() < 0.1, "packet": rng.random() < 0.1,
                       "freq": start_freq, "phase": start_phase,
                       "data": rng.getrandbits(40)})

    for number in range(blocks):
        packet_start = number == 0 or rng.random() < packet_rate
        if packet_start:
            for _ in range(rng.choice((1, 5, 40))):
                idle()
            start_freq = rng.choice((rng.getrandbits(32), rng.getrandbits(20),
                                     MASK32 - rng.getrandbits(20)))
            start_phase = rng.getrandbits(32)
        for _ in range(rng.choice((0, 0, 0, 1, 2, 9, rng.randrange(60)))):
            idle()
        kind = rng.choices(("data", "flush", "extreme"), (0.75, 0.1, 0.15))[0]
        gaps = rng.random() < 0.4
        starts.append(len(cycles))
        packet.append(packet_start)
        for word in range(BLOCK_WORDS):
            while gaps and word and rng.random() < 0.25:
                idle()
            cycles.append({"valid": 1, "first": word == 0,
                           "packet": packet_start if word == 0 else rng.random() < 0.05,
                           "freq": start_freq, "phase": start_phase,
                           "data": random_rx_word(rng, kind)})
    for _ in range(8):
        idle()
    return cycles, starts, packet


def derotator_updates(rng, starts, packet):
    arrivals = {}
    last = 0
    blocks = len(starts)
    burst = set(rng.sample(range(2, blocks - 6), max(1, blocks // 40)))
    target = 1
    while target < blocks:
        if target - 1 in burst and not any(packet[target:target + 4]):
            for step in range(4):
                cycle = starts[target - 1] + 10 + 7 * step
                if cycle > last:
                    arrivals[cycle] = target + step
                    last = cycle
            target += 4
            continue
        if packet[target]:
            if rng.random() < 0.3:
                cycle = max(last + 1, starts[target] - rng.choice((-1, 0, 1, 3, 50)))
                if starts[target - 1] < cycle <= starts[target] + 1:
                    arrivals[cycle] = target + rng.choice((0, 1, 2))
                    last = cycle
            target += 1
            continue
        if rng.random() < 0.1 and starts[target - 1] + 1 > last:
            # Arrives as the NCO takes the previous block start, where that
            # block's own update may land in the same cycle.
            arrivals[starts[target - 1] + 1] = target
            last = starts[target - 1] + 1
        elif rng.random() < 0.55:
            lead = rng.choice((UPDATE_LEAD, UPDATE_LEAD, 4, 20, 200, 500, 900))
            low = max(last + 1, starts[target] - lead)
            high = starts[target] - UPDATE_LEAD
            if low <= high:
                cycle = rng.randint(low, high) if lead > UPDATE_LEAD else high
                arrivals[cycle] = target
                last = cycle
        target += 1
    return arrivals


def queue_depth(arrivals, starts, packet):
    start_of = {cycle + 1: number for number, cycle in enumerate(starts)}
    pending = []
    deepest = 0
    for cycle in range(max(list(arrivals) + starts) + 2):
        number = start_of.get(cycle)
        if number is not None:
            if packet[number]:
                pending = []
            else:
                pending = [target for target in pending if target != number]
        if cycle in arrivals and not (number is not None and packet[number]):
            pending.append(arrivals[cycle])
            deepest = max(deepest, len(pending))
    return deepest


def derotator_test(args, binary, W, blocks, seed):
    name = f"derotator_w{W}"
    rng = random.Random(seed)
    cycles, starts, packet = derotator_timeline(rng, blocks)
    arrivals = derotator_updates(rng, starts, packet)
    while queue_depth(arrivals, starts, packet) > 4:
        arrivals.pop(max(arrivals))
    updates = {cycle: (target, rng.choice((rng.getrandbits(32), rng.getrandbits(12),
                                           MASK32 - rng.getrandbits(24))),
                       rng.getrandbits(32))
               for cycle, target in arrivals.items()}

    # Reference; the NCO takes each word a cycle after the input port
    nco = model.Nco()
    pending = {}
    expected_words = []
    expected_numbers = []
    landed = 0
    crossing = 0
    peak = 0
    number = -1
    for cycle in range(len(cycles) + 1):
        packet_load = False
        if cycle > 0:
            entry = cycles[cycle - 1]
            if entry["valid"] and entry["first"]:
                number += 1
                if entry["packet"]:
                    nco.load(entry["phase"], entry["freq"])
                    pending.clear()
                    packet_load = True
                elif number in pending:
                    nco.apply_update(*pending.pop(number))
                    landed += 1
                    crossing += cycle in updates
            if entry["valid"]:
                y0, y1 = nco.derotate_word(entry["data"], W)
                peak = max(peak, *(abs(value) for value in y0 + y1))
                expected_words.append((cycle - 1, int(entry["first"]), pack_lanes((y0, y1), W)))
        expected_numbers.append(number & 255)
        if cycle in updates and not packet_load:
            target, freq, phase = updates[cycle]
            pending[target] = (freq, phase)
    corrupt(expected_words, args.corrupt == "derotator")

    # Stimulus
    stimulus = []
    for cycle, entry in enumerate(cycles):
        target, freq, phase = updates.get(cycle, (0, 0, 0))
        stimulus.append(pack_fields((
            (entry["valid"], 1), (entry["first"], 1), (entry["packet"], 1),
            (int(cycle in updates), 1), (target & 255, 8), (freq, 32), (phase, 32),
            (entry["freq"], 32), (entry["phase"], 32), (entry["data"], 40))))

    failed, output, records = simulate(binary, args.build, name, stimulus)
    check = Checker(name)
    check.expect(not failed, f"simulation failed: {output.strip()[-400:]}")

    # Output words, in order and at the fixed latency
    valid_records = [index for index, record in enumerate(records) if record[0]]
    check.expect(len(valid_records) == len(expected_words),
                 f"{len(valid_records)} output words, expected {len(expected_words)}")
    for index, (cycle, first, data) in zip(valid_records, expected_words):
        record = records[index]
        check.expect(index == cycle + DEROTATOR_RECORD_DELAY,
                     f"word of cycle {cycle} left at record {index}")
        check.expect((record[1], record[3]) == (first, data),
                     f"cycle {cycle}: got first {record[1]} data {record[3]:x}, "
                     f"expected first {first} data {data:x}")

    # Block number, one cycle after each block start
    for cycle, number in enumerate(expected_numbers):
        if cycle < len(records):
            check.expect(records[cycle][2] == number,
                         f"record {cycle}: block_number {records[cycle][2]}, expected {number}")

    shortest = sum(1 for cycle, (target, _, _) in updates.items()
                   if target < len(starts) and starts[target] - cycle == UPDATE_LEAD)
    print(f"     {name}: {blocks} blocks, {sum(packet)} packet starts, {len(updates)} updates, "
          f"{landed} landed, {shortest} with the shortest lead, {crossing} during a landing, "
          f"queue depth up to "
          f"{queue_depth(arrivals, starts, packet)}, largest output {peak} of {1 << (W - 1)}")
    return check.report()


def derotator_late_update_test(args, binary, W):
    # An update with its block's first word misses it; the queue assertion
    # must stop the simulation.
    name = f"derotator_late_w{W}"
    rng = random.Random(7)
    cycles, starts, _ = derotator_timeline(rng, 6, packet_rate=0.0)
    late = starts[3] - (UPDATE_LEAD - 1)
    stimulus = []
    for cycle, entry in enumerate(cycles):
        stimulus.append(pack_fields((
            (entry["valid"], 1), (entry["first"], 1), (entry["packet"], 1),
            (int(cycle == late), 1), (3, 8), (1, 32), (1, 32),
            (entry["freq"], 32), (entry["phase"], 32), (entry["data"], 40))))
    failed, output, _ = simulate(binary, args.build, name, stimulus)
    check = Checker(name)
    check.expect(failed and "Assertion failed" in output,
                 "late update was not caught by an assertion")
    return check.report()


# ----------------------------------------------------------------------------
# Tracker and transport
# ----------------------------------------------------------------------------

def guard_block(rng, W, guard, kind):
    limit = 1 << (W - 1)
    symbols = model.guard_symbols(guard)
    time = [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(512)]

    def clip(value):
        return max(-limit, min(limit - 1, value))

    if kind == "zero":
        return [(0, 0)] * 512
    if kind == "extreme":
        direction = rng.choice(((1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)))
        for i, (gi, gq) in enumerate(symbols):
            product_i = direction[0] * gi - direction[1] * gq
            product_q = direction[0] * gq + direction[1] * gi
            time[448 + i] = (clip(limit * (product_i > 0) - limit * (product_i < 0)),
                             clip(limit * (product_q > 0) - limit * (product_q < 0)))
    elif kind == "tone":
        amplitude = rng.uniform(0.05, 0.7) * limit
        angle = rng.uniform(0.0, 6.283185307179586)
        rotation = complex(amplitude * math.cos(angle), amplitude * math.sin(angle))
        noise = rng.choice((0, 2, limit // 8))
        for i, (gi, gq) in enumerate(symbols):
            value = complex(gi, gq) * rotation
            time[448 + i] = (clip(round(value.real) + rng.randint(-noise, noise)),
                             clip(round(value.imag) + rng.randint(-noise, noise)))
    return time


def tracker_test(args, binary, W, blocks, seed):
    name = f"tracker_w{W}"
    rng = random.Random(seed)
    stimulus = []
    expected_phase = []
    expected_update = []
    expected_west = []
    number = 0
    config = None

    def line(valid, first, flush, data):
        return pack_fields(((valid, 1), (first, 1), (flush, 1), (config["loop"], 1),
                            (config["kf"], 4), (config["kp"], 4), (config["guard"], 128),
                            (data, 4 * W)))

    while number < blocks:
        if config:
            for _ in range(RETURN_LIMIT + 2):
                stimulus.append(line(0, 0, 0, rng.getrandbits(4 * W)))
        config = {"guard": rng.choice((model.DEFAULT_GUARD, rng.getrandbits(128), 0,
                                       (1 << 128) - 1)),
                  "loop": int(rng.random() < 0.8),
                  "kf": rng.randrange(16), "kp": rng.randrange(16)}
        for _ in range(12 + rng.randrange(5)):
            stimulus.append(line(0, rng.random() < 0.1, rng.random() < 0.5, rng.getrandbits(4 * W)))
        for _ in range(min(blocks - number, rng.randint(1, 40))):
            flush = rng.random() < 0.15
            kind = rng.choices(("tone", "random", "extreme", "zero"), (0.6, 0.2, 0.15, 0.05))[0]
            time = guard_block(rng, W, config["guard"], kind)
            gaps = rng.random() < 0.3
            for _ in range(rng.choice((0, 0, 0, 1, 3, rng.randrange(30)))):
                stimulus.append(line(0, 0, rng.random() < 0.5, rng.getrandbits(4 * W)))
            for r in range(BLOCK_WORDS):
                while gaps and r and rng.random() < 0.2:
                    stimulus.append(line(0, rng.random() < 0.1, rng.random() < 0.5,
                                         rng.getrandbits(4 * W)))
                u = model.bitrev8(r)
                data = pack_lanes((time[2 * u], time[2 * u + 1]), W)
                block_flag = flush if r == 0 else rng.random() < 0.5
                stimulus.append(line(1, int(r == 0), int(block_flag), data))
            last = len(stimulus) - 1
            if flush:
                expected_phase.append((last + FLUSH_RECORD_DELAY, 1, None))
            else:
                correlation = model.guard_correlation(time, config["guard"])
                phi = model.cordic_angle(*correlation)
                expected_phase.append((last + PHASE_RECORD_DELAY, 0, phi))
                if config["loop"]:
                    freq, phase = model.nco_update(phi, config["kf"], config["kp"])
                    target = (number + model.UPDATE_DELAY) & 255
                    expected_update.append((last + UPDATE_RECORD_DELAY, freq, phase, target))
                    expected_west.append((last + TRANSPORT_RECORD_DELAY, freq, phase, target))
            number += 1
    corrupt(expected_update, args.corrupt == "tracker")

    failed, output, records = simulate(binary, args.build, name, stimulus)
    check = Checker(name)
    check.expect(not failed, f"simulation failed: {output.strip()[-400:]}")

    phases = [(index, record[1], record[2]) for index, record in enumerate(records) if record[0]]
    updates = [(index, record[5], record[6], record[4])
               for index, record in enumerate(records) if record[3]]
    west = [(index, record[9], record[10], record[8])
            for index, record in enumerate(records) if record[7]]

    check.expect(len(phases) == len(expected_phase),
                 f"{len(phases)} phase pulses, expected {len(expected_phase)}")
    for got, want in zip(phases, expected_phase):
        if want[1]:
            check.expect(got[:2] == want[:2], f"flush pulse {got}, expected {want[:2]}")
        else:
            check.expect(got == want, f"phase pulse {got}, expected {want}")

    check.expect(len(updates) == len(expected_update),
                 f"{len(updates)} updates, expected {len(expected_update)}")
    latencies = []
    for got, want in zip(updates, expected_update):
        check.expect(got == want, f"update {got}, expected {want}")
        latencies.append(got[0] + 1 - (want[0] - UPDATE_RECORD_DELAY))
    check.expect(max(latencies, default=0) <= RETURN_LIMIT,
                 f"update latency {max(latencies)} cycles, limit {RETURN_LIMIT}")

    check.expect(len(west) == len(expected_west),
                 f"{len(west)} transported updates, expected {len(expected_west)}")
    for got, want in zip(west, expected_west):
        check.expect(got == want, f"transported update {got}, expected {want}")

    flushes = sum(1 for pulse in expected_phase if pulse[1])
    print(f"     {name}: {blocks} blocks, {flushes} flush, {len(expected_update)} updates, "
          f"update latency {min(latencies, default=0)} to {max(latencies, default=0)} cycles")
    return check.report()


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def cordic_vectors(rng, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    edges = [0, 1, -1, 2, -2, high, low, high - 1, low + 1, high // 2, low // 2, 3, -3]
    vectors = [(x, y) for x in edges for y in edges]
    for _ in range(3000):
        bits = rng.randint(1, width)
        vectors.append((rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1)),
                        rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))))
    for _ in range(500):
        value = rng.randrange(low, high + 1)
        vectors.append(rng.choice(((value, value), (value, -value), (-value, value),
                                   (value, 0), (0, value), (value, value + 1))))
    return [(max(low, min(high, x)), max(low, min(high, y))) for x, y in vectors]


def cordic_test(args, binary, width, seed):
    name = f"cordic_{width}"
    rng = random.Random(seed)
    vectors = cordic_vectors(rng, width)
    stimulus = []
    expected = []
    for x, y in vectors:
        while rng.random() < 0.2:
            stimulus.append(pack_fields(((0, 1), (rng.getrandbits(width), width),
                                         (rng.getrandbits(width), width))))
        expected.append((len(stimulus) + CORDIC_RECORD_DELAY, model.cordic_angle(x, y)))
        stimulus.append(pack_fields(((1, 1), (x, width), (y, width))))
    corrupt(expected, args.corrupt == "cordic")

    failed, output, records = simulate(binary, args.build, name, stimulus)
    check = Checker(name)
    check.expect(not failed, f"simulation failed: {output.strip()[-400:]}")
    angles = [(index, record[1]) for index, record in enumerate(records) if record[0]]
    check.expect(len(angles) == len(expected), f"{len(angles)} angles, expected {len(expected)}")
    for (got, want), (x, y) in zip(zip(angles, expected), vectors):
        check.expect(got == want, f"vector ({x}, {y}): got {got}, expected {want}")
    return check.report()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="NCO, derotator and tracker unit tests")
    parser.add_argument("--build", type=Path, default=Path("/var/cache/iqc-work/loop"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("derotator", "tracker", "cordic"),
                        help="flip one expected value, to show that a mismatch fails")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    derotator_sources = [RTL / "iqc_derotator.sv", RTL / "iqc_landing_sum.sv",
                         RTL / "iqc_phase_step.sv", RTL / "iqc_sine_table.sv",
                         BENCH / "derotator_tb.sv"]
    tracker_sources = [RTL / "iqc_tracker.sv", RTL / "iqc_correlation_sum.sv",
                       RTL / "iqc_cordic.sv", RTL / "iqc_update_transport.sv",
                       BENCH / "tracker_tb.sv"]
    cordic_sources = [RTL / "iqc_cordic.sv", BENCH / "cordic_tb.sv"]

    results = []
    for W, blocks in ((12, 300), (10, 60), (14, 60)):
        binary = build(args.build, f"derotator_w{W}", "derotator_tb", derotator_sources, {"W": W})
        results.append(derotator_test(args, binary, W, blocks, args.seed + W))
        if W == 12:
            results.append(derotator_late_update_test(args, binary, W))
    for W, blocks in ((12, 300), (10, 40), (14, 40)):
        binary = build(args.build, f"tracker_w{W}", "tracker_tb", tracker_sources, {"W": W})
        results.append(tracker_test(args, binary, W, blocks, args.seed + 100 + W))
    for W in (12, 10, 14):
        width = CORDIC_WIDTH[W]
        binary = build(args.build, f"cordic_{width}", "cordic_tb", cordic_sources, {"WIDTH": width})
        results.append(cordic_test(args, binary, width, args.seed + 200 + width))

    passed = sum(results)
    print(f"{'PASS' if passed == len(results) else 'FAIL'}: {passed} of {len(results)} tests passed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
