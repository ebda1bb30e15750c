// Face packer test

#include <deque>
#include <memory>

#include "Vface_packer_harness.h"
#include "unit_common.hpp"

namespace {

const uint32_t face_base[2] = {0x300000, 0x400000};
const int layout_top = 44;

struct OutWord {
    int face, brow, bcol, index;
    uint32_t data;
};

struct Command {
    uint32_t addr;
    int count, stride;
    int beats_left;
};

// model the display scan
struct Display {
    bool enabled = false;
    int line_cycles = 8;
    int lines = 1125;
    int line = 0;
    int shown = 0;
    int taken = 0;
    int switch_line = -1;  // taken changes to the other buffer here
    int counter = 0;
};

class Bench {
public:
    Bench() : top(new Vface_packer_harness), params(unit::params_for(128)), memory(0x500000, 0), writes(0x500000, 0)
    {
        top->rst = 1;
        top->job_start = 0;
        top->job_abort = 0;
        top->job_face_buf = 0;
        top->face_finished = 0;
        top->out_valid = 0;
        top->disp_valid = 0;
        top->mem_cmd_ready = 0;
        top->mem_wr_ready = 0;
        top->mem_wr_done = 0;
        top->mem_abort = 0;
        for (int cycle = 0; cycle < 4; cycle++)
            tick();
        top->rst = 0;
        tick();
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

    // deal face words to the lanes
    void load_job(const std::vector<uint32_t> &faces)
    {
        davit::Job job(params);
        job.block_order = 1;
        int fp = params.FP();
        for (int lane = 0; lane < 4; lane++) {
            lanes[lane].clear();
            position[lane] = 0;
            valid[lane] = false;
        }
        for (const davit::Block &block : davit::block_sequence(job)) {
            for (int index = 0; index < 128; index++) {
                int line = block.brow * 16 + index / 8;
                size_t address = (size_t(block.face) * fp + line) * (fp / 2) + block.bcol * 8 + index % 8;
                lanes[block.lane].push_back(OutWord{block.face, block.brow, block.bcol, index, faces[address]});
            }
        }
        expected = faces;
    }

    void start(int buffer, bool finished)
    {
        target = buffer;
        top->job_face_buf = buffer;
        top->face_finished = finished;
        std::fill(writes.begin(), writes.end(), 0);
        commands.clear();
        done_queue.clear();
        stalls = 0;
        late_commands = 0;
        snapshot_seen = false;
        first_row_words = 0;
        first_row_cycle = 0;
        first_command_cycle = 0;
        start_cycle = cycles;
        top->job_start = 1;
        tick();
        top->job_start = 0;
        running = true;
    }

    // advance one clock
    void step(unit::Results &results)
    {
        std::uniform_int_distribution<int> percent(0, 99);

        // offer lane words
        uint32_t valid_bits = 0;
        for (int lane = 0; lane < 4; lane++) {
            if (!valid[lane] && position[lane] < lanes[lane].size() && percent(random) < lane_percent[lane])
                valid[lane] = true;
            if (valid[lane]) {
                const OutWord &word = lanes[lane][position[lane]];
                valid_bits |= 1u << lane;
                top->out_face = (top->out_face & ~(7u << (3 * lane))) | (uint32_t(word.face) << (3 * lane));
                top->out_brow = (top->out_brow & ~(31u << (5 * lane))) | (uint32_t(word.brow) << (5 * lane));
                top->out_bcol = (top->out_bcol & ~(31u << (5 * lane))) | (uint32_t(word.bcol) << (5 * lane));
                top->out_index = (top->out_index & ~(127u << (7 * lane))) | (uint32_t(word.index) << (7 * lane));
                unit::set_field(top->out_data, 32 * lane, 32, word.data);
            }
        }
        top->out_valid = valid_bits;

        // drive the memory port
        top->mem_cmd_ready = percent(random) < cmd_ready_percent;
        top->mem_wr_ready = percent(random) < wr_ready_percent;
        top->mem_wr_done = 0;
        if (!done_queue.empty() && done_queue.front() <= cycles) {
            top->mem_wr_done = 1;
            done_queue.pop_front();
        }

        // publish a snapshot per line
        top->disp_valid = 0;
        if (display.enabled) {
            if (++display.counter >= display.line_cycles) {
                display.counter = 0;
                if (++display.line >= display.lines) {
                    display.line = 0;
                    display.shown = display.taken;
                }
                if (display.line == display.switch_line)
                    display.taken = 1 - target;
                top->disp_valid = 1;
                top->disp_line = display.line;
                top->disp_shown = display.shown;
                top->disp_taken = display.taken;
                snapshot_seen = true;
                snap_line = display.line;
                snap_shown = display.shown;
                snap_taken = display.taken;
            }
        }

        top->clk = 0;
        top->eval();

        // count lane transfers
        for (int lane = 0; lane < 4; lane++) {
            if (!valid[lane])
                continue;
            if ((top->out_ready >> lane) & 1) {
                const OutWord &word = lanes[lane][position[lane]];
                if (word.face == 0 && word.brow == 0 && ++first_row_words == 8 * params.FP() && !first_row_cycle)
                    first_row_cycle = cycles;
                position[lane]++;
                valid[lane] = false;
            } else if (running) {
                stalls++;
            }
        }

        // check each command
        if (top->mem_cmd_valid && top->mem_cmd_ready) {
            Command command{top->mem_cmd_addr, top->mem_cmd_count, top->mem_cmd_stride, 4 * top->mem_cmd_count};
            results.check(top->mem_cmd_write, "command at %06x is not a write", command.addr);
            results.check(command.count >= 1 && command.count <= 64 && command.stride % 8 == 0 && command.addr % 8 == 0,
                          "illegal command addr %06x count %d stride %d", command.addr, command.count, command.stride);
            uint32_t end = command.addr + uint32_t(command.count - 1) * command.stride + 7;
            results.check((end >> 9) == (command.addr >> 9), "command at %06x count %d crosses a page", command.addr,
                          command.count);
            if (aborted)
                late_commands++;
            if (!first_command_cycle)
                first_command_cycle = cycles;
            check_gate(results, command.addr);
            commands.push_back(command);
        }

        // store write beats
        if (top->mem_wr_valid && top->mem_wr_ready) {
            auto open = commands.begin();
            while (open != commands.end() && open->beats_left == 0)
                ++open;
            if (open == commands.end()) {
                results.error("write beat without a command");
            } else {
                int beat = 4 * open->count - open->beats_left;
                uint32_t word = open->addr + uint32_t(beat / 4) * open->stride + 2 * (beat % 4);
                uint64_t data = top->mem_wr_data;
                for (int half = 0; half < 2; half++) {
                    memory[word + half] = uint32_t(data >> (32 * half));
                    writes[word + half]++;
                }
                if (--open->beats_left == 0) {
                    std::uniform_int_distribution<int> latency(2, 40);
                    uint64_t due = cycles + latency(random);
                    if (!done_queue.empty() && done_queue.back() >= due)
                        due = done_queue.back() + 1;
                    done_queue.push_back(due);
                }
            }
        }
        while (!commands.empty() && commands.front().beats_left == 0)
            commands.pop_front();

        top->clk = 1;
        top->eval();
        cycles++;
    }

    // check the gating rule
    void check_gate(unit::Results &results, uint32_t addr)
    {
        if (!top->face_finished || !snapshot_seen)
            return;
        int fp = params.FP();
        uint32_t offset = addr - face_base[target];
        int line = int(offset / (fp / 2));
        int face = line / fp, brow = (line % fp) / 16;
        int last_line = layout_top + (face >= 3 ? fp : 0) + brow * 16 + 15;
        bool allowed = (snap_shown != target && snap_taken != target) ||
                       (snap_shown == target && snap_taken != target && snap_line > last_line);
        if (!allowed)
            gate_violations++;
        results.check(allowed, "face %d block row %d written with snapshot line %d shown %d taken %d", face, brow,
                      snap_line, snap_shown, snap_taken);
    }

    bool run_to_done(unit::Results &results, uint64_t limit)
    {
        uint64_t end = cycles + limit;
        while (cycles < end) {
            step(results);
            if (top->pack_done) {
                results.check(done_queue.empty() && commands.empty(), "pack_done before every wr_done");
                running = false;
                return true;
            }
        }
        running = false;
        results.error("no pack_done after %llu cycles", (unsigned long long)limit);
        return false;
    }

    void check_memory(unit::Results &results)
    {
        int bad = 0, lost = 0, twice = 0, stray = 0;
        size_t words = expected.size();
        for (uint32_t address = 0x300000; address < 0x500000; address++) {
            uint32_t base = face_base[target];
            bool inside = address >= base && address < base + words;
            if (!inside) {
                if (writes[address])
                    stray++;
                continue;
            }
            uint32_t offset = address - base;
            if (writes[address] == 0)
                lost++;
            else if (writes[address] > 1)
                twice++;
            else if (memory[address] != expected[offset] && bad++ < 4)
                results.error("word %06x is %08x, model %08x", address, memory[address], expected[offset]);
        }
        results.check(bad == 0 && lost == 0 && twice == 0 && stray == 0,
                      "%d wrong, %d never written, %d written twice, %d outside the buffer", bad, lost, twice, stray);
    }

    std::unique_ptr<Vface_packer_harness> top;
    davit::Params params;
    std::vector<OutWord> lanes[4];
    size_t position[4] = {0, 0, 0, 0};
    bool valid[4] = {false, false, false, false};
    int lane_percent[4] = {100, 100, 100, 100};
    int cmd_ready_percent = 100;
    int wr_ready_percent = 100;
    std::vector<uint32_t> expected;
    std::vector<uint32_t> memory;
    std::vector<uint8_t> writes;
    std::deque<Command> commands;
    std::deque<uint64_t> done_queue;
    Display display;
    bool snapshot_seen = false;
    int snap_line = 0, snap_shown = 0, snap_taken = 0;
    int target = 0;
    bool running = false;
    bool aborted = false;
    uint64_t stalls = 0;
    int late_commands = 0;
    int gate_violations = 0;
    int first_row_words = 0;
    uint64_t first_row_cycle = 0, first_command_cycle = 0, start_cycle = 0;
    uint64_t cycles = 0;
    std::mt19937 random{99};
};

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("face_packer");
    const char *source_path = "tests/cases/short_grid.hex";
    for (int index = 1; index + 1 < argc; index++)
        if (std::string(argv[index]) == "--source")
            source_path = argv[index + 1];

    Bench bench;
    davit::Source source = unit::load_source(bench.params, source_path);
    davit::Job job(bench.params);
    davit::RunOptions options;
    options.reference = false;
    std::vector<uint32_t> faces = davit::run_job(job, source, options).faces;
    std::vector<uint32_t> other = faces;
    for (uint32_t &word : other)
        word = ~word;

    // run a plain job
    results.begin("job into F0, every lane fast, port always ready");
    bench.load_job(faces);
    bench.start(0, false);
    bench.run_to_done(results, 200000);
    bench.check_memory(results);
    results.check(bench.top->scan_wait == 0, "SCAN_WAIT %u with no buffer finished", bench.top->scan_wait);
    results.end(("cycles " + std::to_string(bench.cycles)).c_str());

    results.begin("job into F1 with lane gaps and a slow port");
    bench.load_job(other);
    for (int lane = 0; lane < 4; lane++)
        bench.lane_percent[lane] = 30 + 20 * lane;
    bench.cmd_ready_percent = 20;
    bench.wr_ready_percent = 60;
    bench.start(1, false);
    bench.run_to_done(results, 400000);
    bench.check_memory(results);
    results.end();

    // slow one lane
    for (int slow = 0; slow < 4; slow += 3) {
        results.begin("lane " + std::to_string(slow) + " slowed to 3%, stall counter");
        bench.load_job(faces);
        for (int lane = 0; lane < 4; lane++)
            bench.lane_percent[lane] = lane == slow ? 3 : 100;
        bench.cmd_ready_percent = 100;
        bench.wr_ready_percent = 100;
        bench.start(0, false);
        bool finished = bench.run_to_done(results, 2000000);
        bench.check_memory(results);
        results.check(!finished || bench.top->stall_count == bench.stalls,
                      "stall counter %u, testbench counted %llu", bench.top->stall_count,
                      (unsigned long long)bench.stalls);
        results.check(bench.stalls > 0, "no lane ever stalled");
        results.end(("stalls " + std::to_string(bench.stalls)).c_str());
    }
    for (int lane = 0; lane < 4; lane++)
        bench.lane_percent[lane] = 100;

    // gate behind the scan
    results.begin("write gating behind the output scan");
    bench.load_job(faces);
    bench.display.enabled = true;
    bench.display.line = 0;
    bench.display.shown = 1;
    bench.display.taken = 1;
    bench.display.switch_line = 30;
    bench.gate_violations = 0;
    bench.start(1, true);
    bench.run_to_done(results, 400000);
    bench.check_memory(results);
    {
        uint64_t waited = bench.first_command_cycle - bench.first_row_cycle;
        results.check(bench.top->scan_wait + 4 >= waited && bench.top->scan_wait <= bench.cycles - bench.start_cycle,
                      "SCAN_WAIT %u, first block row waited %llu cycles", bench.top->scan_wait,
                      (unsigned long long)waited);
        results.end(("SCAN_WAIT " + std::to_string(bench.top->scan_wait) + ", first row waited " +
                     std::to_string(waited))
                        .c_str());
    }

    results.begin("write gating, job starts late in the frame");
    bench.load_job(other);
    bench.display.line = 70;
    bench.display.shown = 0;
    bench.display.taken = 1;
    bench.display.counter = 0;
    bench.display.switch_line = -1;
    bench.start(0, true);
    bench.run_to_done(results, 400000);
    bench.check_memory(results);
    results.end();

    results.begin("write gating, output neither shows nor has taken the buffer");
    bench.load_job(faces);
    bench.display.line = 500;
    bench.display.shown = 0;
    bench.display.taken = 0;
    bench.start(1, true);
    uint64_t before = bench.cycles;
    bench.run_to_done(results, 400000);
    bench.check_memory(results);
    results.end(("cycles " + std::to_string(bench.cycles - before)).c_str());
    bench.display.enabled = false;

    // abort the job mid-way
    results.begin("job abort in mid-job, then a full job");
    bench.load_job(faces);
    bench.cmd_ready_percent = 50;
    bench.wr_ready_percent = 50;
    bench.start(0, false);
    while (bench.commands.size() < 2 && bench.cycles < 100000)
        bench.step(results);
    for (int cycle = 0; cycle < 300; cycle++)
        bench.step(results);
    bench.top->job_abort = 1;
    bench.step(results);
    bench.top->job_abort = 0;
    bench.aborted = true;
    for (int cycle = 0; cycle < 3000 && !bench.top->pack_idle; cycle++)
        bench.step(results);
    bench.aborted = false;
    results.check(bench.top->pack_idle, "packer not idle 3000 cycles after the abort");
    results.check(bench.late_commands == 0, "%d commands issued after the abort", bench.late_commands);
    results.check(bench.commands.empty(), "an accepted command did not get all its beats");
    for (int cycle = 0; cycle < 100; cycle++)
        bench.step(results);
    bench.load_job(other);
    bench.start(1, false);
    bench.run_to_done(results, 400000);
    bench.check_memory(results);
    results.end();

    // abort at the port
    results.begin("memory port abort in mid-job, then a full job");
    bench.load_job(faces);
    bench.start(0, false);
    while (bench.commands.size() < 2 && bench.cycles < 100000)
        bench.step(results);
    bench.commands.clear();
    bench.done_queue.clear();
    bench.top->mem_abort = 1;
    bench.step(results);
    bench.top->mem_abort = 0;
    bench.aborted = true;
    for (int cycle = 0; cycle < 20; cycle++)
        bench.step(results);
    results.check(bench.top->pack_idle, "packer not idle after the port abort");
    results.check(bench.late_commands == 0, "%d commands issued after the port abort", bench.late_commands);
    bench.aborted = false;
    for (int cycle = 0; cycle < 3000; cycle++)
        bench.step(results);
    bench.load_job(other);
    bench.start(1, false);
    bench.run_to_done(results, 400000);
    bench.check_memory(results);
    results.end();

    return results.finish();
}
