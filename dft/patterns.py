"""Capture patterns: primary inputs and flop loads, with the good machine's responses."""

import numpy as np

ALL = np.uint64(0xFFFFFFFFFFFFFFFF)
UNKNOWN = 2


class PatternSet:
    """inputs[p, i] for the model's input bits (clk excluded), loads[p, f] the stored bit of flop f
    (in the design's flop order) before the capture edge."""

    def __init__(self, input_names, flop_count):
        self.input_names = list(input_names)
        self.inputs = np.zeros((0, len(self.input_names)), dtype=np.int8)
        self.loads = np.zeros((0, flop_count), dtype=np.int8)

    def __len__(self):
        return self.inputs.shape[0]

    def add(self, inputs, loads):
        self.inputs = np.vstack([self.inputs, np.asarray(inputs, dtype=np.int8).reshape(-1, self.inputs.shape[1])])
        self.loads = np.vstack([self.loads, np.asarray(loads, dtype=np.int8).reshape(-1, self.loads.shape[1])])

    def subset(self, keep):
        other = PatternSet(self.input_names, self.loads.shape[1])
        other.inputs = self.inputs[keep].copy()
        other.loads = self.loads[keep].copy()
        return other

    def save(self, path):
        np.savez_compressed(path, inputs=self.inputs, loads=self.loads, names=np.array(self.input_names))

    @classmethod
    def load(cls, path):
        data = np.load(path)
        result = cls(list(data["names"]), data["loads"].shape[1])
        result.inputs = data["inputs"]
        result.loads = data["loads"]
        return result


def pack(columns):
    """A (patterns <= 64, signals) array of 0/1/2 into per-signal (v0, v1) words."""
    count = columns.shape[0]
    weights = (np.uint64(1) << np.arange(count, dtype=np.uint64)).reshape(-1, 1)
    ones = ((columns == 1).astype(np.uint64) * weights).sum(axis=0, dtype=np.uint64)
    zeros = ((columns == 0).astype(np.uint64) * weights).sum(axis=0, dtype=np.uint64)
    return zeros, ones


def unpack(value0, value1, count):
    """Per-signal words back into a (patterns, signals) array of 0/1/2."""
    bits = np.arange(count, dtype=np.uint64).reshape(-1, 1)
    ones = (value1.reshape(1, -1) >> bits) & np.uint64(1)
    zeros = (value0.reshape(1, -1) >> bits) & np.uint64(1)
    result = np.full((count, len(value0)), UNKNOWN, dtype=np.int8)
    result[ones.astype(bool)] = 1
    result[zeros.astype(bool)] = 0
    return result


class Sources:
    """Source nodes of the model in a fixed order: input bits, then flop outputs (QN)."""

    def __init__(self, model, flops, unknown_inputs=()):
        self.model = model
        self.input_names = list(model.input_nodes)
        self.unknown = np.array([name in unknown_inputs for name in self.input_names])
        self.nodes = np.array([model.input_nodes[name] for name in self.input_names] +
                              [model.flop_node[f.index] for f in flops], dtype=np.int32)

    def words(self, patterns, start, count):
        inputs = patterns.inputs[start:start + count].copy()
        if self.unknown.any():
            inputs[:, self.unknown] = UNKNOWN
        # the flop's QN carries the inverse of its stored bit
        loads = 1 - patterns.loads[start:start + count]
        zeros, ones = pack(np.hstack([inputs, loads]))
        return zeros, ones


def batch_mask(count):
    return ALL if count == 64 else np.uint64((1 << count) - 1)


def responses(simulator, sources, patterns, output_nodes, next_nodes):
    """Good-machine values of the outputs before the edge and of every flop after it."""
    outputs = np.zeros((len(patterns), len(output_nodes)), dtype=np.int8)
    captured = np.zeros((len(patterns), len(next_nodes)), dtype=np.int8)
    watch = np.concatenate([np.asarray(output_nodes, dtype=np.int32), np.asarray(next_nodes, dtype=np.int32)])
    for start in range(0, len(patterns), 64):
        count = min(64, len(patterns) - start)
        zeros, ones = sources.words(patterns, start, count)
        simulator.good(sources.nodes, zeros, ones)
        value0, value1 = simulator.values(watch)
        values = unpack(value0, value1, count)
        outputs[start:start + count] = values[:, :len(output_nodes)]
        captured[start:start + count] = values[:, len(output_nodes):]
    return outputs, captured
