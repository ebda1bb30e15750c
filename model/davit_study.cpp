// davit precision study
#include "davit_model.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

using namespace davit;

namespace {

const double pi = 3.14159265358979323846;
const int exact = -1;
const int fixed = -2;

// number formats of the datapath steps, in fraction bits, exact where -1
struct Formats {
    int coord = 16;        // s and t
    bool tangent = false;  // exact tangent, rounded to the coord format
    int rotate = 16;       // X, Y and Z
    int cordic = 18;       // x and y
    int iterations = 18;   // CORDIC iterations, a count
    int angle = 24;        // CORDIC angle, bits per turn
    int turn = 18;         // lon18 and lat18, bits per turn
    int position = 8;      // u, v and the tap positions
    int step = 8;          // footprint step
    int recip = 6;         // index bits of T, with recip + 6 bits in each entry
    bool scale = false;    // exact S in equi-angular spacing
    bool step_exact = false;
    int weight = 8;        // bilinear weights
    bool round_turn = false, round_position = false, round_offset = false;  // round where the datapath floors
};


double floor_to(double value, int bits)
{
    return bits < 0 ? value : std::ldexp(std::floor(std::ldexp(value, bits)), -bits);
}

double round_to(double value, int bits)
{
    return bits < 0 ? value : std::ldexp(std::floor(std::ldexp(value, bits) + 0.5), -bits);
}

double shorten(double value, int bits, bool round)
{
    return round ? round_to(value, bits) : floor_to(value, bits);
}

double wrap_turn(double value)
{
    return value - std::floor(value);
}

struct Angle {
    double lon, lat, rho, n;  // turns and direction units
};

// vectoring CORDIC with its angle in 2^-angle_bits turn
void cordic(double &x, double &y, int64_t &z, int bits, int iterations, int angle_bits)
{
    for (int i = 0; i < iterations; i++) {
        double x_shift = floor_to(std::ldexp(x, -i), bits);
        double y_shift = floor_to(std::ldexp(y, -i), bits);
        int64_t step = int64_t(std::floor(std::atan(std::ldexp(1.0, -i)) / (2 * pi) * std::ldexp(1.0, angle_bits) + 0.5));
        if (y >= 0) {
            x += y_shift;
            y -= x_shift;
            z += step;
        } else {
            x -= y_shift;
            y += x_shift;
            z -= step;
        }
    }
}

// KINV in Q.16 for the iteration count
double cordic_inverse_gain(int iterations)
{
    double gain = 1;
    for (int i = 0; i < iterations; i++)
        gain *= std::sqrt(1 + std::ldexp(1.0, -2 * i));
    return round_to(1 / gain, 16);
}

Angle fixed_angles(double X, double Y, double Z, int bits, int iterations, int angle_bits)
{
    double inverse = cordic_inverse_gain(iterations);
    Angle angle;

    // longitude pass
    double x = round_to(Z, bits), y = round_to(X, bits);
    int64_t z = 0;
    if (Z < 0) {
        x = -x;
        y = -y;
        z = X >= 0 ? (int64_t(1) << (angle_bits - 1)) : -(int64_t(1) << (angle_bits - 1));
    }
    cordic(x, y, z, bits, iterations, angle_bits);
    int64_t turn = int64_t(1) << angle_bits;
    int64_t lon = ((z % turn) + turn) % turn;
    if (lon >= turn / 2)
        lon -= turn;
    angle.lon = std::ldexp(double(lon), -angle_bits);
    angle.rho = round_to(x * inverse, bits);

    // latitude pass
    x = angle.rho;
    y = round_to(Y, bits);
    z = 0;
    cordic(x, y, z, bits, iterations, angle_bits);
    angle.lat = std::ldexp(double(z), -angle_bits);
    angle.n = round_to(x * inverse, bits);
    return angle;
}

Angle exact_angles(double X, double Y, double Z)
{
    Angle angle;
    angle.lon = std::atan2(X, Z) / (2 * pi);
    angle.rho = std::hypot(X, Z);
    angle.lat = std::atan2(Y, angle.rho) / (2 * pi);
    angle.n = std::sqrt(X * X + Y * Y + Z * Z);
    return angle;
}

double coordinate(int na, const Params &params, int spacing, const Formats &formats)
{
    int F = params.F;
    if (spacing == 1) {
        if (!formats.tangent && formats.coord == 16)
            return std::ldexp(double(equi_tangent(na, F)), -16);
        return round_to(std::tan(pi / 4 * double(na) / F), formats.coord);
    }
    if (formats.coord < 0)
        return double(na) / F;
    int64_t rf = int64_t(std::floor(std::ldexp(1.0, formats.coord + 8) / F + 0.5));
    return std::ldexp(std::floor((double(na) * rf + 128) / 256), -formats.coord);
}

// footprint constant of the pixel's row, CQ or S, in source pixels per direction unit
double footprint_constant(const Job &job, int i, int j, int spacing, const Formats &formats)
{
    const Params &params = job.params;
    if (spacing == 0)
        return std::ldexp(double(job.cq), -16);
    int na_c = face_offset(block_centre_column(i), params);
    int nb = face_offset(j, params);
    if (!formats.scale)
        return std::ldexp(double(equi_scale(job.cq, na_c, nb, params.F)), -13);
    double centre = std::tan(pi / 4 * double(na_c) / params.F);
    double row = std::tan(pi / 4 * double(nb) / params.F);
    return params.W / (pi * params.F) * pi / 8 * (2 + centre * centre + row * row);
}

double footprint_step(double constant, double D, const Formats &formats)
{
    if (formats.step_exact)
        return constant / D;
    int exponent;
    double mantissa = std::frexp(D, &exponent) * 2;
    exponent -= 1;
    double recip = 1 / mantissa;
    if (formats.recip >= 0) {
        int index = int(std::floor((mantissa - 1) * (1 << formats.recip)));
        recip = round_to(1 / (1 + (index + 0.5) / (1 << formats.recip)), formats.recip + 6);
    }
    double step = round_to(constant * recip / std::ldexp(1.0, exponent), formats.step);
    double ceiling = 256 - std::ldexp(1.0, -(formats.step < 0 ? 8 : formats.step));
    return std::min(step, ceiling);
}

struct Sample {
    int y, cb, cr;
    double u, v;  // first tap
};

struct Texel {
    const Source &source;
    int luma(int row, int pixel) const
    {
        uint32_t word = source.word(row, pixel / 2);
        return (pixel & 1) ? (word >> 24) & 255 : (word >> 8) & 255;
    }
    int chroma(int row, int column, int shift) const { return (source.word(row, column) >> shift) & 255; }
};

double floor_mod(double value, double modulus)
{
    double result = std::fmod(value, modulus);
    return result < 0 ? result + modulus : result;
}

// one output pixel with the given formats, at the model's tap count and clamp decision
Sample study_pixel(const Job &job, const Source &source, int face, int i, int j, const Footprint &foot,
                   const Formats &formats)
{
    const Params &params = job.params;
    int spacing = job_spacing(job);
    const int32_t *m = job.face_m[face];
    double s = coordinate(face_offset(i, params), params, spacing, formats);
    double t = coordinate(face_offset(j, params), params, spacing, formats);

    // rotate
    auto row = [&](int r) {
        return round_to((m[3 * r] * s + m[3 * r + 1] * t + m[3 * r + 2]) / 65536.0, formats.rotate);
    };
    double X = row(0), Y = row(1), Z = row(2);

    // angles
    Angle angle = formats.cordic < 0 ? exact_angles(X, Y, Z) : fixed_angles(X, Y, Z, formats.cordic, formats.iterations, formats.angle);

    // source position
    double lon = shorten(angle.lon, formats.turn, formats.round_turn);
    double lat = shorten(angle.lat, formats.turn, formats.round_turn);
    double u = shorten(wrap_turn(lon + 0.5) * params.W, formats.position, formats.round_position) - 0.5;
    double v = shorten((0.25 - lat) * 2 * params.H, formats.position, formats.round_position) - 0.5;

    // footprint step from the model's tap count
    int taps = 1 << foot.ntap_log2;
    double D = foot.clamped ? angle.n : taps * angle.rho;
    double step = footprint_step(footprint_constant(job, i, j, spacing, formats), D, formats);

    // row and its weight
    double y0 = std::floor(v);
    double fy = floor_to(v - y0, formats.weight);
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

    // taps
    Texel texel{source};
    double sum_y = 0, sum_cb = 0, sum_cr = 0;
    double first_u = 0;
    for (int tap = 0; tap < taps; tap++) {
        double x = u + shorten((2 * tap + 1 - taps) * step / 2, formats.position, formats.round_offset);
        if (tap == 0)
            first_u = x;
        double x0 = std::floor(x);
        double fx = floor_to(x - x0, formats.weight);
        int xa = int(floor_mod(x0, params.W));
        int xb = int(floor_mod(x0 + 1, params.W));
        double top = texel.luma(ya, xa) * (1 - fx) + texel.luma(ya, xb) * fx;
        double bot = texel.luma(yb, xa) * (1 - fx) + texel.luma(yb, xb) * fx;
        sum_y += top * (1 - fy) + bot * fy;

        double xc = floor_to(x / 2, formats.position);
        double c0 = std::floor(xc);
        double fc = floor_to(xc - c0, formats.weight);
        int ca = int(floor_mod(c0, params.W / 2));
        int cb = (ca + 1) % (params.W / 2);
        double value[2];
        for (int channel = 0; channel < 2; channel++) {
            int shift = channel == 0 ? 0 : 16;
            double ctop = texel.chroma(ya, ca, shift) * (1 - fc) + texel.chroma(ya, cb, shift) * fc;
            double cbot = texel.chroma(yb, ca, shift) * (1 - fc) + texel.chroma(yb, cb, shift) * fc;
            value[channel] = ctop * (1 - fy) + cbot * fy;
        }
        sum_cb += value[0];
        sum_cr += value[1];
    }

    // round once, as the datapath does
    auto output = [&](double sum) { return std::min(255, std::max(0, int(std::floor(sum / taps + 0.5)))); };
    return Sample{output(sum_y), output(sum_cb), output(sum_cr), first_u, v};
}

int quantize(double value)
{
    return std::min(255, std::max(0, int(std::floor(value + 0.5))));
}

// error tally of one class of samples
struct Tally {
    uint64_t samples = 0, off[8] = {0};
    double squares = 0;
    int worst = 0;
    void add(int delta)
    {
        delta = std::abs(delta);
        samples++;
        off[std::min(delta, 7)]++;
        squares += double(delta) * delta;
        worst = std::max(worst, delta);
    }
    double psnr() const { return squares > 0 ? 10 * std::log10(255.0 * 255.0 * samples / squares) : 999.0; }
    double fraction(int delta) const { return samples ? double(off[delta]) / samples : 0; }
    double wrong() const { return samples ? 1 - fraction(0) : 0; }
};

void print_tally(const char *head, const std::string &name, const Tally &tally)
{
    uint64_t more = tally.samples - tally.off[0] - tally.off[1] - tally.off[2];
    std::printf("%s %s samples=%llu psnr=%.2f worst=%d wrong=%.5f off1=%.5f off2=%.5f off3plus=%.6f\n", head,
                name.c_str(), (unsigned long long)tally.samples, tally.psnr(), tally.worst, tally.wrong(),
                tally.fraction(1), tally.fraction(2), tally.samples ? double(more) / tally.samples : 0);
}

// region of a face pixel by its face coordinate
const char *region(int i, int j, const Params &params)
{
    double x = std::fabs(double(face_offset(i, params))) / params.F;
    double y = std::fabs(double(face_offset(j, params))) / params.F;
    if (x > 1 || y > 1)
        return "band";
    if (x >= 0.5 && y >= 0.5)
        return "corner";
    if (x >= 0.5 || y >= 0.5)
        return "edge";
    return "centre";
}

bool set_format(Formats &formats, const std::string &name, int bits)
{
    const Formats datapath;
    if (bits == fixed) {
        Formats copy = formats;
        bool known = set_format(copy, name, exact);
        if (name == "coord" || name == "tangent")
            formats.coord = datapath.coord, formats.tangent = datapath.tangent;
        else if (name == "cordic")
            formats.cordic = datapath.cordic, formats.iterations = datapath.iterations, formats.angle = datapath.angle;
        else if (name == "iterations")
            formats.iterations = datapath.iterations;
        else if (name == "angle")
            formats.angle = datapath.angle;
        else if (name == "rotate")
            formats.rotate = datapath.rotate;
        else if (name == "turn")
            formats.turn = datapath.turn;
        else if (name == "position")
            formats.position = datapath.position;
        else if (name == "step")
            formats.step = datapath.step;
        else if (name == "recip")
            formats.recip = datapath.recip;
        else if (name == "scale")
            formats.scale = datapath.scale;
        else if (name == "footprint")
            formats.step_exact = datapath.step_exact, formats.step = datapath.step, formats.recip = datapath.recip,
            formats.scale = datapath.scale;
        else if (name == "weight")
            formats.weight = datapath.weight;
        return known;
    }
    if (name == "coord")
        formats.coord = bits;
    else if (name == "tangent")
        formats.tangent = bits < 0;
    else if (name == "rotate")
        formats.rotate = bits;
    else if (name == "cordic")
        formats.cordic = bits;
    else if (name == "iterations" && bits > 0)
        formats.iterations = bits;
    else if (name == "angle" && bits > 0)
        formats.angle = bits;
    else if (name == "turn")
        formats.turn = bits;
    else if (name == "position")
        formats.position = bits;
    else if (name == "step")
        formats.step = bits;
    else if (name == "recip")
        formats.recip = bits;
    else if (name == "scale")
        formats.scale = bits < 0;
    else if (name == "footprint")
        formats.step_exact = bits < 0;
    else if (name == "weight")
        formats.weight = bits;
    else
        return false;
    return true;
}

void usage()
{
    std::fprintf(stderr,
                 "usage: davit_study --source file.hex [options]\n"
                 "  --size full|short|short-f64  preset sizes (default full)\n"
                 "  --spacing cube|equiangular\n"
                 "  --exact name[,name]      take a step in double: coord, tangent, rotate, cordic, turn,\n"
                 "                           position, step, recip, scale, footprint, weight, or all\n"
                 "  --fixed name[,name]      keep a step as the datapath has it, after --exact all\n"
                 "  --bits name=n[,name=n]   fraction bits of a step (coord 16, rotate 16, cordic 18,\n"
                 "                           turn 18, position 8, step 8, recip 6, weight 8), or\n"
                 "                           iterations 18 and angle 24 of the CORDIC\n"
                 "  --round name[,name]      round where the datapath floors: turn, position, offset\n"
                 "  --detail                 print the error by face, region, tap count and radius\n");
}

}  // namespace

int main(int argc, char **argv)
{
    Params params = Params::full();
    std::string source_path;
    int spacing = 0;
    bool detail = false;
    Formats formats;
    std::string label;

    // parse options
    for (int index = 1; index < argc; index++) {
        std::string arg = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) {
                std::fprintf(stderr, "davit_study: %s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++index];
        };
        if (arg == "--size") {
            std::string size = value();
            if (size == "full")
                params = Params::full();
            else if (size == "short")
                params = Params::short_frame();
            else if (size == "short-f64")
                params = Params::short_f64();
            else {
                std::fprintf(stderr, "davit_study: unknown size %s\n", size.c_str());
                return 2;
            }
        } else if (arg == "--source") {
            source_path = value();
        } else if (arg == "--spacing") {
            std::string text = value();
            if (text != "cube" && text != "equiangular") {
                std::fprintf(stderr, "davit_study: unknown spacing %s\n", text.c_str());
                return 2;
            }
            spacing = text == "equiangular" ? 1 : 0;
        } else if (arg == "--exact" || arg == "--bits" || arg == "--fixed") {
            std::string list = value();
            size_t start = 0;
            while (start <= list.size()) {
                size_t end = list.find(',', start);
                std::string item = list.substr(start, end == std::string::npos ? std::string::npos : end - start);
                start = end == std::string::npos ? list.size() + 1 : end + 1;
                std::string name = item;
                int bits = arg == "--fixed" ? fixed : exact;
                if (arg == "--bits") {
                    size_t equals = item.find('=');
                    char *tail = nullptr;
                    if (equals == std::string::npos) {
                        std::fprintf(stderr, "davit_study: --bits needs name=n, not %s\n", item.c_str());
                        return 2;
                    }
                    name = item.substr(0, equals);
                    bits = int(std::strtol(item.c_str() + equals + 1, &tail, 10));
                    if (*tail || bits < 1 || bits > 30) {
                        std::fprintf(stderr, "davit_study: bad bit count in %s\n", item.c_str());
                        return 2;
                    }
                }
                if (name == "all" && arg == "--exact") {
                    for (const char *step : {"coord", "tangent", "rotate", "cordic", "turn", "position", "scale",
                                             "footprint", "weight"})
                        set_format(formats, step, exact);
                } else if (!set_format(formats, name, bits)) {
                    std::fprintf(stderr, "davit_study: unknown step %s\n", name.c_str());
                    return 2;
                }
            }
            label += (label.empty() ? "" : " ") + arg.substr(2) + " " + list;
        } else if (arg == "--round") {
            std::string list = value();
            for (size_t start = 0; start <= list.size();) {
                size_t end = std::min(list.find(',', start), list.size());
                std::string name = list.substr(start, end - start);
                start = end + 1;
                if (name == "turn")
                    formats.round_turn = true;
                else if (name == "position")
                    formats.round_position = true;
                else if (name == "offset")
                    formats.round_offset = true;
                else {
                    std::fprintf(stderr, "davit_study: --round takes turn, position and offset, not %s\n",
                                 name.c_str());
                    return 2;
                }
            }
            label += (label.empty() ? "" : " ") + std::string("round ") + list;
        } else if (arg == "--detail") {
            detail = true;
        } else {
            usage();
            return 2;
        }
    }
    if (formats.cordic >= 0 && (formats.cordic < 14 || formats.cordic > 30 || formats.iterations < 14 ||
                                formats.angle < 20 || formats.angle > 40)) {
        std::fprintf(stderr, "davit_study: cordic needs 14 to 30 bits, 14 iterations and 20 to 40 angle bits\n");
        return 2;
    }
    if (formats.recip >= 0 && formats.recip > 16) {
        std::fprintf(stderr, "davit_study: recip needs at most 16 bits\n");
        return 2;
    }

    // load the source
    Source source;
    source.params = params;
    std::string error;
    if (source_path.empty() || !read_hex(source_path, source.words, error)) {
        std::fprintf(stderr, "davit_study: %s\n", source_path.empty() ? "--source is needed" : error.c_str());
        return 1;
    }
    if (source.words.size() != size_t(params.W) * params.H / 2) {
        std::fprintf(stderr, "davit_study: %s holds %zu words, expected %zu\n", source_path.c_str(),
                     source.words.size(), size_t(params.W) * params.H / 2);
        return 1;
    }

    Job job(params);
    job.block_order = 1;
    job.spacing = spacing;
    std::printf("study formats=%s spacing=%s\n", label.empty() ? "datapath" : label.c_str(),
                job_spacing(job) ? "equiangular" : "cube");
    std::fflush(stdout);

    // compare every sample of the padded faces with the model and the reference
    Tally all_y, all_c, model_y;
    std::map<std::string, Tally> by_key;
    uint64_t changed = 0;
    double position_u = 0, position_v = 0, worst_u = 0, worst_v = 0, bias_u = 0, bias_v = 0;
    Formats reference_formats;
    for (const char *step : {"coord", "tangent", "rotate", "cordic", "turn", "position", "scale", "footprint",
                             "weight"})
        set_format(reference_formats, step, exact);
    double radius = std::hypot(params.W / 2.0, params.H / 2.0);
    const int FP = params.FP();
    for (int face = 0; face < 6; face++) {
        for (int j = 0; j < FP; j++) {
            for (int i = 0; i < FP; i++) {
                PixelTrace trace;
                compute_pixel(job, source, face, i, j, trace);
                Sample sample = study_pixel(job, source, face, i, j, trace.foot, formats);
                Sample ideal = study_pixel(job, source, face, i, j, trace.foot, reference_formats);
                ReferenceSample ref = reference_pixel(job, source, face, i, j, trace.foot);

                bool chroma = (i & 1) == 0;
                changed += sample.y != trace.out_y || (chroma && (sample.cb != trace.out_cb || sample.cr != trace.out_cr));
                int delta = sample.y - quantize(ref.y);
                all_y.add(delta);
                model_y.add(int(trace.out_y) - quantize(ref.y));
                if (chroma) {
                    all_c.add(sample.cb - quantize(ref.cb));
                    all_c.add(sample.cr - quantize(ref.cr));
                }

                // tap position error against the exact chain
                double error_u = std::remainder(sample.u - ideal.u, double(params.W));
                double error_v = sample.v - ideal.v;
                bias_u += error_u;
                bias_v += error_v;
                position_u += std::fabs(error_u);
                position_v += std::fabs(error_v);
                worst_u = std::max(worst_u, std::fabs(error_u));
                worst_v = std::max(worst_v, std::fabs(error_v));

                if (detail) {
                    double dx = ideal.u - (params.W - 1) / 2.0;
                    double dy = ideal.v - (params.H - 1) / 2.0;
                    int band = std::min(9, int(std::hypot(dx, dy) / (2 * radius) / 0.05));
                    char key[64];
                    std::snprintf(key, sizeof key, "face %d", face);
                    by_key[key].add(delta);
                    std::snprintf(key, sizeof key, "region %s", region(i, j, params));
                    by_key[key].add(delta);
                    std::snprintf(key, sizeof key, "taps %d", 1 << trace.foot.ntap_log2);
                    by_key[key].add(delta);
                    std::snprintf(key, sizeof key, "radius %.2f-%.2f", band * 0.05, band * 0.05 + 0.05);
                    by_key[key].add(delta);
                }
            }
        }
    }

    // results
    double samples = 6.0 * FP * FP;
    if (detail)
        for (const auto &entry : by_key)
            print_tally("class", entry.first, entry.second);
    for (int delta = 0; delta < 8; delta++)
        std::printf("histogram_y %d%s=%llu\n", delta, delta == 7 ? "+" : "", (unsigned long long)all_y.off[delta]);
    std::printf("psnr_y=%.2f\n", all_y.psnr());
    std::printf("psnr_c=%.2f\n", all_c.psnr());
    std::printf("worst_y=%d\n", all_y.worst);
    std::printf("wrong_y=%.5f\n", all_y.wrong());
    std::printf("off1_y=%.5f\n", all_y.fraction(1));
    std::printf("off2plus_y=%.6f\n", double(all_y.samples - all_y.off[0] - all_y.off[1]) / samples);
    std::printf("position_u_mean=%.6f\nposition_u_worst=%.6f\n", position_u / samples, worst_u);
    std::printf("position_v_mean=%.6f\nposition_v_worst=%.6f\n", position_v / samples, worst_v);
    std::printf("position_u_bias=%.6f\nposition_v_bias=%.6f\n", bias_u / samples, bias_v / samples);
    std::printf("model_psnr_y=%.2f\n", model_y.psnr());
    std::printf("changed_pixels=%llu\n", (unsigned long long)changed);
    return 0;
}
