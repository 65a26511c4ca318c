import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402

# The 250-cycle episode moved 3.8 us ahead of its bursts, into the idle end of the window before, where
# the bench at 869.5 ps played it while READY cycles were taken for 1 ns each.
low, _, minimum = gen_cases.EPISODES[-1]
gen_cases.EPISODES = gen_cases.EPISODES[:-1] + ((low, -3800, minimum),)
gen_cases.main()
