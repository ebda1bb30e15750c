// Tile fetch test

#include <deque>
#include <functional>
#include <memory>

#include "Vtile_fetch_harness.h"
#include "unit_common.hpp"

#ifndef SOURCE_WIDTH
#define SOURCE_WIDTH 128
#endif

namespace {

struct LaneMiss {
    int tx, ty, line;
    int gap;
};

struct ReadCommand {
    int tx, ty;
    uint64_t ready_at;
    int beat;
};

struct Receiver {
    int line = -1;
    int next_beat = 0;
    int tx = 0, ty = 0;
};

uint32_t texel(int row, int col)
{
    return (uint32_t(row) * 1024u + uint32_t(col) + 7u) * 2246822519u;
}

struct Timing {
    int miss_ready_hold = 0;
    int cmd_ready_percent = 100;
    int beat_percent = 100;
    int latency_min = 5;
    int latency_max = 5;
    int outstanding = 4;
    uint64_t cmd_hold_until = 0;
};

class Bench {
public:
    Bench() : top(new Vtile_fetch_harness), params(unit::params_for(SOURCE_WIDTH))
    {
        top->rst = 1;
        top->job_start = 0;
        top->src_base = base;
        top->miss_valid = 0;
        top->mem_cmd_ready = 0;
        top->mem_rd_valid = 0;
        top->mem_rd_last = 0;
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

    void job_start(uint32_t source_base)
    {
        base = source_base;
        top->src_base = base;
        top->miss_valid = 0;
        top->mem_rd_valid = 0;
        top->mem_rd_last = 0;
        top->job_start = 1;
        tick();
        top->job_start = 0;
        for (int cycle = 0; cycle < 4; cycle++)
            tick();
        commands.clear();
        rd_offered = false;
        for (int lane = 0; lane < 4; lane++) {
            receiver[lane] = Receiver();
            for (int line = 0; line < 64; line++)
                pending[lane][line] = false;
            offered[lane] = false;
        }
        misses_taken = 0;
        commands_taken = 0;
    }

    uint32_t tile_address(int tx, int ty) const
    {
        return base + uint32_t(ty * (params.W / params.TW) + tx) * uint32_t(params.tile_words());
    }

    // advance one clock
    void step(unit::Results &results, const Timing &timing)
    {
        std::uniform_int_distribution<int> percent(0, 99);
        std::uniform_int_distribution<int> latency(timing.latency_min, timing.latency_max);

        // offer lane misses
        uint32_t valid_bits = 0;
        for (int lane = 0; lane < 4; lane++) {
            if (!offered[lane] && next[lane] < script[lane].size()) {
                const LaneMiss &miss = script[lane][next[lane]];
                int waiting = 0;
                for (int line = 0; line < 64; line++)
                    waiting += pending[lane][line];
                if (gap[lane] > 0)
                    gap[lane]--;
                else if (waiting < timing.outstanding && !pending[lane][miss.line])
                    offered[lane] = true;
            }
            if (offered[lane]) {
                const LaneMiss &miss = script[lane][next[lane]];
                valid_bits |= 1u << lane;
                top->miss_tx = (top->miss_tx & ~(0x7fu << (7 * lane))) | (uint32_t(miss.tx) << (7 * lane));
                top->miss_ty = (top->miss_ty & ~(0x3fu << (6 * lane))) | (uint32_t(miss.ty) << (6 * lane));
                top->miss_line = (top->miss_line & ~(0x3fu << (6 * lane))) | (uint32_t(miss.line) << (6 * lane));
            }
        }
        top->miss_valid = valid_bits;

        // drive the read port
        top->mem_cmd_ready = !port_closed && cycles >= timing.cmd_hold_until && percent(random) < timing.cmd_ready_percent;
        if (!rd_offered && !commands.empty() && commands.front().ready_at <= cycles &&
            percent(random) < timing.beat_percent)
            rd_offered = true;
        top->mem_rd_valid = rd_offered;
        if (rd_offered) {
            const ReadCommand &command = commands.front();
            int word = 2 * command.beat;
            int row = command.ty * params.TH + word / params.TWW();
            int col = command.tx * params.TWW() + word % params.TWW();
            top->mem_rd_data = (uint64_t(texel(row, col + 1)) << 32) | texel(row, col);
            top->mem_rd_last = command.beat == 63;
            if (on_beat)
                on_beat(command.beat);
        }

        top->clk = 0;
        top->eval();

        for (int lane = 0; lane < 4; lane++) {
            if (offered[lane] && ((top->miss_ready >> lane) & 1)) {
                const LaneMiss &miss = script[lane][next[lane]];
                pending[lane][miss.line] = true;
                line_tile[lane][miss.line][0] = miss.tx;
                line_tile[lane][miss.line][1] = miss.ty;
                offered[lane] = false;
                next[lane]++;
                gap[lane] = next[lane] < script[lane].size() ? script[lane][next[lane]].gap : 0;
                misses_taken++;
                miss_cycle[lane] = cycles;
                progress = cycles;
                if (closed)
                    results.error("lane %d miss taken after the abort", lane);
            }
        }

        if (top->mem_cmd_valid && top->mem_cmd_ready) {
            uint32_t addr = top->mem_cmd_addr;
            uint32_t offset = (addr - base) / uint32_t(params.tile_words());
            int tx = int(offset % uint32_t(params.W / params.TW)), ty = int(offset / uint32_t(params.W / params.TW));
            results.check(!top->mem_cmd_write && top->mem_cmd_count == 16 && top->mem_cmd_stride == 8 &&
                              addr >= base && (addr - base) % params.tile_words() == 0,
                          "bad tile command write %d addr %06x count %d stride %d", top->mem_cmd_write, addr,
                          top->mem_cmd_count, top->mem_cmd_stride);
            commands.push_back(ReadCommand{tx, ty, cycles + latency(random), 0});
            commands_taken++;
            command_cycle = cycles;
            progress = cycles;
        }

        if (rd_offered && top->mem_rd_ready) {
            rd_offered = false;
            if (++commands.front().beat == 64)
                commands.pop_front();
            progress = cycles;
        }

        // check every fill beat
        for (int lane = 0; lane < 4; lane++) {
            if (!((top->fill_valid >> lane) & 1))
                continue;
            progress = cycles;
            int line = int((top->fill_line >> (6 * lane)) & 63);
            int beat = int((top->fill_beat >> (6 * lane)) & 63);
            bool last = (top->fill_last >> lane) & 1;
            uint64_t data = unit::get_field(top->fill_data, 64 * lane, 64);
            Receiver &rx = receiver[lane];
            if (closed) {
                results.error("lane %d fill beat after the abort", lane);
                continue;
            }
            if (rx.line < 0) {
                if (!pending[lane][line]) {
                    results.error("lane %d fill of line %d that has no miss", lane, line);
                    continue;
                }
                if (beat != 0)
                    results.error("lane %d line %d fill starts at beat %d", lane, line, beat);
                rx.line = line;
                rx.next_beat = beat;
                rx.tx = line_tile[lane][line][0];
                rx.ty = line_tile[lane][line][1];
            }
            if (line != rx.line || beat != rx.next_beat) {
                results.error("lane %d got line %d beat %d inside line %d at beat %d", lane, line, beat, rx.line,
                              rx.next_beat);
                rx.next_beat = beat;
            }
            int word = 2 * beat;
            int row = rx.ty * params.TH + word / params.TWW();
            int col = rx.tx * params.TWW() + word % params.TWW();
            uint64_t want = (uint64_t(texel(row, col + 1)) << 32) | texel(row, col);
            if (data != want)
                results.error("lane %d tile (%d,%d) beat %d is %016llx, source %016llx", lane, rx.tx, rx.ty, beat,
                              (unsigned long long)data, (unsigned long long)want);
            results.check(last == (beat == 63), "lane %d fill_last %d at beat %d", lane, last, beat);
            rx.next_beat = beat + 1;
            if (beat == 63) {
                pending[lane][rx.line] = false;
                rx.line = -1;
                fills_done++;
            }
        }
        abort_lanes |= top->fill_abort;

        top->clk = 1;
        top->eval();
        cycles++;
    }

    void load(const std::vector<LaneMiss> lanes[4])
    {
        for (int lane = 0; lane < 4; lane++) {
            script[lane] = lanes[lane];
            next[lane] = 0;
            gap[lane] = script[lane].empty() ? 0 : script[lane][0].gap;
        }
    }

    bool idle() const
    {
        for (int lane = 0; lane < 4; lane++) {
            if (next[lane] < script[lane].size() || offered[lane] || receiver[lane].line >= 0)
                return false;
            for (int line = 0; line < 64; line++)
                if (pending[lane][line])
                    return false;
        }
        return commands.empty();
    }

    // run scripts to the end
    void run(unit::Results &results, const Timing &timing)
    {
        progress = cycles;
        while (!idle()) {
            step(results, timing);
            if (cycles - progress > 20000) {
                int waiting = 0;
                for (int lane = 0; lane < 4; lane++)
                    for (int line = 0; line < 64; line++)
                        waiting += pending[lane][line];
                results.error("hang: %d lane lines waiting, %zu commands open", waiting, commands.size());
                return;
            }
        }
        for (int cycle = 0; cycle < 10; cycle++)
            step(results, timing);
        results.check(top->tile_reads == commands_taken, "TILE_READS %u, commands issued %llu", top->tile_reads,
                      (unsigned long long)commands_taken);
        results.check(uint64_t(top->l2_hits) + top->l2_merges + top->tile_reads == misses_taken,
                      "hits %u + merges %u + reads %u, lane misses %llu", top->l2_hits, top->l2_merges, top->tile_reads,
                      (unsigned long long)misses_taken);
    }

    std::string counters() const
    {
        return "reads " + std::to_string(top->tile_reads) + ", merges " + std::to_string(top->l2_merges) + ", hits " +
               std::to_string(top->l2_hits);
    }

    std::unique_ptr<Vtile_fetch_harness> top;
    davit::Params params;
    uint32_t base = 0x100000;
    std::vector<LaneMiss> script[4];
    int line_tile[4][64][2] = {};
    size_t next[4] = {0, 0, 0, 0};
    int gap[4] = {0, 0, 0, 0};
    bool offered[4] = {false, false, false, false};
    bool pending[4][64] = {};
    Receiver receiver[4];
    std::deque<ReadCommand> commands;
    bool rd_offered = false;
    bool port_closed = false;
    bool closed = false;
    uint32_t abort_lanes = 0;
    std::function<void(int)> on_beat;
    uint64_t misses_taken = 0, commands_taken = 0, fills_done = 0;
    uint64_t command_cycle = 0;
    uint64_t miss_cycle[4] = {0, 0, 0, 0};
    uint64_t progress = 0;
    uint64_t cycles = 0;
    std::mt19937 random{4242};
};

// collect each lane's misses
void job_misses(const davit::Params &params, std::vector<LaneMiss> lanes[4], std::mt19937 &random,
                davit::JobResult *estimate)
{
    davit::Job job(params);
    job.block_order = 1;
    davit::Source source = davit::make_source(params, davit::Pattern::grid);
    std::vector<davit::L1Cache> caches(4, davit::L1Cache(job.cache));
    std::uniform_int_distribution<int> gap(0, 30);
    for (const davit::Block &block : davit::block_sequence(job)) {
        for (int row = 0; row < 16; row++)
            for (int column = 0; column < 16; column++) {
                davit::PixelTrace trace;
                davit::compute_pixel(job, source, block.face, block.bcol * 16 + column, block.brow * 16 + row, trace);
                for (int m = 0; m < (1 << trace.foot.ntap_log2); m++) {
                    davit::TileId tiles[4];
                    int count = davit::quad_tiles(trace.taps[m].quad, params, tiles);
                    for (int index = 0; index < count; index++) {
                        davit::L1Lookup lookup = caches[block.lane].lookup(tiles[index]);
                        if (!lookup.hit)
                            lanes[block.lane].push_back(
                                LaneMiss{tiles[index].tx, tiles[index].ty, lookup.line, gap(random)});
                    }
                }
            }
    }
    davit::RunOptions options;
    options.reference = false;
    *estimate = davit::run_job(job, source, options);
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("tile_fetch");
    Bench bench;
    const davit::Params &params = bench.params;
    int tiles_x = params.W / params.TW, tiles_y = params.H / params.TH;
    std::printf("tile_fetch: W=%d H=%d\n", params.W, params.H);

    // replay a job's misses
    {
        results.begin("miss streams of a short job from four lanes");
        bench.job_start(0x100000);
        std::vector<LaneMiss> lanes[4];
        davit::JobResult estimate;
        job_misses(params, lanes, bench.random, &estimate);
        bench.load(lanes);
        Timing timing;
        timing.cmd_ready_percent = 50;
        timing.beat_percent = 80;
        timing.latency_min = 5;
        timing.latency_max = 60;
        bench.run(results, timing);
        std::string detail = bench.counters() + "; model estimate reads " + std::to_string(estimate.tile_reads) +
                             ", merges " + std::to_string(estimate.l2_merges) + ", hits " +
                             std::to_string(estimate.l2_hits);
        results.end(detail.c_str());
    }

    // collide on a small pool
    {
        results.begin("random misses on a small tile pool, slow port");
        bench.job_start(0x200000);
        std::vector<LaneMiss> lanes[4];
        std::uniform_int_distribution<int> pick(0, 11), gap(0, 20), line(0, 63);
        for (int lane = 0; lane < 4; lane++)
            for (int index = 0; index < 300; index++) {
                int choice = pick(bench.random);
                int tx = (4 * choice + choice / 3) % tiles_x, ty = (choice / 4) % tiles_y;
                lanes[lane].push_back(LaneMiss{tx, ty, line(bench.random), gap(bench.random)});
            }
        bench.load(lanes);
        Timing timing;
        timing.cmd_ready_percent = 20;
        timing.beat_percent = 40;
        timing.latency_min = 1;
        timing.latency_max = 100;
        timing.outstanding = 6;
        bench.run(results, timing);
        results.end(bench.counters().c_str());
    }

    // miss one tile four times
    {
        results.begin("four lanes miss one tile in one cycle");
        bench.job_start(0x100000);
        std::vector<LaneMiss> lanes[4];
        for (int lane = 0; lane < 4; lane++)
            lanes[lane].push_back(LaneMiss{3, 1, 10 + lane, 0});
        bench.load(lanes);
        Timing timing;
        timing.cmd_hold_until = bench.cycles + 30;
        bench.run(results, timing);
        results.check(bench.top->tile_reads == 1 && bench.top->l2_merges == 3 && bench.top->l2_hits == 0,
                      "expected 1 read and 3 merges, got %s", bench.counters().c_str());
        results.end(bench.counters().c_str());
    }

    // miss again during a fill
    struct Point {
        const char *name;
        int beat;    // -2 well before the read is issued, -1 near the issue cycle, 64 after the last beat
        int offset;  // with -1, the cycle of the second miss_valid against the first cmd_ready
    };
    const Point points[] = {
        {"well before the read is issued", -2, 0},
        {"two cycles before the read is issued", -1, -2},
        {"one cycle before the read is issued", -1, -1},
        {"in the cycle the read is issued", -1, 0},
        {"one cycle after the read is issued", -1, 1},
        {"at the first beat", 0, 0},
        {"at the second beat", 1, 0},
        {"at the middle beat", 32, 0},
        {"at the last beat", 63, 0},
        {"just after the last beat", 64, 0},
    };
    for (const Point &point : points) {
        results.begin(std::string("R5 second miss ") + point.name);
        bench.job_start(0x100000);
        std::vector<LaneMiss> lanes[4];
        lanes[0].push_back(LaneMiss{2, 2 % tiles_y, 5, 0});
        lanes[1].push_back(LaneMiss{2, 2 % tiles_y, 9, 1000000});
        bench.load(lanes);
        Timing timing;
        timing.cmd_hold_until = bench.cycles + 20;
        timing.beat_percent = 50;
        timing.latency_min = 8;
        timing.latency_max = 8;

        // release lane 1 at the chosen point
        bool released = false;
        uint64_t last_beat_cycle = 0;
        bench.on_beat = [&](int beat) {
            if (!released && beat == point.beat) {
                bench.gap[1] = 0;
                released = true;
            }
            if (beat == 63)
                last_beat_cycle = bench.cycles;
        };
        bench.progress = bench.cycles;
        while (!released && bench.cycles - bench.progress < 5000) {
            if (point.beat == -2 && bench.cycles + 10 >= timing.cmd_hold_until) {
                bench.gap[1] = 0;
                released = true;
            }
            if (point.beat == -1 && int64_t(bench.cycles) == int64_t(timing.cmd_hold_until) + point.offset) {
                bench.gap[1] = 0;
                released = true;
            }
            if (point.beat == 64 && last_beat_cycle && bench.cycles > last_beat_cycle + 1) {
                bench.gap[1] = 0;
                released = true;
            }
            bench.step(results, timing);
        }
        results.check(released, "lane 1 was never released");
        bench.run(results, timing);
        bench.on_beat = nullptr;
        if (point.beat == -1)
            results.check(bench.top->tile_reads == 1 && bench.top->l2_merges + bench.top->l2_hits == 1,
                          "expected one read and one merge or hit, got %s", bench.counters().c_str());
        else if (point.beat == -2)
            results.check(bench.top->tile_reads == 1 && bench.top->l2_merges == 1,
                          "expected one read and one merge, got %s", bench.counters().c_str());
        else
            results.check(bench.top->tile_reads == 1 && bench.top->l2_hits == 1 && bench.top->l2_merges == 0,
                          "expected one read and one L2 hit, got %s", bench.counters().c_str());
        std::string detail = bench.counters() + ", lane 1 miss taken " +
                             std::to_string(int64_t(bench.miss_cycle[1]) - int64_t(bench.command_cycle)) +
                             " cycles after the read was issued";
        results.end(detail.c_str());
    }

    // abort with lanes waiting
    for (int variant = 0; variant < 2; variant++) {
        results.begin(variant ? "R9 abort before the read is issued, lanes waiting"
                              : "R9 abort in the middle of a fill, lanes waiting");
        bench.job_start(0x100000);
        std::vector<LaneMiss> lanes[4];
        lanes[0].push_back(LaneMiss{1, 0, 3, 0});
        lanes[2].push_back(LaneMiss{1, 0, 40, 2});
        lanes[1].push_back(LaneMiss{5 % tiles_x, 1, 7, 3});
        lanes[3].push_back(LaneMiss{6 % tiles_x, 1, 8, 4});
        bench.load(lanes);
        Timing timing;
        timing.beat_percent = 30;
        timing.latency_min = 3;
        timing.latency_max = 3;
        timing.cmd_hold_until = variant ? bench.cycles + 100000 : 0;
        int beats = 0;
        bench.on_beat = [&](int) { beats++; };
        for (int cycle = 0; cycle < 2000 && (variant ? cycle < 40 : beats < 20); cycle++)
            bench.step(results, timing);
        bench.on_beat = nullptr;

        // Close the port before the abort pulse, as the bridge does.
        int waiting = 0;
        for (int lane = 0; lane < 4; lane++)
            for (int line = 0; line < 64; line++)
                waiting += bench.pending[lane][line];
        results.check(waiting >= 2, "only %d lane lines waiting at the abort", waiting);
        bench.port_closed = true;
        bench.commands.clear();
        bench.rd_offered = false;
        bench.top->mem_abort = 1;
        bench.abort_lanes = 0;
        bench.step(results, timing);
        bench.top->mem_abort = 0;
        for (int cycle = 0; cycle < 3; cycle++)
            bench.step(results, timing);
        results.check(bench.abort_lanes == 0xf, "fill_abort reached lanes %x of f", bench.abort_lanes);
        bench.closed = true;
        uint64_t issued = bench.commands_taken;
        bench.port_closed = false;
        std::vector<LaneMiss> more[4];
        for (int lane = 0; lane < 4; lane++)
            more[lane].push_back(LaneMiss{lane, 0, 60 + lane, 0});
        bench.load(more);
        for (int cycle = 0; cycle < 300; cycle++)
            bench.step(results, timing);
        results.check(bench.commands_taken == issued, "a tile read was issued after the abort");
        bench.closed = false;

        // run a new job
        bench.job_start(0x200000);
        std::vector<LaneMiss> again[4];
        std::uniform_int_distribution<int> tile(0, tiles_x * tiles_y - 1);
        for (int lane = 0; lane < 4; lane++)
            for (int index = 0; index < 20; index++) {
                int choice = tile(bench.random);
                again[lane].push_back(LaneMiss{choice % tiles_x, choice / tiles_x, index, 0});
            }
        bench.load(again);
        timing = Timing();
        bench.run(results, timing);
        results.end(("lines waiting at the abort " + std::to_string(waiting) + ", next job " + bench.counters()).c_str());
    }

    return results.finish();
}
