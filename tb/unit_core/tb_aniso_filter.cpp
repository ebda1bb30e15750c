// Anisotropic filter test

#include <deque>
#include <memory>

#include "Vaniso_filter_harness.h"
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

struct OutWord {
    int face, brow, bcol, index;
    uint32_t data;
};

struct Tap {
    int col, row;
};

struct Response {
    Tap tap;
    uint64_t due;
};

struct Timing {
    int pix_percent = 100;
    int req_ready_percent = 100;
    int out_ready_percent = 100;
    int latency_min = 1;
    int latency_max = 1;
};

class Bench {
public:
    Bench() : top(new Vaniso_filter_harness), params(unit::params_for(SOURCE_WIDTH))
    {
        top->rst = 1;
        top->job_start = 0;
        top->job_abort = 0;
        top->pix_valid = 0;
        top->req_ready = 0;
        top->rsp_valid = 0;
        top->out_ready = 0;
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

    // compute one pixel with the model stages
    void model_pixel(const Pixel &pixel, std::vector<Tap> &taps, uint8_t &y, uint8_t &cb, uint8_t &cr) const
    {
        uint64_t sum_y = 0, sum_cb = 0, sum_cr = 0;
        for (int m = 0; m < (1 << pixel.ntap_log2); m++) {
            int64_t um = davit::tap_u(pixel.u, m, pixel.ntap_log2, pixel.step);
            davit::Quad quad = davit::tap_quad(um, pixel.v, params);
            uint32_t words[4];
            source.quad_words(quad, words);
            davit::TapValue value = davit::bilinear(quad, words);
            sum_y += value.y;
            sum_cb += value.cb;
            sum_cr += value.cr;
            taps.push_back(Tap{quad.ca, quad.ya});
        }
        y = davit::accumulate(sum_y, pixel.ntap_log2);
        cb = davit::accumulate(sum_cb, pixel.ntap_log2);
        cr = davit::accumulate(sum_cr, pixel.ntap_log2);
    }

    void pulse_job_start()
    {
        top->pix_valid = 0;
        top->rsp_valid = 0;
        top->job_start = 1;
        tick();
        top->job_start = 0;
        tick();
    }

    // Run a pixel stream and compare every request and output word with the
    // model. With abort_after set, job_abort is raised once that many words
    // have left and the run ends.
    void run(unit::Results &results, const std::vector<Pixel> &pixels, const Timing &timing, size_t abort_after = 0)
    {
        pulse_job_start();
        std::vector<Tap> taps;
        std::vector<OutWord> words;
        for (size_t index = 0; index + 1 < pixels.size(); index += 2) {
            const Pixel &even = pixels[index], &odd = pixels[index + 1];
            uint8_t y0, y1, cb, cr, unused_cb, unused_cr;
            model_pixel(even, taps, y0, cb, cr);
            model_pixel(odd, taps, y1, unused_cb, unused_cr);
            int index_in_block = (even.j % 16) * 8 + (even.i % 16) / 2;
            words.push_back(OutWord{even.face, even.j / 16, even.i / 16, index_in_block, davit::pack_pair(y0, y1, cb, cr)});
        }

        std::uniform_int_distribution<int> percent(0, 99);
        std::uniform_int_distribution<int> latency(timing.latency_min, timing.latency_max);
        size_t next_pixel = 0, next_tap = 0, next_word = 0;
        std::deque<Response> responses;
        bool rsp_offered = false;
        bool pix_offered = false;
        uint64_t progress = cycles;

        while (next_word < words.size() || next_tap < taps.size() || !responses.empty()) {
            if (abort_after && next_word >= abort_after) {
                top->pix_valid = 0;
                top->rsp_valid = 0;
                top->job_abort = 1;
                tick();
                top->job_abort = 0;
                for (int cycle = 0; cycle < 50; cycle++) {
                    top->clk = 0;
                    top->eval();
                    results.check(!top->out_valid && !top->req_valid, "output or request after the abort");
                    top->rsp_valid = 0;
                    tick();
                }
                taps_run = next_tap;
                return;
            }

            if (cycles - progress > 20000) {
                results.error("hang: %zu of %zu pixels, %zu of %zu taps, %zu of %zu words", next_pixel, pixels.size(),
                              next_tap, taps.size(), next_word, words.size());
                break;
            }

            if (!pix_offered && next_pixel < pixels.size() && percent(random) < timing.pix_percent)
                pix_offered = true;
            top->pix_valid = pix_offered;
            if (pix_offered) {
                const Pixel &pixel = pixels[next_pixel];
                top->pix_face = pixel.face;
                top->pix_i = pixel.i;
                top->pix_j = pixel.j;
                top->pix_u = uint32_t(pixel.u) & 0xfffff;
                top->pix_v = uint32_t(pixel.v) & 0xfffff;
                top->pix_step = pixel.step;
                top->pix_ntap_log2 = pixel.ntap_log2;
                top->pix_last = pixel.last;
            }
            top->req_ready = percent(random) < timing.req_ready_percent;
            top->out_ready = percent(random) < timing.out_ready_percent;
            if (!rsp_offered && !responses.empty() && responses.front().due <= cycles)
                rsp_offered = true;
            top->rsp_valid = rsp_offered;
            if (rsp_offered) {
                const Tap &tap = responses.front().tap;
                int cb = (tap.col + 1) % (params.W / 2);
                int rb = std::min(tap.row + 1, params.H - 1);
                top->rsp_data[0] = source.word(tap.row, tap.col);
                top->rsp_data[1] = source.word(tap.row, cb);
                top->rsp_data[2] = source.word(rb, tap.col);
                top->rsp_data[3] = source.word(rb, cb);
            }

            top->clk = 0;
            top->eval();

            if (pix_offered && top->pix_ready) {
                pix_offered = false;
                next_pixel++;
                progress = cycles;
            }
            if (top->req_valid && top->req_ready) {
                Tap got{top->req_col, top->req_row};
                if (next_tap >= taps.size()) {
                    results.error("extra request col %d row %d", got.col, got.row);
                } else {
                    const Tap &want = taps[next_tap];
                    results.check(got.col == want.col && got.row == want.row,
                                  "request %zu is col %d row %d, model col %d row %d", next_tap, got.col, got.row,
                                  want.col, want.row);
                }
                results.check(got.col < params.W / 2 && got.row <= params.H - 2, "request outside the source");
                got.col %= params.W / 2;
                got.row = std::min(got.row, params.H - 2);
                responses.push_back(Response{got, cycles + latency(random)});
                next_tap++;
                progress = cycles;
            }
            if (rsp_offered && top->rsp_ready) {
                rsp_offered = false;
                responses.pop_front();
                progress = cycles;
            }
            if (top->out_valid && top->out_ready) {
                OutWord got{top->out_face, top->out_brow, top->out_bcol, top->out_index, top->out_data};
                if (next_word >= words.size()) {
                    results.error("extra output word %08x", got.data);
                } else {
                    const OutWord &want = words[next_word];
                    bool same = got.face == want.face && got.brow == want.brow && got.bcol == want.bcol &&
                                got.index == want.index && got.data == want.data;
                    if (!same)
                        results.error("word %zu: face %d row %d col %d index %d data %08x, model %d %d %d %d %08x",
                                      next_word, got.face, got.brow, got.bcol, got.index, got.data, want.face,
                                      want.brow, want.bcol, want.index, want.data);
                }
                next_word++;
                progress = cycles;
            }

            top->clk = 1;
            top->eval();
            cycles++;
        }
        top->pix_valid = 0;
        top->rsp_valid = 0;
        for (int cycle = 0; cycle < 50; cycle++) {
            top->clk = 0;
            top->eval();
            results.check(!top->out_valid && !top->req_valid, "output or request after the last pixel");
            tick();
        }
        taps_run = taps.size();
    }

    std::unique_ptr<Vaniso_filter_harness> top;
    davit::Params params;
    davit::Source source;
    uint64_t cycles = 0;
    size_t taps_run = 0;
    std::mt19937 random{31337};
};

// collect a lane's pixels
std::vector<Pixel> lane_pixels(const davit::Params &params, const davit::Source &source, int lane,
                               int *clamped = nullptr)
{
    davit::Job job(params);
    job.block_order = 1;
    std::vector<Pixel> pixels;
    for (const davit::Block &block : davit::block_sequence(job)) {
        if (block.lane != lane)
            continue;
        for (int row = 0; row < 16; row++)
            for (int column = 0; column < 16; column++) {
                davit::PixelTrace trace;
                int i = block.bcol * 16 + column, j = block.brow * 16 + row;
                davit::compute_pixel(job, source, block.face, i, j, trace);
                pixels.push_back(Pixel{block.face, i, j, trace.pos.u, trace.pos.v, trace.foot.step,
                                       trace.foot.ntap_log2, false});
                if (clamped && trace.foot.clamped)
                    (*clamped)++;
            }
    }
    pixels.back().last = true;
    return pixels;
}

// make a block of drawn pixels
template <typename Draw>
std::vector<Pixel> made_block(int face, int brow, int bcol, Draw draw)
{
    std::vector<Pixel> pixels;
    for (int row = 0; row < 16; row++)
        for (int column = 0; column < 16; column++) {
            Pixel pixel{face, bcol * 16 + column, brow * 16 + row, 0, 0, 0, 0, false};
            draw(pixel);
            pixels.push_back(pixel);
        }
    pixels.back().last = true;
    return pixels;
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("aniso_filter");
    const char *source_path = "tests/cases/short_grid.hex";
    for (int index = 1; index + 1 < argc; index++)
        if (std::string(argv[index]) == "--source")
            source_path = argv[index + 1];

    Bench bench;
    const davit::Params &params = bench.params;
    bench.source = unit::load_source(params, source_path);
    std::printf("aniso_filter: W=%d H=%d\n", params.W, params.H);
    std::mt19937 &random = bench.random;
    int64_t width_q8 = int64_t(params.W) * 256, height_q8 = int64_t(params.H) * 256;

    // run each lane's share
    for (int lane = 0; lane < 4; lane++) {
        results.begin("pixels of lane " + std::to_string(lane) + " from the model, random delays");
        int clamped = 0;
        std::vector<Pixel> pixels = lane_pixels(params, bench.source, lane, &clamped);
        Timing timing;
        timing.pix_percent = 70;
        timing.req_ready_percent = 60 + 10 * lane;
        timing.out_ready_percent = 50;
        timing.latency_min = 1;
        timing.latency_max = 6 + 10 * lane;
        bench.run(results, pixels, timing);
        results.end(("taps " + std::to_string(bench.taps_run) + ", clamped pixels " + std::to_string(clamped)).c_str());
    }

    // sweep the tap counts
    for (int log2 = 0; log2 <= 3; log2++) {
        results.begin("N = " + std::to_string(1 << log2) + ", random positions");
        std::uniform_int_distribution<int64_t> u(-128, width_q8 - 129), v(-128, height_q8 - 129);
        std::uniform_int_distribution<uint32_t> step(0, 65535);
        std::vector<Pixel> pixels = made_block(4, 1, 2, [&](Pixel &pixel) {
            pixel.u = u(random);
            pixel.v = v(random);
            pixel.step = step(random) >> (random() % 8);
            pixel.ntap_log2 = log2;
        });
        Timing timing;
        timing.req_ready_percent = 50;
        timing.out_ready_percent = 70;
        timing.latency_min = 1;
        timing.latency_max = 12;
        bench.run(results, pixels, timing);
        results.end();
    }

    // use the widest clamped footprint
    {
        results.begin("clamped pixels, 8 taps at the widest spacing");
        std::uniform_int_distribution<int64_t> u(-128, width_q8 - 129);
        std::vector<Pixel> pixels = made_block(2, 0, 1, [&](Pixel &pixel) {
            pixel.u = u(random);
            pixel.v = (pixel.j & 1) ? -128 : height_q8 - 129;
            pixel.step = 65535 - (pixel.i & 3);
            pixel.ntap_log2 = 3;
        });
        bench.run(results, pixels, Timing());
        results.end();
    }

    // cross the seam at u = 0
    {
        results.begin("column wrap at u = 0 and u = W");
        std::uniform_int_distribution<int64_t> v(0, height_q8 - 512);
        std::vector<Pixel> pixels = made_block(0, 2, 0, [&](Pixel &pixel) {
            int64_t offset = int64_t(pixel.i % 16) * 37 - 300;
            pixel.u = (pixel.j & 1) ? offset - 128 : width_q8 - 128 + offset;
            pixel.v = v(random);
            pixel.step = uint32_t(pixel.j) * 40;
            pixel.ntap_log2 = pixel.j % 4;
        });
        Timing timing;
        timing.latency_max = 5;
        bench.run(results, pixels, timing);
        results.end();
    }

    // clamp rows at the poles
    {
        results.begin("clamped rows at the poles");
        std::uniform_int_distribution<int64_t> u(-128, width_q8 - 129);
        std::vector<Pixel> pixels = made_block(3, 1, 1, [&](Pixel &pixel) {
            int64_t offsets[8] = {-128, -100, -1, 0, 255, 256, 257, 511};
            int64_t offset = offsets[pixel.i % 8];
            pixel.u = u(random);
            pixel.v = (pixel.j < 8) ? offset - 128 : height_q8 - 2 * 256 + offset - 128 + 256;
            pixel.step = 300;
            pixel.ntap_log2 = pixel.i % 4;
        });
        bench.run(results, pixels, Timing());
        results.end();
    }

    // abort with taps outstanding
    {
        results.begin("job abort with taps outstanding, then a full stream");
        std::vector<Pixel> pixels = lane_pixels(params, bench.source, 1);
        Timing timing;
        timing.latency_min = 5;
        timing.latency_max = 30;
        bench.run(results, pixels, timing, 300);
        bench.run(results, lane_pixels(params, bench.source, 2), timing);
        results.end();
    }

    return results.finish();
}
