# ============================================================================
# conftest.py : pytest markers and the list of known misses
# ============================================================================

import pytest

# Tests that fail on the design as it stands. Each one stays in and is run,
# and is expected to fail for the reason given until the item of
# doc/known_issues.rst that it names is closed; a pass then fails the run, so
# the entry must be removed with the fix.
KNOWN_MISSES = {
}


# The longest files start first, so that under --dist loadfile none of them is
# left to run alone at the end.
SLOW_FILES = ("tests/test_top_icarus.py", "tests/test_flow.py", "tests/test_top.py",
              "tests/test_top_resets.py")


def pytest_configure(config):
    config.addinivalue_line("markers", "full: full-size run outside CI (make full)")


def pytest_collection_modifyitems(config, items):
    def rank(item):
        name = item.nodeid.split("::", 1)[0]
        return SLOW_FILES.index(name) if name in SLOW_FILES else len(SLOW_FILES)

    items.sort(key=rank)
    for item in items:
        reason = KNOWN_MISSES.get(item.nodeid)
        if reason is not None:
            item.add_marker(pytest.mark.xfail(reason=reason, strict=True))
