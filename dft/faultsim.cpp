// ------------------------------------------------------------------
// faultsim.cpp  Stuck-at fault simulation and test pattern generation
// ------------------------------------------------------------------

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <ctime>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <memory>
#include <mutex>
#include <queue>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

namespace {

// ==================================================================
// Model
// ==================================================================

enum NodeType : uint8_t { PI, XSRC, C0, C1, BUF, NOT, AND, OR, XOR, MUX, NAND, NOR, XNOR };

enum Event : int { EV_DSP = 0, EV_HCLK = 1, EV_DSP_RESET = 2, EV_HRESET = 3 };
const char* const EVENT_NAME[] = {"dsp_clk", "hclk", "dsp_rst_n", "hresetn"};

enum FaultClass : uint8_t { DT, AU, UD, TI, UU, BL };
const char* const CLASS_NAME[] = {"DT", "AU", "UD", "TI", "UU", "BL"};

enum Cause : uint8_t { CAUSE_NONE, CAUSE_MACRO_INPUT, CAUSE_MACRO_OUTPUT, CAUSE_TEST_MODE,
                       CAUSE_SCAN_EN, CAUSE_RESET, CAUSE_CLOCK_GATE, CAUSE_ABORTED, CAUSE_OTHER, CAUSE_SHIFT };
const char* const CAUSE_NAME[] = {"-", "macro_input", "macro_output", "test_mode", "scan_en",
                                  "reset", "clock_gate", "aborted", "other", "shift"};

const int32_t INF = 1 << 28;

struct Site {
    int node;
    int cell;
    std::string pin;
    char direction;
    std::string flags;
    int representative[2];
};

struct Flop {
    int cell, state, next, clock, scan_enable, data, scan_data, reset;
    int root;   // 0 dsp_clk, 1 hclk
    int chain = -1, position = -1;
};

struct Chain {
    int index;
    std::string scan_in, scan_out, clock;
    int out_inverted;
    std::vector<int> flops;
    std::vector<int> inverted;
};

struct Port {
    int node;
    std::string name, role;
};

struct Model {
    std::string netlist, sha256, top;
    bool ideal = false;    // every flop loaded and unloaded directly, no chains
    std::vector<uint8_t> type;
    std::vector<int> fanin_start, fanin;
    std::vector<int> fanout_start, fanout;
    std::vector<std::string> cell_name, cell_type, cell_kind, cell_unit;
    std::vector<Site> sites;
    std::vector<Port> inputs, outputs;
    std::vector<Flop> flops;
    std::vector<std::array<int, 5>> gates;
    std::vector<int> macro_pin_nodes;
    std::vector<Chain> chains;

    int nodes() const { return (int)type.size(); }
    const int* in_begin(int n) const { return &fanin[fanin_start[n]]; }
    int in_count(int n) const { return fanin_start[n + 1] - fanin_start[n]; }
    const int* out_begin(int n) const { return &fanout[fanout_start[n]]; }
    int out_count(int n) const { return fanout_start[n + 1] - fanout_start[n]; }
};

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "faultsim: FAIL %s\n", message.c_str());
    std::exit(1);
}

void expect(std::istream& in, const std::string& word, int* count = nullptr) {
    std::string got;
    in >> got;
    if (got != word) fail("model file: expected '" + word + "', read '" + got + "'");
    if (count && !(in >> *count)) fail("model file: no count after " + word);
}

Model read_model(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail("cannot open model " + path);
    Model m;
    std::string word;
    int count = 0;
    expect(in, "sorata-dft-model");
    in >> word;
    if (word != "2") fail("model file version " + word);
    expect(in, "netlist");
    in >> m.netlist >> m.sha256;
    expect(in, "top");
    in >> m.top;
    expect(in, "scan");
    in >> word;
    if (word != "chains" && word != "ideal") fail("model file: scan mode " + word);
    m.ideal = word == "ideal";

    // Nodes
    expect(in, "nodes", &count);
    m.type.resize(count);
    m.fanin_start.assign(count + 1, 0);
    for (int n = 0; n < count; ++n) {
        int type, k;
        in >> type >> k;
        if (!in || type < 0 || type > XNOR) fail("model file: bad node line " + std::to_string(n));
        m.type[n] = (uint8_t)type;
        for (int i = 0; i < k; ++i) {
            int f;
            in >> f;
            if (f < 0 || f >= n) fail("model file: node " + std::to_string(n) + " is not in level order");
            m.fanin.push_back(f);
        }
        m.fanin_start[n + 1] = (int)m.fanin.size();
    }
    std::vector<int> degree(count, 0);
    for (int f : m.fanin) degree[f]++;
    m.fanout_start.assign(count + 1, 0);
    for (int n = 0; n < count; ++n) m.fanout_start[n + 1] = m.fanout_start[n] + degree[n];
    m.fanout.resize(m.fanin.size());
    std::vector<int> fill(m.fanout_start.begin(), m.fanout_start.end() - 1);
    for (int n = 0; n < count; ++n)
        for (int i = m.fanin_start[n]; i < m.fanin_start[n + 1]; ++i) m.fanout[fill[m.fanin[i]]++] = n;

    // Cells
    expect(in, "cells", &count);
    for (int i = 0; i < count; ++i) {
        std::string name, type, kind, unit;
        in >> name >> type >> kind >> unit;
        m.cell_name.push_back(name);
        m.cell_type.push_back(type);
        m.cell_kind.push_back(kind);
        m.cell_unit.push_back(unit);
    }

    // Fault sites
    expect(in, "sites", &count);
    m.sites.resize(count);
    for (auto& s : m.sites) in >> s.node >> s.cell >> s.pin >> s.direction >> s.flags
                             >> s.representative[0] >> s.representative[1];

    // Ports
    expect(in, "inputs", &count);
    m.inputs.resize(count);
    for (auto& p : m.inputs) in >> p.node >> p.name >> p.role;
    expect(in, "outputs", &count);
    m.outputs.resize(count);
    for (auto& p : m.outputs) in >> p.node >> p.name >> p.role;

    // Flops, clock gates, macro pins
    expect(in, "flops", &count);
    m.flops.resize(count);
    for (auto& f : m.flops) {
        std::string root;
        in >> f.cell >> f.state >> f.next >> f.clock >> f.scan_enable >> f.data >> f.scan_data >> f.reset >> root;
        if (root == "dsp_clk") f.root = 0;
        else if (root == "hclk") f.root = 1;
        else fail("model file: flop clock root " + root);
    }
    expect(in, "gates", &count);
    m.gates.resize(count);
    for (auto& g : m.gates) {
        std::string root;
        in >> g[0] >> g[1] >> g[2] >> g[3] >> g[4] >> root;
    }
    expect(in, "macro_pins", &count);
    for (int i = 0; i < count; ++i) {
        int node, cell;
        std::string pin;
        in >> node >> cell >> pin;
        m.macro_pin_nodes.push_back(node);
    }

    // Scan chains
    expect(in, "chains", &count);
    m.chains.resize(count);
    for (auto& c : m.chains) {
        int length;
        in >> c.index >> c.scan_in >> c.scan_out >> c.clock >> c.out_inverted >> length;
        for (int i = 0; i < length; ++i) {
            int flop, inverted;
            in >> flop >> inverted;
            c.flops.push_back(flop);
            c.inverted.push_back(inverted);
            m.flops[flop].chain = c.index;
            m.flops[flop].position = i;
        }
    }
    expect(in, "end");
    return m;
}

// ==================================================================
// Three-valued words
// ==================================================================

// Bit i of one (zero) is set where pattern i has the value 1 (0).
// Neither bit set is X.
struct Word {
    uint64_t one, zero;
    bool operator==(const Word& o) const { return one == o.one && zero == o.zero; }
    bool operator!=(const Word& o) const { return !(*this == o); }
};

const Word WORD_X{0, 0};
const Word WORD_0{0, ~0ULL};
const Word WORD_1{~0ULL, 0};

inline Word eval_word(uint8_t type, const int* in, int k, const Word* value) {
    auto get = [&](int i) { return value[in[i]]; };
    Word r;
    switch (type) {
    case BUF: return get(0);
    case NOT: { Word a = get(0); return Word{a.zero, a.one}; }
    case AND: case NAND: {
        r = WORD_1;
        for (int i = 0; i < k; ++i) { Word a = get(i); r.one &= a.one; r.zero |= a.zero; }
        return type == AND ? r : Word{r.zero, r.one};
    }
    case OR: case NOR: {
        r = WORD_0;
        for (int i = 0; i < k; ++i) { Word a = get(i); r.one |= a.one; r.zero &= a.zero; }
        return type == OR ? r : Word{r.zero, r.one};
    }
    case XOR: case XNOR: {
        Word a = get(0), b = get(1);
        r.one = (a.one & b.zero) | (a.zero & b.one);
        r.zero = (a.one & b.one) | (a.zero & b.zero);
        return type == XOR ? r : Word{r.zero, r.one};
    }
    case MUX: {
        Word s = get(0), a = get(1), b = get(2);
        r.one = (s.zero & a.one) | (s.one & b.one) | (a.one & b.one);
        r.zero = (s.zero & a.zero) | (s.one & b.zero) | (a.zero & b.zero);
        return r;
    }
    case XSRC: return WORD_X;
    case C0: return WORD_0;
    case C1: return WORD_1;
    default: return WORD_X;
    }
}

// Scalar three-valued logic: 0, 1, 2 = X
inline uint8_t eval_scalar(uint8_t type, const int* in, int k, const uint8_t* v) {
    switch (type) {
    case BUF: return v[in[0]];
    case NOT: return v[in[0]] == 2 ? 2 : 1 - v[in[0]];
    case AND: case NAND: {
        uint8_t r = 1;
        for (int i = 0; i < k; ++i) { uint8_t a = v[in[i]]; if (a == 0) { r = 0; break; } if (a == 2) r = 2; }
        return (type == AND || r == 2) ? r : 1 - r;
    }
    case OR: case NOR: {
        uint8_t r = 0;
        for (int i = 0; i < k; ++i) { uint8_t a = v[in[i]]; if (a == 1) { r = 1; break; } if (a == 2) r = 2; }
        return (type == OR || r == 2) ? r : 1 - r;
    }
    case XOR: case XNOR: {
        uint8_t a = v[in[0]], b = v[in[1]];
        if (a == 2 || b == 2) return 2;
        uint8_t r = a ^ b;
        return type == XOR ? r : 1 - r;
    }
    case MUX: {
        uint8_t s = v[in[0]], a = v[in[1]], b = v[in[2]];
        if (s == 0) return a;
        if (s == 1) return b;
        return a == b ? a : 2;
    }
    case C0: return 0;
    case C1: return 1;
    default: return 2;
    }
}

// ==================================================================
// Circuit context
// ==================================================================

struct Pattern {
    int event;
    std::vector<uint8_t> free;    // value per free input
    std::vector<uint8_t> load;    // value per flop
};

struct Fault {
    int site;
    int value;           // stuck value as written
    int effective;       // value forced at the node (0 on a clock path)
    int node;
    uint8_t klass = UD;
    uint8_t cause = CAUSE_NONE;
    bool possibly = false;           // by a capture or reset pattern
    bool chain_possibly = false;     // by the chain test
    bool aborted = false;
    int pattern = -1;    // first detecting pattern, 0 = chain test
    int representative;
};

struct Context {
    Model m;
    int node_count = 0;
    std::vector<int> free_inputs;               // input index per free input
    std::vector<int> var_of_node;               // -1, or variable (free inputs, then flops)
    std::vector<int> var_node;
    int test_mode = -1, scan_en = -1, dsp_clk = -1, hclk = -1, dsp_rst = -1, hreset = -1;
    std::vector<int> scan_ins;
    std::vector<uint8_t> is_capture_obs;        // flop next state or strobed output
    std::vector<uint8_t> is_measured_output;    // strobed in capture, scan_out included
    std::vector<uint8_t> is_scan_output;
    std::vector<int> strobed;                   // output index, primary outputs then scan_out
    std::vector<uint8_t> is_next_state;
    std::vector<Fault> faults;
    std::vector<int> targets;                   // representative faults that are simulated
};

void setup(Context& c) {
    Model& m = c.m;
    c.node_count = m.nodes();
    c.var_of_node.assign(c.node_count, -1);
    for (size_t i = 0; i < m.inputs.size(); ++i) {
        const Port& p = m.inputs[i];
        if (m.type[p.node] != PI) fail("input " + p.name + " is not a PI node");
        if (p.role == "free") {
            c.var_of_node[p.node] = (int)c.free_inputs.size();
            c.free_inputs.push_back((int)i);
            c.var_node.push_back(p.node);
        } else if (p.role == "test_mode") c.test_mode = p.node;
        else if (p.role == "scan_en") c.scan_en = p.node;
        else if (p.role == "dsp_clk") c.dsp_clk = p.node;
        else if (p.role == "hclk") c.hclk = p.node;
        else if (p.role == "dsp_rst_n") c.dsp_rst = p.node;
        else if (p.role == "hresetn") c.hreset = p.node;
        else if (p.role == "scan_in") c.scan_ins.push_back(p.node);
        else fail("input role " + p.role);
    }
    for (int id : {c.test_mode, c.scan_en, c.dsp_clk, c.hclk, c.dsp_rst, c.hreset})
        if (id < 0) fail("the netlist lacks one of test_mode, scan_en, dsp_clk, hclk, dsp_rst_n, hresetn");
    for (size_t f = 0; f < m.flops.size(); ++f) {
        c.var_of_node[m.flops[f].state] = (int)(c.free_inputs.size() + f);
        c.var_node.push_back(m.flops[f].state);
    }
    c.is_capture_obs.assign(c.node_count, 0);
    c.is_measured_output.assign(c.node_count, 0);
    c.is_scan_output.assign(c.node_count, 0);
    c.is_next_state.assign(c.node_count, 0);
    for (const Flop& f : m.flops)
        if (f.chain >= 0 || m.ideal) { c.is_capture_obs[f.next] = 1; c.is_next_state[f.next] = 1; }
    for (const Port& p : m.outputs) {
        c.is_capture_obs[p.node] = 1;
        c.is_measured_output[p.node] = 1;
        if (p.role == "scan_out") c.is_scan_output[p.node] = 1;
    }

    // scan_out follows the primary outputs, by chain index
    std::vector<std::pair<int, int>> scan_outs;
    for (size_t i = 0; i < m.outputs.size(); ++i) {
        const Port& p = m.outputs[i];
        if (p.role == "measured") c.strobed.push_back((int)i);
        else scan_outs.push_back({std::stoi(p.name.substr(9)), (int)i});
    }
    std::sort(scan_outs.begin(), scan_outs.end());
    for (auto& entry : scan_outs) c.strobed.push_back(entry.second);

    // Faults, two per site
    for (size_t s = 0; s < m.sites.size(); ++s) {
        const Site& site = m.sites[s];
        bool clock = site.flags.find('c') != std::string::npos;
        for (int v = 0; v < 2; ++v) {
            Fault f;
            f.site = (int)s;
            f.value = v;
            f.effective = clock ? 0 : v;
            f.node = site.node;
            f.representative = site.representative[v];
            c.faults.push_back(f);
        }
    }
}

// ==================================================================
// Good machine on 64 patterns
// ==================================================================

struct Batch {
    int count = 0;
    std::vector<Pattern> patterns;
    uint64_t valid = 0;
    uint64_t measured = 0;                 // patterns that measure outputs
    std::vector<Word> good;
    const std::vector<uint8_t>* observe_flag = nullptr;
    std::vector<uint64_t> observe;         // observation mask per node
};

void set_bit(Word& w, int bit, uint8_t value) {
    uint64_t mask = 1ULL << bit;
    w.one &= ~mask;
    w.zero &= ~mask;
    if (value == 1) w.one |= mask;
    else if (value == 0) w.zero |= mask;
}

void simulate_good(const Context& c, Batch& b) {
    const Model& m = c.m;
    b.good.assign(c.node_count, WORD_X);
    b.valid = b.count == 64 ? ~0ULL : ((1ULL << b.count) - 1);
    Word test_mode = WORD_1, scan_en = WORD_0, dsp_clk = WORD_0, hclk = WORD_0, dsp_rst = WORD_1, hreset = WORD_1;
    b.measured = 0;
    for (int i = 0; i < b.count; ++i) {
        const Pattern& p = b.patterns[i];
        if (p.event == EV_DSP) set_bit(dsp_clk, i, 1);
        if (p.event == EV_HCLK) set_bit(hclk, i, 1);
        if (p.event == EV_DSP_RESET) set_bit(dsp_rst, i, 0);
        if (p.event == EV_HRESET) set_bit(hreset, i, 0);
        if (p.event == EV_DSP || p.event == EV_HCLK) b.measured |= 1ULL << i;
    }
    b.good[c.test_mode] = test_mode;
    b.good[c.scan_en] = scan_en;
    b.good[c.dsp_clk] = dsp_clk;
    b.good[c.hclk] = hclk;
    b.good[c.dsp_rst] = dsp_rst;
    b.good[c.hreset] = hreset;
    for (int n : c.scan_ins) b.good[n] = WORD_0;
    for (size_t v = 0; v < c.var_node.size(); ++v) {
        Word w = WORD_X;
        bool flop = v >= c.free_inputs.size();
        for (int i = 0; i < b.count; ++i) {
            const Pattern& p = b.patterns[i];
            uint8_t value = flop ? p.load[v - c.free_inputs.size()] : p.free[v];
            set_bit(w, i, value);
        }
        b.good[c.var_node[v]] = w;
    }
    for (int n = 0; n < c.node_count; ++n) {
        uint8_t t = m.type[n];
        if (t == PI) continue;
        b.good[n] = eval_word(t, m.in_begin(n), m.in_count(n), b.good.data());
    }
    b.observe.assign(c.node_count, 0);
    for (int n = 0; n < c.node_count; ++n) {
        if (c.is_next_state[n]) b.observe[n] = b.valid;
        else if (c.is_measured_output[n]) b.observe[n] = b.measured;
    }
}

// Shift cycles of the chain test: four phases of 0011 in every chain.
void simulate_shift(const Context& c, Batch& b) {
    const Model& m = c.m;
    b.count = 4;
    b.valid = 0xF;
    b.good.assign(c.node_count, WORD_X);
    b.good[c.test_mode] = WORD_1;
    b.good[c.scan_en] = WORD_1;
    b.good[c.dsp_clk] = WORD_1;
    b.good[c.hclk] = WORD_1;
    b.good[c.dsp_rst] = WORD_1;
    b.good[c.hreset] = WORD_1;
    for (int i : c.free_inputs) b.good[m.inputs[i].node] = WORD_0;
    auto stream = [](int k) -> uint8_t { k = ((k % 4) + 4) % 4; return k >= 2 ? 1 : 0; };
    for (const Chain& chain : m.chains) {
        int parity = 0;
        for (size_t i = 0; i < chain.flops.size(); ++i) {
            parity ^= chain.inverted[i];
            Word w = WORD_X;
            for (int t = 0; t < 4; ++t) set_bit(w, t, stream(t - 1 - (int)i) ^ parity);
            b.good[m.flops[chain.flops[i]].state] = w;
        }
        Word w = WORD_X;
        for (int t = 0; t < 4; ++t) set_bit(w, t, stream(t));
        for (const Port& p : m.inputs)
            if (p.name == chain.scan_in) b.good[p.node] = w;
    }
    for (int n = 0; n < c.node_count; ++n) {
        uint8_t t = m.type[n];
        if (t == PI) continue;
        b.good[n] = eval_word(t, m.in_begin(n), m.in_count(n), b.good.data());
    }
    b.observe.assign(c.node_count, 0);
    for (int n = 0; n < c.node_count; ++n)
        if (c.is_next_state[n] || c.is_scan_output[n]) b.observe[n] = b.valid;
}

// ==================================================================
// Faulty machine, one fault on 64 patterns, event driven
// ==================================================================

struct FaultWorker {
    const Context* c;
    std::vector<Word> value;
    std::vector<uint32_t> stamp, queued;
    uint32_t epoch = 0;
    std::vector<int> heap;

    explicit FaultWorker(const Context* context) : c(context) {
        value.resize(c->node_count);
        stamp.assign(c->node_count, 0);
        queued.assign(c->node_count, 0);
    }

    // Returns the detection and possible-detection masks
    std::pair<uint64_t, uint64_t> run(const Batch& b, int node, int stuck) {
        const Model& m = c->m;
        const Word* good = b.good.data();
        Word forced = stuck ? WORD_1 : WORD_0;
        Word gs = good[node];
        uint64_t active = stuck ? gs.zero : gs.one;
        active |= ~(gs.one | gs.zero);
        if ((active & b.valid) == 0) return {0, 0};
        if (++epoch == 0) {
            std::fill(stamp.begin(), stamp.end(), 0);
            std::fill(queued.begin(), queued.end(), 0);
            epoch = 1;
        }
        uint64_t detected = 0, possible = 0;
        auto observe = [&](int n, const Word& f) {
            uint64_t mask = b.observe[n];
            if (!mask) return;
            const Word& g = good[n];
            detected |= ((g.one & f.zero) | (g.zero & f.one)) & mask;
            possible |= (g.one | g.zero) & ~(f.one | f.zero) & mask;
        };
        value[node] = forced;
        stamp[node] = epoch;
        observe(node, forced);
        heap.clear();
        auto push_fanout = [&](int n) {
            const int* o = m.out_begin(n);
            for (int i = 0, k = m.out_count(n); i < k; ++i) {
                int s = o[i];
                if (queued[s] != epoch) {
                    queued[s] = epoch;
                    heap.push_back(s);
                    std::push_heap(heap.begin(), heap.end(), std::greater<int>());
                }
            }
        };
        push_fanout(node);
        while (!heap.empty()) {
            std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
            int n = heap.back();
            heap.pop_back();
            if (n == node) continue;
            const int* in = m.in_begin(n);
            int k = m.in_count(n);
            Word inputs[8];
            const Word* base;
            std::vector<Word> wide;
            if (k <= 8) {
                for (int i = 0; i < k; ++i) inputs[i] = stamp[in[i]] == epoch ? value[in[i]] : good[in[i]];
                base = inputs;
            } else {
                wide.resize(k);
                for (int i = 0; i < k; ++i) wide[i] = stamp[in[i]] == epoch ? value[in[i]] : good[in[i]];
                base = wide.data();
            }
            int local[8];
            std::vector<int> local_wide;
            const int* index = local;
            if (k <= 8) { for (int i = 0; i < k; ++i) local[i] = i; }
            else { local_wide.resize(k); for (int i = 0; i < k; ++i) local_wide[i] = i; index = local_wide.data(); }
            Word f = eval_word(m.type[n], index, k, base);
            if (f == good[n]) continue;
            value[n] = f;
            stamp[n] = epoch;
            observe(n, f);
            push_fanout(n);
        }
        return {detected & b.valid, possible & ~detected & b.valid};
    }
};

// Simulates every listed fault on a batch; returns the first detecting bit (or -1)
void fault_simulate(const Context& c, const Batch& b, const std::vector<int>& list, int threads,
                    std::vector<int>& first, std::vector<uint8_t>& possible) {
    first.assign(list.size(), -1);
    possible.assign(list.size(), 0);
    std::atomic<size_t> next{0};
    auto work = [&]() {
        FaultWorker w(&c);
        while (true) {
            size_t start = next.fetch_add(256);
            if (start >= list.size()) break;
            size_t end = std::min(list.size(), start + 256);
            for (size_t i = start; i < end; ++i) {
                const Fault& f = c.faults[list[i]];
                auto r = w.run(b, f.node, f.effective);
                if (r.first) first[i] = __builtin_ctzll(r.first);
                else if (r.second) possible[i] = 1;
            }
        }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(work);
    for (auto& t : pool) t.join();
}

// ==================================================================
// Static analyses
// ==================================================================

std::vector<uint8_t> constants(const Context& c, const std::map<int, uint8_t>& fixed) {
    const Model& m = c.m;
    std::vector<uint8_t> v(c.node_count, 2);
    for (int n = 0; n < c.node_count; ++n) {
        uint8_t t = m.type[n];
        if (t == PI) { auto it = fixed.find(n); v[n] = it == fixed.end() ? 2 : it->second; }
        else v[n] = eval_scalar(t, m.in_begin(n), m.in_count(n), v.data());
    }
    return v;
}

// Nodes from which a difference can pass to an observation point under constants.
std::vector<uint8_t> observable(const Context& c, const std::vector<uint8_t>& v,
                                const std::vector<uint8_t>* free_select = nullptr) {
    const Model& m = c.m;
    std::vector<uint8_t> o(c.node_count, 0);
    for (int n = c.node_count - 1; n >= 0; --n) {
        if (c.is_capture_obs[n]) { o[n] = 1; continue; }
        const int* out = m.out_begin(n);
        for (int i = 0, k = m.out_count(n); i < k && !o[n]; ++i) {
            int g = out[i];
            if (!o[g]) continue;
            const int* in = m.in_begin(g);
            int kin = m.in_count(g);
            bool pass = false;
            for (int j = 0; j < kin && !pass; ++j) {
                if (in[j] != n) continue;
                switch (m.type[g]) {
                case AND: case NAND: case OR: case NOR: {
                    uint8_t blocking = (m.type[g] == AND || m.type[g] == NAND) ? 0 : 1;
                    bool blocked = false;
                    for (int q = 0; q < kin; ++q) if (q != j && v[in[q]] == blocking) blocked = true;
                    pass = !blocked;
                    break;
                }
                case MUX: {
                    uint8_t s = v[in[0]];
                    if (free_select && (*free_select)[in[0]]) s = 2;
                    if (j == 0) pass = !(v[in[1]] != 2 && v[in[1]] == v[in[2]]);
                    else if (j == 1) pass = s != 1;
                    else pass = s != 0;
                    break;
                }
                default: pass = true;
                }
            }
            if (pass) o[n] = 1;
        }
    }
    return o;
}

// ==================================================================
// PODEM on the capture model
// ==================================================================

struct Controllability {
    std::vector<int32_t> cc0, cc1;
};

Controllability controllability(const Context& c, const std::vector<uint8_t>& fixed_value) {
    const Model& m = c.m;
    Controllability r;
    r.cc0.assign(c.node_count, INF);
    r.cc1.assign(c.node_count, INF);
    auto add = [](int32_t a, int32_t b) { int64_t s = (int64_t)a + b; return (int32_t)std::min<int64_t>(s, INF); };
    for (int n = 0; n < c.node_count; ++n) {
        const int* in = m.in_begin(n);
        int k = m.in_count(n);
        int32_t z = INF, o = INF;
        switch (m.type[n]) {
        case PI:
            if (c.var_of_node[n] >= 0) { z = 1; o = 1; }
            else if (fixed_value[n] == 0) z = 0;
            else if (fixed_value[n] == 1) o = 0;
            break;
        case XSRC: break;
        case C0: z = 0; break;
        case C1: o = 0; break;
        case BUF: z = r.cc0[in[0]]; o = r.cc1[in[0]]; break;
        case NOT: z = r.cc1[in[0]]; o = r.cc0[in[0]]; break;
        case AND: case NAND: {
            int32_t lo = INF, all = 0;
            for (int i = 0; i < k; ++i) { lo = std::min(lo, r.cc0[in[i]]); all = add(all, r.cc1[in[i]]); }
            z = lo; o = all;
            if (m.type[n] == NAND) std::swap(z, o);
            break;
        }
        case OR: case NOR: {
            int32_t lo = INF, all = 0;
            for (int i = 0; i < k; ++i) { lo = std::min(lo, r.cc1[in[i]]); all = add(all, r.cc0[in[i]]); }
            o = lo; z = all;
            if (m.type[n] == NOR) std::swap(z, o);
            break;
        }
        case XOR: case XNOR: {
            int a = in[0], b = in[1];
            o = std::min(add(r.cc1[a], r.cc0[b]), add(r.cc0[a], r.cc1[b]));
            z = std::min(add(r.cc0[a], r.cc0[b]), add(r.cc1[a], r.cc1[b]));
            if (m.type[n] == XNOR) std::swap(z, o);
            break;
        }
        case MUX: {
            int s = in[0], a = in[1], b = in[2];
            z = std::min({add(r.cc0[s], r.cc0[a]), add(r.cc1[s], r.cc0[b]), add(r.cc0[a], r.cc0[b])});
            o = std::min({add(r.cc0[s], r.cc1[a]), add(r.cc1[s], r.cc1[b]), add(r.cc1[a], r.cc1[b])});
            break;
        }
        }
        if (m.type[n] != PI && m.type[n] != C0 && m.type[n] != C1 && m.type[n] != XSRC) {
            z = add(z, 1);
            o = add(o, 1);
        }
        r.cc0[n] = z;
        r.cc1[n] = o;
    }
    return r;
}

enum PodemResult { FOUND, EXHAUSTED, ABORTED };

struct EventSetup {
    int event;
    std::vector<uint8_t> baseline;    // good values with the fixed inputs only
    Controllability cc;
};

struct Podem {
    const Context* c;
    const std::vector<int>* observe_distance;
    std::vector<uint8_t> g, f;
    struct Change { int node; uint8_t g, f; };
    std::vector<Change> trail;
    std::vector<int> heap;
    std::vector<uint32_t> queued, mark, cone;
    uint32_t epoch = 0, mark_epoch = 0, cone_epoch = 0;
    std::vector<int> dset, dpos;
    int observed_d = 0;
    int site = -1;
    uint8_t stuck = 0;
    const EventSetup* setup = nullptr;
    int backtrack_limit = 100;
    bool uncertain = false;
    int reasons[4] = {0, 0, 0, 0};         // for --explain
    // Strategy 1 breaks backtrace choices at random, for a second try at aborted faults
    int strategy = 0;
    std::mt19937 chooser{12345};
    std::vector<int> stack_x;

    Podem(const Context* context, const std::vector<int>* distance) : c(context), observe_distance(distance) {
        queued.assign(c->node_count, 0);
        mark.assign(c->node_count, 0);
        cone.assign(c->node_count, 0);
        dpos.assign(c->node_count, -1);
    }

    bool is_d(int n) const { return g[n] != 2 && f[n] != 2 && g[n] != f[n]; }

    void track(int n) {
        bool d = is_d(n);
        if (d && dpos[n] < 0) {
            dpos[n] = (int)dset.size();
            dset.push_back(n);
            if (c->is_capture_obs[n] && (!c->is_measured_output[n] || setup->event <= EV_HCLK)) observed_d++;
        } else if (!d && dpos[n] >= 0) {
            int last = dset.back();
            dset[dpos[n]] = last;
            dpos[last] = dpos[n];
            dset.pop_back();
            dpos[n] = -1;
            if (c->is_capture_obs[n] && (!c->is_measured_output[n] || setup->event <= EV_HCLK)) observed_d--;
        }
    }

    void load(const EventSetup& s) {
        setup = &s;
        g = s.baseline;
        f = s.baseline;
    }

    void push(int n) {
        if (queued[n] != epoch) {
            queued[n] = epoch;
            heap.push_back(n);
            std::push_heap(heap.begin(), heap.end(), std::greater<int>());
        }
    }

    void propagate() {
        const Model& m = c->m;
        while (!heap.empty()) {
            std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
            int n = heap.back();
            heap.pop_back();
            queued[n] = 0;
            uint8_t t = m.type[n];
            uint8_t ng = g[n], nf = f[n];
            if (t != PI) {
                ng = eval_scalar(t, m.in_begin(n), m.in_count(n), g.data());
                nf = eval_scalar(t, m.in_begin(n), m.in_count(n), f.data());
            }
            if (n == site) nf = stuck;
            if (ng == g[n] && nf == f[n]) continue;
            trail.push_back({n, g[n], f[n]});
            g[n] = ng;
            f[n] = nf;
            track(n);
            const int* o = m.out_begin(n);
            for (int i = 0, k = m.out_count(n); i < k; ++i) push(o[i]);
        }
    }

    void assign(int n, uint8_t value) {
        const Model& m = c->m;
        trail.push_back({n, g[n], f[n]});
        g[n] = value;
        f[n] = value;
        track(n);
        ++epoch;
        const int* o = m.out_begin(n);
        for (int i = 0, k = m.out_count(n); i < k; ++i) push(o[i]);
        propagate();
    }

    void undo(size_t position) {
        while (trail.size() > position) {
            Change ch = trail.back();
            trail.pop_back();
            g[ch.node] = ch.g;
            f[ch.node] = ch.f;
            track(ch.node);
        }
    }

    // Can side input q ever let a difference through a gate that it controls with value c?
    // Outside the fault's cone the faulty value equals the good one, so a good
    // value that is known, or can never be set, decides. Inside it only a
    // value known in both machines does.
    bool side_open(int q, uint8_t c_value) const {
        if (cone[q] == cone_epoch) return !(g[q] == c_value && f[q] == c_value);
        if (g[q] == c_value) return false;
        if (g[q] == 2) return (c_value ? setup->cc.cc0[q] : setup->cc.cc1[q]) < INF;
        return true;
    }

    bool settable(int q) const {
        if (cone[q] == cone_epoch || g[q] != 2) return true;
        return std::min(setup->cc.cc0[q], setup->cc.cc1[q]) < INF;
    }

    bool passes(int s, int from) const {
        const Model& m = c->m;
        const int* in = m.in_begin(s);
        int k = m.in_count(s);
        switch (m.type[s]) {
        case AND: case NAND: case OR: case NOR: {
            uint8_t control = (m.type[s] == AND || m.type[s] == NAND) ? 0 : 1;
            bool entered = false;
            for (int i = 0; i < k; ++i) {
                if (in[i] == from && !entered) { entered = true; continue; }
                if (!side_open(in[i], control)) return false;
            }
            return true;
        }
        case XOR: case XNOR:
            for (int i = 0; i < k; ++i) if (in[i] != from && !settable(in[i])) return false;
            return true;
        case MUX: {
            int sel = in[0], a = in[1], b = in[2];
            if (from == sel) {
                bool a_fixed = cone[a] != cone_epoch && g[a] != 2;
                bool b_fixed = cone[b] != cone_epoch && g[b] != 2;
                if (a_fixed && b_fixed && g[a] == g[b]) return false;
                return settable(a) && settable(b);
            }
            bool ok = false;
            if (from == a) ok = ok || side_open(sel, 1);
            if (from == b) ok = ok || side_open(sel, 0);
            return ok;
        }
        default:
            return true;
        }
    }

    void mark_cone(int start) {
        const Model& m = c->m;
        ++cone_epoch;
        stack_x.clear();
        stack_x.push_back(start);
        cone[start] = cone_epoch;
        while (!stack_x.empty()) {
            int n = stack_x.back();
            stack_x.pop_back();
            const int* o = m.out_begin(n);
            for (int i = 0, k = m.out_count(n); i < k; ++i)
                if (cone[o[i]] != cone_epoch) { cone[o[i]] = cone_epoch; stack_x.push_back(o[i]); }
        }
    }

    // Is there a path of undetermined nodes from n to an observation point
    // along which every side input can still take a value that lets it through?
    bool x_path(int start) {
        const Model& m = c->m;
        ++mark_epoch;
        stack_x.clear();
        stack_x.push_back(start);
        mark[start] = mark_epoch;
        int visited = 0;
        while (!stack_x.empty()) {
            int n = stack_x.back();
            stack_x.pop_back();
            if (c->is_capture_obs[n]) return true;
            if (++visited > 50000) return true;
            const int* o = m.out_begin(n);
            for (int i = 0, k = m.out_count(n); i < k; ++i) {
                int s = o[i];
                if (mark[s] == mark_epoch || (*observe_distance)[s] >= INF) continue;
                if (g[s] != 2 && f[s] != 2 && !(g[s] != f[s])) continue;
                if (!passes(s, n)) continue;
                mark[s] = mark_epoch;
                stack_x.push_back(s);
            }
        }
        return false;
    }

    // Side-input objective that lets the difference through gate n
    bool frontier_objective(int n, int& node, uint8_t& value) {
        const Model& m = c->m;
        const int* in = m.in_begin(n);
        int k = m.in_count(n);
        const auto& cc = setup->cc;
        switch (m.type[n]) {
        case AND: case NAND: case OR: case NOR: {
            uint8_t pass = (m.type[n] == AND || m.type[n] == NAND) ? 1 : 0;
            int best = -1;
            for (int i = 0; i < k; ++i) {
                int s = in[i];
                if (g[s] != 2) {
                    if (f[s] == 2 && g[s] == pass) uncertain = true;
                    continue;
                }
                int32_t cost = pass ? cc.cc1[s] : cc.cc0[s];
                if (cost >= INF) return false;
                if (best < 0 || cost > (pass ? cc.cc1[best] : cc.cc0[best])) best = s;
            }
            if (best < 0) return false;
            node = best;
            value = pass;
            return true;
        }
        case XOR: case XNOR:
            for (int i = 0; i < k; ++i) {
                int s = in[i];
                if (g[s] != 2) {
                    if (f[s] == 2) uncertain = true;
                    continue;
                }
                value = cc.cc0[s] <= cc.cc1[s] ? 0 : 1;
                if (std::min(cc.cc0[s], cc.cc1[s]) >= INF) return false;
                node = s;
                return true;
            }
            return false;
        case MUX: {
            int s = in[0], a = in[1], b = in[2];
            if (is_d(a) && !is_d(b)) {
                if (g[s] == 2 && cc.cc0[s] < INF) { node = s; value = 0; return true; }
                return false;
            }
            if (is_d(b) && !is_d(a)) {
                if (g[s] == 2 && cc.cc1[s] < INF) { node = s; value = 1; return true; }
                return false;
            }
            if (g[s] != 2 || g[a] != 2 || g[b] != 2)
                if (f[s] == 2 || f[a] == 2 || f[b] == 2) uncertain = true;
            if (is_d(s)) {
                if (g[a] == 2 && g[b] != 2) {
                    value = 1 - g[b];
                    if ((value ? cc.cc1[a] : cc.cc0[a]) >= INF) return false;
                    node = a;
                    return true;
                }
                if (g[b] == 2 && g[a] != 2) {
                    value = 1 - g[a];
                    if ((value ? cc.cc1[b] : cc.cc0[b]) >= INF) return false;
                    node = b;
                    return true;
                }
                if (g[a] == 2 && g[b] == 2) {
                    node = a;
                    value = cc.cc0[a] <= cc.cc1[a] ? 0 : 1;
                    return std::min(cc.cc0[a], cc.cc1[a]) < INF;
                }
                return false;
            }
            if (is_d(a) && is_d(b) && g[s] == 2) {
                // Both data carry the difference; either select passes it unless the polarities differ
                node = s;
                value = cc.cc0[s] <= cc.cc1[s] ? 0 : 1;
                return std::min(cc.cc0[s], cc.cc1[s]) < INF;
            }
            return false;
        }
        default:
            return false;
        }
    }

    // Walks an objective back to an input that can be set
    bool backtrace(int node, uint8_t value, int& var_node, uint8_t& var_value) {
        const Model& m = c->m;
        const auto& cc = setup->cc;
        for (int guard = 0; guard < 100000; ++guard) {
            if (g[node] != 2) return false;
            uint8_t t = m.type[node];
            if (t == PI) {
                if (c->var_of_node[node] < 0) return false;
                var_node = node;
                var_value = value;
                return true;
            }
            const int* in = m.in_begin(node);
            int k = m.in_count(node);
            switch (t) {
            case BUF: node = in[0]; break;
            case NOT: node = in[0]; value = 1 - value; break;
            case AND: case NAND: case OR: case NOR: {
                bool inverted = (t == NAND || t == NOR);
                uint8_t want = inverted ? 1 - value : value;
                bool and_like = (t == AND || t == NAND);
                bool all = and_like ? want == 1 : want == 0;
                int best = -1;
                int32_t best_cost = 0;
                for (int i = 0; i < k; ++i) {
                    int s = in[i];
                    if (g[s] != 2) continue;
                    int32_t cost = want ? cc.cc1[s] : cc.cc0[s];
                    if (cost >= INF) { if (all) return false; continue; }
                    bool better = all ? cost > best_cost : cost < best_cost;
                    if (strategy == 1) better = (chooser() & 3) == 0 || best < 0;
                    if (best < 0 || better) { best = s; best_cost = cost; }
                }
                if (best < 0) return false;
                node = best;
                value = want;
                break;
            }
            case XOR: case XNOR: {
                uint8_t want = t == XNOR ? 1 - value : value;
                int a = in[0], b = in[1];
                int pick = g[a] == 2 ? a : b;
                int other = pick == a ? b : a;
                if (g[pick] != 2) return false;
                uint8_t rest = g[other] == 2 ? 0 : g[other];
                if (g[other] == 2) {
                    // Pick the cheaper of the two settings for the chosen input
                    int32_t c0 = std::min((int64_t)INF, (int64_t)cc.cc0[pick] + (want ? cc.cc1[other] : cc.cc0[other]));
                    int32_t c1 = std::min((int64_t)INF, (int64_t)cc.cc1[pick] + (want ? cc.cc0[other] : cc.cc1[other]));
                    if (std::min(c0, c1) >= INF) return false;
                    node = pick;
                    value = c0 <= c1 ? 0 : 1;
                    break;
                }
                node = pick;
                value = want ^ rest;
                if ((value ? cc.cc1[node] : cc.cc0[node]) >= INF) return false;
                break;
            }
            case MUX: {
                int s = in[0], a = in[1], b = in[2];
                auto cost = [&](int n, uint8_t v) { return v ? cc.cc1[n] : cc.cc0[n]; };
                if (g[s] == 0) { node = a; break; }
                if (g[s] == 1) { node = b; break; }
                if (g[a] == value && cost(s, 0) < INF) { node = s; value = 0; break; }
                if (g[b] == value && cost(s, 1) < INF) { node = s; value = 1; break; }
                int64_t via_a = g[a] == 2 ? (int64_t)cost(s, 0) + cost(a, value) : INF;
                int64_t via_b = g[b] == 2 ? (int64_t)cost(s, 1) + cost(b, value) : INF;
                if (std::min(via_a, via_b) >= INF) return false;
                node = s;
                value = via_a <= via_b ? 0 : 1;
                break;
            }
            default:
                return false;
            }
        }
        return false;
    }

    bool objective(int& node, uint8_t& value) {
        const auto& cc = setup->cc;
        if (g[site] == 2) {
            node = site;
            value = 1 - stuck;
            return (value ? cc.cc1[site] : cc.cc0[site]) < INF;
        }
        if (g[site] == stuck) return false;
        // Difference frontier, nearest to an observation point first
        const Model& m = c->m;
        std::vector<std::pair<int, int>> frontier;
        for (int d : dset) {
            const int* o = m.out_begin(d);
            for (int i = 0, k = m.out_count(d); i < k; ++i) {
                int s = o[i];
                if (is_d(s) || (g[s] != 2 && f[s] != 2)) continue;
                if ((*observe_distance)[s] >= INF) continue;
                frontier.push_back({(*observe_distance)[s], s});
            }
        }
        std::sort(frontier.begin(), frontier.end());
        frontier.erase(std::unique(frontier.begin(), frontier.end()), frontier.end());
        if (strategy == 1 && frontier.size() > 1 && (chooser() & 1))
            std::swap(frontier[0], frontier[chooser() % frontier.size()]);
        for (auto& entry : frontier) {
            int n = entry.second;
            if (!x_path(n)) continue;
            if (frontier_objective(n, node, value)) return true;
        }
        return false;
    }

    // Returns the result and, when found, the assignments
    PodemResult run(int site_node, uint8_t stuck_value, std::vector<std::pair<int, uint8_t>>& cube, int& backtracks) {
        site = site_node;
        stuck = stuck_value;
        uncertain = false;
        chooser.seed(12345u + (uint32_t)site_node * 2u + stuck_value);
        cube.clear();
        backtracks = 0;
        trail.clear();
        struct Decision { int node; uint8_t value; bool flipped; size_t trail; };
        std::vector<Decision> decisions;
        ++epoch;
        push(site);
        propagate();
        mark_cone(site);
        PodemResult result = EXHAUSTED;
        while (true) {
            if (decisions.empty() && !x_path(site) && observed_d == 0) break;
            if (observed_d > 0) { result = FOUND; break; }
            int node;
            uint8_t value;
            int pi;
            uint8_t pi_value;
            bool has_objective = objective(node, value);
            bool ok = has_objective && backtrace(node, value, pi, pi_value);
            if (!has_objective) reasons[g[site] == 2 ? 0 : (g[site] == stuck ? 1 : 2)]++;
            else if (!ok) reasons[3]++;
            if (ok) {
                decisions.push_back({pi, pi_value, false, trail.size()});
                assign(pi, pi_value);
                continue;
            }
            // Backtrack
            bool resumed = false;
            while (!decisions.empty()) {
                Decision& d = decisions.back();
                undo(d.trail);
                if (!d.flipped) {
                    if (++backtracks > backtrack_limit) break;
                    d.flipped = true;
                    d.value = 1 - d.value;
                    assign(d.node, d.value);
                    resumed = true;
                    break;
                }
                decisions.pop_back();
            }
            if (backtracks > backtrack_limit) { result = ABORTED; break; }
            if (!resumed) { result = EXHAUSTED; break; }
        }
        // A search that skipped a gate whose faulty side input was unknown proves nothing.
        if (result == EXHAUSTED && uncertain) result = ABORTED;
        if (result == FOUND)
            for (auto& d : decisions) cube.push_back({d.node, d.value});
        undo(0);
        site = -1;
        return result;
    }
};

// ==================================================================
// Satisfiability check of aborted faults
// ==================================================================

// A small conflict-driven clause-learning solver: two watched literals,
// first-UIP learning, activity ordering and restarts.
struct Solver {
    int vars = 0;
    std::vector<std::vector<int>> clauses;
    std::vector<std::vector<int>> watches;    // per literal: clause indices
    std::vector<int8_t> value;                // per variable: -1 unset, 0, 1
    std::vector<int> level, reason, trail, trail_limit;
    std::vector<double> activity;
    std::vector<uint8_t> seen;
    std::vector<int8_t> saved;
    double bump = 1.0;
    size_t head = 0;
    bool conflict_at_root = false;
    std::vector<int> order, position;         // binary heap of variables by activity

    int new_var() {
        value.push_back(-1);
        level.push_back(0);
        reason.push_back(-1);
        activity.push_back(0);
        seen.push_back(0);
        saved.push_back(0);
        watches.emplace_back();
        watches.emplace_back();
        position.push_back(-1);
        heap_insert(vars);
        return vars++;
    }

    // Activity heap
    bool before(int a, int b) const { return activity[a] > activity[b]; }
    void heap_up(int i) {
        int v = order[i];
        while (i > 0) {
            int parent = (i - 1) / 2;
            if (!before(v, order[parent])) break;
            order[i] = order[parent];
            position[order[i]] = i;
            i = parent;
        }
        order[i] = v;
        position[v] = i;
    }
    void heap_down(int i) {
        int v = order[i];
        int size = (int)order.size();
        while (2 * i + 1 < size) {
            int child = 2 * i + 1;
            if (child + 1 < size && before(order[child + 1], order[child])) child++;
            if (!before(order[child], v)) break;
            order[i] = order[child];
            position[order[i]] = i;
            i = child;
        }
        order[i] = v;
        position[v] = i;
    }
    void heap_insert(int v) {
        if (position[v] >= 0) return;
        order.push_back(v);
        position[v] = (int)order.size() - 1;
        heap_up(position[v]);
    }
    int heap_pop() {
        int v = order[0];
        order[0] = order.back();
        order.pop_back();
        position[v] = -1;
        if (!order.empty()) { position[order[0]] = 0; heap_down(0); }
        return v;
    }
    static int lit(int v, bool negative = false) { return 2 * v + (negative ? 1 : 0); }
    int lit_value(int l) const {
        int8_t v = value[l >> 1];
        return v < 0 ? -1 : (v ^ (l & 1));
    }
    void assign(int l, int why) {
        int v = l >> 1;
        value[v] = (int8_t)((l & 1) ^ 1);
        level[v] = (int)trail_limit.size();
        reason[v] = why;
        trail.push_back(l);
    }
    void add(std::vector<int> c) {
        if (conflict_at_root) return;
        std::sort(c.begin(), c.end());
        c.erase(std::unique(c.begin(), c.end()), c.end());
        for (size_t i = 0; i + 1 < c.size(); ++i) if ((c[i] ^ 1) == c[i + 1]) return;
        std::vector<int> kept;
        for (int l : c) {
            int v = lit_value(l);
            if (v == 1) return;
            if (v != 0) kept.push_back(l);
        }
        if (kept.empty()) { conflict_at_root = true; return; }
        if (kept.size() == 1) {
            assign(kept[0], -1);
            if (propagate() >= 0) conflict_at_root = true;
            return;
        }
        clauses.push_back(kept);
        int index = (int)clauses.size() - 1;
        watches[kept[0] ^ 1].push_back(index);
        watches[kept[1] ^ 1].push_back(index);
    }
    // Returns a conflicting clause or -1
    int propagate() {
        while (head < trail.size()) {
            int falsified = trail[head++];   // literal now true; its negation is false
            std::vector<int>& list = watches[falsified];
            size_t keep = 0;
            for (size_t i = 0; i < list.size(); ++i) {
                int ci = list[i];
                std::vector<int>& c = clauses[ci];
                if (c[0] == (falsified ^ 1)) std::swap(c[0], c[1]);
                if (lit_value(c[0]) == 1) { list[keep++] = ci; continue; }
                bool moved = false;
                for (size_t k = 2; k < c.size(); ++k) {
                    if (lit_value(c[k]) != 0) {
                        std::swap(c[1], c[k]);
                        watches[c[1] ^ 1].push_back(ci);
                        moved = true;
                        break;
                    }
                }
                if (moved) continue;
                list[keep++] = ci;
                if (lit_value(c[0]) == 0) {
                    for (size_t r = i + 1; r < list.size(); ++r) list[keep++] = list[r];
                    list.resize(keep);
                    return ci;
                }
                assign(c[0], ci);
            }
            list.resize(keep);
        }
        return -1;
    }
    void backjump(int target) {
        while ((int)trail_limit.size() > target) {
            int start = trail_limit.back();
            trail_limit.pop_back();
            while ((int)trail.size() > start) {
                int v = trail.back() >> 1;
                saved[v] = value[v];
                value[v] = -1;
                reason[v] = -1;
                trail.pop_back();
                heap_insert(v);
            }
        }
        head = std::min(head, trail.size());
    }
    void analyze(int conflict, std::vector<int>& learnt, int& back_level) {
        learnt.assign(1, 0);
        int counter = 0, p = -1;
        size_t index = trail.size();
        int current = (int)trail_limit.size();
        do {
            const std::vector<int>& c = clauses[conflict];
            for (size_t j = (p < 0 ? 0 : 1); j < c.size(); ++j) {
                int q = c[j];
                int v = q >> 1;
                if (seen[v] || level[v] == 0) continue;
                seen[v] = 1;
                activity[v] += bump;
                if (position[v] >= 0) heap_up(position[v]);
                if (level[v] >= current) counter++;
                else learnt.push_back(q);
            }
            while (!seen[trail[--index] >> 1]) {}
            p = trail[index];
            conflict = reason[p >> 1];
            seen[p >> 1] = 0;
            counter--;
            if (counter > 0 && conflict >= 0) {
                std::vector<int>& rc = clauses[conflict];
                if (rc[0] != p) for (size_t k = 1; k < rc.size(); ++k) if (rc[k] == p) { std::swap(rc[0], rc[k]); break; }
            }
        } while (counter > 0);
        learnt[0] = p ^ 1;
        back_level = 0;
        for (size_t j = 1; j < learnt.size(); ++j) {
            seen[learnt[j] >> 1] = 0;
            if (level[learnt[j] >> 1] > back_level) {
                back_level = level[learnt[j] >> 1];
                std::swap(learnt[1], learnt[j]);
            }
        }
        bump *= 1.05;
        if (bump > 1e100) {
            for (double& a : activity) a *= 1e-100;
            bump *= 1e-100;
        }
    }
    // 1 satisfiable, 0 unsatisfiable, -1 gave up
    int solve(long conflict_limit) {
        if (conflict_at_root) return 0;
        if (propagate() >= 0) return 0;
        long conflicts = 0, next_restart = 100;
        std::vector<int> learnt;
        while (true) {
            int conflict = propagate();
            if (conflict >= 0) {
                if (trail_limit.empty()) return 0;
                if (++conflicts > conflict_limit) return -1;
                int back_level;
                analyze(conflict, learnt, back_level);
                backjump(back_level);
                if (learnt.size() == 1) {
                    assign(learnt[0], -1);
                } else {
                    clauses.push_back(learnt);
                    int index = (int)clauses.size() - 1;
                    watches[learnt[0] ^ 1].push_back(index);
                    watches[learnt[1] ^ 1].push_back(index);
                    assign(learnt[0], index);
                }
                if (conflicts >= next_restart) {
                    next_restart += 100 + conflicts / 2;
                    backjump(0);
                }
                continue;
            }
            int best = -1;
            while (!order.empty()) {
                int v = heap_pop();
                if (value[v] < 0) { best = v; break; }
            }
            if (best < 0) return 1;
            trail_limit.push_back((int)trail.size());
            assign(lit(best, saved[best] == 0), -1);
        }
    }
};

// Three-valued miter of one fault: every node has a pair of literals,
// one true where the value is 1 and one where it is 0, neither for X.
struct Miter {
    const Context* c;
    const EventSetup* setup;
    const std::vector<uint8_t>* always_clocked = nullptr;   // flop clock pins taken as pulsed
    Solver s;
    int true_lit = 0;
    std::unordered_map<int, std::pair<int, int>> good, faulty;
    std::unordered_map<int, int> input_var;

    std::pair<int, int> constant(uint8_t v) {
        if (v == 1) return {true_lit, true_lit ^ 1};
        if (v == 0) return {true_lit ^ 1, true_lit};
        return {true_lit ^ 1, true_lit ^ 1};
    }
    int and_of(const std::vector<int>& in) {
        if (in.size() == 1) return in[0];
        int o = Solver::lit(s.new_var());
        std::vector<int> big{o};
        for (int a : in) { s.add({o ^ 1, a}); big.push_back(a ^ 1); }
        s.add(big);
        return o;
    }
    int or_of(const std::vector<int>& in) {
        if (in.size() == 1) return in[0];
        int o = Solver::lit(s.new_var());
        std::vector<int> big{o ^ 1};
        for (int a : in) { s.add({o, a ^ 1}); big.push_back(a); }
        s.add(big);
        return o;
    }
    std::pair<int, int> gate(int n, const std::vector<std::pair<int, int>>& in) {
        const Model& m = c->m;
        switch (m.type[n]) {
        case BUF: return in[0];
        case NOT: return {in[0].second, in[0].first};
        case AND: case NAND: case OR: case NOR: {
            std::vector<int> ones, zeros;
            for (auto& p : in) { ones.push_back(p.first); zeros.push_back(p.second); }
            bool and_like = m.type[n] == AND || m.type[n] == NAND;
            std::pair<int, int> r = and_like ? std::make_pair(and_of(ones), or_of(zeros))
                                             : std::make_pair(or_of(ones), and_of(zeros));
            if (m.type[n] == NAND || m.type[n] == NOR) std::swap(r.first, r.second);
            return r;
        }
        case XOR: case XNOR: {
            auto a = in[0], b = in[1];
            std::pair<int, int> r{or_of({and_of({a.first, b.second}), and_of({a.second, b.first})}),
                                  or_of({and_of({a.first, b.first}), and_of({a.second, b.second})})};
            if (m.type[n] == XNOR) std::swap(r.first, r.second);
            return r;
        }
        case MUX: {
            auto sel = in[0], a = in[1], b = in[2];
            return {or_of({and_of({sel.second, a.first}), and_of({sel.first, b.first}), and_of({a.first, b.first})}),
                    or_of({and_of({sel.second, a.second}), and_of({sel.first, b.second}), and_of({a.second, b.second})})};
        }
        default: return constant(2);
        }
    }
    std::pair<int, int> source(int n) {
        const Model& m = c->m;
        if (m.type[n] == PI) {
            if (c->var_of_node[n] >= 0) {
                int v = Solver::lit(s.new_var());
                input_var[n] = v;
                return {v, v ^ 1};
            }
            return constant(setup->baseline[n]);
        }
        if (m.type[n] == C0) return constant(0);
        if (m.type[n] == C1) return constant(1);
        return constant(2);
    }

    // 1 test found (cube filled), 0 untestable, -1 gave up or too large
    int run(int site, uint8_t stuck, long conflict_limit, size_t node_limit,
            std::vector<std::pair<int, uint8_t>>& cube) {
        const Model& m = c->m;
        true_lit = Solver::lit(s.new_var());
        s.add({true_lit});

        // Fault cone and the fan-in that it needs
        std::vector<int> cone, need;
        std::unordered_map<int, uint8_t> in_cone, in_need;
        std::vector<int> stack{site};
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (in_cone.count(n)) continue;
            in_cone[n] = 1;
            cone.push_back(n);
            if (cone.size() > node_limit) return -1;
            for (int i = 0, k = m.out_count(n); i < k; ++i) stack.push_back(m.out_begin(n)[i]);
        }
        stack = cone;
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (in_need.count(n)) continue;
            in_need[n] = 1;
            need.push_back(n);
            if (need.size() > node_limit) return -1;
            if (always_clocked && (*always_clocked)[n]) continue;
            for (int i = 0, k = m.in_count(n); i < k; ++i) stack.push_back(m.in_begin(n)[i]);
        }
        std::sort(cone.begin(), cone.end());
        std::sort(need.begin(), need.end());

        // Good machine, then the faulty one inside the cone
        for (int n : need) {
            if (always_clocked && (*always_clocked)[n]) { good[n] = constant(1); continue; }
            if (m.in_count(n) == 0) { good[n] = source(n); continue; }
            std::vector<std::pair<int, int>> in;
            for (int i = 0, k = m.in_count(n); i < k; ++i) in.push_back(good[m.in_begin(n)[i]]);
            good[n] = gate(n, in);
        }
        std::vector<int> differences;
        for (int n : cone) {
            if (n == site) faulty[n] = constant(stuck);
            else if (always_clocked && (*always_clocked)[n]) faulty[n] = constant(1);
            else {
                std::vector<std::pair<int, int>> in;
                for (int i = 0, k = m.in_count(n); i < k; ++i) {
                    int f = m.in_begin(n)[i];
                    in.push_back(in_cone.count(f) ? faulty[f] : good[f]);
                }
                faulty[n] = gate(n, in);
            }
            if (c->is_capture_obs[n]) {
                auto g = good[n], f = faulty[n];
                differences.push_back(or_of({and_of({g.first, f.second}), and_of({g.second, f.first})}));
            }
        }
        if (differences.empty()) return 0;
        s.add(differences);
        int result = s.solve(conflict_limit);
        if (result == 1)
            for (auto& kv : input_var) {
                int v = kv.second >> 1;
                if (s.value[v] >= 0) cube.push_back({kv.first, (uint8_t)s.value[v]});
            }
        return result;
    }
};

// ==================================================================
// Serial shift grading
// ==================================================================

// One tester cycle of the serial test. A shift cycle pulses both clocks
// with scan_en at 1; a capture or reset cycle applies one pattern as the
// capture model does. Expected strobes are 0, 1 or 2 (not compared).
struct ShiftCycle {
    int pattern = -1;               // index into the pattern set, -1 in shift
    int credit = 0;                 // pattern number credited at this strobe
    std::vector<uint8_t> scan_in;   // by chain
    std::vector<uint8_t> expect;    // by strobed output
};

struct ShiftResult {
    int credit = -1;                // first pattern with a known difference
    bool possibly = false;
    bool changed = false;           // some flop took another next state in shift
};

struct ShiftGrader {
    const Context* c;
    const std::vector<Pattern>* patterns;
    std::vector<ShiftCycle> cycles;
    std::vector<int> scan_in_node, strobe_node;
    std::vector<uint64_t> good_known, good_one;   // next states of the good machine, by cycle and flop
    size_t flop_words = 0;

    // The chain test, then each pattern's load overlapped with the
    // previous unload and its capture, then the last pattern's unload
    void build(int chain_test_cycles, int count) {
        const Model& m = c->m;
        size_t chains = m.chains.size();
        std::vector<std::vector<uint8_t>> to_flop(chains), to_out(chains);
        std::vector<uint8_t> total(chains);
        std::vector<int> scan_out_strobe(chains, -1);
        size_t longest = 0;
        for (size_t k = 0; k < chains; ++k) {
            const Chain& ch = m.chains[k];
            int parity = 0;
            for (int inverted : ch.inverted) { parity ^= inverted; to_flop[k].push_back((uint8_t)parity); }
            total[k] = (uint8_t)(parity ^ ch.out_inverted);
            for (uint8_t value : to_flop[k]) to_out[k].push_back(total[k] ^ value);
            longest = std::max(longest, ch.flops.size());
            int node = -1;
            for (const Port& p : m.inputs) if (p.name == ch.scan_in) node = p.node;
            if (node < 0) fail("shift grading: no input " + ch.scan_in);
            scan_in_node.push_back(node);
            for (size_t i = 0; i < c->strobed.size(); ++i)
                if (m.outputs[c->strobed[i]].name == ch.scan_out) scan_out_strobe[k] = (int)i;
            if (scan_out_strobe[k] < 0) fail("shift grading: no output " + ch.scan_out);
        }
        for (int index : c->strobed) strobe_node.push_back(m.outputs[index].node);
        size_t strobes = c->strobed.size();

        // Chain test, compared from the cycle its own stream reaches scan_out
        static const uint8_t WORD_0011[4] = {0, 0, 1, 1};
        for (int t = 0; t < chain_test_cycles; ++t) {
            ShiftCycle cycle;
            cycle.credit = 0;
            cycle.scan_in.resize(chains);
            cycle.expect.assign(strobes, 2);
            for (size_t k = 0; k < chains; ++k) {
                int length = (int)m.chains[k].flops.size();
                cycle.scan_in[k] = WORD_0011[t % 4];
                if (t >= length) cycle.expect[scan_out_strobe[k]] = WORD_0011[(t - length) % 4] ^ total[k];
            }
            cycles.push_back(std::move(cycle));
        }

        // Good unload and strobes of the graded patterns
        std::vector<std::vector<uint8_t>> unload(count), outputs(count);
        for (int start = 0; start < count; start += 64) {
            Batch b;
            for (int p = start; p < std::min(count, start + 64); ++p) b.patterns.push_back((*patterns)[p]);
            b.count = (int)b.patterns.size();
            simulate_good(*c, b);
            auto value = [](const Word& w, uint64_t bit) -> uint8_t { return (w.one & bit) ? 1 : ((w.zero & bit) ? 0 : 2); };
            for (int i = 0; i < b.count; ++i) {
                uint64_t bit = 1ULL << i;
                for (const Flop& f : m.flops) unload[start + i].push_back(value(b.good[f.next], bit));
                for (int index : c->strobed)
                    outputs[start + i].push_back((b.measured & bit) ? value(b.good[m.outputs[index].node], bit) : 2);
            }
        }

        size_t total_patterns = patterns->size();
        for (int k = 0; k <= count; ++k) {
            // Load of pattern k + 1 (or zeros after the set), unload of pattern k
            bool loads = (size_t)k < total_patterns;
            for (size_t t = 0; t < longest; ++t) {
                ShiftCycle cycle;
                cycle.credit = k;
                cycle.scan_in.assign(chains, 0);
                cycle.expect.assign(strobes, 2);
                for (size_t j = 0; j < chains; ++j) {
                    const Chain& ch = m.chains[j];
                    size_t length = ch.flops.size();
                    size_t lead = longest - length;
                    if (loads && t >= lead) {
                        size_t position = length - 1 - (t - lead);
                        cycle.scan_in[j] = (*patterns)[k].load[ch.flops[position]] ^ to_flop[j][position];
                    }
                    if (k > 0 && t < length) {
                        size_t position = length - 1 - t;
                        uint8_t v = unload[k - 1][ch.flops[position]];
                        cycle.expect[scan_out_strobe[j]] = v == 2 ? 2 : (v ^ to_out[j][position]);
                    }
                }
                cycles.push_back(std::move(cycle));
            }
            if (k == count) break;
            ShiftCycle capture;
            capture.pattern = k;
            capture.credit = k + 1;
            capture.scan_in.assign(chains, 0);
            capture.expect = outputs[k];
            cycles.push_back(std::move(capture));
        }
    }

    // One cycle of a word of machines, with the forced bits of each
    // faulty node (node, force 1, force 0) listed in node order
    void cycle(const ShiftCycle& cy, std::vector<Word>& value, std::vector<Word>& state,
               const std::vector<std::array<uint64_t, 3>>& inject) const {
        const Model& m = c->m;
        bool shift = cy.pattern < 0;
        int event = shift ? -1 : (*patterns)[cy.pattern].event;
        value[c->test_mode] = WORD_1;
        value[c->scan_en] = shift ? WORD_1 : WORD_0;
        value[c->dsp_clk] = (shift || event == EV_DSP) ? WORD_1 : WORD_0;
        value[c->hclk] = (shift || event == EV_HCLK) ? WORD_1 : WORD_0;
        value[c->dsp_rst] = event == EV_DSP_RESET ? WORD_0 : WORD_1;
        value[c->hreset] = event == EV_HRESET ? WORD_0 : WORD_1;
        for (size_t v = 0; v < c->free_inputs.size(); ++v) {
            uint8_t level = shift ? 0 : (*patterns)[cy.pattern].free[v];
            value[m.inputs[c->free_inputs[v]].node] = level ? WORD_1 : WORD_0;
        }
        for (size_t k = 0; k < scan_in_node.size(); ++k) value[scan_in_node[k]] = cy.scan_in[k] ? WORD_1 : WORD_0;
        for (size_t f = 0; f < m.flops.size(); ++f) value[m.flops[f].state] = state[f];
        size_t next_inject = 0;
        for (int n = 0; n < c->node_count; ++n) {
            uint8_t t = m.type[n];
            if (t != PI) value[n] = eval_word(t, m.in_begin(n), m.in_count(n), value.data());
            if (next_inject < inject.size() && inject[next_inject][0] == (uint64_t)n) {
                const auto& force = inject[next_inject++];
                value[n].one = (value[n].one & ~force[2]) | force[1];
                value[n].zero = (value[n].zero & ~force[1]) | force[2];
            }
        }
    }

    // The good machine must strobe exactly the bits of the pattern set
    void run_good() {
        const Model& m = c->m;
        std::vector<Word> value(c->node_count, WORD_X), state(m.flops.size(), WORD_X);
        flop_words = (m.flops.size() + 63) / 64;
        good_known.assign(cycles.size() * flop_words, 0);
        good_one.assign(cycles.size() * flop_words, 0);
        size_t wrong = 0;
        std::string first;
        for (size_t t = 0; t < cycles.size(); ++t) {
            const ShiftCycle& cy = cycles[t];
            cycle(cy, value, state, {});
            for (size_t i = 0; i < strobe_node.size(); ++i) {
                if (cy.expect[i] == 2) continue;
                const Word& w = value[strobe_node[i]];
                uint8_t got = (w.one & 1) ? 1 : ((w.zero & 1) ? 0 : 2);
                if (got == cy.expect[i]) continue;
                if (wrong++ == 0)
                    first = "cycle " + std::to_string(t) + " " + m.outputs[c->strobed[i]].name + " = " +
                            (got == 2 ? "X" : std::to_string(got)) + ", expected " + std::to_string(cy.expect[i]);
            }
            for (size_t f = 0; f < m.flops.size(); ++f) {
                state[f] = value[m.flops[f].next];
                uint64_t bit = 1ULL << (f % 64);
                size_t at = t * flop_words + f / 64;
                if (state[f].one & 1) { good_known[at] |= bit; good_one[at] |= bit; }
                else if (state[f].zero & 1) good_known[at] |= bit;
            }
        }
        if (wrong) fail("shift grading: the serial good machine differs from the pattern set at " +
                        std::to_string(wrong) + " strobes, first at " + first);
    }

    // Up to 64 faults on one word
    void run_faults(const std::vector<Fault>& faults, const std::vector<int>& list, std::vector<ShiftResult>& result,
                    std::vector<Word>& value) const {
        const Model& m = c->m;
        std::map<int, std::pair<uint64_t, uint64_t>> forced;
        for (size_t i = 0; i < list.size(); ++i) {
            const Fault& f = faults[list[i]];
            auto& entry = forced[f.node];
            (f.effective ? entry.first : entry.second) |= 1ULL << i;
        }
        std::vector<std::array<uint64_t, 3>> inject;
        for (auto& kv : forced) inject.push_back({(uint64_t)kv.first, kv.second.first, kv.second.second});
        uint64_t used = list.size() == 64 ? ~0ULL : ((1ULL << list.size()) - 1);
        uint64_t detected = 0, possible = 0, changed = 0;
        std::vector<Word> state(m.flops.size(), WORD_X);
        std::fill(value.begin(), value.end(), WORD_X);
        for (size_t t = 0; t < cycles.size() && (detected & used) != used; ++t) {
            const ShiftCycle& cy = cycles[t];
            cycle(cy, value, state, inject);
            for (size_t i = 0; i < strobe_node.size(); ++i) {
                if (cy.expect[i] == 2) continue;
                const Word& w = value[strobe_node[i]];
                uint64_t differs = (cy.expect[i] ? w.zero : w.one) & used & ~detected;
                possible |= ~(w.one | w.zero) & used;
                for (uint64_t bits = differs; bits; bits &= bits - 1) result[__builtin_ctzll(bits)].credit = cy.credit;
                detected |= differs;
            }
            for (size_t f = 0; f < m.flops.size(); ++f) {
                state[f] = value[m.flops[f].next];
                if (cy.pattern >= 0) continue;
                size_t at = t * flop_words + f / 64;
                uint64_t bit = 1ULL << (f % 64);
                if (!(good_known[at] & bit)) continue;
                if (good_one[at] & bit) changed |= ~state[f].one;
                else changed |= ~state[f].zero;
            }
        }
        for (size_t i = 0; i < list.size(); ++i) {
            uint64_t bit = 1ULL << i;
            result[i].possibly = (possible & bit) && !(detected & bit);
            result[i].changed = (changed & bit) != 0;
        }
    }
};

// ==================================================================
// Output
// ==================================================================

std::string json_string(const std::string& s) {
    std::string r = "\"";
    for (char ch : s) {
        if (ch == '"' || ch == '\\') r += '\\';
        r += ch;
    }
    return r + "\"";
}

double seconds_since(std::chrono::steady_clock::time_point t) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - t).count();
}

struct Options {
    std::string model, patterns, faults, summary, status;
    int threads = 4;
    int max_random = 8192;
    int random_stop = 32;
    int backtrack_limit = 100;
    int max_deterministic = 100000;
    long sat_conflicts = 20000;
    bool deterministic = true;
    bool compaction = true;
    bool shift_grade = true;
    int shift_patterns = 32;
    uint64_t seed = 1;
    std::string explain;    // INSTANCE/PIN/VALUE
};

void status_line(const Options& o, const std::string& text) {
    std::fprintf(stderr, "faultsim: %s\n", text.c_str());
    if (o.status.empty()) return;
    FILE* f = std::fopen(o.status.c_str(), "a");
    if (!f) return;
    time_t now = time(nullptr);
    char stamp[32];
    strftime(stamp, sizeof stamp, "%H:%M:%S", localtime(&now));
    std::fprintf(f, "%s %s\n", stamp, text.c_str());
    std::fclose(f);
}

}  // namespace

// ==================================================================
// Main flow
// ==================================================================

int main(int argc, char** argv) {
    Options o;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        auto next = [&]() -> std::string { if (i + 1 >= argc) fail("option " + a + " needs a value"); return argv[++i]; };
        if (a == "--model") o.model = next();
        else if (a == "--patterns") o.patterns = next();
        else if (a == "--faults") o.faults = next();
        else if (a == "--summary") o.summary = next();
        else if (a == "--status") o.status = next();
        else if (a == "--threads") o.threads = std::stoi(next());
        else if (a == "--max-random") o.max_random = std::stoi(next());
        else if (a == "--random-stop") o.random_stop = std::stoi(next());
        else if (a == "--backtrack-limit") o.backtrack_limit = std::stoi(next());
        else if (a == "--max-deterministic") o.max_deterministic = std::stoi(next());
        else if (a == "--no-deterministic") o.deterministic = false;
        else if (a == "--no-compaction") o.compaction = false;
        else if (a == "--no-shift-grade") o.shift_grade = false;
        else if (a == "--shift-patterns") o.shift_patterns = std::stoi(next());
        else if (a == "--sat-conflicts") o.sat_conflicts = std::stol(next());
        else if (a == "--seed") o.seed = std::stoull(next());
        else if (a == "--explain") o.explain = next();
        else fail("unknown option " + a);
    }
    if (o.model.empty()) fail("usage: faultsim --model MODEL [--patterns P.json] [--faults F.txt] [--summary S.json] "
                              "[--threads N] [--seed N] [--max-random N] [--random-stop N] "
                              "[--backtrack-limit N] [--sat-conflicts N] [--no-deterministic] [--no-compaction] [--shift-patterns N] [--no-shift-grade] [--explain INSTANCE/PIN/VALUE] [--status FILE]");
    if (o.threads < 1) o.threads = 1;
    auto t_start = std::chrono::steady_clock::now();
    Context c;
    c.m = read_model(o.model);
    setup(c);
    const Model& m = c.m;
    double t_read = seconds_since(t_start);
    std::mt19937_64 rng(o.seed);
    std::map<std::string, double> timing;
    timing["model_read"] = t_read;

    // ---------------------------------------------------------------
    // Static classes
    // ---------------------------------------------------------------
    auto t_static = std::chrono::steady_clock::now();
    std::vector<uint8_t> tie = constants(c, {});
    std::vector<uint8_t> tie_obs = observable(c, tie);
    std::map<int, uint8_t> with_test_mode{{c.test_mode, 1}};
    std::vector<uint8_t> mode_value = constants(c, with_test_mode);
    std::vector<uint8_t> mode_obs = observable(c, mode_value);
    std::map<int, uint8_t> capture{{c.test_mode, 1}, {c.scan_en, 0}, {c.dsp_rst, 1}, {c.hreset, 1}};
    for (int n : c.scan_ins) capture[n] = 0;
    std::vector<uint8_t> capture_value = constants(c, capture);
    std::vector<uint8_t> capture_obs = observable(c, capture_value);
    std::vector<uint8_t> flop_clock(c.node_count, 0);
    for (const Flop& f : m.flops) flop_clock[f.clock] = 1;
    std::vector<uint8_t> capture_obs_open = observable(c, capture_value, &flop_clock);

    // Structural reach: observation distance, macro inputs, paths that avoid reset pins
    std::vector<int> distance(c.node_count, INF);
    std::vector<uint8_t> reaches_macro(c.node_count, 0), avoids_reset(c.node_count, 0), from_macro(c.node_count, 0);
    std::vector<uint8_t> reaches_sink(c.node_count, 0);   // any flop, output port or macro pin
    std::vector<uint8_t> reset_pin(c.node_count, 0), macro_pin(c.node_count, 0);
    for (const Flop& f : m.flops) if (f.reset >= 0) reset_pin[f.reset] = 1;
    for (int n : m.macro_pin_nodes) macro_pin[n] = 1;
    std::vector<uint8_t> reach_dsp(c.node_count, 0), reach_hclk(c.node_count, 0);
    for (const Flop& f : m.flops) {
        if (f.root == 0) reach_dsp[f.next] = 1; else reach_hclk[f.next] = 1;
        reaches_sink[f.next] = 1;
    }
    for (const Port& p : m.outputs) reaches_sink[p.node] = 1;
    for (int n = c.node_count - 1; n >= 0; --n) {
        if (c.is_capture_obs[n]) { distance[n] = 0; avoids_reset[n] = 1; }
        if (macro_pin[n]) reaches_macro[n] = reaches_sink[n] = 1;
        if (c.is_measured_output[n]) { reach_dsp[n] = 1; reach_hclk[n] = 1; }
        const int* out = m.out_begin(n);
        for (int i = 0, k = m.out_count(n); i < k; ++i) {
            int s = out[i];
            if (distance[s] < INF) distance[n] = std::min(distance[n], distance[s] + 1);
            reaches_macro[n] |= reaches_macro[s];
            reaches_sink[n] |= reaches_sink[s];
            if (!reset_pin[n]) avoids_reset[n] |= avoids_reset[s];
            reach_dsp[n] |= reach_dsp[s];
            reach_hclk[n] |= reach_hclk[s];
        }
    }
    for (int n = 0; n < c.node_count; ++n) {
        if (m.type[n] == XSRC) from_macro[n] = 1;
        const int* in = m.in_begin(n);
        for (int i = 0, k = m.in_count(n); i < k; ++i) from_macro[n] |= from_macro[in[i]];
    }

    // Unused cells: every output without a load
    std::vector<int> cell_outputs(m.cell_name.size(), 0), cell_unused(m.cell_name.size(), 0);
    for (const Site& s : m.sites)
        if (s.direction == 'o') {
            cell_outputs[s.cell]++;
            if (s.flags.find('u') != std::string::npos) cell_unused[s.cell]++;
        }
    int bl_detected_conflicts = 0;
    for (Fault& f : c.faults) {
        const Site& s = m.sites[f.site];
        char tie_flag = s.flags.find('1') != std::string::npos ? '1' : (s.flags.find('0') != std::string::npos ? '0' : 0);
        if (tie_flag && tie_flag - '0' == f.value) { f.klass = TI; continue; }
        if (cell_outputs[s.cell] > 0 && cell_unused[s.cell] == cell_outputs[s.cell]) { f.klass = UU; continue; }
        if (!reaches_sink[f.node]) { f.klass = UU; continue; }
        if (distance[f.node] < INF && (tie[f.node] == f.effective || !tie_obs[f.node])) { f.klass = BL; continue; }
        f.klass = UD;
    }
    timing["static_analysis"] = seconds_since(t_static);

    // Simulated faults: one per equivalence class
    std::vector<int> rep_of(c.faults.size());
    for (size_t i = 0; i < c.faults.size(); ++i) rep_of[i] = c.faults[i].representative;
    std::vector<uint8_t> is_rep(c.faults.size(), 0);
    for (size_t i = 0; i < c.faults.size(); ++i) is_rep[rep_of[i]] = 1;
    std::vector<int> open_faults;
    for (size_t i = 0; i < c.faults.size(); ++i)
        if (is_rep[i] && c.faults[i].klass == UD) open_faults.push_back((int)i);
    size_t collapsed = 0;
    for (size_t i = 0; i < c.faults.size(); ++i) collapsed += is_rep[i];

    std::vector<Pattern> kept;     // pattern i+1 of the set
    std::vector<uint8_t> seen_known(c.node_count, 0), seen_value[2];
    seen_value[0].assign(c.node_count, 0);
    seen_value[1].assign(c.node_count, 0);
    auto note_values = [&](const Batch& b) {
        for (int n = 0; n < c.node_count; ++n) {
            const Word& w = b.good[n];
            if ((w.one | w.zero) & b.valid) seen_known[n] = 1;
            if (w.one & b.valid) seen_value[1][n] = 1;
            if (w.zero & b.valid) seen_value[0][n] = 1;
        }
    };

    // Runs a batch over the open faults, keeps patterns that first detect a fault
    auto apply_batch = [&](Batch& b) -> int {
        std::vector<int> first;
        std::vector<uint8_t> possible;
        fault_simulate(c, b, open_faults, o.threads, first, possible);
        note_values(b);
        std::vector<int> useful(b.count, 0);
        for (size_t i = 0; i < open_faults.size(); ++i) if (first[i] >= 0) useful[first[i]]++;
        std::vector<int> index_of(b.count, -1);
        for (int p = 0; p < b.count; ++p)
            if (useful[p]) { kept.push_back(b.patterns[p]); index_of[p] = (int)kept.size(); }
        int found = 0;
        std::vector<int> still;
        for (size_t i = 0; i < open_faults.size(); ++i) {
            Fault& f = c.faults[open_faults[i]];
            if (first[i] >= 0) { f.klass = DT; f.pattern = index_of[first[i]]; f.possibly = false; found++; }
            else { if (possible[i]) f.possibly = true; still.push_back(open_faults[i]); }
        }
        open_faults.swap(still);
        return found;
    };

    // ---------------------------------------------------------------
    // Chain test
    // ---------------------------------------------------------------
    // Twice the longest chain and four more: every chain reaches its four
    // steady phases, and a wrong bit from any of them reaches scan_out.
    auto t_chain = std::chrono::steady_clock::now();
    size_t longest = 0;
    for (const Chain& ch : m.chains) longest = std::max(longest, ch.flops.size());
    int chain_test_cycles = m.chains.empty() ? 0 : (int)(2 * longest + 4);
    if (!m.ideal) {
        Batch b;
        simulate_shift(c, b);
        std::vector<int> first;
        std::vector<uint8_t> possible;
        fault_simulate(c, b, open_faults, o.threads, first, possible);
        std::vector<int> still;
        for (size_t i = 0; i < open_faults.size(); ++i) {
            Fault& f = c.faults[open_faults[i]];
            if (first[i] >= 0) { f.klass = DT; f.pattern = 0; continue; }
            if (possible[i]) f.chain_possibly = true;
            still.push_back(open_faults[i]);
        }
        open_faults.swap(still);
    }
    timing["chain_test"] = seconds_since(t_chain);
    size_t chain_detected = 0;
    for (auto& f : c.faults) if (f.klass == DT) chain_detected++;

    auto random_pattern = [&](int event) {
        Pattern p;
        p.event = event;
        p.free.resize(c.free_inputs.size());
        p.load.resize(m.flops.size());
        for (auto& v : p.free) v = rng() & 1;
        for (auto& v : p.load) v = rng() & 1;
        return p;
    };

    // ---------------------------------------------------------------
    // Reset patterns
    // ---------------------------------------------------------------
    auto t_reset = std::chrono::steady_clock::now();
    {
        Batch b;
        for (int event : {EV_DSP_RESET, EV_HRESET}) {
            for (int variant = 0; variant < 3; ++variant) {
                Pattern p = random_pattern(event);
                if (variant == 0) std::fill(p.load.begin(), p.load.end(), 1);
                b.patterns.push_back(p);
            }
        }
        b.count = (int)b.patterns.size();
        simulate_good(c, b);
        apply_batch(b);
    }
    timing["reset_patterns"] = seconds_since(t_reset);
    size_t reset_kept = kept.size();

    auto coverage_line = [&](const std::string& phase) {
        size_t dt = 0, all = c.faults.size(), excluded = 0;
        for (auto& f : c.faults) {
            Fault& r = c.faults[f.representative];
            bool detected = r.klass == DT && f.klass != TI && f.klass != UU && f.klass != BL;
            if (detected) dt++;
            if (f.klass == TI || f.klass == UU || f.klass == BL) excluded++;
        }
        char line[256];
        std::snprintf(line, sizeof line, "%s: %zu patterns, detected %zu of %zu faults, test coverage %.2f%%, "
                      "fault coverage %.2f%%, %.0f s", phase.c_str(), kept.size(), dt, all,
                      100.0 * dt / std::max<size_t>(1, all - excluded), 100.0 * dt / std::max<size_t>(1, all),
                      seconds_since(t_start));
        return std::string(line);
    };

    // ---------------------------------------------------------------
    // Random patterns
    // ---------------------------------------------------------------
    auto t_random = std::chrono::steady_clock::now();
    int random_batches = 0, random_simulated = 0;
    while (random_simulated < o.max_random && !open_faults.empty()) {
        Batch b;
        for (int i = 0; i < 64; ++i) b.patterns.push_back(random_pattern(i % 4 == 3 ? EV_HCLK : EV_DSP));
        b.count = 64;
        simulate_good(c, b);
        int found = apply_batch(b);
        random_simulated += 64;
        random_batches++;
        if (random_batches % 8 == 0)
            std::fprintf(stderr, "faultsim: random %d patterns, %zu kept, %zu open, last batch %d\n",
                         random_simulated, kept.size(), open_faults.size(), found);
        if (found < o.random_stop) break;
    }
    timing["random"] = seconds_since(t_random);
    size_t random_kept = kept.size() - reset_kept;
    status_line(o, coverage_line("random phase"));

    // Pattern set writer, also used after the random phase
    // In the ideal scan mode the flops form one group in model order, and
    // the file takes another format name, so that no STIL is written from it.
    std::vector<std::vector<int>> groups;
    for (const Chain& ch : m.chains) groups.push_back(ch.flops);
    if (m.ideal) {
        groups.emplace_back();
        for (size_t f = 0; f < m.flops.size(); ++f) groups.back().push_back((int)f);
    }
    auto write_patterns = [&](const std::string& path) {
        if (path.empty()) return;
        std::ofstream out(path + ".tmp");
        out << "{\n \"format\": " << json_string(m.ideal ? "sorata-ideal-scan-trial 1" : "sorata-scan-patterns 1") << ",\n";
        out << " \"netlist\": " << json_string(m.netlist) << ", \"netlist_sha256\": " << json_string(m.sha256) << ",\n";
        out << " \"period_ns\": 40,\n \"chain_test_cycles\": " << chain_test_cycles << ",\n \"inputs\": [";
        for (size_t i = 0; i < c.free_inputs.size(); ++i)
            out << (i ? ", " : "") << json_string(m.inputs[c.free_inputs[i]].name);
        out << "],\n \"outputs\": [";
        for (size_t i = 0; i < c.strobed.size(); ++i) out << (i ? ", " : "") << json_string(m.outputs[c.strobed[i]].name);
        if (m.ideal) {
            out << "],\n \"flops\": [";
            for (size_t f = 0; f < m.flops.size(); ++f) out << (f ? ", " : "") << json_string(m.cell_name[m.flops[f].cell]);
        } else {
            out << "],\n \"chains\": [\n";
            for (size_t k = 0; k < m.chains.size(); ++k) {
                const Chain& ch = m.chains[k];
                out << "  {\"index\": " << ch.index << ", \"scan_in\": " << json_string(ch.scan_in)
                    << ", \"scan_out\": " << json_string(ch.scan_out) << ", \"clock\": " << json_string(ch.clock)
                    << ",\n   \"flops\": [";
                for (size_t i = 0; i < ch.flops.size(); ++i)
                    out << (i ? ", " : "") << json_string(m.cell_name[m.flops[ch.flops[i]].cell]);
                out << "],\n   \"inverted\": [";
                for (size_t i = 0; i < ch.inverted.size(); ++i) out << (i ? ", " : "") << ch.inverted[i];
                out << "],\n   \"out_inverted\": " << ch.out_inverted << "}" << (k + 1 < m.chains.size() ? "," : "") << "\n";
            }
            out << " ";
        }
        out << "],\n \"patterns\": [\n";
        for (size_t start = 0; start < kept.size(); start += 64) {
            Batch b;
            for (size_t p = start; p < std::min(kept.size(), start + 64); ++p) b.patterns.push_back(kept[p]);
            b.count = (int)b.patterns.size();
            simulate_good(c, b);
            for (int i = 0; i < b.count; ++i) {
                const Pattern& p = b.patterns[i];
                uint64_t bit = 1ULL << i;
                auto ch = [&](const Word& w) { return (w.one & bit) ? '1' : ((w.zero & bit) ? '0' : 'X'); };
                out << "  {\"index\": " << (start + i + 1) << ", \"event\": " << json_string(EVENT_NAME[p.event])
                    << ",\n   \"inputs\": \"";
                for (uint8_t v : p.free) out << (char)('0' + v);
                out << "\",\n   \"load\": [";
                for (size_t k = 0; k < groups.size(); ++k) {
                    out << (k ? ", " : "") << "\"";
                    for (int f : groups[k]) out << (char)('0' + p.load[f]);
                    out << "\"";
                }
                out << "],\n   \"outputs\": \"";
                for (int index : c.strobed) out << ((b.measured & bit) ? ch(b.good[m.outputs[index].node]) : 'X');
                out << "\",\n   \"unload\": [";
                for (size_t k = 0; k < groups.size(); ++k) {
                    out << (k ? ", " : "") << "\"";
                    for (int f : groups[k]) out << ch(b.good[m.flops[f].next]);
                    out << "\"";
                }
                out << "]}" << (start + i + 1 < kept.size() ? "," : "") << "\n";
            }
        }
        out << " ]\n}\n";
        out.close();
        std::rename((path + ".tmp").c_str(), path.c_str());
    };
    write_patterns(o.patterns);
    if (!o.patterns.empty()) status_line(o, "pattern set of the random phase written to " + o.patterns);

    // ---------------------------------------------------------------
    // Deterministic patterns
    // ---------------------------------------------------------------
    auto t_podem = std::chrono::steady_clock::now();
    double podem_seconds = 0;
    size_t deterministic_kept = 0;
    int podem_found = 0, podem_exhausted = 0, podem_aborted = 0, podem_unconfirmed = 0;
    int sat_found = 0, sat_proven = 0;
    if (o.deterministic && !open_faults.empty()) {
        EventSetup events[2];
        for (int e = 0; e < 2; ++e) {
            events[e].event = e;
            std::map<int, uint8_t> fixed{{c.test_mode, 1}, {c.scan_en, 0}, {c.dsp_rst, 1}, {c.hreset, 1},
                                         {c.dsp_clk, (uint8_t)(e == 0)}, {c.hclk, (uint8_t)(e == 1)}};
            for (int n : c.scan_ins) fixed[n] = 0;
            events[e].baseline = constants(c, fixed);
            std::vector<uint8_t> fixed_value(c.node_count, 2);
            for (auto& kv : fixed) fixed_value[kv.first] = kv.second;
            events[e].cc = controllability(c, fixed_value);
        }

        if (!o.explain.empty()) {
            for (size_t i = 0; i < c.faults.size(); ++i) {
                const Fault& f = c.faults[i];
                const Site& st = m.sites[f.site];
                if (m.cell_name[st.cell] + "/" + st.pin + "/" + std::to_string(f.value) != o.explain) continue;
                Podem p(&c, &distance);
                p.backtrack_limit = o.backtrack_limit;
                for (int e = 0; e < 2; ++e) {
                    p.load(events[e]);
                    std::vector<std::pair<int, uint8_t>> cube;
                    int backtracks = 0;
                    PodemResult r = p.run(f.node, (uint8_t)f.effective, cube, backtracks);
                    std::fprintf(stderr, "explain %s event %s: %s, %d backtracks, %zu assignments, uncertain %d, "
                                 "class before %s, distance %d, backtracks by reason: site unknown %d, site at the "
                                 "stuck value %d, no propagation %d, backtrace %d\n", o.explain.c_str(), EVENT_NAME[e],
                                 r == FOUND ? "found" : (r == ABORTED ? "aborted" : "exhausted"), backtracks,
                                 cube.size(), (int)p.uncertain, CLASS_NAME[c.faults[f.representative].klass],
                                 distance[f.node], p.reasons[0], p.reasons[1], p.reasons[2], p.reasons[3]);
                    std::fill(p.reasons, p.reasons + 4, 0);
                }
            }
            return 0;
        }

        // Faults with no structural path are untestable at once
        std::vector<int> targets;
        for (int id : open_faults) {
            Fault& f = c.faults[id];
            if (distance[f.node] >= INF) { f.klass = AU; continue; }
            targets.push_back(id);
        }
        {
            std::vector<int> still;
            for (int id : open_faults) if (c.faults[id].klass != AU) still.push_back(id);
            open_faults.swap(still);
        }

        struct Open { int event; std::vector<uint8_t> value; std::vector<int> faults; };
        std::vector<Open> open;
        size_t vars = c.var_node.size();
        auto place = [&](int fault, int event, const std::vector<std::pair<int, uint8_t>>& cube) -> bool {
            for (auto& p : open) {
                if (p.event != event) continue;
                bool fits = true;
                for (auto& a : cube) {
                    uint8_t have = p.value[c.var_of_node[a.first]];
                    if (have != 2 && have != a.second) { fits = false; break; }
                }
                if (!fits) continue;
                for (auto& a : cube) p.value[c.var_of_node[a.first]] = a.second;
                p.faults.push_back(fault);
                return true;
            }
            if (open.size() >= 64) return false;
            Open p;
            p.event = event;
            p.value.assign(vars, 2);
            for (auto& a : cube) p.value[c.var_of_node[a.first]] = a.second;
            p.faults.push_back(fault);
            open.push_back(std::move(p));
            return true;
        };
        auto flush = [&]() {
            if (open.empty()) return;
            Batch b;
            for (auto& p : open) {
                Pattern q;
                q.event = p.event;
                q.free.resize(c.free_inputs.size());
                q.load.resize(m.flops.size());
                for (size_t v = 0; v < vars; ++v) {
                    uint8_t value = p.value[v] == 2 ? (uint8_t)(rng() & 1) : p.value[v];
                    if (v < c.free_inputs.size()) q.free[v] = value;
                    else q.load[v - c.free_inputs.size()] = value;
                }
                b.patterns.push_back(q);
            }
            b.count = (int)b.patterns.size();
            simulate_good(c, b);
            size_t before = kept.size();
            apply_batch(b);
            deterministic_kept += kept.size() - before;
            for (auto& p : open)
                for (int id : p.faults)
                    if (c.faults[id].klass != DT) podem_unconfirmed++;
            open.clear();
        };

        int limit = std::min<int>((int)targets.size(), o.max_deterministic);
        size_t chunk = 64 * (size_t)o.threads;
        size_t position = 0;
        std::vector<std::unique_ptr<Podem>> engines;
        for (int t = 0; t < o.threads; ++t) {
            engines.emplace_back(new Podem(&c, &distance));
            engines.back()->backtrack_limit = o.backtrack_limit;
        }
        size_t attempted = 0;
        struct Outcome { int event = -1; PodemResult result = EXHAUSTED; std::vector<std::pair<int, uint8_t>> cube; };
        auto solve = [&](const std::vector<int>& work, std::vector<Outcome>& outcome) {
            std::atomic<size_t> next{0};
            auto job = [&](int t) {
                Podem& p = *engines[t];
                while (true) {
                    size_t i = next.fetch_add(1);
                    if (i >= work.size()) break;
                    const Fault& f = c.faults[work[i]];
                    int order[2] = {EV_DSP, EV_HCLK};
                    if (!reach_dsp[f.node] && reach_hclk[f.node]) std::swap(order[0], order[1]);
                    bool aborted = false;
                    for (int e : order) {
                        p.load(events[e]);
                        int backtracks = 0;
                        PodemResult r = p.run(f.node, (uint8_t)f.effective, outcome[i].cube, backtracks);
                        if (r == FOUND) { outcome[i].event = e; outcome[i].result = FOUND; break; }
                        if (r == ABORTED) aborted = true;
                    }
                    if (outcome[i].result != FOUND) outcome[i].result = aborted ? ABORTED : EXHAUSTED;
                }
            };
            std::vector<std::thread> pool;
            for (int t = 0; t < o.threads; ++t) pool.emplace_back(job, t);
            for (auto& t : pool) t.join();
        };
        while (position < (size_t)limit) {
            std::vector<int> work;
            while (position < (size_t)limit && work.size() < chunk) {
                int id = targets[position++];
                if (c.faults[id].klass == UD) work.push_back(id);
            }
            if (work.empty()) continue;
            attempted += work.size();
            std::vector<Outcome> outcome(work.size());
            solve(work, outcome);
            for (size_t i = 0; i < work.size(); ++i) {
                Fault& f = c.faults[work[i]];
                if (outcome[i].result == EXHAUSTED) { f.klass = AU; podem_exhausted++; continue; }
                if (outcome[i].result == ABORTED) { f.aborted = true; podem_aborted++; continue; }
                podem_found++;
                if (f.klass != UD) continue;
                if (!place(work[i], outcome[i].event, outcome[i].cube)) {
                    flush();
                    place(work[i], outcome[i].event, outcome[i].cube);
                }
            }
            std::vector<int> still;
            for (int id : open_faults) if (c.faults[id].klass == UD) still.push_back(id);
            open_faults.swap(still);
            if (attempted % (chunk * 16) < chunk)
                std::fprintf(stderr, "faultsim: deterministic %zu of %d targets, %zu patterns, %zu open, %.0f s\n",
                             position, limit, kept.size(), open_faults.size(), seconds_since(t_podem));
        }
        flush();

        // Second try at aborted faults: random backtrace choices, ten times the limit
        std::vector<int> retry;
        for (int id : targets) if (c.faults[id].klass == UD && c.faults[id].aborted) retry.push_back(id);
        for (auto& e : engines) { e->strategy = 1; e->backtrack_limit = 10 * o.backtrack_limit; }
        int rescued = 0, proven = 0;
        for (size_t start = 0; start < retry.size(); start += chunk) {
            std::vector<int> work;
            for (size_t i = start; i < std::min(retry.size(), start + chunk); ++i)
                if (c.faults[retry[i]].klass == UD) work.push_back(retry[i]);
            std::vector<Outcome> outcome(work.size());
            solve(work, outcome);
            for (size_t i = 0; i < work.size(); ++i) {
                Fault& f = c.faults[work[i]];
                if (outcome[i].result == EXHAUSTED) { f.klass = AU; f.aborted = false; proven++; podem_exhausted++; podem_aborted--; continue; }
                if (outcome[i].result == ABORTED || f.klass != UD) continue;
                rescued++;
                if (!place(work[i], outcome[i].event, outcome[i].cube)) {
                    flush();
                    place(work[i], outcome[i].event, outcome[i].cube);
                }
            }
        }
        flush();
        for (int id : retry) if (c.faults[id].klass == DT) { c.faults[id].aborted = false; podem_aborted--; podem_found++; }
        std::fprintf(stderr, "faultsim: second try at %zu aborted faults: %d tests found, %d proven untestable\n",
                     retry.size(), rescued, proven);

        // Faults that PODEM still aborts go to the satisfiability check
        std::vector<int> hard;
        for (int id : targets) if (c.faults[id].klass == UD && c.faults[id].aborted) hard.push_back(id);
        std::vector<int> sat_result(hard.size(), -1), sat_event(hard.size(), -1);
        std::vector<std::vector<std::pair<int, uint8_t>>> sat_cube(hard.size());
        {
            std::atomic<size_t> next{0};
            auto job = [&]() {
                while (true) {
                    size_t i = next.fetch_add(1);
                    if (i >= hard.size()) break;
                    const Fault& f = c.faults[hard[i]];
                    int proofs = 0;
                    for (int e = 0; e < 2; ++e) {
                        Miter miter;
                        miter.c = &c;
                        miter.setup = &events[e];
                        std::vector<std::pair<int, uint8_t>> cube;
                        int r = miter.run(f.node, (uint8_t)f.effective, o.sat_conflicts, 200000, cube);
                        if (r == 1) { sat_result[i] = 1; sat_event[i] = e; sat_cube[i] = cube; break; }
                        if (r == 0) proofs++;
                    }
                    if (sat_result[i] != 1 && proofs == 2) sat_result[i] = 0;
                }
            };
            std::vector<std::thread> pool;
            for (int t = 0; t < o.threads; ++t) pool.emplace_back(job);
            for (auto& t : pool) t.join();
        }
        for (size_t i = 0; i < hard.size(); ++i) {
            Fault& f = c.faults[hard[i]];
            if (sat_result[i] == 0) { f.klass = AU; f.aborted = false; sat_proven++; podem_aborted--; continue; }
            if (sat_result[i] != 1 || f.klass != UD) continue;
            sat_found++;
            if (!place(hard[i], sat_event[i], sat_cube[i])) {
                flush();
                place(hard[i], sat_event[i], sat_cube[i]);
            }
        }
        flush();
        for (size_t i = 0; i < hard.size(); ++i)
            if (c.faults[hard[i]].klass == DT) { c.faults[hard[i]].aborted = false; podem_aborted--; }
        std::fprintf(stderr, "faultsim: satisfiability check of %zu aborted faults: %d tests found, %d proven untestable\n",
                     hard.size(), sat_found, sat_proven);
        std::vector<int> still;
        for (int id : open_faults) if (c.faults[id].klass == UD) still.push_back(id);
        open_faults.swap(still);
        podem_seconds = seconds_since(t_podem);
    }
    timing["deterministic"] = podem_seconds;
    podem_aborted = 0;
    for (size_t i = 0; i < c.faults.size(); ++i)
        if (is_rep[i] && c.faults[i].klass == UD && c.faults[i].aborted) podem_aborted++;

    // ---------------------------------------------------------------
    // Reverse-order compaction
    // ---------------------------------------------------------------
    // Patterns are fault-simulated from the last to the first, and only
    // those that first detect a fault in that order stay. A forward pass
    // over what stays then numbers the first detections again.
    auto t_compact = std::chrono::steady_clock::now();
    size_t before_compaction = kept.size();
    if (o.compaction && !kept.empty()) {
        std::vector<int> graded;
        for (size_t i = 0; i < c.faults.size(); ++i)
            if (is_rep[i] && c.faults[i].klass == DT && c.faults[i].pattern > 0) graded.push_back((int)i);
        std::vector<uint8_t> stays(kept.size(), 0);
        std::vector<int> remaining = graded;
        for (size_t end = kept.size(); end > 0 && !remaining.empty();) {
            size_t start = end >= 64 ? end - 64 : 0;
            Batch b;
            for (size_t p = end; p > start; --p) b.patterns.push_back(kept[p - 1]);
            b.count = (int)b.patterns.size();
            simulate_good(c, b);
            std::vector<int> first;
            std::vector<uint8_t> possible;
            fault_simulate(c, b, remaining, o.threads, first, possible);
            std::vector<int> still;
            for (size_t i = 0; i < remaining.size(); ++i) {
                if (first[i] >= 0) stays[end - 1 - first[i]] = 1;
                else still.push_back(remaining[i]);
            }
            remaining.swap(still);
            end = start;
        }
        if (!remaining.empty()) fail("compaction lost " + std::to_string(remaining.size()) + " detected faults");
        std::vector<Pattern> compacted;
        for (size_t p = 0; p < kept.size(); ++p)
            if (stays[p]) compacted.push_back(kept[p]);
        size_t reset_stays = 0, random_stays = 0;
        for (size_t p = 0; p < kept.size(); ++p) {
            if (!stays[p]) continue;
            if (p < reset_kept) reset_stays++;
            else if (p < reset_kept + random_kept) random_stays++;
        }
        reset_kept = reset_stays;
        random_kept = random_stays;
        deterministic_kept = compacted.size() - reset_stays - random_stays;
        kept.swap(compacted);

        // Forward pass: first detections and possible detections again
        std::vector<int> open_again = graded;
        for (int id : open_faults) open_again.push_back(id);
        for (int id : open_again) if (c.faults[id].klass == UD) c.faults[id].possibly = false;
        for (size_t start = 0; start < kept.size(); start += 64) {
            Batch b;
            for (size_t p = start; p < std::min(kept.size(), start + 64); ++p) b.patterns.push_back(kept[p]);
            b.count = (int)b.patterns.size();
            simulate_good(c, b);
            std::vector<int> first;
            std::vector<uint8_t> possible;
            fault_simulate(c, b, open_again, o.threads, first, possible);
            std::vector<int> still;
            for (size_t i = 0; i < open_again.size(); ++i) {
                Fault& f = c.faults[open_again[i]];
                if (first[i] >= 0 && f.klass == DT) { f.pattern = (int)start + first[i] + 1; continue; }
                if (first[i] >= 0) fail("compaction: an undetected fault is detected by a kept pattern");
                if (possible[i] && f.klass == UD) f.possibly = true;
                still.push_back(open_again[i]);
            }
            open_again.swap(still);
        }
        for (int id : open_again)
            if (c.faults[id].klass == DT) fail("compaction: a detected fault is no longer detected");
    }
    timing["compaction"] = seconds_since(t_compact);

    // ---------------------------------------------------------------
    // Shift grading
    // ---------------------------------------------------------------
    // The chain test from an all-X start and the first patterns, applied
    // serially as on the tester, grade the open faults that can act in a
    // shift cycle. The pattern set is final by now and stays as it is.
    auto t_shift = std::chrono::steady_clock::now();
    int shift_count = 0;
    size_t shift_graded = 0, shift_detected = 0, shift_possible = 0, shift_to_ud = 0, shift_changed = 0;
    if (o.shift_grade && !m.ideal && !m.chains.empty()) {
        std::map<int, uint8_t> fixed{{c.test_mode, 1}, {c.scan_en, 1}, {c.dsp_rst, 1}, {c.hreset, 1},
                                     {c.dsp_clk, 1}, {c.hclk, 1}};
        for (int i : c.free_inputs) fixed[m.inputs[i].node] = 0;
        std::vector<uint8_t> shift_value = constants(c, fixed);
        std::vector<uint8_t> shift_obs = observable(c, shift_value);
        std::vector<int> graded;
        for (size_t i = 0; i < c.faults.size(); ++i) {
            const Fault& f = c.faults[i];
            if (!is_rep[i] || (f.klass != AU && f.klass != UD)) continue;
            if (shift_obs[f.node] && shift_value[f.node] != f.effective) graded.push_back((int)i);
        }
        shift_count = std::max(0, std::min<int>(o.shift_patterns, (int)kept.size()));
        ShiftGrader grader;
        grader.c = &c;
        grader.patterns = &kept;
        grader.build(chain_test_cycles, shift_count);
        grader.run_good();
        std::vector<ShiftResult> results(graded.size());
        std::atomic<size_t> next{0};
        auto job = [&]() {
            std::vector<Word> value(c.node_count);
            while (true) {
                size_t start = next.fetch_add(64);
                if (start >= graded.size()) break;
                size_t end = std::min(graded.size(), start + 64);
                std::vector<int> list(graded.begin() + start, graded.begin() + end);
                std::vector<ShiftResult> part(list.size());
                grader.run_faults(c.faults, list, part, value);
                std::copy(part.begin(), part.end(), results.begin() + start);
            }
        };
        std::vector<std::thread> pool;
        for (int t = 0; t < o.threads; ++t) pool.emplace_back(job);
        for (auto& t : pool) t.join();
        shift_graded = graded.size();
        for (size_t i = 0; i < graded.size(); ++i) {
            Fault& f = c.faults[graded[i]];
            const ShiftResult& r = results[i];
            if (r.changed) shift_changed++;
            if (r.credit >= 0) {
                f.klass = DT;
                f.pattern = r.credit;
                f.cause = CAUSE_SHIFT;
                f.possibly = f.chain_possibly = f.aborted = false;
                shift_detected++;
                continue;
            }
            bool possibly_before = f.possibly || f.chain_possibly;
            if (r.possibly) { f.chain_possibly = true; shift_possible++; }
            if (f.klass == AU && (r.changed || r.possibly)) {
                f.klass = UD;
                if (!possibly_before) shift_to_ud++;
            }
        }
        std::fprintf(stderr, "faultsim: shift grading of %zu faults over the chain test and %d patterns (%zu cycles): "
                     "%zu detected, %zu possibly detected, %zu untestable turned undetected, %.0f s\n",
                     shift_graded, shift_count, grader.cycles.size(), shift_detected, shift_possible, shift_to_ud,
                     seconds_since(t_shift));
    }
    timing["shift_grade"] = seconds_since(t_shift);

    // ---------------------------------------------------------------
    // Classes of every fault from its representative
    // ---------------------------------------------------------------
    // A fault that some pattern or the chain test possibly detects is not
    // untestable, whatever the search proved for capture with known values.
    for (size_t i = 0; i < c.faults.size(); ++i)
        if (is_rep[i] && c.faults[i].klass == AU && (c.faults[i].possibly || c.faults[i].chain_possibly))
            c.faults[i].klass = UD;

    // A fault classed by the static analysis keeps its class; the others
    // take that of their representative, static or simulated.
    for (auto& f : c.faults) {
        const Fault& r = c.faults[f.representative];
        if (f.klass == TI || f.klass == UU || f.klass == BL) {
            if (r.klass == DT) bl_detected_conflicts++;
            continue;
        }
        f.klass = r.klass;
        f.pattern = r.pattern;
        if (r.klass == DT) f.cause = r.cause;
        f.possibly = r.possibly || r.chain_possibly;
        f.aborted = r.aborted;
    }

    // Causes of untestable and undetected faults
    std::vector<uint8_t> flop_from_macro(m.cell_name.size(), 0);
    for (const Flop& fl : m.flops)
        if (from_macro[fl.data]) flop_from_macro[fl.cell] = 1;
    for (auto& f : c.faults) {
        if (f.klass != AU && f.klass != UD) continue;
        const Site& s = m.sites[f.site];
        int n = f.node;
        uint8_t cause;
        if (distance[n] >= INF && reaches_macro[n]) cause = CAUSE_MACRO_INPUT;
        else if (distance[n] >= INF) cause = CAUSE_OTHER;
        else if (s.flags.find('c') != std::string::npos || s.flags.find('g') != std::string::npos) cause = CAUSE_CLOCK_GATE;
        else if (s.flags.find('r') != std::string::npos || !avoids_reset[n]) cause = CAUSE_RESET;
        // Macro outputs are the only unknowns once the inputs are held
        else if (f.possibly) cause = CAUSE_MACRO_OUTPUT;
        else if (mode_value[n] == f.effective || !mode_obs[n]) cause = CAUSE_TEST_MODE;
        else if (capture_value[n] == f.effective || !capture_obs[n])
            cause = (capture_value[n] != f.effective && capture_obs_open[n]) ? CAUSE_CLOCK_GATE : CAUSE_SCAN_EN;
        else if (f.possibly || !seen_known[n] || (!seen_value[1 - f.effective][n] && from_macro[n])
                 || flop_from_macro[s.cell]) cause = CAUSE_MACRO_OUTPUT;
        else cause = f.aborted ? CAUSE_ABORTED : CAUSE_OTHER;
        f.cause = cause;
    }
    // Untestable faults without a cause that a test would find if every
    // flop captured are hidden by a clock gate's enable.
    auto t_causes = std::chrono::steady_clock::now();
    int cause_check[3] = {0, 0, 0};
    {
        std::vector<int> reps;
        std::vector<int8_t> rep_done(c.faults.size(), 0);
        for (auto& f : c.faults)
            if (f.klass == AU && f.cause == CAUSE_OTHER && distance[f.node] < INF && !rep_done[f.representative]) {
                rep_done[f.representative] = 1;
                reps.push_back(f.representative);
            }
        std::vector<int8_t> hidden(reps.size(), 0);
        EventSetup any;
        any.event = EV_DSP;
        std::map<int, uint8_t> fixed{{c.test_mode, 1}, {c.scan_en, 0}, {c.dsp_rst, 1}, {c.hreset, 1},
                                     {c.dsp_clk, 1}, {c.hclk, 1}};
        for (int n : c.scan_ins) fixed[n] = 0;
        any.baseline = constants(c, fixed);
        std::atomic<size_t> next{0};
        auto job = [&]() {
            while (true) {
                size_t i = next.fetch_add(1);
                if (i >= reps.size()) break;
                const Fault& f = c.faults[reps[i]];
                Miter miter;
                miter.c = &c;
                miter.setup = &any;
                miter.always_clocked = &flop_clock;
                std::vector<std::pair<int, uint8_t>> cube;
                hidden[i] = (int8_t)miter.run(f.node, (uint8_t)f.effective, o.sat_conflicts, 200000, cube);
            }
        };
        std::vector<std::thread> pool;
        for (int t = 0; t < o.threads; ++t) pool.emplace_back(job);
        for (auto& t : pool) t.join();
        std::vector<int8_t> rep_hidden(c.faults.size(), 0);
        int counts[3] = {0, 0, 0};
        for (size_t i = 0; i < reps.size(); ++i) {
            rep_hidden[reps[i]] = hidden[i] == 1;
            counts[hidden[i] + 1]++;
        }
        std::fprintf(stderr, "faultsim: %zu untestable faults without a cause: %d found with every flop captured, "
                     "%d not, %d undecided, %.0f s\n", reps.size(), counts[2], counts[1], counts[0],
                     seconds_since(t_causes));
        cause_check[0] = counts[2];
        cause_check[1] = counts[1];
        cause_check[2] = counts[0];
        for (auto& f : c.faults)
            if (f.klass == AU && f.cause == CAUSE_OTHER && rep_hidden[f.representative]) f.cause = CAUSE_CLOCK_GATE;
    }
    timing["causes"] = seconds_since(t_causes);
    double total = seconds_since(t_start);
    timing["total"] = total;

    // ---------------------------------------------------------------
    // Reports
    // ---------------------------------------------------------------
    write_patterns(o.patterns);
    if (!o.faults.empty()) {
        std::ofstream out(o.faults);
        out << "# instance pin stuck class pattern unit cause possibly_detected\n";
        for (auto& f : c.faults) {
            const Site& s = m.sites[f.site];
            out << m.cell_name[s.cell] << ' ' << s.pin << ' ' << f.value << ' ' << CLASS_NAME[f.klass] << ' ';
            if (f.klass == DT) out << f.pattern; else out << '-';
            out << ' ' << m.cell_unit[s.cell] << ' ' << CAUSE_NAME[f.cause] << ' ' << (f.possibly && f.klass == UD ? 1 : 0) << '\n';
        }
    }
    size_t counts[6] = {0};
    size_t collapsed_counts[6] = {0};
    size_t possibly = 0;
    for (size_t i = 0; i < c.faults.size(); ++i) {
        counts[c.faults[i].klass]++;
        if (is_rep[i]) collapsed_counts[c.faults[i].klass]++;
        if (c.faults[i].klass == UD && c.faults[i].possibly) possibly++;
    }
    size_t all = c.faults.size();
    double test_coverage = 100.0 * counts[DT] / std::max<size_t>(1, all - counts[TI] - counts[UU] - counts[BL]);
    double fault_coverage = 100.0 * counts[DT] / std::max<size_t>(1, all);
    status_line(o, coverage_line("final"));
    if (!o.summary.empty()) {
        std::ofstream out(o.summary);
        out << "{\n \"netlist\": " << json_string(m.netlist) << ",\n \"netlist_sha256\": " << json_string(m.sha256) << ",\n";
        out << " \"faults\": " << all << ",\n \"collapsed\": " << collapsed << ",\n \"classes\": {";
        for (int k = 0; k < 6; ++k) out << (k ? ", " : "") << json_string(CLASS_NAME[k]) << ": " << counts[k];
        out << "},\n \"collapsed_classes\": {";
        for (int k = 0; k < 6; ++k) out << (k ? ", " : "") << json_string(CLASS_NAME[k]) << ": " << collapsed_counts[k];
        out << "},\n \"possibly_detected\": " << possibly << ",\n";
        out << " \"test_coverage\": " << test_coverage << ",\n \"fault_coverage\": " << fault_coverage << ",\n";
        out << " \"patterns\": " << kept.size() << ",\n \"reset_patterns\": " << reset_kept
            << ",\n \"random_patterns\": " << random_kept << ",\n \"random_simulated\": " << random_simulated
            << ",\n \"deterministic_patterns\": " << deterministic_kept
            << ",\n \"patterns_before_compaction\": " << before_compaction << ",\n";
        out << " \"scan\": " << json_string(m.ideal ? "ideal" : "chains") << ",\n \"chain_test_cycles\": "
            << chain_test_cycles << ",\n \"chain_test_detected_collapsed\": " << chain_detected << ",\n";
        out << " \"shift_grade\": {\"patterns\": " << shift_count << ", \"graded\": " << shift_graded
            << ", \"detected\": " << shift_detected << ", \"possibly_detected\": " << shift_possible
            << ", \"changed\": " << shift_changed << ", \"untestable_to_undetected\": " << shift_to_ud << "},\n";
        out << " \"podem\": {\"found\": " << podem_found << ", \"untestable\": " << podem_exhausted
            << ", \"aborted\": " << podem_aborted << ", \"not_confirmed\": " << podem_unconfirmed
            << ", \"backtrack_limit\": " << o.backtrack_limit << "},\n";
        out << " \"sat\": {\"found\": " << sat_found << ", \"untestable\": " << sat_proven
            << ", \"conflict_limit\": " << o.sat_conflicts << "},\n";
        out << " \"other_with_every_flop_capturing\": {\"testable\": " << cause_check[0]
            << ", \"untestable\": " << cause_check[1] << ", \"undecided\": " << cause_check[2] << "},\n";
        out << " \"blocked_but_detected\": " << bl_detected_conflicts << ",\n";
        out << " \"threads\": " << o.threads << ",\n \"seed\": " << o.seed << ",\n \"seconds\": {";
        bool first = true;
        for (auto& kv : timing) { out << (first ? "" : ", ") << json_string(kv.first) << ": " << kv.second; first = false; }
        out << "}\n}\n";
    }
    std::fprintf(stderr, "faultsim: %zu faults (%zu collapsed), DT %zu AU %zu UD %zu (possibly detected %zu) TI %zu UU %zu BL %zu, "
                 "test coverage %.2f%%, fault coverage %.2f%%, %zu patterns, %.1f s\n",
                 all, collapsed, counts[DT], counts[AU], counts[UD], possibly, counts[TI], counts[UU], counts[BL],
                 test_coverage, fault_coverage, kept.size(), total);
    if (bl_detected_conflicts) {
        std::fprintf(stderr, "faultsim: FAIL %d faults classed blocked were detected\n", bl_detected_conflicts);
        return 1;
    }
    return 0;
}
