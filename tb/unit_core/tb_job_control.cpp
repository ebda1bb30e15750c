// Job control test

#include <algorithm>
#include <memory>

#include "Vjob_control_harness.h"
#include "unit_common.hpp"

namespace {

struct Scenario {
    int frame_cycles = 40;
    int blank_cycles = 12;
    int incomplete_percent = 0;
    int job_min = 60;
    int job_max = 140;
    int abort_percent = 0;
};

class Bench {
public:
    Bench() : top(new Vjob_control_harness) { reset(); }

    ~Bench() { top->final(); }

    void reset()
    {
        top->rst = 1;
        top->job_enable = 1;
        top->capture_freeze = 0;
        top->frame_toggle = 0;
        top->frame_complete = 0;
        top->frame_buffer = 0;
        top->pack_idle = 1;
        top->pack_done = 0;
        top->port_abort = 0;
        top->ports_ready = 1;
        for (int cycle = 0; cycle < 4; cycle++)
            edge();
        top->rst = 0;

        // clear the reference
        toggle = false;
        report_waiting = false;
        in_frame = false;
        frame_timer = blank_left = 0;
        complete_count = 0;
        pending = -1;
        running = false;
        run_seen = false;
        newest_finished = -1;
        age = {0, 1, 2};
        jobs = aborts = drops = frames_complete = frames_incomplete = ends = 0;
        packer_busy = false;
        aborting = false;
        ports_wait = 0;
        starts.clear();
        idle_since = cycles;
    }

    void edge()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycles++;
    }

    // advance one core cycle
    void step(unit::Results &results, const Scenario &scenario)
    {
        std::uniform_int_distribution<int> percent(0, 99);
        top->clk = 0;
        top->eval();
        bool enabled = top->ctrl_en;
        if (top->capture_freeze)
            freeze_seen = cycles;

        // start a capture frame
        if (!in_frame && blank_left == 0) {
            int buffer = top->capture_buffer;
            if (buffer == 3) {
                results.check(cycles - freeze_seen < 8, "capture_buffer is 3 while capture is not frozen");
                blank_left = scenario.blank_cycles;
            } else {
                bool held = (running && buffer == run_source) || (pending >= 0 && buffer == pending);
                results.check(!held, "capture starts in buffer %d held by the %s job", buffer,
                              running && buffer == run_source ? "running" : "pending");
                int oldest = -1;
                for (int candidate : age) {
                    bool candidate_held =
                        (running && candidate == run_source) || (pending >= 0 && candidate == pending);
                    if (!candidate_held) {
                        oldest = candidate;
                        break;
                    }
                }
                results.check(buffer == oldest, "capture takes buffer %d, the oldest free one is %d", buffer, oldest);
                in_frame = true;
                frame_buffer = buffer;
                frame_timer = scenario.frame_cycles;
                captures++;
            }
        } else if (blank_left > 0) {
            blank_left--;
        }
        if (in_frame && --frame_timer == 0) {
            in_frame = false;
            blank_left = scenario.blank_cycles;
            toggle = !toggle;
            top->frame_toggle = toggle;
            top->frame_complete = percent(random) >= scenario.incomplete_percent;
            top->frame_buffer = frame_buffer;
            report_waiting = true;
            top->eval();
        }

        // apply a frame report
        if (enabled && report_waiting) {
            report_waiting = false;
            int buffer = top->frame_buffer;
            age.erase(std::find(age.begin(), age.end(), buffer));
            age.push_back(buffer);
            if (top->frame_complete) {
                frames_complete++;
                if (++complete_count % 3 == 0 && top->job_enable) {
                    if (pending >= 0)
                        drops++;
                    else
                        pending = buffer;
                }
            } else {
                frames_incomplete++;
            }
        }

        // follow job start and end
        bool run = top->job_run;
        if (run && !run_seen) {
            results.check(pending >= 0, "a job started with no trigger waiting");
            results.check(top->job_source_buf == pending, "job reads source buffer %d, its trigger gave %d",
                          top->job_source_buf, pending);
            int expected_face = newest_finished < 0 ? 0 : 1 - newest_finished;
            results.check(top->job_face_buf == expected_face, "job writes face buffer %d, expected %d (newest %d)",
                          top->job_face_buf, expected_face, newest_finished);
            starts.push_back(top->job_face_buf);
            running = true;
            run_source = top->job_source_buf;
            pending = -1;

            // Start the packer one cycle late, as the core does.
            packer_busy = true;
            std::uniform_int_distribution<int> length(scenario.job_min, scenario.job_max);
            packer_timer = length(random);
            abort_at = percent(random) < scenario.abort_percent ? packer_timer / 2 + 1 : -1;
        }
        if (!run && run_seen) {
            running = false;
            if (aborting) {
                aborts++;
            } else {
                jobs++;
                newest_finished = starts.back();
            }
            aborting = false;
            top->port_abort = 0;
        }
        if (enabled)
            ends += top->job_end;
        run_seen = run;

        // watch for a stuck trigger
        if (running || pending < 0 || ports_wait > 0)
            idle_since = cycles;
        else if (cycles - idle_since > 3000 && !hang_reported) {
            results.error("a pending job has not started for 3000 cycles");
            hang_reported = true;
        }

        top->clk = 1;
        top->eval();
        cycles++;

        // update packer and port
        if (packer_busy && run_seen && !top->pack_done) {
            top->pack_idle = 0;
            if (abort_at >= 0 && --abort_at == 0) {
                top->port_abort = 1;
                top->pack_idle = 1;
                top->ports_ready = 0;
                ports_wait = 40;
                packer_busy = false;
                aborting = true;
            } else if (--packer_timer <= 0) {
                top->pack_done = 1;
                top->pack_idle = 1;
                packer_busy = false;
            }
        }
        if (packer_busy && run_seen && top->pack_done && packer_timer > 0)
            top->pack_done = 0;
        if (ports_wait > 0 && --ports_wait == 0)
            top->ports_ready = 1;
        top->eval();
    }

    void run(unit::Results &results, const Scenario &scenario, uint64_t count)
    {
        for (uint64_t cycle = 0; cycle < count; cycle++)
            step(results, scenario);
    }

    // compare the counters
    void check_counters(unit::Results &results)
    {
        results.check(top->job_count == jobs, "JOB_COUNT %u, reference %d", top->job_count, jobs);
        results.check(top->job_aborts == aborts, "JOB_ABORTS %u, reference %d", top->job_aborts, aborts);
        results.check(top->trigger_drops == drops, "TRIGGER_DROPS %u, reference %d", top->trigger_drops, drops);
        results.check(top->frames_captured == frames_complete, "FRAMES_CAPTURED %u, reference %d",
                      top->frames_captured, frames_complete);
        results.check(top->frames_incomplete == frames_incomplete, "FRAMES_INCOMPLETE %u, reference %d",
                      top->frames_incomplete, frames_incomplete);
        results.check(ends == jobs + aborts, "%d job_end pulses for %d jobs and %d aborts", ends, jobs, aborts);
        results.check(top->finished_any == (newest_finished >= 0) &&
                          (newest_finished < 0 || top->finished_buffer == newest_finished),
                      "finished %d buffer %d, reference newest %d", top->finished_any, top->finished_buffer,
                      newest_finished);
        int status = top->status;
        results.check((status & 1) == running && ((status >> 4) & 1) == top->finished_any,
                      "STATUS %03x does not match running %d", status, running);
    }

    std::string summary() const
    {
        return "captures " + std::to_string(captures) + ", jobs " + std::to_string(jobs) + ", aborts " +
               std::to_string(aborts) + ", drops " + std::to_string(drops);
    }

    // idle the packer
    void packer_reset()
    {
        top->pack_idle = 1;
        top->pack_done = 0;
        packer_busy = false;
    }

    std::unique_ptr<Vjob_control_harness> top;
    uint64_t cycles = 0;
    std::mt19937 random{8086};

    bool toggle = false, report_waiting = false, in_frame = false;
    int frame_timer = 0, blank_left = 0, frame_buffer = 0;
    int complete_count = 0;
    int pending = -1;
    bool running = false, run_seen = false;
    int run_source = 0;
    int newest_finished = -1;
    std::vector<int> age{0, 1, 2};
    std::vector<int> starts;
    int jobs = 0, aborts = 0, drops = 0, frames_complete = 0, frames_incomplete = 0, ends = 0, captures = 0;
    bool packer_busy = false, aborting = false;
    int packer_timer = 0, abort_at = -1, ports_wait = 0;
    uint64_t idle_since = 0;
    uint64_t freeze_seen = 0;
    bool hang_reported = false;
};

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    unit::Results results("job_control");
    Bench bench;

    results.begin("jobs keep up with every third complete frame");
    {
        Scenario scenario;
        bench.reset();
        bench.run(results, scenario, 20000);
        bench.check_counters(results);
        results.check(bench.jobs > 20 && bench.drops == 0, "%d jobs and %d drops", bench.jobs, bench.drops);
    }
    results.end(bench.summary().c_str());

    results.begin("R7 jobs overrun the trigger period");
    {
        Scenario scenario;
        scenario.job_min = 250;
        scenario.job_max = 600;
        bench.reset();
        bench.packer_reset();
        bench.run(results, scenario, 40000);
        bench.check_counters(results);
        results.check(bench.drops > 0, "no trigger was dropped");
    }
    results.end(bench.summary().c_str());

    results.begin("incomplete frames among complete ones, jobs overrunning");
    {
        Scenario scenario;
        scenario.incomplete_percent = 30;
        scenario.job_min = 100;
        scenario.job_max = 500;
        bench.reset();
        bench.packer_reset();
        bench.run(results, scenario, 40000);
        bench.check_counters(results);
    }
    results.end(bench.summary().c_str());

    results.begin("S2 aborted jobs are written again into the same face buffer");
    {
        Scenario scenario;
        scenario.abort_percent = 40;
        scenario.job_min = 80;
        scenario.job_max = 300;
        bench.reset();
        bench.packer_reset();
        bench.run(results, scenario, 60000);
        bench.check_counters(results);
        results.check(bench.aborts > 3 && bench.jobs > 3, "only %d aborts and %d jobs", bench.aborts, bench.jobs);
    }
    results.end(bench.summary().c_str());

    results.begin("C8 JOB_ENABLE cleared with a job running and one pending");
    {
        Scenario scenario;
        scenario.job_min = 400;
        scenario.job_max = 400;
        bench.reset();
        bench.packer_reset();
        while (!(bench.running && bench.pending >= 0) && bench.cycles < 1000000)
            bench.step(results, scenario);
        bench.top->job_enable = 0;
        int jobs_before = bench.jobs;
        bench.run(results, scenario, 3000);
        results.check(bench.jobs == jobs_before + 2, "%d jobs finished after the clear, expected the running and "
                                                     "the pending one",
                      bench.jobs - jobs_before);
        results.check(!bench.running && bench.pending < 0 && !bench.top->job_run, "a job still runs or waits");
        bench.check_counters(results);
    }
    results.end(bench.summary().c_str());

    results.begin("CAPTURE_FREEZE stops capture, clearing it restarts");
    {
        Scenario scenario;
        bench.reset();
        bench.packer_reset();
        bench.run(results, scenario, 3000);
        bench.top->capture_freeze = 1;
        bench.run(results, scenario, 200);
        int captures = bench.captures;
        bench.run(results, scenario, 3000);
        results.check(bench.captures == captures, "%d frames captured while frozen", bench.captures - captures);
        results.check(!bench.running && bench.pending < 0, "jobs still run long after the freeze");
        bench.top->capture_freeze = 0;
        int jobs = bench.jobs;
        bench.run(results, scenario, 3000);
        results.check(bench.jobs > jobs, "no job after capture resumed");
        bench.check_counters(results);
    }
    results.end(bench.summary().c_str());

    results.begin("core reset in mid-job, then a frame report in the first cycle");
    {
        Scenario scenario;
        scenario.job_min = 300;
        scenario.job_max = 300;
        bench.reset();
        bench.packer_reset();
        while (!(bench.running && bench.jobs >= 2) && bench.cycles < 1000000)
            bench.step(results, scenario);
        bench.reset();
        bench.packer_reset();
        results.check(bench.top->job_count == 0 && bench.top->trigger_drops == 0 && bench.top->frames_captured == 0 &&
                          !bench.top->finished_any && !bench.top->job_run,
                      "state after reset: count %u drops %u frames %u finished %d run %d", bench.top->job_count,
                      bench.top->trigger_drops, bench.top->frames_captured, bench.top->finished_any,
                      bench.top->job_run);

        // report a frame at once
        bench.toggle = true;
        bench.top->frame_toggle = 1;
        bench.top->frame_complete = 1;
        bench.top->frame_buffer = 1;
        bench.report_waiting = true;
        bench.run(results, scenario, 2000);
        results.check(bench.starts.size() > 0 && bench.starts[0] == 0, "the first job after reset does not write F0");
        bench.check_counters(results);
    }
    results.end(bench.summary().c_str());

    return results.finish();
}
