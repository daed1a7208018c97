# ============================================================================
# test_top_icarus.py : top-level testbench four-state run in Icarus
# ============================================================================

import pytest

from test_top import ci_cases, run_case


# The Icarus run of the smoke case takes longer than all Verilator cases
# together, so it has a file of its own that a CI worker can take in parallel.
@pytest.mark.parametrize("name", ci_cases("icarus"))
def test_case_icarus_four_state(name):
    run_case(name, "icarus", timeout=3600)
