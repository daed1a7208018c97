# laomedeia-pcrd

Rate-allocation and codestream FPGA of a four-channel 1080p JPEG 2000
contribution encoder. Four Tier-1 links come in, each frame's coded bytes and
pass records are spooled in an SDR SDRAM, a convex hull is built for every
code-block, one slope threshold a quality layer is found against the host's byte
budgets by post-compression rate allocation, Tier-2 packets are written, and four
JPEG 2000 Part 1 codestreams leave as RTP datagrams on two RGMII ports that carry
the same datagrams. The device is an LFE5U-85F in CABGA554, speed grade 8, with
grade 7 built from the same source.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | datasheet: formats, algorithms, derivations, clocks, resets, latency, resources |
| doc/interface.rst | ports with pins, banks and standards, SPI, register map, where requests meet |
| doc/design_review.rst | review findings with severity, fix and covering test |
| doc/known_issues.rst | missed targets, failing tests and parts not yet built |
| runs/ | records of the runs that decided something |

## Build and test

The tools are Yosys, nextpnr-ecp5 with ecppack, Verilator, Icarus Verilog,
Python 3.11, rumur and OpenJPEG's tools (Debian package libopenjp2-tools). The
Python packages are listed in requirements-test.txt.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model tests, the RTL unit testbenches in Verilator and Icarus, the
top-level testbench on short frames, the pin check, lint, synthesis and packing,
and the planted-fault table, and ends with pytest's `N passed, N failed` line.

Other targets:

| Target | What it runs |
|---|---|
| make lint | Verilator lint of the whole RTL |
| make synth | Yosys synthesis of the whole design |
| make pack | synthesis, pin check and nextpnr pack |
| make pnr GRADE=8 SEED=1 | full place and route |
| make model | the Murphi models of the slot protocol (rumur), outside CI |
| make full | full-size runs, outside CI |
| make release | full-size runs, four seeds a grade, crossing check and bitstream, from a clean checkout |

`build/` holds every generated file and is not committed. Stages are redone when
the content of their inputs changes.

## Status

The figures below come from the runs recorded in runs/, made on the sources of
the commit that added each record. The test command on a clean checkout of commit
f31799b, with an empty HOME, gave 511 passed and 9 expected failures (the known misses
listed in conftest.py) in 21 minutes. No placement picture exists yet, because no
legal placement of the whole design has been reached.

Met:

- The bit-exact Python model covers the whole function (link deframing and
  compaction, exact hull, floors, K-ary search with header correction, Tier 2,
  codestream, datagrams), with tests at full 1080p geometry, 16 layers and all five
  progression orders. An independent packet-header parser and OpenJPEG parse every
  codestream the model writes, and pictures coded by the model's own Tier-1 coder
  decode bit-exact in opj_decompress.
- The slot protocol and the reset handshake are model-checked in Murphi
  (`make model`, section 11.9).
- Every unit of the requirements' table has RTL at full width with a unit
  testbench against the model in Verilator and Icarus.
- Out of context, the link receiver, the MAC, the host unit, the I/O ring, the hull
  builder and the slope search meet a third above their clocks on grade 8 and grade
  7; the SDRAM unit meets it on grade 8 (runs/ooc-*.md).
- The SDRAM arbiter keeps the nominal bus occupancy at 62.9% (limit 70%) and sends
  every worst-case frame by 28.0 ms (runs/mem-arbiter.md). The worst-case latency is
  60.3 ms against 66.7 ms (section 12).

Open (doc/known_issues.rst):

- The whole design does not fit the device: 102,360 logic cells against 83,640
  after packing (runs/pnr-grade8.md), so no full place and route, timing, hold or
  crossing figures exist yet, and grade 7 has not been placed.
- The top-level testbench passes its CI cases in Verilator and its smoke case in
  Icarus, but its full-size cases and the smoke case on the synthesized netlist
  have not been run. The pack test is an expected failure, listed in conftest.py
  with its reason.
- Packet-length marker segments are a later requirement.
