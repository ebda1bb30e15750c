// CORDIC stage against the model over the lane's input range

#include <cstdio>
#include <memory>
#include <random>
#include <vector>

#include <verilated.h>

#include "Vcordic_vector.h"
#include "davit_model.hpp"

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    std::unique_ptr<Vcordic_vector> top(new Vcordic_vector);
    const size_t x_latency = 9, z_latency = 12;

    // both passes start with 0 <= x < 2^22 and |y| <= 2^21
    struct Input {
        int64_t x, y;
        bool half;
    };
    std::vector<Input> inputs;
    std::mt19937_64 random(11);
    const int64_t x_max = (1 << 22) - 1, y_max = 1 << 21;
    std::uniform_int_distribution<int64_t> any_x(0, x_max), any_y(-y_max, y_max), small(-64, 64);
    const int64_t corners_x[] = {0, 1, 4, x_max, x_max - 3, 1 << 21, 3000000};
    const int64_t corners_y[] = {-y_max, -y_max + 4, -4, -1, 0, 1, 4, y_max - 4, y_max};
    for (int64_t x : corners_x)
        for (int64_t y : corners_y)
            for (int half = 0; half < 2; half++)
                inputs.push_back(Input{x, y, half != 0});
    for (int n = 0; n < 2000000; n++) {
        int64_t x = any_x(random), y = any_y(random);
        if (n % 4 == 1)
            y = small(random);
        if (n % 4 == 2)
            x = small(random) & 63;
        inputs.push_back(Input{x, y, (n & 8) != 0});
    }
    std::printf("lane_cordic: %zu vectors\n", inputs.size());

    top->en = 1;
    size_t mismatches = 0;
    size_t x_mismatches = 0;
    for (size_t cycle = 0; cycle < inputs.size() + z_latency; cycle++) {
        if (cycle < inputs.size()) {
            top->x_in = uint32_t(inputs[cycle].x) & 0xffffff;
            top->y_in = uint32_t(inputs[cycle].y) & 0xffffff;
            top->half_turn = inputs[cycle].half;
        }
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();

        // x leaves three stages before the angle
        if (cycle + 1 >= x_latency && cycle + 1 - x_latency < inputs.size()) {
            const Input &in = inputs[cycle + 1 - x_latency];
            davit::Cordic want = davit::cordic_vectoring(in.x, in.y, in.half ? (1 << 23) : 0);
            uint32_t got_x = top->x_out;
            if (got_x != (uint32_t(want.x) & 0xffffff) && ++x_mismatches <= 8)
                std::printf("lane_cordic: x %lld y %lld: x_out %06x, model %06llx\n", (long long)in.x,
                            (long long)in.y, got_x, (long long)want.x);
        }
        if (cycle + 1 >= z_latency && cycle + 1 - z_latency < inputs.size()) {
            const Input &in = inputs[cycle + 1 - z_latency];
            davit::Cordic want = davit::cordic_vectoring(in.x, in.y, in.half ? (1 << 23) : 0);
            uint32_t want_z = uint32_t(want.z) & 0xffffff;
            uint32_t got_z = top->z_out;
            if (got_z != want_z && ++mismatches <= 8)
                std::printf("lane_cordic: x %lld y %lld half %d: z %06x, model %06x\n", (long long)in.x,
                            (long long)in.y, in.half, got_z, want_z);
        }
    }
    std::printf("lane_cordic: magnitude: %zu vectors, %zu mismatches\n", inputs.size(), x_mismatches);
    mismatches += x_mismatches;
    std::printf("lane_cordic: angle: %zu vectors, %zu mismatches\n", inputs.size(), mismatches);
    std::printf("%d passed, %d failed\n", mismatches ? 0 : 1, mismatches ? 1 : 0);
    return mismatches ? 1 : 0;
}
