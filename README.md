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

The picture shows `l2c_bank` after routing and fill (run route-07d, flow of commit 1cc1773): the data
macros along the north edge, the tag macros along the south edge, the datapath band between them, and
the column of port registers, queue and control along the east edge. The partition pins lie on that
edge between 30 and 560 um, level with the band, and each port register sits next to its pin.

![issoire_l2c after routing](runs/img/issoire_l2c_routed.png)

The second picture shows `issoire_l2c` after detailed routing and the routed ECO stage, before fill (run
top-17): the four partitions with their pin edges facing the central column of the top's own logic,
which the placer, timing driven since top-12, fills at a density of up to 0.63, with the top's pins
spread along the column's north and south edges.

**Status: the partition is signed off; the top is not.** The partition is routed to GDS with its LEF,
Liberty (slow, typical, fast), netlist and SPEF, and `signoff run --record` on the build of commit
1cc1773 (run route-07d) ends **SIGNOFF PASS l2c_bank**: 28 checks pass, among them DRC (density not
checked), LVS, IR drop, antenna, slack (setup +0.023 ns, hold +0.043 ns), the electrical limits, the
bench and gatesim on the netlist, equivalence and mutants, and it has no pending row. The route-05 misses
(20 antenna nets, setup -0.013 ns, 11 capacitance and 2 slew limits) were closed by repair on calibrated
wire loads and by antenna repair on the ECO stages' detailed routes (run record bank-route-07).

The top is routed to GDS over route-07d's partition (run top-17: RTL of commit c86e8d2, flow of commit
c3aa98f to the clock tree and of commit 0a38340 from the repair after it, sign-off at commit 7cdebbb).
top-16 and top-17 take six RTL changes whose reasons are lines of top-13's sign-off report (run record
top-16): a skid register behind each L1 port's beat register and the buffer state to the crossbar from
flops, a registered head and request register in the write-merge buffer and its own copy of the sweep's
way state, the memory-side port's victim rows held in registers so that `mem_req_ready` steers only the
request register, the DMA issue stage's registered answer of the write-merge buffer, and the
asynchronous FIFO's registered free count. The pins are spread over the column's width. The hit latency
stays at 16 core cycles and the workload's throughput at 2,571 MB/s. top-17 takes top-16's database up to
the clock roots, takes chained rebuffer cells out after the repair after the tree, and runs the routed
ECO stage, which put in two hold cells. `signoff run --record` on top-17 reads setup -0.366 ns at the
slow corner on 110 endpoints (top-16: -0.524 ns on 432; top-13: -1.138 ns on 2,121; TNS -24.3 ns),
all from the DMA port's snoop state into the L1 data port's write registers, and meets hold at every
corner, typical-corner setup, recovery, removal, the outputs, shift mode and the crossings' maximum
delays; global routing left 4 overflows (top-13: 138) and the detailed router reached 0 markers in five
passes. The run ends **SIGNOFF OPEN issoire_l2c (not signed off)**: 26 checks pass and none fails, among
them routing, DRC (density not checked), LVS, antenna, IR drop (0.16%), power (352.5 mW), equivalence,
the RTL comparison, structure, crossings, bench, gatesim, coverage and mutants; size (64,598 cells
against 48,000), slack, clocks (the bank clock divider 1.52 ns before the scan_clk registers' mean in
shift mode, early by the clock plan) and goals (2,571 MB/s against 5,600) stay open under their rows in
`signoff/pending`.

top-16 (the same RTL and placement without the chain removal and the routed ECO stage) was signed off
at commit faebeaa: setup -0.524 ns on 432 endpoints and hold -0.054 ns on one path; it ended SIGNOFF
FAIL only because two configuration entries no longer matched the new netlist, which commit c48955d
removed (run record top-16).

**Flow after top-16.** The repair after the tree now takes chained rebuffer cells out after its setup
repair as well (commit faebeaa), and a routed ECO stage (`5_3_trim`, commit d90fa33, part of
`make top-final`) takes any left out on the detailed routes and repairs hold with the fast corner alone.
top-17 ran both.

**RTL freeze.** The RTL was frozen at commit ff552a1. Commits d3a7a95 to c86e8d2 changed it for the
routed timing, each with the report lines that call for it in its commit message; any later RTL change
needs such a reason from a report, a review or a failing test.

## Targets and measured results

The table gives each target against the latest measured figure, with the run and the commit that
produced it; top-17 is the RTL of commit c86e8d2 and the flow of commit c3aa98f from synthesis to the
clock tree and of commit 0a38340 from the repair after it, over the partition of route-07d (flow of
1cc1773) with its views written again at commit a0ce0f2, signed off at commit 7cdebbb (run record
top-16). Figures that rest on the
SRAMs' Liberty models are estimates. Timing is at the slow corner for setup and the fast corner for hold,
with 5% OCV.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Top bench, 12 runs on RTL and on the netlists | all pass | bench 12 of 12, gatesim on the synthesized and final netlists pass | top-17 sign-off | met |
| Partition bench, 12 runs on RTL and on the routed netlist | all pass | bench 15 of 15 and gatesim 24 of 24 sign-off items pass | route-07d sign-off, 1cc1773 | met |
| Coverage, top (lines, branches) | 90%, 90% | 99.4%, 98.4% | top-17 sign-off | met |
| Coverage, partition (lines, branches) | 90%, 90% | 99.4%, 98.9% | CI run of ff552a1 | met |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | top-17 sign-off, testbench of 055918d | met |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (one more control mutant equivalent) | route-07d sign-off, 1cc1773 | met |
| First beat of an L2 hit, running bank | at most 16 core cycles | 16 | bench hit_latency, top-17 sign-off | met, no margin |
| Stopped bank: first tag read after a request | within 3 bank cycles | 3.0 bank cycles from the wake, 1.5 from the request register (41 restarts, 4 banks, both phases) | `make restart-latency`, RTL of c86e8d2 | met, no margin |
| No control output unknown after reset (Icarus, four-state) | none | 50 control outputs known from core cycle 1 after release, every reset alone and together | `make reset-sim`, RTL of c86e8d2 | met |
| Scan shift through all 12 chains | every bit | final netlists: all 12 pass (1,761 x 8, 6,362, 6,363, 106, 796 flops) | `make scan-shift`, top-17 over route-07d | met |
| Sustained bank throughput | at least 5600 MB/s | 2571 | bench workload, top-17 sign-off | missed |
| Partition setup and hold after routing | no negative slack | setup +0.023 ns, hold +0.043 ns | route-07d sign-off, 1cc1773 | met |
| Partition antennas, slew, capacitance, fanout | kit and Liberty limits | all pass | route-07d sign-off, 1cc1773 | met |
| Partition DRC, LVS, IR drop | clean, 1.5% | clean, clean, pass | route-07d sign-off, 1cc1773 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, no pending row | route-07d sign-off, 1cc1773 | met |
| Partition utilization | 56% | 52.3% of the core less the macros and keep-outs (49.2% less the macros alone) | route-07d, `scripts/sta` utilization | met |
| Partition hold buffers | at most 10% of cell area | 2.39% (633 buffers) | route-07d, `scripts/sta` hold-buffer-share | met |
| Top core_clk setup at placement | WNS within -0.29 ns | -1.443 ns after the repair of each group's worst path (TNS -450.5 ns, 1,354 endpoints), on wires scaled by 1.4, timing-driven placement | top-16 | missed |
| Top setup and hold after the clock tree | no negative slack | setup -1.425 ns, TNS -307 ns (slow corner alone, scaled wires, 106 chained rebuffer cells taken out after the repair), hold +0.100 ns (func) and +0.095 ns (shift) at the fast corner after 778 and 350 hold buffers | top-17, placement parasitics | missed |
| Top setup, recovery after routing | no negative slack | setup -0.366 ns (110 of 28,564 endpoints, TNS -24.3 ns, all core_clk), hold met at every corner, recovery +0.799 ns, typical-corner setup +1.103 ns, shift mode, outputs and crossing maximum delays met | top-17 sign-off | missed |
| Top routing, DRC, LVS, antennas | clean | 0 detailed-route markers after 5 passes (global route 4 overflows), 0 after the routed ECO stage; routing, DRC (density not checked), LVS and antenna pass (221 antenna nets before two rounds of repair on the detailed routes) | top-17 sign-off | met |
| Top hold buffers | at most 10% of cell area | 1.08% (1,130 buffers) | top-17, `scripts/sta` hold-buffer-share | met |
| Flat timing, both modes and corners | no negative slack | setup -0.366 ns (core_clk, 110 endpoints); hold -0.017 ns (func, fast, 12 crossings into partitions on bank_clk0, 2 and 3); cfg_clk, dma_clk, the crossings' maximum delays and shift mode met | top-17 over route-07d, `make flat-timing` | missed |
| Recovery and removal, flat | no negative slack | 26,607 reset endpoints: recovery +0.799 ns, removal +0.132 ns | top-17 over route-07d, `make recovery-removal` | met |
| Clock insertion and skew, flat, slow corner | core, cfg, dma 2.7/0.5 ns; bank 5.1/0.7 ns | core_clk 2.26/0.27, cfg_clk 2.37/0.01, dma_clk 2.10/0.17, bank clocks 3.40 to 3.45/0.24 | top-17 over route-07d, `make clock-insertion-skew` | met |
| Crossing registers of the top and the partitions, flat, slow corner | within 0.3 ns of each other | 1.21 to 1.27 ns | top-17 over route-07d, `make crossing-skew` | missed |
| Partition size | planned 15,000 cells, at most 45,000 synthesized | 18,245 cells | route-07d sign-off | over plan by 22% |
| Top size | planned 16,000 cells, at most 48,000 synthesized | 64,598 cells, buffers and ties aside; 13,627 flops | top-17 sign-off | missed |

## Known weaknesses

The items below were found by probes or reasoning and are not yet fixed. They are listed here so that
no run hides them.

- A sweep of seeds 1 to 60 of the `dma`, `workload`, `stalls` and `races` runs passes (commit ff552a1).
  It found a DMA read-ordering fault (fixed in 0151e2e) and a snoop check stricter than the rules
  (fixed in ff552a1). The bench never puts an L1D accept in exactly the cycle of a DMA history lookup,
  so the same-cycle rule is checked only by the Murphi models.
- The throughput goal is missed by more than half. Banks are busy about half of the bank cycles; the
  L1 lines in flight per port, the DMA issue rate and refills (each a bank write and then a bank read
  for the requester) are the largest losses.
- The top holds 13,329 flops after synthesis against a plan of 16,000 cells: the crossbar's response
  buffers, the two line buffers of each L1 port and the DMA port's FIFOs and tracker are flip-flops.
- The hit latency is 16 core cycles, the limit, with none of the one-cycle margin of the plan.
- The write-merge buffer holds a snooped line only once the snoop's answer is dirty. The Murphi models
  check the stronger rule (hold from the snoop request on), which deadlocks with a write-back longer
  than the buffer; the weaker rule is not modelled. The pipeline model also predates the registered
  history lookup of the DMA port.
- Simulation: Verilator 5.046 did not re-evaluate a continuous net of the design after testbench class
  code changed an input `#1` after a clock edge. Both benches therefore change every design input only
  on a clock edge.
- Mutants that survive the top bench (top-16's sign-off draw, testbench of commit 055918d): the
  write-merge buffer's head drop forced off, which only delays a dropped write by a cycle (the
  specification sets no time for the drop), and the configuration slave's `~ack`, which no port
  sequence can reach. The checks of commit 055918d catch the earlier survivors (`rsp_last` of an L1
  port without reset, two bits of the snooped line, a slot error flag of the crossbar). The
  partition's four survivors (route-07d sign-off) are `in_valid_q` without reset, two mutants in the
  logic of `in_behind` and one in that of `quiet`; none has a better test yet.
- The memory-side port holds `mem_req_addr[6:0]` in flops that only ever load 0, so they are no longer
  constant outputs to the structure check, and synthesis keeps seven flops for them.
- The partition's tree is built by the stock tree builder, so its port registers are not on an early
  branch as the clock latency budget plans: its slow view gives the clock tree path from bank_clk as
  1.22 to 1.45 ns, where the plan leaves 1.0 ns to the port registers. Flat timing of top-13 over
  route-07d puts the bank clocks' skew at 0.24 ns, within 0.7.
- Until commit a0ce0f2 the partition's Liberty views were written from an extraction made inside the
  view's session, which read short, as if without the wires (slow view: clock tree path 0.82 to 0.93
  ns, now 1.22 to 1.45 ns; fast view: input hold 0.03 ns, now 0.23 ns). Every top run before top-13
  was timed, repaired and signed off over those views; flat timing had shown the difference as hold
  misses on the crossings into the partitions. The detailed route stage's slack report had the same
  fault until commit d1b6735 (top-12: -0.491 ns reported, -2.375 ns on the same routes read back).
- The top's clock tree is the stock one apart from the clock roots stage, which hangs the divider on the
  core clock multiplexer's output, sets the clock control cells down at the die centre, clocks the
  crossbar's registers into the partitions late (227 leaf branches with 231 cells), splits clock nets
  over a fanout of 8 and, since top-13, delays the cfg_clk and dma_clk trees to the core tree. The late
  branches are capped by core_clk's insertion limit of 2.7 ns, while the bank clocks reach the
  partitions' port registers at about 3.7 ns: on the routed wires of top-13 the partitions' port
  registers lie 1.18 to 1.25 ns after the crossbar's, against 0.3 ns (design review I3), and flat
  timing finds hold misses of up to 0.008 ns on 2 crossings into a partition at the fast corner
  (top-12: 0.066 ns on 160). In shift mode the divider, clocked early by the plan, lies 1.44 ns before
  the scan_clk port registers' mean, against 1.2 ns (top-12: 374 port registers over, the worst a
  cfg_clk register at 1.50 ns).
- With both corners loaded, OpenSTA takes a divided clock's latency up to its divider from the other
  corner. The top therefore repairs setup with the slow corner alone and hold in a stage of its own with
  the fast corner alone; the global route stage's repair and the flow's reports still load both.
- The repairs string chains of single-load rebuffer cells on setup paths: top-16's repair after the
  tree left 106 chained cells, 22 of them in a row (2.4 ns) in front of one register, and six on the
  worst routed path. The repair after the tree takes them out before and after its setup repair since
  commit faebeaa, and the routed ECO stage (`5_3_trim`) takes out any left. The routed stage repairs
  hold only, with the fast corner alone; it does not repair setup. The setup ECO written earlier
  (`make top-eco`, not part of `top-final`) resized 729 cells on top-12 and did not route back within
  the session (run record top-12, ECO trial); on top-17, with its passes capped at 300, it routed back
  but read -0.743 ns after routing against -0.366 ns before it (run record top-16).
- Hold cells of the top's hold stage stood on some failing setup paths: four cells in top-13 (two of
  each pass), on the L1 ports' `l1p_rsp_ready` and `l1d_rsp_ready` inputs and on DMA port inputs
  (an `sg13g2_dlygate4sd3_1` of 0.81 ns at the slow corner on dma_awaddr[21]). The stage repairs hold
  with the fast corner alone loaded, so it cannot see what a cell costs at the slow corner. In top-12
  the shift pass's 906 cells had broken four dma_clk to core_clk maximum delays (-0.814 ns) and the
  dma_wready output (-0.733 ns); with the small trees delayed to the core tree the pass put in 323
  and those paths are met.
- The top's detailed route runs up to eight passes: top-16 reached 0 markers at the fifth, with the
  pins spread over the column (top-13, pins packed: 0 at the eighth, 48 left after the seventh; top-10
  left 10 markers after four). A route repair stage on the routed database
  (destroy the marked nets' wires, route them again) is not written.
- Antennas are repaired on the detailed routes, in two rounds at the top and in each ECO stage of the
  partition. When the repair's global reroute marks a new guide congested, the router stops with
  DRT-0352; the round then writes the guides again without the mark and routes once more, which
  resolved a clean rebuild of the partition (below) to 0 markers and 0 antenna nets. The partitions'
  abstracts carry no antenna values, so sign-off does not check the nets into them; diodes stand
  beside the partitions' 1,308 input pins and 580 output loads.
- Results do not repeat to the bit. Three runs of the partition's detailed placement stage on the same
  input, at 8 threads, mirrored 11,061, 11,062 and 11,063 instances (`optimize_mirroring`), and so
  every later stage differs from route-07d's on a rebuild. The flow's stage hashes say when a stage
  must run again; they do not make its result the same.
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
| `restart-latency` | `scripts/sim/restart_latency.py` | bank cycles from a stopped bank's wake to its first tag read, at the tag macros' pins |
| `flat-timing`, `recovery-removal`, `clock-insertion-skew`, `crossing-skew` | `scripts/sta/flat_timing.tcl` | flat timing of both netlists with every partition copy's SPEF, both modes and corners; recovery and removal at every reset pin; insertion and skew per clock; spread of the clock arrivals of the top's registers into each partition and the partition's port registers that take them |
| `hold-buffer-share`, `utilization` | `scripts/sta/layout_figures.tcl` | hold-buffer area per level against 10%; partition utilization against 56% |
| `check-floorplan` | `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the placed partition |

`make signoff` builds both levels to GDS, runs `signoff run` on each and then every script above. The
flat checks read the netlists and SPEF that the two sign-off runs write (`FLAT_FROM=flow` extracts the
flow's final databases instead). `make signoff` has not been run end to end from a clean checkout. A
clean clone of commit 5b82b60 ran it (`JOBS=6`, empty home folder) and stopped after 23 minutes in the
partition's first ECO stage, where an antenna round met DRT-0352; commit 307d2d6 resolves that case
(run record top-12). A clean clone of 307d2d6 then ran `make bank-final` in 33 minutes, and `signoff
run` on that partition ended **SIGNOFF PASS l2c_bank** (29 checks, setup +0.026 ns, hold +0.030 ns; its
record check passed against the figures recorded for route-07d), though its placement differs from
route-07d's (see the known weaknesses). The top was not rebuilt from a clean clone: top-16 ran from synthesis to GDS in the
working build in about 2 h 10 min on 8 threads beside other runs (detailed placement 60 minutes,
detailed route 34), top-17 from the repair after the tree to GDS in about 80 minutes, and their
sign-off runs (about an hour each at -j 8 to 10, DRC most of it) and the own checks were run one by
one.

## Using the repository

Tools needed: the `signoff` command, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. `rumur` (Debian) is needed only for
`make model`. `build/` may be a link to a cache folder; CI starts from an empty one.

The test command is `make ci`, which `.ci/run` calls after installing what it uses. A run of `.ci/run`
on a clean clone of commit 87ea83e, with an empty home folder, passed all 8 steps (587 s in the steps);
the commits after it change README text and a run record only. It runs, in order:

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
over the partition's views), `make model` (the Murphi protocol models, outside CI) and `make signoff`.
Each flow stage is run again only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the block specification, with its floorplan, clocking and derived budgets.
- `doc/interface.rst`: ports, protocols, registers and the outcome of concurrent requests.
- `doc/microarchitecture.rst`: units, wrappers and the signals between them.
- `doc/design_review.rst`: the review findings, their fixes and the test or run that covers each.
- `runs/table.rst` and `runs/*.rst`: every flow run and the records of those that decided something.
