// davit datapath and caches
#include "davit_model.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

namespace davit {

namespace {

const double pi = 3.14159265358979323846;

int64_t floor_mod(int64_t value, int64_t modulus)
{
    int64_t result = value % modulus;
    return result < 0 ? result + modulus : result;
}

int64_t wrap24(int64_t value)
{
    int64_t low = value & 0xffffff;
    return low >= (1 << 23) ? low - (1 << 24) : low;
}

int log2_exact(int value)
{
    int bits = 0;
    while ((1 << bits) < value)
        bits++;
    return bits;
}

const int32_t cube_matrices[6][9] = {
    {0, 0, 65536, 0, -65536, 0, -65536, 0, 0},
    {0, 0, -65536, 0, -65536, 0, 65536, 0, 0},
    {65536, 0, 0, 0, 0, 65536, 0, 65536, 0},
    {65536, 0, 0, 0, 0, -65536, 0, -65536, 0},
    {65536, 0, 0, 0, -65536, 0, 0, 0, 65536},
    {-65536, 0, 0, 0, -65536, 0, 0, 0, -65536},
};

}  // namespace

// constants

uint32_t face_rf(int F)
{
    return uint32_t(std::floor(16777216.0 / F + 0.5));
}

uint32_t default_cq(const Params &params)
{
    return uint32_t(std::floor(65536.0 * params.W / (pi * params.F) + 0.5));
}

int32_t atan_table(int i)
{
    return int32_t(std::floor(std::atan(std::ldexp(1.0, -i)) / (2 * pi) * 16777216.0 + 0.5));
}

uint32_t recip_table(int k)
{
    return uint32_t(std::floor(4096.0 / (1.0 + (k + 0.5) / 64.0) + 0.5));
}

const int32_t *default_matrix(int face)
{
    return cube_matrices[face];
}

CacheGeometry CacheGeometry::for_tile(const Params &params)
{
    CacheGeometry geometry;
    geometry.l1_lines = 8192 / params.tile_words();
    geometry.l1_ways = 4;
    geometry.l2_tiles = 10240 / params.tile_words();
    geometry.l2_ways = 5;
    return geometry;
}

Job::Job(const Params &p) : params(p), cache(CacheGeometry::for_tile(p)), cq(default_cq(p))
{
    for (int face = 0; face < 6; face++)
        for (int index = 0; index < 9; index++)
            face_m[face][index] = cube_matrices[face][index];
}

// face coordinate

int64_t face_coord(int index, const Params &params)
{
    int64_t na = 2 * (index - params.P) + 1 - params.F;
    return (na * int64_t(face_rf(params.F)) + 128) >> 8;
}

void direction(int64_t A, int64_t B, int spacing, int64_t &s, int64_t &t)
{
    // equi-angular spacing is reserved and gives the cube result
    (void)spacing;
    s = A;
    t = B;
}

// rotation

World rotate(const int32_t m[9], int64_t s, int64_t t)
{
    World world;
    world.X = (m[0] * s + m[1] * t + int64_t(m[2]) * 65536 + 32768) >> 16;
    world.Y = (m[3] * s + m[4] * t + int64_t(m[5]) * 65536 + 32768) >> 16;
    world.Z = (m[6] * s + m[7] * t + int64_t(m[8]) * 65536 + 32768) >> 16;
    return world;
}

// CORDIC

Cordic cordic_vectoring(int64_t x, int64_t y, int64_t z)
{
    for (int i = 0; i < cordic_iterations; i++) {
        int64_t x_shift = x >> i;
        int64_t y_shift = y >> i;
        if (y >= 0) {
            x += y_shift;
            y -= x_shift;
            z += atan_table(i);
        } else {
            x -= y_shift;
            y += x_shift;
            z -= atan_table(i);
        }
    }
    return Cordic{x, y, z};
}

int64_t cordic_magnitude(int64_t x_final)
{
    return (x_final * kinv + 32768) >> 16;
}

Angles angles(const World &world)
{
    Angles result;

    // longitude pass
    int64_t x = world.Z * 4;
    int64_t y = world.X * 4;
    int64_t z = 0;
    if (world.Z < 0) {
        x = -x;
        y = -y;
        z = world.X >= 0 ? (1 << 23) : -(1 << 23);
    }
    Cordic first = cordic_vectoring(x, y, z);
    result.lon = wrap24(first.z);
    result.rho = cordic_magnitude(first.x);

    // latitude pass
    Cordic second = cordic_vectoring(result.rho, world.Y * 4, 0);
    result.lat = second.z;
    result.n = cordic_magnitude(second.x);
    return result;
}

// source coordinates

SourcePos source_pos(int64_t lon, int64_t lat, const Params &params)
{
    int64_t lon18 = lon >> 6;
    int64_t lat18 = lat >> 6;
    SourcePos pos;
    pos.u = ((((lon18 + (1 << 17)) & ((1 << 18) - 1)) * params.W) >> 10) - 128;
    pos.v = ((((1 << 16) - lat18) * 2 * params.H) >> 10) - 128;
    return pos;
}

// footprint

Footprint footprint(int64_t rho, int64_t n, uint32_t cq)
{
    Footprint foot;
    foot.clamped = true;
    foot.ntap_log2 = 3;
    foot.D = n;
    for (int bits = 0; bits <= 3; bits++) {
        if (n <= (rho << bits)) {
            foot.clamped = false;
            foot.ntap_log2 = bits;
            foot.D = rho << bits;
            break;
        }
    }
    if (foot.D < 1)
        foot.D = 1;

    int e = 63 - __builtin_clzll(uint64_t(foot.D));
    int k = e >= 6 ? int((foot.D >> (e - 6)) & 63) : int((foot.D << (6 - e)) & 63);
    uint64_t step = (uint64_t(cq) * recip_table(k) + (uint64_t(1) << (e + 1))) >> (e + 2);
    foot.e = e;
    foot.k = k;
    foot.step = uint32_t(std::min<uint64_t>(step, 65535));
    return foot;
}

int64_t tap_u(int64_t u, int m, int ntap_log2, uint32_t step)
{
    int64_t offset = int64_t(2 * m + 1 - (1 << ntap_log2)) * step;
    return u + (offset >> 1);
}

// bilinear tap

Quad tap_quad(int64_t x, int64_t y, const Params &params)
{
    Quad quad;
    quad.x = x;
    quad.y = y;

    int64_t x0 = x >> 8;
    int64_t y0 = y >> 8;
    quad.fx = int(x & 255);
    quad.fy = int(y & 255);
    if (y0 < 0) {
        quad.ya = 0;
        quad.fy = 0;
    } else if (y0 >= params.H - 1) {
        quad.ya = params.H - 2;
        quad.fy = 256;
    } else {
        quad.ya = int(y0);
    }
    quad.yb = quad.ya + 1;
    quad.xa = int(floor_mod(x0, params.W));
    quad.xb = int(floor_mod(x0 + 1, params.W));

    int64_t xc = x >> 1;
    quad.fcx = int(xc & 255);
    quad.ca = int(floor_mod(xc >> 8, params.W / 2));
    quad.cb = int(floor_mod(quad.ca + 1, params.W / 2));
    return quad;
}

TapValue bilinear(const Quad &quad, const uint32_t words[4])
{
    // luma of pixels xa and xb in rows ya (words 0, 1) and yb (words 2, 3)
    auto luma = [&](int row_base, int pixel, bool second) -> uint32_t {
        uint32_t word;
        if (!second || (quad.xa & 1) == 0)
            word = words[row_base];
        else
            word = words[row_base + 1];
        return (pixel & 1) ? (word >> 24) & 255 : (word >> 8) & 255;
    };

    auto blend = [](uint32_t a, uint32_t b, uint32_t c, uint32_t d, int fx, int fy) {
        uint32_t top = a * (256 - fx) + b * fx;
        uint32_t bot = c * (256 - fx) + d * fx;
        return top * (256 - fy) + bot * fy;
    };

    TapValue value;
    value.y = blend(luma(0, quad.xa, false), luma(0, quad.xb, true), luma(2, quad.xa, false),
                    luma(2, quad.xb, true), quad.fx, quad.fy);
    value.cb = blend(words[0] & 255, words[1] & 255, words[2] & 255, words[3] & 255, quad.fcx, quad.fy);
    value.cr = blend((words[0] >> 16) & 255, (words[1] >> 16) & 255, (words[2] >> 16) & 255,
                     (words[3] >> 16) & 255, quad.fcx, quad.fy);
    return value;
}

uint8_t accumulate(uint64_t sum, int ntap_log2)
{
    return uint8_t((sum + (uint64_t(1) << (15 + ntap_log2))) >> (16 + ntap_log2));
}

uint32_t pack_pair(uint8_t y0, uint8_t y1, uint8_t cb, uint8_t cr)
{
    return (uint32_t(y1) << 24) | (uint32_t(cr) << 16) | (uint32_t(y0) << 8) | cb;
}

void Source::quad_words(const Quad &quad, uint32_t out[4]) const
{
    out[0] = word(quad.ya, quad.ca);
    out[1] = word(quad.ya, quad.cb);
    out[2] = word(quad.yb, quad.ca);
    out[3] = word(quad.yb, quad.cb);
}

int quad_tiles(const Quad &quad, const Params &params, TileId tiles[4])
{
    int tww = params.TWW();
    TileId corners[4] = {
        {quad.ca / tww, quad.ya / params.TH},
        {quad.cb / tww, quad.ya / params.TH},
        {quad.ca / tww, quad.yb / params.TH},
        {quad.cb / tww, quad.yb / params.TH},
    };
    int count = 0;
    for (const TileId &corner : corners) {
        bool repeat = false;
        for (int index = 0; index < count; index++)
            repeat = repeat || tiles[index] == corner;
        if (!repeat)
            tiles[count++] = corner;
    }
    return count;
}

// L1 texel cache

L1Cache::L1Cache(const CacheGeometry &geometry)
    : sets(geometry.l1_sets()), ways(geometry.l1_ways), set_bits_y(log2_exact(sets) - 2)
{
    reset();
}

void L1Cache::reset()
{
    tag_tx.assign(sets * ways, 0);
    tag_ty.assign(sets * ways, 0);
    valid.assign(sets * ways, false);
    pointer.assign(sets, 0);
    miss_count = 0;
    lookup_count = 0;
}

int L1Cache::set_of(const TileId &tile) const
{
    return ((tile.ty & ((1 << set_bits_y) - 1)) << 2) | (tile.tx & 3);
}

L1Lookup L1Cache::lookup(const TileId &tile)
{
    L1Lookup result;
    result.tile = tile;
    result.set = set_of(tile);
    lookup_count++;

    for (int way = 0; way < ways; way++) {
        int line = result.set * ways + way;
        if (valid[line] && tag_tx[line] == tile.tx && tag_ty[line] == tile.ty) {
            result.hit = true;
            result.way = way;
            result.line = line;
            return result;
        }
    }

    // allocate at the FIFO pointer
    result.hit = false;
    result.way = pointer[result.set];
    result.line = result.set * ways + result.way;
    valid[result.line] = true;
    tag_tx[result.line] = tile.tx;
    tag_ty[result.line] = tile.ty;
    pointer[result.set] = (pointer[result.set] + 1) % ways;
    miss_count++;
    return result;
}

// L2 tile buffer

L2Cache::L2Cache(const CacheGeometry &geometry)
    : sets(geometry.l2_sets()), ways(geometry.l2_ways), set_bits_y(log2_exact(sets) - 2)
{
    reset();
}

void L2Cache::reset()
{
    tag_tx.assign(sets * ways, 0);
    tag_ty.assign(sets * ways, 0);
    valid.assign(sets * ways, false);
    issued.assign(sets * ways, false);
    pointer.assign(sets, 0);
    pending.clear();
    hits = merges = reads = 0;
}

int L2Cache::set_of(const TileId &tile) const
{
    return ((tile.ty & ((1 << set_bits_y) - 1)) << 2) | (tile.tx & 3);
}

L2Result L2Cache::request(const TileId &tile)
{
    int set = set_of(tile);
    for (int way = 0; way < ways; way++) {
        int entry = set * ways + way;
        if (valid[entry] && tag_tx[entry] == tile.tx && tag_ty[entry] == tile.ty) {
            if (issued[entry]) {
                hits++;
                return L2Result::hit;
            }
            merges++;
            return L2Result::merge;
        }
    }

    int entry = set * ways + pointer[set];
    pointer[set] = (pointer[set] + 1) % ways;
    valid[entry] = true;
    issued[entry] = false;
    tag_tx[entry] = tile.tx;
    tag_ty[entry] = tile.ty;
    pending.push_back(entry);
    reads++;
    return L2Result::read;
}

void L2Cache::end_step()
{
    for (int entry : pending)
        issued[entry] = true;
    pending.clear();
}

// one pixel

void compute_pixel(const Job &job, const Source &source, int face, int i, int j, PixelTrace &trace)
{
    const Params &params = job.params;
    trace.face = face;
    trace.i = i;
    trace.j = j;
    trace.A = face_coord(i, params);
    trace.B = face_coord(j, params);
    direction(trace.A, trace.B, job.spacing, trace.s, trace.t);
    trace.world = rotate(job.face_m[face], trace.s, trace.t);
    trace.angles = angles(trace.world);
    trace.pos = source_pos(trace.angles.lon, trace.angles.lat, params);
    trace.foot = footprint(trace.angles.rho, trace.angles.n, job.cq);

    trace.sum_y = trace.sum_cb = trace.sum_cr = 0;
    int taps = 1 << trace.foot.ntap_log2;
    for (int m = 0; m < taps; m++) {
        TapTrace &tap = trace.taps[m];
        tap.um = tap_u(trace.pos.u, m, trace.foot.ntap_log2, trace.foot.step);
        tap.quad = tap_quad(tap.um, trace.pos.v, params);
        source.quad_words(tap.quad, tap.words);
        tap.value = bilinear(tap.quad, tap.words);
        tap.lookups = 0;
        trace.sum_y += tap.value.y;
        trace.sum_cb += tap.value.cb;
        trace.sum_cr += tap.value.cr;
    }
    trace.out_y = accumulate(trace.sum_y, trace.foot.ntap_log2);
    trace.out_cb = accumulate(trace.sum_cb, trace.foot.ntap_log2);
    trace.out_cr = accumulate(trace.sum_cr, trace.foot.ntap_log2);
}

void print_trace(const PixelTrace &trace, std::FILE *file)
{
    char head[64];
    std::snprintf(head, sizeof head, "trace %d %d %d", trace.face, trace.i, trace.j);
    std::fprintf(file, "%s lane=%d\n", head, trace.lane);
    std::fprintf(file, "%s coord A=%lld B=%lld s=%lld t=%lld\n", head, (long long)trace.A,
                 (long long)trace.B, (long long)trace.s, (long long)trace.t);
    std::fprintf(file, "%s world X=%lld Y=%lld Z=%lld\n", head, (long long)trace.world.X,
                 (long long)trace.world.Y, (long long)trace.world.Z);
    std::fprintf(file, "%s angle lon=%lld rho=%lld lat=%lld n=%lld\n", head, (long long)trace.angles.lon,
                 (long long)trace.angles.rho, (long long)trace.angles.lat, (long long)trace.angles.n);
    std::fprintf(file, "%s source u=%lld v=%lld\n", head, (long long)trace.pos.u, (long long)trace.pos.v);
    std::fprintf(file, "%s foot N=%d log2=%d clamped=%d D=%lld e=%d k=%d step=%u\n", head,
                 1 << trace.foot.ntap_log2, trace.foot.ntap_log2, trace.foot.clamped ? 1 : 0,
                 (long long)trace.foot.D, trace.foot.e, trace.foot.k, trace.foot.step);
    int taps = 1 << trace.foot.ntap_log2;
    for (int m = 0; m < taps; m++) {
        const TapTrace &tap = trace.taps[m];
        const Quad &quad = tap.quad;
        std::fprintf(file,
                     "%s tap m=%d um=%lld v=%lld ya=%d yb=%d xa=%d xb=%d ca=%d cb=%d fx=%d fy=%d fcx=%d "
                     "words=%08x,%08x,%08x,%08x y=%u cb=%u cr=%u\n",
                     head, m, (long long)tap.um, (long long)quad.y, quad.ya, quad.yb, quad.xa, quad.xb,
                     quad.ca, quad.cb, quad.fx, quad.fy, quad.fcx, tap.words[0], tap.words[1], tap.words[2],
                     tap.words[3], tap.value.y, tap.value.cb, tap.value.cr);
        for (int index = 0; index < tap.lookups; index++) {
            const L1Lookup &lookup = tap.lookup[index];
            std::fprintf(file, "%s tile m=%d tx=%d ty=%d %s set=%d way=%d line=%d\n", head, m, lookup.tile.tx,
                         lookup.tile.ty, lookup.hit ? "hit" : "miss", lookup.set, lookup.way, lookup.line);
        }
    }
    std::fprintf(file, "%s out sum_y=%llu sum_cb=%llu sum_cr=%llu y=%u cb=%u cr=%u\n", head,
                 (unsigned long long)trace.sum_y, (unsigned long long)trace.sum_cb,
                 (unsigned long long)trace.sum_cr, trace.out_y, trace.out_cb, trace.out_cr);
}

// block order and dealing

std::vector<Block> block_sequence(const Job &job)
{
    std::vector<Block> blocks;
    int count = job.params.blocks_per_row();
    for (int face = 0; face < 6; face++) {
        for (int brow = 0; brow < count; brow++) {
            for (int index = 0; index < count; index++) {
                bool reverse = job.block_order == 1 && (brow & 1);
                int bcol = reverse ? count - 1 - index : index;
                int lane = int(blocks.size() % 4);
                blocks.push_back(Block{face, brow, bcol, lane});
            }
        }
    }
    return blocks;
}

// SDRAM cost

SdramCost sdram_cost(const Params &params, const SdramTiming &timing, uint64_t tile_reads)
{
    SdramCost cost;
    int tile_bursts = params.tile_words() / timing.burst;
    cost.tile_read_cycles = std::max(timing.trcd + tile_bursts * timing.burst, timing.tras) + timing.cas + timing.trp;

    // a line piece of more than one burst breaks the constant stride of a command
    int piece_bursts = std::max(1, params.TWW() / timing.burst);
    int tiles_per_page = std::max(1, 512 / params.tile_words());
    int pages_per_line = (params.tiles_x() + tiles_per_page - 1) / tiles_per_page;
    cost.vin_commands_per_line = pages_per_line * piece_bursts;
    cost.vin_bursts_per_command = std::min(tiles_per_page, params.tiles_x());
    int write_cycles = std::max(timing.trcd + cost.vin_bursts_per_command * timing.burst, timing.tras) + timing.twr +
                       timing.trp;
    cost.vin_line_cycles = cost.vin_commands_per_line * write_cycles;

    // face lines, split where they cross a page
    int line_words = params.FP() / 2;
    int face_lines = 6 * params.FP();
    double face_read = 0, face_write = 0;
    for (int line = 0; line < face_lines; line++) {
        int first = line * line_words;
        int last = first + line_words - 1;
        for (int page = first / 512; page <= last / 512; page++) {
            int words = std::min(last, page * 512 + 511) - std::max(first, page * 512) + 1;
            int bursts = (words + timing.burst - 1) / timing.burst;
            int busy = std::max(timing.trcd + bursts * timing.burst, timing.tras);
            face_read += busy + timing.cas + timing.trp;
            face_write += busy + timing.twr + timing.trp;
        }
    }
    cost.face_write_cycles_per_job = face_write;
    cost.vout_cycles_per_frame = face_read;

    double cycles_per_second = timing.clock_mhz * 1e6;
    cost.tile_read_cycles_per_job = double(tile_reads) * cost.tile_read_cycles;
    cost.vin_cycles_per_frame = double(cost.vin_line_cycles) * params.H;
    cost.tile_share = cost.tile_read_cycles_per_job * 10.0 / cycles_per_second;
    cost.vin_share = cost.vin_cycles_per_frame * 30.0 / cycles_per_second;
    cost.face_share = face_write * 10.0 / cycles_per_second;
    cost.vout_share = face_read * 30.0 / cycles_per_second;
    cost.refresh_share = timing.refresh_per_64ms / 0.064 * timing.trfc / cycles_per_second;
    cost.total_share = cost.tile_share + cost.vin_share + cost.face_share + cost.vout_share + cost.refresh_share;
    return cost;
}

}  // namespace davit
