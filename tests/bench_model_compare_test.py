#!/usr/bin/env python3
"""Bench and model comparison on good and bad traces"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tests", "bench_model_compare.py")
CASES = os.path.join(ROOT, "tests", "cases")
MODEL = os.path.join(ROOT, "model", "mcr_model.py")

results = {"passed": 0, "failed": 0}


# Run the comparison and check its exit status and one phrase of its output.
def expect(label, want, phrase, arguments):
    run = subprocess.run([sys.executable, SCRIPT, "--jobs", "2"] + arguments,
                         capture_output=True, text=True, timeout=120)
    got = "pass" if run.returncode == 0 else "fail"
    output = run.stdout + run.stderr
    if got == want and phrase in output:
        results["passed"] += 1
        print("ok     %s: %s" % (label, got))
    else:
        results["failed"] += 1
        print("WRONG  %s: expected %s with '%s', got %s" % (label, want, phrase, got))
        print("\n".join("         " + line for line in output.splitlines()[-6:]))
    sys.stdout.flush()


def case(name):
    return os.path.join(CASES, name)


def main():
    good = case("bench_trace_one_tile.log")
    with open(good) as handle:
        lines = handle.read().splitlines()

    # stored traces, cut from the workload run
    expect("one tile as the RTL gave it", "pass", "1024 beats of 1 tiles match", [good])
    expect("one beat changed", "fail", "beat 517: RTL 9ba58ca2", [case("bench_trace_bad_beat.log")])
    expect("run ended 16 beats early", "fail", "1008 beats", [case("bench_trace_short.log")])

    with tempfile.TemporaryDirectory() as scratch:
        # a log with no trace
        bare = os.path.join(scratch, "bare.log")
        with open(bare, "w") as handle:
            handle.write("\n".join(line for line in lines if not line.startswith("TRACE")) + "\n")
        expect("log without a trace", "fail", "no TRACE lines", [bare])

        # a trace word of the wrong width
        mangled = os.path.join(scratch, "mangled.log")
        with open(mangled, "w") as handle:
            handle.write("\n".join(lines).replace("TRACE cmd 0", "TRACE cmd 0x", 1) + "\n")
        expect("trace word that does not parse", "fail", "does not parse", [mangled])

        # a model that rounds the blend down
        with open(MODEL) as handle:
            text = handle.read()
        if "* weight + 128) >> 8" not in text:
            results["failed"] += 1
            print("WRONG  blend rounding not found in the model, the wrong model was not made")
        wrong = os.path.join(scratch, "wrong_model.py")
        with open(wrong, "w") as handle:
            handle.write(text.replace("* weight + 128) >> 8", "* weight + 127) >> 8"))
        expect("model with the blend rounded down", "fail", ": RTL ", ["--model", wrong, good])

        # a sign-off folder with no bench logs
        expect("folder without bench logs", "fail", "missing logs", ["--folder", scratch])

    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] or not results["passed"] else 0


if __name__ == "__main__":
    sys.exit(main())
