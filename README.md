# Issoire-L2C

Issoire-L2C is the 128 KB unified L2 cache controller of an eight-issue VLIW DSP, in IHP SG13G2 at a
175 MHz core clock. It serves L1 program and data misses from four line-interleaved banks, any of its
four ways can be turned into addressable SRAM, and a DMA port on its own asynchronous clock reads and
writes that SRAM with snoops of the L1 data cache. Each bank is a hardened partition, `l2c_bank` (two
2048x64 data macros and two 64x64 tag macros), placed four times under the top level `issoire_l2c`. The
top holds the L1 ports and miss pipeline, the write-merge buffer, the crossbar with the 2:1 rate change
to the divided and gated bank clocks, the memory-side port, the DMA port, the configuration port and the
clock and reset unit.

![l2c_bank after routing](runs/img/l2c_bank_routed.png)

The picture shows `l2c_bank` after routing and fill (run route-10, partition flow of commit a691339;
rendered again from release 1.0's run rel-b, it is the same file byte for byte):
the data macros along the north edge, the tag macros along the south edge, the datapath band between
them, and the column of port registers, queue and control along the east edge. The partition pins lie
on that edge between 30 and 560 um, level with the band. Its global-route congestion map stands in
`runs/img/l2c_bank_congestion.png` (run record bank-route-09).

![issoire_l2c after routing](runs/img/issoire_l2c_routed.png)

The second picture shows `issoire_l2c` after routing and fill (run top-21, whose figures release 1.0's
run rel-t repeats; it was not rendered again from rel-t): the four partitions with
their pin edges facing the central column of the top's own logic.

## Completion, way-change and reset repairs, and the top's setup cones (main, work in progress)

Main also mends a hang of the way change (run record rtl-08, commit 51b06dd). A DMA burst to a
changing quarter, admitted before the WAY_MODE write, can wait for a snoop that the L1 data cache
answers only after the last beat of a write-back, and the change held the L1 request channels while
it waited for that burst, so the write-back beat, the snoop, the burst and the change waited for each
other until a core reset. The change now waits for the earlier DMA bursts with the L1 channels open,
and only then holds them; the readies fall one core cycle after `cfg_bvalid` or five core cycles
after the last such row is answered (interface description, section 6). The runs `way_change_snoop`
and `way_change_edge` fail before the mend and pass after it, and the top's function checks pass on
it. The layout of this RTL, top-29, is placed with stronger timing-driven net weights (commit 245bfd3),
since the stock weights placed the new netlist 1.2 ns worse than top-28b's; it reached detailed route
at -0.366 ns (TNS -9.2 ns) and its routed hold trim, and is not finished or signed off (run record
top-29). The layout and sign-off figures below stay those of top-27.

Since top-27, main also cuts the top's own control cones for setup (run record rtl-07, commits
a6dd37c to 4da397f): the L1 ports, the write-merge buffer, the crossbar, the L1 beat buffers, the
memory-side port and the DMA port now take their wide-register enables from flops, with the hit
latency still at 16 core cycles. A placement trial of that RTL (top-28b) reads -0.356 ns on 355
endpoints at detailed placement, against -2.473 ns on 6,753 for the RTL that top-27 laid out. The
full layout of main's RTL, top-28, was started from that placement and reached -0.180 ns after
detailed routing (TNS -0.639 ns, against top-27's -2.069 ns and -2,010 ns); it is not finished or signed
off, so the layout and sign-off figures below are those of top-27, whose RTL (commit 1669479) is
no longer main's.

Main mends three faults of the RTL of commit 9520c55 (run record rtl-05): a DMA write was answered
before its last row was in the bank, a way change to SRAM could drop L1D writes and DMA rows accepted
before it, and reset assertions reached flops that a running domain reads. It also mends three faults
that the reset mend left (run record rtl-06): a core reset pulse while dma_clk was stopped never
reached the DMA side, the DMA readies stayed 1 on the first dma_clk edge after `dma_rst_n` fell, and
the configuration slave raised answers and kept its readies for two cfg_clk edges after `cfg_rst_n`
fell. Each mend has a run of the own testbench that fails before it and passes after it. Both levels
were built again from an empty build folder with the RTL of commit 1669479, which later commits leave
unchanged, and the flow of commit 9f0373b: the partition as route-16, which repeats route-15's
sign-off figures, and the top as top-27 (run record top-27). In top-27 the clock roots stage puts the
stop gates' repeaters in order from gate to partition pin, which brings the bank clock pins about a
nanosecond earlier, and the routed stage `5_7_trade` makes hold cells on setup-critical paths plain
buffers where every corner's hold allows it. **Neither level is signed off, and main is not a
release.** The top misses setup by 2.096 ns on the logic of run record rtl-04, which
needs RTL work outside these mends (run record top-24, section 9), and under the same failing item the
DMA write command FIFO's crossing into the snoop stage misses by 0.114 ns on 4 endpoints, through wire buffers
and no hold cell (run record top-27, section 6). DRC of top-27's GDS passed (run record top-27, section 9).

| Item | Figure | Run, commit | State |
|---|---|---|---|
| DMA write response (rtl-05, fault 1) | `dma_bresp_order`: 12 of 16 cases fail on cfb4818, all pass after the mend | top bench, extra build | met |
| Way change with earlier accesses (rtl-05, fault 2) | `way_change_writes`: 33 of 50 fail on cfb4818; `way_change_dma`: 25 of 50 fail on 1f7788e; both pass after the mends | top bench, extra build | met |
| Way change with a DMA burst whose snoop waits for an L1D write-back (rtl-08) | `way_change_snoop`: 12 of 12 cases hang on 363b692 (seeds 1, 2 and 7), none after the mend; `way_change_edge` (edge on which the L1 readies fall): 15 of 16 fail with the old sweep, none after; `way_change_writes` and `way_change_dma` pass | top bench, extra build, RTL of 51b06dd (run record rtl-08, section 3) | met |
| Reset assertion against running readers (rtl-05, fault 3) | `make reset-crossings`: cases a, b and c each show their fault on cfb4818; on the RTL of 1669479 64, 12 and 16 trials show none | four-state Icarus run, 6 minutes | met |
| Core reset while dma_clk is stopped (rtl-06, fault 1) | `dma_clk_stop_core_reset`: fails at seeds 1 to 6 on 20b964d (bursts never answered, OKAY from the third edge); passes at seeds 1 to 6 on 1669479 | top bench, extra build | met |
| DMA readies in `dma_rst_n` (rtl-06, fault 2) | `dma_reset_readies`: 8 of 8 rounds fail on 20b964d at seeds 1 to 4; passes at seeds 1 to 6 | top bench, extra build | met |
| AXI4-Lite outputs in `cfg_rst_n` (rtl-06, fault 3) | `cfg_reset_answers`: 16 of 16 trials fail on 20b964d at seeds 1 to 4; passes at seeds 1 to 6 | top bench, extra build | met |
| Top function checks | on the RTL of rtl-08 (commit cba288d): design (14 of 14), bench (18 of 18), coverage (lines 99.7%, branches 98.7%) and mutants (all 96.7%, control 90.0%) pass with the same two survivors (run record rtl-08, section 4); on rtl-07: design (14 of 14), bench (18 of 18), coverage (lines 99.7%, branches 98.8%) and mutants (all 96.7%, control 90.0%) pass; survivors `~ack` (shown equivalent by `make cfg-ack-proof`) and number 90, the write enable of row 6 of the L1D port's line buffer 2 stuck at 1, argued equivalent from the netlist but not proved (run record rtl-07, section 3). On 1669479: the same with control 95.0% and `~ack` alone | `signoff run --only design,bench,coverage,mutants`, merge commit c144830 (run record rtl-07, section 3); lock passes on main | met |
| Bank rate, workload | 3,431 MB/s at seed 1 against 5,600 (3,431, 3,394, 3,343 at seeds 2 to 4); 3,369 on the RTL of 1669479; probe and counters agree exactly | bench figure and `make throughput` on c144830 (run record rtl-07) | missed |
| Port rates at seed 1, rows a bank cycle | L1P 0.938, L1D reads 0.121, L1D writes 0.226, DMA reads 0.143, DMA writes 0.135, refills 0.353, victims 0.351 | `make throughput`, 41eb629 (not run again) | information |
| Directed streams and bubbles | the same 7 stream misses and the same figures as on the RTL of 1669479; `make bubbles` fails its eight refill streams as before | `make streams`, `make bubbles`, c144830 (run record rtl-07) | listed misses |
| Configuration answer | three core cycles after the edge that takes the transfer, so that a core reset clears an answer read from clearing registers | interface description section 5 | information |
| DMA port after a release | accepts at dma_clk edge 12 after a power-on release in an RTL simulation, 17 at the latest, since the dma_clk copy of `core_rst_n` is released only after the core domain has seen it low | integration notes section 3.1 | information |
| Partition route-16 (clean rebuild) | repeats route-15 to the figure: 284 rows, 2,018,600 um2, placed cells 469,780 um2, setup +0.080 ns, hold +0.032 ns, wire 2,005,700 um; route-17, built again on a new machine, repeats it to the figure, and its `signoff run` ends SIGNOFF OPEN with 29 passed, DRC included (1,254 s at `-j 6`), and the die-area goal open | `make bank-final`, 9f0373b; route-17 at 245bfd3 (run record top-29, section 1) | see below |
| Partition sign-off | SIGNOFF OPEN, 29 checks passed (DRC, LVS, IR, electrical, slack, bench, gatesim, coverage, mutants, record 15 of 15 among them); the die-area goal open | `signoff run`, route-16 | open |
| Top top-27, to GDS | floorplan to detailed placement as top-25; clock roots with one `sg13g2_buf_16` beside each stop gate, bank clock pins 2.376 to 2.415 ns on estimates (3.371 to 3.430 in top-25); repair after the tree -2.616 ns (TNS -5,623 ns); hold stage 1,761 hold buffers in the functional mode (3,885 in top-25) and 486 in the shift mode; global route no overflow, -2.683 ns; detailed route no markers after seven passes and two antenna rounds, -2.069 ns (TNS -2,010 ns); hold trim 1 hold buffer (+0.064 ns); channel ECO 106 cells out of the channels, two late outputs branched, -2.096 ns; slow-corner hold stage found no miss; hold cell trade stage 136 hold cells made `sg13g2_buf_1` (least hold left 0.056 ns, fast corner, shift mode), TNS -2,025 to -1,976 ns; GDS written at 19:27 | top-27, 9f0373b (run record top-27, section 5) | open |
| Top sign-off, top-27 | function run (lock, design 14 of 14, bench 18 of 18, coverage, mutants) passes; layout run of every other check but DRC and the record check: 21 passed (size, antenna, structure, equiv, crossings 11 of 11, grid, placement, macros, electrical 19 of 19, parasitics, corners, gatesim 24 of 24, rtl, power, lvs, exceptions, clocks, constrained, sdc, routing, ir); failed: slack, on setup alone (-2.096 ns, 4,740 of 46,944 endpoints, TNS -1,976 ns; core_clk from `u_wmb.addr_q` into the L1 port's write address; the maximum-delay group -0.114 ns on 4 endpoints; dma_clk met, +0.040 ns), hold met (+0.034 ns); goals failed, its die-area item as listed and its two bench items for want of the bench figures, which the function run measured (3,369 MB/s, 16 cycles); open: levels (the partition's goal); the verdict line reads SIGNOFF FAIL; DRC, run on its own afterwards, passed 3 of 3 items (6,635 s at `-j 4`) | top-27 over route-16 (run record top-27, sections 6 and 9) | failed |
| DRC of the top | top-27's GDS passed (3 of 3 items, 6,635 s at `-j 4`; density not checked, the partition a black box, passed in its own run); top-26's passed as well (7,398 s) | `signoff run --only drc`, top-27 (run record top-27, section 9) | met on top-27 |
| Top own checks, top-27 | scan shift through all 12 chains passes; hold buffers 1.16% (2,246); utilization 64.3% (information); recovery and removal pass (+0.656 / +0.181 ns); clock insertion and skew pass (core_clk 2.65 / 0.43 ns, cfg_clk 2.39 / 0.06, dma_clk 1.99 / 0.27, bank clocks 3.49 to 3.51 / 0.54); crossing skew fails at 0.547 to 0.602 ns against 0.3 (top-26: 1.66 to 1.84; release 1.0: 0.72 to 0.75; pending list); flat timing fails on the setup misses that sign-off reads (core_clk -2.096 ns, maximum-delay group -0.114 ns) and meets hold in both modes and corners (+0.032 ns) | `make scan-shift hold-buffer-share utilization flat-timing recovery-removal clock-insertion-skew crossing-skew` on top-27's sign-off (run record top-27, section 7) | partly failed |
| Top top-26 (superseded by top-27) | sign-off: 27 passed with DRC; slack failed on setup alone (-2.054 ns; dma_clk -0.718 ns and the DMA-to-core max-delay group -0.414 ns through hold cells); crossing skew 1.66 to 1.84 ns, its stop gates' repeaters in reverse order | top-26 over route-15 (run record top-26) | superseded |
| Top setup cones (rtl-07), placement trials | detailed placement, slow corner, placement parasitics: top-27 -2.473 ns, TNS -5,718 ns, 6,753 endpoints; top-28a (L1 port, buffer and DMA changes) -1.386 ns, -1,654 ns, 3,775; top-28b (all changes) -0.356 ns, -27.9 ns, 355; crossings (11 of 11) and structure pass on top-28b's placed database; `make early-top` passes | flow of 9f0373b in a build folder of its own, merge commits aaa72d3 and c144830 (run record rtl-07, section 4) | trial |
| Top top-28, to GDS | started from top-28b's placement in the working build, flow of 9f0373b: clock roots -1.000 ns; repair after the tree -0.542 ns (TNS -32.0 ns); hold stage 1,793 functional-mode and 839 shift-mode hold buffers; global route no overflow, -0.832 ns (TNS -78.4 ns); detailed route no markers after five passes and two antenna rounds, -0.180 ns (TNS -0.639 ns; top-27: -2.069 ns, TNS -2,010 ns), fast-corner hold -0.568 ns before the routed hold trim; the routed stages, GDS and sign-off not finished | top-28, 952bef1 (run record top-28) | not finished |
| Top placement weights (rtl-08 netlist) | detailed placement, slow corner, placement parasitics: stock timing-driven weights -1.543 ns, TNS -326 ns, 1,609 endpoints (top-29a); six reweighting rounds with weights up to 5 (commit 245bfd3) -0.951 ns, TNS -28.8 ns, 185 endpoints (top-29); on top-28b's netlist the same weights give -0.553 ns, TNS -10.7 ns, 116 endpoints against -0.357 ns, -22.1 ns, 355 (top-29b) | flow in a build folder of its own and in the working build (run record top-29, section 2) | trial |
| Top top-29, to GDS | rtl-08's RTL over route-17 from an empty build folder: clock roots -1.221 ns, bank clock pins 2.400 to 2.439 ns on estimates; repair after the tree -1.051 ns (TNS -13.0 ns, 98 endpoints); hold stage 1,657 functional-mode and 1,384 shift-mode hold buffers; global route 97 overflows, -1.047 ns (TNS -137.4 ns); detailed route no markers after five passes, one antenna net left after two rounds, -0.366 ns (TNS -9.2 ns), fast-corner hold -0.581 ns; hold trim 1 hold buffer (+0.021 ns, fast corner); channel ECO 256 cells out of the channels, -0.351 ns before its incremental route; that route, the slow-corner hold and trade stages, GDS and sign-off had not finished when this was written | top-29, 245bfd3 (run record top-29) | not finished |

![issoire_l2c of top-27 after routing and fill](runs/img/issoire_l2c_top27_routed.png)

The picture shows top-27 after routing and fill (rendered from its final DEF with
`scripts/layout_png.py`, the partitions by their outlines): the four partitions beside the filled
central column.

The picture of top-24c after routing and fill, which run record top-24 shows, stands in
`runs/img/issoire_l2c_top24_routed.png`.

![East channel of top-24c](runs/img/issoire_l2c_top24c_channel.png)
![East channel of top-24d](runs/img/issoire_l2c_top24d_channel.png)

The two pictures show the channel between the east partitions, from the column's edge (3,800 to
4,700 um across, 1,040 to 1,180 um up), in top-24c and in top-24d (each rendered from its final DEF
with `scripts/layout_png.py` and a window): the cells in the channel's rows in the first are gone in
the second.

![issoire_l2c of top-24 after the clock tree](runs/img/issoire_l2c_top24_cts.png)

The picture shows top-24 after its clock tree (rendered from the clock roots step's DEF with
`scripts/layout_png.py`): the four partitions' abstracts beside the central column of the top's own
cells.

The top's detailed placement stage takes the registers' clock pins and the scan enable's loads off
their nets for its `repair_design` and joins them again after it (`flow/issoire_l2c/detail_place.tcl`),
since after each resized flop the repair estimated the wires of scan_en again and timed the unbuffered
core_clk_int net again (2 hours 8 minutes in top-24). In top-25, the first whole run with it, the stage
took 13 minutes.

The bench runs of the faults stand in the second bench build (`[[extra_bench]]`), so coverage and
mutants run them and the bench check does not. `make reset-crossings` gives each flop its own reset
and capture delay and finds each fault of run record rtl-05 only in some trials (a in trial 15 of 64,
b in 2 of 12, c in 10 of 16 on cfb4818), so its pass is moderate evidence; it runs outside CI and has
no case with dma_clk stopped. A reset pulse must span two periods of every clock that samples the
input (integration notes, section 3.1); dma_clk no longer samples `core_rst_n`.

## Bank-rate redesign after release 1.0 (main, work in progress)

Main now holds the first attempt of a redesign of the top's sources of bank work, so that every port
can run at its full rate while the others do, and the design counts its own bank rate (run record
rtl-04). **Neither level is signed off, and main is not a release.** The figures below come from
the commits and runs named in each row.

| Item | Figure | Run, commit | State |
|---|---|---|---|
| Bank rate, workload (counted by the design's bank access counters) | 3,392 MB/s at seed 1 (3,384, 3,295, 3,415 at seeds 2 to 4) against 5,600; 2,432 under the same workload before the redesign | `make throughput`, RTL of 3e50d65 | missed |
| Port rates in the window, rows a bank cycle | L1P 0.921, L1D reads 0.121, L1D writes 0.231, DMA reads 0.163, DMA writes 0.152, refills 0.352, victims 0.352 | `make throughput` seed 1, 3e50d65 | information |
| Top design check (no bind into the design) | design 14 of 14, bench 18 of 18, hit latency 16 core cycles | `signoff run --only design,bench`, 3e50d65 | met |
| Top function checks | lock, design, bench, coverage and mutants pass; two control survivors (`~ack` of the configuration slave, shown equivalent by `make cfg-ack-proof`, and `data_held < SHARE` of the L1 ports' entry share, caught since commit c43edca by run miss_storm) | CI step function-top on a clean clone of b7f8d50 (RTL of 3e50d65); mutants again after c43edca | met |
| Directed stream cases | 55 of 61 pass on 3e50d65; misses: partial writes at 0.25 of a bank's rate (D6), victims 0.768 and 0.451 beside L1P (D1), refills beside L1P 0.653; the case l1d_share added later (commit c43edca) misses too, since L1D can hold six of the eight miss entries while L1P waits | `make streams`, 3e50d65 | 7 listed misses |
| `make bubbles` | fails on each of its eight refill streams (2 bank cycles between refill and read, 1 allowed) | 3e50d65 | listed miss |
| Protocol models | 38 of 38 runs pass, the bad ones each caught | `make model`, 3e50d65 | met |
| Partition route-13 | 284 rows, die 1,854.24 x 1,088.64 um (2,018,616 um2), 469,777 um2 of placed cells after routing, 56.12%; setup +0.080 ns, hold +0.032 ns | `signoff run`, partition of b711d90's RTL, flow of 795c124 | see sign-off below |
| Partition sign-off | 28 checks pass (DRC, LVS, IR, electrical, slack, bench, gatesim, coverage, mutants among them); the die-area goal open; the record check failed until the figures were recorded again | route-13 sign-off | open |
| Partition clock tree (slow view, behind the bank_clk pin) | port-register branch 0.858 ns (budget 1.0), latest flops and macro pins 1.384 ns (budget 1.6), 0.53 ns apart (skew 0.7) | route-13 views | met in the partition's view; flat figure needs the top routed |
| Top over route-13 | floorplan 5,841.12 x 2,222.64 um (12,982,707 um2), column 2,112.48 um at 64%, 582 rows; after the tree and its repair setup -2.627 ns (TNS -7,619 ns), hold -1.500 ns at the slow corner before the hold stage; global route was running when these records were written | run top-23, RTL of 3e50d65, flow of the commits after it | setup far outside 5% of the period, open |

![l2c_bank of route-13](runs/img/l2c_bank_route13.png)

The picture shows route-13's partition after routing and fill (rendered from its final DEF with
`scripts/layout_png.py`).

**Status of release 1.0: not signed off. Release 1.0 is declared with open items.** Neither level ends SIGNOFF
PASS. Release 1.0 is the `make signoff` run of a clean clone of commit 755760e (runs rel-b and rel-t,
run record release-1.0-clean-run), which built both levels from synthesis to GDS, signed off both and
ran every own check and the hand-off views. Every check that the `signoff` command makes passes on
both levels apart from the die-area goals, the bank-rate goal and the bench's probes, which stand open
under their rows in `signoff/pending`, and the top's levels check, which follows the partition's open
goal. Every own check passes except the crossing skew.

- `l2c_bank`, run rel-b: `make signoff` ends **SIGNOFF OPEN l2c_bank** with 29 checks passed, among
  them DRC, LVS, IR drop, antenna, the electrical limits, slack (setup +0.098 ns, hold +0.036 ns),
  bench, gatesim, coverage, equivalence, mutants and the record check. The goals check stays open on
  the die area (1,983,555 um2 against 1,942,000). `signoff run --release` ends **SIGNOFF FAIL
  l2c_bank** on that goal alone (29 passed).
- `issoire_l2c`, run rel-t over rel-b: `make signoff` ends **SIGNOFF OPEN issoire_l2c** with 28 checks passed. All 42 slack items pass
  (setup +0.080 ns, hold +0.038 ns), and so do size (64,503 cells, buffers and ties aside, against
  the 130,000 planned), clocks in both modes, crossings, electrical, routing, DRC, LVS, IR drop,
  power, equivalence, bench, gatesim, coverage, mutants and the record check. The goals check stays
  open on the die area (10,849,040 um2 against 10,690,000) and the bank rate (2,700 MB/s against
  5,600), the design check on the bench's probes (a `tool:` row, tried again with signoff 1.6d and
  failing the same way), and the levels check on the partition's open goal. `signoff run --release`
  ends **SIGNOFF FAIL issoire_l2c** (28 passed; failed: design, levels, goals), since a release run
  fails every item that the ordinary run holds open.
- Own checks of the same run: scan shift through all 12 chains (1,863 flops in each
  partition chain), the four-state reset simulation, restart latency on the RTL (3.0 bank cycles from
  the wake) and on the final netlists (1.5), tag parity, tag initialization from random macro
  contents, the configuration ack proof, the throughput and bubble runs, flat timing in both modes
  and corners (setup +0.080 ns, hold +0.036 ns), recovery and removal, clock insertion and skew,
  hold-buffer share (2.06% on both levels) and utilization (partition 55.5%) pass. The crossing skew
  fails (0.72 to 0.75 ns against 0.3 ns). `make handoff` wrote the 20 views and the tree reports.

Both builds repeat the working runs route-10 and top-21: the stage reports read (global route, detailed
route and every routed ECO stage of both levels, listed in the run record) gave the same slack
figures, the record check passed on both levels against the figures recorded for route-10 and
top-21, and the partition's picture rendered from the clean run is byte for byte route-10's.

What this round changed:
- RTL (commit 8003a45): one request slot more per bank for the lookup in flight, so that a request
  credit no longer waits a cycle at queue depth 2. The workload's bank rate rose from 2,326 to 2,700
  MB/s, against a goal of 5,600 (run records rtl-01 to rtl-03). RTL (commit 49270c1): the bank clock
  divider has a clock multiplexer of its own, so that in shift mode it hangs on a leaf of the scan
  clock's tree; the shift-mode clocks item now passes.
- Outlines: the partition at 56% after routing (279 rows), the top over it with channels of at most
  30 um. Both dies lie about 2% over their goals, which were derived before the request slot.
- Clock plan: the partition's input port registers on a branch of their own off the clock pin
  (listed under `[[timing.offset]]`), 1.097 ns behind it in the slow view against 1.22 to 1.45 ns at
  the tree's leaves before; the top's clock tree stage keeps the divider's multiplexer out of the tree
  builder's latency balancing, which had put 50 delay buffers on core_clk (commit 1998b63).
- Partition flow: an electrical stage after the ECO stages repairs every pin over slew and
  capacitance limits tightened by 25% and 20% on the extracted wires (route-09f's sign-off had failed
  on a 2.85 ns slew and a 357.6 fF load).

**RTL freeze.** The RTL was frozen at commit ff552a1. Commits d3a7a95 to c86e8d2, 4b11fbe, 8003a45 and
49270c1 changed it, each for a report, a sign-off miss or a goal named in its commit message; any later
RTL change needs such a reason from a report, a review or a failing test.

## Targets and measured results

The table gives each target against the figure of release 1.0: runs rel-b (the partition) and rel-t
(the top over it), which `make signoff` built, signed off and checked on a clean clone of commit
755760e (run record release-1.0-clean-run). Their RTL, flow and sign-off configuration are those of
the working runs route-10 and top-21 (run records bank-route-10 and top-21), whose figures they
repeat. Figures that rest
on the SRAMs' Liberty models are estimates. Timing is at the slow corner for setup and the fast corner
for hold, with 5% OCV.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Top bench, 12 runs on RTL and on the netlists | all pass | bench 18 of 18 items, gatesim 24 of 24 on the synthesized and final netlists | rel-t sign-off | met |
| Partition bench, 12 runs on RTL and on the routed netlist | all pass | bench 15 of 15 and gatesim 24 of 24 items | rel-b sign-off | met |
| Coverage, top (lines, branches) | 90%, 90% | 99.4%, 98.3% by the bench alone | rel-t sign-off | met |
| Coverage, partition (lines, branches) | 90%, 90% | 99.4%, 98.9% by the bench alone | rel-b sign-off | met |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 100%, 90% by the bench alone; of the two control survivors, `~ack` is shown equivalent by `make cfg-ack-proof` and the write-merge buffer's head drop is caught by the run `write_drop` of the second bench build | rel-t sign-off | met |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 90%, 100% by the bench alone | rel-b sign-off | met |
| First beat of an L2 hit, running bank | at most 16 core cycles | 16 | bench hit_latency, rel-t sign-off | met, no margin |
| Stopped bank: first tag read after a request | within 3 bank cycles | RTL: 3.0 bank cycles from the wake, 1.5 from the request register (40 restarts, 4 banks, both phases); final netlists: 1.5 from the request (39 restarts) | `make restart-latency` (RTL of 755760e) and `make restart-latency-netlist` (rel-t over rel-b) | met, no margin from the wake |
| No control output unknown after reset (Icarus, four-state) | none | 50 control outputs known from core cycle 1 after release, every reset alone and together | `make reset-sim`, RTL of 755760e | met |
| Scan shift through all 12 chains | every bit | final netlists: all 12 pass (1,863 x 8, 6,362, 6,363, 106, 796 flops) | `make scan-shift`, rel-t over rel-b | met |
| Sustained bank throughput | at least 5600 MB/s | 2700, row accesses at the data macros' pins in 4,096 bank cycles | `make throughput` and rel-t sign-off, RTL of 755760e | missed |
| Partition setup and hold after routing | no negative slack | setup +0.098 ns, hold +0.036 ns | rel-b sign-off | met |
| Partition antennas, slew, capacitance, fanout | kit and Liberty limits | all pass | rel-b sign-off | met |
| Partition DRC, LVS, IR drop | clean, 1.5% | clean, clean, pass | rel-b sign-off | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, the die-area goal open; `--release`: SIGNOFF FAIL on that goal | rel-b sign-off | open |
| Partition die area | at most 1,942,000 um2 | 1,983,555 um2 (279 rows) | rel-b sign-off | missed |
| Partition utilization | 56% | 55.5% of the core less the macros and keep-outs (52.1% less the macros alone) | rel-b, `make utilization` | met |
| Partition hold buffers | at most 10% of cell area | 2.06% (561 buffers) | rel-b, `make hold-buffer-share` | met |
| Top setup, hold, recovery after routing | no negative slack | all 42 slack items pass: setup +0.080 ns (slow), hold +0.038 ns (fast) | rel-t sign-off | met |
| Top routing, DRC, LVS, antennas, electrical | clean | routing, DRC (density not checked), LVS, antenna and electrical pass; 0 detailed-route markers | rel-t sign-off | met |
| Top die area | at most 10,690,000 um2 | 10,849,040 um2 (572 rows) | rel-t sign-off | missed |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; design (bench probes, a `tool:` row), levels and goals open; `--release`: SIGNOFF FAIL on those three | rel-t sign-off | open |
| Top hold buffers | at most 10% of cell area | 2.06% (2,176 buffers) | rel-t, `make hold-buffer-share` | met |
| Top size | at most 130,000 cells | 64,503 cells, buffers and ties aside (132,230 synthesized), 13,627 flops | rel-t sign-off | met |
| Flat timing, both modes and corners | no negative slack | setup +0.080 ns (func, slow, core_clk), hold +0.036 ns (func, fast, bank_clk0); every group of both modes and corners met | rel-t over rel-b, `make flat-timing` | met |
| Recovery and removal, flat | no negative slack | 27,423 reset endpoints: recovery +0.822 ns, removal +0.087 ns | rel-t over rel-b, `make recovery-removal` | met |
| Clock insertion and skew, flat, slow corner | core, cfg, dma 2.7/0.5 ns; bank 5.1/0.7 ns | core_clk 2.57/0.36, cfg_clk 2.42/0.02, dma_clk 2.15/0.18, bank clocks 3.52 to 3.57/0.51 | rel-t over rel-b, `make clock-insertion-skew` | met |
| Crossing registers of the top and the partitions, flat, slow corner | within 0.3 ns of each other | 0.72 to 0.75 ns (top-19: 1.20 to 1.25; trial top-22: 0.47 to 0.53 with core_clk's insertion at 2.706 ns, over its limit) | rel-t over rel-b, `make crossing-skew` | missed |

## Known weaknesses

The items below were found by probes or reasoning and are not yet fixed. They are listed here so that
no run hides them.

- Found by reasoning and not simulated (run record rtl-08, section 5): an L1D read accepted before a
  way change's hold, of a line with a DMA access in a quarter that is not changing, waits for that
  access, whose snoop waits for an L1D write-back of the same line that the hold refuses. It needs
  L1D to read a line in the middle of writing it back; no bench run does that.
- The L1 readies' fall after an open DMA burst (interface description, section 6) is checked only from
  outside: `way_change_edge` sees that they stay 1 while the burst's snoop is held and fall within 200
  core cycles of its answer, not the exact edge.
- A sweep of seeds 1 to 60 of the `dma`, `workload`, `stalls` and `races` runs passes (commit ff552a1).
  It found a DMA read-ordering fault (fixed in 0151e2e) and a snoop check stricter than the rules
  (fixed in ff552a1). The run `lookup_cycle` puts an L1D read accept on every core cycle from 1 to 24
  after a DMA read is taken, which spans the history lookup 4 to 5 cycles after it.
- The throughput goal is missed by more than half. In the workload's window of 4,096 bank cycles
  (`make throughput` in release 1.0, RTL of 755760e) each bank has a row in 1,971 to 1,980 of them
  (48%), has no work anywhere in the block in 678 to 744 (17 to 18%) and is stopped in 144 to 256.
  Work on its way through the crossbar (372 to 435), behind refills and victims (272 to 369) and held
  at an L1 port (238 to 283) makes most of the rest; the request credit costs none. Since commit
  8003a45 a bank takes a row in every bank cycle of a stream of requests (`make bubbles`, case
  request_credit; before it, five rows in six bank cycles, design review R4).
- The top's floorplan leaves the rows of the two channels between partitions open to the placer. Only
  the routed channel ECO stage (`5_5_channel`) blocks them and moves the cells out (179 on top-24d,
  run record top-24, section 10), so a full run places cells there again, and their nets can leave a
  channel only at its mouth until the floorplan blocks the channels itself.
- The DMA tree's shift-mode balance against the core tree rests on the tree stage and the hold
  stage, which build and repair it in the shift mode; no routed stage moves it since top-26. From
  top-24d to top-25 the channel ECO stage put a fixed pair of `sg13g2_dlygate4sd3_1` on the DMA clock
  multiplexer's scan input, chosen by a timer trial on top-24c; on top-25's tree the pair made the
  DMA tree a nanosecond late, and sign-off's shift-mode hold missed by up to 0.437 ns on 47 to 95
  endpoints (run record top-26, section 2). That stage runs at commit 152446d.
- Flat timing of top-24e finds one hold miss that sign-off, which times the partitions by their
  views, does not: `u_xbar.bank_req_op[2]` to `u_bank0/in_id_q[6]`, -0.014 ns flat at the slow corner
  against +0.094 ns through the partition's slow view. The hold stages repair against the views.
- Flat timing notes 1,861 of the top's drivers without parasitics in each session of top-27. On
  top-26's list (1,862) they were 1,630 clock-load cells whose outputs are unconnected, 192 unused
  read-data bits of the tag macros, 37 unused input ports (`cfg_wdata[31:8]`, `cfg_wstrb` and low bits
  of `l1p_req_addr` and `l1d_req_addr`) and 3 buffers that the channel ECO's output branches left
  driving nothing (`place84096`, `place84185` and `wire93702`); top-27's list was not read. Flat
  timing of top-26 also missed shift-mode hold by up to 0.099 ns on 147 output ports, whose budgets
  are taken against the mean scan_clk arrival; top-27 meets flat hold in both modes (+0.032 ns).
- The hold stages load one corner at a time and cannot see what a delay cell costs setup at the slow
  corner. The routed stage `5_7_trade` makes each hold cell whose output lies on a path under 0.05 ns
  of setup slack an `sg13g2_buf_1` where each corner and mode keeps 0.05 ns of hold through it: in
  top-27, 136 of 136 candidates, the least hold left 0.056 ns (fast corner, shift mode). It reads
  each cell's output pin once, with the cells before it already changed, and not again after the
  later ones; sign-off's hold check judges the result. It trades no other
  cell: wire buffers on a path that misses setup stay.
- The top holds 13,627 flops (top-19) against a plan of 16,000 cells: the crossbar's response
  buffers, the two line buffers of each L1 port and the DMA port's FIFOs and tracker are flip-flops.
- The hit latency is 16 core cycles, the limit, with none of the one-cycle margin of the plan.
- The setup cuts of run record rtl-07 move some edges at the ports, none of them past a stated figure:
  a full write-merge buffer refuses a write that would merge, the L1P port can take a request a cycle
  later when one miss entry is left and the L1D read is blocked, and DMA read data, a burst's first
  row and a DMA write's answer each come one cycle later. The L1 ports sample `bank_room` and
  `bank_credit`, which the crossbar changes only at `bank_fall` edges, so the copies may be one bank
  cycle old in the cycle between; the crossbar still grants only with a credit in hand. The crossbar's
  request registers take write data from the write-merge buffer or the DMA port only, which relies
  on the L1 ports and the configuration port sending none.
- Yosys elaborated an indexed assignment with a cast inside a generate block (`l1_tag[1'(d)]`)
  wrongly during that work: the L1D tags broke in the netlist while the RTL bench passed, and only
  the mutant check, which reads the design through yosys, showed it. The form was rewritten, and it
  should not be used again.
- The Murphi models follow one line each. The buffer model checks the write-merge buffer's snoop hold
  as the RTL has it, and the pipeline model the registered history lookup (`make model`, specification
  section 8). Neither can fail on the rule that a write not yet in the buffer counts, which matters
  only with the buffer full of other lines. The L1D answer timing that the hold relies on (interface
  description, section 2.4) is not yet checked by the bench's L1D model.
- Simulation: Verilator 5.046 did not re-evaluate a continuous net of the design after testbench class
  code changed an input `#1` after a clock edge. Both benches therefore change every design input only
  on a clock edge.
- The bench holds the twelve runs that sign-off allows, so the runs `model_findings` (M1 to M4 of the
  design review), `lookup_cycle`, `write_drop`, `dma_bresp_order`, `way_change_writes`,
  `way_change_dma` and `test_mode_resets` of the top, and `reset_noise` and `lookup_timing` of the partition, stand in a
  second build of each bench under `[[extra_bench]]` in `signoff/`. They count for coverage and
  mutants, but the bench check and gatesim do not run them, and at a release only the first bench
  counts (alone it catches 27 of 30 of the partition's mutants and 18 of 20 of the top's control
  mutants, both above the bars). `dma_bresp_order` and `way_change_writes` fail on the RTL of commit
  cfb4818 and `way_change_dma` on that of 1f7788e, before the mends of run record rtl-05.
- Two mutants survive the top bench. Number 90 holds the write enable of row 6 of the L1D port's line
  buffer 2 at 1, which writes that row only while the buffer waits for it, before its real row
  overwrites it. It is argued equivalent from the netlist (run record rtl-07, section 3), and no proof
  covers it; sign-off's own proof ended undecided. The other is the configuration slave's `~ack` in its start term. `make
  cfg-ack-proof` proves that ack is low whenever the slave is idle with a transfer waiting, so the
  mutant changes nothing; sign-off's own proof cuts the instances apart and cannot show it. The
  head-drop survivor is caught by `write_drop`, and the partition's four (`in_valid_q` without
  reset, two in `in_behind`, one in `quiet`) by `reset_noise`, `lookup_timing` and the idle check
  (with the extra benches: top 30 of 30 and 18 of 20 on the RTL of c144830, partition 30 of 30 and 20 of 20).
- The documents describe test mode with `scan_en` at 0 only by its clocks and the reset bypass
  (integration notes, section 4.1), so the run `test_mode_resets` judges only the L1, DMA and
  configuration ports' readies and held read answers against the reset pins. A port may open one
  scan_clk edge early, because without cell delays the domains' clock multiplexers race (the run failed
  in sign-off's mutant check until commit ef2a61c). In scratch copies of the RTL it fails with the
  bypass input (A1) tied to 0 or 1 in each of the nine synchronizers of the clock and reset unit,
  except `u_core_edge_rst_sync` and `u_core_link_rst_sync` tied to 1. The first clears only `core_up`
  and the configuration answer flops, which the next scan_clk edge sets or clears again, and the
  configuration slave ignores them while its own copy of `core_rst_n` holds it. The second only
  moves the DMA port's opening by one edge, which the run allows. The four partitions'
  bypasses are not seen. In test mode a bank runs on every scan_clk edge, while the top's crossing
  registers load on every other one, so no bank traffic is defined there, and STATUS[12:9] is given
  as 1 whenever the bank clock rises, which it always does in test mode.
- `make tag-init` fills only the tag macros before reset and starts every register at zero. With every
  register and memory randomized by Verilator (`+verilator+rand+reset+2`, or `+1` for all ones), the
  own scripts' build of the RTL bench fails right after reset (a memory write 17 core cycles after the
  release, or a warm-up that never ends), while sign-off's gatesim passes from such starts with its own
  cell and memory models. The cause is not found.
- Synthesis of the top's present RTL ties `mem_req_addr[6:0]` to 0, where top-21's kept seven flops
  that only ever load 0. Top-24's sign-off failed its structure check on these seven constant outputs,
  which are now listed under `[[allow]]` with the line-aligned address as their reason.
- The partition's input port registers hang on a branch of their own off the clock pin, 1.097 ns
  behind it in the slow view (route-10), and its other flops and macros on the stock tree, up to 1.58
  ns. The branch is aimed on placement estimates, and nothing corrects it on the routed wires. The
  output port registers stay on the tree, since on the branch they missed hold against the output
  budget, whose minimum delay may not lie below 0 (run record bank-route-09).
- Until commit a0ce0f2 the partition's Liberty views were written from an extraction made inside the
  view's session, which read short, as if without the wires (slow view: clock tree path 0.82 to 0.93
  ns, now 1.22 to 1.45 ns; fast view: input hold 0.03 ns, now 0.23 ns). Every top run before top-13
  was timed, repaired and signed off over those views; flat timing had shown the difference as hold
  misses on the crossings into the partitions. The detailed route stage's slack report had the same
  fault until commit d1b6735 (top-12: -0.491 ns reported, -2.375 ns on the same routes read back).
- The top's clock tree is the stock one apart from the clock tree stage, which keeps the divider's
  clock multiplexer out of the tree builder's latency balancing, and the clock roots stage, which sets
  the clock control cells down at the die centre, joins the multiplexer's test input to a leaf of the
  core tree (678 um from the multiplexer in top-21), clocks the crossbar's registers into the
  partitions late, splits clock nets over a fanout of 8 and delays the cfg_clk and dma_clk trees to
  the core tree. On the routed wires of top-27 the crossbar's registers into the partitions reach
  their clock 2.42 to 2.65 ns after core_clk and the partitions' port registers 2.95 to 3.04 ns
  after it, 0.547 to 0.602 ns apart against 0.3 ns (design review I3; top-21: 0.72 to 0.75 ns), and
  core_clk's insertion limit of 2.7 ns (flat 2.65 ns) caps the crossbar's registers. Closing the item
  needs a shorter path from core_clk to the partition pins (divider multiplexer, divider, bank
  multiplexer, stop gate, repeater) or a shorter partition branch to the port registers (about 1.3 ns
  behind the pin at the slow corner). Trial top-22 aimed the crossbar's registers later and read
  0.47 to 0.53 ns with core_clk's insertion at 2.706 ns (run record top-21, section 6). Flat timing
  meets hold on every crossing with the hold repair's 0.12 ns of uncertainty on them.
- The setup ECO stage (`5_4_setup`) keeps its removal of single-load buffers whatever slack follows.
  On top-21 the removal raised the worst slack from -0.001 to +0.080 ns; on trial top-22 it took out
  19 buffers, among them one that split a 251 fF load of a `nand3_1`, and the worst slack fell from
  -0.190 to -2.448 ns (flat timing of the result: -1.479 ns on 3 endpoints of the DMA port's snoop
  unit). The stage is unchanged, since the released flow is the one that built top-21; a removal
  that worsens the worst slack should be undone (run record top-21, section 6).
- With both corners loaded, OpenSTA takes a divided clock's latency up to its divider from the other
  corner. The top therefore repairs setup with the slow corner alone and hold in a stage of its own with
  the fast corner alone; the global route stage's repair and the flow's reports still load both.
- The repairs string chains of single-load rebuffer cells on setup paths: top-16's repair after the
  tree left 106 chained cells, 22 of them in a row (2.4 ns) in front of one register, and six on the
  worst routed path. The repair after the tree takes them out before and after its setup repair since
  commit faebeaa, and the routed ECO stage (`5_3_trim`) takes out any left. Single-load buffers still
  stood on top-18's worst routed path; the setup ECO stage (`5_4_setup`, commit 7e3dc3d) takes out
  those on failing paths, and sizes cells, on the routed database. It was seen on one run only
  (top-19); it adds no buffers, so a miss that needs one stays for the repairs before routing. The
  older setup ECO (`make top-eco`, not part of `top-final`) read -0.743 ns after routing on top-17
  against -0.366 ns before it (run record top-16).
- The routed ECO stages take their opening, extraction, buffer removal and incremental route from
  shared procedures (`flow/common/eco_procs.tcl`). With them, the partition's two ECO stages (on
  route-07d's detailed route) and the top's trim and setup ECO stages (on top-18's) each wrote the
  working run's database, at 2 threads against 8 (run record flow-01). The top's ECO trial stage
  (`make top-eco`) was not run.
- Hold cells of the top's hold stage stood on some failing setup paths: four cells in top-13 (two of
  each pass), on the L1 ports' `l1p_rsp_ready` and `l1d_rsp_ready` inputs and on DMA port inputs
  (an `sg13g2_dlygate4sd3_1` of 0.81 ns at the slow corner on dma_awaddr[21]). The stage repairs hold
  with the fast corner alone loaded, so it cannot see what a cell costs at the slow corner. In top-12
  the shift pass's 906 cells had broken four dma_clk to core_clk maximum delays (-0.814 ns) and the
  dma_wready output (-0.733 ns); with the small trees delayed to the core tree the pass put in 323
  and those paths are met.
- The top's detailed route runs up to eight passes: top-16 and top-18 reached 0 markers at the fifth, with the
  pins spread over the column (top-13, pins packed: 0 at the eighth, 48 left after the seventh; top-10
  left 10 markers after four). A route repair stage on the routed database
  (destroy the marked nets' wires, route them again) is not written.
- Antennas are repaired on the detailed routes, in two rounds at the top and in each ECO stage of the
  partition. When the repair's global reroute marks a new guide congested, the router stops with
  DRT-0352; the round then writes the guides again without the mark and routes once more, which
  resolved a clean rebuild of the partition (below) to 0 markers and 0 antenna nets. The partitions'
  abstracts carry no antenna values, so sign-off does not check the nets into them; diodes stand
  beside the partitions' 1,308 input pins and 580 output loads.
- Results did not repeat to the bit while the partition's detailed placement mirrored cells in the
  same session as its repairs (run record flow-01). Mirroring now runs in a session of its own, every
  stage runs at the committed 8 threads, and three builds of the partition from empty folders wrote
  identical databases from synthesis to detailed placement (run record bank-route-10). The later
  stages were not compared byte for byte; a rebuild with route-09f's settings read the same slack
  after detailed routing as route-09f, and release 1.0's clean clone gave the slack of every stage
  report read and the sign-off figures of route-10 and top-21 again (run record
  release-1.0-clean-run). The routed repairs keep margins from the spread seen between
  builds (specification, section 7.4), and the partition's electrical stage repairs to limits
  tightened by 25% and 20%.
- The partition pins lie between 30 and 560 um of each partition's edge, which made the partition
  route, but gathers all four partitions' pins within about 1 mm of the die's horizontal middle. top-07's
  shorts lay there; top-08 and top-11 to top-13 routed clean; top-10's 10 markers lay at the column's
  south edge instead.
- `repair_timing` strings single-load buffers on some top paths (48 in series on one core_clk path of
  top-05); top-08's repair after the tree takes out chained `rebuffer` cells (32) before it repairs.
- The crossbar raises a stopped bank's wake as soon as a requester holds a request for it, earlier
  than the specification places it (design review I1). The restart latency meets the limit with no
  margin.
- Icarus cannot read the RTL as written (variable indices in `always_comb` of `l2c_l1_beats.sv` and
  `l2c_wmb.sv`, an implicit cast in `l2c_dma_snoop.sv`), so the four-state reset simulation runs on the
  RTL as elaborated by Yosys, which spreads unknowns more pessimistically than the RTL.

## Sign-off

The project's sign-off is the `signoff` command installed on the machine; only its verdict SIGNOFF PASS
counts as signed off. Each level has its configuration in `signoff/` (`l2c_bank.toml`,
`issoire_l2c.toml`), which includes the locked limits of the specification (`*.limits.toml`, never
edited here). Every known miss stands in `signoff/pending` with its figure or reason. The project's own
scripts cover only what the command does not measure, and each has a bad case that is seen to fail:

| Target | Script | Checks |
|---|---|---|
| `scan-shift` | `scripts/sim/scan_shift.py` | shift through all 12 chains on the gate-level netlists (Verilator, cells from Liberty), lengths against the netlist |
| `reset-sim` | `scripts/sim/reset_sim.py` | four-state Icarus simulation: no control output unknown after any reset |
| `reset-crossings` | `scripts/sim/reset_crossings.py` | four-state Icarus simulation of the top with one kit flop per register bit, each flop's reset pin and D pin delayed on its own (0 to 2.5 ns and 0 to 1.0 ns, drawn per trial), resets asserted off the clock edge: `cfg_rst_n` in a register write (partial write or wrong register), `core_rst_n` under held DMA and configuration valids (a handshake seen on one side only, an unanswered transfer, a port left shut), `dma_rst_n` in mid-burst (a row with another burst's data or strobes), and any unknown control output |
| `restart-latency`, `restart-latency-netlist` | `scripts/sim/restart_latency.py` | bank cycles from a stopped bank's wake to its first tag read, at the tag macros' pins, on the RTL and on the final netlists (there from the request at the partition pins) |
| `throughput` | `scripts/sim/throughput.py` | the workload on the RTL with the bank rate and, for each bank, the window's bank cycles by cause of idling |
| `bubbles` | `scripts/sim/throughput.py` | the bench's directed streams on the RTL: bank cycles without a row inside each stream, with their causes |
| `tag-parity` | `scripts/sim/tag_parity.py` | one tag bit of a dirty line flipped in the macro model: error response, no refill, the way written invalid, ERR_LOG |
| `tag-init` | `scripts/sim/tag_init.py` | first accesses after reset on the final netlists, from random tag macro contents and from every tag valid, dirty and matching |
| `cfg-ack-proof` | `tests/proof/cfg_ack.sby` | proof that the configuration slave never starts a transfer while ack is high |
| `flat-timing`, `recovery-removal`, `clock-insertion-skew`, `crossing-skew` | `scripts/sta/flat_timing.tcl` | flat timing of both netlists with every partition copy's SPEF, both modes and corners; recovery and removal at every reset pin; insertion and skew per clock; spread of the clock arrivals of the top's registers into each partition and the partition's port registers that take them |
| `hold-buffer-share`, `utilization` | `scripts/sta/layout_figures.tcl` | hold-buffer area per level against 10%; partition utilization against 56% |
| `check-floorplan` | `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed partition |

`make signoff` builds both levels to GDS, runs `signoff run` on each and then every script above. The
flat checks read the netlists and SPEF that the two sign-off runs write (`FLAT_FROM=flow` extracts the
flow's final databases instead, with the flow's own extraction since commit 755760e; before it, the
kit's rules files read three times the capacitance and made the path useless, run record top-21,
section 6). A clean clone of commit 755760e ran `make signoff` end to end for release 1.0 (runs rel-b
and rel-t, run record release-1.0-clean-run) in 5 h 2 min with nothing else but a CI run beside it: the
partition to its views in 49 minutes, the top to GDS in 2 h 29 min, the two sign-off runs in about 15
and 60 minutes (the top's DRC 3,399 s), then every own check and `make handoff`; it ended with one
failure, the crossing skew. Before it, a clean clone of commit 2340c65 ran `make -j2 signoff JOBS=6` end to
end (both levels to GDS in 1 h 57 min, beside other runs): the partition it rebuilt ended **SIGNOFF
FAIL l2c_bank** on one capacitance limit (wire6177/X, 318.9 fF against 300 at the slow corner) with
every other check passed, and the top over it **SIGNOFF FAIL issoire_l2c** on the levels check (the
partition's failure) and the record check (its figures against those recorded for top-17), with
setup -0.090 ns on 2 endpoints (that commit has no setup ECO stage); scan shift, reset, restart
latency, recovery and removal, clock insertion and skew, hold-buffer share and utilization passed,
flat timing failed on that setup miss, and crossing skew failed as in the working build (run record
top-18). Earlier, a
clean clone of commit 5b82b60 ran it (`JOBS=6`, empty home folder) and stopped after 23 minutes in the
partition's first ECO stage, where an antenna round met DRT-0352; commit 307d2d6 resolves that case
(run record top-12). A clean clone of 307d2d6 then ran `make bank-final` in 33 minutes, and `signoff
run` on that partition ended **SIGNOFF PASS l2c_bank** (29 checks, setup +0.026 ns, hold +0.030 ns; its
record check passed against the figures recorded for route-07d), though its placement differs from
route-07d's (see the known weaknesses). top-18 ran from synthesis to GDS in the working build in about
2 h 10 min on 8 threads beside other runs (detailed placement 60 minutes), top-19 added the setup ECO
stage (15 minutes), and their sign-off runs (about 50 minutes each at -j 8 to 10, DRC most of it) and
the own checks were run one by one.

## Hand-off views

`make handoff` writes what chip integration receives into `build/handoff/`, for both levels, from the
final databases as they stand (`build/flow/l2c_bank/final.odb` and `build/flow/issoire_l2c/final.odb`).
It builds no database, so a missing one fails the target. `make signoff` runs `make handoff` at its end,
after both levels are built. The partition's GDS, LEF, Liberty, netlist and SPEF are the views that its
own flow stages write, copied. The top's are written by the commands in the table, each view in an
openroad session of its own, so that no view sees another corner's delays. None of the views is
committed. `build/handoff/MANIFEST.sha256` lists the 20 views with their checksums.

| View | Partition (`l2c_bank`) | Top (`issoire_l2c`) | Made by |
|---|---|---|---|
| GDS | `l2c_bank/l2c_bank.gds` | `issoire_l2c/issoire_l2c.gds` (partitions merged in) | copies of `final.gds` from `finish.tcl` |
| LEF | `l2c_bank/l2c_bank.lef` | `issoire_l2c/issoire_l2c.lef` | `flow/common/views.tcl` (`FLOW_VIEW=lef`) |
| Liberty, slow, typical, fast | `l2c_bank/l2c_bank_{slow,typ,fast}.lib` | `issoire_l2c/issoire_l2c_{slow,typ,fast}.lib` | partition: `flow/common/views.tcl`; top: `scripts/handoff/liberty.tcl`, over the partition's view of the same corner |
| Netlist | `l2c_bank/l2c_bank.v` | `issoire_l2c/issoire_l2c.v` | copies of `final.v` from `finish.tcl` (fill cells included) |
| SPEF, slow and fast | `l2c_bank/l2c_bank_{slow,fast}.spef` | `issoire_l2c/issoire_l2c_{slow,fast}.spef` | `flow/common/extract.tcl` (the kit's rules, capacitance 12% higher and lower) |
| SDC, func and shift | `l2c_bank/l2c_bank_{func,shift}.sdc` | `issoire_l2c/issoire_l2c_{func,shift}.sdc` | `scripts/handoff/sdc.tcl` |
| Clock and reset tree reports | | `trees/clock-*.rpt`, `trees/reset-*.rpt` | `make clock-trees` (`scripts/handoff/trees.tcl`, `tree_reports.py`) |

Paths are under `build/handoff/`. The SDC files are the committed constraints of `flow/sdc/` as OpenSTA
reads them on the final layout at the slow corner and writes them back (`write_sdc`). Each port budget
is then a plain `set_input_delay` or `set_output_delay` with the register clock pin nearest the mean clock
arrival as `-reference_pin`, so the files need neither the sign-off helper that the committed constraints
source nor a layout. The reasons for the exceptions stand as comments in the committed files only.

`make sdc-check` times each level and mode at the slow corner twice, under the committed file and under
the written one, and fails unless the worst setup and hold slacks agree within 1 ps. In release 1.0
(rel-t over rel-b) both levels and modes agreed (top, func: setup +0.0800 ns, hold +0.3532 ns).

`make clock-trees` reads the hand-off netlists and SPEF of both levels flat in sta, one session for each
mode and corner, and writes one report for each clock (core_clk, bank_clk_div, bank_clk0 to bank_clk3,
cfg_clk and dma_clk in the functional mode, scan_clk in the shift mode) and for each reset (core_rst_n,
cfg_rst_n, dma_rst_n). A clock, reset or report section that the sessions do not give fails the target,
and `make clock-trees-test` shows that on a bad case (`tests/cases/clock_trees_bad.sdc`). Excerpts of the
reports of run top-21 over route-10 stand in `runs/clock-trees-top-21.rst` (and of top-19 over
route-07d in `runs/clock-trees-top-19.rst`). For top-21, `make -j3 handoff HANDOFF_THREADS=1` took
9 min 46 s from an empty `build/handoff`, views, tree reports and `sdc-check` together, beside the
top's sign-off run.

The two checks join the own checks beside sign-off. Each has a bad case in `tests/cases/` that
`make own-check-tests` runs and that must fail.

| Target | Script | Checks |
|---|---|---|
| `clock-trees`, `clock-trees-test` | `scripts/handoff/trees.tcl`, `tree_reports.py` | every clock, reset and report section present in both modes and corners |
| `sdc-check`, `sdc-check-test` | `scripts/handoff/sdc_check.tcl`, `run_sdc_check.sh` | the written SDC times as the committed one at the slow corner |

## Release

**Release 1.0** is commit 755760e, as a clean clone of it built, signed off and checked it with `make
signoff` (runs rel-b and rel-t, run record release-1.0-clean-run). A git tag `v1.0` stands on that
commit. The commits after it change records, documents and figures only, no input of `make signoff`.

**The design is not signed off.** Neither level ends SIGNOFF PASS, and the release goes out with
these items open, each standing in `signoff/pending` or among the own checks with its figure:

| Item | Figure of release 1.0 | Limit |
|---|---|---|
| Partition die area (goals) | 1,983,555 um2, a core of 279 rows at 55.5% | at most 1,942,000 um2 |
| Top die area (goals) | 10,849,040 um2, a core of 572 rows | at most 10,690,000 um2 |
| Sustained bank rate (goals) | 2,700 MB/s, row accesses at the data macros' pins in 4,096 bank cycles | at least 5,600 MB/s |
| Bench probes (design, bench/inside) | the workload's probes bound into the macro model and the partition; a `tool:` row, failing the same way on signoff 1.6d | no bench reaches inside the design |
| Top's levels check | follows the partition's open die-area goal | every level at SIGNOFF PASS |
| Crossing skew (own check) | 0.72 to 0.75 ns between the crossbar's registers and the partitions' port registers | 0.3 ns |

`signoff run --release` on each level, into folders of their own, ends **SIGNOFF FAIL l2c_bank** (29
passed; failed: goals) and **SIGNOFF FAIL issoire_l2c** (28 passed; failed: design, levels, goals).
`make signoff` itself ends **SIGNOFF OPEN l2c_bank** (29 passed) and **SIGNOFF OPEN issoire_l2c** (28
passed), and every own check passes but the crossing skew.

What chip integration receives is `build/handoff/` as `make handoff` writes it from those final
databases (section Hand-off views): for each of `l2c_bank` and `issoire_l2c` the GDS, LEF, Liberty at
the slow, typical and fast corners, the netlist, SPEF at the slow and fast corners and the SDC of the
func and shift modes, with `MANIFEST.sha256` over the 20 views, the clock and reset tree reports, and
the integration notes (`doc/integration.rst`).

## Using the repository

Tools needed: the `signoff` command, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. `rumur` (Debian) is needed only for
`make model`. `build/` may be a link to a cache folder; CI starts from an empty one.

The test command is `make ci`, which `.ci/run` calls after installing what it uses. A run of `.ci/run`
on a clean clone of commit 245bfd3 (rtl-08's RTL and bench, the top's placement weights), with an empty
home folder, passed all 8 steps in 30 min 45 s beside a layout run on 8 threads; the commits after it
change records and documents only. A run of `.ci/run`
on a clean clone of commit b7f8d50 (the bank-rate redesign's RTL, records and pending rows), with an
empty home folder, passed all 8 steps in 804 s of steps (about 14 minutes in all); the commits after it
change the top's tree stage, which CI does not run, and records. A run of `.ci/run`
on a clean clone of commit 755760e (release 1.0), with an empty home folder, passed all 8 steps in
9 min 54 s, package installation included, beside the start of the release build, and one on a clean
clone of commit bf1e9bc (its records) passed all 8 in 8 min 21 s; the commits after 755760e change
records and documents only. It runs, in order:

| Step | What it checks |
|---|---|
| `lock` | the locked limits are unchanged |
| `function-bank`, `function-top` | `signoff run --only lock,design,bench,coverage,mutants` on each level |
| `bank-global-place` | the partition from synthesis through global placement; the flow stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `early-bank`, `early-top` | `signoff run --early` on the placed partition and on the synthesized top |
| `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed partition, after a bad case that must fail |
| `own-check-tests` | the bad case of every own check below, each of which must fail for its expected reason (the scan check on the placed partition) |

Other targets: `make bank-place` and `make top-place` (synthesis to detailed placement and the
slow-corner timing report of each level), `make bank-final` (clock tree, repair, routing, ECO, fill, GDS
and the views of the partition), `make top-final` (the top's clock tree, repair, routing, fill and GDS
over the partition's views), `make model` (the Murphi protocol models, outside CI), `make throughput`
(the workload at four seeds with the per-bank causes, checked against the design's counters), `make
streams` (the bench's directed stream cases with their rates enforced) and `make signoff`.
Each flow stage is run again only when the content of its inputs changes. Every flow session runs
on 8 threads (`FLOW_THREADS` in `flow/flow.mk`, hashed into each stage and passed to synthesis), `make
signoff` builds one stage at a time whatever `-j` it is given, and sign-off runs with `-j 8` (`JOBS`
in the Makefile); none of them is taken from the environment.

## Documents

- `doc/specification.rst`: the block specification, with its floorplan, clocking and derived budgets,
  and the table of cells, flip-flops and area by unit that `make unit-table` writes (`doc/unit_table.rst`).
- `doc/integration.rst`: clocks, resets, scan, constraints, outline, pins, supply grid, latencies,
  hand-off views and open items, as the chip sees them.
- `doc/interface.rst`: ports, protocols, registers and the outcome of concurrent requests.
- `doc/microarchitecture.rst`: units, wrappers and the signals between them.
- `doc/design_review.rst`: the review findings, their fixes and the test or run that covers each.
- `runs/table.rst` and `runs/*.rst`: every flow run and the records of those that decided something.
