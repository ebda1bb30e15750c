// Register file test

#include <algorithm>
#include <map>
#include <memory>

#include "Vregfile_harness.h"
#include "unit_common.hpp"

namespace {

enum class Kind { ro, rw, wo };

struct Register {
    uint32_t address;
    const char *name;
    Kind kind;
    uint32_t reset;
    uint32_t mask;         // implemented bits
    bool check_reset;
    bool sign_extend;      // 18-bit coefficient read back sign-extended
};

// list core registers
std::vector<Register> register_map()
{
    std::vector<Register> map = {
        {0x0000, "ID", Kind::ro, 0x44415631, 0xffffffff, true, false},
        {0x0004, "VERSION", Kind::ro, 0x00010000, 0xffffffff, true, false},
        {0x0008, "CONTROL", Kind::rw, 0x00000005, 0x1f, true, false},
        {0x0010, "STATUS", Kind::ro, 0, 0x7ff, false, false},
        {0x0014, "JOB_COUNT", Kind::ro, 0, 0xffffffff, true, false},
        {0x0018, "JOB_ABORTS", Kind::ro, 0, 0xffffffff, true, false},
        {0x001C, "TRIGGER_DROPS", Kind::ro, 0, 0xffffffff, true, false},
        {0x0020, "FRAMES_CAPTURED", Kind::ro, 0, 0xffffffff, true, false},
        {0x0024, "FRAMES_INCOMPLETE", Kind::ro, 0, 0xffffffff, true, false},
        {0x0028, "JOB_CYCLES", Kind::ro, 0, 0xffffffff, true, false},
        {0x002C, "CQ", Kind::rw, 83443, 0x3ffff, true, false},
        {0x0030, "LANE_MISSES0", Kind::ro, 0, 0xffffffff, true, false},
        {0x0034, "LANE_MISSES1", Kind::ro, 0, 0xffffffff, true, false},
        {0x0038, "LANE_MISSES2", Kind::ro, 0, 0xffffffff, true, false},
        {0x003C, "LANE_MISSES3", Kind::ro, 0, 0xffffffff, true, false},
        {0x0040, "L2_HITS", Kind::ro, 0, 0xffffffff, true, false},
        {0x0044, "TILE_READS", Kind::ro, 0, 0xffffffff, true, false},
        {0x0048, "L2_MERGES", Kind::ro, 0, 0xffffffff, true, false},
        {0x004C, "PACKER_STALLS", Kind::ro, 0, 0xffffffff, true, false},
        {0x0050, "SCRATCH", Kind::rw, 0, 0xffffffff, true, false},
        {0x0054, "SCAN_WAIT", Kind::ro, 0, 0xffffffff, true, false},
        {0x0058, "VOUT_UNDERFLOWS", Kind::ro, 0, 0xffffffff, true, false},
        {0x005C, "VIN_OVERFLOWS", Kind::ro, 0, 0xffffffff, true, false},
        {0x0200, "READOUT_CONTROL", Kind::wo, 0, 0x7, true, false},
        {0x0204, "READOUT_STATUS", Kind::ro, 0, 0xf137, true, false},
        {0x0208, "READOUT_WORDS", Kind::ro, 0, 0xffffffff, true, false},
        {0x020C, "READOUT_ABORTS", Kind::ro, 0, 0xffffffff, true, false},
        {0x0210, "READOUT_TAG", Kind::ro, 0, 0xffffffff, true, false},
    };
    static std::vector<std::string> face_names;
    face_names.clear();
    for (int index = 0; index < 54; index++)
        face_names.push_back("FACE_M" + std::to_string(index));
    for (int index = 0; index < 54; index++) {
        int face = index / 9, element = index % 9;
        uint32_t reset = uint32_t(davit::default_matrix(face)[element]);
        map.push_back({uint32_t(0x0100 + 4 * index), face_names[index].c_str(), Kind::rw, reset, 0x3ffff, true, true});
    }
    return map;
}

// list trace registers
std::vector<Register> trace_map()
{
    std::vector<Register> map = {
        {0x0300, "TRACE_CONTROL", Kind::wo, 0, 0xf, true, false},
        {0x0304, "TRACE_STATUS", Kind::ro, 0, 0x07ff0007, true, false},
        {0x0308, "TRACE_GROUPS", Kind::rw, 0x3210, 0xffff, true, false},
        {0x030C, "TRACE_EVENTS", Kind::rw, 1, 0xffff, true, false},
        {0x0310, "TRACE_POST", Kind::rw, 1024, 0x7ff, true, false},
    };
    static const char *mask_names[5] = {"TRACE_MASK0", "TRACE_MASK1", "TRACE_MASK2", "TRACE_MASK3", "TRACE_MASK4"};
    static const char *value_names[5] = {"TRACE_VALUE0", "TRACE_VALUE1", "TRACE_VALUE2", "TRACE_VALUE3",
                                         "TRACE_VALUE4"};
    for (int word = 0; word < 5; word++) {
        uint32_t mask = word == 4 ? 0xffff : 0xffffffff;
        map.push_back({uint32_t(0x0320 + 4 * word), mask_names[word], Kind::rw, 0, mask, true, false});
        map.push_back({uint32_t(0x0340 + 4 * word), value_names[word], Kind::rw, 0, mask, true, false});
    }
    return map;
}

uint32_t readback(const Register &reg, uint32_t value)
{
    value &= reg.mask;
    if (reg.sign_extend)
        value = uint32_t(unit::sign_extend(value, 18));
    return value;
}

struct Reply {
    bool ok;
    uint32_t data;
    bool error;
};

class Bench {
public:
    Bench() : top(new Vregfile_harness)
    {
        top->reg_valid = 0;
        top->reg_write = 0;
        top->reg_addr = 0;
        top->reg_wdata = 0;
        top->status = 0;
        top->job_count = top->job_aborts = top->trigger_drops = 0;
        top->frames_captured = top->frames_incomplete = top->job_cycles = 0;
        top->vout_underflows = top->vin_overflows = 0;
        top->job_end = 0;
        for (int word = 0; word < 4; word++)
            top->lane_misses[word] = 0;
        top->l2_hits = top->tile_reads = top->l2_merges = top->packer_stalls = top->scan_wait = 0;
        top->readout_status = 0;
        top->readout_words = top->readout_aborts = top->readout_tag = 0;
        reset();
    }

    ~Bench() { top->final(); }

    void tick()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycles++;
    }

    void reset()
    {
        top->rst = 1;
        for (int cycle = 0; cycle < 6; cycle++)
            tick();
        top->rst = 0;
    }

    // One access on the bus. A transfer and a response count only on an
    // edge where ctrl_en is high, because the bus runs on the control clock.
    Reply access(bool write, uint32_t address, uint32_t data, int idle_before = 0)
    {
        for (int cycle = 0; cycle < idle_before; cycle++)
            tick();
        top->reg_valid = 1;
        top->reg_write = write;
        top->reg_addr = address;
        top->reg_wdata = data;
        bool taken = false;
        for (int cycle = 0; cycle < 200 && !taken; cycle++) {
            top->clk = 0;
            top->eval();
            taken = top->ctrl_en && top->reg_ready;
            stray += top->ctrl_en && top->reg_rvalid;
            tick();
        }
        top->reg_valid = 0;
        if (!taken)
            return Reply{false, 0, false};
        for (int cycle = 0; cycle < 200; cycle++) {
            top->clk = 0;
            top->eval();
            if (top->ctrl_en && top->reg_rvalid) {
                Reply reply{true, top->reg_rdata, bool(top->reg_error)};
                tick();
                return reply;
            }
            tick();
        }
        return Reply{false, 0, false};
    }

    std::unique_ptr<Vregfile_harness> top;
    uint64_t cycles = 0;
    int stray = 0;
};

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("regfile");
    Bench bench;
    std::vector<Register> map = register_map();
    std::mt19937 random(5150);

    auto read = [&](uint32_t address, const char *what) {
        Reply reply = bench.access(false, address, 0);
        results.check(reply.ok, "no response to a read of %04x (%s)", address, what);
        return reply;
    };
    auto write = [&](uint32_t address, uint32_t data, const char *what) {
        Reply reply = bench.access(true, address, data);
        results.check(reply.ok, "no response to a write of %04x (%s)", address, what);
        results.check(!reply.ok || reply.data == 0, "write response to %04x carries data %08x", address, reply.data);
        return reply;
    };
    auto check_resets = [&](const char *where) {
        for (const Register &reg : map) {
            if (!reg.check_reset || reg.kind == Kind::wo)
                continue;
            Reply reply = read(reg.address, reg.name);
            uint32_t want = readback(reg, reg.reset);
            results.check(reply.ok && !reply.error && reply.data == want, "%s %s reads %08x%s, reset value %08x",
                          where, reg.name, reply.data, reply.error ? " with reg_error" : "", want);
        }
    };

    // access right after reset
    results.begin("read in the first cycle after reset ends");
    bench.top->rst = 1;
    bench.tick();
    bench.tick();
    bench.top->rst = 0;
    {
        Reply reply = bench.access(false, 0x0000, 0);
        results.check(reply.ok && !reply.error && reply.data == 0x44415631, "ID read %08x error %d ok %d", reply.data,
                      reply.error, reply.ok);
    }
    results.end();

    results.begin("write in the first cycle after reset ends");
    bench.reset();
    write(0x0050, 0x1234abcd, "SCRATCH");
    {
        Reply reply = read(0x0050, "SCRATCH");
        results.check(reply.data == 0x1234abcd, "SCRATCH reads %08x after a write in the first cycle", reply.data);
    }
    results.end();

    results.begin("reset values");
    bench.reset();
    check_resets("after reset");
    results.end();

    results.begin("RW registers keep written values, reserved bits read zero");
    std::map<uint32_t, uint32_t> shadow;
    for (const Register &reg : map)
        if (reg.kind == Kind::rw)
            shadow[reg.address] = readback(reg, reg.reset);
    for (int round = 0; round < 3; round++) {
        for (const Register &reg : map) {
            if (reg.kind != Kind::rw)
                continue;
            uint32_t value = round == 0 ? 0xffffffff : round == 1 ? 0 : uint32_t(random());
            Reply reply = write(reg.address, value, reg.name);
            results.check(!reply.error, "write of %s gives reg_error", reg.name);
            shadow[reg.address] = readback(reg, value);
        }
        for (const Register &reg : map) {
            if (reg.kind != Kind::rw)
                continue;
            Reply reply = read(reg.address, reg.name);
            results.check(reply.data == shadow[reg.address] && !reply.error, "%s reads %08x, wrote %08x", reg.name,
                          reply.data, shadow[reg.address]);
        }
    }
    results.end();

    results.begin("FACE_M sign extension of 18-bit coefficients");
    {
        const uint32_t values[] = {0x1ffff, 0x20000, 0x3ffff, 0x12345, 0xfffe0000, 0x7ffe0001};
        for (uint32_t value : values) {
            write(0x0100 + 4 * 17, value, "FACE_M17");
            Reply reply = read(0x0100 + 4 * 17, "FACE_M17");
            uint32_t want = uint32_t(unit::sign_extend(value & 0x3ffff, 18));
            results.check(reply.data == want, "FACE_M17 written %08x reads %08x, expected %08x", value, reply.data,
                          want);
        }
    }
    results.end();

    results.begin("RO registers ignore writes");
    bench.reset();
    for (const Register &reg : map) {
        if (reg.kind != Kind::ro)
            continue;
        Reply before = read(reg.address, reg.name);
        Reply reply = write(reg.address, ~before.data, reg.name);
        results.check(!reply.error, "write of RO %s gives reg_error", reg.name);
        Reply after = read(reg.address, reg.name);
        results.check(after.data == before.data, "RO %s changed from %08x to %08x on a write", reg.name, before.data,
                      after.data);
    }
    results.end();

    results.begin("WO registers read as zero");
    for (const Register &reg : map) {
        if (reg.kind != Kind::wo)
            continue;
        Reply reply = read(reg.address, reg.name);
        results.check(!reply.error && reply.data == 0, "WO %s reads %08x error %d", reg.name, reply.data, reply.error);
    }
    results.end();

    results.begin("unmapped, host-side and unaligned addresses");
    {
        std::vector<uint32_t> addresses = {0x000C, 0x0060, 0x00FC, 0x01D8, 0x01FC, 0x0214, 0x027C, 0x0280,
                                           0x0288, 0x02A0, 0x02A8, 0x02FC, 0x0314, 0x031C, 0x0334, 0x033C,
                                           0x0354, 0x0400, 0x1000, 0x8000, 0xFFFC, 0x0001, 0x0052, 0x0103};
        for (uint32_t address : addresses) {
            Reply reply = read(address, "unmapped");
            results.check(reply.error && reply.data == 0, "read of %04x: error %d data %08x", address, reply.error,
                          reply.data);
            reply = write(address, 0xffffffff, "unmapped");
            results.check(reply.error, "write of %04x gives no reg_error", address);
        }
    }
    results.end();

    results.begin("writes to unmapped addresses change no register");
    bench.reset();
    for (uint32_t address : {0x0001u, 0x0009u, 0x002Eu, 0x0051u, 0x0102u, 0x0060u, 0x1008u, 0x8050u, 0xC02Cu})
        write(address, 0xa5a5a5a5, "unmapped");
    check_resets("after unmapped writes");
    results.end();

    results.begin("reset in mid-traffic, then an access in the first cycle");
    write(0x0050, 0xdeadbeef, "SCRATCH");
    write(0x002C, 12345, "CQ");
    bench.top->reg_valid = 1;
    bench.top->reg_write = 1;
    bench.top->reg_addr = 0x0008;
    bench.top->reg_wdata = 0;
    bench.tick();
    bench.top->rst = 1;
    bench.tick();
    bench.top->reg_valid = 0;
    bench.tick();
    bench.top->rst = 0;
    {
        Reply reply = bench.access(false, 0x0008, 0);
        results.check(reply.ok && reply.data == 5, "CONTROL reads %08x in the first cycle after reset", reply.data);
    }
    check_resets("after a reset in mid-traffic");
    results.end();

    results.begin("one response per request, in order, with random gaps");
    {
        std::uniform_int_distribution<int> gap(0, 3), value(0, 1 << 30);
        bench.stray = 0;
        for (int index = 0; index < 200; index++) {
            uint32_t data = uint32_t(value(random));
            Reply reply = bench.access(true, 0x0050, data, gap(random));
            results.check(reply.ok && !reply.error, "write %d lost", index);
            reply = bench.access(false, 0x0050, 0, gap(random));
            results.check(reply.ok && reply.data == data, "read %d of SCRATCH gives %08x, wrote %08x", index,
                          reply.data, data);
        }
        results.check(bench.stray == 0, "%d responses arrived with no request waiting", bench.stray);
    }
    results.end();

    // check configuration outputs
    results.begin("configuration outputs follow the registers");
    bench.reset();
    {
        results.check(bench.top->job_enable && !bench.top->capture_freeze && bench.top->block_order &&
                          !bench.top->spacing && !bench.top->trace_enable && bench.top->cq == 83443,
                      "reset outputs enable %d freeze %d order %d spacing %d trace %d cq %u", bench.top->job_enable,
                      bench.top->capture_freeze, bench.top->block_order, bench.top->spacing, bench.top->trace_enable,
                      bench.top->cq);
        for (int bit = 0; bit < 5; bit++) {
            write(0x0008, 1u << bit, "CONTROL");
            uint32_t outputs = bench.top->job_enable | bench.top->capture_freeze << 1 | bench.top->block_order << 2 |
                               bench.top->spacing << 3 | bench.top->trace_enable << 4;
            results.check(outputs == (1u << bit), "CONTROL %02x drives outputs %02x", 1u << bit, outputs);
        }
        write(0x002C, 0x2abcd, "CQ");
        results.check(bench.top->cq == 0x2abcd, "cq output %05x after writing 2abcd", bench.top->cq);
        for (int face = 0; face < 6; face++)
            for (int element = 0; element < 9; element++) {
                int index = 9 * face + element;
                uint32_t got = uint32_t(unit::get_field(bench.top->face_m, 18 * index, 18));
                uint32_t want = uint32_t(davit::default_matrix(face)[element]) & 0x3ffff;
                results.check(got == want, "face_m coefficient %d is %05x after reset, cube %05x", index, got, want);
            }
        for (int index = 0; index < 54; index++)
            write(0x0100 + 4 * index, uint32_t(index * 4099 + 7), "FACE_M");
        for (int index = 0; index < 54; index++) {
            uint32_t got = uint32_t(unit::get_field(bench.top->face_m, 18 * index, 18));
            results.check(got == ((uint32_t(index * 4099 + 7)) & 0x3ffff),
                          "face_m coefficient %d at bits %d is %05x", index, 18 * index, got);
        }
    }
    results.end();

    // copy counters at job end
    results.begin("last-job counters are copied at job end only");
    bench.reset();
    {
        const uint32_t addresses[9] = {0x30, 0x34, 0x38, 0x3C, 0x40, 0x44, 0x48, 0x4C, 0x54};
        auto drive = [&](uint32_t base) {
            for (int lane = 0; lane < 4; lane++)
                bench.top->lane_misses[lane] = base + lane;
            bench.top->l2_hits = base + 4;
            bench.top->tile_reads = base + 5;
            bench.top->l2_merges = base + 6;
            bench.top->packer_stalls = base + 7;
            bench.top->scan_wait = base + 8;
        };
        auto expect = [&](uint32_t base, const char *when) {
            for (int index = 0; index < 9; index++) {
                Reply reply = read(addresses[index], "last-job counter");
                uint32_t want = base == 0 ? 0 : base + uint32_t(index);
                results.check(reply.data == want, "%s counter %04x reads %08x, expected %08x", when,
                              addresses[index], reply.data, want);
            }
        };
        drive(1000);
        expect(0, "before job end");
        bench.top->clk = 0;
        bench.top->eval();
        if (!bench.top->ctrl_en)
            bench.tick();
        bench.top->job_end = 1;
        bench.tick();
        bench.tick();
        bench.top->job_end = 0;
        drive(5000);
        expect(1000, "after job end");
    }
    results.end();

    // read live inputs
    results.begin("status and live counters read through");
    {
        bench.top->status = 0x5a5;
        bench.top->job_count = 11;
        bench.top->job_aborts = 12;
        bench.top->trigger_drops = 13;
        bench.top->frames_captured = 14;
        bench.top->frames_incomplete = 15;
        bench.top->job_cycles = 16;
        bench.top->vout_underflows = 17;
        bench.top->vin_overflows = 18;
        bench.top->readout_status = 0x1234;
        bench.top->readout_words = 19;
        bench.top->readout_aborts = 20;
        bench.top->readout_tag = 21;
        const uint32_t pairs[][2] = {{0x10, 0x5a5}, {0x14, 11}, {0x18, 12}, {0x1C, 13}, {0x20, 14},
                                     {0x24, 15},   {0x28, 16}, {0x58, 17}, {0x5C, 18}, {0x204, 0x1234},
                                     {0x208, 19},  {0x20C, 20}, {0x210, 21}};
        for (const auto &pair : pairs) {
            Reply reply = read(pair[0], "live");
            results.check(reply.data == pair[1] && !reply.error, "%04x reads %08x, input %08x", pair[0], reply.data,
                          pair[1]);
        }
    }
    results.end();

    // pulse readout commands
    results.begin("READOUT_CONTROL bits give one pulse each");
    bench.reset();
    for (int bit = 0; bit < 3; bit++) {
        bench.top->reg_valid = 1;
        bench.top->reg_write = 1;
        bench.top->reg_addr = 0x0200;
        bench.top->reg_wdata = 1u << bit;
        int pulses[3] = {0, 0, 0};
        bool taken = false;
        for (int cycle = 0; cycle < 40; cycle++) {
            bench.top->clk = 0;
            bench.top->eval();
            if (bench.top->ctrl_en) {
                pulses[0] += bench.top->readout_start_face;
                pulses[1] += bench.top->readout_start_source;
                pulses[2] += bench.top->readout_stop;
                if (bench.top->reg_ready && !taken) {
                    taken = true;
                    bench.tick();
                    bench.top->reg_valid = 0;
                    continue;
                }
            }
            bench.tick();
        }
        for (int index = 0; index < 3; index++)
            results.check(pulses[index] == (index == bit ? 1 : 0), "write of bit %d gave %d pulses on output %d", bit,
                          pulses[index], index);
    }
    results.end();

    // check trace registers
    results.begin("trace registers on the core bus");
    bench.reset();
    for (const Register &reg : trace_map()) {
        Reply reply = read(reg.address, reg.name);
        bool readable = reg.kind != Kind::wo;
        uint32_t want = readable ? readback(reg, reg.reset) : 0;
        results.check(reply.ok && !reply.error && reply.data == want, "%s reads %08x%s, expected %08x", reg.name,
                      reply.data, reply.error ? " with reg_error" : "", want);
        if (reg.kind == Kind::rw) {
            write(reg.address, 0xffffffff, reg.name);
            reply = read(reg.address, reg.name);
            results.check(reply.data == reg.mask && !reply.error, "%s reads %08x after writing ones, mask %08x",
                          reg.name, reply.data, reg.mask);
        }
    }
    results.end();

    std::printf("regfile: %zu registers, %d RW, checked\n", map.size(),
                int(std::count_if(map.begin(), map.end(), [](const Register &reg) { return reg.kind == Kind::rw; })));
    return results.finish();
}
