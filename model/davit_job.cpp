// davit job, reference and files
#include "davit_model.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <tuple>

namespace davit {

namespace {

const double pi = 3.14159265358979323846;

struct MissEvent {
    uint64_t index;
    int lane;
    TileId tile;
};

double floor_mod(double value, double modulus)
{
    double result = std::fmod(value, modulus);
    return result < 0 ? result + modulus : result;
}

}  // namespace

// double-precision resampler at the model's tap count
ReferenceSample reference_pixel(const Job &job, const Source &source, int face, int i, int j,
                                const Footprint &foot)
{
    const Params &params = job.params;
    const int32_t *m = job.face_m[face];
    auto coordinate = [&](int index) { return double(face_offset(index, params)) / params.F; };
    double s = coordinate(i);
    double t = coordinate(j);

    // exact tangent of na/F and footprint factor in equi-angular spacing
    double factor = 1;
    if (job_spacing(job) == 1) {
        double centre = std::tan(pi / 4 * coordinate(block_centre_column(i)));
        s = std::tan(pi / 4 * s);
        t = std::tan(pi / 4 * t);
        factor = pi / 8 * (2 + centre * centre + t * t);
    }
    double X = (m[0] * s + m[1] * t + m[2]) / 65536.0;
    double Y = (m[3] * s + m[4] * t + m[5]) / 65536.0;
    double Z = (m[6] * s + m[7] * t + m[8]) / 65536.0;

    double lon = std::atan2(X, Z);
    double rho = std::hypot(X, Z);
    double lat = std::atan2(Y, rho);
    double n = std::sqrt(X * X + Y * Y + Z * Z);
    double u = (lon / (2 * pi) + 0.5) * params.W - 0.5;
    double v = (0.5 - lat / pi) * params.H - 0.5;

    int taps = 1 << foot.ntap_log2;
    double C = params.W / (pi * params.F) * factor;
    double D = foot.clamped ? n : taps * rho;
    double step = D > 0 ? C / D : 0;

    // row clamp as in the datapath
    double y0 = std::floor(v);
    double fy = v - y0;
    int ya;
    if (y0 < 0) {
        ya = 0;
        fy = 0;
    } else if (y0 >= params.H - 1) {
        ya = params.H - 2;
        fy = 1;
    } else {
        ya = int(y0);
    }
    int yb = ya + 1;

    auto luma = [&](int row, int pixel) {
        uint32_t word = source.word(row, pixel / 2);
        return double((pixel & 1) ? (word >> 24) & 255 : (word >> 8) & 255);
    };
    auto chroma = [&](int row, int column, int shift) {
        return double((source.word(row, column) >> shift) & 255);
    };

    ReferenceSample sum{0, 0, 0};
    for (int tap = 0; tap < taps; tap++) {
        double x = u + (tap - (taps - 1) / 2.0) * step;

        double x0 = std::floor(x);
        double fx = x - x0;
        int xa = int(floor_mod(x0, params.W));
        int xb = int(floor_mod(x0 + 1, params.W));
        double top = luma(ya, xa) * (1 - fx) + luma(ya, xb) * fx;
        double bot = luma(yb, xa) * (1 - fx) + luma(yb, xb) * fx;
        sum.y += top * (1 - fy) + bot * fy;

        double xc = x / 2;
        double c0 = std::floor(xc);
        double fc = xc - c0;
        int ca = int(floor_mod(c0, params.W / 2));
        int cb = (ca + 1) % (params.W / 2);
        for (int channel = 0; channel < 2; channel++) {
            int shift = channel == 0 ? 0 : 16;
            double ctop = chroma(ya, ca, shift) * (1 - fc) + chroma(ya, cb, shift) * fc;
            double cbot = chroma(yb, ca, shift) * (1 - fc) + chroma(yb, cb, shift) * fc;
            (channel == 0 ? sum.cb : sum.cr) += ctop * (1 - fy) + cbot * fy;
        }
    }
    return ReferenceSample{sum.y / taps, sum.cb / taps, sum.cr / taps};
}

namespace {

int quantize(double value)
{
    return std::min(255, std::max(0, int(std::floor(value + 0.5))));
}

bool traced(const RunOptions &options, int face, int i, int j)
{
    if (options.trace_all)
        return true;
    for (const TracePoint &point : options.trace)
        if (point.face == face && point.i == i && point.j == j)
            return true;
    return false;
}

}  // namespace

JobResult run_job(const Job &job, const Source &source, const RunOptions &options)
{
    const Params &params = job.params;
    const int FP = params.FP();
    std::FILE *trace_file = options.trace_file ? options.trace_file : stdout;

    JobResult result;
    result.faces.assign(size_t(6) * params.face_words(), 0);
    std::memset(result.lane_misses, 0, sizeof result.lane_misses);
    std::memset(result.lane_lookups, 0, sizeof result.lane_lookups);
    std::memset(result.lane_pixels, 0, sizeof result.lane_pixels);
    std::memset(result.lane_taps, 0, sizeof result.lane_taps);
    result.clamped_pixels = 0;

    std::vector<L1Cache> lanes(4, L1Cache(job.cache));
    std::vector<MissEvent> misses;

    double error_y = 0, error_cb = 0, error_cr = 0;
    int worst = 0;
    std::vector<TracePoint> word_trace;

    // render blocks in job order
    for (const Block &block : block_sequence(job)) {
        L1Cache &cache = lanes[block.lane];
        for (int row = 0; row < 16; row++) {
            for (int column = 0; column < 16; column++) {
                int i = block.bcol * 16 + column;
                int j = block.brow * 16 + row;
                PixelTrace trace;
                trace.lane = block.lane;
                compute_pixel(job, source, block.face, i, j, trace);

                // look up each tap's tiles in program order
                int taps = 1 << trace.foot.ntap_log2;
                for (int m = 0; m < taps; m++) {
                    TapTrace &tap = trace.taps[m];
                    TileId tiles[4];
                    tap.lookups = quad_tiles(tap.quad, params, tiles);
                    for (int index = 0; index < tap.lookups; index++) {
                        uint64_t position = cache.lookups();
                        tap.lookup[index] = cache.lookup(tiles[index]);
                        if (!tap.lookup[index].hit)
                            misses.push_back(
                                MissEvent{position + block.lane * options.l2_skew, block.lane, tiles[index]});
                    }
                }
                result.lane_pixels[block.lane]++;
                result.lane_taps[block.lane] += taps;
                result.clamped_pixels += trace.foot.clamped ? 1 : 0;

                // store into the face buffer
                size_t address = (size_t(block.face) * FP + j) * (FP / 2) + i / 2;
                uint32_t &word = result.faces[address];
                if (i & 1)
                    word = (word & 0x00ffffffu) | (uint32_t(trace.out_y) << 24);
                else
                    word = (word & 0xff000000u) | pack_pair(trace.out_y, 0, trace.out_cb, trace.out_cr);

                if (options.reference) {
                    ReferenceSample ref = reference_pixel(job, source, block.face, i, j, trace.foot);
                    int delta = std::abs(int(trace.out_y) - quantize(ref.y));
                    error_y += double(delta) * delta;
                    worst = std::max(worst, delta);
                    if ((i & 1) == 0) {
                        int delta_cb = std::abs(int(trace.out_cb) - quantize(ref.cb));
                        int delta_cr = std::abs(int(trace.out_cr) - quantize(ref.cr));
                        error_cb += double(delta_cb) * delta_cb;
                        error_cr += double(delta_cr) * delta_cr;
                        worst = std::max(worst, std::max(delta_cb, delta_cr));
                    }
                }

                if (traced(options, block.face, i, j)) {
                    print_trace(trace, trace_file);
                    word_trace.push_back(TracePoint{block.face, i, j});
                }
            }
        }
    }

    for (int lane = 0; lane < 4; lane++) {
        result.lane_misses[lane] = lanes[lane].misses();
        result.lane_lookups[lane] = lanes[lane].lookups();
    }

    // L2 sees one L1 lookup per lane per step, lanes in order
    std::stable_sort(misses.begin(), misses.end(), [](const MissEvent &a, const MissEvent &b) {
        return std::tie(a.index, a.lane) < std::tie(b.index, b.lane);
    });
    L2Cache l2(job.cache);
    uint64_t step = misses.empty() ? 0 : misses.front().index;
    for (const MissEvent &miss : misses) {
        if (miss.index != step) {
            l2.end_step();
            step = miss.index;
        }
        l2.request(miss.tile);
    }
    result.l2_hits = l2.hits;
    result.l2_merges = l2.merges;
    result.tile_reads = l2.reads;

    for (const TracePoint &point : word_trace) {
        size_t address = (size_t(point.face) * FP + point.j) * (FP / 2) + point.i / 2;
        std::fprintf(trace_file, "trace %d %d %d word address=%zu data=%08x\n", point.face, point.i, point.j,
                     address, result.faces[address]);
    }

    if (options.reference) {
        double samples_y = 6.0 * FP * FP;
        double samples_c = samples_y;
        result.have_quality = true;
        result.quality.mse_y = error_y / samples_y;
        result.quality.mse_c = (error_cb + error_cr) / samples_c;
        result.quality.mse_cb = error_cb / (samples_c / 2);
        result.quality.mse_cr = error_cr / (samples_c / 2);
        auto psnr = [](double mse) { return mse > 0 ? 10 * std::log10(255.0 * 255.0 / mse) : 999.0; };
        result.quality.psnr_y = psnr(result.quality.mse_y);
        result.quality.psnr_c = psnr(result.quality.mse_c);
        result.quality.psnr_cb = psnr(result.quality.mse_cb);
        result.quality.psnr_cr = psnr(result.quality.mse_cr);
        result.quality.worst = worst;
    }

    // tangent error of the build, whatever the job's spacing, where the table reaches the band
    result.spacing = job_spacing(job);
    int last_segment = (params.F + 2 * params.P - 1) >> std::max(0, tangent_segment_bits(params.F));
    if (equiangular_build(params) && tangent_row(params.F, last_segment, job.tangent)) {
        result.have_tangent = true;
        result.tangent_error = tangent_error(params, job.tangent);
    }
    return result;
}

QualityVerdict judge_quality(const Job &job, const JobResult &result)
{
    QualityVerdict verdict;
    char line[160];

    // tangent bar wherever the build evaluates the tangent
    if (result.have_tangent) {
        verdict.tangent_judged = true;
        verdict.tangent_pass = result.tangent_error <= tangent_bar_lsb;
        if (!verdict.tangent_pass) {
            std::snprintf(line, sizeof line, "tangent error %.3f LSB of Q1.16 above %.0f LSB", result.tangent_error,
                          tangent_bar_lsb);
            verdict.misses.push_back(line);
        }
    }

    // PSNR bar of equi-angular jobs at full size
    const Params &params = job.params;
    const Params full = Params::full();
    bool full_size = params.W == full.W && params.H == full.H && params.F == full.F && params.P == full.P;
    verdict.psnr_applies = result.spacing == 1 && full_size;
    if (verdict.psnr_applies && result.have_quality) {
        verdict.psnr_judged = true;
        verdict.psnr_pass = result.quality.psnr_y >= equiangular_psnr_bar;
        if (!verdict.psnr_pass) {
            std::snprintf(line, sizeof line, "equi-angular PSNR Y %.2f dB below %.0f dB", result.quality.psnr_y,
                          equiangular_psnr_bar);
            verdict.misses.push_back(line);
        }
    }
    return verdict;
}

// files

bool read_hex(const std::string &path, std::vector<uint32_t> &words, std::string &error)
{
    std::ifstream in(path);
    if (!in) {
        error = path + ": cannot open";
        return false;
    }
    words.clear();
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        size_t comment = line.find("//");
        if (comment != std::string::npos)
            line.erase(comment);
        line.erase(0, line.find_first_not_of(" \t\r"));
        line.erase(line.find_last_not_of(" \t\r") + 1);
        if (line.empty())
            continue;
        char *end = nullptr;
        unsigned long value = std::strtoul(line.c_str(), &end, 16);
        if (*end != '\0' || line.size() > 8) {
            error = path + ":" + std::to_string(number) + ": not a hex word: " + line;
            return false;
        }
        words.push_back(uint32_t(value));
    }
    return true;
}

bool write_hex(const std::string &path, const std::vector<uint32_t> &words)
{
    std::FILE *file = std::fopen(path.c_str(), "w");
    if (!file)
        return false;
    for (uint32_t word : words)
        std::fprintf(file, "%08x\n", word);
    return std::fclose(file) == 0;
}

bool write_binary(const std::string &path, const std::vector<uint32_t> &words)
{
    std::FILE *file = std::fopen(path.c_str(), "wb");
    if (!file)
        return false;
    for (uint32_t word : words) {
        unsigned char bytes[4] = {uint8_t(word), uint8_t(word >> 8), uint8_t(word >> 16), uint8_t(word >> 24)};
        std::fwrite(bytes, 1, 4, file);
    }
    return std::fclose(file) == 0;
}

// synthetic sources

bool pattern_from_name(const std::string &name, Pattern &pattern)
{
    for (Pattern candidate : {Pattern::grid, Pattern::zoneplate, Pattern::bars, Pattern::framenum}) {
        if (name == pattern_name(candidate)) {
            pattern = candidate;
            return true;
        }
    }
    return false;
}

const char *pattern_name(Pattern pattern)
{
    switch (pattern) {
    case Pattern::grid: return "grid";
    case Pattern::zoneplate: return "zoneplate";
    case Pattern::bars: return "bars";
    case Pattern::framenum: return "framenum";
    }
    return "?";
}

uint32_t frame_word(uint32_t word, int frame)
{
    return (word & 0xff00ffffu) | (uint32_t(frame & 255) << 16);
}

int frame_of_word(uint32_t word)
{
    return int((word >> 16) & 255);
}

namespace {

uint8_t clamp8(double value)
{
    return uint8_t(std::min(255.0, std::max(0.0, std::floor(value + 0.5))));
}

// luma, Cb and Cr of one pixel position in source pixels
void grid_sample(const Params &params, double x, double y, double out[3])
{
    double lon = (x + 0.5) / params.W * 360.0 - 180.0;
    double lat = 90.0 - (y + 0.5) / params.H * 180.0;
    double pixels_per_degree = params.W / 360.0;
    double lon_distance = std::fabs(lon / 15.0 - std::round(lon / 15.0)) * 15.0 * pixels_per_degree;
    double lat_distance = std::fabs(lat / 15.0 - std::round(lat / 15.0)) * 15.0 * pixels_per_degree;
    double line = std::exp(-std::pow(std::min(lon_distance, lat_distance) / 1.2, 2));
    double base = 40.0 + (lat + 90.0) / 180.0 * 100.0;
    out[0] = base + (235.0 - base) * line;
    out[1] = 128.0 + 100.0 * std::sin(lon * pi / 180.0);
    out[2] = 128.0 + 100.0 * std::sin(lat * pi / 180.0);
}

void zoneplate_sample(const Params &params, double x, double y, double out[3])
{
    double dx = x - (params.W - 1) / 2.0;
    double dy = y - (params.H - 1) / 2.0;
    double radius = std::hypot(params.W / 2.0, params.H / 2.0);
    double phase = pi * (dx * dx + dy * dy) / (2.0 * radius);
    out[0] = 128.0 + 100.0 * std::cos(phase);
    out[1] = 128.0 + 80.0 * std::cos(2 * pi * x / 64.0);
    out[2] = 128.0 + 80.0 * std::cos(2 * pi * y / 32.0);
}

void bars_sample(const Params &params, double x, double y, double out[3])
{
    static const double colours[8][3] = {
        {180, 128, 128}, {162, 44, 142}, {131, 156, 44}, {112, 72, 58},
        {84, 184, 198},  {65, 100, 212}, {35, 212, 114}, {16, 128, 128},
    };
    if (y >= params.H * 3 / 4) {
        out[0] = 16.0 + 219.0 * x / (params.W - 1);
        out[1] = out[2] = 128.0;
        return;
    }
    int bar = std::min(7, int(x * 8 / params.W));
    for (int channel = 0; channel < 3; channel++)
        out[channel] = colours[bar][channel];
}

}  // namespace

Source make_source(const Params &params, Pattern pattern, int frame)
{
    Source source;
    source.params = params;
    source.words.resize(size_t(params.W) * params.H / 2);
    for (int y = 0; y < params.H; y++) {
        for (int pair = 0; pair < params.W / 2; pair++) {
            double even[3] = {0, 0, 0}, odd[3] = {0, 0, 0};
            auto sample = [&](double x, double out[3]) {
                switch (pattern) {
                case Pattern::grid:
                case Pattern::framenum: grid_sample(params, x, y, out); break;
                case Pattern::zoneplate: zoneplate_sample(params, x, y, out); break;
                case Pattern::bars: bars_sample(params, x, y, out); break;
                }
            };
            sample(2 * pair, even);
            sample(2 * pair + 1, odd);
            uint32_t word = pack_pair(clamp8(even[0]), clamp8(odd[0]), clamp8(even[1]), clamp8(even[2]));
            if (pattern == Pattern::framenum)
                word = frame_word(word, frame);
            source.words[size_t(y) * (params.W / 2) + pair] = word;
        }
    }
    return source;
}

}  // namespace davit
