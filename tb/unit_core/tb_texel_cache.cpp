// Texel cache test

#include <deque>
#include <memory>

#include "Vtexel_cache_harness.h"
#include "unit_common.hpp"

#ifndef SOURCE_WIDTH
#define SOURCE_WIDTH 128
#endif

namespace {

struct Request {
    int col, row;
    int gap;  // bubbles before the request is offered
};

struct Miss {
    int tx, ty, line;
};

struct PendingFill {
    Miss miss;
    uint64_t due;
};

// set neighbour timing
struct Timing {
    int rsp_ready_percent = 100;
    int miss_ready_percent = 100;
    int beat_percent = 100;
    int latency_min = 2;
    int latency_max = 2;
    bool out_of_order = false;
    uint64_t rsp_hold_until = 0;   // rsp_ready low before this cycle
    uint64_t miss_hold_until = 0;  // miss_ready low before this cycle
};

// Give every source word its own value, so that a stale or misplaced word shows.
uint32_t texel(int row, int col)
{
    return (uint32_t(row) * 1024u + uint32_t(col) + 1u) * 2654435761u;
}

class Bench {
public:
    Bench() : top(new Vtexel_cache_harness), params(unit::params_for(SOURCE_WIDTH))
    {
        top->rst = 1;
        top->job_start = 0;
        top->req_valid = 0;
        top->rsp_ready = 0;
        top->miss_ready = 0;
        top->fill_valid = 0;
        top->fill_abort = 0;
        for (int cycle = 0; cycle < 4; cycle++)
            tick();
        top->rst = 0;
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

    // clear the cache
    void job_start()
    {
        top->job_start = 1;
        tick();
        top->job_start = 0;
        top->fill_valid = 0;
        for (int cycle = 0; cycle < 20; cycle++)
            tick();
    }

    int single_col(int tx, int variant) const { return tx * params.TWW() + variant % (params.TWW() - 1); }
    int single_row(int ty, int variant) const { return ty * params.TH + variant % (params.TH - 1); }
    Request at_tile(int tx, int ty, int gap, int variant = 0) const
    {
        return Request{single_col(tx, variant), single_row(ty, variant), gap};
    }

    // collect a lane's taps
    std::vector<Request> job_stream(int lane) const
    {
        davit::Job job(params);
        job.block_order = 1;
        davit::Source source = davit::make_source(params, davit::Pattern::grid);
        std::vector<Request> requests;
        for (const davit::Block &block : davit::block_sequence(job)) {
            if (block.lane != lane)
                continue;
            for (int row = 0; row < 16; row++)
                for (int column = 0; column < 16; column++) {
                    davit::PixelTrace trace;
                    davit::compute_pixel(job, source, block.face, block.bcol * 16 + column, block.brow * 16 + row,
                                         trace);
                    for (int m = 0; m < (1 << trace.foot.ntap_log2); m++)
                        requests.push_back(Request{trace.taps[m].quad.ca, trace.taps[m].quad.ya, 0});
                }
        }
        return requests;
    }

    // Run a request stream and compare misses, responses and the miss count with the model.
    void run(unit::Results &results, const std::vector<Request> &requests, const Timing &timing,
             std::vector<uint64_t> *accepted_at = nullptr)
    {
        // run the model
        davit::L1Cache model(davit::CacheGeometry::for_tile(params));
        std::vector<Miss> misses;
        for (const Request &request : requests) {
            davit::Quad quad;
            quad.ya = request.row;
            quad.yb = request.row + 1;
            quad.ca = request.col;
            quad.cb = (request.col + 1) % (params.W / 2);
            davit::TileId tiles[4];
            int count = davit::quad_tiles(quad, params, tiles);
            for (int index = 0; index < count; index++) {
                davit::L1Lookup lookup = model.lookup(tiles[index]);
                if (!lookup.hit)
                    misses.push_back(Miss{tiles[index].tx, tiles[index].ty, lookup.line});
            }
        }

        std::uniform_int_distribution<int> percent(0, 99);
        std::uniform_int_distribution<int> latency(timing.latency_min, timing.latency_max);
        size_t next_request = 0, next_response = 0, next_miss = 0;
        int gap = requests.empty() ? 0 : requests[0].gap;
        std::deque<PendingFill> pending;
        bool filling = false;
        PendingFill current{};
        int beat = 0;
        bool line_waiting[64] = {};
        uint64_t last_progress = cycles;

        while (true) {
            bool finished = next_request == requests.size() && next_response == requests.size() &&
                            next_miss == misses.size() && pending.empty() && !filling;
            if (finished && cycles - last_progress > 30)
                break;
            if (cycles - last_progress > 20000) {
                results.error("hang: %zu of %zu requests taken, %zu responses, %zu of %zu misses, %zu fills waiting",
                              next_request, requests.size(), next_response, next_miss, misses.size(), pending.size());
                break;
            }

            // drive the lane side
            bool offer = next_request < requests.size() && gap == 0;
            top->req_valid = offer;
            if (offer) {
                top->req_col = requests[next_request].col;
                top->req_row = requests[next_request].row;
            }
            top->rsp_ready = cycles >= timing.rsp_hold_until && percent(random) < timing.rsp_ready_percent;
            top->miss_ready = cycles >= timing.miss_hold_until && percent(random) < timing.miss_ready_percent;

            // drive the fill bus
            top->fill_valid = 0;
            top->fill_last = 0;
            if (!filling && !pending.empty()) {
                size_t pick = pending.size();
                for (size_t index = 0; index < pending.size(); index++) {
                    if (pending[index].due <= cycles) {
                        pick = index;
                        if (!timing.out_of_order || percent(random) < 50)
                            break;
                    }
                }
                if (pick < pending.size()) {
                    current = pending[pick];
                    pending.erase(pending.begin() + long(pick));
                    filling = true;
                    beat = 0;
                }
            }
            if (filling && percent(random) < timing.beat_percent) {
                int tww = params.TWW();
                int word = 2 * beat;
                int row = current.miss.ty * params.TH + word / tww;
                int col = current.miss.tx * tww + word % tww;
                top->fill_valid = 1;
                top->fill_line = current.miss.line;
                top->fill_beat = beat;
                top->fill_data = (uint64_t(texel(row, col + 1)) << 32) | texel(row, col);
                top->fill_last = beat == 63;
            }

            top->clk = 0;
            top->eval();

            if (offer && top->req_ready) {
                if (accepted_at)
                    accepted_at->push_back(cycles);
                next_request++;
                gap = next_request < requests.size() ? requests[next_request].gap : 0;
                last_progress = cycles;
            } else if (gap > 0) {
                gap--;
            }

            if (top->rsp_valid && top->rsp_ready) {
                if (next_response >= next_request) {
                    results.error("response without a request");
                } else {
                    const Request &request = requests[next_response];
                    int cb = (request.col + 1) % (params.W / 2);
                    uint32_t want[4] = {texel(request.row, request.col), texel(request.row, cb),
                                        texel(request.row + 1, request.col), texel(request.row + 1, cb)};
                    for (int index = 0; index < 4; index++) {
                        uint32_t got = top->rsp_data[index];
                        if (got != want[index]) {
                            results.error("response %zu (row %d col %d) word %d is %08x, source %08x", next_response,
                                          request.row, request.col, index, got, want[index]);
                            break;
                        }
                    }
                }
                next_response++;
                last_progress = cycles;
            }

            if (top->miss_valid && top->miss_ready) {
                Miss got{top->miss_tx, top->miss_ty, top->miss_line};
                if (next_miss >= misses.size()) {
                    results.error("extra miss on tile (%d,%d) line %d", got.tx, got.ty, got.line);
                } else {
                    const Miss &want = misses[next_miss];
                    results.check(got.tx == want.tx && got.ty == want.ty && got.line == want.line,
                                  "miss %zu is tile (%d,%d) line %d, model tile (%d,%d) line %d", next_miss, got.tx,
                                  got.ty, got.line, want.tx, want.ty, want.line);
                }
                results.check(!line_waiting[got.line & 63], "line %d allocated again while its fill is pending",
                              got.line);
                line_waiting[got.line & 63] = true;
                pending.push_back(PendingFill{got, cycles + latency(random)});
                next_miss++;
                last_progress = cycles;
            }

            if (top->fill_valid) {
                last_progress = cycles;
                if (beat == 63) {
                    filling = false;
                    line_waiting[current.miss.line & 63] = false;
                }
                beat++;
            }

            top->clk = 1;
            top->eval();
            cycles++;
        }
        top->req_valid = 0;
        top->fill_valid = 0;
        top->fill_last = 0;
        results.check(top->miss_count == model.misses(), "miss counter %u, model %llu", top->miss_count,
                      (unsigned long long)model.misses());
        results.check(next_miss == misses.size(), "%zu misses seen, model %zu", next_miss, misses.size());
        last_misses = model.misses();
        last_lookups = model.lookups();
    }

    std::unique_ptr<Vtexel_cache_harness> top;
    davit::Params params;
    uint64_t cycles = 0;
    uint64_t last_misses = 0, last_lookups = 0;
    std::mt19937 random{777};
};

std::string figures(const Bench &bench)
{
    return "lookups " + std::to_string(bench.last_lookups) + ", misses " + std::to_string(bench.last_misses);
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("texel_cache");
    Bench bench;
    const davit::Params &params = bench.params;
    std::printf("texel_cache: W=%d H=%d\n", params.W, params.H);

    // replay job streams
    for (int lane = 0; lane < 4; lane++) {
        if (params.W != 128 && lane > 1)
            break;
        results.begin("request stream of lane " + std::to_string(lane) + ", random timing");
        bench.job_start();
        std::vector<Request> requests = bench.job_stream(lane);
        std::uniform_int_distribution<int> bubble(0, 9);
        for (Request &request : requests)
            request.gap = bubble(bench.random) < 3 ? bubble(bench.random) : 0;
        Timing timing;
        timing.rsp_ready_percent = 70;
        timing.miss_ready_percent = 60;
        timing.beat_percent = 80;
        timing.latency_min = 1;
        timing.latency_max = 120;
        timing.out_of_order = true;
        bench.run(results, requests, timing);
        results.end(figures(bench).c_str());
    }

    // pair lookups in one set
    int tiles_x = params.W / params.TW;
    for (int distance = 1; distance <= 6; distance++) {
        for (int other = 0; other < 2; other++) {
            results.begin(std::string("R4 same set at distance ") + std::to_string(distance) +
                          (other ? ", other tile (replacement state)" : ", same tile (tags)"));
            std::string seen;
            for (int spacer = 0; spacer < 3; spacer++) {
                bench.job_start();
                std::vector<Request> requests;

                // warm the spacer tile in set 1
                requests.push_back(bench.at_tile(1, 0, 0));
                requests.push_back(bench.at_tile(5 % tiles_x, 1, 0));

                // miss in set 0, then repeat
                requests.push_back(bench.at_tile(0, 0, 300, distance));
                for (int index = 1; index < distance; index++) {
                    if (spacer == 1)
                        requests.push_back(bench.at_tile(1, 0, 0, index));
                    else if (spacer == 2)
                        requests.push_back(bench.at_tile(2, 1, 0, index));
                }
                int bubbles = spacer == 0 ? distance - 1 : 0;
                requests.push_back(other ? bench.at_tile(4, 0, bubbles, 3) : bench.at_tile(0, 0, bubbles, 5));

                // look both up again
                requests.push_back(bench.at_tile(0, 0, 12, 7));
                requests.push_back(bench.at_tile(4, 0, 0, 9));
                Timing timing;
                timing.latency_min = 4;
                timing.latency_max = 4;
                std::vector<uint64_t> accepted;
                bench.run(results, requests, timing, &accepted);
                size_t c_index = 3 + (spacer == 0 ? 0 : distance - 1);
                seen += " " + std::to_string(accepted[c_index] - accepted[2]);
            }
            results.end(("accepted at distances" + seen).c_str());
        }
    }

    // stall on a full miss queue
    {
        results.begin("same-set misses while the miss queue is full");
        bench.job_start();
        std::vector<Request> requests;
        int ty_step = std::max(1, 4 % (params.H / params.TH));
        for (int index = 0; index < 12; index++) {
            int tx = (4 * index) % tiles_x;
            int ty = ((4 * index) / tiles_x * ty_step) % (params.H / params.TH);
            requests.push_back(bench.at_tile(tx, ty, index % 3, index));
            requests.push_back(bench.at_tile(0, 0, 0, index));
        }
        Timing timing;
        timing.miss_hold_until = bench.cycles + 60;
        timing.miss_ready_percent = 30;
        timing.latency_min = 1;
        timing.latency_max = 40;
        bench.run(results, requests, timing);
        results.end(figures(bench).c_str());
    }

    // hold a victim by reference
    if (params.W >= 256) {
        results.begin("victim held by a waiting response is not reallocated");
        bench.job_start();
        std::vector<Request> requests;
        for (int way = 0; way < 4; way++)
            requests.push_back(bench.at_tile(4 * way, 0, 0, way));
        requests.push_back(bench.at_tile(4, 0, 400, 1));
        requests.push_back(bench.at_tile(8, 0, 0, 2));
        requests.push_back(bench.at_tile(0, 0, 0, 3));
        requests.push_back(bench.at_tile(0, 4, 0, 4));
        requests.push_back(bench.at_tile(4, 4, 0, 5));
        requests.push_back(bench.at_tile(0, 0, 0, 6));
        Timing timing;
        timing.latency_min = 1;
        timing.latency_max = 3;
        timing.rsp_hold_until = bench.cycles + 1200;
        bench.run(results, requests, timing);
        results.end(figures(bench).c_str());

        results.begin("random conflicts in two sets, every victim busy");
        bench.job_start();
        requests.clear();
        std::uniform_int_distribution<int> pick(0, 15), gap(0, 3);
        for (int index = 0; index < 3000; index++) {
            int choice = pick(bench.random);
            int tx = 4 * (choice % 4) + (choice >= 8 ? 1 : 0);
            int ty = 4 * ((choice / 4) % 2);
            requests.push_back(bench.at_tile(tx, ty, gap(bench.random) == 0 ? gap(bench.random) : 0, index));
        }
        timing = Timing();
        timing.rsp_ready_percent = 40;
        timing.miss_ready_percent = 70;
        timing.beat_percent = 70;
        timing.latency_min = 1;
        timing.latency_max = 200;
        timing.out_of_order = true;
        bench.run(results, requests, timing);
        results.end(figures(bench).c_str());
    }

    // hit a filling line
    {
        results.begin("hit on a line whose fill is running");
        bench.job_start();
        std::vector<Request> requests;
        requests.push_back(bench.at_tile(2, 1, 0, 1));
        for (int index = 0; index < 6; index++)
            requests.push_back(bench.at_tile(2, 1, 5 * index, 13 - index));
        Timing timing;
        timing.beat_percent = 15;
        timing.latency_min = 10;
        timing.latency_max = 10;
        bench.run(results, requests, timing);
        results.end();
    }

    // cross tile corners
    {
        results.begin("quads on tile corners and the column wrap");
        bench.job_start();
        std::vector<Request> requests;
        int last_col = params.W / 2 - 1;
        for (int ty = 0; ty < params.H / params.TH; ty++)
            for (int tx = 0; tx < tiles_x; tx++) {
                requests.push_back(Request{tx * params.TWW() + params.TWW() - 1, ty * params.TH + params.TH - 1 -
                                                                                     (ty == params.H / params.TH - 1),
                                           0});
                requests.push_back(Request{last_col, ty * params.TH + (ty & 1) * 7, 0});
            }
        requests.push_back(Request{last_col, params.H - 2, 0});
        requests.push_back(Request{0, 0, 0});
        Timing timing;
        timing.latency_min = 1;
        timing.latency_max = 60;
        timing.beat_percent = 90;
        timing.out_of_order = true;
        bench.run(results, requests, timing);
        results.end(figures(bench).c_str());
    }

    // count requests taken while held
    {
        results.begin("requests open at once are bounded by the response queue");
        bench.job_start();
        std::vector<Request> requests;
        for (int index = 0; index < 40; index++)
            requests.push_back(bench.at_tile(index % tiles_x, 0, 0, index));
        Timing timing;
        timing.rsp_hold_until = bench.cycles + 500;
        std::vector<uint64_t> accepted;
        bench.run(results, requests, timing, &accepted);
        size_t early = 0;
        for (uint64_t cycle : accepted)
            early += cycle < timing.rsp_hold_until;
        // the two-entry request buffer ahead of T0 counts too
        results.check(early <= 12, "%zu requests taken while no response could leave, at most 2 in the request "
                                   "buffer, 8 in the queue and 2 in the output buffer", early);
        results.end(("taken while held " + std::to_string(early)).c_str());
    }

    // abort the fills
    {
        results.begin("fill_abort with misses outstanding, then a job");
        bench.job_start();
        bench.top->rsp_ready = 1;
        bench.top->miss_ready = 0;
        for (int index = 0, cycle = 0; index < 6 && cycle < 100; cycle++) {
            bench.top->req_valid = 1;
            bench.top->req_col = bench.single_col(index % tiles_x, index);
            bench.top->req_row = bench.single_row(index / tiles_x, index);
            bench.top->clk = 0;
            bench.top->eval();
            if (bench.top->req_ready)
                index++;
            bench.tick();
        }
        bench.top->req_valid = 0;
        for (int cycle = 0; cycle < 10; cycle++)
            bench.tick();
        bench.top->fill_abort = 1;
        bench.tick();
        bench.top->fill_abort = 0;
        bench.top->miss_ready = 1;
        int ready_cycles = 0, miss_cycles = 0, response_cycles = 0;
        bench.top->req_valid = 1;
        for (int cycle = 0; cycle < 200; cycle++) {
            bench.top->clk = 0;
            bench.top->eval();
            ready_cycles += bench.top->req_ready;
            miss_cycles += bench.top->miss_valid;
            response_cycles += bench.top->rsp_valid && cycle > 4;
            bench.tick();
        }
        bench.top->req_valid = 0;
        results.check(ready_cycles == 0, "req_ready high in %d cycles after fill_abort", ready_cycles);
        results.check(miss_cycles == 0, "miss_valid high in %d cycles after fill_abort", miss_cycles);
        results.check(response_cycles == 0, "rsp_valid high in %d cycles after fill_abort", response_cycles);
        bench.job_start();
        std::vector<Request> requests = bench.job_stream(3);
        requests.resize(std::min<size_t>(requests.size(), 2000));
        Timing timing;
        timing.latency_min = 1;
        timing.latency_max = 50;
        bench.run(results, requests, timing);
        results.end(figures(bench).c_str());
    }

    return results.finish();
}
