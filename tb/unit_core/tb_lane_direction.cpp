// Direction generator test

#include <algorithm>
#include <memory>

#include "Vlane_direction_harness.h"
#include "unit_common.hpp"

namespace {

// The lane reads the scale 30 enabled cycles after the sequencer output
// (two CORDIC iterations per stage), and uses it one stage later.
constexpr int scale_read_stage = 30;
constexpr int long_stall = 300;

struct BlockId {
    int column, row;
};

struct Slot {
    bool valid = false;
    int i = 0, j = 0;
    int64_t a = 0, b = 0;
    int spacing = 0;
    uint32_t cq = 0;
};

struct Job {
    int spacing = 1;
    uint32_t cq = 0;
    std::vector<BlockId> blocks;
};

// sequencer and pipeline behaviour
struct Traffic {
    int en_percent = 75;
    int bubble_percent = 5;
    int go_percent = 70;
    int go_delay_max = 300;
    int stall_percent = 0;
};

struct Counts {
    uint64_t direction = 0, scale = 0, held = 0, pixels = 0, blocks = 0, stalls = 0;
};

class Bench {
public:
    Bench() : top(new Vlane_direction_harness)
    {
        top->clk = 0;
        top->rst = 1;
        top->eval();
        F = int(top->face_size);
        P = int(top->band);
        FP = F + 2 * P;
        block_count = FP / 16;
        params = davit::Params{4 * F, 2 * F, F, P, 16, 16};
        for (int index = 0; index < FP; index++)
            tangent.push_back(davit::equi_tangent(offset(index), F));
        stages.resize(scale_read_stage + 2);
        reset(4);
    }

    ~Bench() { top->final(); }

    int offset(int index) const { return 2 * (index - P) + 1 - F; }

    int64_t want_scale(uint32_t cq, int i, int j) const
    {
        return davit::equi_scale(cq, offset(davit::block_centre_column(i)), offset(j), F);
    }

    std::vector<BlockId> all_blocks()
    {
        std::vector<BlockId> blocks;
        for (int row = 0; row < block_count; row++)
            for (int column = 0; column < block_count; column++)
                blocks.push_back(BlockId{column, row});
        std::shuffle(blocks.begin(), blocks.end(), random);
        return blocks;
    }

    std::vector<BlockId> some_blocks(int count)
    {
        std::uniform_int_distribution<int> pick(0, block_count - 1);
        std::vector<BlockId> blocks;
        for (int k = 0; k < count; k++)
            blocks.push_back(BlockId{pick(random), pick(random)});
        return blocks;
    }

    int percent() { return std::uniform_int_distribution<int>(0, 99)(random); }
    int draw(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); }

    // hold reset for some cycles and drop every block of the running job
    void reset(int length)
    {
        top->rst = 1;
        for (int cycle = 0; cycle < length; cycle++) {
            top->clk = 0;
            top->eval();
            top->clk = 1;
            top->eval();
            cycles++;
        }
        top->rst = 0;
        clear_pipeline();
        job = Job{};
        next_block = 0;
        active = false;
        stall_left = 0;
    }

    void clear_pipeline()
    {
        for (Slot &slot : stages)
            slot = Slot{};
    }

    // Begin a job. With flush false the job follows a reset directly.
    void start(const Job &next, bool flush = true)
    {
        if (flush)
            cycle(true);
        job = next;
        next_block = 0;
        active = false;
        cursor_wait = draw(0, 3);
        go_wait = 0;
        fresh = true;
    }

    // abort the running job, which leaves no block for the lane
    void abort()
    {
        cycle(true);
        job.blocks.clear();
        next_block = 0;
    }

    bool idle() const
    {
        if (active || next_block < job.blocks.size())
            return false;
        for (const Slot &slot : stages)
            if (slot.valid)
                return false;
        return true;
    }

    // run the job to its end
    bool finish(unit::Results &results, uint64_t limit)
    {
        uint64_t end = cycles + limit;
        while (!idle()) {
            if (cycles >= end) {
                results.error("job stuck: %zu of %zu blocks taken, block active %d, row_allowed %d, take_allowed %d",
                              next_block, job.blocks.size(), active ? 1 : 0, int(top->row_allowed),
                              int(top->take_allowed));
                return false;
            }
            cycle(false);
        }
        return true;
    }

    void cycle(bool flush)
    {
        // pick the enable
        bool en;
        if (stall_left > 0) {
            stall_left--;
            en = false;
        } else {
            en = percent() < traffic.en_percent;
        }

        // drive the sequencer side
        bool settled = cursor_wait == 0 && next_block < job.blocks.size();
        top->flush = flush;
        top->en = en;
        top->spacing = job.spacing;
        top->cq_half = (job.cq >> 1) & 0x1ffff;
        top->cursor_settled = settled;
        if (settled) {
            top->cursor_column = job.blocks[next_block].column;
            top->cursor_row = job.blocks[next_block].row;
        } else {
            top->cursor_column = draw(0, 31);
            top->cursor_row = draw(0, 31);
        }
        top->block_active = active;
        top->emit_x = x;
        top->a = uint32_t(stages[0].a) & 0x3ffff;
        top->b = uint32_t(stages[0].b) & 0x3ffff;
        const Slot &reader = stages[scale_read_stage];
        top->footprint_row_end = reader.valid && reader.i % 16 == 15;
        top->emit = 0;
        top->take_block = 0;
        top->clk = 0;
        top->eval();

        // A bank cannot be complete in the first cycle of a job.
        if (fresh && job.spacing) {
            results->check(!top->take_allowed, "take_allowed high in the first cycle of a job");
            fresh_checks++;
        }
        fresh = false;

        bool bubble = percent() < traffic.bubble_percent;
        bool emit = en && active && top->row_allowed && !bubble;
        bool last = x == 15 && y == 15;
        bool take = en && settled && go_wait == 0 && top->take_allowed && (!active || (emit && last));
        top->emit = emit;
        top->take_block = take;
        top->eval();
        check();

        top->clk = 1;
        top->eval();
        cycles++;
        if (top->evaluator_computing)
            computing_cycles++;

        if (flush) {
            clear_pipeline();
            active = false;
            return;
        }

        // advance the pipeline
        if (en) {
            for (size_t k = stages.size() - 1; k > 0; k--)
                stages[k] = stages[k - 1];
            stages[0] = Slot{};
            stages[0].a = draw(-(1 << 17), (1 << 17) - 1);
            stages[0].b = draw(-(1 << 17), (1 << 17) - 1);
            if (emit) {
                Slot &slot = stages[0];
                slot.valid = true;
                slot.i = current.column * 16 + x;
                slot.j = current.row * 16 + y;
                slot.spacing = job.spacing;
                slot.cq = job.cq;
                counts.pixels++;
            }
        }

        // advance the sequencer
        if (emit) {
            int index = y * 16 + x;
            if (traffic.stall_percent && (index == 0 || index >= 224) && percent() < traffic.stall_percent) {
                stall_left = long_stall;
                counts.stalls++;
            }
            if (last)
                active = false;
            x = (x + 1) & 15;
            if (x == 0)
                y++;
        }
        if (take) {
            active = true;
            current = job.blocks[next_block++];
            x = y = 0;
            counts.blocks++;
            cursor_wait = draw(1, 6);
            go_wait = percent() < traffic.go_percent ? 0 : draw(1, traffic.go_delay_max);
        } else {
            if (cursor_wait > 0)
                cursor_wait--;
            else if (settled && go_wait > 0)
                go_wait--;
        }
    }

    // compare the outputs of every pixel in its reading stage, every cycle
    void check()
    {
        const Slot &direction = stages[1];
        if (direction.valid) {
            int64_t s = unit::sign_extend(top->s, 18), t = unit::sign_extend(top->t, 18);
            int64_t want_s = direction.spacing ? tangent[direction.i] : direction.a;
            int64_t want_t = direction.spacing ? tangent[direction.j] : direction.b;
            if (s != want_s || t != want_t)
                results->error("pixel (%d,%d) spacing %d: s %lld t %lld, model s %lld t %lld", direction.i,
                               direction.j, direction.spacing, (long long)s, (long long)t, (long long)want_s,
                               (long long)want_t);
            counts.direction++;
            if (!top->en)
                counts.held++;
        }
        const Slot &footprint = stages[scale_read_stage + 1];
        if (footprint.valid && footprint.spacing) {
            int64_t want = want_scale(footprint.cq, footprint.i, footprint.j);
            if (int64_t(top->scale) != want)
                results->error("pixel (%d,%d) CQ %u: scale %u, model %lld", footprint.i, footprint.j, footprint.cq,
                               unsigned(top->scale), (long long)want);
            counts.scale++;
            if (!top->en)
                counts.held++;
        }
    }

    std::unique_ptr<Vlane_direction_harness> top;
    int F = 0, P = 0, FP = 0, block_count = 0;
    davit::Params params;
    std::vector<int64_t> tangent;
    std::vector<Slot> stages;
    unit::Results *results = nullptr;
    Traffic traffic;
    Counts counts;
    uint64_t cycles = 0, computing_cycles = 0, fresh_checks = 0;
    std::mt19937 random{4242};

    Job job;
    size_t next_block = 0;
    int cursor_wait = 0, go_wait = 0, stall_left = 0;
    bool active = false, fresh = false;
    BlockId current{0, 0};
    int x = 0, y = 0;
};

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("lane_direction");
    Bench bench;
    bench.results = &results;
    uint32_t cq_default = davit::default_cq(bench.params);
    uint32_t cq_largest = (1u << 18) - 1;
    std::printf("lane_direction: F=%d P=%d, %d x %d blocks, default CQ %u\n", bench.F, bench.P, bench.block_count,
                bench.block_count, cq_default);

    // report the checks of one test
    Counts before;
    auto begin = [&](const std::string &name) {
        results.begin(name);
        before = bench.counts;
    };
    auto end = [&]() {
        char detail[200];
        std::snprintf(detail, sizeof detail,
                      "%llu blocks, %llu long stalls, %llu s/t checks, %llu scale checks, %llu while stalled",
                      (unsigned long long)(bench.counts.blocks - before.blocks),
                      (unsigned long long)(bench.counts.stalls - before.stalls),
                      (unsigned long long)(bench.counts.direction - before.direction),
                      (unsigned long long)(bench.counts.scale - before.scale),
                      (unsigned long long)(bench.counts.held - before.held));
        results.end(detail);
    };
    uint64_t limit_per_block = 4 * 256 + 2 * long_stall + 400;

    // Run every block of the face, so every column and row, band edge
    // included, at both CQ values. The short face repeats in new orders.
    int repeats = bench.block_count < 10 ? 12 : 1;
    for (uint32_t cq : {cq_default, cq_largest}) {
        begin("every block of the face, CQ " + std::to_string(cq) + ", random stalls and take delays");
        bench.traffic = Traffic{};
        for (int pass = 0; pass < repeats; pass++) {
            Job job{1, cq, bench.all_blocks()};
            bench.start(job);
            bench.finish(results, job.blocks.size() * limit_per_block);
        }
        end();
    }
    {
        uint32_t cq = uint32_t(bench.draw(1, (1 << 18) - 2));
        begin("every block of the face, CQ " + std::to_string(cq) + ", enable mostly low, frequent bubbles");
        bench.traffic = Traffic{35, 20, 50, 600, 0};
        Job job{1, cq, bench.all_blocks()};
        bench.start(job);
        bench.finish(results, job.blocks.size() * 4 * limit_per_block);
        end();
    }

    // long stalls where a block hands over (E1)
    {
        begin("300-cycle stalls at the first pixel and among the last 32 pixels of a block");
        bench.traffic = Traffic{};
        bench.traffic.stall_percent = bench.block_count < 10 ? 6 : 2;
        bench.traffic.en_percent = 90;
        int count = bench.block_count < 10 ? 100 : 120;
        Job job{1, cq_default, bench.some_blocks(count)};
        bench.start(job);
        bench.finish(results, job.blocks.size() * (limit_per_block + 40 * long_stall));
        end();
    }

    {
        begin("blocks back to back, enable always high, no take delay");
        bench.traffic = Traffic{100, 0, 100, 1, 0};
        Job job{1, cq_largest, bench.some_blocks(80)};
        bench.start(job);
        bench.finish(results, job.blocks.size() * limit_per_block);
        end();
    }

    // first block of a job waits for its values (E2)
    {
        begin("first block of each job waits for its own values");
        bench.traffic = Traffic{100, 0, 100, 1, 0};
        uint64_t waits = 0;
        int jobs = 20;
        for (int n = 0; n < jobs; n++) {
            Job job{1, uint32_t(bench.draw(0, (1 << 18) - 1)), bench.some_blocks(3)};
            bench.start(job);
            uint64_t started = bench.cycles, taken = bench.counts.blocks;
            while (bench.counts.blocks == taken && bench.cycles < started + 2000)
                bench.cycle(false);
            waits += bench.cycles - started;
            bench.finish(results, 3 * limit_per_block);
        }
        std::printf("  first block taken %.1f cycles after the start on average\n", double(waits) / jobs);
        end();
    }

    {
        begin("spacing alternates job by job");
        bench.traffic = Traffic{};
        for (int n = 0; n < 10; n++) {
            Job job{n % 2, uint32_t(bench.draw(0, (1 << 18) - 1)), bench.some_blocks(6)};
            bench.start(job);
            bench.finish(results, job.blocks.size() * limit_per_block);
        }
        end();
    }

    // abort and reset in mid-evaluation
    {
        begin("job abort at a random point, then a job");
        bench.traffic = Traffic{};
        int in_evaluation = 0, tries = 60;
        for (int n = 0; n < tries; n++) {
            Job first{1, uint32_t(bench.draw(0, (1 << 18) - 1)), bench.some_blocks(4)};
            bench.start(first);
            int run = bench.draw(1, n % 2 ? 200 : 1200);
            for (int k = 0; k < run && !bench.idle(); k++)
                bench.cycle(false);
            if (bench.top->evaluator_computing)
                in_evaluation++;

            // Follow half of the aborts by an idle gap and a new start.
            bench.abort();
            Job next{1, uint32_t(bench.draw(0, (1 << 18) - 1)), bench.some_blocks(3)};
            if (n % 2) {
                for (int k = bench.draw(0, 40); k > 0; k--)
                    bench.cycle(false);
            }
            bench.start(next, n % 2 == 1);
            bench.finish(results, next.blocks.size() * limit_per_block);
        }
        std::printf("  %d of %d aborts in mid-evaluation\n", in_evaluation, tries);
        results.check(in_evaluation >= tries / 4, "only %d aborts landed in mid-evaluation", in_evaluation);
        end();
    }

    {
        begin("reset at a random point, then a job");
        bench.traffic = Traffic{};
        int in_evaluation = 0, tries = 40;
        for (int n = 0; n < tries; n++) {
            Job first{1, uint32_t(bench.draw(0, (1 << 18) - 1)), bench.some_blocks(4)};
            bench.start(first);
            int run = bench.draw(1, n % 2 ? 200 : 1200);
            for (int k = 0; k < run && !bench.idle(); k++)
                bench.cycle(false);
            if (bench.top->evaluator_computing)
                in_evaluation++;
            bench.reset(bench.draw(1, 3));
            Job next{1, uint32_t(bench.draw(0, (1 << 18) - 1)), bench.some_blocks(3)};
            bench.start(next, n % 2 == 0);
            bench.finish(results, next.blocks.size() * limit_per_block);
        }
        std::printf("  %d of %d resets in mid-evaluation\n", in_evaluation, tries);
        results.check(in_evaluation >= tries / 4, "only %d resets landed in mid-evaluation", in_evaluation);
        end();
    }

    std::printf("lane_direction: %llu cycles, evaluator computing in %llu, %llu first-cycle checks\n",
                (unsigned long long)bench.cycles, (unsigned long long)bench.computing_cycles,
                (unsigned long long)bench.fresh_checks);
    return results.finish();
}
