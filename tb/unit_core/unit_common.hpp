// Core unit test helpers
#pragma once

#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include <verilated.h>

#include "davit_model.hpp"

namespace unit {

// track test results
class Results {
public:
    explicit Results(const char *unit) : name(unit) {}

    void begin(const std::string &test)
    {
        current = test;
        errors = 0;
        std::printf("%s: %s\n", name, test.c_str());
        std::fflush(stdout);
    }

    // Print only the first few mismatches of a test, because one slip
    // usually repeats on every following word.
    void error(const char *format, ...)
    {
        errors++;
        if (errors > 8)
            return;
        std::va_list args;
        va_start(args, format);
        std::printf("  mismatch: ");
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
        std::fflush(stdout);
    }

    bool check(bool condition, const char *format, ...)
    {
        if (condition)
            return true;
        errors++;
        if (errors <= 8) {
            std::va_list args;
            va_start(args, format);
            std::printf("  mismatch: ");
            std::vprintf(format, args);
            std::printf("\n");
            va_end(args);
        }
        return false;
    }

    void end(const char *detail = "")
    {
        if (errors == 0) {
            passed++;
            std::printf("PASS %s%s%s\n", current.c_str(), *detail ? ", " : "", detail);
        } else {
            failed++;
            std::printf("FAIL %s (%d mismatches)%s%s\n", current.c_str(), errors, *detail ? ", " : "", detail);
        }
        std::fflush(stdout);
    }

    int errors_so_far() const { return errors; }

    int finish()
    {
        std::printf("%d passed, %d failed\n", passed, failed);
        return failed == 0 && passed > 0 ? 0 : 1;
    }

private:
    const char *name;
    std::string current;
    int errors = 0;
    int passed = 0;
    int failed = 0;
};

// pick the frame size
inline davit::Params params_for(int width)
{
    if (width == 256)
        return davit::Params{256, 128, 64, 8, 16, 16};
    return davit::Params::short_frame();
}

// load or make the source
inline davit::Source load_source(const davit::Params &params, const char *path)
{
    davit::Source source;
    source.params = params;
    std::string error;
    if (path && params.W == 128) {
        if (!davit::read_hex(path, source.words, error) || source.words.size() != size_t(params.W * params.H / 2)) {
            std::printf("cannot read source %s: %s\n", path, error.c_str());
            std::printf("0 passed, 1 failed\n");
            std::exit(1);
        }
        return source;
    }
    return davit::make_source(params, davit::Pattern::grid);
}

// access wide port fields
template <typename Wide>
void set_field(Wide &wide, int lsb, int width, uint64_t value)
{
    for (int bit = 0; bit < width; bit++) {
        int index = lsb + bit;
        uint32_t mask = 1u << (index % 32);
        if ((value >> bit) & 1)
            wide[index / 32] |= mask;
        else
            wide[index / 32] &= ~mask;
    }
}

template <typename Wide>
uint64_t get_field(const Wide &wide, int lsb, int width)
{
    uint64_t value = 0;
    for (int bit = 0; bit < width; bit++) {
        int index = lsb + bit;
        value |= uint64_t((wide[index / 32] >> (index % 32)) & 1) << bit;
    }
    return value;
}

inline int64_t sign_extend(uint64_t value, int width)
{
    uint64_t sign = uint64_t(1) << (width - 1);
    value &= (sign << 1) - 1;
    return int64_t(value ^ sign) - int64_t(sign);
}

// draw random matrices
inline void random_rotation(std::mt19937 &random, int32_t m[9])
{
    std::uniform_real_distribution<double> angle(-3.14159, 3.14159);
    double a = angle(random), b = angle(random) / 2, c = angle(random);
    double ca = std::cos(a), sa = std::sin(a), cb = std::cos(b), sb = std::sin(b);
    double cc = std::cos(c), sc = std::sin(c);
    double r[9] = {ca * cc - sa * cb * sc, -ca * sc - sa * cb * cc, sa * sb,
                   sa * cc + ca * cb * sc, -sa * sc + ca * cb * cc, -ca * sb,
                   sb * sc,                sb * cc,                 cb};
    for (int k = 0; k < 9; k++)
        m[k] = int32_t(std::lround(r[k] * 65536.0));
}

inline void random_matrix(std::mt19937 &random, int32_t m[9])
{
    std::uniform_int_distribution<int32_t> coefficient(-(1 << 17), (1 << 17) - 1);
    for (int k = 0; k < 9; k++)
        m[k] = coefficient(random);
}

}  // namespace unit
