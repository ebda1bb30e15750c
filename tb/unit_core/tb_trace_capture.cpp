// Trace capture test

#include <array>
#include <climits>
#include <deque>
#include <functional>
#include <map>
#include <memory>

#include "Vtrace_capture_harness.h"
#include "unit_common.hpp"

namespace {

constexpr int SAMPLES = 2048;
constexpr int WORDS = 4 * SAMPLES;
constexpr uint64_t MASK36 = (uint64_t(1) << 36) - 1;

constexpr uint32_t REG_CONTROL = 0x0008;
constexpr uint32_t REG_TRACE_CONTROL = 0x0300;
constexpr uint32_t REG_TRACE_STATUS = 0x0304;
constexpr uint32_t REG_TRACE_GROUPS = 0x0308;
constexpr uint32_t REG_TRACE_EVENTS = 0x030C;
constexpr uint32_t REG_TRACE_POST = 0x0310;
constexpr uint32_t REG_TRACE_MASK = 0x0320;
constexpr uint32_t REG_TRACE_VALUE = 0x0340;

constexpr uint32_t ARM = 1, DISARM = 2, FORCE = 4, READOUT = 8, EDGE = 16;
constexpr uint32_t CONTROL_RESET = 0x5, TRACE_ENABLE = 0x10;

constexpr int IDLE = 0, ARMED = 1, TRIGGERED = 2, DONE = 3;

// 144-bit sample as four 36-bit quarters
struct Bits {
    std::array<uint64_t, 4> quarter{};

    int bit(int index) const { return int((quarter[index / 36] >> (index % 36)) & 1); }
    void set(int index, int value)
    {
        uint64_t one = uint64_t(1) << (index % 36);
        quarter[index / 36] = value ? quarter[index / 36] | one : quarter[index / 36] & ~one;
    }
    void flip(int index) { set(index, !bit(index)); }
    bool operator==(const Bits &other) const { return quarter == other.quarter; }

    uint32_t word(int index) const
    {
        uint32_t value = 0;
        for (int k = 0; k < 32 && 32 * index + k < 144; k++)
            value |= uint32_t(bit(32 * index + k)) << k;
        return value;
    }

    static Bits ones()
    {
        Bits bits;
        bits.quarter.fill(MASK36);
        return bits;
    }
};

bool matches(const Bits &sample, const Bits &mask, const Bits &value)
{
    for (int q = 0; q < 4; q++)
        if ((sample.quarter[q] ^ value.quarter[q]) & mask.quarter[q])
            return false;
    return true;
}

uint64_t splitmix(uint64_t x)
{
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

int group_of(uint16_t groups, int quarter) { return (groups >> (4 * quarter)) & 15; }
int lane_of(uint16_t groups, int quarter) { return group_of(groups, quarter) < 4 ? group_of(groups, quarter) : 15; }

// Probe values of every cycle. They are rebuilt from the stimulus mode and
// the patterns placed on the cycle rather than stored, so a sample of any
// age can be compared.
class Probes {
public:
    enum class Mode { stamped, random, counter };

    void set_mode(int64_t from, Mode mode) { modes[from] = mode; }

    // place group values on cycles [from, to)
    void place(int64_t from, int64_t to, uint16_t groups, const Bits &sample)
    {
        Pattern pattern;
        pattern.to = to;
        for (int q = 0; q < 4; q++) {
            int group = group_of(groups, q);
            if (pattern.defined & (1 << group))
                std::printf("  testbench: group %d placed twice in one pattern\n", group);
            pattern.defined |= uint16_t(1 << group);
            pattern.value[group] = sample.quarter[q];
        }
        patterns[from] = pattern;
    }

    uint64_t base(int64_t cycle, int group) const
    {
        auto mode = modes.upper_bound(cycle);
        Mode current = mode == modes.begin() ? Mode::stamped : std::prev(mode)->second;
        uint64_t noise = splitmix(uint64_t(cycle) * 16 + uint64_t(group) + 0x5eed);
        switch (current) {
        case Mode::random:
            return noise & MASK36;
        case Mode::counter:
            return (uint64_t(cycle) * uint64_t(2 * group + 1) + uint64_t(group) * 0x10001) & MASK36;
        default:
            return ((noise & 0xff) << 28) | ((uint64_t(cycle) * 16 + uint64_t(group)) & 0xfffffff);
        }
    }

    uint64_t value(int64_t cycle, int group) const
    {
        auto pattern = patterns.upper_bound(cycle);
        if (pattern != patterns.begin()) {
            --pattern;
            if (cycle < pattern->second.to && (pattern->second.defined & (1 << group)))
                return pattern->second.value[group];
        }
        return base(cycle, group);
    }

    Bits sample(int64_t cycle, uint16_t groups) const
    {
        Bits bits;
        for (int q = 0; q < 4; q++)
            bits.quarter[q] = value(cycle, group_of(groups, q));
        return bits;
    }

    // find the cycle a sample came from, for the mismatch report
    int64_t identify(const Bits &bits, uint16_t groups, int64_t hint, int64_t now, bool search = true) const
    {
        for (int q = 0; q < 4; q++) {
            uint64_t low = bits.quarter[q] & 0xfffffff;
            if (int(low & 15) != group_of(groups, q))
                continue;
            int64_t cycle = int64_t(low >> 4);
            if (cycle <= now && sample(cycle, groups) == bits)
                return cycle;
        }
        if (!search || hint < 0)
            return -1;
        for (int64_t distance = 0; distance < 3000; distance++)
            for (int64_t cycle : {hint - distance, hint + distance})
                if (cycle >= 0 && cycle <= now && sample(cycle, groups) == bits)
                    return cycle;
        return -1;
    }

private:
    struct Pattern {
        int64_t to = 0;
        uint16_t defined = 0;
        std::array<uint64_t, 16> value{};
    };
    std::map<int64_t, Mode> modes;
    std::map<int64_t, Pattern> patterns;
};

struct Word {
    int64_t edge;
    uint64_t data;
    int type() const { return int(data >> 60); }
    int lane() const { return int((data >> 56) & 15); }
    uint32_t index() const { return uint32_t((data >> 36) & 0xfffff); }
    uint64_t payload() const { return data & MASK36; }
};

struct Reply {
    bool ok = false;
    uint32_t data = 0;
    bool error = false;
    int64_t accepted = -1;
};

class Bench {
public:
    Bench() : top(new Vtrace_capture_harness)
    {
        top->clk = 0;
        top->reg_valid = 0;
        top->reg_write = 0;
        top->reg_addr = 0;
        top->reg_wdata = 0;
        top->trace_ready = 0;
        reset(6);
    }

    ~Bench() { top->final(); }

    void drive_probes()
    {
        for (int word = 0; word < 18; word++)
            top->probes[word] = 0;
        for (int group = 0; group < 16; group++) {
            using Wide = unsigned __int128;
            Wide value = Wide(probes.value(int64_t(now), group)) << ((36 * group) % 32);
            int word = 36 * group / 32;
            for (int part = 0; part < 3 && word + part < 18; part++)
                top->probes[word + part] |= uint32_t(value >> (32 * part));
        }
    }

    // One core cycle. Inputs set here are taken at edge `now`.
    void tick()
    {
        drive_probes();
        bool ready = !hold_ready && chance(random) < ready_chance;
        top->trace_ready = ready;
        top->clk = 0;
        top->eval();

        // check the stream before the edge
        if (top->rst && top->trace_valid)
            valid_in_reset++;
        if (waiting && (!top->trace_valid || top->trace_data != held))
            hold_breaks++;
        if (streaming && !top->rst && !(top->trace_status & 4))
            status_gaps++;
        if (top->trace_valid && ready && !top->rst) {
            stream.push_back(Word{int64_t(now), top->trace_data});
            streaming = (top->trace_data >> 60) != 11;
        } else if (top->trace_valid && !top->rst) {
            streaming = true;
        }
        waiting = top->trace_valid && !ready && !top->rst;
        held = top->trace_data;

        bus_taken = top->reg_valid && top->ctrl_en && top->reg_ready && !top->rst;
        bus_response = top->ctrl_en && top->reg_rvalid && !top->rst;
        bus_data = top->reg_rdata;
        bus_error = top->reg_error;

        top->clk = 1;
        top->eval();
        now++;
    }

    void run(int64_t cycles)
    {
        for (int64_t cycle = 0; cycle < cycles; cycle++)
            tick();
    }

    void reset(int cycles)
    {
        top->rst = 1;
        top->eval();
        for (int cycle = 0; cycle < cycles; cycle++)
            tick();
        top->rst = 0;
        streaming = false;
        waiting = false;
    }

    Reply access(bool write, uint32_t address, uint32_t data)
    {
        Reply reply;
        top->reg_valid = 1;
        top->reg_write = write;
        top->reg_addr = address;
        top->reg_wdata = data;
        bool taken = false;
        for (int cycle = 0; cycle < 200 && !taken; cycle++) {
            tick();
            taken = bus_taken;
            if (taken)
                reply.accepted = int64_t(now) - 1;
        }
        top->reg_valid = 0;
        if (!taken)
            return reply;
        for (int cycle = 0; cycle < 200; cycle++) {
            tick();
            if (bus_response) {
                reply.ok = true;
                reply.data = bus_data;
                reply.error = bus_error;
                return reply;
            }
        }
        return reply;
    }

    std::unique_ptr<Vtrace_capture_harness> top;
    Probes probes;
    uint64_t now = 0;

    std::mt19937 random{2207};
    std::uniform_real_distribution<double> chance{0.0, 1.0};
    double ready_chance = 1.0;
    bool hold_ready = false;

    std::vector<Word> stream;
    bool streaming = false;
    bool waiting = false;
    uint64_t held = 0;
    int valid_in_reset = 0;
    int hold_breaks = 0;
    int status_gaps = 0;

    bool bus_taken = false, bus_response = false, bus_error = false;
    uint32_t bus_data = 0;
};

// What the test knows of one memory entry
struct Entry {
    int64_t stamp = -1;
    uint16_t groups = 0x3210;
};

// One capture to predict, in probe cycles
struct Plan {
    int64_t first = 0;
    int64_t stop = LLONG_MAX;
    int64_t force = LLONG_MAX;
    uint16_t groups = 0x3210;
    uint32_t events = 1;
    bool edge = false;
    std::function<bool(int64_t)> enabled = [](int64_t) { return true; };
    std::function<std::pair<Bits, Bits>(int64_t)> compare;
    std::function<uint32_t(int64_t)> post;
};

struct Outcome {
    std::vector<int64_t> taken;
    int64_t trigger = -1;
    bool done = false;
};

class Test {
public:
    Test() : results("trace_capture") {}

    unit::Results results;
    Bench bench;

    // measured delays from an accepted write to the probe cycle it acts on
    int arm_delay = 0, force_delay = 0, enable_delay = 0;

    std::deque<Entry> memory = std::deque<Entry>(SAMPLES);
    uint16_t lane_groups = 0x3210;

    // register access
    Reply write(uint32_t address, uint32_t data)
    {
        Reply reply = bench.access(true, address, data);
        results.check(reply.ok && !reply.error, "write of %04x: ok %d error %d", address, reply.ok, reply.error);
        return reply;
    }

    uint32_t read(uint32_t address)
    {
        Reply reply = bench.access(false, address, 0);
        results.check(reply.ok && !reply.error, "read of %04x: ok %d error %d", address, reply.ok, reply.error);
        return reply.data;
    }

    uint32_t status() { return read(REG_TRACE_STATUS); }

    void set_compare(const Bits &mask, const Bits &value)
    {
        for (int word = 0; word < 5; word++) {
            write(REG_TRACE_MASK + 4 * word, mask.word(word));
            write(REG_TRACE_VALUE + 4 * word, value.word(word));
        }
    }

    void configure(uint16_t groups, uint32_t events, uint32_t post)
    {
        write(REG_TRACE_GROUPS, groups);
        write(REG_TRACE_EVENTS, events);
        write(REG_TRACE_POST, post);
    }

    int64_t enable(bool on) { return write(REG_CONTROL, CONTROL_RESET | (on ? TRACE_ENABLE : 0)).accepted; }

    int64_t command(uint32_t bits) { return write(REG_TRACE_CONTROL, bits).accepted; }

    // arm, and take the lanes of this arm for the next readout
    int64_t arm(uint32_t bits, uint16_t groups)
    {
        lane_groups = groups;
        return command(bits | ARM);
    }

    // poll until the state is reached
    bool wait_state(int state, int64_t timeout)
    {
        int64_t end = int64_t(bench.now) + timeout;
        while (int64_t(bench.now) < end) {
            if (int(status() & 3) == state)
                return true;
            bench.run(16);
        }
        return false;
    }

    void expect_state(int state)
    {
        uint32_t got = status();
        results.check(int(got & 7) == state, "TRACE_STATUS %08x, expected state %d", got, state);
    }

    // check the whole of TRACE_STATUS
    void expect_status(int state, bool edge, int entry, bool reading = false)
    {
        uint32_t want = uint32_t(state) | (reading ? 4u : 0u) | (edge ? 8u : 0u) | (uint32_t(entry) << 16);
        uint32_t got = status();
        results.check(got == want, "TRACE_STATUS %08x (state %u, reading %u, edge %u, entry %u), expected %08x "
                      "(state %d, entry %d)", got, got & 3, (got >> 2) & 1, (got >> 3) & 1, (got >> 16) & 0x7ff,
                      want, state, entry);
    }

    // walk the samples a capture takes
    Outcome predict(const Plan &plan, int64_t horizon) const
    {
        Outcome outcome;
        bool have_previous = false, previous = false;
        uint32_t counted = 0, after = 0, post = 0;
        uint32_t events = plan.events == 0 ? 1 : plan.events;
        for (int64_t stamp = plan.first; stamp < plan.stop && stamp <= horizon; stamp++) {
            if (!plan.enabled(stamp))
                continue;
            outcome.taken.push_back(stamp);
            if (outcome.trigger >= 0) {
                if (++after == post) {
                    outcome.done = true;
                    break;
                }
                continue;
            }
            auto [mask, value] = plan.compare(stamp);
            bool match = matches(bench.probes.sample(stamp, plan.groups), mask, value);
            bool counts = match && (!plan.edge || (have_previous && !previous));
            have_previous = true;
            previous = match;
            if (counts)
                counted++;
            if (stamp >= plan.force || (counts && counted == events)) {
                outcome.trigger = stamp;
                post = plan.post(stamp);
                if (post == 0) {
                    outcome.done = true;
                    break;
                }
            }
        }
        return outcome;
    }

    void store(const Outcome &outcome, uint16_t groups)
    {
        for (int64_t stamp : outcome.taken) {
            memory.push_back(Entry{stamp, groups});
            memory.pop_front();
        }
    }

    int entry_of(int64_t stamp) const
    {
        for (int entry = SAMPLES - 1; entry >= 0; entry--)
            if (memory[entry].stamp == stamp)
                return entry;
        return -1;
    }

    static std::function<std::pair<Bits, Bits>(int64_t)> fixed(const Bits &mask, const Bits &value)
    {
        return [mask, value](int64_t) { return std::make_pair(mask, value); };
    }

    static std::function<uint32_t(int64_t)> fixed(uint32_t post)
    {
        return [post](int64_t) { return post; };
    }

    // Start a trace readout and collect it. The stream is sampled in every
    // cycle, so `hold_breaks` and `status_gaps` cover it as it runs.
    std::vector<Word> readout(double ready_chance, int64_t timeout = 0)
    {
        bench.stream.clear();
        bench.ready_chance = ready_chance;
        command(READOUT);
        if (timeout == 0)
            timeout = int64_t((WORDS + 2) / ready_chance) * 2 + 2000;
        int64_t end = int64_t(bench.now) + timeout;
        while (int64_t(bench.now) < end && (bench.stream.empty() || bench.stream.back().type() != 11))
            bench.tick();
        bench.run(200);
        bench.ready_chance = 1.0;
        return bench.stream;
    }

    // compare a readout with the memory model
    void check_readout(const std::vector<Word> &words, int entry, bool back_to_back = false)
    {
        results.check(int(words.size()) == WORDS + 2, "readout has %zu words, expected %d", words.size(), WORDS + 2);
        if (words.empty())
            return;
        const Word &start = words.front();
        results.check(start.type() == 10 && start.lane() == 15 && start.index() == 0 && start.payload() == uint64_t(entry),
                      "start word %016llx: type %d lane %d index %u entry %llu, expected type 10 lane 15 index 0 "
                      "entry %d", (unsigned long long)start.data, start.type(), start.lane(), start.index(),
                      (unsigned long long)start.payload(), entry);

        // headers of the data words
        int header_errors = 0;
        size_t count = std::min(words.size(), size_t(WORDS + 1));
        for (size_t k = 1; k < count; k++) {
            const Word &word = words[k];
            int quarter = int(k - 1) % 4;
            if (word.type() == 3 && word.index() == k - 1 && word.lane() == lane_of(lane_groups, quarter))
                continue;
            if (++header_errors <= 4)
                results.error("word %zu: type %d lane %d index %u, expected type 3 lane %d index %zu", k, word.type(),
                              word.lane(), word.index(), lane_of(lane_groups, quarter), k - 1);
        }

        // data of every entry
        std::vector<int> wrong;
        for (int sample = 0; sample < SAMPLES && sample_words(words, sample); sample++) {
            const Entry &known = memory[sample];
            if (known.stamp >= 0 && !(read_sample(words, sample) == bench.probes.sample(known.stamp, known.groups)))
                wrong.push_back(sample);
        }
        for (size_t k = 0; k < wrong.size(); k++) {
            if (k >= 3 && k + 1 != wrong.size())
                continue;
            int sample = wrong[k];
            Entry found = locate(read_sample(words, sample), sample);
            results.error("entry %d holds %s %lld, expected the probes of cycle %lld", sample,
                          found.stamp >= 0 ? "the probes of cycle" : "no probe cycle near", (long long)found.stamp,
                          (long long)memory[sample].stamp);
        }
        if (!wrong.empty())
            results.error("%zu of %d entries differ, from entry %d to entry %d", wrong.size(), SAMPLES, wrong.front(),
                          wrong.back());

        if (words.size() >= size_t(WORDS + 2)) {
            const Word &last = words[WORDS + 1];
            results.check(last.type() == 11 && last.lane() == 15 && last.index() == SAMPLES && last.payload() == 0,
                          "end word %016llx: type %d lane %d index %u, expected type 11 lane 15 index 2048 data 0",
                          (unsigned long long)last.data, last.type(), last.lane(), last.index());
        }
        if (back_to_back && words.size() == size_t(WORDS + 2))
            results.check(words.back().edge - words.front().edge == WORDS + 1,
                          "readout took %lld cycles with trace_ready high, one word per cycle gives %d",
                          (long long)(words.back().edge - words.front().edge + 1), WORDS + 2);

        // follow the hardware after a mismatch, so later cases stand alone
        if (!wrong.empty() && words.size() >= size_t(WORDS + 1)) {
            std::deque<Entry> found(SAMPLES);
            for (int sample = 0; sample < SAMPLES; sample++)
                found[size_t(sample)] = locate(read_sample(words, sample), sample);
            memory = found;
        }
    }

    static Bits read_sample(const std::vector<Word> &words, int sample)
    {
        Bits bits;
        for (int q = 0; q < 4; q++)
            bits.quarter[q] = words[size_t(1 + 4 * sample + q)].payload();
        return bits;
    }

    // find the cycle and the groups of a sample read out
    Entry locate(const Bits &bits, int sample) const
    {
        std::vector<uint16_t> candidates = {memory[size_t(sample)].groups, lane_groups, memory.front().groups,
                                            memory[SAMPLES / 2].groups, memory.back().groups};
        for (size_t k = 0; k < candidates.size(); k++) {
            int64_t stamp = bench.probes.identify(bits, candidates[k], memory[size_t(sample)].stamp,
                                                  int64_t(bench.now), k == 0);
            if (stamp >= 0)
                return Entry{stamp, candidates[k]};
        }
        return Entry{-1, memory[size_t(sample)].groups};
    }

    static bool sample_words(const std::vector<Word> &words, int sample)
    {
        return words.size() >= size_t(1 + 4 * sample + 4);
    }

    // read out, check the status first, then every word
    void verify(int state, bool edge, double ready_chance = 1.0, int64_t trigger = -1)
    {
        int entry = trigger >= 0 ? entry_of(trigger) : 0;
        results.check(trigger < 0 || entry >= 0, "trigger cycle %lld is not in the memory model", (long long)trigger);
        if (entry < 0)
            entry = 0;
        expect_status(state, edge, entry);
        int breaks = bench.hold_breaks, gaps = bench.status_gaps;
        auto words = readout(ready_chance);
        check_readout(words, entry, ready_chance >= 1.0);
        results.check(bench.hold_breaks == breaks, "a stream word changed or was withdrawn while not taken");
        results.check(bench.status_gaps == gaps, "TRACE_STATUS bit 2 clear while the readout ran");
        expect_status(state, edge, entry);
    }

    // arm and wait for a capture that must finish
    Outcome capture(Plan plan, uint32_t bits, int64_t timeout, int64_t *accepted = nullptr)
    {
        int64_t arm = this->arm(bits, plan.groups);
        if (accepted)
            *accepted = arm;
        plan.first = arm + arm_delay;
        if (bits & FORCE)
            plan.force = plan.first;
        bool done = wait_state(DONE, timeout);
        Outcome outcome = predict(plan, int64_t(bench.now));
        results.check(done, "state 3 not reached within %lld cycles", (long long)timeout);
        results.check(outcome.done, "the model does not finish this capture (testbench)");
        store(outcome, plan.groups);
        return outcome;
    }

    // wait for a capture armed by the case, then check it
    Outcome finish(const Plan &plan, double ready_chance, int64_t expected = -1, int64_t timeout = 5000)
    {
        bool done = wait_state(DONE, timeout);
        results.check(done, "state 3 not reached within %lld cycles", (long long)timeout);
        Outcome outcome = predict(plan, int64_t(bench.now));
        results.check(outcome.done, "the model does not finish this capture (testbench)");
        results.check(expected < 0 || outcome.trigger == expected, "testbench: model trigger %lld, placed %lld",
                      (long long)outcome.trigger, (long long)expected);
        store(outcome, plan.groups);
        verify(DONE, plan.edge, ready_chance, outcome.trigger);
        return outcome;
    }

    std::string detail(const Outcome &outcome) const
    {
        size_t position = size_t(std::find(outcome.taken.begin(), outcome.taken.end(), outcome.trigger) -
                                 outcome.taken.begin());
        char text[96];
        std::snprintf(text, sizeof text, "trigger is sample %zu of %zu taken", position + 1, outcome.taken.size());
        return text;
    }
};

Bits random_bits(std::mt19937 &random)
{
    Bits bits;
    for (int q = 0; q < 4; q++)
        bits.quarter[q] = ((uint64_t(random()) << 32) | random()) & MASK36;
    return bits;
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Test test;
    Bench &bench = test.bench;
    unit::Results &results = test.results;
    std::mt19937 random(4127);

    const Bits all = Bits::ones();
    const Bits none;
    const Bits never = random_bits(random);
    const auto no_match = Test::fixed(all, never);
    auto now = [&]() { return int64_t(bench.now); };

    // reset values
    results.begin("reset values, read in the first cycle after reset");
    bench.reset(4);
    {
        uint32_t got = test.status();
        results.check(got == 0, "TRACE_STATUS reads %08x in the first cycle after reset", got);
        results.check(test.read(REG_CONTROL) == CONTROL_RESET, "CONTROL does not read its reset value");
        results.check(test.read(REG_TRACE_GROUPS) == 0x3210, "TRACE_GROUPS reset value");
        results.check(test.read(REG_TRACE_EVENTS) == 1, "TRACE_EVENTS reset value");
        results.check(test.read(REG_TRACE_POST) == 1024, "TRACE_POST reset value");
        for (int word = 0; word < 5; word++) {
            results.check(test.read(REG_TRACE_MASK + 4 * word) == 0, "TRACE_MASK word %d reset value", word);
            results.check(test.read(REG_TRACE_VALUE + 4 * word) == 0, "TRACE_VALUE word %d reset value", word);
        }
        bench.run(500);
        results.check(bench.stream.empty() && bench.valid_in_reset == 0, "trace_valid raised in or after reset");
    }
    results.end();

    // measure the command delays
    results.begin("arm, then force in state 1, TRACE_POST 0");
    {
        test.enable(true);
        test.set_compare(all, never);
        test.configure(0x3210, 1, 0);
        bench.run(100);
        int64_t arm = test.arm(0, 0x3210);
        test.expect_status(ARMED, false, 0);
        bench.run(300);
        test.expect_status(ARMED, false, 0);
        int64_t force = test.command(FORCE);
        results.check(test.wait_state(DONE, 2000), "no trigger after the force");
        test.expect_status(DONE, false, SAMPLES - 1);
        int breaks = bench.hold_breaks;
        auto words = test.readout(1.0);
        results.check(bench.hold_breaks == breaks, "a stream word changed or was withdrawn while not taken");

        // find the cycles of the newest entries
        std::vector<int64_t> stamps;
        for (int sample = SAMPLES - 1; sample >= 0 && Test::sample_words(words, sample); sample--) {
            int64_t stamp = bench.probes.identify(Test::read_sample(words, sample), 0x3210, force, now());
            if (stamp < 0 || (!stamps.empty() && stamp != stamps.back() - 1))
                break;
            stamps.push_back(stamp);
        }
        results.check(!stamps.empty(), "the newest entry holds no probe cycle of this capture");
        if (!stamps.empty()) {
            test.force_delay = int(stamps.front() - force);
            test.arm_delay = int(stamps.back() - arm);
            results.check(test.force_delay >= -8 && test.force_delay <= 64, "force acts %d cycles after its write",
                          test.force_delay);
            results.check(test.arm_delay >= -4 && test.arm_delay <= 68, "first sample %d cycles after the arm",
                          test.arm_delay);
        }
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.force = force + test.force_delay;
        plan.compare = no_match;
        plan.post = Test::fixed(0);
        test.store(test.predict(plan, now()), 0x3210);
        test.check_readout(words, SAMPLES - 1, true);
        char text[96];
        std::snprintf(text, sizeof text, "first sample %d cycles after the arm write, force acts after %d",
                      test.arm_delay, test.force_delay);
        results.end(text);
    }

    // The arm and the force travel the same path, so their delays differ by
    // the four skipped cycles. The old capture keeps every sample before the
    // one that a force written with the re-arm would have picked.
    results.begin("four core cycles after an arm take no sample, re-arm in state 1");
    {
        results.check(test.arm_delay - test.force_delay == 4,
                      "the first sample after an arm comes %d cycles after the sample that a force written at the "
                      "same time picks, expected 4", test.arm_delay - test.force_delay);
        int64_t first_arm = test.arm(0, 0x3210);
        bench.run(300);
        int64_t rearm = test.arm(0, 0x3210);
        test.expect_status(ARMED, false, 0);
        bench.run(200);
        int64_t force = test.command(FORCE);
        Plan old_plan;
        old_plan.first = first_arm + test.arm_delay;
        old_plan.stop = rearm + test.force_delay;
        old_plan.compare = no_match;
        old_plan.post = Test::fixed(0);
        test.store(test.predict(old_plan, now()), 0x3210);
        Plan plan = old_plan;
        plan.first = rearm + test.arm_delay;
        plan.stop = LLONG_MAX;
        plan.force = force + test.force_delay;
        test.finish(plan, 1.0);
    }
    results.end();

    results.begin("bits 0 and 2 in one write trigger on the first sample after arming");
    {
        test.configure(0x3210, 5, 7);
        Plan plan;
        plan.events = 5;
        plan.compare = no_match;
        plan.post = Test::fixed(7);
        int64_t arm = 0;
        Outcome outcome = test.capture(plan, ARM | FORCE, 3000, &arm);
        results.check(outcome.trigger == arm + test.arm_delay, "testbench: model trigger");
        test.verify(DONE, false, 0.7, outcome.trigger);
    }
    results.end();

    results.begin("disarm in state 1 keeps the samples up to its own cycle");
    {
        test.configure(0x3210, 1, 1024);
        int64_t arm = test.arm(0, 0x3210);
        bench.run(700);
        int64_t disarm = test.command(DISARM);
        test.expect_status(IDLE, false, 0);
        bench.run(3000);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.stop = disarm + test.force_delay;
        plan.compare = no_match;
        plan.post = Test::fixed(1024);
        test.store(test.predict(plan, now()), 0x3210);
        test.verify(IDLE, false, 0.5);
    }
    results.end();

    // Level trigger on placed matches. Windows are cycles after the arm, and
    // a run placed from the current cycle covers the first sample.
    auto level_case = [&](const char *name, uint32_t events, bool from_first,
                          std::vector<std::pair<int, int>> windows) {
        results.begin(name);
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, events, 300);
        int64_t base = now();
        if (from_first)
            bench.probes.place(base, base + 30, groups, value);
        int64_t arm = test.arm(0, groups);
        int64_t start = now() + 20;
        std::vector<int64_t> placed;
        for (auto [from, to] : windows) {
            bench.probes.place(start + from, start + to, groups, value);
            for (int offset = from; offset < to; offset++)
                placed.push_back(start + offset);
        }
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.groups = groups;
        plan.events = events;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(300);
        results.check(!from_first || (base <= plan.first && plan.first < base + 30),
                      "testbench: the placed run misses the first sample");
        int64_t expected = from_first ? plan.first : placed[std::max(events, 1u) - 1];
        Outcome outcome = test.finish(plan, 0.8, expected);
        results.end(test.detail(outcome).c_str());
    };
    level_case("level trigger, TRACE_EVENTS 1, matching from the first sample", 1, true, {{100, 101}});
    level_case("level trigger, TRACE_EVENTS 1", 1, false, {{100, 101}, {101, 102}, {250, 251}});
    level_case("level trigger, TRACE_EVENTS 2, back-to-back matches", 2, false, {{100, 102}, {250, 251}});
    level_case("level trigger, TRACE_EVENTS 0 acts as 1", 0, false, {{100, 101}, {150, 152}});
    level_case("level trigger, TRACE_EVENTS 13, a run of 10 and single matches", 13, false,
               {{0, 10}, {300, 301}, {302, 303}, {500, 501}, {900, 901}});

    results.begin("level trigger, TRACE_EVENTS 65535, every sample matches");
    {
        test.set_compare(none, never);
        test.configure(0x3210, 65535, 1024);
        int64_t arm = test.arm(0, 0x3210);
        bench.run(60000);
        test.expect_status(ARMED, false, 0);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.events = 65535;
        plan.compare = Test::fixed(none, never);
        plan.post = Test::fixed(1024);
        Outcome outcome = test.finish(plan, 1.0, plan.first + 65534, 10000);
        results.end(test.detail(outcome).c_str());
    }

    results.begin("level trigger, TRACE_EVENTS 3000 on one bit of random data");
    {
        bench.probes.set_mode(now(), Probes::Mode::random);
        Bits mask, value;
        mask.set(113, 1);
        value.set(113, 1);
        value.set(7, 1);
        test.set_compare(mask, value);
        test.configure(0x9b4e, 3000, 500);
        Plan plan;
        plan.groups = 0x9b4e;
        plan.events = 3000;
        plan.compare = Test::fixed(mask, value);
        plan.post = Test::fixed(500);
        Outcome outcome = test.capture(plan, ARM, 20000);
        test.verify(DONE, false, 0.9, outcome.trigger);
        bench.probes.set_mode(now(), Probes::Mode::stamped);
        results.end(test.detail(outcome).c_str());
    }

    // every bit of the compare
    results.begin("mask and value compare every one of the 144 bits");
    {
        uint16_t groups = 0x7c4a;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 1, 100);
        int64_t arm = test.arm(0, groups);
        int64_t start = now() + 20;
        for (int index = 0; index < 144; index++) {
            Bits near = value;
            near.flip(index);
            bench.probes.place(start + index, start + index + 1, groups, near);
        }
        bench.probes.place(start + 150, start + 151, groups, value);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.groups = groups;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(100);
        results.check(plan.first < start, "testbench: near misses start before the first sample");
        test.finish(plan, 1.0, start + 150);
    }
    results.end();

    results.begin("bits outside TRACE_MASK are ignored, in the sample and the value");
    for (uint16_t groups : {uint16_t(0x5e81), uint16_t(0x0f3c), uint16_t(0xd2a6)}) {
        Bits mask = random_bits(random), value = random_bits(random);
        for (int index : {0, 35, 36, 71, 72, 107, 108, 143})
            mask.set(index, groups == 0xd2a6);
        test.set_compare(mask, value);
        test.configure(groups, 2, 60);
        int64_t arm = test.arm(0, groups);
        int64_t start = now() + 20;
        int64_t offset = 0;
        for (int index = 0; index < 144; index++) {
            if (!mask.bit(index))
                continue;
            Bits near = random_bits(random);
            for (int k = 0; k < 144; k++)
                if (mask.bit(k))
                    near.set(k, value.bit(k) ^ (k == index));
            bench.probes.place(start + offset, start + offset + 1, groups, near);
            offset++;
        }
        int64_t hit = 0;
        for (int round = 0; round < 2; round++) {
            offset += 5;
            Bits loose = random_bits(random);
            for (int k = 0; k < 144; k++)
                loose.set(k, mask.bit(k) ? value.bit(k) : !value.bit(k));
            bench.probes.place(start + offset, start + offset + 1, groups, loose);
            hit = start + offset;
        }
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.groups = groups;
        plan.events = 2;
        plan.compare = Test::fixed(mask, value);
        plan.post = Test::fixed(60);
        test.finish(plan, 1.0, hit);
    }
    results.end();

    // edge mode
    results.begin("edge mode, the first sample after arming never counts");
    {
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 1, 40);
        int64_t base = now();
        bench.probes.place(base, base + 200, groups, value);
        int64_t arm = test.arm(EDGE, groups);
        test.expect_status(ARMED, true, 0);
        bench.probes.place(base + 300, base + 302, groups, value);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.edge = true;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(40);
        results.check(plan.first >= base, "testbench: the placed run misses the first sample");
        Outcome outcome = test.finish(plan, 1.0, base + 300);

        // the edge bit alone does nothing
        test.command(EDGE);
        test.expect_status(DONE, true, test.entry_of(outcome.trigger));
    }
    results.end();

    results.begin("edge mode, TRACE_EVENTS 3 over runs of matches");
    {
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 3, 200);
        int64_t arm = test.arm(EDGE, groups);
        int64_t start = now() + 20;
        int runs[][2] = {{0, 1}, {2, 5}, {6, 8}, {9, 14}, {16, 17}, {40, 60}};
        for (auto &run : runs)
            bench.probes.place(start + run[0], start + run[1], groups, value);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.edge = true;
        plan.events = 3;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(200);
        test.finish(plan, 0.6, start + 6);
    }
    results.end();

    results.begin("edge mode with every sample matching never triggers, a force does");
    {
        test.set_compare(none, never);
        test.configure(0x3210, 2, 300);
        int64_t arm = test.arm(EDGE, 0x3210);
        bench.run(4000);
        test.expect_status(ARMED, true, 0);
        int64_t force = test.command(FORCE);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.force = force + test.force_delay;
        plan.edge = true;
        plan.events = 2;
        plan.compare = Test::fixed(none, never);
        plan.post = Test::fixed(300);
        test.finish(plan, 1.0, plan.force);

        // a plain arm clears the edge bit
        test.set_compare(all, never);
        arm = test.arm(0, 0x3210);
        test.expect_status(ARMED, false, 0);
        force = test.command(FORCE);
        plan = Plan();
        plan.first = arm + test.arm_delay;
        plan.force = force + test.force_delay;
        plan.compare = no_match;
        plan.post = Test::fixed(300);
        test.finish(plan, 1.0, plan.force);
    }
    results.end();

    // samples after the trigger
    for (uint32_t post : {0u, 1u, 1024u, 2047u}) {
        char name[64];
        std::snprintf(name, sizeof name, "TRACE_POST %u", post);
        results.begin(name);
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 1, post);
        int64_t arm = test.arm(0, groups);
        int64_t trigger = now() + 150;
        bench.probes.place(trigger, trigger + 1, groups, value);
        results.check(test.wait_state(DONE, 5000), "state 3 not reached");
        bench.run(3000);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(post);
        Outcome outcome = test.finish(plan, post == 1024 ? 0.3 : 1.0, trigger);
        results.check(test.entry_of(trigger) == int(SAMPLES - 1 - post), "testbench: model entry %d",
                      test.entry_of(trigger));
        results.end(test.detail(outcome).c_str());
    }

    results.begin("TRACE_POST is read when the trigger fires");
    {
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 1, 100);
        int64_t arm = test.arm(0, groups);
        test.write(REG_TRACE_POST, 700);
        int64_t trigger = now() + 100;
        bench.probes.place(trigger, trigger + 1, groups, value);
        results.check(test.wait_state(TRIGGERED, 2000), "state 2 not reached");
        test.write(REG_TRACE_POST, 5);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(700);
        test.finish(plan, 1.0, trigger);
    }
    results.end();

    // group selection
    results.begin("TRACE_GROUPS, every group in every quarter");
    {
        test.set_compare(all, never);
        test.write(REG_TRACE_POST, 2047);
        std::vector<uint16_t> selections;
        for (int k = 0; k < 16; k++)
            selections.push_back(uint16_t(k | ((k + 5) & 15) << 4 | ((k + 10) & 15) << 8 | ((k + 15) & 15) << 12));
        for (uint16_t same : {0x5555, 0x0000, 0xffff})
            selections.push_back(same);
        int round = 0;
        for (uint16_t groups : selections) {
            Probes::Mode mode = round % 3 == 0 ? Probes::Mode::counter :
                                round % 3 == 1 ? Probes::Mode::random : Probes::Mode::stamped;
            bench.probes.set_mode(now(), mode);
            test.write(REG_TRACE_GROUPS, groups);
            Plan plan;
            plan.groups = groups;
            plan.compare = no_match;
            plan.post = Test::fixed(2047);
            Outcome outcome = test.capture(plan, ARM | FORCE, 5000);
            double ready = round % 4 == 0 ? 1.0 : round % 4 == 1 ? 0.5 : round % 4 == 2 ? 0.15 : 0.9;
            test.verify(DONE, false, ready, outcome.trigger);
            round++;
        }
        bench.probes.set_mode(now(), Probes::Mode::stamped);
    }
    results.end();

    results.begin("TRACE_GROUPS and TRACE_EVENTS are taken at the arm");
    {
        uint16_t groups = 0x8d21;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 2, 900);
        int64_t arm = test.arm(0, groups);
        test.write(REG_TRACE_GROUPS, 0x3210);
        test.write(REG_TRACE_EVENTS, 1);
        int64_t start = now() + 20;
        bench.probes.place(start, start + 1, groups, value);
        bench.probes.place(start + 30, start + 31, groups, value);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.groups = groups;
        plan.events = 2;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(900);
        test.finish(plan, 1.0, start + 30);
    }
    results.end();

    results.begin("older entries carry the lanes of the last arm");
    {
        test.set_compare(all, never);
        test.configure(0xa5f4, 1, 100);
        Plan plan;
        plan.groups = 0xa5f4;
        plan.compare = no_match;
        plan.post = Test::fixed(100);
        Outcome outcome = test.capture(plan, ARM | FORCE, 3000);
        test.verify(DONE, false, 0.8, outcome.trigger);
    }
    results.end();

    // The change takes some cycles to pass the register file. No placed
    // sample lies near it, and random data never meets either compare.
    results.begin("TRACE_MASK and TRACE_VALUE apply as samples are taken");
    {
        uint16_t groups = 0x3210;
        Bits first_value = random_bits(random), second_value = random_bits(random);
        Bits second_mask = random_bits(random);
        test.set_compare(all, first_value);
        test.configure(groups, 1, 400);
        int64_t arm = test.arm(0, groups);
        int64_t early = now() + 20;
        bench.probes.place(early, early + 1, groups, second_value);
        bench.run(100);
        int64_t change = now();
        for (int word = 0; word < 5; word++) {
            test.write(REG_TRACE_MASK + 4 * word, second_mask.word(word));
            test.write(REG_TRACE_VALUE + 4 * word, second_value.word(word));
        }
        int64_t changed = now() + 60;
        bench.probes.place(changed, changed + 1, groups, first_value);
        bench.probes.place(changed + 10, changed + 11, groups, second_value);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.compare = [&, change, changed](int64_t stamp) {
            return stamp < (change + changed) / 2 ? std::make_pair(all, first_value)
                                                  : std::make_pair(second_mask, second_value);
        };
        plan.post = Test::fixed(400);
        test.finish(plan, 1.0, changed + 10);
    }
    results.end();

    // the enable, in probe cycles once its delay is measured
    std::vector<std::pair<int64_t, bool>> enables;
    auto enabled = [&](int64_t stamp) {
        bool on = true;
        for (auto &[edge, value] : enables)
            if (edge + test.enable_delay <= stamp)
                on = value;
        return on;
    };

    results.begin("no sample while TRACE_ENABLE is clear");
    {
        test.set_compare(all, never);
        test.configure(0x3210, 1, 0);
        int64_t arm = test.arm(0, 0x3210);
        bench.run(500);
        int64_t off = test.enable(false);
        bench.run(700);
        int64_t on = test.enable(true);
        bench.run(500);
        int64_t force = test.command(FORCE);
        results.check(test.wait_state(DONE, 2000), "state 3 not reached");
        auto words = test.readout(1.0);

        // find the gap
        int64_t previous = -1, gap_from = -1, gap_to = -1;
        for (int sample = 0; sample < SAMPLES && Test::sample_words(words, sample); sample++) {
            int64_t stamp = bench.probes.identify(Test::read_sample(words, sample), 0x3210, off, now());
            if (stamp > arm && previous > arm && stamp > previous + 1 && gap_from < 0) {
                gap_from = previous + 1;
                gap_to = stamp;
            }
            previous = stamp;
        }
        results.check(gap_from >= 0, "no gap in the samples");
        if (gap_from >= 0) {
            test.enable_delay = int(gap_from - off);
            results.check(gap_to - gap_from == on - off, "gap of %lld cycles for %lld cycles with TRACE_ENABLE clear",
                          (long long)(gap_to - gap_from), (long long)(on - off));
            results.check(test.enable_delay >= -8 && test.enable_delay <= 64, "enable acts %d cycles after its write",
                          test.enable_delay);
        }
        enables = {{off, false}, {on, true}};
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.force = force + test.force_delay;
        plan.enabled = enabled;
        plan.compare = no_match;
        plan.post = Test::fixed(0);
        test.store(test.predict(plan, now()), 0x3210);
        test.check_readout(words, SAMPLES - 1, true);
        char text[64];
        std::snprintf(text, sizeof text, "TRACE_ENABLE acts %d cycles after its write", test.enable_delay);
        results.end(text);
    }

    results.begin("matches with TRACE_ENABLE clear do not count");
    {
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 3, 30);
        int64_t arm = test.arm(0, groups);
        int64_t start = now() + 20;
        bench.probes.place(start, start + 1, groups, value);
        bench.run(100);
        int64_t off = test.enable(false);
        int64_t quiet = now() + 20;
        for (int k = 0; k < 10; k++)
            bench.probes.place(quiet + 30 * k, quiet + 30 * k + 1, groups, value);
        bench.run(400);
        test.expect_status(ARMED, false, 0);
        int64_t on = test.enable(true);
        int64_t later = now() + 100;
        bench.probes.place(later, later + 1, groups, value);
        bench.probes.place(later + 50, later + 51, groups, value);
        enables = {{off, false}, {on, true}};
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.enabled = enabled;
        plan.events = 3;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(30);
        test.finish(plan, 1.0, later + 50);
    }
    results.end();

    results.begin("force with TRACE_ENABLE clear waits for the next sample taken");
    {
        test.set_compare(all, never);
        test.configure(0x3210, 1, 20);
        int64_t arm = test.arm(0, 0x3210);
        bench.run(200);
        int64_t off = test.enable(false);
        bench.run(100);
        test.command(FORCE);
        bench.run(400);
        test.expect_status(ARMED, false, 0);
        int64_t on = test.enable(true);
        enables = {{off, false}, {on, true}};
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.force = on + test.enable_delay;
        plan.enabled = enabled;
        plan.compare = no_match;
        plan.post = Test::fixed(20);
        test.finish(plan, 1.0, on + test.enable_delay);
    }
    results.end();

    results.begin("state 2 and its count hold while TRACE_ENABLE is clear");
    {
        test.set_compare(all, never);
        test.configure(0x3210, 1, 1500);
        int64_t arm = test.arm(FORCE, 0x3210);
        bench.run(300);
        int64_t off = test.enable(false);
        bench.run(100);
        uint32_t held = test.status();
        bench.run(3000);
        uint32_t still = test.status();
        results.check((held & 7) == TRIGGERED && still == held, "TRACE_STATUS %08x, then %08x with TRACE_ENABLE clear",
                      held, still);
        int64_t on = test.enable(true);
        enables = {{off, false}, {on, true}};
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.force = plan.first;
        plan.enabled = enabled;
        plan.compare = no_match;
        plan.post = Test::fixed(1500);
        test.finish(plan, 1.0, plan.first);
    }
    results.end();

    results.begin("edge mode compares with the previous sample taken, across a gap");
    {
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 1, 50);
        int64_t base = now();
        bench.probes.place(base, base + 100000, groups, value);
        int64_t arm = test.arm(EDGE, groups);
        bench.run(200);
        int64_t off = test.enable(false);
        int64_t quiet = now() + 20;
        bench.probes.place(quiet, quiet + 200, groups, never);
        bench.probes.place(quiet + 200, quiet + 1000, groups, value);
        bench.run(400);
        int64_t on = test.enable(true);
        bench.run(300);
        test.expect_status(ARMED, true, 0);
        int64_t edge = quiet + 1010;
        bench.probes.place(edge, edge + 1, groups, value);
        enables = {{off, false}, {on, true}};
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.enabled = enabled;
        plan.edge = true;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(50);
        results.check(plan.first >= base && quiet > off + test.enable_delay && on + test.enable_delay > quiet + 200,
                      "testbench: the placed runs do not cover the gap");
        test.finish(plan, 1.0, edge);
    }
    results.end();
    enables.clear();

    results.begin("the memory keeps the last 2048 samples");
    {
        uint16_t groups = 0x3210;
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(groups, 1, 1000);
        int64_t arm = test.arm(0, groups);
        int64_t trigger = now() + 7000;
        bench.probes.place(trigger, trigger + 1, groups, value);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(1000);
        Outcome outcome = test.finish(plan, 1.0, trigger, 12000);
        results.end(test.detail(outcome).c_str());
    }

    // commands in other states
    results.begin("force outside state 1 is ignored");
    {
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(0x3210, 1, 1800);
        test.command(DISARM);
        test.command(FORCE);
        bench.run(50);
        int64_t arm = test.arm(0, 0x3210);
        bench.run(1000);
        test.expect_status(ARMED, false, 0);
        int64_t trigger = now() + 20;
        bench.probes.place(trigger, trigger + 1, 0x3210, value);
        results.check(test.wait_state(TRIGGERED, 2000), "state 2 not reached");
        test.command(FORCE);
        results.check(test.wait_state(DONE, 3000), "state 3 not reached");
        test.command(FORCE);
        bench.run(100);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(1800);
        test.finish(plan, 1.0, trigger);
    }
    results.end();

    results.begin("disarm in state 2 and state 3, arm in state 2 and state 3");
    {
        // disarm in state 2 after sampling has stopped
        test.set_compare(all, never);
        test.configure(0x3210, 1, 2000);
        int64_t arm = test.arm(FORCE, 0x3210);
        bench.run(600);
        int64_t off = test.enable(false);
        bench.run(100);
        test.expect_state(TRIGGERED);
        test.command(DISARM);
        enables = {{off, false}};
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.force = plan.first;
        plan.enabled = enabled;
        plan.compare = no_match;
        plan.post = Test::fixed(2000);
        Outcome outcome = test.predict(plan, now());
        results.check(!outcome.done, "testbench: the model finished");
        test.store(outcome, 0x3210);
        test.verify(IDLE, false, 1.0, outcome.trigger);
        test.enable(true);
        enables.clear();

        // arm in state 2 starts a new capture
        test.configure(0x3210, 1, 2047);
        test.arm(FORCE, 0x3210);
        bench.run(300);
        test.expect_state(TRIGGERED);
        plan = Plan();
        plan.compare = no_match;
        plan.post = Test::fixed(2047);
        outcome = test.capture(plan, ARM | FORCE, 5000);
        test.verify(DONE, false, 1.0, outcome.trigger);

        // disarm in state 3, then bits 0 and 1 in one write arm
        int entry = test.entry_of(outcome.trigger);
        test.command(DISARM);
        test.expect_status(IDLE, false, entry);
        outcome = test.capture(plan, ARM | DISARM | FORCE, 5000);
        test.verify(DONE, false, 1.0, outcome.trigger);
    }
    results.end();

    // readout moments
    results.begin("readout start in state 1 or 2 is ignored");
    {
        Bits value = random_bits(random);
        test.set_compare(all, value);
        test.configure(0x3210, 1, 1500);
        int64_t arm = test.arm(0, 0x3210);
        bench.stream.clear();
        test.command(READOUT);
        bench.run(300);
        test.expect_status(ARMED, false, 0);
        int64_t trigger = now() + 20;
        bench.probes.place(trigger, trigger + 1, 0x3210, value);
        results.check(test.wait_state(TRIGGERED, 2000), "state 2 not reached");
        test.command(READOUT);
        bench.run(300);
        test.expect_state(TRIGGERED);
        results.check(bench.stream.empty(), "%zu words sent in state 1 or 2", bench.stream.size());
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.compare = Test::fixed(all, value);
        plan.post = Test::fixed(1500);
        test.finish(plan, 1.0, trigger);
    }
    results.end();

    results.begin("readout start and arm during a readout are ignored, arm once it ends");
    {
        int entry = int((test.status() >> 16) & 0x7ff);
        test.set_compare(all, never);
        test.configure(0x5e81, 1, 100);
        bench.stream.clear();
        bench.hold_ready = true;
        test.command(READOUT);
        test.expect_status(DONE, false, entry, true);
        test.command(ARM);
        test.command(READOUT);
        test.expect_status(DONE, false, entry, true);
        bench.hold_ready = false;
        bench.ready_chance = 0.5;
        for (int cycle = 0; cycle < 40000 && bench.stream.size() < size_t(WORDS + 1); cycle++)
            bench.tick();

        // hold the end word
        bench.hold_ready = true;
        bench.run(50);
        results.check(bench.top->trace_valid && (bench.top->trace_data >> 60) == 11, "end word not offered");
        test.expect_status(DONE, false, entry, true);
        test.command(ARM);
        test.expect_status(DONE, false, entry, true);
        bench.hold_ready = false;
        for (int cycle = 0; cycle < 1000 && bench.stream.size() < size_t(WORDS + 2); cycle++)
            bench.tick();
        bench.ready_chance = 1.0;

        // arm as soon as bit 2 clears
        for (int poll = 0; poll < 100 && (test.status() & 4); poll++)
            ;
        int64_t arm = test.arm(0, 0x5e81);
        test.expect_status(ARMED, false, 0);
        test.lane_groups = 0x3210;
        test.check_readout(bench.stream, entry);
        test.lane_groups = 0x5e81;
        bench.run(20000);
        results.check(bench.stream.size() == size_t(WORDS + 2), "%zu words, a second readout ran",
                      bench.stream.size());
        int64_t force = test.command(FORCE);
        Plan plan;
        plan.first = arm + test.arm_delay;
        plan.force = force + test.force_delay;
        plan.groups = 0x5e81;
        plan.compare = no_match;
        plan.post = Test::fixed(100);
        test.finish(plan, 1.0, plan.force);
    }
    results.end();

    results.begin("readout under slow random back-pressure");
    {
        test.set_compare(all, never);
        test.configure(0x6b1e, 1, 1200);
        Plan plan;
        plan.groups = 0x6b1e;
        plan.compare = no_match;
        plan.post = Test::fixed(1200);
        Outcome outcome = test.capture(plan, ARM | FORCE, 5000);
        test.verify(DONE, false, 0.05, outcome.trigger);
    }
    results.end();

    // commands that meet in one write or during a readout
    auto collect = [&](int64_t timeout) {
        int64_t end = now() + timeout;
        while (now() < end && (bench.stream.empty() || bench.stream.back().type() != 11))
            bench.tick();
        bench.run(200);
        bench.ready_chance = 1.0;
    };
    auto full_capture = [&]() {
        test.set_compare(all, never);
        test.configure(0x3210, 1, 2047);
        Plan plan;
        plan.compare = no_match;
        plan.post = Test::fixed(2047);
        return test.capture(plan, ARM | FORCE, 5000);
    };

    results.begin("C29 a disarm during a trace readout returns the state to 0, the readout goes on");
    {
        int entry = int((test.status() >> 16) & 0x7ff);
        bench.stream.clear();
        bench.ready_chance = 0.5;
        test.command(READOUT);
        for (int cycle = 0; cycle < 20000 && bench.stream.size() < 2000; cycle++)
            bench.tick();
        test.command(DISARM);
        test.expect_status(IDLE, false, entry, true);
        collect(40000);
        test.check_readout(bench.stream, entry);
        test.expect_status(IDLE, false, entry);
    }
    results.end();

    results.begin("C28 bits 1 and 3 in one write in state 0 start the readout");
    {
        int entry = int((test.status() >> 16) & 0x7ff);
        bench.stream.clear();
        test.command(DISARM | READOUT);
        collect(20000);
        test.check_readout(bench.stream, entry, true);
        test.expect_status(IDLE, false, entry);
    }
    results.end();

    results.begin("C28 bits 1 and 3 in one write in state 3 disarm and start the readout");
    {
        Outcome outcome = full_capture();
        int entry = test.entry_of(outcome.trigger);
        bench.stream.clear();
        test.command(DISARM | READOUT);
        test.expect_status(IDLE, false, entry, true);
        collect(20000);
        test.check_readout(bench.stream, entry, true);
        test.expect_status(IDLE, false, entry);
    }
    results.end();

    results.begin("C27 bits 0 and 3 in one write in state 3 arm and start no readout");
    {
        full_capture();
        bench.stream.clear();
        test.command(ARM | READOUT);
        test.expect_state(ARMED);
        bench.run(1000);
        test.expect_state(ARMED);
        results.check(bench.stream.empty(), "%zu words sent after bits 0 and 3", bench.stream.size());
    }
    results.end();

    results.begin("C28 bits 1 and 3 in one write in state 1 or 2 disarm and start no readout");
    {
        bench.stream.clear();
        test.command(DISARM | READOUT);
        test.expect_state(IDLE);
        bench.run(1000);
        test.expect_state(IDLE);
        results.check(bench.stream.empty(), "%zu words sent after bits 1 and 3 in state 1", bench.stream.size());
        test.configure(0x3210, 1, 2047);
        test.arm(FORCE, 0x3210);
        results.check(test.wait_state(TRIGGERED, 2000), "state 2 not reached");
        test.command(DISARM | READOUT);
        test.expect_state(IDLE);
        bench.run(1000);
        test.expect_state(IDLE);
        results.check(bench.stream.empty(), "%zu words sent after bits 1 and 3 in state 2", bench.stream.size());

        // fill the memory again so that the model knows every entry
        Outcome outcome = full_capture();
        test.verify(DONE, false, 1.0, outcome.trigger);
    }
    results.end();

    // core reset
    results.begin("core reset in mid-readout, access in the first cycle after it");
    {
        int entry = int((test.status() >> 16) & 0x7ff);
        bench.stream.clear();
        bench.ready_chance = 0.6;
        test.command(READOUT);
        for (int cycle = 0; cycle < 20000 && bench.stream.size() < 3001; cycle++)
            bench.tick();
        std::vector<Word> before = bench.stream;
        int resets = bench.valid_in_reset;
        bench.reset(3);
        uint32_t got = test.status();
        results.check(got == 0, "TRACE_STATUS reads %08x in the first cycle after reset", got);
        results.check(test.read(REG_TRACE_GROUPS) == 0x3210 && test.read(REG_TRACE_EVENTS) == 1 &&
                      test.read(REG_TRACE_POST) == 1024 && test.read(REG_CONTROL) == CONTROL_RESET,
                      "trace registers not at their reset values");
        for (int word = 0; word < 5; word++)
            results.check(test.read(REG_TRACE_MASK + 4 * word) == 0 && test.read(REG_TRACE_VALUE + 4 * word) == 0,
                          "TRACE_MASK or TRACE_VALUE word %d not reset", word);
        bench.run(20000);
        bench.ready_chance = 1.0;
        results.check(bench.valid_in_reset == resets, "trace_valid high during reset");
        results.check(bench.stream.size() == before.size(), "%zu words before the reset, %zu in all",
                      before.size(), bench.stream.size());

        // the words before the reset
        results.check(!before.empty() && before[0].type() == 10 && before[0].payload() == uint64_t(entry),
                      "start word before the reset");
        for (size_t k = 1; k < before.size(); k++) {
            int sample = int(k - 1) / 4, quarter = int(k - 1) % 4;
            const Entry &known = test.memory[sample];
            uint64_t want = known.stamp < 0 ? before[k].payload()
                                            : bench.probes.sample(known.stamp, known.groups).quarter[quarter];
            if (!results.check(before[k].type() == 3 && before[k].index() == k - 1 && before[k].payload() == want,
                               "word %zu before the reset differs", k))
                break;
        }
    }
    results.end();

    results.begin("the memory is kept through a core reset, lanes of the reset groups");
    test.lane_groups = 0x3210;
    test.verify(IDLE, false, 1.0);
    results.end();

    results.begin("core reset in mid-capture, then a full capture");
    {
        test.enable(true);
        test.set_compare(all, never);
        test.configure(0x3210, 1, 2047);
        test.arm(0, 0x3210);
        bench.run(500);
        bench.reset(2);
        test.expect_status(IDLE, false, 0);
        results.check(test.read(REG_CONTROL) == CONTROL_RESET, "TRACE_ENABLE not cleared by the reset");
        bench.run(500);
        test.expect_status(IDLE, false, 0);
        test.enable(true);
        test.set_compare(all, never);
        test.configure(0x2301, 1, 2047);
        Plan plan;
        plan.groups = 0x2301;
        plan.compare = no_match;
        plan.post = Test::fixed(2047);
        Outcome outcome = test.capture(plan, ARM | FORCE, 5000);
        test.verify(DONE, false, 0.7, outcome.trigger);
    }
    results.end();

    return results.finish();
}
