#!/usr/bin/env python3
"""The two scripts that judge a trial of the credit bypass in the ECO rounds, each run on good inputs and on bad
ones that it must refuse: eco/electrical.py counts the pins over a limit in the timer's report of violators, and
eco/trial_verdict.py decides from the trial's figures whether a round can be the ECO revision."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ELECTRICAL = os.path.join(ROOT, "eco", "electrical.py")
VERDICT = os.path.join(ROOT, "eco", "trial_verdict.py")

REPORT_OVER = """max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
spare_g092_nand2_0/A                  320.00  328.90   -8.90 (VIOLATED)
_116640_/Y                            320.00  322.79   -2.79 (VIOLATED)

"""
FIGURES = {"setup_wns_SS": "10.4", "setup_tns_SS": "0.0", "hold_wns_SS": "20.9", "hold_tns_SS": "0.0",
           "setup_wns_FF": "123.1", "setup_tns_FF": "0.0", "hold_wns_FF": "1.2", "hold_tns_FF": "0.0",
           "electrical_violations": "0"}


def verdict_text(**changes):
    figures = dict(FIGURES)
    for name, value in changes.items():
        if value is None:
            figures.pop(name)
        else:
            figures[name] = value
    return "".join(f"{name} {value}\n" for name, value in figures.items())


def run(script, text):
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        handle.write(text)
        path = handle.name
    try:
        result = subprocess.run([sys.executable, script, path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    return result.returncode, result.stdout.strip()


def main():
    cases = [
        ("electrical: no violator", ELECTRICAL, "", (0, "0")),
        ("electrical: two pins over", ELECTRICAL, REPORT_OVER, (0, "2")),
        ("electrical: a line it cannot read", ELECTRICAL, REPORT_OVER + "Warning: something else\n", (1, None)),
        ("electrical: a violator without its slack", ELECTRICAL, "spare_g092_nand2_0/A 320.00 328.90 (VIOLATED)\n",
         (1, None)),
        ("verdict: all met", VERDICT, verdict_text(), (0, None)),
        ("verdict: setup missed at SS", VERDICT, verdict_text(setup_wns_SS="-7.8"), (1, None)),
        ("verdict: hold missed at FF", VERDICT, verdict_text(hold_wns_FF="-0.3"), (1, None)),
        ("verdict: a pin over a limit", VERDICT, verdict_text(electrical_violations="3"), (1, None)),
        ("verdict: the electrical count lacking", VERDICT, verdict_text(electrical_violations=None), (2, None)),
        ("verdict: an empty electrical count", VERDICT, verdict_text(electrical_violations=""), (2, None)),
        ("verdict: a figure lacking", VERDICT, verdict_text(hold_wns_SS=None), (2, None)),
        ("verdict: an empty file", VERDICT, "", (2, None)),
    ]
    failed = 0
    for name, script, text, (code, output) in cases:
        got_code, got_output = run(script, text)
        good = got_code == code and (output is None or got_output == output)
        failed += not good
        print(f"{'pass' if good else 'FAIL'}  {name}: exit {got_code}" + (f", '{got_output}'" if output else ""))
    missing_code, _ = subprocess.run([sys.executable, ELECTRICAL, "/nonexistent/electrical.txt"],
                                     capture_output=True).returncode, None
    good = missing_code != 0
    failed += not good
    print(f"{'pass' if good else 'FAIL'}  electrical: a missing report: exit {missing_code}")
    missing_code = subprocess.run([sys.executable, VERDICT, "/nonexistent/verdict.txt"], capture_output=True).returncode
    good = missing_code == 2
    failed += not good
    print(f"{'pass' if good else 'FAIL'}  verdict: a missing file: exit {missing_code}")
    print(f"eco_trial_faults: {failed} of {len(cases) + 2} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
