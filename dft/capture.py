"""Capture patterns: random ones first, then a solver's test cubes, then compaction."""

import multiprocessing
import time

import numpy as np

from . import sat
from .patterns import PatternSet, batch_mask

TEST_CONTROLS = {"scan_mode": 1, "scan_en": 0}


def first_detections(simulator, sources, patterns, faults, start_number=0):
    """First pattern (index into patterns, plus start_number) that detects each fault, or -1.
    Detected faults are dropped from later batches."""
    faults = np.asarray(faults, dtype=np.int32)
    first = np.full(len(faults), -1, dtype=np.int64)
    alive = np.arange(len(faults))
    for start in range(0, len(patterns), 64):
        if not len(alive):
            break
        count = min(64, len(patterns) - start)
        zeros, ones = sources.words(patterns, start, count)
        simulator.good(sources.nodes, zeros, ones)
        detected = simulator.faults(faults[alive], batch_mask(count))
        hit = detected != 0
        for position in np.nonzero(hit)[0]:
            mask = int(detected[position])
            first[alive[position]] = start_number + start + ((mask & -mask).bit_length() - 1)
        alive = alive[~hit]
    return first


class RandomSource:
    def __init__(self, input_names, flop_count, seed, reset_weight):
        self.rng = np.random.default_rng(seed)
        self.names = list(input_names)
        self.column = {name: k for k, name in enumerate(self.names)}
        self.flop_count = flop_count
        self.reset_weight = reset_weight

    def fill(self, count):
        inputs = self.rng.integers(0, 2, size=(count, len(self.names)), dtype=np.int8)
        for name, value in TEST_CONTROLS.items():
            inputs[:, self.column[name]] = value
        inputs[:, self.column["rst_n"]] = (self.rng.random(count) < self.reset_weight).astype(np.int8)
        loads = self.rng.integers(0, 2, size=(count, self.flop_count), dtype=np.int8)
        return inputs, loads


def random_phase(simulator, sources, faults, random_source, limit, stop_after, log):
    """Random patterns in batches of 64, keeping those that detect a new fault. Stops after
    `limit` patterns, or when `stop_after` batches in a row each found fewer than 0.1% of the
    faults still open (at least 4). Returns the kept patterns and the faults still open."""
    kept = PatternSet(random_source.names, random_source.flop_count)
    alive = np.asarray(faults, dtype=np.int32)
    quiet = 0
    tried = 0
    while tried < limit and len(alive):
        count = min(64, limit - tried)
        inputs, loads = random_source.fill(count)
        batch = PatternSet(random_source.names, random_source.flop_count)
        batch.add(inputs, loads)
        zeros, ones = sources.words(batch, 0, count)
        simulator.good(sources.nodes, zeros, ones)
        detected = simulator.faults(alive, batch_mask(count))
        useful = np.zeros(count, dtype=bool)
        for mask in detected[detected != 0]:
            mask = int(mask)
            useful[(mask & -mask).bit_length() - 1] = True
        found = int((detected != 0).sum())
        alive = alive[detected == 0]
        if useful.any():
            kept.add(inputs[useful], loads[useful])
        tried += count
        quiet = quiet + 1 if found < max(4, len(alive) // 1000) else 0
        if quiet >= stop_after:
            break
    log(f"random patterns: {tried} simulated, {len(kept)} kept, {len(alive)} faults open")
    return kept, alive


_context = None


def _classify(job):
    index, site, budget = job
    outcome, cube = sat.classify(_context, site, budget)
    return index, outcome, (sorted(cube.items()) if cube else None)


class Cube:
    def __init__(self, inputs, loads):
        self.inputs = inputs     # column -> value
        self.loads = loads       # flop position -> stored bit

    def fits(self, other):
        for key, value in other.inputs.items():
            if self.inputs.get(key, value) != value:
                return False
        for key, value in other.loads.items():
            if self.loads.get(key, value) != value:
                return False
        return True

    def merge(self, other):
        self.inputs.update(other.inputs)
        self.loads.update(other.loads)


def solver_phase(model, simulator, sources, sites, open_faults, random_source, budget, threads, seed, log,
                 chunk=64):
    """Targets every open fault with the solver; cubes of one round are merged where they
    agree, the rest is filled at random, and the patterns are fault-simulated against all open
    faults. Returns the patterns, a class for each fault that got no test, and statistics."""
    global _context
    _context = sat.Context(model, TEST_CONTROLS)
    column = {name: k for k, name in enumerate(random_source.names)}
    input_of_node = {node: column[name] for name, node in model.input_nodes.items()}
    flop_of_node = {node: k for k, node in enumerate(sources.nodes[len(random_source.names):])}
    order = np.random.default_rng(seed).permutation(len(open_faults))
    queue = [int(open_faults[k]) for k in order]
    alive = set(queue)
    classes = {}
    patterns = PatternSet(random_source.names, random_source.flop_count)
    statistics = {"targeted": 0, "tests": 0, "unconfirmed": 0, "solver_seconds": 0.0}
    retry = []
    started = time.time()
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        position = 0
        while position < len(queue) or retry:
            jobs = []
            while retry and len(jobs) < chunk:
                jobs.append(retry.pop())
            while position < len(queue) and len(jobs) < chunk:
                fault = queue[position]
                position += 1
                if fault in alive and fault not in classes:
                    jobs.append(fault)
            if not jobs:
                continue
            statistics["targeted"] += len(jobs)
            results = pool.map(_classify, [(fault, sites[fault], budget) for fault in jobs], chunksize=1)
            cubes = []
            for fault, outcome, cube in results:
                if outcome != sat.TEST:
                    classes[fault] = outcome
                    alive.discard(fault)
                    continue
                inputs, loads = {}, {}
                for node, value in cube:
                    if node in input_of_node:
                        inputs[input_of_node[node]] = value
                    else:
                        loads[flop_of_node[node]] = 1 - value
                cubes.append((fault, Cube(inputs, loads)))
            if not cubes:
                continue
            statistics["tests"] += len(cubes)
            merged = []
            owners = []
            for fault, cube in cubes:
                for k, pattern in enumerate(merged):
                    if pattern.fits(cube):
                        pattern.merge(cube)
                        owners[k].append(fault)
                        break
                else:
                    merged.append(Cube(dict(cube.inputs), dict(cube.loads)))
                    owners.append([fault])
            inputs, loads = random_source.fill(len(merged))
            for k, pattern in enumerate(merged):
                for key, value in pattern.inputs.items():
                    inputs[k, key] = value
                for key, value in pattern.loads.items():
                    loads[k, key] = value
            batch = PatternSet(random_source.names, random_source.flop_count)
            batch.add(inputs, loads)
            open_list = np.array(sorted(alive), dtype=np.int32)
            zeros, ones = sources.words(batch, 0, len(merged))
            simulator.good(sources.nodes, zeros, ones)
            detected = simulator.faults(open_list, batch_mask(len(merged)))
            hit = set(open_list[detected != 0].tolist())
            for k, faults in enumerate(owners):
                for fault in faults:
                    if fault not in hit:
                        # a cube that its merged pattern does not confirm is tried once more alone
                        if fault in statistics.setdefault("retried", set()):
                            classes[fault] = sat.NOT_RESOLVED
                            alive.discard(fault)
                            statistics["unconfirmed"] += 1
                            statistics.setdefault("unconfirmed_faults", set()).add(fault)
                        else:
                            statistics["retried"].add(fault)
                            retry.append(fault)
            alive -= hit
            patterns.add(inputs, loads)
            if statistics["targeted"] % (chunk * 20) < chunk:
                log(f"solver: {statistics['targeted']} targeted, {len(patterns)} patterns, {len(alive)} open, "
                    f"{time.time() - started:.0f} s")
    statistics["solver_seconds"] = time.time() - started
    statistics.pop("retried", None)
    for fault in alive:
        classes.setdefault(fault, sat.NOT_RESOLVED)
    log(f"solver: {statistics['targeted']} targeted, {statistics['tests']} tests in {len(patterns)} patterns, "
        f"{statistics['solver_seconds']:.0f} s")
    return patterns, classes, statistics


def reverse_compaction(simulator, sources, patterns, faults):
    """Drops patterns that detect nothing beyond the patterns after them."""
    faults = np.asarray(faults, dtype=np.int32)
    alive = np.arange(len(faults))
    keep = np.zeros(len(patterns), dtype=bool)
    for end in range(len(patterns), 0, -64):
        start = max(0, end - 64)
        count = end - start
        zeros, ones = sources.words(patterns, start, count)
        simulator.good(sources.nodes, zeros, ones)
        detected = simulator.faults(faults[alive], batch_mask(count))
        for mask in detected[detected != 0]:
            keep[start + int(mask).bit_length() - 1] = True
        alive = alive[detected == 0]
    return patterns.subset(np.nonzero(keep)[0])
