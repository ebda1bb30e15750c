// Mapping lane test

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
        top->cfg_block_order = config.block_order;
    }

    // build each lane's share
    void expect(const Config &config)
    {
        davit::Job job(params);
        job.block_order = config.block_order;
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
        for (int lane = 0; lane < 4; lane++)
            expected[lane].back().last = true;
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
                noise.cq = uint32_t(percent(random)) * 1000u;
                drive(noise);
            }

            uint32_t ready = 0;
            for (int lane = 0; lane < 4; lane++)
                if (percent(random) < ready_percent)
                    ready |= 1u << lane;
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

    return results.finish();
}
