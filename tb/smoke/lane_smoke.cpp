// Lane datapath smoke test against the model

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vlane_smoke_top.h"
#include "davit_model.hpp"

#ifndef SOURCE_WIDTH
#define SOURCE_WIDTH 128
#endif

namespace {

struct Expected {
    int face, i, j;
    int64_t u, v;
    uint32_t step;
    int ntap_log2;
    bool last;
};

struct Options {
    int ready_percent = 100;
    int latency_max = 1;
    bool random_rotation = false;
    int block_order = 0;
    uint32_t seed = 1;
    int trace_mismatches = 4;
};

davit::Params params_for(int width)
{
    if (width == 1920)
        return davit::Params::full();
    if (width == 256)
        return davit::Params{256, 128, 64, 8, 16, 16};
    return davit::Params::short_frame();
}

void set_bits(uint32_t *words, int lsb, int width, uint64_t value)
{
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1)
            words[bit / 32] |= mask;
        else
            words[bit / 32] &= ~mask;
    }
}

uint64_t get_bits(const uint32_t *words, int lsb, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << b;
    }
    return value;
}

int64_t sign_extend(uint64_t value, int width)
{
    uint64_t sign = 1ull << (width - 1);
    return int64_t((value ^ sign) - sign);
}

// random rotation matrix, rounded to Q1.16
void random_rotation(std::mt19937 &random, int32_t m[9])
{
    std::normal_distribution<double> normal(0.0, 1.0);
    double q[4], norm = 0;
    for (double &c : q) {
        c = normal(random);
        norm += c * c;
    }
    norm = std::sqrt(norm);
    for (double &c : q)
        c /= norm;
    double w = q[0], x = q[1], y = q[2], z = q[3];
    double r[9] = {1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w),
                   2 * (x * y + z * w),     1 - 2 * (x * x + z * z), 2 * (y * z - x * w),
                   2 * (x * z - y * w),     2 * (y * z + x * w),     1 - 2 * (x * x + y * y)};
    for (int k = 0; k < 9; k++)
        m[k] = int32_t(std::lround(r[k] * 65536.0));
}

class Smoke {
public:
    Smoke(const davit::Params &p, const davit::Source &s) : params(p), source(s), top(new Vlane_smoke_top) {}
    ~Smoke() { top->final(); }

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
        top->job_start = 0;
        top->job_abort = 0;
        top->req_ready = 0;
        top->rsp_valid = 0;
        top->out_ready = 0;
        for (int k = 0; k < 4; k++)
            tick();
        top->rst = 0;
        tick();
    }

    // one job; returns the number of mismatches
    int run(const Options &options, int &pixels_compared, int &words_compared)
    {
        std::mt19937 random(options.seed);
        davit::Job job(params);
        job.block_order = options.block_order;
        for (int face = 0; face < 6; face++) {
            if (options.random_rotation)
                random_rotation(random, job.face_m[face]);
            for (int k = 0; k < 9; k++)
                set_bits(top->cfg_face_m.data(), (9 * face + k) * 18, 18, uint32_t(job.face_m[face][k]) & 0x3ffff);
        }
        top->cfg_cq = job.cq;
        top->cfg_block_order = job.block_order;

        // expected pixel sequence of every lane
        std::vector<Expected> expected[4];
        std::vector<davit::Block> blocks = davit::block_sequence(job);
        for (const davit::Block &block : blocks) {
            for (int y = 0; y < 16; y++) {
                for (int x = 0; x < 16; x++) {
                    davit::PixelTrace trace;
                    davit::compute_pixel(job, source, block.face, block.bcol * 16 + x, block.brow * 16 + y, trace);
                    expected[block.lane].push_back(Expected{block.face, trace.i, trace.j, trace.pos.u, trace.pos.v,
                                                            trace.foot.step, trace.foot.ntap_log2, false});
                }
            }
        }
        for (auto &list : expected)
            if (!list.empty())
                list.back().last = true;

        // expected faces
        davit::RunOptions run_options;
        run_options.reference = false;
        davit::JobResult result = davit::run_job(job, source, run_options);

        top->job_start = 1;
        tick();
        top->job_start = 0;

        std::uniform_int_distribution<int> percent(0, 99);
        std::uniform_int_distribution<int> latency(1, options.latency_max);
        struct Pending {
            int col, row;
            uint64_t due;
        };
        std::deque<Pending> pending[4];
        size_t pixel_count[4] = {0, 0, 0, 0};
        size_t word_count[4] = {0, 0, 0, 0};
        size_t words_expected[4];
        for (int lane = 0; lane < 4; lane++)
            words_expected[lane] = expected[lane].size() / 2;
        int mismatches = 0;
        uint64_t start = cycles, progress = cycles;
        int fp = params.FP();

        auto done = [&]() {
            for (int lane = 0; lane < 4; lane++)
                if (word_count[lane] < words_expected[lane])
                    return false;
            return true;
        };

        while (!done()) {
            if (cycles - progress > 50000) {
                std::printf("lane_smoke: hang after %llu cycles\n", (unsigned long long)(cycles - start));
                return mismatches + 1;
            }

            // drive the cache and the packer
            uint32_t req_ready = 0, rsp_valid = 0, out_ready = 0;
            for (int lane = 0; lane < 4; lane++) {
                if (percent(random) < options.ready_percent)
                    req_ready |= 1u << lane;
                if (percent(random) < options.ready_percent)
                    out_ready |= 1u << lane;
                if (!pending[lane].empty() && pending[lane].front().due <= cycles) {
                    const Pending &tap = pending[lane].front();
                    int cb = (tap.col + 1) % (params.W / 2);
                    top->rsp_data[lane][0] = source.word(tap.row, tap.col);
                    top->rsp_data[lane][1] = source.word(tap.row, cb);
                    top->rsp_data[lane][2] = source.word(tap.row + 1, tap.col);
                    top->rsp_data[lane][3] = source.word(tap.row + 1, cb);
                    rsp_valid |= 1u << lane;
                }
            }
            top->req_ready = req_ready;
            top->rsp_valid = rsp_valid;
            top->out_ready = out_ready;

            top->clk = 0;
            top->eval();

            for (int lane = 0; lane < 4; lane++) {
                // pixel stream
                if (((top->pix_valid >> lane) & 1) && ((top->pix_ready >> lane) & 1)) {
                    const uint32_t *w = top->pix_word[lane].data();
                    Expected got{int(get_bits(w, 77, 3)), int(get_bits(w, 68, 9)), int(get_bits(w, 59, 9)),
                                 sign_extend(get_bits(w, 39, 20), 20), sign_extend(get_bits(w, 19, 20), 20),
                                 uint32_t(get_bits(w, 3, 16)), int(get_bits(w, 1, 2)), get_bits(w, 0, 1) != 0};
                    size_t n = pixel_count[lane]++;
                    if (n >= expected[lane].size()) {
                        mismatches++;
                        std::printf("lane_smoke: lane %d extra pixel\n", lane);
                    } else {
                        const Expected &want = expected[lane][n];
                        bool same = got.face == want.face && got.i == want.i && got.j == want.j &&
                                    got.u == want.u && got.v == want.v && got.step == want.step &&
                                    got.ntap_log2 == want.ntap_log2 && got.last == want.last;
                        if (!same) {
                            mismatches++;
                            if (mismatches <= options.trace_mismatches) {
                                std::printf("lane_smoke: lane %d pixel %zu: rtl face %d (%d,%d) u %lld v %lld step %u "
                                            "log2 %d last %d\n",
                                            lane, n, got.face, got.i, got.j, (long long)got.u, (long long)got.v,
                                            got.step, got.ntap_log2, got.last);
                                davit::PixelTrace trace;
                                davit::compute_pixel(job, source, want.face, want.i, want.j, trace);
                                davit::print_trace(trace, stdout);
                            }
                        }
                        pixels_compared++;
                    }
                    progress = cycles;
                }

                // requests and responses
                if (((top->req_valid >> lane) & 1) && ((req_ready >> lane) & 1)) {
                    uint32_t word = top->req_word[lane];
                    pending[lane].push_back(Pending{int(word >> 10), int(word & 0x3ff), cycles + latency(random)});
                }
                if (((rsp_valid >> lane) & 1) && ((top->rsp_ready >> lane) & 1))
                    pending[lane].pop_front();

                // pair words against the model face
                if (((top->out_valid >> lane) & 1) && ((out_ready >> lane) & 1)) {
                    uint64_t w = top->out_word[lane];
                    int face = int((w >> 49) & 7), brow = int((w >> 44) & 31);
                    int bcol = int((w >> 39) & 31), index = int((w >> 32) & 127);
                    uint32_t data = uint32_t(w);
                    int line = brow * 16 + index / 8, column = bcol * 8 + index % 8;
                    size_t address = (size_t(face) * fp + line) * (fp / 2) + column;
                    size_t n = word_count[lane]++;
                    const Expected &first = expected[lane][std::min(2 * n, expected[lane].size() - 1)];
                    bool placed = face == first.face && line == first.j && column * 2 == first.i;
                    if (!placed || address >= result.faces.size() || result.faces[address] != data) {
                        mismatches++;
                        if (mismatches <= options.trace_mismatches)
                            std::printf("lane_smoke: lane %d word %zu face %d line %d column %d: rtl %08x model %08x\n",
                                        lane, n, face, line, column, data,
                                        address < result.faces.size() ? result.faces[address] : 0);
                    }
                    words_compared++;
                    progress = cycles;
                }
            }

            top->clk = 1;
            top->eval();
            cycles++;
        }

        for (int lane = 0; lane < 4; lane++) {
            if (pixel_count[lane] != expected[lane].size()) {
                mismatches++;
                std::printf("lane_smoke: lane %d sent %zu pixels, model %zu\n", lane, pixel_count[lane],
                            expected[lane].size());
            }
        }
        std::printf("lane_smoke: job done in %llu cycles, %d mismatches\n", (unsigned long long)(cycles - start),
                    mismatches);
        return mismatches;
    }

    const davit::Params &params;
    const davit::Source &source;
    std::unique_ptr<Vlane_smoke_top> top;
    uint64_t cycles = 0;
};

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    davit::Params params = params_for(SOURCE_WIDTH);
    std::string pattern_name = "zoneplate";
    for (int k = 1; k + 1 < argc; k++)
        if (std::string(argv[k]) == "--pattern")
            pattern_name = argv[k + 1];
    davit::Pattern pattern;
    if (!davit::pattern_from_name(pattern_name, pattern)) {
        std::printf("lane_smoke: unknown pattern %s\n", pattern_name.c_str());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    davit::Source source = davit::make_source(params, pattern);
    std::printf("lane_smoke: W=%d H=%d F=%d P=%d, %s source\n", params.W, params.H, params.F, params.P,
                pattern_name.c_str());

    struct Case {
        const char *name;
        Options options;
    };
    std::vector<Case> cases;
    cases.push_back({"cube matrices, raster order, no stalls", Options{}});
    Options serpentine;
    serpentine.block_order = 1;
    serpentine.ready_percent = 70;
    serpentine.latency_max = 6;
    cases.push_back({"cube matrices, serpentine order, random stalls", serpentine});
    for (uint32_t seed = 1; seed <= 3; seed++) {
        Options rotated;
        rotated.random_rotation = true;
        rotated.block_order = seed & 1;
        rotated.ready_percent = 80;
        rotated.latency_max = 4;
        rotated.seed = seed;
        cases.push_back({"random rotation, random stalls", rotated});
    }

    Smoke smoke(params, source);
    smoke.reset();
    int passed = 0, failed = 0;
    for (const Case &item : cases) {
        std::printf("lane_smoke: %s (seed %u)\n", item.name, item.options.seed);
        std::fflush(stdout);
        int pixels = 0, words = 0;
        int mismatches = smoke.run(item.options, pixels, words);
        std::printf("lane_smoke: %s: %d pixels and %d pair words compared, %d mismatches\n",
                    mismatches ? "FAIL" : "pass", pixels, words, mismatches);
        (mismatches ? failed : passed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
