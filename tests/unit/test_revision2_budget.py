# ----------------------------------------------------------------------------
# test_revision2_budget.py : budget report of the engine revision 2 cycle model
# ----------------------------------------------------------------------------
"""Runs the revision-2 budget report at two lanes and holds it to the aim.

The report asserts the bank ports, the ownership table between the two
detections and the table sizes in every run and ends with a RESULT line.
This test fails when that line is not RESULT PASS, when a figure cannot be
read, or when the mean at two lanes is above the aim of Riftia-DOA Engine
Revision 2 (10,200 cycles, 5% under the budget of 10,800). The aim can be
given as the first argument, to see the test fail on a bad input.
"""

import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPORT = os.path.join(HERE, "..", "..", "model", "r2", "budget_r2.py")
AIM = 10200


def main():
    aim = int(sys.argv[1]) if len(sys.argv) > 1 else AIM
    run = subprocess.run([sys.executable, REPORT, "--lanes", "2"], capture_output=True, text=True,
                         timeout=600)
    output = run.stdout + run.stderr
    means = [int(match.group(1)) for match in re.finditer(r"^2\s+(\d+)\s+\d+\s+10800\b", output, re.M)]
    results = re.findall(r"^RESULT (.*)$", output, re.M)
    if run.returncode != 0 or results != ["PASS"] or len(means) != 1:
        print(output[-3000:])
        print("test_revision2_budget: FAIL (exit %d, result %s, means %s)" % (run.returncode, results, means))
        sys.exit(1)
    if means[0] > aim:
        print("test_revision2_budget: FAIL, mean %d cycles at two lanes above the aim of %d" % (means[0], aim))
        sys.exit(1)
    print("test_revision2_budget: PASS, mean %d cycles at two lanes, aim %d" % (means[0], aim))


if __name__ == "__main__":
    main()
