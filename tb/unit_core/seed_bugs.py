#!/usr/bin/env python3
# Seeded bugs for the core unit tests

import argparse
import pathlib
import shutil
import subprocess
import sys

# test, file under rtl/, exact text, replacement, what the bug does, and
# for a further seed of a test the start of the failing test's name
SEEDS = [
    ("map_lane", "core/lane_rotate.sv",
     "offset_d[r], 16'h8000}", "offset_d[r], 16'h0000}",
     "rotation drops its rounding term"),
    ("map_lane_256", "core/face_matrix_loader.sv",
     "        if (job_start) begin\n            job_face_m <= cfg_face_m;",
     "        if (1'b1) begin\n            job_face_m <= cfg_face_m;",
     "face matrices follow the registers during a job"),
    ("texel_cache", "core/texel_cache.sv",
     "else if (t4_valid && t4_set == t1_set) t1_word = t4_word;",
     "else if (1'b0) t1_word = t4_word;",
     "no forwarding from the stage after the tag write (R4)"),
    ("texel_cache_256", "core/texel_cache.sv",
     "(held_way[t2_word[57:56]] || miss_full)",
     "(miss_full)",
     "victim chosen while referenced"),
    ("tile_fetch", "core/tile_fetch.sv",
     "slot_hit && slot_state[hit_slot] == SLOT_WAIT;",
     "slot_hit && slot_state[hit_slot] != SLOT_FREE;",
     "late miss joins a running fill (R5)"),
    ("tile_fetch_256", "core/tile_fetch.sv",
     "fill_abort <= {LANES{abort}};",
     "fill_abort <= '0;",
     "port abort never reaches the lanes (R9)"),
    ("face_packer", "core/face_packer.sv",
     "assign scan_passed = {1'b0, snap_line} > head_last_line;",
     "assign scan_passed = {1'b0, snap_line} + 11'd16 > head_last_line;",
     "write gating one block row ahead of the scan"),
    ("aniso_filter", "core/filter_tap_gen.sv",
     "first_frac = 9'd256;",
     "first_frac = 9'd255;",
     "bottom rows clamp with a fraction of 255"),
    ("job_control", "core/job_control.sv",
     "face_target <= finished_any ? ~finished_buffer : 1'b0;",
     "face_target <= ~face_target;",
     "face buffers alternate whatever the last job did"),
    ("regfile", "core/regfile.sv",
     "reg_error     <= accept && !mapped;",
     "reg_error     <= 1'b0;",
     "unmapped addresses answer without reg_error"),
    ("trace_capture", "core/trace_capture.sv",
     "events_left    <= (events == 16'd0) ? 16'd1 : events;",
     "events_left    <= events;",
     "TRACE_EVENTS 0 no longer acts as 1"),
    ("lane_direction", "core/lane_direction.sv",
     "assign row_room = 5'(t_written - rows_passed) <= 5'd12;",
     "assign row_room = 5'(t_written - rows_passed) <= 5'd13;",
     "row ring entry overwritten one row early (E1)"),
    ("lane_direction_64", "core/lane_direction.sv",
     "        end else if (flush) begin\n            next_bank <= 1'b0;\n            emit_bank <= 1'b0;\n"
     "            eval_bank <= 1'b0;\n            ready <= '0;",
     "        end else if (flush) begin\n            next_bank <= 1'b0;\n            emit_bank <= 1'b0;\n"
     "            eval_bank <= 1'b0;",
     "bank ready bits kept at job start and abort (E2)"),
    ("lane_direction", "core/lane_tangent.sv",
     "        end else if (flush) begin\n            phase <= IDLE;",
     "        end else if (flush) begin\n            phase <= phase;",
     "evaluator does not restart at job start and abort (E2)"),
    ("map_lane_256", "core/map_lane.sv",
     "localparam int AT_SCALE_READ = AT_N + 2;",
     "localparam int AT_SCALE_READ = AT_N + 3;",
     "row scale read one stage late (E1)"),
    ("map_lane_256", "core/lane_direction.sv",
     "            if (en && footprint_row_end) begin",
     "            if (footprint_row_end) begin",
     "scale ring read pointer moves during stalls (E1)"),
    ("map_lane_256", "core/lane_direction.sv",
     "assign take_allowed = !spacing || ready[next_bank];",
     "assign take_allowed = 1'b1;",
     "block starts on a bank that is not ready (E2)"),
    ("map_lane", "core/map_lane.sv",
     "spacing <= cfg_spacing && EQUI_ANGULAR;",
     "spacing <= cfg_spacing;",
     "F 32 build takes SPACING 1"),
    ("trace_capture", "core/trace_capture.sv",
     "readout_start && !arm && !reading &&",
     "readout_start && !reading &&",
     "a readout start with an arm in one write is taken",
     "C27 bits 0 and 3"),
    ("trace_capture", "core/trace_capture.sv",
     "(state == TRACE_IDLE || state == TRACE_DONE);",
     "(state == TRACE_IDLE || state == TRACE_DONE || disarm);",
     "a readout start with a disarm in state 1 or 2 is taken",
     "C28 bits 1 and 3 in one write in state 1 or 2"),
    ("trace_capture", "core/trace_capture.sv",
     "assign command_disarm  = ctrl_en && disarm && !arm;",
     "assign command_disarm  = ctrl_en && disarm && !arm && !reading;",
     "a disarm during a trace readout is ignored",
     "C29 a disarm during a trace readout"),
    ("job_readout", "core/job_control.sv",
     "readout_aborted <= 1'b1;",
     "readout_aborted <= readout_end_reason != 4'd0;",
     "a cancelled readout that sent its end word shows no abort",
     "C22 a stop after the last data word"),
    ("job_readout", "core/job_control.sv",
     "readout_kind <= !readout_start_face;",
     "readout_kind <= readout_start_source;",
     "bits 0 and 1 in one write queue a source readout",
     "C24 bits 0 and 1"),
    ("job_readout", "core/job_control.sv",
     "        READOUT_QUEUED: begin\n",
     "        READOUT_QUEUED: begin\n          if (readout_start_source) readout_kind <= 1'b1;\n",
     "a source start while a face readout is queued changes its kind",
     "C23 a start while a readout is queued"),
    ("job_readout", "core/job_control.sv",
     "if (readout_start_face || readout_start_source) begin",
     "if ((readout_start_face || readout_start_source) && !readout_stop) begin",
     "a start with a stop in one write is dropped",
     "C25 bit 2 with bit 0 and no readout"),
    ("job_readout", "core/job_control.sv",
     "          if (readout_stop) begin\n            readout <= READOUT_IDLE;",
     "          if (readout_stop) begin\n            readout <= READOUT_IDLE;\n            readout_aborts <= readout_aborts + 32'd1;",
     "a stop of a queued readout counts in READOUT_ABORTS",
     "C20 a stop while the readout is queued"),
    ("job_readout", "core/job_control.sv",
     "readout_cancel_reason <= ABORT_STOPPED;",
     "readout_cancel_reason <= ABORT_PINNED;",
     "a stop cancels the running readout with reason 1",
     "C25 bit 2 with bit 0 while a readout runs"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--rtl", default=None)
    parser.add_argument("--model-lib", default=None)
    parser.add_argument("tests", nargs="*")
    args = parser.parse_intermixed_args()

    here = pathlib.Path(__file__).resolve().parent
    root = here.parent.parent
    rtl = pathlib.Path(args.rtl).resolve() if args.rtl else root / "rtl"
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # a failure of a listed miss shows nothing about the seed
    listed = {}
    for line in (root / "tests" / "known_misses.txt").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            target, _, check = line.partition(": ")
            listed.setdefault(target, []).append(check)

    caught = 0
    missed = 0
    rows = []
    seen = {}
    for test, file, original, seeded, description, *expected in SEEDS:
        if args.tests and test not in args.tests:
            continue
        seen[test] = seen.get(test, 0) + 1
        name = f"{test}-seeded" if seen[test] == 1 else f"{test}-seeded-{seen[test]}"
    planted = {}
    for test, file, original, seeded, description, *expected in SEEDS:
        if args.tests and test not in args.tests:
            continue
        planted[test] = planted.get(test, 0) + 1
        name = f"{test}-seeded" if planted[test] == 1 else f"{test}-seeded{planted[test]}"
        print(f"seed: {test}: {description}", flush=True)

        # copy the RTL and plant the bug
        copy = out / name / "rtl"
        if copy.exists():
            shutil.rmtree(copy)
        copy.mkdir(parents=True)
        for folder in ("core", "cells"):
            shutil.copytree(rtl / folder, copy / folder)
        target = copy / file
        if original is None or not target.exists():
            print(f"  MISSED: no seed planted ({'file missing' if not target.exists() else 'no seed defined'})")
            rows.append((test, "not planted", description))
            missed += 1
            continue
        text = target.read_text()
        if text.count(original) != 1:
            print(f"  MISSED: the seeded text occurs {text.count(original)} times in {file}")
            rows.append((test, "not planted", description))
            missed += 1
            continue
        target.write_text(text.replace(original, seeded))

        # expect a build and a failure
        command = [str(here / "run_tests.sh"), str(out / name), "--rtl", str(copy)]
        if args.model_lib:
            command += ["--model-lib", args.model_lib]
        command.append(test)
        log = out / name / "seeded.log"
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        result_file = out / name / test / "result"
        verdict = result_file.read_text().strip() if result_file.exists() else "FAIL no result"
        run_log = out / name / test / "run.log"
        failures = []
        if run_log.exists():
            failures = [line[5:].strip() for line in run_log.read_text(errors="replace").splitlines()
                        if line.startswith("FAIL ")]
        checks = listed.get(f"test-core-units/{test}", [])
        unlisted = [line for line in failures if not any(line.startswith(check) for check in checks)]
        if expected:
            unlisted = [line for line in unlisted if line.startswith(expected[0])]
        if verdict.startswith("FAIL") and "not built" not in verdict and "failed" in verdict and unlisted:
            print(f"  caught: {verdict}, {len(unlisted)} failing tests not listed as misses")
            for line in unlisted[:4]:
                print(f"    failing test: {line}")
        failures = [line.strip() for line in run_log.read_text().splitlines()
                    if line.startswith("FAIL ")] if run_log.exists() else []
        if expected:
            failures = [line for line in failures if line.startswith("FAIL " + expected[0])]
        if verdict.startswith("FAIL") and "not built" not in verdict and "failed" in verdict and failures:
            print(f"  caught: {verdict}")
            first = failures[0]
            if first:
                print(f"    first failing test: {first}")
            rows.append((test, "caught", description))
            caught += 1
        else:
            print(f"  MISSED: {verdict}")
            rows.append((test, "missed", description))
            missed += 1
        sys.stdout.flush()

    print("seed: summary")
    for test, outcome, description in rows:
        print(f"  {test:16} {outcome:12} {description}")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
