#!/usr/bin/env python3
# Seeded faults in the model
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

MODEL = "davit_model.cpp"
JOB = "davit_job.cpp"
TEST = "test_model.cpp"
HEADER = "davit_model.hpp"

# file, original text, faulty text
FAULTS = [
    (MODEL, "std::atan(std::ldexp(1.0, -i))", "std::atan(std::ldexp(1.0, -i - 1))"),
    (MODEL, "return (x_final * kinv + 32768) >> 16;", "return (x_final * 40000 + 32768) >> 16;"),
    (MODEL, "        x = -x;\n        y = -y;\n", ""),
    (MODEL, "    result.lon = wrap24(first.z);", "    result.lon = first.z;"),
    (MODEL, "cordic_vectoring(result.rho, world.Y * 4, 0)", "cordic_vectoring(result.rho, world.Y * 2, 0)"),
    (MODEL, "cordic_vectoring(result.rho, world.Y * 4, 0)", "cordic_vectoring(result.rho, 0, 0)"),
    (MODEL, "return 2 * (index - params.P) + 1 - params.F;", "return 2 * (index - params.P) - params.F;"),
    (MODEL, "std::floor(16777216.0 / F + 0.5)", "std::floor(16777216.0 / F)"),
    (MODEL, "65536.0 * params.W / (pi * params.F)", "65536.0 * params.W / (2 * pi * params.F)"),
    (MODEL, "if (n <= (rho << bits)) {", "if (n < (rho << bits)) {"),
    (MODEL, "for (int bits = 0; bits <= 3; bits++) {", "for (int bits = 0; bits <= 1; bits++) {"),
    (MODEL, "int e = 63 - __builtin_clzll", "int e = 62 - __builtin_clzll"),
    (MODEL, "    foot.D = n;\n", "    foot.D = rho << 3;\n"),
    (MODEL, "4096.0 / (1.0 + (k + 0.5) / 64.0)", "4096.0 / (1.0 + k / 64.0)"),
    (MODEL, "return u + (offset >> 1);", "return u + offset;"),
    (MODEL, "pos.u = ((((lon18 + (1 << 17)) & ((1 << 18) - 1)) * params.W) >> 10) - 128;",
     "pos.u = ((((lon18 + (1 << 17)) & ((1 << 18) - 1)) * params.W) >> 10);"),
    (MODEL, "pos.u = ((((lon18 + (1 << 17)) & ((1 << 18) - 1)) * params.W) >> 10) - 128;",
     "pos.u = (((lon18 + (1 << 17) + (1 << 18)) * params.W) >> 10) - 128;"),
    (MODEL, "pos.v = ((((1 << 16) - lat18)", "pos.v = ((((1 << 16) + lat18)"),
    (MODEL, "    } else if (y0 >= params.H - 1) {", "    } else if (y0 > params.H - 1) {"),
    (MODEL, "        quad.ya = 0;\n        quad.fy = 0;\n", "        quad.ya = 0;\n"),
    (MODEL, "quad.xb = int(floor_mod(x0 + 1, params.W));", "quad.xb = int(x0 + 1);"),
    (MODEL, "if (!second || (quad.xa & 1) == 0)", "if (!second || (quad.xa & 1) == 1)"),
    (MODEL, "words[3] & 255, quad.fcx, quad.fy);", "words[3] & 255, quad.fx, quad.fy);"),
    (MODEL, "(uint32_t(cr) << 16) | (uint32_t(y0) << 8) | cb;", "(uint32_t(cb) << 16) | (uint32_t(y0) << 8) | cr;"),
    (MODEL, "(uint64_t(1) << (15 + ntap_log2))", "(uint64_t(1) << (14 + ntap_log2))"),
    (MODEL, "return ((tile.ty & ((1 << set_bits_y) - 1)) << 2) | (tile.tx & 3);\n}\n\nL1Lookup",
     "return (((tile.ty >> 1) & ((1 << set_bits_y) - 1)) << 2) | (tile.tx & 3);\n}\n\nL1Lookup"),
    (MODEL, "    pointer[result.set] = (pointer[result.set] + 1) % ways;\n", ""),
    (MODEL, "    lookup_count++;\n", "    lookup_count++;\n    miss_count++;\n"),
    (MODEL, "            result.line = line;\n", "            result.line = way * sets + result.set;\n"),
    (MODEL, "            repeat = repeat || tiles[index] == corner;", "            repeat = false;"),
    (MODEL, "        {quad.cb / tww, quad.ya / params.TH},\n        {quad.ca / tww, quad.yb / params.TH},",
     "        {quad.ca / tww, quad.yb / params.TH},\n        {quad.cb / tww, quad.ya / params.TH},"),
    (MODEL, "        issued[entry] = true;", "        issued[entry] = false;"),
    (MODEL, "    pointer[set] = (pointer[set] + 1) % ways;", "    pointer[set] = (pointer[set] + 1) % (ways - 1);"),
    (MODEL, "bool reverse = job.block_order == 1 && (brow & 1);", "bool reverse = job.block_order == 1 && !(brow & 1);"),
    (MODEL, "int lane = int(blocks.size() % 4);", "int lane = int(blocks.size() / 4 % 4);"),
    (JOB, "word = (word & 0xff000000u) | pack_pair(trace.out_y, 0,",
     "word = (word & 0xff000000u) | pack_pair(trace.out_y + (block.lane == 1), 0,"),
    (JOB, "                if (traced(options, block.face, i, j)) {\n",
     "                if (traced(options, block.face, i, j)) {\n                    cache.lookup(TileId{0, 0});\n"),
    (JOB, "        l2.request(miss.tile);", "        if (miss.lane != 3)\n            l2.request(miss.tile);"),
    (JOB, "(uint32_t(frame & 255) << 16)", "(uint32_t(frame & 255) << 24)"),
    (JOB, "std::exp(-std::pow(std::min(lon_distance, lat_distance) / 1.2, 2))",
     "std::exp(-std::pow(std::min(lon_distance, lat_distance) / 1.3, 2))"),
    (JOB, "                            misses.push_back(", "                            if (false) misses.push_back("),
    (MODEL, "    {480, 4, 56, 1849, 34579, 133569},", "    {480, 4, 56, 1849, 34579, 133581},"),
    (MODEL, "    {64, 9, 377, 9636, 72525, 353460},", "    {64, 9, 377, 9636, 72525, 353472},"),
    (MODEL, "    return (x * y + c * 32768 + 65536) >> 17;", "    return (x * y + c * 32768 + 65536) >> 16;"),
    (MODEL, "double exact = std::tan(pi / 4 * double(na) / params.F) * 65536.0;",
     "double exact = std::tan(pi / 4 * double(na + 1) / params.F) * 65536.0;"),
    (MODEL, "    return na < 0 ? -p : p;", "    return na < 0 ? -p - 1 : p;"),
    (MODEL, "return F == 480 ? 6 : F == 64 ? 3 : -1;", "return F == 480 ? 6 : F == 64 ? 4 : -1;"),
    (MODEL, "int64_t u = int64_t((a & ((1 << bits) - 1)) - (1 << (bits - 1)))",
     "int64_t u = int64_t((a & ((1 << bits) - 1)) - (1 << (bits - 2)))"),
    (MODEL, "    int a = na < 0 ? -na : na;", "    int a = na < 0 ? ~na : na;"),
    (MODEL, "return equi_step(cq >> 1, 51472, 0);", "return equi_step(cq >> 1, 51471, 0);"),
    (MODEL, "return equi_step(p, p, 1 << 17);", "return equi_step(p, p, 1 << 16);"),
    (MODEL, "4 * column));", "2 * column));"),
    (MODEL, "int64_t column = equi_step(constant, equi_square(equi_magnitude(na_c, F, table)), 0);",
     "int64_t column = equi_step(constant, equi_square(equi_magnitude(nb, F, table)), 0);"),
    (MODEL, "return (F == 480 && params.P <= 16) || (F == 64 && params.P <= 8);",
     "return (F == 480 && params.P <= 17) || (F == 64 && params.P <= 8);"),
    (MODEL, "return (F == 480 && params.P <= 16) || (F == 64 && params.P <= 8);",
     "return (F == 480 && params.P <= 16) || (F == 64 && params.P <= 8) || F == 32;"),
    (MODEL, "return (F == 480 && params.P <= 16) || (F == 64 && params.P <= 8);",
     "return (F == 480 && params.P <= 16) || (F == 32 && params.P <= 8);"),
    (MODEL, "return (F == 480 && params.P <= 16) || (F == 64 && params.P <= 8);",
     "return (F == 512 && params.P <= 16) || (F == 64 && params.P <= 8);"),
    (MODEL, "return 16 * (i / 16) + 8;", "return 16 * (i / 16) + 7;"),
    (MODEL, "scaled ? uint64_t(cq) * 8 : uint64_t(cq);", "scaled ? uint64_t(cq) * 4 : uint64_t(cq);"),
    (MODEL, "foot.step = uint32_t(std::min<uint64_t>(step, 65535));", "foot.step = uint32_t(step & 65535);"),
    (MODEL, "        t = equi_tangent(face_offset(j, params), params.F, table);", "        t = face_coord(j, params);"),
    (MODEL, "        s = equi_tangent(face_offset(i, params), params.F, table);",
     "        s = equi_tangent(face_offset(i, params) + 2, params.F, table);"),
    (MODEL, "return job.spacing == 1 && equiangular_build(job.params) ? 1 : 0;", "return job.spacing == 1 ? 1 : 0;"),
    (JOB, "        t = std::tan(pi / 4 * t);\n", ""),
    (JOB, "double C = params.W / (pi * params.F) * factor;", "double C = params.W / (pi * params.F);"),
    (JOB, "factor = pi / 8 * (2 + centre * centre + t * t);", "factor = pi / 8 * (2 + t * t + t * t);"),
    (JOB, "result.tangent_error = tangent_error(params, job.tangent);", "result.tangent_error = tangent_error(params);"),
    (JOB, "verdict.tangent_pass = result.tangent_error <= tangent_bar_lsb;",
     "verdict.tangent_pass = result.tangent_error < tangent_bar_lsb;"),
    (JOB, "verdict.psnr_pass = result.quality.psnr_y >= equiangular_psnr_bar;",
     "verdict.psnr_pass = result.quality.psnr_y > equiangular_psnr_bar;"),
    (HEADER, "constexpr double equiangular_psnr_bar = 60.0;", "constexpr double equiangular_psnr_bar = 59.9;"),
    (HEADER, "constexpr double tangent_bar_lsb = 2.0;", "constexpr double tangent_bar_lsb = 2.5;"),
]


def run_fault(number, fault, root, work):
    name, original, faulty = fault
    folder = os.path.join(work, "fault%02d" % number)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(root, "model"), folder)
    path = os.path.join(folder, name)
    text = open(path).read()
    if text.count(original) != 1:
        return number, None, "original text found %d times" % text.count(original)
    open(path, "w").write(text.replace(original, faulty))
    binary = os.path.join(folder, "test_model")
    sources = [os.path.join(folder, source) for source in (MODEL, JOB, TEST)]
    build = subprocess.run(["g++", "-std=c++17", "-O2", "-I" + folder] + sources + ["-o", binary],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return number, None, "does not build"
    try:
        result = subprocess.run([binary, os.path.join(root, "tests", "cases"), os.path.join(root, "doc", "arithmetic.rst")],
                                capture_output=True, text=True, timeout=120)
        output = result.stdout
    except subprocess.TimeoutExpired:
        return number, None, "timed out"
    failed = re.findall(r"^FAIL ([^:]+)", output, re.M)
    if result.returncode < 0:
        failed.append("crash")
    return number, failed, ""


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build", "model", "faults")
    os.makedirs(work, exist_ok=True)

    # list the checks of the clean build
    doc = os.path.join(root, "doc", "arithmetic.rst")
    clean = subprocess.run([os.path.join(root, "build", "model", "test_model"), os.path.join(root, "tests", "cases"), doc],
                           capture_output=True, text=True)
    checks = re.findall(r"^(?:PASS|FAIL) ([^:\n]+)", clean.stdout, re.M)
    if clean.returncode != 0 or not checks:
        print("seed_faults: the clean test does not pass")
        return 1

    # run every fault, three at a time
    caught = set()
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        futures = [pool.submit(run_fault, number, fault, root, work) for number, fault in enumerate(FAULTS)]
        for future in concurrent.futures.as_completed(futures):
            number, failed, problem = future.result()
            if failed is None:
                print("fault %02d: %s" % (number, problem))
                missed += 1
            elif not failed:
                print("fault %02d: not caught" % number)
                missed += 1
            else:
                print("fault %02d: caught by %s" % (number, ", ".join(failed)))
                caught.update(failed)
            sys.stdout.flush()

    # a missing case file is a bad input too
    empty = os.path.join(work, "no_cases")
    os.makedirs(empty, exist_ok=True)
    absent = subprocess.run([os.path.join(root, "build", "model", "test_model"), empty, doc], capture_output=True,
                            text=True)
    failed = re.findall(r"^FAIL ([^:]+)", absent.stdout, re.M)
    if failed:
        print("missing case file: caught by %s" % ", ".join(failed))
        caught.update(failed)
    else:
        print("missing case file: not caught")
        missed += 1

    # so is a missing arithmetic chapter
    absent = subprocess.run([os.path.join(root, "build", "model", "test_model"), os.path.join(root, "tests", "cases"),
                             os.path.join(empty, "arithmetic.rst")], capture_output=True, text=True)
    failed = re.findall(r"^FAIL ([^:]+)", absent.stdout, re.M)
    if failed:
        print("missing arithmetic chapter: caught by %s" % ", ".join(failed))
        caught.update(failed)
    else:
        print("missing arithmetic chapter: not caught")
        missed += 1

    never = [check for check in checks if check not in caught]
    for check in never:
        print("never failed: %s" % check)
    print("%d passed, %d failed" % (len(FAULTS) + 2 - missed, missed + len(never)))
    return 1 if missed or never else 0

if __name__ == "__main__":
    sys.exit(main())
