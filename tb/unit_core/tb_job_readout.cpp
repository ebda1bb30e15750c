// Host readout requests that meet in job control

#include <memory>

#include "Vjob_readout_harness.h"
#include "unit_common.hpp"

namespace {

constexpr uint32_t REG_JOB_COUNT = 0x0014;
constexpr uint32_t REG_READOUT_CONTROL = 0x0200;
constexpr uint32_t REG_READOUT_STATUS = 0x0204;
constexpr uint32_t REG_READOUT_ABORTS = 0x020C;
constexpr uint32_t REG_READOUT_TAG = 0x0210;

constexpr uint32_t START_FACE = 1, START_SOURCE = 2, STOP = 4;
constexpr int IDLE = 0, QUEUED = 1, RUNNING = 2;

struct Reply {
    bool ok = false;
    uint32_t data = 0;
};

class Bench {
public:
    Bench() : top(new Vjob_readout_harness)
    {
        top->clk = 0;
        top->reg_valid = 0;
        top->pack_idle = 1;
        top->pack_done = 0;
        reset();
    }

    ~Bench() { top->final(); }

    void reset()
    {
        top->rst = 1;
        top->eval();
        run(6);
        top->rst = 0;
        run(4);
        running_cycles = 0;
    }

    // one core cycle, with the packer following the job
    void tick()
    {
        top->clk = 0;
        top->eval();
        bus_taken = top->reg_valid && top->ctrl_en && top->reg_ready && !top->rst;
        bus_response = top->ctrl_en && top->reg_rvalid && !top->rst;
        bus_data = top->reg_rdata;
        if ((top->readout_status & 3) == RUNNING)
            running_cycles++;
        top->clk = 1;
        top->eval();
        now++;
        if (top->job_run) {
            top->pack_idle = 0;
            top->pack_done = finish;
        } else {
            top->pack_idle = 1;
            top->pack_done = 0;
        }
        top->eval();
    }

    void run(int cycles)
    {
        for (int cycle = 0; cycle < cycles; cycle++)
            tick();
    }

    Reply access(bool write, uint32_t address, uint32_t data)
    {
        Reply reply;
        top->reg_valid = 1;
        top->reg_write = write;
        top->reg_addr = address;
        top->reg_wdata = data;
        bool taken = false;
        for (int cycle = 0; cycle < 200 && !taken; cycle++) {
            tick();
            taken = bus_taken;
        }
        top->reg_valid = 0;
        for (int cycle = 0; cycle < 200 && taken; cycle++) {
            tick();
            if (bus_response) {
                reply.ok = true;
                reply.data = bus_data;
                break;
            }
        }
        run(4);
        return reply;
    }

    // report a complete frame in the buffer that capture picked
    void frame()
    {
        toggle = !toggle;
        top->frame_buffer = top->capture_buffer;
        top->frame_complete = 1;
        top->frame_toggle = toggle;
        run(8);
    }

    // every third complete frame triggers a job
    bool start_job()
    {
        for (int k = 0; k < 3; k++)
            frame();
        for (int cycle = 0; cycle < 100 && !top->job_run; cycle++)
            tick();
        face = top->job_face_buf;
        return top->job_run;
    }

    bool finish_job()
    {
        finish = true;
        for (int cycle = 0; cycle < 100 && top->job_run; cycle++)
            tick();
        finish = false;
        run(4);
        return !top->job_run;
    }

    // the host port reports the end of the readout
    void host_end(int reason)
    {
        end_toggle = !end_toggle;
        top->readout_end_reason = reason;
        top->readout_end_toggle = end_toggle;
        run(8);
    }

    std::unique_ptr<Vjob_readout_harness> top;
    uint64_t now = 0;
    uint64_t running_cycles = 0;
    bool bus_taken = false, bus_response = false;
    uint32_t bus_data = 0;
    bool toggle = false, end_toggle = false, finish = false;
    int face = 0;
};

class Test {
public:
    Test() : results("job_readout") {}

    unit::Results results;
    Bench bench;

    void write(uint32_t address, uint32_t data)
    {
        Reply reply = bench.access(true, address, data);
        results.check(reply.ok, "write of %04x not answered", address);
    }

    uint32_t read(uint32_t address)
    {
        Reply reply = bench.access(false, address, 0);
        results.check(reply.ok, "read of %04x not answered", address);
        return reply.data;
    }

    // READOUT_STATUS fields
    void expect(int state, int kind, const char *when)
    {
        uint32_t status = read(REG_READOUT_STATUS);
        results.check(int(status & 3) == state && int((status >> 2) & 1) == kind,
                      "%s: READOUT_STATUS %04x, expected state %d kind %d", when, status, state, kind);
    }

    void expect_end(bool aborted, int reason, uint32_t aborts, const char *when)
    {
        uint32_t status = read(REG_READOUT_STATUS);
        uint32_t count = read(REG_READOUT_ABORTS);
        results.check((status & 3) == IDLE && bool((status >> 8) & 1) == aborted &&
                          int((status >> 12) & 15) == reason && count == aborts,
                      "%s: READOUT_STATUS %04x, READOUT_ABORTS %u, expected idle, aborted %d, reason %d, %u aborts",
                      when, status, count, aborted, reason, aborts);
    }

    void expect_cancel(bool on, int reason, const char *when)
    {
        results.check(bool(bench.top->readout_cancel) == on && (!on || bench.top->readout_cancel_reason == reason),
                      "%s: readout_cancel %d with reason %d, expected %d with reason %d", when,
                      bench.top->readout_cancel, bench.top->readout_cancel_reason, on, reason);
    }

    // a face readout that runs on the buffer of the next job
    bool run_face_readout()
    {
        write(REG_READOUT_CONTROL, START_FACE);
        bool ok = bench.start_job() && bench.finish_job();
        uint32_t status = read(REG_READOUT_STATUS);
        results.check(ok && (status & 3) == RUNNING && int((status >> 4) & 3) == bench.face,
                      "the face readout does not run on buffer %d of the job (READOUT_STATUS %04x)", bench.face,
                      status);
        return (status & 3) == RUNNING;
    }
};

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    Test test;
    Bench &bench = test.bench;
    unit::Results &results = test.results;

    results.begin("C24 bits 0 and 1 in one write queue a face readout");
    test.write(REG_READOUT_CONTROL, START_FACE | START_SOURCE);
    test.expect(QUEUED, 0, "after bits 0 and 1");
    results.end();

    results.begin("C20 a stop while the readout is queued cancels it, READOUT_ABORTS does not count");
    test.write(REG_READOUT_CONTROL, STOP);
    test.expect_end(false, 0, 0, "after the stop");
    results.check(bench.running_cycles == 0 && !bench.top->readout_cancel, "the cancelled readout ran");
    results.end();

    results.begin("C25 bit 2 with bit 0 and no readout starts the readout and ignores the stop");
    test.write(REG_READOUT_CONTROL, START_FACE | STOP);
    test.expect(QUEUED, 0, "after bits 0 and 2");
    results.end();

    results.begin("C25 bit 2 with bit 1 and a queued readout stops it as in C20, the start has no effect");
    test.write(REG_READOUT_CONTROL, START_SOURCE | STOP);
    test.expect_end(false, 0, 0, "after bits 1 and 2");
    results.check(bench.running_cycles == 0, "the cancelled readout ran");
    results.end();

    results.begin("C23 a start while a readout is queued or running has no effect");
    {
        test.write(REG_READOUT_CONTROL, START_FACE);
        test.write(REG_READOUT_CONTROL, START_SOURCE);
        test.expect(QUEUED, 0, "after a source start while a face readout is queued");
        bool running = bench.start_job() && bench.finish_job();
        uint32_t status = test.read(REG_READOUT_STATUS);
        uint32_t tag = test.read(REG_READOUT_TAG);
        results.check(running && (status & 3) == RUNNING && int((status >> 2) & 1) == 0 &&
                          int((status >> 4) & 3) == bench.face && tag == test.read(REG_JOB_COUNT),
                      "the queued face readout runs on buffer %d of the next job (READOUT_STATUS %04x, tag %u)",
                      bench.face, status, tag);
        test.write(REG_READOUT_CONTROL, START_SOURCE);
        test.write(REG_READOUT_CONTROL, START_FACE);
        test.write(REG_READOUT_CONTROL, START_FACE | START_SOURCE);
        uint32_t after = test.read(REG_READOUT_STATUS);
        results.check(after == status && test.read(REG_READOUT_TAG) == tag && !bench.top->readout_cancel,
                      "starts while it runs change READOUT_STATUS %04x to %04x", status, after);
    }
    results.end();

    results.begin("C25 bit 2 with bit 0 while a readout runs stops it as in C21");
    test.write(REG_READOUT_CONTROL, START_FACE | STOP);
    test.expect_cancel(true, 3, "after bits 0 and 2");
    results.end();

    results.begin("C21 the stopped readout ends with reason 3 and counts in READOUT_ABORTS");
    bench.host_end(3);
    test.expect_cancel(false, 0, "after the abort word");
    test.expect_end(true, 3, 1, "after the abort word");
    results.end();

    results.begin("C22 a stop after the last data word: end word, READOUT_STATUS shows reason 3");
    if (test.run_face_readout()) {
        test.write(REG_READOUT_CONTROL, STOP);
        test.expect_cancel(true, 3, "after the stop");
        bench.host_end(0);
        test.expect_end(true, 3, 2, "after the end word");
    }
    results.end();

    results.begin("C22 a job that needs the buffer after the last data word: READOUT_STATUS shows reason 1");
    if (test.run_face_readout()) {
        int pinned = bench.face;
        bool other = bench.start_job() && bench.face != pinned;
        test.expect_cancel(false, 0, "during the job that writes the other buffer");
        other = other && bench.finish_job();
        bool same = bench.start_job() && bench.face == pinned;
        results.check(other && same, "testbench: the jobs wrote buffers %d then %d", 1 - pinned, bench.face);
        test.expect_cancel(true, 1, "after the job that needs the buffer started");
        bench.host_end(0);
        test.expect_end(true, 1, 3, "after the end word");
        bench.finish_job();
    }
    results.end();

    results.begin("a readout that ends whole after all this shows no abort");
    if (test.run_face_readout()) {
        bench.host_end(0);
        test.expect_end(false, 0, 3, "after the end word");
    }
    results.end();

    return results.finish();
}
