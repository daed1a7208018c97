# Ethernet MAC, out-of-context timing at 166 MHz

The MAC was closed out of context at 166 MHz on grade 8 and grade 7, a third above
its 125 MHz eth_tx and eth_rx clocks. Three tops were run: the transmitter alone,
the receiver alone and one whole port (`mac_port`, with eth_tx, eth_rx and host).

```
bash flow/ooc/mac.sh                      # seed 1, writes build/mac-rtl/ooc
python3 tools/mac_ooc.py build/mac-rtl/ooc
```

Synthesis is `synth_ecp5 -nowidelut` (Yosys 0.69) and place and route is
`nextpnr-ecp5 --85k --package CABGA554 --speed {8,7} --out-of-context --placer static
--freq 166 --report --detailed-timing-report` (nextpnr 0.11.1), one thread a run, two
runs side by side. The same netlists were also placed with `--seed 2` by the same
command into build/mac-rtl/ooc-seed2.

## Result

Every clock meets 166 MHz on both grades and both seeds.

| Top             | Clock | Grade 8 seed 1 | Grade 8 seed 2 | Grade 7 seed 1 | Grade 7 seed 2 |
|-----------------|-------|---------------:|---------------:|---------------:|---------------:|
| mac_transmitter | clock |          220.8 |          204.3 |          176.3 |          178.5 |
| mac_receiver    | clock |          261.0 |          258.5 |          212.5 |          217.0 |
| mac_port        | eth_tx|          217.9 |          223.6 |          193.8 |          195.2 |
| mac_port        | eth_rx|          188.9 |          198.9 |          188.8 |          177.7 |
| mac_port        | host  |          887.3 |         1418.4 |         1206.3 |         1109.9 |

The tightest path is the transmitter's metadata byte-lane decode into the checksum
addends (176.3 MHz, grade 7 seed 1), and on the receiver the ARP field check
(`mac_receiver.sv`, expected byte by length). From the grade-7 seed-1 log of
`mac_port`:

```
Info: Max frequency for clock   'rx_clock': 188.77 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock   'tx_clock': 193.76 MHz (PASS at 166.00 MHz)
```

Utilisation of one port against the plan (2,600 LUTs and 2 to 4 EBR a port) is
given below, from the nextpnr report. TRELLIS_COMB counts LUT4 cells and both halves
of every carry cell.

| Top             | TRELLIS_COMB | TRELLIS_FF | EBR | Plan LUTs | Plan EBR |
|-----------------|-------------:|-----------:|----:|----------:|---------:|
| mac_transmitter |        1,507 |      1,244 |   0 |           |          |
| mac_receiver    |          333 |        294 |   0 |           |          |
| mac_port        |        1,845 |      1,542 |   0 |     2,600 |   2 to 4 |

The port uses 71% of its LUT budget and no EBR, because the payload waits in a
28-byte register delay line and not in RAM. Yosys counts 1,165 LUT4, 277 CCU2C and
1,542 FFs for `mac_port`. About a third of the LUTs are the seven 32-bit saturating
counters.

nextpnr reports the worst path between clocks, which it does not time against a
constraint. In `mac_port` these are 4.16 ns (grade 7 seed 1) and 4.23 ns (seed 2) from
eth_rx to eth_tx, which is the ARP field bus into the target compare, against its
16 ns bound of section 9.10.9, and 1.20 ns or less for the single-bit
synchronizers.

## Cause and fix

The first run of the transmitter reached 144.5 MHz on grade 8 and 122.9 MHz on
grade 7. Its path was one 50-way selection of the header byte by position, eight
LUT levels into the byte register. The header is now wired into a vector in wire
order and read in two registered steps, eight bytes a group and then the group.
Indexing the vector with a subtraction put a carry chain into the selection, so the
group is now taken by a shift of a constant 64-bit slice.

Next were the checksum accumulators, whose addend was decoded from the metadata
index and added in the same cycle. Each addend is now registered, and the fixed
words and the source address are summed into base values when the port set is
applied. The datagram start (`take`) had a fan-out of several hundred enables, so
the accumulators, identification and counters now load while the port is idle, and
the sequencer starts one cycle after the take with the gap one cycle shorter, which
keeps the 12-byte gap. The zero tests of the stream and frame counters are
registered one count ahead. In the receiver the frame is judged in the cycle after
RX_DV falls, the ARP fields are written straight into the handshake register, and
each ARP byte is checked one cycle after it arrives. The transmitter compares the
ARP target address one cycle after it captures the fields. Last, the byte lanes of
the metadata were decoded one cycle ahead and the stream counter loads on a
registered flag.

| Step                                        | TX g8 | TX g7 | Port eth_tx g7 | Port eth_rx g7 |
|---------------------------------------------|------:|------:|---------------:|---------------:|
| First run                                   | 144.5 | 122.9 |                |                |
| Header read in two steps                    | 158.0 | 131.6 |                |                |
| Group taken by shift                        | 167.4 | 140.5 |                |                |
| Registered addends, base values             | 191.3 | 164.2 |          155.4 |          153.9 |
| Take fan-out, receiver judged a cycle late  | 194.5 | 174.9 |          168.1 |          203.2 |
| Registered zero tests                       | 180.3 | 155.5 |          170.0 |          174.8 |
| Sequencer started a cycle late              | 202.9 | 161.1 |          165.5 |          177.1 |
| Ready logic, ARP compares pipelined (g7)    |       | 174.8 |          179.9 |          177.2 |
| Load values and header end registered       | 216.0 | 191.7 |          184.5 |          192.9 |
| Stream fault held to the FCS                | 204.8 | 181.2 |          173.7 |          177.2 |
| Same, seed 2                                |       |       |          162.5 |          189.2 |
| Byte lanes decoded ahead                    | 211.0 | 202.4 |          151.6 |          186.5 |
| Same, seed 2                                | 210.6 | 195.8 |          162.6 |          197.5 |
| Stream counter loaded on a registered flag  | 220.8 | 176.3 |          193.8 |          188.8 |
| Same, seed 2                                | 204.3 | 178.5 |          195.2 |          177.7 |

Between steps with little logic change the grade-7 figure moved by about 10%, for
example 174.9 to 155.5 MHz for the transmitter, which is placement spread of the
static placer. The stream-fault row is a correction found by the testbench, not a
timing change, and the second seed showed that its port still missed 166 MHz on
grade 7. The last two rows are the committed logic.

## After the eth_rx reset and ARP fixes

The sources of merge 253273a (the port keeps sending through its receiver's
reset, and a waiting ARP request is captured only after the reply's header) were
placed again with `SEED=1 bash flow/ooc/mac.sh` and `SEED=2 bash flow/ooc/mac.sh`.
Every clock passes 166 MHz on both grades and seeds.

| Unit | Grade | Seed 1 | Seed 2 | TRELLIS_COMB |
| --- | --- | --- | --- | --- |
| mac_transmitter | 8 | 208.2 MHz | 205.8 MHz | 1,521 |
| mac_transmitter | 7 | 190.0 MHz | 181.4 MHz | 1,521 |
| mac_receiver | 8 | 244.0 MHz | 245.5 MHz | 331 |
| mac_receiver | 7 | 216.1 MHz | 212.8 MHz | 331 |
| mac_port, rx / tx | 8 | 219.4 / 210.3 MHz | 212.9 / 210.5 MHz | 1,825 |
| mac_port, rx / tx | 7 | 186.2 / 181.7 MHz | 193.1 / 181.1 MHz | 1,825 |

## Not checked

Only seeds 1 and 2 were run. The RGMII pin timing (ODDRX1F and IDDRX1F, clock
insertion to the I/O cells, output skew in bank 4) is not covered by an
out-of-context run and is still open in section 9.10.13. `mac_ooc.py` was seen to
fail with exit code 1 on an earlier seed-2 run in which the port's eth_tx clock
reached only 162.5 MHz on grade 7.
