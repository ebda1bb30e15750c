// davit model unit tests
#include "davit_model.hpp"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>
#include <string>

using namespace davit;

namespace {

const double pi = 3.14159265358979323846;
int passed = 0;
int failed = 0;

void check(const char *name, bool ok, const std::string &detail = "")
{
    if (ok) {
        passed++;
        std::printf("PASS %s\n", name);
    } else {
        failed++;
        std::printf("FAIL %s: %s\n", name, detail.c_str());
    }
    std::fflush(stdout);
}

std::string format(const char *pattern, double a = 0, double b = 0, double c = 0)
{
    char text[256];
    std::snprintf(text, sizeof text, pattern, a, b, c);
    return text;
}

// angle accuracy against atan2 and hypot
void test_cordic()
{
    std::mt19937_64 random(7);
    std::uniform_real_distribution<double> longitude(-pi, pi), latitude(-1.4, 1.4), scale(0.0, std::log(7.0));
    double worst_lon = 0, worst_lat = 0, worst_rho = 0, worst_n = 0;
    for (int trial = 0; trial < 200000; trial++) {
        double magnitude = std::exp(scale(random));
        double a = longitude(random), b = latitude(random);
        World world;
        world.X = std::llround(magnitude * std::cos(b) * std::sin(a) * 65536);
        world.Y = std::llround(magnitude * std::sin(b) * 65536);
        world.Z = std::llround(magnitude * std::cos(b) * std::cos(a) * 65536);
        Angles result = angles(world);

        double rho = std::hypot(double(world.X), double(world.Z)) * 4;
        double n = std::sqrt(double(world.X) * world.X + double(world.Y) * world.Y + double(world.Z) * world.Z) * 4;
        double lon = std::atan2(double(world.X), double(world.Z)) / (2 * pi) * 16777216.0;
        double lat = std::atan2(double(world.Y) * 4, rho) / (2 * pi) * 16777216.0;
        double lon_error = std::fabs(std::remainder(result.lon - lon, 16777216.0));
        worst_lon = std::max(worst_lon, lon_error * rho / 262144.0);
        worst_lat = std::max(worst_lat, std::fabs(result.lat - lat));
        worst_rho = std::max(worst_rho, std::fabs(result.rho - rho));
        worst_n = std::max(worst_n, std::fabs(result.n - n));
    }
    check("cordic longitude within 256/rho turn LSB", worst_lon <= 256, format("worst %.1f", worst_lon));
    check("cordic latitude within 128 turn LSB", worst_lat <= 128, format("worst %.1f", worst_lat));
    check("cordic rho within 12 LSB", worst_rho <= 12, format("worst %.1f", worst_rho));
    check("cordic n within 24 LSB", worst_n <= 24, format("worst %.1f", worst_n));

    // half-turn start on both sides of the seam and straight behind
    Angles behind_east = angles(World{1, 0, -65536});
    Angles behind_west = angles(World{-1, 0, -65536});
    Angles behind = angles(World{0, 0, -65536});
    auto near_half_turn = [](int64_t lon) {
        return std::fabs(std::remainder(double(lon) - 8388608.0, 16777216.0)) < 64 && lon >= -8388608 &&
               lon < 8388608;
    };
    check("cordic longitude wraps at the seam",
          near_half_turn(behind_east.lon) && near_half_turn(behind_west.lon) && near_half_turn(behind.lon),
          format("lon %.0f, %.0f and %.0f", double(behind_east.lon), double(behind_west.lon), double(behind.lon)));
}

// face coordinates
void test_face_coord()
{
    for (Params params : {Params::full(), Params::short_frame()}) {
        int FP = params.FP();
        bool symmetric = true, band = true;
        for (int index = 0; index < FP; index++) {
            int64_t A = face_coord(index, params);
            symmetric = symmetric && A == -face_coord(FP - 1 - index, params);
            bool outside = index < params.P || index >= params.P + params.F;
            band = band && (outside ? std::llabs(A) > 65536 : std::llabs(A) < 65536);
        }
        std::string size = std::to_string(params.W) + "x" + std::to_string(params.H);
        check(("face coordinate symmetric " + size).c_str(), symmetric);
        check(("band pixels beyond 1 " + size).c_str(), band);
    }
    Params params = Params::full();
    check("face coordinate of the first face pixel", face_coord(params.P, params) == -65400,
          format("A = %.0f", double(face_coord(params.P, params))));
}

// footprint
void test_footprint()
{
    Params params = Params::full();
    uint32_t cq = default_cq(params);
    double C = params.W / (pi * params.F) * 256;
    check("CQ register default", cq == 83443, format("CQ %.0f", cq));

    Footprint flat = footprint(1 << 18, 1 << 18, cq);
    check("footprint N=1 at the equator", flat.ntap_log2 == 0 && !flat.clamped, format("log2 %.0f", flat.ntap_log2));
    check("footprint step 323 at the equator", flat.step == 323 && std::fabs(flat.step - C) < 0.01 * C,
          format("step %.0f, exact %.2f", flat.step, C));

    Footprint two = footprint(1 << 18, 3 << 17, cq);
    check("footprint N=2 at n/rho 1.5", two.ntap_log2 == 1 && two.D == (2 << 18) && two.e == 19 && two.k == 0,
          format("log2 %.0f e %.0f k %.0f", two.ntap_log2, two.e, two.k));
    check("footprint step 162 at N=2", two.step == 162, format("step %.0f", two.step));

    Footprint four = footprint(1 << 18, 3 << 18, cq);
    check("footprint N=4 at n/rho 3", four.ntap_log2 == 2 && !four.clamped, format("log2 %.0f", four.ntap_log2));

    Footprint boundary = footprint(1 << 18, 2 << 18, cq);
    check("footprint N=2 at n/rho exactly 2", boundary.ntap_log2 == 1, format("log2 %.0f", boundary.ntap_log2));

    Footprint pole = footprint(1 << 12, 1 << 18, cq);
    check("footprint clamped near the pole", pole.ntap_log2 == 3 && pole.clamped && pole.D == (1 << 18),
          format("log2 %.0f clamped %.0f", pole.ntap_log2, pole.clamped));

    // front face centre, where n is just above rho, and north pole pixel
    Job job(params);
    Source source = make_source(params, Pattern::grid);
    PixelTrace trace;
    compute_pixel(job, source, 4, params.FP() / 2, params.FP() / 2, trace);
    check("front face centre taps", trace.foot.ntap_log2 == 1 && std::fabs(trace.foot.step - C / 2) < 0.01 * C / 2,
          format("log2 %.0f step %.0f", trace.foot.ntap_log2, trace.foot.step));
    compute_pixel(job, source, 2, params.FP() / 2, params.FP() / 2, trace);
    check("north pole pixel clamped", trace.foot.clamped && trace.pos.v < 256,
          format("clamped %.0f v %.0f", trace.foot.clamped, double(trace.pos.v)));

    // tap positions
    bool taps = tap_u(1000, 0, 2, 256) == 616 && tap_u(1000, 1, 2, 256) == 872 && tap_u(1000, 2, 2, 256) == 1128 &&
                tap_u(1000, 3, 2, 256) == 1384 && tap_u(1000, 0, 0, 300) == 1000 && tap_u(1000, 0, 1, 301) == 849;
    check("tap positions", taps);
}

// bilinear tap and packing
void test_bilinear()
{
    Params params = Params::short_frame();
    Quad low = tap_quad(5 * 256 + 7, -300, params);
    check("row clamp above", low.ya == 0 && low.yb == 1 && low.fy == 0, format("ya %.0f fy %.0f", low.ya, low.fy));
    Quad high = tap_quad(5 * 256, (params.H - 1) * 256 + 40, params);
    check("row clamp below", high.ya == params.H - 2 && high.fy == 256, format("ya %.0f fy %.0f", high.ya, high.fy));
    Quad left = tap_quad(-256 + 64, 256, params);
    Quad right = tap_quad((params.W - 1) * 256 + 64, 256, params);
    check("column wrap", left.xa == params.W - 1 && left.xb == 0 && left.ca == params.W / 2 - 1 && left.cb == 0 &&
                             left.fx == 64 && left.fcx == 160 && right.xa == params.W - 1 && right.xb == 0 &&
                             right.ca == params.W / 2 - 1 && right.cb == 0,
          format("xb %.0f and %.0f, ca %.0f", left.xb, right.xb, left.ca));

    // odd luma pixel takes Y1 of word ca and Y0 of word cb
    Quad odd = tap_quad(3 * 256 + 128, 2 * 256, params);
    uint32_t words[4] = {pack_pair(10, 20, 30, 40), pack_pair(50, 60, 70, 80), pack_pair(10, 20, 30, 40),
                         pack_pair(50, 60, 70, 80)};
    TapValue value = bilinear(odd, words);
    check("luma across a word boundary", value.y == (20u * 128 + 50u * 128) * 256,
          format("y %.0f", value.y));
    check("chroma on the word grid", value.cb == (30u * 64 + 70u * 192) * 256 && value.cr == (40u * 64 + 80u * 192) * 256,
          format("cb %.0f cr %.0f fcx %.0f", value.cb, value.cr, odd.fcx));

    check("pack {Y1, Cr, Y0, Cb}", pack_pair(0x11, 0x22, 0x33, 0x44) == 0x22441133u);
    check("accumulate rounds", accumulate(917504, 2) == 4 && accumulate(917503, 2) == 3 &&
                                   accumulate(255u * 65536 * 8, 3) == 255);

    // constant source gives the same constant everywhere
    Job job(params);
    Source source;
    source.params = params;
    source.words.assign(size_t(params.W) * params.H / 2, pack_pair(77, 77, 99, 111));
    RunOptions options;
    options.reference = false;
    JobResult result = run_job(job, source, options);
    bool constant = true;
    for (uint32_t word : result.faces)
        constant = constant && word == pack_pair(77, 77, 99, 111);
    check("constant source is exact", constant);
}

// L1 replacement
void test_l1()
{
    Params params = Params::full();
    CacheGeometry geometry = CacheGeometry::for_tile(params);
    L1Cache cache(geometry);
    check("L1 set from low bits of ty and tx", cache.set_of(TileId{5, 6}) == 9 && cache.set_of(TileId{119, 59}) == 15);

    // five tiles of set 0, then the evicted ones again
    TileId stream[] = {{0, 0}, {4, 0}, {8, 0}, {12, 0}, {16, 0}, {0, 0}, {4, 0}, {12, 0}, {16, 0}, {1, 0}, {1, 0}, {0, 4}};
    const char expected[] = "MMMMMMMHHMHM";
    int expected_ways[] = {0, 1, 2, 3, 0, 1, 2, 3, 0, 0, 0, 3};
    std::string seen;
    bool ways = true;
    for (size_t index = 0; index < sizeof stream / sizeof stream[0]; index++) {
        L1Lookup lookup = cache.lookup(stream[index]);
        seen += lookup.hit ? 'H' : 'M';
        ways = ways && lookup.way == expected_ways[index] && lookup.line == lookup.set * 4 + lookup.way;
    }
    check("L1 FIFO hit and miss sequence", seen == expected, "got " + seen + ", expected " + expected);
    check("L1 FIFO ways and lines", ways);
    check("L1 miss count", cache.misses() == 9 && cache.lookups() == 12,
          format("misses %.0f lookups %.0f", double(cache.misses()), double(cache.lookups())));

    // quad tiles in corner order with repeats skipped
    Quad quad = tap_quad(15 * 256 + 10, 15 * 256 + 10, params);
    TileId tiles[4];
    int count = quad_tiles(quad, params, tiles);
    check("quad over four tiles", count == 4 && tiles[0] == TileId{0, 0} && tiles[1] == TileId{1, 0} &&
                                      tiles[2] == TileId{0, 1} && tiles[3] == TileId{1, 1});
    Quad inner = tap_quad(4 * 256, 15 * 256, params);
    count = quad_tiles(inner, params, tiles);
    check("quad over two tiles", count == 2 && tiles[0] == TileId{0, 0} && tiles[1] == TileId{0, 1});
    Quad seam = tap_quad((params.W - 2) * 256, 3 * 256, params);
    count = quad_tiles(seam, params, tiles);
    check("quad across the seam", count == 2 && tiles[0] == TileId{params.tiles_x() - 1, 0} && tiles[1] == TileId{0, 0});
}

// L2 merging and replacement
void test_l2()
{
    CacheGeometry geometry = CacheGeometry::for_tile(Params::full());
    L2Cache l2(geometry);
    bool merge = l2.request(TileId{3, 3}) == L2Result::read && l2.request(TileId{3, 3}) == L2Result::merge;
    l2.end_step();
    merge = merge && l2.request(TileId{3, 3}) == L2Result::hit;
    check("L2 merges before the read is issued", merge && l2.reads == 1 && l2.merges == 1 && l2.hits == 1,
          format("reads %.0f merges %.0f hits %.0f", double(l2.reads), double(l2.merges), double(l2.hits)));

    // six tiles of one set evict the first
    l2.reset();
    for (int index = 0; index < 6; index++) {
        l2.request(TileId{4 * index, 0});
        l2.end_step();
    }
    bool fifo = l2.request(TileId{0, 0}) == L2Result::read;
    l2.end_step();
    fifo = fifo && l2.request(TileId{8, 0}) == L2Result::hit && l2.request(TileId{4, 0}) == L2Result::read;
    check("L2 FIFO replacement over five ways", fifo && l2.reads == 8,
          format("reads %.0f", double(l2.reads)));
}

// block order
void test_blocks()
{
    Job job(Params::short_frame());
    std::vector<Block> raster = block_sequence(job);
    job.block_order = 1;
    std::vector<Block> serpentine = block_sequence(job);
    bool ok = raster.size() == 54 && serpentine.size() == 54;
    ok = ok && raster[3].brow == 1 && raster[3].bcol == 0 && serpentine[3].bcol == 2 && serpentine[5].bcol == 0 &&
         serpentine[6].bcol == 0 && serpentine[9].face == 1;
    for (size_t index = 0; index < serpentine.size(); index++)
        ok = ok && serpentine[index].lane == int(index % 4);
    check("block order and dealing", ok);
}

// equi-angular tangent and scale
double exact_tangent(int na, int F)
{
    return std::tan(pi / 4 * double(na) / F) * 65536.0;
}

bool fits18(int64_t value)
{
    return value >= -(1 << 17) && value < (1 << 17);
}

// the scale written out from the arithmetic chapter, in 128-bit integers
int64_t direct_scale(int64_t cq, int na_c, int nb, int F)
{
    auto step = [](__int128 x, __int128 y, __int128 c) { return int64_t((x * y + c * 32768 + 65536) >> 17); };
    int64_t constant = step(cq >> 1, 51472, 0);
    int64_t centre = std::llabs(equi_tangent(na_c, F));
    int64_t row = std::llabs(equi_tangent(nb, F));
    int64_t column = step(constant, step(centre, centre, 1 << 17), 0);
    return step(constant, step(row, row, 1 << 17), 4 * column);
}

// S and every operand of its steps within the multiplier's widths
bool scale_fits(uint32_t cq, int na_c, int nb, int F)
{
    int64_t constant = equi_constant(cq);
    int64_t centre = equi_square(equi_magnitude(na_c, F));
    int64_t column = equi_step(constant, centre, 0);
    int64_t row = equi_square(equi_magnitude(nb, F));
    return fits18(cq >> 1) && fits18(constant) && fits18(centre) && fits18(row) && fits18(column) &&
           4 * column < (1 << 20) && equi_scale(cq, na_c, nb, F) < (1u << 18);
}

void test_tangent_table(const std::string &doc)
{
    std::ifstream in(doc);
    std::string line;
    bool inside = false;
    int rows = 0, tables = 0, face = 0, expected_segment = 0;
    bool equal = true;
    while (std::getline(in, line)) {
        int size = 0, length = 0;
        if (line.find(".. tangent-table begin") == 0) {
            inside = true;
        } else if (line.find(".. tangent-table end") == 0) {
            inside = false;
        } else if (inside && std::sscanf(line.c_str(), "F %d, segments of %d:", &size, &length) == 2) {
            face = size;
            expected_segment = 0;
            tables++;
            equal = equal && tangent_segment_bits(face) >= 0 && length == 1 << tangent_segment_bits(face);
        } else if (inside && !line.empty() && std::isdigit((unsigned char)line[0])) {
            std::istringstream fields(line);
            int segment;
            TangentRow row;
            std::string extra;
            if (!(fields >> segment >> row.K3 >> row.K2 >> row.K1 >> row.K0) || (fields >> extra) ||
                segment != expected_segment) {
                equal = false;
                break;
            }
            const TangentRow *model = tangent_row(face, segment);
            equal = equal && model && model->K3 == row.K3 && model->K2 == row.K2 && model->K1 == row.K1 &&
                    model->K0 == row.K0;
            expected_segment++;
            rows++;
        }
    }
    check("tangent tables equal the arithmetic chapter", equal && tables == 2 && rows == tangent_rows,
          doc + format(": %.0f tables, %.0f rows read", tables, rows));

    // every intermediate of the chain at every odd |na| of each table
    bool fits = true;
    std::string where;
    for (int F : {480, 64}) {
        int bits = tangent_segment_bits(F);
        for (int a = 1; tangent_row(F, a >> bits) && fits; a += 2) {
            const TangentRow &row = *tangent_row(F, a >> bits);
            int64_t u = int64_t((a & ((1 << bits) - 1)) - (1 << (bits - 1))) * (1 << (17 - bits));
            int64_t first = equi_step(row.K3, u, row.K2);
            int64_t second = equi_step(first, u, row.K1);
            int64_t third = equi_step(second, u, row.K0);
            fits = fits18(u) && fits18(row.K3) && fits18(first) && fits18(second) && fits18(third) &&
                   third == equi_magnitude(a, F) && std::llabs(row.K0) < (1 << 20);
            if (!fits)
                where = format("F %.0f |na| %.0f", F, a);
        }
    }
    check("tangent chain fits 18 bits", fits, where);
}

void test_equiangular()
{
    for (Params params : {Params::full(), Params::short_f64()}) {
        std::string size = "F " + std::to_string(params.F) + " P " + std::to_string(params.P);
        int FP = params.FP();
        int F = params.F;
        check(("equi-angular build at " + size).c_str(), equiangular_build(params));

        double worst = 0;
        bool odd = true;
        for (int index = 0; index < FP; index++) {
            int na = face_offset(index, params);
            worst = std::max(worst, std::fabs(equi_tangent(na, F) - exact_tangent(na, F)));
            odd = odd && equi_tangent(-na, F) == -equi_tangent(na, F) && equi_magnitude(na, F) >= 0 &&
                  na == -face_offset(FP - 1 - index, params);
        }
        check(("tangent within 2 LSB over the padded face at " + size).c_str(), worst <= 2.0,
              format("worst %.3f LSB", worst));
        check(("tangent report over the padded face at " + size).c_str(), tangent_error(params) == worst,
              format("report %.3f, test %.3f", tangent_error(params), worst));
        check(("tangent odd at " + size).c_str(), odd);

        // E and S at the band corner, where both squares are largest, and at the face centre
        int edge = face_offset(0, params);
        double band = exact_tangent(edge, F) / 65536.0;
        int64_t square = equi_square(equi_magnitude(edge, F));
        double exact_square = (1 + band * band) * 32768.0;
        check(("E at the band edge at " + size).c_str(),
              fits18(square) && std::fabs(square - exact_square) <= 0.0002 * exact_square,
              format("E %.0f exact %.1f", double(square), exact_square));
        bool scale_ok = true;
        std::string detail;
        for (uint32_t cq : {default_cq(params), (1u << 18) - 1}) {
            for (int na : {edge, 1}) {
                double tangent = exact_tangent(na, F) / 65536.0;
                double exact = double(cq) / 8 * (pi / 8) * (2 + 2 * tangent * tangent);
                uint32_t scale = equi_scale(cq, na, na, F);
                int64_t direct = direct_scale(cq, na, na, F);
                bool ok = scale == direct && scale_fits(cq, na, na, F) && std::fabs(scale - exact) <= 0.001 * exact;
                scale_ok = scale_ok && ok;
                if (!ok)
                    detail += format("CQ %.0f S %.0f direct %.0f ", cq, scale, double(direct)) +
                              format("exact %.1f; ", exact);
            }
        }
        check(("S at the band edge and the centre at " + size).c_str(), scale_ok, detail);
    }

    // scale of a mixed row against the direct evaluation over both faces
    for (Params params : {Params::full(), Params::short_f64()}) {
        bool mixed = true;
        std::string where;
        for (int i = 0; i < params.FP() && mixed; i += 3) {
            for (int j = 0; j < params.FP() && mixed; j += 5) {
                int na_c = face_offset(block_centre_column(i), params);
                int nb = face_offset(j, params);
                for (uint32_t cq : {default_cq(params), (1u << 18) - 1}) {
                    mixed = mixed && equi_scale(cq, na_c, nb, params.F) == direct_scale(cq, na_c, nb, params.F) &&
                            scale_fits(cq, na_c, nb, params.F);
                    if (!mixed)
                        where = format("i %.0f j %.0f CQ %.0f", i, j, cq);
                }
            }
        }
        check(("scale of every row equals the direct evaluation at F " + std::to_string(params.F)).c_str(), mixed,
              where);
    }
    check("block centre column", block_centre_column(0) == 8 && block_centre_column(15) == 8 &&
                                     block_centre_column(16) == 24 && block_centre_column(495) == 488);

    // builds with and without the tangent
    Params wide = Params::full();
    wide.F = 448;
    Params odd_size = Params::short_frame();
    odd_size.F = 96;
    Params narrow_band = Params::short_f64();
    narrow_band.P = 4;
    Params wide_band = Params::short_f64();
    wide_band.P = 9;
    Params full_band = Params::full();
    full_band.P = 64;
    Params table_end = Params::full();
    table_end.P = 16;
    Params past_table = Params::full();
    past_table.P = 17;
    check("equi-angular only at F 480 and F 64 inside their tables",
          !equiangular_build(Params::short_frame()) && !equiangular_build(wide) && !equiangular_build(odd_size) &&
              equiangular_build(narrow_band) && !equiangular_build(wide_band) && !equiangular_build(full_band) &&
              equiangular_build(table_end) && !equiangular_build(past_table) &&
              tangent_segment_bits(480) == 6 && tangent_segment_bits(64) == 3);

    // footprint step with S, at the equator and with four taps
    Params params = Params::full();
    uint32_t cq = default_cq(params);
    uint32_t centre = equi_scale(cq, 1, 1, params.F);
    double C = params.W / (pi * params.F) * 256;
    Footprint flat = footprint(1 << 18, 1 << 18, centre, true);
    check("footprint step with S at the face centre", std::fabs(flat.step - C * pi / 4) <= 0.01 * C * pi / 4,
          format("step %.0f, exact %.2f", flat.step, C * pi / 4));
    Footprint four = footprint(1 << 18, 3 << 18, centre, true);
    uint64_t direct = (uint64_t(centre) * 8 * recip_table(four.k) + (uint64_t(1) << (four.e + 1))) >> (four.e + 2);
    check("footprint step with S at four taps", four.ntap_log2 == 2 && four.step == direct,
          format("step %.0f direct %.0f", four.step, double(direct)));
    Footprint same_cube = footprint(1 << 18, 3 << 18, 83448, false);
    Footprint same_scaled = footprint(1 << 18, 3 << 18, 83448 / 8, true);
    check("footprint with S equal to CQ/8 equals cube", same_cube.step == same_scaled.step,
          format("cube %.0f scaled %.0f", same_cube.step, same_scaled.step));
    Footprint saturated = footprint(1 << 12, 1 << 12, (1u << 18) - 1, true);
    check("footprint step saturates", saturated.step == 65535, format("step %.0f", saturated.step));

    // one pixel through the lane
    Job job(params);
    job.spacing = 1;
    Source source = make_source(params, Pattern::grid);
    PixelTrace trace;
    compute_pixel(job, source, 4, 37, 300, trace);
    int na = face_offset(37, params), nb = face_offset(300, params);
    check("pixel direction is the tangent of na/F",
          na == -421 && trace.s == equi_tangent(na, params.F) && trace.t == equi_tangent(nb, params.F),
          format("na %.0f s %.0f t %.0f", na, double(trace.s), double(trace.t)));
    uint32_t row_scale = equi_scale(job.cq, face_offset(40, params), nb, params.F);
    Footprint expected = footprint(trace.angles.rho, trace.angles.n, row_scale, true);
    check("pixel takes the scale of column 8 of its block", trace.scale == row_scale && trace.foot.step == expected.step,
          format("S %.0f expected %.0f", trace.scale, row_scale));

    // short frame without the tangent logic
    Job short_job(Params::short_frame());
    short_job.spacing = 1;
    bool cube = !equiangular_build(short_job.params) && job_spacing(short_job) == 0;
    if (cube) {
        Source short_source = make_source(short_job.params, Pattern::grid);
        RunOptions options;
        options.reference = false;
        JobResult equi = run_job(short_job, short_source, options);
        short_job.spacing = 0;
        JobResult plain = run_job(short_job, short_source, options);
        cube = equi.faces == plain.faces && equi.spacing == 0 && !equi.have_tangent;
    }
    check("short F 32 build treats spacing as cube", cube);
}

// quality bars
void test_verdict()
{
    Job job(Params::full());
    job.spacing = 1;
    JobResult result;
    result.spacing = 1;
    result.have_quality = true;
    result.quality.psnr_y = 60.0;
    result.have_tangent = true;
    result.tangent_error = 2.0;
    QualityVerdict pass = judge_quality(job, result);
    result.quality.psnr_y = 59.99;
    QualityVerdict low = judge_quality(job, result);
    result.quality.psnr_y = 63;
    result.tangent_error = 2.01;
    QualityVerdict rough = judge_quality(job, result);
    check("verdict passes at the bars", pass.misses.empty() && pass.psnr_judged && pass.tangent_judged);
    check("verdict fails below 60 dB", low.misses.size() == 1 && !low.psnr_pass);
    check("verdict fails above 2 LSB", rough.misses.size() == 1 && !rough.tangent_pass);
}

// end-to-end short frame
void test_job(const std::string &cases)
{
    Params params = Params::short_frame();
    Source source;
    source.params = params;
    std::string error;
    bool loaded = read_hex(cases + "/short_grid.hex", source.words, error);
    check("short grid case loads", loaded && source.words.size() == size_t(params.W) * params.H / 2, error);
    if (!loaded)
        return;
    check("short grid case matches the generator", source.words == make_source(params, Pattern::grid).words);

    Job job(params);
    RunOptions options;
    JobResult raster = run_job(job, source, options);
    check("short job PSNR Y at least 50 dB", raster.quality.psnr_y >= 50, format("%.2f dB", raster.quality.psnr_y));
    check("short job PSNR C at least 60 dB", raster.quality.psnr_c >= 60, format("%.2f dB", raster.quality.psnr_c));
    check("short job worst error at most 2", raster.quality.worst <= 2, format("%.0f", raster.quality.worst));

    job.block_order = 1;
    JobResult serpentine = run_job(job, source, options);
    check("faces do not depend on block order", serpentine.faces == raster.faces);

    // tracing changes no result
    std::FILE *sink = std::fopen("/dev/null", "w");
    RunOptions traced;
    traced.trace_all = true;
    traced.trace_file = sink;
    JobResult again = run_job(job, source, traced);
    if (sink)
        std::fclose(sink);
    bool same = again.faces == serpentine.faces && again.tile_reads == serpentine.tile_reads;
    for (int lane = 0; lane < 4; lane++)
        same = same && again.lane_misses[lane] == serpentine.lane_misses[lane];
    check("trace leaves faces and misses unchanged", same);

    uint64_t misses = 0;
    for (int lane = 0; lane < 4; lane++)
        misses += raster.lane_misses[lane];
    check("every L1 miss reaches the L2 once",
          raster.l2_hits + raster.l2_merges + raster.tile_reads == misses && raster.tile_reads >= 32,
          format("hits %.0f merges %.0f reads %.0f", double(raster.l2_hits), double(raster.l2_merges),
                 double(raster.tile_reads)));

    // frame number survives the mapping in every Cr byte
    Source numbered = make_source(params, Pattern::framenum, 37);
    options.reference = false;
    JobResult frame = run_job(job, numbered, options);
    bool recovered = true;
    for (uint32_t word : frame.faces)
        recovered = recovered && frame_of_word(word) == 37;
    check("frame number recovered from faces", recovered);
}

// equi-angular jobs at full size and at F 64
void test_equiangular_jobs(const std::string &cases)
{
    Params params = Params::short_f64();
    Source source;
    source.params = params;
    std::string error;
    bool loaded = read_hex(cases + "/short_grid.hex", source.words, error);
    check("short grid case loads for F 64", loaded && source.words.size() == size_t(params.W) * params.H / 2, error);
    if (!loaded)
        return;

    Job job(params);
    job.spacing = 1;
    RunOptions options;
    JobResult raster = run_job(job, source, options);
    check("F 64 equi-angular job PSNR Y at least 55 dB", raster.spacing == 1 && raster.quality.psnr_y >= 55,
          format("%.2f dB", raster.quality.psnr_y));
    check("F 64 equi-angular job PSNR C at least 60 dB", raster.quality.psnr_c >= 60,
          format("%.2f dB", raster.quality.psnr_c));
    check("F 64 equi-angular job worst error at most 2", raster.quality.worst <= 2,
          format("%.0f", raster.quality.worst));
    job.block_order = 1;
    options.reference = false;
    JobResult serpentine = run_job(job, source, options);
    check("F 64 equi-angular faces do not depend on block order", serpentine.faces == raster.faces);
    job.spacing = 0;
    JobResult cube = run_job(job, source, options);
    check("F 64 spacings give different faces", cube.faces != serpentine.faces);

    // full size, with the bars
    Job full(Params::full());
    full.spacing = 1;
    Source grid = make_source(full.params, Pattern::grid);
    RunOptions reference;
    JobResult result = run_job(full, grid, reference);
    QualityVerdict verdict = judge_quality(full, result);
    check("full-size equi-angular job meets the bars", verdict.misses.empty() && verdict.psnr_judged &&
                                                           verdict.tangent_judged,
          format("PSNR Y %.2f dB, tangent %.3f LSB", result.quality.psnr_y, result.tangent_error));

    // a tangent table 3 LSB off in one segment
    TangentRow rough[tangent_rows];
    std::copy(tangent_table(), tangent_table() + tangent_rows, rough);
    rough[4].K0 += 12;
    full.tangent = rough;
    reference.reference = false;
    JobResult perturbed = run_job(full, grid, reference);
    QualityVerdict caught = judge_quality(full, perturbed);
    check("a perturbed tangent table misses the tangent bar", !caught.tangent_pass && !caught.psnr_judged,
          format("tangent %.3f LSB", perturbed.tangent_error));
}

// stage widths at full size and in equi-angular spacing
void test_widths()
{
    struct Case {
        Params params;
        int spacing;
        const char *name;
    };
    const Case cases[] = {
        {Params::full(), 0, "stage values fit their widths at full size"},
        {Params::full(), 1, "stage values fit their widths in equi-angular spacing at full size"},
        {Params::short_f64(), 1, "stage values fit their widths in equi-angular spacing at F 64"},
    };
    for (const Case &item : cases) {
        const Params &params = item.params;
        Job job(params);
        job.spacing = item.spacing;
        Source source = make_source(params, Pattern::bars);
        bool ok = true;
        std::string where;
        PixelTrace trace;
        for (int face = 0; face < 6 && ok; face++) {
            for (int j = 0; j < params.FP() && ok; j++) {
                for (int i = 0; i < params.FP() && ok; i++) {
                    compute_pixel(job, source, face, i, j, trace);
                    ok = std::llabs(trace.A) < (1 << 17) && std::llabs(trace.s) < 98304 &&
                         std::llabs(trace.t) < 98304 && trace.scale < (1u << 18) &&
                         std::llabs(trace.world.X) < (1 << 19) && std::llabs(trace.world.Y) < (1 << 19) &&
                         std::llabs(trace.world.Z) < (1 << 19) && trace.angles.rho >= 0 &&
                         trace.angles.rho < (1 << 23) && trace.angles.n < (1 << 23) &&
                         std::llabs(trace.angles.lat) <= (1 << 22) && std::llabs(trace.pos.u) < (1 << 19) &&
                         std::llabs(trace.pos.v) < (1 << 19) && trace.foot.step < 65535;
                    if (!ok)
                        where = format("face %.0f i %.0f j %.0f", face, i, j);
                }
            }
        }
        check(item.name, ok, where);
    }
}

}  // namespace

int main(int argc, char **argv)
{
    std::string cases = argc > 1 ? argv[1] : "tests/cases";
    std::string doc = argc > 2 ? argv[2] : "doc/arithmetic.rst";
    std::printf("test_model: angles\n");
    test_cordic();
    std::printf("test_model: face coordinate and footprint\n");
    test_face_coord();
    test_footprint();
    std::printf("test_model: bilinear and packing\n");
    test_bilinear();
    std::printf("test_model: caches and block order\n");
    test_l1();
    test_l2();
    test_blocks();
    std::printf("test_model: equi-angular tangent and scale\n");
    test_tangent_table(doc);
    test_equiangular();
    test_verdict();
    std::printf("test_model: short-frame job\n");
    test_job(cases);
    std::printf("test_model: equi-angular jobs\n");
    test_equiangular_jobs(cases);
    std::printf("test_model: full-size widths\n");
    test_widths();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
