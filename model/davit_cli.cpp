// davit model command line
#include "davit_model.hpp"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>

using namespace davit;

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: davit_model [options]\n"
                 "  --size full|short|short-f64  preset sizes (default full)\n"
                 "  --W n --H n --F n --P n  override sizes\n"
                 "  --tile WxH               source tile in pixels (default 16x16)\n"
                 "  --source file.hex        source words, W*H/2 in raster order\n"
                 "  --pattern name           synthetic source: grid, zoneplate, bars, framenum\n"
                 "  --frame k                frame number of the framenum pattern\n"
                 "  --order raster|serpentine (default serpentine, as BLOCK_ORDER)\n"
                 "  --spacing cube|equiangular\n"
                 "  --cq n                   footprint constant (default round(2^16*W/(pi*F)))\n"
                 "  --matrices file          54 decimal Q1.16 coefficients, face by face, row by row\n"
                 "  --out dir                write faces.hex, faces.bin and summary.txt\n"
                 "  --no-reference           skip the double-precision comparison\n"
                 "  --trace f,i,j            trace one pixel (repeatable)\n"
                 "  --trace-all              trace every pixel\n"
                 "  --trace-file file        trace output (default stdout)\n"
                 "  --l2-skew n              delay lane k by k*n lookups on the way to the L2\n"
                 "  --constants              print the constant tables and exit\n"
                 "  --perturb-tangent g,name,delta  add delta to coefficient name (K3, K2, K1, K0)\n"
                 "                           of segment g of the face size, to see the quality bars fail\n");
}

void print_constants(const Job &job)
{
    const Params &params = job.params;
    std::printf("RF=%u\nCQ=%u\nKINV=%lld\n", face_rf(params.F), job.cq, (long long)kinv);
    for (int i = 0; i < cordic_iterations; i++)
        std::printf("atan[%d]=%d\n", i, atan_table(i));
    for (int k = 0; k < 64; k++)
        std::printf("T[%d]=%u\n", k, recip_table(k));
    for (int index = 0; index < tangent_rows; index++) {
        const TangentRow &row = job.tangent[index];
        if (row.F == params.F)
            std::printf("tangent[%d]=%d,%d,%d,%d\n", row.segment, row.K3, row.K2, row.K1, row.K0);
    }
}

bool perturb_tangent(const std::string &text, int F, TangentRow table[tangent_rows])
{
    int segment = 0, delta = 0;
    char name[4] = {0};
    if (std::sscanf(text.c_str(), "%d,%2[A-Z0-9],%d", &segment, name, &delta) != 3)
        return false;
    TangentRow *row = nullptr;
    for (int index = 0; index < tangent_rows; index++)
        if (table[index].F == F && table[index].segment == segment)
            row = &table[index];
    if (!row)
        return false;
    std::string field = name;
    int32_t *target = field == "K3" ? &row->K3 : field == "K2" ? &row->K2 : field == "K1" ? &row->K1
                    : field == "K0" ? &row->K0 : nullptr;
    if (!target)
        return false;
    *target += delta;
    return true;
}

bool read_matrices(const std::string &path, Job &job)
{
    std::ifstream in(path);
    for (int face = 0; face < 6; face++)
        for (int index = 0; index < 9; index++)
            if (!(in >> job.face_m[face][index]))
                return false;
    return true;
}

}  // namespace

int main(int argc, char **argv)
{
    Params params = Params::full();
    std::string source_path, out_dir, trace_path;
    std::string pattern_text = "grid";
    int frame = 0, order = 1, spacing = 0;
    long cq = -1;
    std::string matrix_path;
    bool constants = false;
    RunOptions options;
    TangentRow tangent[tangent_rows];
    std::copy(tangent_table(), tangent_table() + tangent_rows, tangent);
    std::string perturbation;

    // parse options
    for (int index = 1; index < argc; index++) {
        std::string arg = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) {
                std::fprintf(stderr, "davit_model: %s needs a value\n", arg.c_str());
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
                std::fprintf(stderr, "davit_model: unknown size %s\n", size.c_str());
                return 2;
            }
        } else if (arg == "--W") {
            params.W = std::atoi(value().c_str());
        } else if (arg == "--H") {
            params.H = std::atoi(value().c_str());
        } else if (arg == "--F") {
            params.F = std::atoi(value().c_str());
        } else if (arg == "--P") {
            params.P = std::atoi(value().c_str());
        } else if (arg == "--tile") {
            if (std::sscanf(value().c_str(), "%dx%d", &params.TW, &params.TH) != 2) {
                std::fprintf(stderr, "davit_model: --tile needs WxH\n");
                return 2;
            }
        } else if (arg == "--source") {
            source_path = value();
        } else if (arg == "--pattern") {
            pattern_text = value();
        } else if (arg == "--frame") {
            frame = std::atoi(value().c_str());
        } else if (arg == "--order") {
            std::string text = value();
            order = text == "serpentine" ? 1 : 0;
            if (text != "raster" && text != "serpentine") {
                std::fprintf(stderr, "davit_model: unknown order %s\n", text.c_str());
                return 2;
            }
        } else if (arg == "--spacing") {
            std::string text = value();
            spacing = text == "equiangular" ? 1 : 0;
            if (text != "cube" && text != "equiangular") {
                std::fprintf(stderr, "davit_model: unknown spacing %s\n", text.c_str());
                return 2;
            }
        } else if (arg == "--cq") {
            cq = std::atol(value().c_str());
        } else if (arg == "--matrices") {
            matrix_path = value();
        } else if (arg == "--out") {
            out_dir = value();
        } else if (arg == "--no-reference") {
            options.reference = false;
        } else if (arg == "--trace") {
            TracePoint point;
            if (std::sscanf(value().c_str(), "%d,%d,%d", &point.face, &point.i, &point.j) != 3) {
                std::fprintf(stderr, "davit_model: --trace needs face,i,j\n");
                return 2;
            }
            options.trace.push_back(point);
        } else if (arg == "--trace-all") {
            options.trace_all = true;
        } else if (arg == "--trace-file") {
            trace_path = value();
        } else if (arg == "--l2-skew") {
            options.l2_skew = std::strtoull(value().c_str(), nullptr, 10);
        } else if (arg == "--help") {
            usage();
            return 0;
        } else if (arg == "--constants") {
            constants = true;
        } else if (arg == "--perturb-tangent") {
            perturbation = value();
        } else {
            usage();
            return 2;
        }
    }

    // check sizes
    if (params.W != 2 * params.H || params.W % (2 * params.TW) || params.H % params.TH || params.FP() % 16 ||
        params.TW % 16 || params.tile_words() > 512 || 8192 % params.tile_words()) {
        std::fprintf(stderr, "davit_model: unsupported sizes W=%d H=%d F=%d P=%d tile %dx%d\n", params.W, params.H,
                     params.F, params.P, params.TW, params.TH);
        return 2;
    }

    // apply the perturbation to the table of this face size
    bool perturbed = !perturbation.empty();
    if (perturbed && !perturb_tangent(perturbation, params.F, tangent)) {
        std::fprintf(stderr, "davit_model: --perturb-tangent needs g,K3|K2|K1|K0,delta with a segment of F %d\n",
                     params.F);
        return 2;
    }

    Job job(params);
    job.block_order = order;
    job.spacing = spacing;
    job.tangent = tangent;
    if (spacing == 1 && !equiangular_build(params))
        std::fprintf(stderr, "davit_model: F %d P %d has no equi-angular tangent, so spacing is treated as cube\n",
                     params.F, params.P);

    // refuse a band beyond the last tangent segment, because the lane has no row for it
    int bits = tangent_segment_bits(params.F);
    if (job_spacing(job) == 1 && !tangent_row(params.F, (params.F + 2 * params.P - 1) >> bits, tangent)) {
        std::fprintf(stderr, "davit_model: F %d P %d reaches past the tangent table\n", params.F, params.P);
        return 2;
    }
    if (cq >= 0)
        job.cq = uint32_t(cq);
    if (!matrix_path.empty() && !read_matrices(matrix_path, job)) {
        std::fprintf(stderr, "davit_model: %s: need 54 integer coefficients\n", matrix_path.c_str());
        return 2;
    }
    if (constants) {
        print_constants(job);
        return 0;
    }

    // load or make the source
    Source source;
    source.params = params;
    if (!source_path.empty()) {
        std::string error;
        if (!read_hex(source_path, source.words, error)) {
            std::fprintf(stderr, "davit_model: %s\n", error.c_str());
            return 1;
        }
        size_t expected = size_t(params.W) * params.H / 2;
        if (source.words.size() != expected) {
            std::fprintf(stderr, "davit_model: %s holds %zu words, expected %zu\n", source_path.c_str(),
                         source.words.size(), expected);
            return 1;
        }
    } else {
        Pattern pattern;
        if (!pattern_from_name(pattern_text, pattern)) {
            std::fprintf(stderr, "davit_model: unknown pattern %s\n", pattern_text.c_str());
            return 2;
        }
        source = make_source(params, pattern, frame);
    }

    std::FILE *trace_file = nullptr;
    if (!trace_path.empty()) {
        trace_file = std::fopen(trace_path.c_str(), "w");
        if (!trace_file) {
            std::fprintf(stderr, "davit_model: cannot write %s\n", trace_path.c_str());
            return 1;
        }
        options.trace_file = trace_file;
    }

    // run the job
    std::fprintf(stderr, "davit_model: %dx%d F=%d P=%d tile %dx%d %s %s%s, running\n", params.W, params.H,
                 params.F, params.P, params.TW, params.TH, order ? "serpentine" : "raster",
                 job_spacing(job) ? "equiangular" : "cube", perturbed ? " with a perturbed tangent table" : "");
    auto start = std::chrono::steady_clock::now();
    JobResult result = run_job(job, source, options);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    if (trace_file)
        std::fclose(trace_file);

    // summary
    SdramTiming timing;
    SdramCost cost = sdram_cost(params, timing, result.tile_reads);
    int source_tiles = params.tiles_x() * params.tiles_y();
    std::string summary;
    char line[256];
    auto add = [&](const char *format, auto... args) {
        std::snprintf(line, sizeof line, format, args...);
        summary += line;
        summary += '\n';
    };
    add("W=%d", params.W);
    add("H=%d", params.H);
    add("F=%d", params.F);
    add("P=%d", params.P);
    add("TW=%d", params.TW);
    add("TH=%d", params.TH);
    add("block_order=%s", order ? "serpentine" : "raster");
    add("spacing=%s", result.spacing ? "equiangular" : "cube");
    add("l1_lines=%d", job.cache.l1_lines);
    add("l2_tiles=%d", job.cache.l2_tiles);
    for (int lane = 0; lane < 4; lane++)
        add("lane_misses%d=%llu", lane, (unsigned long long)result.lane_misses[lane]);
    for (int lane = 0; lane < 4; lane++)
        add("lane_lookups%d=%llu", lane, (unsigned long long)result.lane_lookups[lane]);
    for (int lane = 0; lane < 4; lane++)
        add("lane_taps%d=%llu", lane, (unsigned long long)result.lane_taps[lane]);
    add("clamped_pixels=%llu", (unsigned long long)result.clamped_pixels);
    add("l2_hits=%llu", (unsigned long long)result.l2_hits);
    add("l2_merges=%llu", (unsigned long long)result.l2_merges);
    add("tile_reads=%llu", (unsigned long long)result.tile_reads);
    add("source_tiles=%d", source_tiles);
    add("source_reads=%.3f", double(result.tile_reads) / source_tiles);
    add("sdram_tile_read_cycles=%d", cost.tile_read_cycles);
    add("sdram_tile_cycles_per_job=%.0f", cost.tile_read_cycles_per_job);
    add("sdram_tile_share=%.4f", cost.tile_share);
    add("sdram_vin_commands_per_line=%d", cost.vin_commands_per_line);
    add("sdram_vin_bursts_per_command=%d", cost.vin_bursts_per_command);
    add("sdram_vin_line_cycles=%d", cost.vin_line_cycles);
    add("sdram_vin_share=%.4f", cost.vin_share);
    add("sdram_face_write_cycles_per_job=%.0f", cost.face_write_cycles_per_job);
    add("sdram_face_share=%.4f", cost.face_share);
    add("sdram_vout_cycles_per_frame=%.0f", cost.vout_cycles_per_frame);
    add("sdram_vout_share=%.4f", cost.vout_share);
    add("sdram_refresh_share=%.4f", cost.refresh_share);
    add("sdram_total_share=%.4f", cost.total_share);
    if (result.have_quality) {
        add("psnr_y=%.2f", result.quality.psnr_y);
        add("psnr_c=%.2f", result.quality.psnr_c);
        add("psnr_cb=%.2f", result.quality.psnr_cb);
        add("psnr_cr=%.2f", result.quality.psnr_cr);
        add("worst_error=%d", result.quality.worst);
    }
    if (result.have_tangent)
        add("tangent_error_lsb=%.3f", result.tangent_error);
    QualityVerdict verdict = judge_quality(job, result);
    add("tangent_bar=%s", !verdict.tangent_judged ? "none" : verdict.tangent_pass ? "pass" : "fail");
    add("psnr_bar=%s", !verdict.psnr_applies ? "none"
                       : !verdict.psnr_judged ? "skipped"
                       : verdict.psnr_pass ? "pass" : "fail");
    add("runtime_s=%.2f", seconds);
    std::fputs(summary.c_str(), stdout);

    // files
    if (!out_dir.empty()) {
        std::string base = out_dir + "/";
        bool ok = write_hex(base + "faces.hex", result.faces) && write_binary(base + "faces.bin", result.faces);
        std::FILE *file = std::fopen((base + "summary.txt").c_str(), "w");
        ok = ok && file && std::fputs(summary.c_str(), file) >= 0;
        if (file)
            ok = std::fclose(file) == 0 && ok;
        if (!ok) {
            std::fprintf(stderr, "davit_model: cannot write into %s\n", out_dir.c_str());
            return 1;
        }
        std::fprintf(stderr, "davit_model: wrote %s{faces.hex,faces.bin,summary.txt}\n", base.c_str());
    }

    // quality bars
    if (verdict.psnr_applies && !verdict.psnr_judged)
        std::fprintf(stderr, "davit_model: the PSNR bar was not judged, because --no-reference skipped the reference\n");
    for (const std::string &miss : verdict.misses)
        std::fprintf(stderr, "davit_model: FAIL %s\n", miss.c_str());
    return verdict.misses.empty() ? 0 : 3;
}
