// Three-valued, bit-parallel fault simulation of the full-scan block.
// A value is a pair of 64-bit words: bit k of v0 (v1) is set when pattern or fault k
// is known to be 0 (1); neither bit set means unknown.

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

namespace {

typedef uint64_t word;
const word ALL = ~word(0);

struct Model {
    int nodes = 0;
    int gates = 0;
    std::vector<int> gate_node, gate_func, input_start, inputs, node_gate, gate_level;
    int levels = 0;
    std::vector<int> function_inputs, on_start, off_start, function_kind;
    std::vector<uint32_t> prime_ones, prime_zeros;
    std::vector<int> fanout_start, fanout;
    std::vector<char> observed;
    std::vector<int> fault_stem, branch_start, branch_gate, branch_pos;
    std::vector<char> fault_value;
    std::vector<word> good0, good1;
    int threads = 1;
};

enum Kind { GENERIC = 0, BUFFER = 1, INVERTER = 2, NEXT_STATE = 3, OR2 = 4 };

inline void evaluate_cover(const Model &m, int function, const word *in0, const word *in1, word &out0, word &out1) {
    word one = 0, zero = 0;
    for (int p = m.on_start[function]; p < m.on_start[function + 1]; ++p) {
        word term = ALL;
        uint32_t ones = m.prime_ones[p], zeros = m.prime_zeros[p];
        while (ones) {
            int k = __builtin_ctz(ones);
            ones &= ones - 1;
            term &= in1[k];
        }
        while (zeros) {
            int k = __builtin_ctz(zeros);
            zeros &= zeros - 1;
            term &= in0[k];
        }
        one |= term;
    }
    for (int p = m.off_start[function]; p < m.off_start[function + 1]; ++p) {
        word term = ALL;
        uint32_t ones = m.prime_ones[p], zeros = m.prime_zeros[p];
        while (ones) {
            int k = __builtin_ctz(ones);
            ones &= ones - 1;
            term &= in1[k];
        }
        while (zeros) {
            int k = __builtin_ctz(zeros);
            zeros &= zeros - 1;
            term &= in0[k];
        }
        zero |= term;
    }
    out0 = zero;
    out1 = one;
}

// Direct forms of the most frequent functions; fs_create checks each against its cover
inline void evaluate_kind(int kind, const word *in0, const word *in1, word &out0, word &out1) {
    switch (kind) {
    case BUFFER:
        out0 = in0[0];
        out1 = in1[0];
        return;
    case INVERTER:
        out0 = in1[0];
        out1 = in0[0];
        return;
    case NEXT_STATE: {
        // inputs D, SI, SE, EN, QN: EN ? (SE ? SI : D) : !QN
        word select1 = (in1[2] & in1[1]) | (in0[2] & in1[0]) | (in1[1] & in1[0]);
        word select0 = (in1[2] & in0[1]) | (in0[2] & in0[0]) | (in0[1] & in0[0]);
        word hold1 = in0[4], hold0 = in1[4];
        out1 = (in1[3] & select1) | (in0[3] & hold1) | (select1 & hold1);
        out0 = (in1[3] & select0) | (in0[3] & hold0) | (select0 & hold0);
        return;
    }
    case OR2:
        out1 = in1[0] | in1[1];
        out0 = in0[0] & in0[1];
        return;
    default:
        out0 = out1 = 0;
    }
}

inline void evaluate(const Model &m, int function, const word *in0, const word *in1, word &out0, word &out1) {
    int kind = m.function_kind[function];
    if (kind == GENERIC)
        evaluate_cover(m, function, in0, in1, out0, out1);
    else
        evaluate_kind(kind, in0, in1, out0, out1);
}

inline void force(word &v0, word &v1, word mask, int value) {
    if (value) {
        v1 |= mask;
        v0 &= ~mask;
    } else {
        v0 |= mask;
        v1 &= ~mask;
    }
}

// Good machine over every gate in order
void good_simulation(Model &m) {
    word in0[32], in1[32];
    for (int g = 0; g < m.gates; ++g) {
        int count = m.input_start[g + 1] - m.input_start[g];
        const int *ins = &m.inputs[m.input_start[g]];
        for (int k = 0; k < count; ++k) {
            in0[k] = m.good0[ins[k]];
            in1[k] = m.good1[ins[k]];
        }
        int node = m.gate_node[g];
        evaluate(m, m.gate_func[g], in0, in1, m.good0[node], m.good1[node]);
    }
}

// One worker's scratch space for event-driven propagation of single faults
struct Worker {
    std::vector<word> f0, f1;
    std::vector<unsigned> stamp, scheduled;
    std::vector<std::vector<int>> bucket;
    unsigned current = 0;

    explicit Worker(const Model &m)
        : f0(m.nodes), f1(m.nodes), stamp(m.nodes, 0), scheduled(m.gates, 0), bucket(m.levels + 1) {}

    inline word value0(const Model &m, int n) const { return stamp[n] == current ? f0[n] : m.good0[n]; }
    inline word value1(const Model &m, int n) const { return stamp[n] == current ? f1[n] : m.good1[n]; }

    void schedule_fanout(const Model &m, int node, int &low, int &high) {
        for (int i = m.fanout_start[node]; i < m.fanout_start[node + 1]; ++i) {
            int g = m.fanout[i];
            if (scheduled[g] != current) {
                scheduled[g] = current;
                int level = m.gate_level[g];
                bucket[level].push_back(g);
                low = std::min(low, level);
                high = std::max(high, level);
            }
        }
    }

    // Returns the mask of patterns in which the fault is seen at an observed node
    word run(const Model &m, int fault, word valid) {
        ++current;
        int value = m.fault_value[fault];
        int stem = m.fault_stem[fault];
        word detected = 0;
        int low = m.levels + 1, high = -1;
        if (stem >= 0) {
            word g0 = m.good0[stem], g1 = m.good1[stem];
            word active = value ? (g0 & valid) : (g1 & valid);
            word unknown = ~(g0 | g1) & valid;
            if (!(active | unknown))
                return 0;
            word n0 = value ? 0 : ALL, n1 = value ? ALL : 0;
            f0[stem] = n0;
            f1[stem] = n1;
            stamp[stem] = current;
            if (m.observed[stem])
                detected |= ((g1 & n0) | (g0 & n1));
            schedule_fanout(m, stem, low, high);
        } else {
            for (int b = m.branch_start[fault]; b < m.branch_start[fault + 1]; ++b) {
                int g = m.branch_gate[b];
                if (scheduled[g] != current) {
                    scheduled[g] = current;
                    int level = m.gate_level[g];
                    bucket[level].push_back(g);
                    low = std::min(low, level);
                    high = std::max(high, level);
                }
            }
        }
        word in0[32], in1[32];
        for (int level = low; level <= high; ++level) {
            std::vector<int> &list = bucket[level];
            for (size_t i = 0; i < list.size(); ++i) {
                int g = list[i];
                int count = m.input_start[g + 1] - m.input_start[g];
                const int *ins = &m.inputs[m.input_start[g]];
                for (int k = 0; k < count; ++k) {
                    in0[k] = value0(m, ins[k]);
                    in1[k] = value1(m, ins[k]);
                }
                if (stem < 0) {
                    for (int b = m.branch_start[fault]; b < m.branch_start[fault + 1]; ++b)
                        if (m.branch_gate[b] == g)
                            force(in0[m.branch_pos[b]], in1[m.branch_pos[b]], ALL, value);
                }
                int node = m.gate_node[g];
                word o0, o1;
                evaluate(m, m.gate_func[g], in0, in1, o0, o1);
                if (o0 != m.good0[node] || o1 != m.good1[node]) {
                    f0[node] = o0;
                    f1[node] = o1;
                    stamp[node] = current;
                    if (m.observed[node])
                        detected |= ((m.good1[node] & o0) | (m.good0[node] & o1));
                    schedule_fanout(m, node, low, high);
                }
            }
            list.clear();
        }
        return detected & valid;
    }
};

}  // namespace

extern "C" {

void *fs_create(int nodes, int gates, const int *gate_node, const int *gate_func, const int *input_start,
                const int *inputs, int functions, const int *function_inputs, const int *on_start,
                const int *off_start, const uint32_t *prime_ones, const uint32_t *prime_zeros,
                const int *function_kind, int observed_count,
                const int *observed, int faults, const int *fault_stem, const int *branch_start,
                const int *branch_gate, const int *branch_pos, const char *fault_value) {
    Model *m = new Model;
    m->nodes = nodes;
    m->gates = gates;
    m->gate_node.assign(gate_node, gate_node + gates);
    m->gate_func.assign(gate_func, gate_func + gates);
    m->input_start.assign(input_start, input_start + gates + 1);
    m->inputs.assign(inputs, inputs + input_start[gates]);
    m->function_inputs.assign(function_inputs, function_inputs + functions);
    m->on_start.assign(on_start, on_start + functions + 1);
    m->off_start.assign(off_start, off_start + functions + 1);
    int primes = std::max(on_start[functions], off_start[functions]);
    m->prime_ones.assign(prime_ones, prime_ones + primes);
    m->prime_zeros.assign(prime_zeros, prime_zeros + primes);
    m->function_kind.assign(function_kind, function_kind + functions);
    // every direct form must give what the prime cover gives, on all three-valued inputs
    for (int f = 0; f < functions; ++f) {
        if (m->function_kind[f] == GENERIC)
            continue;
        int n = m->function_inputs[f];
        int combinations = 1;
        for (int k = 0; k < n; ++k)
            combinations *= 3;
        for (int c = 0; c < combinations; ++c) {
            word in0[32], in1[32];
            int rest = c;
            for (int k = 0; k < n; ++k) {
                int value = rest % 3;
                rest /= 3;
                in0[k] = value == 0 ? ALL : 0;
                in1[k] = value == 1 ? ALL : 0;
            }
            word a0, a1, b0, b1;
            evaluate_cover(*m, f, in0, in1, a0, a1);
            evaluate_kind(m->function_kind[f], in0, in1, b0, b1);
            if (a0 != b0 || a1 != b1) {
                m->function_kind[f] = GENERIC;
                break;
            }
        }
    }
    m->node_gate.assign(nodes, -1);
    for (int g = 0; g < gates; ++g)
        m->node_gate[gate_node[g]] = g;
    // levels: gates come in topological order
    std::vector<int> node_level(nodes, 0);
    m->gate_level.assign(gates, 0);
    for (int g = 0; g < gates; ++g) {
        int level = 0;
        for (int i = input_start[g]; i < input_start[g + 1]; ++i)
            level = std::max(level, node_level[inputs[i]]);
        m->gate_level[g] = level;
        node_level[gate_node[g]] = level + 1;
        m->levels = std::max(m->levels, level + 1);
    }
    std::vector<int> count(nodes + 1, 0);
    for (int i = 0; i < input_start[gates]; ++i)
        count[inputs[i] + 1]++;
    for (int n = 0; n < nodes; ++n)
        count[n + 1] += count[n];
    m->fanout_start = count;
    m->fanout.assign(input_start[gates], 0);
    std::vector<int> fill(count.begin(), count.end() - 1);
    for (int g = 0; g < gates; ++g)
        for (int i = input_start[g]; i < input_start[g + 1]; ++i)
            m->fanout[fill[inputs[i]]++] = g;
    m->observed.assign(nodes, 0);
    for (int i = 0; i < observed_count; ++i)
        m->observed[observed[i]] = 1;
    m->fault_stem.assign(fault_stem, fault_stem + faults);
    m->branch_start.assign(branch_start, branch_start + faults + 1);
    m->branch_gate.assign(branch_gate, branch_gate + branch_start[faults]);
    m->branch_pos.assign(branch_pos, branch_pos + branch_start[faults]);
    m->fault_value.assign(fault_value, fault_value + faults);
    m->good0.assign(nodes, 0);
    m->good1.assign(nodes, 0);
    return m;
}

void fs_destroy(void *handle) { delete static_cast<Model *>(handle); }

int fs_levels(void *handle) { return static_cast<Model *>(handle)->levels; }

int fs_kind(void *handle, int function) { return static_cast<Model *>(handle)->function_kind[function]; }

void fs_observe(void *handle, int count, const int *observed) {
    Model &m = *static_cast<Model *>(handle);
    std::fill(m.observed.begin(), m.observed.end(), 0);
    for (int i = 0; i < count; ++i)
        m.observed[observed[i]] = 1;
}

// Good machine for up to 64 patterns: sources get their words, every other node is computed
void fs_good(void *handle, int sources, const int *source_node, const word *source0, const word *source1) {
    Model &m = *static_cast<Model *>(handle);
    std::fill(m.good0.begin(), m.good0.end(), 0);
    std::fill(m.good1.begin(), m.good1.end(), 0);
    for (int i = 0; i < sources; ++i) {
        m.good0[source_node[i]] = source0[i];
        m.good1[source_node[i]] = source1[i];
    }
    good_simulation(m);
}

void fs_values(void *handle, int count, const int *node, word *value0, word *value1) {
    Model &m = *static_cast<Model *>(handle);
    for (int i = 0; i < count; ++i) {
        value0[i] = m.good0[node[i]];
        value1[i] = m.good1[node[i]];
    }
}

// Capture fault simulation of the listed faults against the current good machine
void fs_faults(void *handle, int count, const int *fault, word valid, word *detected, int threads) {
    Model &m = *static_cast<Model *>(handle);
    std::atomic<int> next(0);
    auto work = [&]() {
        Worker worker(m);
        while (true) {
            int start = next.fetch_add(64);
            if (start >= count)
                break;
            int end = std::min(count, start + 64);
            for (int i = start; i < end; ++i)
                detected[i] = worker.run(m, fault[i], valid);
        }
    };
    threads = std::max(1, threads);
    if (threads == 1 || count < 256) {
        work();
        return;
    }
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
        pool.emplace_back(work);
    for (auto &thread : pool)
        thread.join();
}

// Sequential simulation of the shift, 64 faults to a word. Nodes that no listed gate drives
// stay unknown, so a flop whose SE is 1 never needs its D logic.
//   pi_value[cycle * pis + i]: 0, 1 or 2 (unknown) for source pi_node[i]
//   strobe_value[cycle * outs + o]: expected value of out_node[o], 0, 1 or 2 (not compared)
//   always: gates evaluated for every word; extra_node: per fault, nodes whose logic must be
//   evaluated too (extra_start indexes it)
//   named[i]: the flop (index into flop_node) whose unknown value fault i names, or -1
// A named flop carries one unknown bit s: the word is simulated twice, with s = 0 and s = 1.
// When its next value is unknown in either, it gets a fresh s and every state bit that
// depended on the old one becomes unknown. A fault counts as seen when, for the same s,
// both simulations have shown a known difference (at the same strobe or at two strobes).
// Writes the first cycle at which each fault is seen (or -1).
void fs_shift(void *handle, int cycles, int pis, const int *pi_node, const char *pi_value, int flops,
              const int *flop_node, const int *next_node, int outs, const int *out_node,
              const char *strobe_value, int always_count, const int *always, int count, const int *fault,
              const int *extra_start, const int *extra_node, const int *named, int *first, int threads) {
    Model &m = *static_cast<Model *>(handle);
    std::vector<char> base_mark(m.gates, 0);
    for (int i = 0; i < always_count; ++i)
        base_mark[always[i]] = 1;
    std::atomic<int> next(0);
    int words = (count + 63) / 64;
    auto work = [&]() {
        std::vector<word> v0[2], v1[2], s0[2], s1[2];
        for (int w = 0; w < 2; ++w) {
            v0[w].assign(m.nodes, 0);
            v1[w].assign(m.nodes, 0);
            s0[w].assign(flops, 0);
            s1[w].assign(flops, 0);
        }
        std::vector<char> mark;
        std::vector<int> stack, list, gate_slot(m.gates, -1), touched;
        word in0[32], in1[32];
        while (true) {
            int w = next.fetch_add(1);
            if (w >= words)
                break;
            int start = w * 64, end = std::min(count, start + 64);
            mark = base_mark;
            for (int i = start; i < end; ++i) {
                for (int e = extra_start[i]; e < extra_start[i + 1]; ++e)
                    stack.push_back(extra_node[e]);
                while (!stack.empty()) {
                    int n = stack.back();
                    stack.pop_back();
                    int g = m.node_gate[n];
                    if (g < 0 || mark[g] == 2)
                        continue;
                    mark[g] = 2;
                    for (int k = m.input_start[g]; k < m.input_start[g + 1]; ++k)
                        stack.push_back(m.inputs[k]);
                }
            }
            list.clear();
            for (int g = 0; g < m.gates; ++g)
                if (mark[g])
                    list.push_back(g);
            // injections: per gate, (bit, fault)
            std::vector<std::vector<std::pair<int, int>>> at_gate;
            std::vector<int> stems;
            for (int g : touched)
                gate_slot[g] = -1;
            touched.clear();
            auto slot = [&](int g) {
                if (gate_slot[g] < 0) {
                    gate_slot[g] = at_gate.size();
                    at_gate.emplace_back();
                    touched.push_back(g);
                }
                return gate_slot[g];
            };
            std::vector<std::pair<int, int>> named_bits;   // (bit, flop)
            for (int i = start; i < end; ++i) {
                int f = fault[i];
                if (named[i] >= 0)
                    named_bits.push_back({i - start, named[i]});
                if (m.fault_stem[f] >= 0) {
                    int g = m.node_gate[m.fault_stem[f]];
                    if (g < 0)
                        stems.push_back(i);
                    else
                        at_gate[slot(g)].push_back({i - start, f});
                } else {
                    for (int b = m.branch_start[f]; b < m.branch_start[f + 1]; ++b)
                        at_gate[slot(m.branch_gate[b])].push_back({i - start, f});
                }
            }
            int worlds = named_bits.empty() ? 1 : 2;
            for (int x = 0; x < worlds; ++x) {
                std::fill(v0[x].begin(), v0[x].end(), 0);
                std::fill(v1[x].begin(), v1[x].end(), 0);
                std::fill(s0[x].begin(), s0[x].end(), 0);
                std::fill(s1[x].begin(), s1[x].end(), 0);
            }
            word pending = (end - start == 64) ? ALL : ((word(1) << (end - start)) - 1);
            word seen_in[2] = {0, 0};
            for (int i = start; i < end; ++i)
                first[i] = -1;
            for (int cycle = 0; cycle < cycles && pending; ++cycle) {
                word mismatch[2] = {0, 0};
                for (int x = 0; x < worlds; ++x) {
                    std::vector<word> &a0 = v0[x], &a1 = v1[x];
                    for (int i = 0; i < pis; ++i) {
                        char value = pi_value[(size_t)cycle * pis + i];
                        a0[pi_node[i]] = value == 0 ? ALL : 0;
                        a1[pi_node[i]] = value == 1 ? ALL : 0;
                    }
                    // the flop's node is its QN
                    for (int f = 0; f < flops; ++f) {
                        a0[flop_node[f]] = s1[x][f];
                        a1[flop_node[f]] = s0[x][f];
                    }
                    for (int i : stems) {
                        int f = fault[i];
                        int n = m.fault_stem[f];
                        force(a0[n], a1[n], word(1) << (i - start), m.fault_value[f]);
                    }
                    for (int g : list) {
                        int k0 = m.input_start[g];
                        int n_in = m.input_start[g + 1] - k0;
                        for (int k = 0; k < n_in; ++k) {
                            in0[k] = a0[m.inputs[k0 + k]];
                            in1[k] = a1[m.inputs[k0 + k]];
                        }
                        int node = m.gate_node[g];
                        const std::vector<std::pair<int, int>> *inject =
                            gate_slot[g] >= 0 ? &at_gate[gate_slot[g]] : nullptr;
                        if (inject) {
                            for (auto &item : *inject) {
                                int f = item.second;
                                if (m.fault_stem[f] >= 0)
                                    continue;
                                for (int b = m.branch_start[f]; b < m.branch_start[f + 1]; ++b)
                                    if (m.branch_gate[b] == g)
                                        force(in0[m.branch_pos[b]], in1[m.branch_pos[b]], word(1) << item.first,
                                              m.fault_value[f]);
                            }
                        }
                        evaluate(m, m.gate_func[g], in0, in1, a0[node], a1[node]);
                        if (inject) {
                            for (auto &item : *inject)
                                if (m.fault_stem[item.second] == node)
                                    force(a0[node], a1[node], word(1) << item.first, m.fault_value[item.second]);
                        }
                    }
                    for (int o = 0; o < outs; ++o) {
                        char expected = strobe_value[(size_t)cycle * outs + o];
                        if (expected != 2)
                            mismatch[x] |= expected ? a0[out_node[o]] : a1[out_node[o]];
                    }
                    for (int f = 0; f < flops; ++f) {
                        s0[x][f] = a0[next_node[f]];
                        s1[x][f] = a1[next_node[f]];
                    }
                }
                word found;
                if (worlds == 1) {
                    found = mismatch[0];
                } else {
                    seen_in[0] |= mismatch[0];
                    seen_in[1] |= mismatch[1];
                    found = (mismatch[0] & mismatch[1]) | (seen_in[0] & seen_in[1]);
                }
                found &= pending;
                while (found) {
                    int bit = __builtin_ctzll(found);
                    found &= found - 1;
                    first[start + bit] = cycle;
                    pending &= ~(word(1) << bit);
                }
                if (worlds == 2) {
                    // a named flop whose next value is not a function of s gets a fresh s
                    word fresh = 0;
                    for (auto &item : named_bits) {
                        word bit = word(1) << item.first;
                        int f = item.second;
                        word known_a = s0[0][f] | s1[0][f], known_b = s0[1][f] | s1[1][f];
                        if (!(known_a & known_b & bit))
                            fresh |= bit;
                    }
                    if (fresh) {
                        for (int f = 0; f < flops; ++f) {
                            word differ = ((s0[0][f] ^ s0[1][f]) | (s1[0][f] ^ s1[1][f])) & fresh;
                            s0[0][f] &= ~differ;
                            s1[0][f] &= ~differ;
                            s0[1][f] &= ~differ;
                            s1[1][f] &= ~differ;
                        }
                        for (auto &item : named_bits) {
                            word bit = word(1) << item.first;
                            if (!(fresh & bit))
                                continue;
                            int f = item.second;
                            s0[0][f] |= bit;
                            s1[0][f] &= ~bit;
                            s1[1][f] |= bit;
                            s0[1][f] &= ~bit;
                        }
                        seen_in[0] &= ~fresh;
                        seen_in[1] &= ~fresh;
                    }
                }
            }
        }
    };
    threads = std::max(1, threads);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
        pool.emplace_back(work);
    for (auto &thread : pool)
        thread.join();
}

// Two-valued simulation of the shift with one fault in every bit, from random power-up
// states: bit k of word w is one state, and the free nodes (SRAM read data, floating
// pins) take fresh random values each cycle. For each fault, writes the latest cycle at
// which a state first shows a difference at a strobe, -1 when some state shows none, or
// -2 when a strobe or a next state came out unknown, which means that the listed gates
// and the fault's extra cones missed some logic that the run needed.
static inline uint64_t next_random(uint64_t &x) {
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
}

void fs_shift_random(void *handle, int cycles, int pis, const int *pi_node, const char *pi_value, int flops,
                     const int *flop_node, const int *next_node, int outs, const int *out_node,
                     const char *strobe_value, int always_count, const int *always, int free_count,
                     const int *free_node, int count, const int *fault, const int *extra_start,
                     const int *extra_node, int words, uint64_t seed, int *latest, int threads) {
    Model &m = *static_cast<Model *>(handle);
    std::vector<char> base_mark(m.gates, 0);
    for (int i = 0; i < always_count; ++i)
        base_mark[always[i]] = 1;
    std::atomic<int> next(0);
    auto work = [&]() {
        std::vector<word> a0(m.nodes), a1(m.nodes), state(flops);
        std::vector<char> mark;
        std::vector<int> stack, list;
        word in0[32], in1[32];
        while (true) {
            int i = next.fetch_add(1);
            if (i >= count)
                break;
            int f = fault[i];
            mark = base_mark;
            for (int e = extra_start[i]; e < extra_start[i + 1]; ++e)
                stack.push_back(extra_node[e]);
            if (m.fault_stem[f] >= 0)
                stack.push_back(m.fault_stem[f]);
            while (!stack.empty()) {
                int n = stack.back();
                stack.pop_back();
                int g = m.node_gate[n];
                if (g < 0 || mark[g] == 2)
                    continue;
                mark[g] = 2;
                for (int k = m.input_start[g]; k < m.input_start[g + 1]; ++k)
                    stack.push_back(m.inputs[k]);
            }
            list.clear();
            for (int g = 0; g < m.gates; ++g)
                if (mark[g])
                    list.push_back(g);
            int stem = m.fault_stem[f];
            int stem_gate = stem >= 0 ? m.node_gate[stem] : -1;
            int value = m.fault_value[f];
            int result = 0;
            for (int w = 0; w < words && result >= 0; ++w) {
                uint64_t x = seed * 0x9E3779B97F4A7C15ULL + (uint64_t)i * 0xBF58476D1CE4E5B9ULL + (uint64_t)w + 1;
                if (!x)
                    x = 1;
                for (int k = 0; k < 8; ++k)
                    next_random(x);
                for (int k = 0; k < flops; ++k)
                    state[k] = next_random(x);
                std::fill(a0.begin(), a0.end(), 0);
                std::fill(a1.begin(), a1.end(), 0);
                word pending = ALL;
                int latest_first = 0;
                bool unknown = false;
                for (int cycle = 0; cycle < cycles && pending; ++cycle) {
                    for (int k = 0; k < pis; ++k) {
                        char v = pi_value[(size_t)cycle * pis + k];
                        a0[pi_node[k]] = v == 0 ? ALL : 0;
                        a1[pi_node[k]] = v == 1 ? ALL : 0;
                    }
                    for (int k = 0; k < free_count; ++k) {
                        word r = next_random(x);
                        a1[free_node[k]] = r;
                        a0[free_node[k]] = ~r;
                    }
                    // the flop's node is its QN
                    for (int k = 0; k < flops; ++k) {
                        a0[flop_node[k]] = state[k];
                        a1[flop_node[k]] = ~state[k];
                    }
                    if (stem >= 0 && stem_gate < 0)
                        force(a0[stem], a1[stem], ALL, value);
                    for (int g : list) {
                        int k0 = m.input_start[g];
                        int n_in = m.input_start[g + 1] - k0;
                        for (int k = 0; k < n_in; ++k) {
                            in0[k] = a0[m.inputs[k0 + k]];
                            in1[k] = a1[m.inputs[k0 + k]];
                        }
                        if (stem < 0) {
                            for (int b = m.branch_start[f]; b < m.branch_start[f + 1]; ++b)
                                if (m.branch_gate[b] == g)
                                    force(in0[m.branch_pos[b]], in1[m.branch_pos[b]], ALL, value);
                        }
                        int node = m.gate_node[g];
                        evaluate(m, m.gate_func[g], in0, in1, a0[node], a1[node]);
                        if (g == stem_gate)
                            force(a0[node], a1[node], ALL, value);
                    }
                    word mismatch = 0;
                    for (int o = 0; o < outs; ++o) {
                        char expected = strobe_value[(size_t)cycle * outs + o];
                        if (expected == 2)
                            continue;
                        if ((a0[out_node[o]] | a1[out_node[o]]) != ALL)
                            unknown = true;
                        mismatch |= expected ? a0[out_node[o]] : a1[out_node[o]];
                    }
                    if (mismatch & pending) {
                        latest_first = cycle;
                        pending &= ~mismatch;
                    }
                    for (int k = 0; k < flops; ++k) {
                        if ((a0[next_node[k]] | a1[next_node[k]]) != ALL)
                            unknown = true;
                        state[k] = a1[next_node[k]];
                    }
                }
                if (unknown)
                    result = -2;
                else if (pending)
                    result = -1;
                else
                    result = std::max(result, latest_first);
            }
            latest[i] = result;
        }
    };
    threads = std::max(1, threads);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
        pool.emplace_back(work);
    for (auto &thread : pool)
        thread.join();
}

// Values of chosen nodes at every cycle of a fault-free shift (for the expected unload)
void fs_shift_good(void *handle, int cycles, int pis, const int *pi_node, const char *pi_value, int flops,
                   const int *flop_node, const int *next_node, int outs, const int *out_node, char *out_value) {
    Model &m = *static_cast<Model *>(handle);
    std::vector<word> v0(m.nodes, 0), v1(m.nodes, 0), s0(flops, 0), s1(flops, 0);
    word in0[32], in1[32];
    for (int cycle = 0; cycle < cycles; ++cycle) {
        for (int i = 0; i < pis; ++i) {
            char value = pi_value[(size_t)cycle * pis + i];
            v0[pi_node[i]] = value == 0 ? ALL : 0;
            v1[pi_node[i]] = value == 1 ? ALL : 0;
        }
        for (int f = 0; f < flops; ++f) {
            v0[flop_node[f]] = s1[f];
            v1[flop_node[f]] = s0[f];
        }
        for (int g = 0; g < m.gates; ++g) {
            int k0 = m.input_start[g];
            int n_in = m.input_start[g + 1] - k0;
            for (int k = 0; k < n_in; ++k) {
                in0[k] = v0[m.inputs[k0 + k]];
                in1[k] = v1[m.inputs[k0 + k]];
            }
            int node = m.gate_node[g];
            evaluate(m, m.gate_func[g], in0, in1, v0[node], v1[node]);
        }
        for (int o = 0; o < outs; ++o)
            out_value[(size_t)cycle * outs + o] = (v1[out_node[o]] & 1) ? 1 : (v0[out_node[o]] & 1) ? 0 : 2;
        for (int f = 0; f < flops; ++f) {
            s0[f] = v0[next_node[f]];
            s1[f] = v1[next_node[f]];
        }
    }
}

}  // extern "C"
