# ============================================================================
# test_top_resets.py : top-level testbench reset cases in Verilator
# ============================================================================

import pytest

from test_top import ci_cases, run_case


# In a file of their own, so that a second CI worker runs them beside the other
# Verilator cases. Both files share one build.
@pytest.mark.parametrize("name", ci_cases("verilator", resets=True))
def test_case_verilator(name):
    run_case(name, "verilator", timeout=1200)
