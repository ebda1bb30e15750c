// davit bit-exact model
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace davit {

// sizes
struct Params {
    int W = 1920;
    int H = 960;
    int F = 480;
    int P = 8;
    int TW = 16;
    int TH = 16;

    int FP() const { return F + 2 * P; }
    int TWW() const { return TW / 2; }
    int tiles_x() const { return W / TW; }
    int tiles_y() const { return H / TH; }
    int tile_words() const { return TWW() * TH; }
    int face_words() const { return FP() * FP() / 2; }
    int blocks_per_row() const { return FP() / 16; }

    static Params full() { return Params(); }
    static Params short_frame() { return Params{128, 64, 32, 8, 16, 16}; }
    static Params short_f64() { return Params{128, 64, 64, 8, 16, 16}; }
};

// equi-angular tangent coefficients, one row per face size and segment of |na|
struct TangentRow {
    int32_t F, segment, K3, K2, K1, K0;
};
constexpr int tangent_rows = 18;
const TangentRow *tangent_table();

// cache geometry
struct CacheGeometry {
    int l1_lines = 64;
    int l1_ways = 4;
    int l2_tiles = 80;
    int l2_ways = 5;

    int l1_sets() const { return l1_lines / l1_ways; }
    int l2_sets() const { return l2_tiles / l2_ways; }

    // L1 keeps 8192 words and the L2 keeps 40 KB whatever the tile size
    static CacheGeometry for_tile(const Params &params);
};

// job registers
struct Job {
    Params params;
    CacheGeometry cache;
    int block_order = 0;  // 0 raster, 1 serpentine
    int spacing = 0;      // 0 cube, 1 equi-angular
    uint32_t cq = 0;
    int32_t face_m[6][9];
    const TangentRow *tangent = tangent_table();  // replaced only by tests

    explicit Job(const Params &p = Params());
};

// constants
uint32_t face_rf(int F);
uint32_t default_cq(const Params &params);
int32_t atan_table(int i);
uint32_t recip_table(int k);
const int32_t *default_matrix(int face);
constexpr int cordic_iterations = 18;
constexpr int64_t kinv = 39797;

// equi-angular spacing
bool equiangular_build(const Params &params);
int job_spacing(const Job &job);
int tangent_segment_bits(int F);
const TangentRow *tangent_row(int F, int segment, const TangentRow *table = tangent_table());
int64_t equi_step(int64_t x, int64_t y, int64_t c);
int64_t equi_magnitude(int na, int F, const TangentRow *table = tangent_table());
int64_t equi_tangent(int na, int F, const TangentRow *table = tangent_table());
int64_t equi_constant(uint32_t cq);
int64_t equi_square(int64_t p);
uint32_t equi_scale(uint32_t cq, int na_c, int nb, int F, const TangentRow *table = tangent_table());
int block_centre_column(int i);
double tangent_error(const Params &params, const TangentRow *table = tangent_table());

// stage results
struct World {
    int64_t X, Y, Z;
};

struct Cordic {
    int64_t x, y, z;
};

struct Angles {
    int64_t lon, rho, lat, n;
};

struct SourcePos {
    int64_t u, v;
};

struct Footprint {
    int ntap_log2;
    bool clamped;
    int64_t D;
    int e, k;
    uint32_t step;
};

struct Quad {
    int64_t x, y;
    int ya, yb, ca, cb;
    int xa, xb;
    int fx, fy, fcx;
};

struct TapValue {
    uint32_t y, cb, cr;  // Q.16
};

// stages
int face_offset(int index, const Params &params);
int64_t face_coord(int index, const Params &params);
void direction(int i, int j, const Params &params, int spacing, int64_t &s, int64_t &t,
               const TangentRow *table = tangent_table());
World rotate(const int32_t m[9], int64_t s, int64_t t);
Cordic cordic_vectoring(int64_t x, int64_t y, int64_t z);
int64_t cordic_magnitude(int64_t x_final);
Angles angles(const World &world);
SourcePos source_pos(int64_t lon, int64_t lat, const Params &params);
Footprint footprint(int64_t rho, int64_t n, uint32_t cq, bool scaled = false);
int64_t tap_u(int64_t u, int m, int ntap_log2, uint32_t step);
Quad tap_quad(int64_t x, int64_t y, const Params &params);
TapValue bilinear(const Quad &quad, const uint32_t words[4]);
uint8_t accumulate(uint64_t sum, int ntap_log2);
uint32_t pack_pair(uint8_t y0, uint8_t y1, uint8_t cb, uint8_t cr);

// tiles of a quad, top-left, top-right, bottom-left, bottom-right, repeats skipped
struct TileId {
    int tx, ty;
    bool operator==(const TileId &other) const { return tx == other.tx && ty == other.ty; }
};
int quad_tiles(const Quad &quad, const Params &params, TileId tiles[4]);

// source image
struct Source {
    Params params;
    std::vector<uint32_t> words;  // W*H/2, raster
    uint32_t word(int row, int col) const { return words[size_t(row) * (params.W / 2) + col]; }
    void quad_words(const Quad &quad, uint32_t out[4]) const;
};

// L1 texel cache
struct L1Lookup {
    TileId tile;
    bool hit;
    int set, way, line;
};

class L1Cache {
public:
    L1Cache(const CacheGeometry &geometry);
    void reset();
    L1Lookup lookup(const TileId &tile);
    int set_of(const TileId &tile) const;
    uint64_t misses() const { return miss_count; }
    uint64_t lookups() const { return lookup_count; }

private:
    int sets, ways, set_bits_y;
    std::vector<int> tag_tx, tag_ty;
    std::vector<bool> valid;
    std::vector<int> pointer;
    uint64_t miss_count = 0, lookup_count = 0;
};

// shared L2 with per-step arrival
enum class L2Result { hit, merge, read };

class L2Cache {
public:
    L2Cache(const CacheGeometry &geometry);
    void reset();
    L2Result request(const TileId &tile);
    void end_step();
    int set_of(const TileId &tile) const;
    uint64_t hits = 0, merges = 0, reads = 0;

private:
    int sets, ways, set_bits_y;
    std::vector<int> tag_tx, tag_ty;
    std::vector<bool> valid, issued;
    std::vector<int> pointer;
    std::vector<int> pending;
};

// per-pixel trace
struct TapTrace {
    int64_t um;
    Quad quad;
    uint32_t words[4];
    TapValue value;
    int lookups;
    L1Lookup lookup[4];
};

struct PixelTrace {
    int lane, face, i, j;
    int64_t A, B, s, t;
    uint32_t scale;  // S of the row in equi-angular spacing (UQ5.13), else 0
    World world;
    Angles angles;
    SourcePos pos;
    Footprint foot;
    TapTrace taps[8];
    uint64_t sum_y, sum_cb, sum_cr;
    uint8_t out_y, out_cb, out_cr;
};

void print_trace(const PixelTrace &trace, std::FILE *file);

// one output pixel without cache
void compute_pixel(const Job &job, const Source &source, int face, int i, int j, PixelTrace &trace);

// block sequence
struct Block {
    int face, brow, bcol, lane;
};
std::vector<Block> block_sequence(const Job &job);

// job results
struct SdramTiming {
    double clock_mhz = 125.0;
    int cas = 3, burst = 8;
    int trcd = 3, trp = 3, tras = 6, twr = 2, trc = 8;
    int trfc = 9;
    int refresh_per_64ms = 8192;
};

struct SdramCost {
    int tile_read_cycles;
    int vin_commands_per_line;
    int vin_bursts_per_command;
    int vin_line_cycles;
    double tile_read_cycles_per_job;
    double vin_cycles_per_frame;
    double face_write_cycles_per_job;
    double vout_cycles_per_frame;
    double tile_share;
    double vin_share;
    double face_share;
    double vout_share;
    double refresh_share;
    double total_share;
};
SdramCost sdram_cost(const Params &params, const SdramTiming &timing, uint64_t tile_reads);

struct Quality {
    double psnr_y, psnr_c, psnr_cb, psnr_cr;
    int worst;
    double mse_y, mse_c, mse_cb, mse_cr;
};

struct JobResult {
    std::vector<uint32_t> faces;
    uint64_t lane_misses[4];
    uint64_t lane_lookups[4];
    uint64_t lane_pixels[4];
    uint64_t lane_taps[4];
    uint64_t l2_hits, l2_merges, tile_reads;
    uint64_t clamped_pixels;
    int spacing = 0;
    bool have_quality = false;
    Quality quality;
    bool have_tangent = false;
    double tangent_error = 0;
};

// quality bars, one line per missed bar
constexpr double tangent_bar_lsb = 2.0;
constexpr double equiangular_psnr_bar = 60.0;
struct QualityVerdict {
    bool tangent_judged = false, tangent_pass = true;
    bool psnr_applies = false, psnr_judged = false, psnr_pass = true;
    std::vector<std::string> misses;
};
QualityVerdict judge_quality(const Job &job, const JobResult &result);

struct TracePoint {
    int face, i, j;
};

struct RunOptions {
    bool reference = true;
    std::vector<TracePoint> trace;
    bool trace_all = false;
    std::FILE *trace_file = nullptr;
    uint64_t l2_skew = 0;  // lane k arrives k*l2_skew steps late
};

JobResult run_job(const Job &job, const Source &source, const RunOptions &options);

// double-precision resampler at the model's tap count and clamp decision, before rounding
struct ReferenceSample {
    double y, cb, cr;
};
ReferenceSample reference_pixel(const Job &job, const Source &source, int face, int i, int j,
                                const Footprint &foot);

// file formats
bool read_hex(const std::string &path, std::vector<uint32_t> &words, std::string &error);
bool write_hex(const std::string &path, const std::vector<uint32_t> &words);
bool write_binary(const std::string &path, const std::vector<uint32_t> &words);

// synthetic sources
enum class Pattern { grid, zoneplate, bars, framenum };
bool pattern_from_name(const std::string &name, Pattern &pattern);
const char *pattern_name(Pattern pattern);
Source make_source(const Params &params, Pattern pattern, int frame = 0);
uint32_t frame_word(uint32_t word, int frame);
int frame_of_word(uint32_t word);

}  // namespace davit
