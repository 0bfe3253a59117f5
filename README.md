# Issoire-L2C

Issoire-L2C is the 128 KB unified L2 cache controller of an eight-issue VLIW DSP, in IHP SG13G2 at a
175 MHz core clock. It serves L1 program and data misses from four line-interleaved banks, any of its
four ways can be turned into addressable SRAM, and a DMA port on its own asynchronous clock reads and
writes that SRAM with snoops of the L1 data cache. Each bank is a hardened partition, `l2c_bank` (two
2048x64 data macros and two 64x64 tag macros), placed four times under the top level `issoire_l2c`. The
top holds the L1 ports and miss pipeline, the write-merge buffer, the crossbar with the 2:1 rate change
to the divided and gated bank clocks, the memory-side port, the DMA port, the configuration port and the
clock and reset unit.

![issoire_l2c of top-30 after routing and fill](runs/img/issoire_l2c_top30_routed.png)

The picture shows `issoire_l2c` of run top-30 after routing and fill (rendered from its final DEF with
`scripts/layout_png.py`, the partitions by their outlines): the four partitions with their pin edges
facing the central column of the top's own logic.

![l2c_bank of route-18](runs/img/l2c_bank_route13.png)

The picture shows `l2c_bank` after routing and fill: the data macros along the north edge, the tag
macros along the south edge, the datapath band between them, and the port registers, queue and control
along the east edge, where the partition pins lie. It was rendered from route-13's final DEF; rendered
from route-18's, the partition that top-30 holds, it is the same file byte for byte.

## State of main

**Neither level is signed off, and main is not a release.** Main's RTL is that of commit 51b06dd (run
record rtl-08); later commits change no RTL. Its layout is route-18 (the partition) and top-30 (the top
over it), built from an empty build folder with `make bank-final`, `make top-place` and `make
top-final` on 8 threads: the flow of commit b20a884 up to the hold trim, and of commit 6ccfaef, which
leaves out the channel ECO stage, from there (run record top-30). Top-30 reached GDS; its sign-off fails on slack:

- `l2c_bank`, route-18: `signoff run` ends **SIGNOFF OPEN l2c_bank**, 29 checks passed (DRC, LVS,
  IR drop, electrical, slack with setup +0.080 ns and hold +0.032 ns, bench, gatesim, coverage,
  mutants and the record check among them), the die-area goal open.
- `issoire_l2c`, top-30: the layout run of every check but DRC, coverage and mutants (`-j 6`, beside DRC and other runs) was killed for want of memory after its power check and wrote no verdict. Fifteen checks had passed (lock, design, bench, size, antenna, placement, structure, equiv, crossings 11 of 11, grid, macros, parasitics, electrical 19 of 19, corners and power), the rtl check ended ERROR when its yosys was killed for memory, and slack failed. DRC, in a run of its own (`-j 8`), passed 3 of 3 items in 7,622 s. The checks that had not ended ran again in a run of their own (`-j 4`): LVS (10 of 10), IR drop, sdc, constrained and exceptions passed, gatesim (24 of 24) and routing (6 of 6) passed, and clocks failed on shift-mode port skew (1.802 ns against 1.2 on 2,710 of 21,045 port registers, the DMA tree's early scan_clk below); the record check failed 5 of 11 items against the figures recorded for release 1.0's top (wire 12,431,000 um against 6,571,500, among others), which were not recorded again; levels stays open on the partition's goal, and goals on the bank rate, with the die area unmeasured in that run. That run ended SIGNOFF FAIL. The rtl check ran again alone and ended ERROR again: its yosys, reading the written netlist with `read_slang`, was killed at 48 GB, the machine's memory (it passed on top-27). Slack fails 7 of its 42 items. Functional setup misses by 0.343
  ns on 26 endpoints (TNS -3.316 ns), the listed row of the pending list, against top-27's -2.096 ns
  on 4,740. Shift-mode hold misses at every corner, by up to 0.928 ns on 153 to 176 endpoints from
  the DMA write beat FIFO into the DMA issue stage, and by up to 0.053 ns on `scan_out[10]`: in this
  layout scan_clk reaches the DMA tree about 1.5 ns before the core tree, and no routed stage
  repairs shift-mode hold (known weaknesses). This miss is not on the pending list.
- The own checks on top-30: flat timing fails on the same two misses and meets every other group
  (the DMA-to-core maximum-delay group +0.177 ns, functional hold +0.032 ns); the crossing skew
  fails (0.496 to 0.555 ns against 0.3); recovery and removal, clock insertion and skew, hold-buffer
  share and utilization pass. Scan shift passes through all 12 chains.

Top-30 is the first finished layout of an RTL with the way-change hang mended (run record rtl-08),
and the hang's runs pass on that RTL (below). What is open: the top's setup and shift-mode hold, the die-area and
bank-rate goals, the crossing skew, the shift-mode port skew, the rtl check, the figures for the record check, and
the clock and reset tree reports of `make handoff`, which failed on `cfg_rst_n` (known weaknesses).

The design mends, since release 1.0, seven faults of its RTL that reports found. Each has a run that
fails before the mend and passes after it: a run of the own testbench in its second build
(`[[extra_bench]]`), or for the reset assertions `make reset-crossings`:

| Fault | Run, and what it shows | Run record |
|---|---|---|
| A DMA write was answered before its last row was in the bank | `dma_bresp_order`: 12 of 16 cases fail on cfb4818 | rtl-05, fault 1 |
| A way change to SRAM could drop L1D writes and DMA rows accepted before it | `way_change_writes`: 33 of 50 fail on cfb4818; `way_change_dma`: 25 of 50 fail on 1f7788e | rtl-05, fault 2 |
| Reset assertions reached flops that a running domain reads | `make reset-crossings`: cases a, b and c each show their fault on cfb4818 (four-state Icarus, outside CI) | rtl-05, fault 3 |
| A core reset pulse while dma_clk was stopped never reached the DMA side | `dma_clk_stop_core_reset`: fails at seeds 1 to 6 on 20b964d | rtl-06, fault 1 |
| The DMA readies stayed 1 on the first dma_clk edge after `dma_rst_n` fell | `dma_reset_readies`: 8 of 8 rounds fail on 20b964d | rtl-06, fault 2 |
| The configuration slave kept its answers and readies two cfg_clk edges after `cfg_rst_n` fell | `cfg_reset_answers`: 16 of 16 trials fail on 20b964d | rtl-06, fault 3 |
| A way change hung with a DMA burst whose snoop waited for an L1D write-back | `way_change_snoop`: 12 of 12 cases hang on 363b692; `way_change_edge` (the edge on which the L1 readies fall, interface description, section 6): 15 of 16 fail with the old sweep | rtl-08 |

On commit b20a884 (RTL of 51b06dd) every one of these runs passes: the eight bench runs in both of the mutant
check's clean runs of `make function-top`, and `make reset-crossings` in 64, 12 and 16 trials (run
record top-30, section 5).

## Targets and measured results

The table gives each target against the figures of top-30 over route-18, the layout of the RTL of
commit 51b06dd, and of the function and own checks run on that RTL and layout (run record top-30).
Figures that rest on the SRAMs' Liberty models are estimates. Timing is at the slow corner for setup
and the fast corner for hold, with 5% OCV.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Top bench, 12 runs on RTL and on the netlists | all pass | bench 18 of 18 items; gatesim 24 of 24 | `make function-top` at b20a884; top-30 sign-off | met |
| Partition bench, 12 runs on RTL and on the routed netlist | all pass | bench 15 of 15, gatesim 24 of 24 items | route-18 sign-off | met |
| Coverage, top (lines, branches) | 90%, 90% | 99.7%, 98.7% by the bench alone | `make function-top` at b20a884 | met |
| Coverage, partition (lines, branches) | 90%, 90% | 99.4%, 98.9% by the bench alone | route-18 sign-off | met |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 96.7%, 90.0% by the bench alone; survivors 90 (argued equivalent, not proved) and 104 (`~ack`, shown equivalent by `make cfg-ack-proof`) | `make function-top` at b20a884 | met |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 90.0%, 100% by the bench alone | route-18 sign-off | met |
| First beat of an L2 hit, running bank | at most 16 core cycles | 16 | bench hit_latency, `make function-top` at b20a884 | met, no margin |
| Stopped bank: first tag read after a request | within 3 bank cycles | RTL: 3.0 bank cycles from the wake, 1.5 from the request register (35 restarts, 4 banks, both phases); final netlists not run | `make restart-latency` at b20a884 | met on the RTL, no margin from the wake |
| No control output unknown after reset (Icarus, four-state) | none | 50 control outputs known from core cycle 1 after release, every reset alone and together | `make reset-sim` at b20a884 | met |
| Sustained bank throughput | at least 5,600 MB/s | 3,431 MB/s at seed 1 (3,431, 3,394, 3,343 at seeds 2 to 4), counters and probe agree | `make throughput` at b20a884 | missed (pending list) |
| Directed streams and bubbles | each stream at its rate | 7 of 62 stream checks miss (partial writes, L1D share, refills and victims beside L1P); `make bubbles` fails its eight refill streams (2 bank cycles between refill and read, 1 allowed) | `make streams`, `make bubbles` at b20a884 | listed misses |
| Scan shift through all 12 chains | every bit | all 12 chains on the final netlists (1,968 flops in each of the eight partition chains; 10,158, 10,158, 108 and 2,983 in the top's) | `make scan-shift`, top-30 over route-18 | met |
| Partition setup and hold after routing | no negative slack | setup +0.080 ns, hold +0.032 ns | route-18 sign-off | met |
| Partition DRC, LVS, IR drop, antennas, electrical | clean, 1.5% | all pass | route-18 sign-off | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks passed, the die-area goal open | route-18 sign-off | open |
| Partition die area | at most 1,942,000 um2 | 2,018,616 um2 (284 rows) | route-18 sign-off | missed (pending list) |
| Partition utilization | 56% | 56.1% of the core less the macros and keep-outs (52.8% less the macros alone) | `make utilization`, route-18 | met |
| Partition hold buffers | at most 10% of cell area | 1.71% (493 buffers) | `make hold-buffer-share`, route-18 | met |
| Top setup after routing | no negative slack | -0.343 ns on 26 of 48,120 endpoints, TNS -3.316 ns (core_clk, `u_xbar.pop_q[3]` into the L1 beat buffers' row match, and `u_l1_port.withdraw_q[1]` into the DMA issue stage, -0.332 ns); top-27: -2.096 ns on 4,740 | top-30 sign-off | missed (pending list) |
| Top hold after routing | no negative slack | functional mode met at every corner; shift mode missed at every corner: -0.928 ns (slow), -0.586 (typical), -0.379 (fast) on 153 to 176 endpoints from the DMA write beat FIFO into the DMA issue stage, and `scan_out[10]` -0.030 to -0.053 ns | top-30 sign-off | failed |
| Top routing, DRC, LVS, antennas, electrical | clean | no detailed-route marker; routing (6 of 6), DRC (3 of 3, 7,622 s; density not checked, the partitions black boxes passed in their own run), LVS (10 of 10), IR drop, antenna (1 of 1) and electrical (19 of 19) pass | top-30 sign-off | met |
| Top die area | at most 10,690,000 um2 | 13,056,321 um2 (5,874.24 x 2,222.64 um, a core of 582 rows, the column 2,145.60 um sized by area at 64%) | top-30 sign-off | missed (pending list) |
| Top sign-off | SIGNOFF PASS | no verdict: slack failed 7 of 42 items (setup -0.343 ns, shift-mode hold -0.928 ns) and clocks 1 of 16 (shift-mode port skew 1.802 ns); record failed against release 1.0's figures; the rtl check ended ERROR twice, its yosys killed for memory | top-30 sign-off | failed |
| Top hold buffers | at most 10% of cell area | 1.62% (2,980 buffers) | `make hold-buffer-share`, top-30 | met |
| Top size | at most 130,000 cells | the size check passed (2 of 2 items); its figures were lost with the run's report (section State of main) | top-30 sign-off | met |
| Top utilization | information | 62.1% of the core less the partitions and keep-outs | `make utilization`, top-30 | information |
| Flat timing, both modes and corners | no negative slack | setup -0.343 ns (func, slow, core_clk, 26 endpoints); shift-mode hold -0.928 ns (slow, 154 endpoints) and -0.379 ns (fast, 159); every other group met, among them the DMA-to-core maximum-delay group (+0.177 ns) and functional hold (+0.032 ns, fast, bank clocks); 1,499 drivers without parasitics in each session, not read | `make flat-timing`, top-30 over route-18 | failed |
| Recovery and removal, flat | no negative slack | 34,355 reset endpoints: recovery +0.690 ns, removal +0.234 ns | `make recovery-removal`, top-30 over route-18 | met |
| Clock insertion and skew, flat, slow corner | core, cfg, dma 2.7/0.5 ns; bank 5.1/0.7 ns | core_clk 2.56/0.33, cfg_clk 2.20/0.04, dma_clk 1.92/0.24, bank clocks 3.33 to 3.40/0.54 | `make clock-insertion-skew`, top-30 over route-18 | met |
| Crossing registers of the top and the partitions, flat, slow corner | within 0.3 ns of each other | 0.496 to 0.555 ns (top-27: 0.547 to 0.602; release 1.0: 0.72 to 0.75) | `make crossing-skew`, top-30 over route-18 | missed (pending list) |

## Earlier layouts

Release 1.0 (commit 755760e, runs rel-b and rel-t, run record release-1.0-clean-run) is the last
layout whose top met timing: both levels ended SIGNOFF OPEN, the top with all 42 slack items met
(setup +0.080 ns, hold +0.038 ns), on the RTL before the bank-rate redesign of run record rtl-04
(section Release). Top-27 (run record top-27) is the last finished layout of the RTL of commit
1669479, which has the way-change hang of run record rtl-08; its sign-off failed on setup alone
(-2.096 ns). Top-28 and top-29 were not finished; top-30 repeats top-29 to the figure through every
stage that both ran. `runs/table.rst` lists every flow run with its figures. Pictures of earlier layouts stand in
`runs/img/`: top-27 after routing and fill (`issoire_l2c_top27_routed.png`), the east channel of
top-24c and top-24d (`issoire_l2c_top24c_channel.png`, `issoire_l2c_top24d_channel.png`, run record
top-24, section 10), top-21 after routing (`issoire_l2c_routed.png`) and route-10 after routing
(`l2c_bank_routed.png`, with its congestion map in `l2c_bank_congestion.png`, run record
bank-route-09).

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
- The top's floorplan leaves the rows of the two channels between partitions open to the placer, and
  since commit 6ccfaef `top-final` leaves the cells there: the channel ECO stage (`5_5_channel`,
  `make top-channel`), which blocks the channels and moves their cells to the column's edge, took
  top-30 from -0.351 to -2.583 ns and left 48 pins over 1.5 ns of slew, most of them on the
  crossbar's fill-data registers (run record top-30, section 2). On top-24c, before that stage
  existed, two nets of channel cells ran along the die's east edge (4.045 ns of slew); in top-30
  the hold trim's database, which the later stages take, had no pin over 1.5 ns. The stage stays in
  the tree as a trial and runs at commit 6ccfaef; the floorplan does not yet block the channels.
- The DMA tree's shift-mode balance against the core tree rests on the tree stage and the hold
  stage, which build and repair it in the shift mode at placement; no routed stage repairs
  shift-mode hold. In top-30 scan_clk reaches the DMA clock multiplexer about 0.85 ns after the port and
  the core clock multiplexer about 2.35 ns after it at the slow corner (through two `sg13g2_buf_2`
  repeaters, one driving 214 fF at 0.69 ns of slew), and sign-off's shift-mode hold misses by
  0.928 ns (slow), 0.586 ns (typical) and 0.379 ns (fast) on 153 to 176 endpoints from the DMA write
  beat FIFO into the DMA issue stage (run record top-30, section 3). A trial stage that repairs
  shift-mode hold on the routed wires (`5_8_hold_shift`, `make top-hold-shift`, at commit
  dff03b0) put 5 hold buffers on those paths; its sign-off slack run read shift-mode hold
  within 0.044 ns but functional setup -0.984 ns on 120 endpoints of the same FIFO's read path, so
  `top-final` does not take it. The mend belongs on the clock side: the scan_clk branch to the DMA
  multiplexer delayed to the core branch, or the core branch made faster. From top-24d to top-25 the
  channel ECO stage put a fixed pair of `sg13g2_dlygate4sd3_1` on the DMA clock multiplexer's scan
  input, chosen by a timer trial on top-24c; on top-25's tree the pair made the DMA tree a nanosecond
  late (run record top-26, section 2). That stage runs at commit 152446d.
- `make handoff` on top-30 and route-18 wrote the 20 views and `MANIFEST.sha256`, and its clock and
  reset tree reports (`make clock-trees`) failed: `reset cfg_rst_n: synchronizer u_cru.u_cfg_port_rst_sync
  reaches no asynchronous reset pin`. Since run record rtl-06 that synchronizer gates the configuration
  port's ready and valid outputs, and the report script looks for the reset pins that it reaches; whether
  the script's expectation or the netlist is at fault was not looked into. `make sdc-check`, which follows
  it in the target, did not run (run record top-30, section 4).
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
  top-27, 136 of 136 candidates, the least hold left 0.056 ns (fast corner, shift mode); in top-30,
  24 of 47 (the shift mode kept 26 and 25 of them at the slow and fast corners). It reads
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

The test command is `make ci`, which `.ci/run` calls after installing what it uses. `.ci/run` was not
run on the commits after b20a884, which change the top's routed stages in `flow/route.mk` (which CI
does not build), add a trial stage's script, and change records and documents; on them `make -n ci`
reads the Makefiles and `make lock` passes. A run of `.ci/run`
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
