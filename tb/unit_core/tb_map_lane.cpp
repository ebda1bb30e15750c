// Mapping lane test

#include <algorithm>
#include <memory>

#include "Vmap_lane_harness.h"
#include "unit_common.hpp"

#ifndef SOURCE_WIDTH
#define SOURCE_WIDTH 128
#endif

namespace {

struct Pixel {
    int face, i, j;
    int64_t u, v;
    uint32_t step;
    int ntap_log2;
    bool last;
};

struct Config {
    int block_order = 0;
    int spacing = 0;
    uint32_t cq = 0;
    int32_t m[6][9];
};

class Bench {
public:
    Bench() : top(new Vmap_lane_harness), params(unit::params_for(SOURCE_WIDTH))
    {
        top->clk = 0;
        top->rst = 1;
        top->job_start = 0;
        top->job_abort = 0;
        top->pix_ready = 0;
        top->cfg_spacing = 0;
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

    void drive(const Config &config)
    {
        for (int face = 0; face < 6; face++)
            for (int k = 0; k < 9; k++)
                unit::set_field(top->cfg_face_m, (9 * face + k) * 18, 18, uint32_t(config.m[face][k]) & 0x3ffff);
        top->cfg_cq = config.cq;
        top->cfg_spacing = config.spacing;
        top->cfg_block_order = config.block_order;
    }

    // hold a core reset for some cycles
    void reset(int length)
    {
        top->rst = 1;
        top->pix_ready = 0;
        for (int cycle = 0; cycle < length; cycle++)
            tick();
        top->rst = 0;
    }

    // build each lane's share
    void expect(const Config &config)
    {
        davit::Job job(params);
        job.block_order = config.block_order;
        job.spacing = config.spacing;
        job.cq = config.cq;
        for (int face = 0; face < 6; face++)
            for (int k = 0; k < 9; k++)
                job.face_m[face][k] = config.m[face][k];
        davit::Source source = davit::make_source(params, davit::Pattern::bars);
        for (int lane = 0; lane < 4; lane++)
            expected[lane].clear();
        for (const davit::Block &block : davit::block_sequence(job)) {
            for (int row = 0; row < 16; row++) {
                for (int column = 0; column < 16; column++) {
                    davit::PixelTrace trace;
                    int i = block.bcol * 16 + column, j = block.brow * 16 + row;
                    davit::compute_pixel(job, source, block.face, i, j, trace);
                    expected[block.lane].push_back(Pixel{block.face, i, j, trace.pos.u, trace.pos.v, trace.foot.step,
                                                         trace.foot.ntap_log2, false});
                }
            }
        }
        for (int lane = 0; lane < 4; lane++) {
            expected[lane].back().last = true;
            stall_at[lane].clear();
        }
    }

    // Hold a lane's output for 300 cycles at the first pixel of some blocks
    // and at one of the last 32 pixels of others.
    void plan_stalls(int percent_first, int percent_last)
    {
        std::uniform_int_distribution<int> percent(0, 99), late(224, 255);
        for (int lane = 0; lane < 4; lane++) {
            stall_at[lane].clear();
            for (size_t block = 0; block < expected[lane].size() / 256; block++) {
                if (percent(random) < percent_first)
                    stall_at[lane].push_back(256 * block);
                if (percent(random) < percent_last)
                    stall_at[lane].push_back(256 * block + late(random));
            }
            std::reverse(stall_at[lane].begin(), stall_at[lane].end());
        }
    }

    Pixel observed(int lane)
    {
        Pixel pixel;
        pixel.face = int((top->pix_face >> (3 * lane)) & 7);
        pixel.i = int((top->pix_i >> (9 * lane)) & 511);
        pixel.j = int((top->pix_j >> (9 * lane)) & 511);
        pixel.u = unit::sign_extend(unit::get_field(top->pix_u, 20 * lane, 20), 20);
        pixel.v = unit::sign_extend(unit::get_field(top->pix_v, 20 * lane, 20), 20);
        pixel.step = uint32_t((top->pix_step >> (16 * lane)) & 0xffff);
        pixel.ntap_log2 = int((top->pix_ntap_log2 >> (2 * lane)) & 3);
        pixel.last = (top->pix_last >> lane) & 1;
        return pixel;
    }

    static bool same(const Pixel &a, const Pixel &b)
    {
        return a.face == b.face && a.i == b.i && a.j == b.j && a.u == b.u && a.v == b.v && a.step == b.step &&
               a.ntap_log2 == b.ntap_log2 && a.last == b.last;
    }

    static std::string text(const Pixel &p)
    {
        char buffer[160];
        std::snprintf(buffer, sizeof buffer, "face %d (%d,%d) u %lld v %lld step %u log2 %d last %d", p.face, p.i, p.j,
                      (long long)p.u, (long long)p.v, p.step, p.ntap_log2, p.last ? 1 : 0);
        return buffer;
    }

    void start(const Config &config)
    {
        drive(config);
        top->job_start = 1;
        tick();
        top->job_start = 0;
        for (int lane = 0; lane < 4; lane++) {
            position[lane] = 0;
            held[lane] = false;
            stall_left[lane] = 0;
        }
    }

    // Run until every lane has sent its last pixel, or until abort_after
    // pixels of lane 0 when that is not negative.
    bool run(unit::Results &results, int ready_percent, const Config *scramble, int abort_after = -1)
    {
        std::uniform_int_distribution<int> percent(0, 99);
        uint64_t limit = cycles + 400000;
        bool done = false;
        int quiet = 0;
        while (cycles < limit) {
            if (scramble) {
                Config noise = *scramble;
                noise.block_order = percent(random) & 1;
                noise.spacing = percent(random) & 1;
                noise.cq = uint32_t(percent(random)) * 1000u;
                drive(noise);
            }

            uint32_t ready = 0;
            for (int lane = 0; lane < 4; lane++) {
                if (!stall_at[lane].empty() && stall_at[lane].back() == position[lane]) {
                    stall_at[lane].pop_back();
                    stall_left[lane] = 300;
                    stalls++;
                }
                if (stall_left[lane] > 0)
                    stall_left[lane]--;
                else if (percent(random) < ready_percent)
                    ready |= 1u << lane;
            }
            top->pix_ready = ready;
            top->clk = 0;
            top->eval();

            for (int lane = 0; lane < 4; lane++) {
                bool valid = (top->pix_valid >> lane) & 1;
                Pixel now = observed(lane);
                if (held[lane]) {
                    results.check(valid && same(now, last_seen[lane]), "lane %d dropped or changed a held pixel", lane);
                }
                if (!valid) {
                    held[lane] = false;
                    continue;
                }
                if (position[lane] >= expected[lane].size()) {
                    results.error("lane %d sent an extra pixel %s", lane, text(now).c_str());
                    held[lane] = false;
                    continue;
                }
                bool taken = (ready >> lane) & 1;
                held[lane] = !taken;
                last_seen[lane] = now;
                if (taken) {
                    const Pixel &want = expected[lane][position[lane]];
                    if (!same(now, want))
                        results.error("lane %d pixel %zu: got %s, model %s", lane, position[lane], text(now).c_str(),
                                      text(want).c_str());
                    position[lane]++;
                }
            }
            top->clk = 1;
            top->eval();
            cycles++;

            if (abort_after >= 0 && position[0] >= size_t(abort_after))
                return true;

            bool all = true;
            for (int lane = 0; lane < 4; lane++)
                all = all && position[lane] == expected[lane].size();
            if (all && !done)
                done = true;
            if (done && ++quiet > 200)
                return true;
        }
        for (int lane = 0; lane < 4; lane++)
            results.check(position[lane] == expected[lane].size(), "lane %d sent %zu of %zu pixels before the time-out",
                          lane, position[lane], expected[lane].size());
        return false;
    }

    std::unique_ptr<Vmap_lane_harness> top;
    davit::Params params;
    std::vector<Pixel> expected[4];
    std::vector<size_t> stall_at[4];
    int stall_left[4] = {0, 0, 0, 0};
    uint64_t stalls = 0;
    size_t position[4] = {0, 0, 0, 0};
    bool held[4] = {false, false, false, false};
    Pixel last_seen[4];
    uint64_t cycles = 0;
    std::mt19937 random{12345};
};

Config cube(int order)
{
    Config config;
    config.block_order = order;
    config.cq = 0;
    for (int face = 0; face < 6; face++)
        for (int k = 0; k < 9; k++)
            config.m[face][k] = davit::default_matrix(face)[k];
    return config;
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("map_lane");
    Bench bench;
    std::mt19937 random(2024);
    std::printf("map_lane: W=%d H=%d F=%d P=%d\n", bench.params.W, bench.params.H, bench.params.F, bench.params.P);

    auto job = [&](const char *name, Config config, int ready_percent, bool scramble) {
        if (config.cq == 0)
            config.cq = davit::default_cq(bench.params);
        results.begin(name);
        bench.expect(config);
        bench.start(config);
        Config noise;
        if (scramble) {
            for (int face = 0; face < 6; face++)
                unit::random_matrix(random, noise.m[face]);
        }
        bench.run(results, ready_percent, scramble ? &noise : nullptr);
        size_t pixels = 0;
        for (int lane = 0; lane < 4; lane++)
            pixels += bench.position[lane];
        results.end(("pixels " + std::to_string(pixels)).c_str());
    };

    // Run a job with long stalls. The model may take another configuration,
    // and the job may follow an abort or reset that the caller placed.
    auto stalled_job = [&](Config config, const Config &model, int ready_percent, int stall_percent) {
        if (config.cq == 0)
            config.cq = davit::default_cq(bench.params);
        Config reference = model;
        reference.cq = config.cq;
        bench.expect(reference);
        bench.plan_stalls(stall_percent, stall_percent);
        uint64_t stalls = bench.stalls, cycles = bench.cycles;
        bench.start(config);
        bench.run(results, ready_percent, nullptr);
        size_t pixels = 0;
        for (int lane = 0; lane < 4; lane++)
            pixels += bench.position[lane];
        char detail[120];
        std::snprintf(detail, sizeof detail, "pixels %zu, %llu cycles, %llu long stalls", pixels,
                      (unsigned long long)(bench.cycles - cycles), (unsigned long long)(bench.stalls - stalls));
        return std::string(detail);
    };

    // Start a job and end it once lane 0 has run at least some cycles and
    // has a multiply of its evaluator in flight.
    auto interrupt = [&](Config config, int earliest, bool reset) {
        bench.expect(config);
        bench.start(config);
        bench.top->pix_ready = 0xf;
        int waited = 0;
        while (waited < 20000) {
            bench.top->clk = 0;
            bench.top->eval();
            if (waited >= earliest && (bench.top->evaluator_computing & 1))
                break;
            bench.tick();
            waited++;
        }
        results.check(bench.top->evaluator_computing & 1, "lane 0 evaluator never busy after %d cycles", waited);
        if (reset) {
            bench.reset(2);
        } else {
            bench.top->job_abort = 1;
            bench.tick();
            bench.top->job_abort = 0;
        }
        return waited;
    };

    job("cube matrices, raster order, ready always high", cube(0), 100, false);
    job("cube matrices, serpentine order, random backpressure", cube(1), 45, false);

    Config rotation = cube(1);
    for (int face = 0; face < 6; face++)
        unit::random_rotation(random, rotation.m[face]);
    job("random rotations, serpentine order, random backpressure", rotation, 60, false);

    Config skewed = cube(0);
    for (int face = 0; face < 6; face++)
        unit::random_matrix(random, skewed.m[face]);
    skewed.cq = 60000;
    job("random non-orthonormal matrices and CQ, raster order, random backpressure", skewed, 70, false);

    Config degenerate = cube(1);
    for (int k = 0; k < 9; k++)
        degenerate.m[2][k] = 0;
    degenerate.m[5][0] = degenerate.m[5][3] = degenerate.m[5][6] = (1 << 17) - 1;
    degenerate.m[5][1] = degenerate.m[5][4] = degenerate.m[5][7] = -(1 << 17);
    job("zero and extreme coefficients", degenerate, 80, false);

    // scramble job registers
    job("job registers written during the job are not used", rotation, 50, true);
    job("next job takes the new registers", skewed, 50, false);

    // abort part-way
    {
        results.begin("abort in mid-job, then a full job");
        Config config = cube(1);
        config.cq = davit::default_cq(bench.params);
        bench.expect(config);
        bench.start(config);
        bench.run(results, 50, nullptr, int(bench.expected[0].size() / 2));
        bench.top->job_abort = 1;
        bench.tick();
        bench.top->job_abort = 0;
        bench.top->pix_ready = 0xf;
        int after = 0;
        for (int cycle = 0; cycle < 300; cycle++) {
            bench.top->clk = 0;
            bench.top->eval();
            if (bench.top->pix_valid)
                after++;
            bench.tick();
        }
        results.check(after == 0, "lanes sent %d pixels after the abort", after);
        Config next = rotation;
        bench.expect(next);
        bench.start(next);
        bench.run(results, 50, nullptr);
        results.end();
    }

    Config equi_raster = cube(0);
    equi_raster.spacing = 1;
    Config equi_rotation = rotation;
    equi_rotation.spacing = 1;
    if (davit::equiangular_build(bench.params)) {
        // equi-angular spacing against the model, with long stalls where blocks hand over
        results.begin("equi-angular spacing, raster order, 300-cycle stalls at the first and last pixels of blocks");
        results.end(stalled_job(equi_raster, equi_raster, 60, 30).c_str());

        Config largest = equi_rotation;
        largest.cq = (1u << 18) - 1;
        results.begin("equi-angular spacing, largest CQ, random rotations, serpentine order, random backpressure");
        results.end(stalled_job(largest, largest, 70, 10).c_str());

        // both modes job by job
        results.begin("jobs alternate cube and equi-angular spacing");
        std::string detail;
        for (int n = 0; n < 4; n++) {
            Config config = n % 2 ? equi_rotation : rotation;
            config.block_order = n / 2;
            detail = stalled_job(config, config, 80, 5);
        }
        results.end(("last job " + detail).c_str());

        // spacing written during a job
        job("cfg_spacing and other registers toggled during an equi-angular job are not used", equi_rotation, 60, true);
        job("next job takes cube spacing", rotation, 60, true);
        job("next job takes equi-angular spacing", equi_rotation, 60, false);

        // abort and reset where the evaluator is busy
        results.begin("abort in mid-evaluation of the first block, then an equi-angular job from its first pixel");
        Config other = equi_raster;
        other.cq = 120000;
        int waited = interrupt(equi_rotation, 3, false);
        detail = stalled_job(other, other, 70, 10);
        results.end(("abort after " + std::to_string(waited) + " cycles, " + detail).c_str());

        results.begin("abort in mid-evaluation in mid-job, then an equi-angular job from its first pixel");
        waited = interrupt(equi_raster, 4000, false);
        detail = stalled_job(equi_rotation, equi_rotation, 70, 10);
        results.end(("abort after " + std::to_string(waited) + " cycles, " + detail).c_str());

        results.begin("core reset in mid-evaluation of the first block, then an equi-angular job from its first pixel");
        waited = interrupt(equi_rotation, 10, true);
        detail = stalled_job(other, other, 70, 10);
        results.end(("reset after " + std::to_string(waited) + " cycles, " + detail).c_str());

        results.begin("core reset in mid-evaluation in mid-job, then an equi-angular job from its first pixel");
        waited = interrupt(other, 3000, true);
        detail = stalled_job(equi_raster, equi_raster, 70, 10);
        results.end(("reset after " + std::to_string(waited) + " cycles, " + detail).c_str());
    } else {
        // Builds without a tangent table treat SPACING as 0.
        results.begin("cfg_spacing 1 in a build without equi-angular spacing gives the cube result");
        results.end(stalled_job(equi_rotation, rotation, 60, 20).c_str());
    }

    return results.finish();
}
