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

The second picture shows `issoire_l2c` after detailed routing, before fill (run top-13, flow of commit
a0ce0f2): the four partitions with their pin edges facing the central column of the top's own logic,
which the placer, timing driven since top-12, fills at a density of up to 0.63.

**Status: the partition is signed off; the top is not.** The partition is routed to GDS with its LEF,
Liberty (slow, typical, fast), netlist and SPEF, and `signoff run --record` on the build of commit
1cc1773 (run route-07d) ends **SIGNOFF PASS l2c_bank**: 28 checks pass, among them DRC (density not
checked), LVS, IR drop, antenna, slack (setup +0.023 ns, hold +0.043 ns), the electrical limits, the
bench and gatesim on the netlist, equivalence and mutants, and it has no pending row. The route-05 misses
(20 antenna nets, setup -0.013 ns, 11 capacitance and 2 slew limits) were closed by repair on calibrated
wire loads and by antenna repair on the ECO stages' detailed routes (run record bank-route-07).

The top is routed to GDS over route-07d's partition (run top-13, flow of commit a0ce0f2, sign-off at
commit 819e4b7). top-13 changed three things against top-12 (run record top-13). The cfg_clk and dma_clk
trees are delayed by buffers behind their test multiplexers to the core_clk registers' mean (2.39 and
2.29 ns against 0.87 and 1.15 ns), as the clock latency budget plans, so that in shift mode scan_clk
reaches the three domains together: the hold stage's shift pass, whose cells had broken four dma_clk to
core_clk maximum delays and the dma_wready output, fell from 906 to 323 cells. The partition's Liberty
views are written from its extraction read back for each corner: written from an extraction made inside
the same session, they read short, as if without the wires (clock tree path 0.82 to 0.93 ns at the slow
corner, now 1.22 to 1.45 ns; input hold 0.03 ns at the fast corner, now 0.23 ns), so sign-off of the top
had not seen the hold misses on the crossings into the partitions that flat timing found. And the
detailed route stage reads its slack from an extraction in a session of its own: top-12's stage reported
-0.491 ns where the same routes read -2.375 ns. `signoff run --record` on top-13 passes routing, DRC
(density not checked), LVS, antenna, the electrical limits, IR drop, power, parasitics, equivalence, the
RTL comparison, bench, gatesim, coverage, mutants, structure, crossings, placement, grid, macros,
corners, the SDC checks and levels. It reads setup -1.138 ns at the slow corner on 2,121 endpoints
(top-12: -2.354 ns on 2,443; TNS -590 ns against -723), the worst on core_clk (an L1 data port input
through an `sg13g2_nand2_1` on 105 fF, and the crossbar's response selection into an L1 port's row
register), and -0.521 ns on 13 inputs of the DMA port (dma_awaddr[21]: a port net of 115 fF at the
crowded south pin field, then a hold cell of 0.81 ns); hold (+0.026 ns functional, +0.080 ns shift, fast
corner), typical-corner setup (+0.597 ns), recovery, the maximum delays of the crossings and every
output are met. In shift mode one port register lies more than 1.2 ns from the scan_clk registers' mean
(top-12: 374): the bank clock divider, which the clock plan takes early from the core_clk trunk (1.44
ns). The size check counts 64,410 cells against 48,000. The run ends **SIGNOFF OPEN issoire_l2c (not
signed off)**: 26 checks pass, none fails, and size, slack, clocks and goals stay open under their rows
in `signoff/pending`. A trial that spread the pins over the column's width (top-14, not landed) removed
the global router's overflow and the DMA port's misses but lost 0.05 ns and 314 ns of TNS on core_clk.

**RTL freeze.** The RTL is frozen at commit ff552a1 (the `rtl/` tree is unchanged since). A later RTL
change needs a reason from a report, a review or a failing test, named in its commit message.

## Targets and measured results

The table gives each target against the latest measured figure, with the run and the commit that
produced it; top-13 is the flow of commit a0ce0f2 from the clock tree on, over top-12's placement and
the partition of route-07d (flow of 1cc1773) with its views written again at commit a0ce0f2, signed
off at commit 819e4b7 (run record top-13). Figures that rest on the
SRAMs' Liberty models are estimates. Timing is at the slow corner for setup and the fast corner for hold,
with 5% OCV.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Top bench, 12 runs on RTL | all pass | 12 of 12 pass | CI run of ff552a1 | met |
| Partition bench, 12 runs on RTL and on the routed netlist | all pass | bench 15 of 15 and gatesim 24 of 24 sign-off items pass | route-07d sign-off, 1cc1773 | met |
| Coverage, top (lines, branches) | 90%, 90% | 99.4%, 98.2% | CI run of ff552a1 | met |
| Coverage, partition (lines, branches) | 90%, 90% | 99.4%, 98.9% | CI run of ff552a1 | met |
| Mutants, top (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | CI run of ff552a1 | met |
| Mutants, partition (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (one more control mutant equivalent) | route-07d sign-off, 1cc1773 | met |
| First beat of an L2 hit, running bank | at most 16 core cycles | 16 | bench hit_latency, ff552a1 | met, no margin |
| Stopped bank: first tag read after a request | within 3 bank cycles | 3.0 bank cycles from the wake, 1.5 from the request register (41 restarts, 4 banks, both phases) | `make restart-latency`, RTL of ff552a1 | met, no margin |
| No control output unknown after reset (Icarus, four-state) | none | 54 control outputs known from core cycle 1 after release, every reset alone and together | `make reset-sim`, RTL of ff552a1 | met |
| Scan shift through all 12 chains | every bit | final netlists: all 12 pass (1,761 x 8, 6,220, 6,221, 106, 788 flops) | `make scan-shift`, top-13 over route-07d | met |
| Sustained bank throughput | at least 5600 MB/s | 2567 | bench workload, ff552a1 | missed |
| Partition setup and hold after routing | no negative slack | setup +0.023 ns, hold +0.043 ns | route-07d sign-off, 1cc1773 | met |
| Partition antennas, slew, capacitance, fanout | kit and Liberty limits | all pass | route-07d sign-off, 1cc1773 | met |
| Partition DRC, LVS, IR drop | clean, 1.5% | clean, clean, pass | route-07d sign-off, 1cc1773 | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, no pending row | route-07d sign-off, 1cc1773 | met |
| Partition utilization | 56% | 52.3% of the core less the macros and keep-outs (49.2% less the macros alone) | route-07d, `scripts/sta` utilization | met |
| Partition hold buffers | at most 10% of cell area | 2.39% (633 buffers) | route-07d, `scripts/sta` hold-buffer-share | met |
| Top core_clk setup at placement | WNS within -0.29 ns | -1.57 ns after the repair of each group's worst path, on wires scaled by 1.4, timing-driven placement (top-11: -5.92 ns; top-13 keeps this placement) | top-12 | missed |
| Top setup and hold after the clock tree | no negative slack | setup -1.52 ns (slow corner alone, scaled wires), hold +0.090 ns (func) and +0.100 ns (shift) at the fast corner after 794 and 323 hold buffers | top-13, placement parasitics | missed |
| Top setup, recovery after routing | no negative slack | setup -1.138 ns (2,121 of 27,978 endpoints, TNS -589.6 ns; core_clk -1.138 ns, dma_clk -0.521 ns), recovery +1.286 ns, typical-corner setup +0.597 ns, hold +0.026 ns (func, fast) and +0.080 ns (shift, fast), outputs and crossing maximum delays met | top-13 sign-off, 819e4b7 | missed |
| Top routing, DRC, LVS, antennas | clean | 0 detailed-route markers after 8 passes (global route 138 overflows); routing, DRC (density not checked), LVS and antenna pass (304 nets before two rounds of repair on the detailed routes) | top-13 sign-off, 819e4b7 | met |
| Top hold buffers | at most 10% of cell area | 1.06% (1,117 buffers) | top-13, `scripts/sta` hold-buffer-share | met |
| Flat timing, both modes and corners | no negative slack | setup -1.138 ns (core_clk, 2,108 endpoints), -0.521 ns (dma_clk, 13); hold -0.008 ns (func, fast, 2 endpoints on bank_clk0); cfg_clk, the crossings' maximum delays and shift mode met | top-13 over route-07d, `make flat-timing` | missed |
| Recovery and removal, flat | no negative slack | 26,315 reset endpoints: recovery +1.286 ns, removal +0.187 ns | top-13 over route-07d, `make recovery-removal` | met |
| Clock insertion and skew, flat, slow corner | core, cfg, dma 2.7/0.5 ns; bank 5.1/0.7 ns | core_clk 2.46/0.43, cfg_clk 2.50/0.03, dma_clk 2.40/0.17, bank clocks 3.54 to 3.59/0.24 | top-13 over route-07d, `make clock-insertion-skew` | met |
| Crossing registers of the top and the partitions, flat, slow corner | within 0.3 ns of each other | 1.18 to 1.25 ns | top-13 over route-07d, `make crossing-skew` | missed |
| Partition size | planned 15,000 cells, at most 45,000 synthesized | 18,245 cells | route-07d sign-off | over plan by 22% |
| Top size | planned 16,000 cells, at most 48,000 synthesized | 64,410 cells, buffers and ties aside; 13,329 flops | top-13 sign-off | missed |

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
- Mutants that survive the top bench (the sign-off draws of top-10 to top-13): `rsp_last` of an L1 port without reset
  (its value while no response is valid is not specified), two address bits of the snooped line that
  are always 0 inside the SRAM window, and the configuration slave's `~ack`, which the ports cannot
  reach. The partition's four survivors (route-07d sign-off) are `in_valid_q` without reset, two
  mutants in the logic of `in_behind` and one in that of `quiet`; none has a better test yet.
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
- No stage of the top repairs on routed wires. The repairs work on wire loads scaled to sign-off's
  extraction (1.4 at the slow corner) and to a 0.75 ns slew, yet small cells end up on long routed
  nets: top-13's worst path runs through an `sg13g2_nand2_1` on 105 fF (slew 0.98 ns), and its DMA
  port inputs (-0.521 ns) through long port nets at the crowded south pin field (dma_awaddr[21]: 115
  fF). The pin placer packed that edge's 563 pins into 300 of the column's 1,190 um; in top-12 the port
  nets read up to 256 fF, and dma_arlen[0]'s ran about 900 um to an input buffer 120 um from its pin. Spreading
  the pins (trial top-14, not landed) removed those misses and the global router's overflow, but
  core_clk lost 0.05 ns and 314 ns of TNS. An ECO stage for the top (`make top-eco`: slow corner alone,
  setup repair over every failing endpoint) is written but not part of `top-final`: on top-12's
  extraction its repairs read -0.939 ns before routing, but they resized 729 cells, 4,874 nets had to be
  routed again, and the detailed router still had 640 markers after seven passes when the trial was
  stopped (run record top-12, ECO trial).
- Hold cells of the top's hold stage stand on some failing setup paths: four cells in top-13 (two of
  each pass), on the L1 ports' `l1p_rsp_ready` and `l1d_rsp_ready` inputs and on DMA port inputs
  (an `sg13g2_dlygate4sd3_1` of 0.81 ns at the slow corner on dma_awaddr[21]). The stage repairs hold
  with the fast corner alone loaded, so it cannot see what a cell costs at the slow corner. In top-12
  the shift pass's 906 cells had broken four dma_clk to core_clk maximum delays (-0.814 ns) and the
  dma_wready output (-0.733 ns); with the small trees delayed to the core tree the pass put in 323
  and those paths are met.
- The top's detailed route runs up to eight passes: top-13 reached 0 markers at the eighth, with 48
  left after the seventh (top-12: 0 after seven, 145 after four; top-10 left 10 markers after four). A route repair stage on the routed database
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
route-07d's (see the known weaknesses). The top was not rebuilt from a clean clone: top-12 ran from global placement to GDS
in the working build in about 2 h 20 min on 8 threads, top-13 from the clock tree to GDS in about 2 h
beside another run, and their sign-off runs (top-13: 90 minutes at -j 8, DRC most of it) and the own
checks were run one by one.

## Using the repository

Tools needed: the `signoff` command, OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. `rumur` (Debian) is needed only for
`make model`. `build/` may be a link to a cache folder; CI starts from an empty one.

The test command is `make ci`, which `.ci/run` calls after installing what it uses. A run of `.ci/run`
on a clean clone of commit 6627c63, with an empty home folder, passed all 8 steps in about 14 minutes
(720 s in the steps); the commit after it changes README text only. It runs, in order:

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
